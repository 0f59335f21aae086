#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_port.py : netlist copy without one top-level output port
# ------------------------------------------------------------------

import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} is not in the module header")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's net stays as a wire, so its drivers still connect.
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} found")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, port))


if __name__ == "__main__":
    main()
