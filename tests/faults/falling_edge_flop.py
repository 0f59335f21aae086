#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# falling_edge_flop.py : one chain flop clocked on the falling edge
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The flop keeps its pins and its place in the chain, so a trace of the
# chain sees nothing wrong. Only a shift shows the lost half cycle. A flop
# whose neighbours on both sides are scan flops is taken, to keep the
# falling edge away from the bench's own drive and sample edges.
flop = re.compile(r"^(\s*)(SDFH\w+)(\s+(\\\S+\s|\S+)\s*\([^;]*?\.QN\((\\\S+\s|[^()\s]+)\)[^;]*?\.SI\((\\\S+\s|[^()\s]+)\))", re.M)
flops = list(flop.finditer(text))
outputs = {match.group(5).strip() for match in flops}
inputs = {match.group(6).strip() for match in flops}
chosen = next((match for match in flops if match.group(6).strip() in outputs and match.group(5).strip() in inputs), None)
if not chosen:
    sys.exit(f"no scan flop between two others in {path}")
text = text[:chosen.start(2)] + "SDFLx1_ASAP7_75t_R" + text[chosen.end(2):]
open(path, "w").write(text)
print(f"{chosen.group(4).strip()} changed from {chosen.group(2)} to SDFLx1_ASAP7_75t_R")
