#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_off_core.py : move one standard cell outside the core
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The die corner lies in the margin between die and core.
component = re.compile(r"^(\s*-\s+\S+\s+(?!fakeram|TAPCELL)\S+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.M)
match = component.search(text)
if not match:
    sys.exit(f"no placed standard cell in {path}")
text = text[:match.start()] + match.group(1) + "( 0 0 )" + text[match.end():]
open(path, "w").write(text)
print(f"{match.group(1).split()[1]} moved to the die corner")
