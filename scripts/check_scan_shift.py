#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = "build/flow/results/asap7/efu/base/3_place.v"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
FLUSH_MARGIN = 8
COMPARE_CYCLES = 64


# ============================================================================
# Cell models
# ============================================================================

# The kit's own Verilog covers RVT only, so every flavor is built from the
# Liberty functions at run time. The clock gate has no function there and
# the macros have no Liberty in this set, so both come from the bench models.
HAND_MODELS = ["tb/models/ICGx2_ASAP7_75t_L.v"] + sorted(
    os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "tb/models/fakeram*.v")))
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = ["LVT", "RVT", "SLVT"]


def liberty_files():
    folder = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for flavor in FLAVORS:
            prefix = f"asap7sc7p5t_{group}_{flavor}_TT_nldm_"
            found = sorted(name for name in os.listdir(folder)
                           if name.startswith(prefix) and re.search(r"_\d{6}\.lib(\.gz)?$", name))
            if not found:
                raise RuntimeError(f"no Liberty file {prefix}* in {folder}")
            files.append(os.path.join(folder, found[-1]))
    return files


def write_models(out):
    libs = os.path.join(out, "libs")
    os.makedirs(libs, exist_ok=True)
    script = []
    for path in liberty_files():
        target = os.path.join(libs, os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {target}")
    models = os.path.join(out, "cells.v")
    script.append(f"write_verilog -noattr {models}")
    ys = os.path.join(out, "cells.ys")
    with open(ys, "w") as handle:
        handle.write("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), ys], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))

    # Drop what the hand models define.
    hand_names = set()
    for path in HAND_MODELS:
        hand_names |= set(re.findall(r"^\s*module\s+(\w+)", open(os.path.join(ROOT, path)).read(), re.M))
    text = open(models).read()
    kept = [block for block in re.split(r"(?=^module )", text, flags=re.M)
            if not re.match(r"module\s+(\w+)", block) or re.match(r"module\s+(\w+)", block).group(1) not in hand_names]
    with open(models, "w") as handle:
        handle.write("".join(kept))
    return [models] + [os.path.join(ROOT, path) for path in HAND_MODELS]


def port_directions(model_files):
    directions = {}
    for path in model_files:
        text = open(path).read()
        for block in re.split(r"(?=^\s*module\s)", text, flags=re.M):
            name = re.match(r"\s*module\s+(\w+)", block)
            if not name:
                continue
            pins = {}
            for direction, pin in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", block):
                pins[pin] = direction
            directions[name.group(1)] = pins
    return directions


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    ports = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
        elif keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if match:
                aliases[match.group(1)] = match.group(2)
        elif keyword in ("wire", "module", "endmodule"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
            instances[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    return instances, ports, aliases


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports, self.aliases = read_netlist(path)
        self.scan_flops = {name for name, (master, pins) in self.instances.items()
                           if "SI" in directions.get(master, {})}
        self.drivers = {}
        self.missing = defaultdict(int)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                self.missing[master] += 1
                continue
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        if self.ports.get(net) == "input":
            return ("port", net)
        return self.drivers.get(net)

    def through(self, net):
        """The net behind buffers and inverters, and the inversion on the way."""
        invert = 0
        for _ in range(64):
            source = self.driver(net)
            if not source or source[0] == "port":
                return net, invert, source
            master, pins = self.instances[source[0]]
            if not THROUGH.match(master):
                return net, invert, source
            invert ^= bool(INVERTING.match(master))
            net = pins["A"]
        raise RuntimeError(f"buffer loop at {net}")


# ============================================================================
# Chain trace
# ============================================================================

def clock_port(netlist, net, memo):
    seen = []
    for _ in range(64):
        if net in memo:
            result = memo[net]
            break
        seen.append(net)
        source = netlist.driver(net)
        if not source:
            result = None
            break
        if source[0] == "port":
            result = source[1]
            break
        pins = netlist.instances[source[0]][1]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            result = None
            break
    else:
        result = None
    for name in seen:
        memo[name] = result
    return result


def trace_chain(netlist, index, clock_memo):
    chain = {"index": index, "flops": [], "inverters": 0, "invert": 0, "problem": None, "clock": None}
    out_port = f"scan_out[{index}]"
    out_net, out_invert, source = netlist.through(out_port)
    if out_invert or not source or source[0] == "port":
        chain["problem"] = f"{out_port} has no driving cell"
        return chain
    gate_master, gate_pins = netlist.instances[source[0]]
    inputs = [net for pin, net in gate_pins.items() if pin != source[1]]
    mode_inputs = [net for net in inputs if netlist.through(net)[2] == ("port", "scan_mode")]
    if not gate_master.startswith("AND2") or len(mode_inputs) != 1:
        chain["problem"] = f"{out_port} is driven by {gate_master} {source[0]}, not an AND2 with scan_mode"
        return chain
    net = [item for item in inputs if item not in mode_inputs][0]

    invert = 0
    visited = set()
    while True:
        net, through_invert, source = netlist.through(net)
        invert ^= through_invert
        chain["inverters"] += through_invert
        if source is None:
            chain["problem"] = f"net {net} has no driver"
            break
        if source[0] == "port":
            if source[1] != f"scan_in[{index}]":
                chain["problem"] = f"chain starts at {source[1]}"
            break
        name, pin = source
        master, pins = netlist.instances[name]
        if name not in netlist.scan_flops or name in visited:
            chain["problem"] = f"net {net} is driven by {master} {name}.{pin}"
            break
        visited.add(name)
        chain["flops"].append(name)
        invert ^= pin == "QN"
        net = pins.get("SI", "")

    chain["flops"].reverse()
    chain["invert"] = invert
    clocks = {clock_port(netlist, netlist.instances[name][1].get("CLK"), clock_memo) for name in chain["flops"]}
    if len(clocks) == 1:
        chain["clock"] = clocks.pop()
    elif clocks and not chain["problem"]:
        chain["problem"] = "flops on clocks " + ", ".join(sorted(str(clock) for clock in clocks))
    if chain["clock"] not in ("clk", "reg_clk") and not chain["problem"]:
        chain["problem"] = f"clocked from {chain['clock']}"
    return chain


def enable_problems(netlist):
    wrong = []
    for name in netlist.scan_flops:
        pins = netlist.instances[name][1]
        net, invert, source = netlist.through(pins.get("SE", ""))
        if source != ("port", "scan_en") or invert:
            wrong.append(name)
    return wrong


# ============================================================================
# Simulation
# ============================================================================

# Verilator refuses an instance that carries the name of a net, as the
# spare groups' tie cells do, so such instances are renamed in the copy
# that both simulators read.
def simulation_copy(out, netlist_path, netlist):
    nets = set()
    for master, pins in netlist.instances.values():
        nets.update(pins.values())
    clashes = {name for name in netlist.instances if name in nets}
    copy = os.path.join(out, "netlist.v")
    instance = re.compile(r"^(\s*\S+\s+)(\\\S+\s|\S+)(\s*\()")
    with open(netlist_path) as source, open(copy, "w") as target:
        for line in source:
            match = instance.match(line)
            if match and match.group(2).strip() in clashes:
                line = match.group(1) + match.group(2).strip() + "_cell" + line[match.end(2):]
            target.write(line)
    return copy, len(clashes)


def write_bench_inputs(out, chains, model_files, netlist_path, stubs):
    flush = max(len(chain["flops"]) for chain in chains) + FLUSH_MARGIN
    with open(os.path.join(out, "chains.svh"), "w") as handle:
        values = lambda key: ", ".join(str(key(chain)) for chain in chains)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{values(lambda c: len(c['flops']) if not c['problem'] else 0)}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{values(lambda c: int(c['invert']))}}};\n")
        handle.write(f"localparam bit ON_REG_CLK [CHAINS] = '{{{values(lambda c: int(c['clock'] == 'reg_clk'))}}};\n")
        handle.write(f"localparam int FLUSH = {flush};\n")
        handle.write(f"localparam int CYCLES = {flush + max(len(c['flops']) for c in chains) + COMPARE_CYCLES};\n")
    sources = os.path.join(out, "sources.f")
    with open(sources, "w") as handle:
        handle.write(f"+incdir+{out}\n")
        for path in model_files + [stubs, netlist_path, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    return sources


def write_stubs(out, netlist, directions):
    """Empty modules for pinless physical cells (taps, fill, decaps)."""
    stubs = os.path.join(out, "physical_cells.v")
    unknown = []
    with open(stubs, "w") as handle:
        for master in sorted(netlist.missing):
            if any(pins for name, (cell, pins) in netlist.instances.items() if cell == master):
                unknown.append(master)
            else:
                handle.write(f"module {master};\nendmodule\n")
    return stubs, unknown


def bench_verdict(log_path, status):
    text = open(log_path, errors="replace").read()
    lines = [line for line in text.splitlines() if line.startswith("chain ")]
    ok = status == 0 and "SCAN PASS" in text and "SCAN FAIL" not in text
    return ok, lines


def run_verilator(out, sources, threads):
    folder = os.path.join(out, "verilator")
    os.makedirs(folder, exist_ok=True)
    build_log = os.path.join(folder, "build.log")
    start = time.time()

    # The C++ is compiled without optimization. That takes the build of the
    # flat netlist from about 230 s to 110 s, for a run of under a second.
    with open(build_log, "w") as log:
        status = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_shift_tb", "-f", sources, "-Mdir", os.path.join(folder, "obj"),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"],
            stdout=log, stderr=subprocess.STDOUT).returncode
    build_seconds = time.time() - start
    if status != 0:
        return False, [f"verilator build failed, see {build_log}"], build_seconds, 0.0
    run_log = os.path.join(folder, "run.log")
    start = time.time()
    with open(run_log, "w") as log:
        status = subprocess.run([os.path.join(folder, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], stdout=log, stderr=subprocess.STDOUT).returncode
    ok, lines = bench_verdict(run_log, status)
    return ok, lines, build_seconds, time.time() - start


def run_simulator(out, sources, command):
    folder = os.path.join(out, "simulator")
    os.makedirs(folder, exist_ok=True)
    run_log = os.path.join(folder, "run.log")
    start = time.time()
    with open(run_log, "w") as log:
        status = subprocess.run([command, sources, "scan_shift_tb"], cwd=folder,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    ok, lines = bench_verdict(run_log, status)
    return ok, lines, time.time() - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST", PLACED))
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""),
                        help="command that runs SOURCES.f TOP in a four-state simulator")
    parser.add_argument("--verilator", action="store_true",
                        help="also run Verilator, which runs alone when no --simulate is given")
    parser.add_argument("--files-only", action="store_true",
                        help="write the models and the file list of the netlist, then stop")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        print(f"FAIL  netlist {args.netlist} is missing")
        return 1
    model_files = write_models(out)
    start = time.time()
    directions = port_directions(model_files)
    netlist = Netlist(args.netlist, directions)
    stubs, unknown = write_stubs(out, netlist, directions)
    if unknown:
        print("FAIL  no model for " + ", ".join(unknown))
        return 1
    copy, renamed = simulation_copy(out, args.netlist, netlist)
    if args.files_only:
        with open(os.path.join(out, "netlist.f"), "w") as handle:
            handle.write("\n".join(model_files + [stubs, copy]) + "\n")
        return 0
    failures = []

    # Trace
    clock_memo = {}
    chain_count = sum(1 for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port))
    chains = [trace_chain(netlist, index, clock_memo) for index in range(chain_count)]
    scan_flops = netlist.scan_flops
    membership = defaultdict(int)
    for chain in chains:
        for name in chain["flops"]:
            membership[name] += 1
    unchained = sorted(scan_flops - set(membership))
    repeated = sorted(name for name, count in membership.items() if count > 1)
    wrong_enable = enable_problems(netlist)
    print(f"netlist  {args.netlist}")
    print(f"traced   {len(netlist.instances)} instances, {len(scan_flops)} scan flops in {time.time() - start:.1f} s")
    print(f"{'chain':<6} {'clock':<8} {'flops':>6} {'inverters':>9} {'inverts':>7}  head / tail")
    for chain in chains:
        flops = chain["flops"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{chain['index']:<6} {str(chain['clock']):<8} {len(flops):>6} {chain['inverters']:>9} "
              f"{'yes' if chain['invert'] else 'no':>7}  {ends}")
        if chain["problem"]:
            failures.append(f"chain {chain['index']}: {chain['problem']}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on two chains, first {repeated[0]}")
    if wrong_enable:
        failures.append(f"{len(wrong_enable)} scan flops with SE not driven by scan_en, first {wrong_enable[0]}")

    # Shift
    if all(not chain["flops"] for chain in chains):
        failures.append("no chain traced, nothing to simulate")
    else:
        print(f"renamed  {renamed} instances that carry a net's name, in {copy}")
        sources = write_bench_inputs(out, chains, model_files, copy, stubs)
        if args.simulate:
            ok, lines, seconds = run_simulator(out, sources, os.path.abspath(args.simulate))
            print(f"simulator  build and run {seconds:.1f} s")
            print("\n".join("  " + line for line in lines))
            if not ok:
                failures.append("shift simulation failed in the four-state simulator")
        if args.verilator or not args.simulate:
            ok, lines, build_seconds, run_seconds = run_verilator(out, sources, args.threads)
            print(f"verilator  build {build_seconds:.0f} s, run {run_seconds:.1f} s")
            print("\n".join("  " + line for line in lines))
            if not ok:
                failures.append("shift simulation failed in Verilator")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
