#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage_split.py : leakage by threshold flavor and by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
UNITS = ["u_reduce", "u_array", "u_tables", "u_recon", "u_regport", "u_core_reset_sync", "u_reg_reset_sync"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "table macros"
    if instance.startswith("spare_"):
        return "spares"
    if re.match(r"^(FILLER|TAP|PHY)", instance) or re.match(r"^(DECAP|FILLER|TAPCELL)", cell):
        return "taps, fill and decap"
    if instance.startswith("clkbuf") or instance.startswith("clkload") or cell.startswith("ICG"):
        return "clock tree and gates"
    if re.match(r"^hold\d+$", instance):
        return "hold buffers"
    for unit in UNITS:
        if instance.startswith(unit + ".") or instance.startswith(unit + "/"):
            return unit
    return "ports and repair"


def main():
    parser = argparse.ArgumentParser(description="Leakage of a power report, by flavor and by unit.")
    parser.add_argument("table", help="instances.tsv of the power check")
    parser.add_argument("--label", default="", help="name of the run, printed in the title")
    arguments = parser.parse_args()

    by_flavor = collections.Counter()
    cells_by_flavor = collections.Counter()
    by_group = collections.Counter()
    by_group_flavor = collections.Counter()
    total = 0.0
    rows = 0
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            sys.exit(f"leakage_split: unexpected header in {arguments.table}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"leakage_split: line {number} of {arguments.table} has {len(fields)} fields")
            instance, cell, leakage = fields[0], fields[1], float(fields[4])
            rows += 1
            match = FLAVOR.search(cell)
            flavor = FLAVOR_NAMES[match.group(1)] if match else "macro"
            group = group_of(instance, cell)
            by_flavor[flavor] += leakage
            cells_by_flavor[flavor] += 1
            by_group[group] += leakage
            by_group_flavor[group, flavor] += leakage
            total += leakage
    if rows == 0 or total <= 0.0:
        sys.exit(f"leakage_split: no leakage in {arguments.table}")

    flavors = ["LVT", "RVT", "SLVT", "macro"]
    print(f"Leakage {arguments.label}: {total * 1e3:.4f} mW over {rows} instances")
    print()
    print(f"{'Flavor':<12} {'Cells':>8} {'uW':>10} {'Share':>7}")
    for flavor in flavors:
        print(f"{flavor:<12} {cells_by_flavor[flavor]:>8} {by_flavor[flavor] * 1e6:>10.1f} "
              f"{100 * by_flavor[flavor] / total:>6.1f}%")
    print()
    print(f"{'Group':<24} " + " ".join(f"{flavor:>8}" for flavor in flavors) + f" {'uW':>9} {'Share':>7}")
    for group, value in by_group.most_common():
        print(f"{group:<24} " + " ".join(f"{by_group_flavor[group, flavor] * 1e6:>8.1f}" for flavor in flavors)
              + f" {value * 1e6:>9.1f} {100 * value / total:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
