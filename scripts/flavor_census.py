#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flavor_census.py : threshold flavors by unit, by stage and by slack
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")

# Saved databases in flow order, with the step that writes each
STAGES = [
    ("1_synth", "synthesis"),
    ("2_floorplan", "floorplan repair"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("3_place", "detailed placement"),
    ("4_cts", "tree and its repair"),
    ("5_1_grt", "global-route repair"),
    ("5_2_route_drt", "recovery after routing"),
    ("5_2_route", "routed ECO"),
    ("6_final", "recovery before fill"),
]

GROUPS = [
    "reduction", "array", "scheduler", "table unit", "reconstruction", "register port",
    "reset synchronizers", "clock tree and gates", "timing repair buffers", "hold buffers",
    "port buffers", "spares", "other",
]


def group_of(instance, master):
    if instance.startswith("spare_"):
        return "spares"
    if instance.startswith(("clkbuf", "clkload")) or master.startswith("ICG"):
        return "clock tree and gates"
    if re.match(r"^hold\d+$", instance):
        return "hold buffers"
    if re.match(r"^(rebuffer|split|clone|wire|load_slew|max_length|place)\d+", instance):
        return "timing repair buffers"
    if re.match(r"^(input|output)\d+$", instance) or instance.startswith(("port_buffer", "scan_out_gate")):
        return "port buffers"
    if instance.startswith("u_array.u_sched"):
        return "scheduler"
    for prefix, group in (("u_reduce", "reduction"), ("u_array", "array"), ("u_tables", "table unit"),
                          ("u_recon", "reconstruction"), ("u_regport", "register port"),
                          ("u_core_reset_sync", "reset synchronizers"),
                          ("u_reg_reset_sync", "reset synchronizers")):
        if instance.startswith(prefix + "."):
            return group
    return "other"


def read_stage(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "slack_ps"]:
            sys.exit(f"flavor_census: unexpected header in {path}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"flavor_census: line {number} of {path} has {len(fields)} fields")
            match = FLAVOR.search(fields[1])
            if not match:
                sys.exit(f"flavor_census: no flavor in {fields[1]}, line {number} of {path}")
            slack = None if fields[2] == "none" else float(fields[2])
            # The database escapes brackets in flattened names, the power
            # check's table does not.
            cells[fields[0].replace("\\", "")] = (fields[1], FLAVOR_NAMES[match.group(1)], slack)
    if not cells:
        sys.exit(f"flavor_census: no cells in {path}")
    return cells


def read_leakage(path):
    leakage = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            sys.exit(f"flavor_census: unexpected header in {path}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"flavor_census: line {number} of {path} has {len(fields)} fields")
            leakage[fields[0]] = (fields[1], float(fields[4]))
    if not leakage:
        sys.exit(f"flavor_census: no instances in {path}")
    return leakage


def kind(master):
    return "registers" if SEQUENTIAL.match(master) else "logic"


def census(label, folder, leakage_path):
    stages = []
    for stage, step in STAGES:
        path = os.path.join(folder, f"flavors_{stage}.tsv")
        if not os.path.exists(path):
            sys.exit(f"flavor_census: {path} is missing")
        stages.append((stage, step, read_stage(path)))
    final = stages[-1][2]
    leakage = read_leakage(leakage_path)
    missing = [name for name, (master, _, _) in final.items()
               if name not in leakage or leakage[name][0] != master]
    if missing:
        sys.exit(f"flavor_census: {len(missing)} cells of the final stage are not in {leakage_path}, "
                 f"such as {missing[0]}")

    # Where: final flavor by group, with leakage at the power check's corner
    count = collections.Counter()
    power = collections.Counter()
    for name, (master, flavor, _) in final.items():
        group = group_of(name, master)
        key = (group, kind(master), flavor)
        count[key] += 1
        power[key] += leakage[name][1]
    total = sum(leakage[name][1] for name in final)
    print(f"== {label}: {len(final)} standard cells, {total * 1e6:.1f} uW of leakage")
    print()
    print(f"{'Group':<22} {'Kind':<9} " + " ".join(f"{f:>14}" for f in ("LVT", "RVT", "SLVT")) + f" {'uW':>8}")
    for group in GROUPS:
        for part in ("logic", "registers"):
            row = [(count[group, part, f], power[group, part, f] * 1e6) for f in ("LVT", "RVT", "SLVT")]
            if sum(n for n, _ in row) == 0:
                continue
            print(f"{group:<22} {part:<9} " + " ".join(f"{n:>6} {p:>7.1f}" for n, p in row)
                  + f" {sum(p for _, p in row):>8.1f}")
    print()

    # By stage: flavors of the cells each saved database holds
    print(f"{'Stage':<20} {'Step':<24} {'Cells':>6} " + " ".join(
        f"{k[:3]}-{f:<5}" for k in ("logic", "registers") for f in ("LVT", "RVT", "SLVT")))
    for stage, step, cells in stages:
        tally = collections.Counter((kind(m), f) for m, f, _ in cells.values())
        print(f"{stage:<20} {step:<24} {len(cells):>6} " + " ".join(
            f"{tally[k, f]:>9}" for k in ("logic", "registers") for f in ("LVT", "RVT", "SLVT")))
    print()

    # When: the step after which each final LVT or SLVT cell has held its
    # final flavor without a break
    when = collections.Counter()
    when_power = collections.Counter()
    by_group = collections.Counter()
    by_group_power = collections.Counter()
    for name, (master, flavor, _) in final.items():
        if flavor == "RVT":
            continue
        since = None
        for stage, step, cells in reversed(stages):
            if name in cells and cells[name][1] == flavor:
                since = step
            else:
                break
        when[flavor, kind(master), since] += 1
        when_power[flavor, kind(master), since] += leakage[name][1]
        by_group[flavor, group_of(name, master), since] += 1
        by_group_power[flavor, group_of(name, master), since] += leakage[name][1]
    print(f"{'Final flavor since':<26} " + " ".join(f"{f + ' ' + k[:3]:>16}" for f in ("LVT", "SLVT")
                                                   for k in ("logic", "registers")))
    for _, step in STAGES:
        row = [(when[f, k, step], when_power[f, k, step] * 1e6) for f in ("LVT", "SLVT")
               for k in ("logic", "registers")]
        if sum(n for n, _ in row) == 0:
            continue
        print(f"{step:<26} " + " ".join(f"{n:>6} {p:>6.1f} uW" for n, p in row))
    print()

    # The same by group, cells and leakage at the power check's corner
    steps = [step for _, step in STAGES if any(when[f, k, step] for f in ("LVT", "SLVT")
                                               for k in ("logic", "registers"))]
    for flavor in ("LVT", "SLVT"):
        print(f"{flavor + ' since':<22} " + " ".join(f"{step[:16]:>16}" for step in steps))
        for group in GROUPS:
            row = [(by_group[flavor, group, step], by_group_power[flavor, group, step] * 1e6) for step in steps]
            if sum(n for n, _ in row) == 0:
                continue
            print(f"{group:<22} " + " ".join(f"{n:>6} {p:>6.1f} uW" for n, p in row))
        print()

    # Why: routed slack of the final LVT and SLVT cells
    bins = [(None, "untimed"), (0, "< 0 ps"), (35, "0 to 35 ps"), (80, "35 to 80 ps"),
            (160, "80 to 160 ps"), (float("inf"), "160 ps and more")]
    slack_count = collections.Counter()
    for name, (master, flavor, slack) in final.items():
        if flavor == "RVT":
            continue
        if slack is None:
            label_bin = "untimed"
        else:
            label_bin = next(text for bound, text in bins[1:] if slack < bound)
        slack_count[flavor, kind(master), label_bin] += 1
    print(f"{'Routed slack':<18} " + " ".join(f"{f + ' ' + k[:3]:>12}" for f in ("LVT", "SLVT")
                                           for k in ("logic", "registers")))
    for _, text in bins:
        print(f"{text:<18} " + " ".join(f"{slack_count[f, k, text]:>12}" for f in ("LVT", "SLVT")
                                        for k in ("logic", "registers")))
    print()


def main():
    parser = argparse.ArgumentParser(description="Threshold flavors by unit, stage and slack.")
    parser.add_argument("layout", nargs="+",
                        help="LABEL=FOLDER=TABLE: a label, the flow's report folder holding "
                             "flavors_STAGE.tsv, and the power check's instances.tsv")
    arguments = parser.parse_args()
    for layout in arguments.layout:
        parts = layout.split("=")
        if len(parts) != 3:
            sys.exit(f"flavor_census: '{layout}' is not LABEL=FOLDER=TABLE")
        census(*parts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
