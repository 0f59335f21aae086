#!/usr/bin/env python3
# ------------------------------------------------------------------
# relocate_design.py : point a copied design.json at its own sources
# ------------------------------------------------------------------

import json
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, "design.json")
design = json.load(open(path))


def moved(name):
    copy = os.path.join(folder, name)
    if not os.path.exists(copy):
        sys.exit("relocate_design: %s is not in %s" % (name, folder))
    return copy


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
