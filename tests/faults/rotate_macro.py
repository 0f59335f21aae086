#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rotate_macro.py : turn one table macro to R90 in a DEF
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
text = open(path).read()

# DEF calls R90 "W".
component = re.compile(r"^(\s*-\s+\S+\s+fakeram\S*\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", re.M)
match = component.search(text)
if not match:
    sys.exit(f"no table macro in {path}")
text = text[:match.start(2)] + "W" + text[match.end(2):]
open(path, "w").write(text)
print(f"{match.group(1).split()[1]} turned from {match.group(2)} to W (R90)")
