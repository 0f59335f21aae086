#!/usr/bin/env python3
# ------------------------------------------------------------------
# name_spare.py : give a connected spare flop its RTL register's name
# ------------------------------------------------------------------

# eqcheck pairs registers by name. A spare flop that a metal-only change
# has connected carries its spare name, and with an always-zero start it
# looks like every unused spare, so the checker finds no partner for the
# RTL register that it holds. The copy of the netlist that the checker
# reads gets the synthesized register's name for that one flop.

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: name_spare.py REGISTER SYNTH_NETLIST NETLIST OUTPUT")
    register, synthesized_path, source, target = sys.argv[1:]
    synthesized = open(synthesized_path).read()
    names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", synthesized)))
    if len(names) != 1:
        sys.exit(f"name_spare: {len(names)} registers named {register} in {synthesized_path}")
    text = open(source).read()

    # The used spare flop is the one whose data input has left its
    # group's tie-low net.
    flop = re.compile(r"^(\s*SDFH\w+\s+)(spare_\d+_flop)(\s*\()(.*?)\);", re.M | re.S)
    used = []
    for match in flop.finditer(text):
        data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", match.group(4))
        if data is None or not re.fullmatch(r"spare_\d+_low", data.group(1)):
            used.append(match)
    if len(used) != 1:
        sys.exit(f"name_spare: {len(used)} connected spare flops in {source}, expected 1")
    match = used[0]
    text = text[:match.start(2)] + "\\" + names[0] + " " + text[match.end(2):]
    open(target, "w").write(text)
    print(f"name_spare: {match.group(2)} named {names[0]}")


if __name__ == "__main__":
    main()
