#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py : mirror one port pin to the far side of the die
# ----------------------------------------------------------------------------

import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()

die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", text, re.M)
pin = re.search(r"^\s*-\s+" + re.escape(port) + r"\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not die or not pin:
    sys.exit(f"no die area or no pin {port} in {path}")

# A pin on the west edge lands on the east edge, and the reverse.
x = int(die.group(1)) + int(die.group(2)) - int(pin.group(1))
text = text[:pin.start(1)] + str(x) + text[pin.end(1):]
open(path, "w").write(text)
print(f"{port} moved from x {pin.group(1)} to x {x}")
