#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_scan_chain.py : tie one chain flop's scan input low
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
text = open(path).read()
name = r"(\\\S+\s|[^()\s]+)"

tie = re.search(r"^\s*TIELO\w*\s+" + name + r"\s*\([^;]*?\.L\(" + name + r"\)", text, re.M)
flop = re.search(r"^\s*SDFH\w*\s+(?!spare_)" + name + r"\s*\([^;]*?\.SI\(" + name + r"\)", text, re.M)
if not tie or not flop:
    sys.exit(f"no tie cell or no scan flop in {path}")
text = text[:flop.start(2)] + tie.group(2) + text[flop.end(2):]
open(path, "w").write(text)
print(f"SI of {flop.group(1).strip()} moved from {flop.group(2).strip()} to {tie.group(2).strip()}")
