#!/usr/bin/env python3
# ------------------------------------------------------------------
# name_spare.py : give a connected spare flop its RTL register's name
# ------------------------------------------------------------------

# eqcheck pairs registers by name. A spare flop that a metal-only change
# has connected carries its spare name, and with an always-zero start it
# looks like every unused spare, so the checker finds no partner for the
# RTL register that it holds. The copy of the netlist that the checker
# reads gets the synthesized register's name for each such flop. With one
# register the flop is found as the only one connected; with several,
# each is given as REGISTER=FLOP, separated by commas.

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: name_spare.py REGISTER[=FLOP][,REGISTER=FLOP...] SYNTH_NETLIST NETLIST OUTPUT")
    registers, synthesized_path, source, target = sys.argv[1:]
    pairs = [entry.split("=", 1) if "=" in entry else [entry, None] for entry in registers.split(",")]
    if len(pairs) > 1 and any(flop is None for _, flop in pairs):
        sys.exit("name_spare: several registers need a flop each")
    synthesized = open(synthesized_path).read()
    text = open(source).read()

    # A used spare flop is one whose data input has left its group's
    # tie-low net.
    flop = re.compile(r"^(\s*SDFH\w+\s+)(spare_\d+_flop)(\s*\()(.*?)\);", re.M | re.S)
    used = {}
    for match in flop.finditer(text):
        data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", match.group(4))
        if data is None or not re.fullmatch(r"spare_\d+_low", data.group(1)):
            used[match.group(2)] = match
    if pairs[0][1] is None:
        if len(used) != 1:
            sys.exit(f"name_spare: {len(used)} connected spare flops in {source}, expected 1")
        pairs[0][1] = next(iter(used))
    if sorted(used) != sorted(flop_name for _, flop_name in pairs):
        sys.exit(f"name_spare: connected spare flops {sorted(used)} in {source}, expected "
                 f"{sorted(flop_name for _, flop_name in pairs)}")

    renamed = []
    for register, flop_name in pairs:
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", synthesized)))
        if len(names) != 1:
            sys.exit(f"name_spare: {len(names)} registers named {register} in {synthesized_path}")
        renamed.append((used[flop_name], names[0]))
    for match, name in sorted(renamed, key=lambda entry: entry[0].start(2), reverse=True):
        text = text[:match.start(2)] + "\\" + name + " " + text[match.end(2):]
    open(target, "w").write(text)
    for match, name in renamed:
        print(f"name_spare: {match.group(2)} named {name}")


if __name__ == "__main__":
    main()
