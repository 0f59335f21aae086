#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_to_slvt.py : give half the logic cells SLVT masters
# ----------------------------------------------------------------------------

import itertools
import re
import sys

path = sys.argv[1]
text = open(path).read()

# Every other logic cell takes its SLVT twin, which has the same footprint.
# Taps, fill and decap cells are left as they are.
component = re.compile(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(L|R)(\s)", re.M)
order = itertools.count()
text, found = component.subn(lambda match: match.group(0) if next(order) % 2 else match.group(1) + "SL" + match.group(3), text)
open(path, "w").write(text)
print(f"{(found + 1) // 2} of {found} LVT and RVT logic cells swapped to SLVT")
