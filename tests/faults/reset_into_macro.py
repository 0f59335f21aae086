#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_into_macro.py : a reset into a table write enable
# ----------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--register", help="take the QN of this flop, in place of the rst_n port")
args = parser.parse_args()

text = open(args.netlist).read()
name = r"(\\\S+\s|[^()\s]+)"

source = "rst_n"
if args.register:
    flop = re.search(r"^\s*\w+\s+\\?" + re.escape(args.register) + r"\S*\s*\([^;]*?\.QN\(" + name + r"\)", text, re.M)
    if not flop:
        raise SystemExit(f"no flop {args.register} with QN in {args.netlist}")
    source = flop.group(1)

# The gate that drives the first macro's we_in takes the reset on its first
# input.
macro = re.search(r"^\s*fakeram\w*\s+" + name + r"\s*\([^;]*?\.we_in\(" + name + r"\)", text, re.M)
if not macro:
    raise SystemExit(f"no table macro with we_in in {args.netlist}")
enable = re.escape(macro.group(2).strip())
gate = re.search(r"^\s*\w+\s+" + name + r"\s*\([^;]*?\.Y\(" + enable + r"\s*\)[^;]*;", text, re.M)
if not gate:
    raise SystemExit(f"no gate drives {macro.group(2).strip()}")
pin = re.search(r"\.(A1?)\(" + name + r"\)", gate.group(0))
if not pin:
    raise SystemExit(f"{gate.group(1).strip()} has no A or A1 input")
rewired = gate.group(0)[:pin.start(2)] + source + gate.group(0)[pin.end(2):]
text = text[:gate.start()] + rewired + text[gate.end():]
open(args.netlist, "w").write(text)
print(f"{gate.group(1).strip()}.{pin.group(1)} driving {macro.group(2).strip()} now on {source.strip()}")
