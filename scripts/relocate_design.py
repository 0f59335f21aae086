#!/usr/bin/env python3
# ------------------------------------------------------------------
# relocate_design.py : point a copied design.json at its own sources
# ------------------------------------------------------------------

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--grade", help="a grade's design description, whose own settings the copy also gets")
arguments = parser.parse_args()
folder = arguments.folder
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

# A grade keeps the patched sources and bench, and takes the keys in
# which its own description differs from the block's, such as the clocks
# and the flow settings. A grade that replaces some of the block's files
# (the wide-table derivative) takes its own list from the copy, and no
# patch may have touched a file that it leaves out, since that change
# would be lost.
if arguments.grade:
    base = json.load(open("design.json"))
    grade = json.load(open(arguments.grade))
    for key in ("inc", "bench"):
        if grade.get(key) != base.get(key):
            sys.exit("relocate_design: %s differs from design.json in %s" % (arguments.grade, key))
    if grade["files"] != base["files"]:
        for name in set(base["files"]) - set(grade["files"]):
            if open(name, "rb").read() != open(moved(name), "rb").read():
                sys.exit("relocate_design: a patch changes %s, which %s replaces" % (name, arguments.grade))
        design["files"] = [moved(name) for name in grade["files"]]
    for key, value in grade.items():
        if key != "files" and base.get(key) != value:
            design[key] = value
    grade_path = os.path.join(folder, os.path.basename(arguments.grade))
    with open(grade_path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
