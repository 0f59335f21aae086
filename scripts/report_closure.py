#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_closure.py : closure tables of the signed-off layout
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SIGNOFF = "build/signoff/efu"
FINAL = "build/final"
CONGESTION = "build/flow/reports/asap7/efu/base/congestion.rpt"
WORK = "build/closure"

NEAR_PS = 50.0
WORST_COUNT = 10
STA_THREADS = 2
HOLD_MARGIN_PS = 10.0

# Zone edges in um, as the floorplan document gives them under Zones
WEST_ZONE_EDGE = 54.1
ARRAY_BAND = (44.2, 91.9)

TABLE_NAMES = ["c0", "c1", "c2", "c3", "c4", "c5", "c6", "constant high", "constant low"]

HOLD_BUFFER = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^BUFx")
THROUGH_MASTER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|ICG)")
SCAN_FLOP = re.compile(r"^SDFH")


class Failure(Exception):
    pass


def path_of(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def read_text(name):
    path = path_of(name)
    if not os.path.isfile(path):
        raise Failure(f"missing file {name}")
    with open(path) as handle:
        return handle.read()


def sha256(name):
    digest = hashlib.sha256()
    with open(path_of(name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Endpoint classes
# ============================================================================

CLASSES = [
    ("reduce", "Operand capture and reduction"),
    ("array", "Scheduler selects and array"),
    ("tables", "Table read capture"),
    ("recon", "Reconstruction"),
    ("result", "Result port"),
    ("register", "Register port"),
    ("scan", "Scan shift"),
    ("reset", "Reset synchronizers"),
]
CLASS_TITLE = dict(CLASSES)

MODULE_CLASS = {
    "u_reduce": "reduce",
    "u_array": "array",
    "u_tables": "tables",
    "u_recon": "recon",
    "u_regport": "register",
    "u_core_reset_sync": "reset",
    "u_reg_reset_sync": "reset",
}


def endpoint_class(pin, is_port):
    if is_port:
        if pin.startswith("scan_out"):
            return "scan"
        if pin.startswith("reg_"):
            return "register"
        return "result"
    instance, _, terminal = pin.rpartition("/")
    if terminal == "SI":
        return "scan"
    module = instance.split(".")[0]
    if module in MODULE_CLASS:
        return MODULE_CLASS[module]
    raise Failure(f"endpoint {pin} belongs to no class")


# ============================================================================
# Sign-off timing facts
# ============================================================================

def read_facts(signoff, mode, corner):
    name = f"{signoff}/timing/{mode}/{corner}/sta.tsv"
    slacks = []
    worst = {}
    ended = False
    for number, line in enumerate(read_text(name).splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                if len(fields) != 7:
                    raise ValueError
                side, role, is_port, value, end, start = fields[1:]
                slacks.append({"side": side, "role": role, "port": is_port == "1",
                               "slack": float(value) * 1000.0, "end": end, "start": start})
            elif kind == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif kind == "end":
                ended = True
        except ValueError:
            raise Failure(f"{name}:{number}: unparsed line '{line[:80]}'")
    if not ended:
        raise Failure(f"{name} ends before its end line")
    for side in ("max", "min"):
        listed = [entry["slack"] for entry in slacks if entry["side"] == side]
        if not listed or side not in worst or abs(min(listed) - worst[side]) > 0.001:
            raise Failure(f"{name}: the listed {side} slacks do not reach the worst slack")
    return slacks, worst


def script_value(text, variable):
    found = re.search(r"^set ::so::" + variable + r" (.*)$", text, re.M)
    if not found:
        raise Failure(f"no ::so::{variable} in a sign-off script")
    return re.findall(r'"([^"]*)"', found.group(1))


# ============================================================================
# Library views
# ============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "pins": {}, "block": False}
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[master]["block"] = True
            elif words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
                pin = None
    return masters


# ============================================================================
# Netlist
# ============================================================================

def unescape(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(name, masters):
    text = re.sub(r"//[^\n]*", "", read_text(name))
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule")):
            continue
        declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declared:
            direction, high, low, names = declared.groups()
            for port in names.split(","):
                port = unescape(port)
                if high is None:
                    ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{bit}]"] = direction
            continue
        placed = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not placed:
            raise Failure(f"{name}: unparsed statement '{statement[:80]}'")
        master, instance, body = placed.groups()
        if master not in masters:
            raise Failure(f"{name}: master {master} is in no LEF")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", body):
            pins[connection.group(1)] = connection.group(2)
        instances[unescape(instance)] = (master, pins)

    # Connectivity, with buses split bit by bit
    driver = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("", port)
        else:
            loads[port].append(("", port))
    for instance, (master, pins) in instances.items():
        directions = masters[master]["pins"]
        for pin, text in pins.items():
            if pin in directions:
                pairs = [(pin, unescape(text))]
            else:
                bits = sorted((int(key[len(pin) + 1:-1]) for key in directions if key.startswith(pin + "[")),
                              reverse=True)
                items = [unescape(item) for item in text.strip()[1:-1].split(",")] if text.strip().startswith("{") \
                    else [unescape(text)]
                if not bits or len(items) != len(bits):
                    raise Failure(f"{name}: pin {pin} of {instance} does not match its LEF")
                pairs = [(f"{pin}[{bit}]", item) for bit, item in zip(bits, items)]
            for terminal, net in pairs:
                if not net or net.startswith("1'b"):
                    continue
                if directions[terminal] == "OUTPUT":
                    if net in driver:
                        raise Failure(f"{name}: net {net} has two drivers")
                    driver[net] = (instance, terminal)
                else:
                    loads[net].append((instance, terminal))
    return instances, ports, driver, loads


def pin_net(instances, instance, pin):
    return unescape(instances[instance][1][pin])


# ============================================================================
# Layout
# ============================================================================

def read_def(name, masters):
    text = read_text(name)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(2).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if not found:
            if entry.strip():
                raise Failure(f"{name}: unparsed component '{entry.strip()[:80]}'")
            continue
        instance, master, x, y, orient = found.groups()
        if master not in masters:
            raise Failure(f"{name}: master {master} is in no LEF")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        components[instance.replace("\\", "")] = (master, (left, bottom, left + width, bottom + height))
    if len(components) != int(section.group(1)):
        raise Failure(f"{name}: {len(components)} components read of {section.group(1)}")
    return units, components, text


def via_boxes(text, units):
    boxes = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        rects = [tuple(int(value) / units for value in rect)
                 for rect in re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        rule = re.search(r"CUTSIZE (\d+) (\d+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+)"
                         r".*ROWCOL (\d+) (\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = map(int, rule.groups())
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(bottom_x, top_x)
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(bottom_y, top_y)
            rects.append((-half_x / units, -half_y / units, half_x / units, half_y / units))
        if not rects:
            raise Failure(f"via {found.group(1)} has no shape")
        boxes[found.group(1)] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                 max(r[2] for r in rects), max(r[3] for r in rects))
    return boxes


def supply_shapes(text, units):
    boxes = via_boxes(text, units)
    shapes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in re.split(r"(?:\+ ROUTED|NEW)\s+", section.group(1)):
        wire = re.match(r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry)
        via = re.match(r"(\w+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if wire:
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2 / units
            x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
            shapes.append((layer, "wire", (min(x1, x2) - half, min(y1, y2) - half,
                                          max(x1, x2) + half, max(y1, y2) + half)))
        elif via:
            layer, x, y, name = via.groups()
            if name not in boxes:
                raise Failure(f"supply via {name} is not defined")
            left, bottom, right, top = boxes[name]
            x, y = int(x) / units, int(y) / units
            shapes.append((layer, name, (x + left, y + bottom, x + right, y + top)))
    return shapes


# Boxes bucketed on a square grid
class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for row in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                self.cells[(column, row)].append((box, item))

    def touching(self, box):
        found = {}
        for column in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for row in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                for other, item in self.cells.get((column, row), ()):
                    if other[0] <= box[2] and box[0] <= other[2] and other[1] <= box[3] and box[1] <= other[3]:
                        found[id(item)] = item
        return list(found.values())


def zone(x, y):
    if x < WEST_ZONE_EDGE:
        return "west zone"
    if y >= ARRAY_BAND[1]:
        return "north macro row"
    if y <= ARRAY_BAND[0]:
        return "south macro row"
    return "array band"


def box_distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


# ============================================================================
# Tables
# ============================================================================

def table(title, header, rows, intro):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) if rows else len(header[column])
              for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    out = [intro, "", f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    print("\n".join(out))


def ps(value):
    return "." if value is None else f"{value:+.1f}"


def short(name, limit=48):
    return name if len(name) <= limit else name[:limit - 3] + "..."


# ============================================================================
# 1. Worst endpoints and classes
# ============================================================================

def report_slacks(facts):
    checks = [("setup", "func", "SS", "max"), ("hold", "func", "FF", "min"), ("hold", "shift", "FF", "min")]
    summary = collections.defaultdict(dict)
    for check, mode, corner, side in checks:
        # An endpoint in two path groups is listed twice, and counts once at its worse slack.
        worst = {}
        for entry in facts[(mode, corner)][0]:
            if entry["side"] == side and (entry["end"] not in worst or entry["slack"] < worst[entry["end"]]["slack"]):
                worst[entry["end"]] = entry
        entries = list(worst.values())
        for entry in entries:
            entry["class"] = endpoint_class(entry["end"], entry["port"])
        ranked = sorted(entries, key=lambda entry: (entry["slack"], entry["end"]))
        rows = [[index + 1, CLASS_TITLE[entry["class"]], short(entry["end"]), short(entry["start"]),
                 f"{entry['slack']:.1f}"] for index, entry in enumerate(ranked[:WORST_COUNT])]
        table(f"Ten worst {check} endpoints, {mode} at {corner}",
              ["Rank", "Class", "Endpoint", "Startpoint", "Slack (ps)"], rows,
              f"The ten worst {check} endpoints in {mode} at {corner} are listed below, with the class of "
              f"each endpoint.")
        for key, _ in CLASSES:
            listed = [entry["slack"] for entry in entries if entry["class"] == key]
            summary[key][(check, mode)] = (min(listed) if listed else None,
                                           sum(1 for value in listed if value < NEAR_PS), len(listed))
    rows = []
    for key, title in CLASSES:
        row = [title]
        for check, mode, _, _ in checks:
            worst, near, total = summary[key][(check, mode)]
            row += [ps(worst), f"{near} of {total}"]
        rows.append(row)
    table("Slack by endpoint class",
          ["Class", "Setup SS func", f"< {NEAR_PS:.0f} ps", "Hold FF func", f"< {NEAR_PS:.0f} ps",
           "Hold FF shift", f"< {NEAR_PS:.0f} ps"], rows,
          f"Each class is listed below with its worst slack in ps and the number of its endpoints under "
          f"{NEAR_PS:.0f} ps.")


# ============================================================================
# 2. Hold buffers
# ============================================================================

def trace_source(instances, driver, source):
    for _ in range(32):
        instance, pin = source
        if not instance or not THROUGH_MASTER.match(instances[instance][0]) or "A" not in instances[instance][1]:
            return source
        net = pin_net(instances, instance, "A")
        if net not in driver:
            return source
        source = driver[net]
    return source


def trace_endpoints(instances, masters, loads, load, depth=0):
    instance, pin = load
    if not instance:
        return [("", pin)]
    master = instances[instance][0]
    if SEQUENTIAL_MASTER.match(master) or masters[master]["block"]:
        return [load]
    found = []
    if depth < 24:
        for terminal, direction in masters[master]["pins"].items():
            if direction == "OUTPUT" and terminal in instances[instance][1]:
                for following in loads.get(pin_net(instances, instance, terminal), []):
                    found += trace_endpoints(instances, masters, loads, following, depth + 1)
    return found


def hold_chains(instances, masters, driver, loads):
    buffers = {name for name, (master, _) in instances.items()
               if HOLD_BUFFER.match(name) and BUFFER_MASTER.match(master)}
    chains = []
    for head in sorted(buffers):
        source = driver.get(pin_net(instances, head, "A"))
        if source and source[0] in buffers:
            continue
        members, terminals, stack = [], [], [head]
        while stack:
            buffer = stack.pop()
            members.append(buffer)
            for load in loads.get(pin_net(instances, buffer, "Y"), []):
                if load[0] in buffers:
                    stack.append(load[0])
                else:
                    terminals.append(load)
        ends = []
        for terminal in terminals:
            ends += [end for end in trace_endpoints(instances, masters, loads, terminal) if end not in ends]
        chains.append({"head": head, "members": members, "source": source,
                       "origin": trace_source(instances, driver, source) if source else None, "ends": ends})
    if sum(len(chain["members"]) for chain in chains) != len(buffers):
        raise Failure("hold buffers left outside every chain")
    return buffers, chains


def end_name(end):
    return end[1] if not end[0] else f"{end[0]}/{end[1]}"


STA_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design efu
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
read_spef {spef}
sta::set_path_divider /
source {procedures}
set ::clock_tree_built 1
read_sdc {sdc}
set_cmd_units -time ps -capacitance fF
set ends {{}}
foreach name [split [read [open {pins}]] \\n] {{
  if {{$name eq ""}} continue
  if {{[string first / $name] < 0}} {{ lappend ends [get_ports $name] }} else {{ lappend ends [get_pins $name] }}
}}
report_checks -path_delay min -to $ends -group_path_count 1000000 -endpoint_path_count 1 -format json > {out}
report_worst_slack -min -digits 4
"""


def run_sta(signoff, final, work, mode, pins, reuse):
    text = read_text(f"{signoff}/timing/{mode}/FF/sta.tcl")
    libs = script_value(text, "libs")
    spef = script_value(text, "spef")[0]
    sdc = script_value(text, "sdc")[0]
    procedures = script_value(text, "helper")[0]
    for path in libs + [spef, sdc, procedures]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}, named by sign-off's {mode} FF script")
    folder = path_of(f"{work}/{mode}")
    os.makedirs(folder, exist_ok=True)
    listed = "\n".join(pins) + "\n"
    if reuse and os.path.isfile(f"{folder}/hold.json") and os.path.isfile(f"{folder}/ends.txt") \
            and open(f"{folder}/ends.txt").read() == listed:
        return read_sta(folder, mode)
    with open(f"{folder}/ends.txt", "w") as handle:
        handle.write(listed)
    script = STA_SCRIPT.format(libs=" ".join(libs), netlist=path_of(f"{final}/efu.v"), spef=spef, procedures=procedures,
                               sdc=sdc, pins=f"{folder}/ends.txt", out=f"{folder}/hold.json")
    with open(f"{folder}/hold.tcl", "w") as handle:
        handle.write(script)
    if not shutil.which("sta"):
        raise Failure("the timer 'sta' is not on PATH")
    with open(f"{folder}/sta.log", "w") as log:
        done = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(STA_THREADS), f"{folder}/hold.tcl"],
                              stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise Failure(f"the timer failed in {mode}; see {folder}/sta.log")
    return read_sta(folder, mode)


def read_sta(folder, mode):
    worst = re.search(r"^worst slack min (-?[\d.]+)", open(f"{folder}/sta.log").read(), re.M)
    if not worst or not os.path.isfile(f"{folder}/hold.json"):
        raise Failure(f"the timer failed in {mode}; see {folder}/sta.log")
    with open(f"{folder}/hold.json") as handle:
        checks = json.load(handle)["checks"]
    return float(worst.group(1)), {check["endpoint"]: check for check in checks}


def decompose(check, members):
    path = check["source_path"]
    # An input port's path has no launch clock path, and starts at its reference arrival.
    clock_path = check.get("source_clock_path")
    launch = clock_path[-1]["arrival"] if clock_path else path[0]["arrival"]
    capture = check["target_clock_path"][-1]["arrival"]
    crpr = check.get("crpr", 0.0)
    margin = check["margin"]
    inside = [index for index, step in enumerate(path) if step.get("instance") in members]
    chain = path[inside[-1]]["arrival"] - path[inside[0]]["arrival"] if inside else None
    scale = 1e12
    return {"slack": check["slack"] * scale, "skew": (capture - launch + crpr) * scale, "margin": margin * scale,
            "uncertainty": (check["required_time"] - capture - crpr - margin) * scale,
            "data": (path[-1]["arrival"] - launch) * scale, "chain": None if chain is None else chain * scale,
            "start": check["startpoint"]}


# Registers that take a direct transfer from the stage before, by unit
STAGE_REGISTER = {
    "Reduction, stage 2 to output": re.compile(r"^u_reduce\.(stage[234]|output)_"),
    "Reconstruction, stages 2 to 5": re.compile(r"^u_recon\.\w+_[2-5](\[\d+\])?\$"),
}


def report_stage_skew(signoff, final, work, reuse, instances):
    pins = sorted(f"{name}/D" for name, entry in instances.items()
                  if SCAN_FLOP.match(entry[0]) and any(pattern.match(name) for pattern in STAGE_REGISTER.values()))
    if not pins:
        raise Failure("no pipeline stage register found in the netlist")
    _, checks = run_sta(signoff, final, f"{work}/stages", "func", pins, reuse)
    rows = []
    for title, pattern in STAGE_REGISTER.items():
        skews = []
        for pin in pins:
            check = checks.get(pin)
            if not pattern.match(pin) or not check or not check.get("source_clock_path"):
                continue
            if check["startpoint"].split(".")[0] != pin.split(".")[0]:
                continue
            launch = check["source_clock_path"][-1]["arrival"]
            capture = check["target_clock_path"][-1]["arrival"]
            skews.append((capture - launch + check.get("crpr", 0.0)) * 1e12)
        if not skews:
            raise Failure(f"no hold path inside the unit reaches {title.lower()}")
        skews.sort()
        rows.append([title, len(skews), f"{statistics.median(skews):.1f}", f"{skews[int(0.9 * (len(skews) - 1))]:.1f}",
                     f"{skews[-1]:.1f}"])
    table("Clock skew between pipeline stages", ["Registers", "Paths", "Median", "90th percentile", "Largest"], rows,
          "The worst hold path at FF in func of each stage register whose start lies in the same unit gives the "
          "capture clock arrival less the launch arrival, after pessimism removal, in ps.")


CAUSES = [
    ("shift", "Short shift paths between neighbouring flops", "Shift links"),
    ("port", "Zero minimum input delay at the ports", "Port inputs"),
    ("macro_in", "Macro input hold requirement", "Macro inputs"),
    ("macro_out", "Early derate on the macro views", "Macro outputs"),
    ("gated", "Skew into a gated branch", "Gated branch"),
    ("skew", "Skew between other branches", "Other skew"),
]
CAUSE_TITLE = {key: title for key, title, _ in CAUSES}
CAUSE_LABEL = {key: label for key, _, label in CAUSES}


def clock_gated(instances, driver, instance):
    net = pin_net(instances, instance, "CLK")
    for _ in range(32):
        source = driver.get(net)
        if not source or not source[0]:
            return False
        master = instances[source[0]][0]
        if master.startswith("ICG"):
            return True
        pins = instances[source[0]][1]
        if "A" not in pins:
            return False
        net = pin_net(instances, source[0], "A")
    return False


def need(chain):
    timing = chain["timing"]
    return None if timing["chain"] is None else timing["chain"] - timing["slack"]


def largest_need(chains):
    return max((need(chain) for chain in chains if need(chain) is not None), default=0.0)


def chain_cause(chain, instances, masters, driver):
    origin = chain["origin"]
    ends = chain["ends"]
    if origin and not origin[0]:
        return "port"
    origin_master = instances[origin[0]][0] if origin else ""
    if all(end[1] == "SI" for end in ends) and SCAN_FLOP.match(origin_master):
        return "shift"
    if any(end[0] and masters[instances[end[0]][0]]["block"] for end in ends):
        return "macro_in"
    if origin and masters[origin_master]["block"]:
        return "macro_out"
    launch_gated = origin and SEQUENTIAL_MASTER.match(origin_master) and clock_gated(instances, driver, origin[0])
    capture_gated = any(end[0] and SCAN_FLOP.match(instances[end[0]][0]) and clock_gated(instances, driver, end[0])
                        for end in ends)
    return "gated" if capture_gated and not launch_gated else "skew"


def report_hold_buffers(signoff, final, work, reuse, facts, masters, instances, driver, loads, components):
    buffers, chains = hold_chains(instances, masters, driver, loads)
    pins = sorted({end_name(end) for chain in chains for end in chain["ends"]})
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = {mode: pool.submit(run_sta, signoff, final, work, mode, pins, reuse) for mode in ("func", "shift")}
        timing = {mode: run.result() for mode, run in runs.items()}
    for mode, (worst, _) in timing.items():
        recorded = facts[(mode, "FF")][1]["min"]
        if abs(worst - recorded) > 0.5:
            raise Failure(f"the timer's worst hold in {mode} at FF is {worst:.1f} ps, sign-off's {recorded:.1f} ps")

    for chain in chains:
        chain["cause"] = chain_cause(chain, instances, masters, driver)
        worst = None
        for mode, (_, checks) in timing.items():
            for end in chain["ends"]:
                check = checks.get(end_name(end))
                if check and (worst is None or check["slack"] < worst[1]["slack"]):
                    worst = (mode, check, end)
        if worst is None:
            raise Failure(f"no hold check reaches the endpoints of the chain at {chain['head']}")
        mode, check, end = worst
        chain["mode"] = mode
        chain["class"] = endpoint_class(end_name(end), not end[0])
        chain["timing"] = decompose(check, set(chain["members"]))
        x = statistics.mean((components[name][1][0] + components[name][1][2]) / 2 for name in chain["members"])
        y = statistics.mean((components[name][1][1] + components[name][1][3]) / 2 for name in chain["members"])
        chain["zone"] = zone(x, y)

    # Where the buffers sit
    counts = collections.Counter((chain["class"], chain["cause"]) for chain in chains for _ in chain["members"])
    used_causes = [key for key, _, _ in CAUSES if any(cause == key for _, cause in counts)]
    rows = []
    for key, title in CLASSES:
        row = [title] + [counts.get((key, cause), 0) or "." for cause in used_causes]
        total = sum(counts.get((key, cause), 0) for cause in used_causes)
        if total:
            rows.append(row + [total])
    rows.append(["All"] + [sum(counts.get((key, cause), 0) for key, _ in CLASSES) for cause in used_causes]
                + [len(buffers)])
    table("Hold buffers by endpoint class and cause",
          ["Class"] + [CAUSE_LABEL[cause] for cause in used_causes] + ["All"], rows,
          f"The {len(buffers):,} hold buffers form {len(chains)} chains. Each chain is counted under the class "
          f"of the endpoint it feeds and under its cause.")

    zones = collections.Counter((chain["class"], chain["zone"]) for chain in chains for _ in chain["members"])
    zone_names = ["west zone", "array band", "north macro row", "south macro row"]
    rows = [[title] + [zones.get((key, name), 0) or "." for name in zone_names]
            for key, title in CLASSES if any(zones.get((key, name)) for name in zone_names)]
    table("Hold buffers by floorplan zone", ["Class"] + [name.capitalize() for name in zone_names], rows,
          "The chains are placed in the floorplan zones below (by the mean position of each chain's buffers).")

    # Causes, with the timing of each chain's worst endpoint
    rows = []
    for key, title, _ in CAUSES:
        members = [chain for chain in chains if chain["cause"] == key]
        if not members:
            rows.append([title, 0, 0] + ["."] * 10)
            continue
        values = lambda field: [chain["timing"][field] for chain in members if chain["timing"][field] is not None]
        median = lambda field: f"{statistics.median(values(field)):.1f}" if values(field) else "."
        spare = lambda least: sum(len(chain["members"]) for chain in members if chain["timing"]["chain"] is not None
                                  and chain["timing"]["slack"] - chain["timing"]["chain"] >= least)
        rows.append([title, len(members), sum(len(chain["members"]) for chain in members), median("data"),
                     median("skew"), median("margin"), median("uncertainty"), median("chain"), median("slack"),
                     spare(0.0), spare(HOLD_MARGIN_PS), f"{largest_need(members):.1f}",
                     sum(1 for chain in members if need(chain) is None)])
    table("Hold chains by cause",
          ["Cause", "Chains", "Buffers", "Data", "Skew", "Hold", "Uncertainty", "Chain", "Slack",
           "Not needed at 0 ps", f"Not needed at {HOLD_MARGIN_PS:.0f} ps", "Largest need", "Off the path"], rows,
          "For each cause, the medians over its chains of the worst hold path through the chain are listed "
          "below in ps, at FF in the mode where that path is worst. Data runs from the launch clock pin, or "
          "from the port's reference arrival, and includes the chain. Skew is the capture clock arrival less "
          "the launch arrival, after pessimism removal. Chain is the delay of the chain's buffers and the "
          f"wires between them. The buffers whose chains would keep 0 ps, or the repair's {HOLD_MARGIN_PS:.0f} ps, "
          "without them are counted, and the largest need is the most that any chain's delay exceeds its slack. "
          "Off the path counts the chains that the worst path of their endpoint does not pass.")

    return buffers, chains, timing


def shift_links(instances, driver, buffers):
    links, heads = [], []
    for instance, (master, pins) in instances.items():
        if not SCAN_FLOP.match(master) or "SI" not in pins:
            continue
        # A link can also pass repeaters and inverter pairs, since the regrouping after the tree takes the
        # nearest buffered copy of the previous flop's output. Only the hold buffers on it are counted.
        count = 0
        source = driver.get(pin_net(instances, instance, "SI"))
        for _ in range(32):
            if not source or not source[0] or not THROUGH_MASTER.match(instances[source[0]][0]) \
                    or "A" not in instances[source[0]][1]:
                break
            count += source[0] in buffers
            source = driver.get(pin_net(instances, source[0], "A"))
        if source and not source[0]:
            heads.append(instance)
        elif source and SCAN_FLOP.match(instances[source[0]][0]):
            same = pin_net(instances, source[0], "CLK") == pin_net(instances, instance, "CLK")
            links.append((source[0], instance, count, same))
        else:
            raise Failure(f"the scan input of {instance} comes from neither a scan flop nor a port")
    return links, heads


def fewest_crossings(instances, links, heads):
    # Each chain keeps its flops, so it must cross at least once between two of its leaves.
    following = {}
    for source, sink, _, _ in links:
        if source in following:
            raise Failure(f"scan flop {source} feeds two scan inputs")
        following[source] = sink
    walked = 0
    fewest = 0
    for head in heads:
        leaves = set()
        flop = head
        while flop:
            leaves.add(pin_net(instances, flop, "CLK"))
            walked += 1
            if walked > len(links) + len(heads):
                raise Failure(f"the scan chain from {head} runs in a loop")
            flop = following.get(flop)
        fewest += len(leaves) - 1
    if walked != len(links) + len(heads):
        raise Failure(f"{len(links) + len(heads) - walked} scan flops lie on no chain from a scan input")
    return fewest


def report_fixes(chains, buffers, instances, driver, facts):
    links, heads = shift_links(instances, driver, buffers)
    rows = []
    for same in (True, False):
        group = [link for link in links if link[3] == same]
        buffered = [link for link in group if link[2]]
        rows.append(["same leaf" if same else "different leaves", len(group), len(buffered),
                     sum(link[2] for link in buffered)])
    table("Scan links by clock leaf", ["Launch and capture", "Links", "Buffered links", "Buffers"], rows,
          "Every QN to SI link of the chains is counted below by whether its two flops hang on the same clock "
          "leaf net.")

    # A stitch that walks the flops of one leaf after another crosses leaves the fewest times.
    fewest = fewest_crossings(instances, links, heads)
    crossing = [link for link in links if not link[3]]
    within = [link for link in links if link[3]]
    kept = round(fewest * sum(link[2] for link in crossing) / max(1, len(crossing))
                 + (len(links) - fewest) * sum(link[2] for link in within) / max(1, len(within)))
    if len(crossing) == fewest:
        stitch = f"in place, chains stitched leaf by leaf after the tree ({fewest} links between leaves)"
    else:
        stitch = f"stitch leaf by leaf after the tree ({fewest} links between leaves, not {len(crossing)})"

    by_cause = lambda key: [chain for chain in chains if chain["cause"] == key]
    count = lambda group: sum(len(chain["members"]) for chain in group)
    largest = largest_need
    func_ss, func_ff, shift_ss = facts[("func", "SS")][0], facts[("func", "FF")][0], facts[("shift", "SS")][0]
    shift_setup = min(entry["slack"] for entry in shift_ss if entry["side"] == "max" and entry["end"].endswith("/SI"))
    write_setup = min(entry["slack"] for entry in func_ss if entry["side"] == "max" and ".u_macro/" in entry["end"])
    read_hold = min(entry["slack"] for entry in func_ff if entry["side"] == "min" and ".u_macro/" in entry["start"])
    skewed = by_cause("gated") + by_cause("skew")
    shift = by_cause("shift")
    rows = [
        [CAUSE_TITLE["shift"], count(shift), stitch,
         f"none, shift setup slack {shift_setup / 1000:.2f} ns",
         "0" if len(crossing) == fewest else f"about {count(shift) - kept}"],
        [CAUSE_TITLE["port"], count(by_cause("port")),
         f"minimum input delay of {largest(by_cause('port')):.0f} ps from integration "
         f"({largest(by_cause('port')) + HOLD_MARGIN_PS:.0f} ps with the repair's margin)",
         "none, if the top guarantees it", f"{count(by_cause('port'))}"],
        [CAUSE_TITLE["macro_in"], count(by_cause("macro_in")),
         f"north macros clocked {largest(by_cause('macro_in')):.0f} ps earlier "
         f"({largest(by_cause('macro_in')) + HOLD_MARGIN_PS:.0f} ps with the repair's margin)",
         f"that much of the write paths' {write_setup:.0f} ps setup slack", f"{count(by_cause('macro_in'))}"],
        [CAUSE_TITLE["macro_out"], count(by_cause("macro_out")), "none needed",
         f"read path hold slack {read_hold:.1f} ps", "0"],
        ["Skew between branches", count(skewed), "none needed",
         f"{sum(1 for chain in skewed if need(chain) is not None and need(chain) <= 0)} of {len(skewed)} chains "
         f"keep 0 ps without them", "0"],
    ]
    table("Fixes at the cause", ["Cause", "Buffers", "Fix", "Margin given away", "Buffers saved"], rows,
          "A fix at each cause is estimated below. The delay named in a fix is the largest need of the "
          "cause's chains.")
    return links, fewest, kept


# ============================================================================
# 3. Congestion
# ============================================================================

def read_congestion(name):
    edges = []
    current = None
    for number, line in enumerate(read_text(name).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            current = {"type": text.split(":", 1)[1].strip(), "nets": []}
            edges.append(current)
        elif current and text.startswith("srcs:"):
            current["nets"] = [item[4:] for item in text.split()[1:] if item.startswith("net:")]
        elif current and text.startswith("comment:"):
            current.update({key: int(value) for key, value in re.findall(r"(\w+):(-?\d+)", text)})
        elif current and text.startswith("bbox"):
            numbers = re.findall(r"-?\d+\.\d+", text)
            if len(numbers) != 4:
                raise Failure(f"{name}:{number}: unparsed line '{text}'")
            current["box"] = tuple(float(value) for value in numbers)
        else:
            raise Failure(f"{name}:{number}: unparsed line '{text}'")
    for edge in edges:
        if "box" not in edge or "capacity" not in edge:
            raise Failure(f"{name}: an edge without its box or capacity")
    return edges


def net_class(net, instances, driver):
    source = driver.get(net)
    if source and source[0]:
        module = source[0].split(".")[0]
        if module in MODULE_CLASS:
            return CLASS_TITLE[MODULE_CLASS[module]]
        if source[0].startswith("clkbuf"):
            return "clock"
        return "repair buffers"
    return "ports"


def report_congestion(name, components, shapes, instances, driver):
    edges = read_congestion(name)
    macros = {instance: box for instance, (master, box) in components.items() if master.startswith("fakeram")}
    stacks = [(layer, via, box) for layer, via, box in shapes if layer == "M7" and via.startswith("via7_8")]
    straps = [box for layer, kind, box in shapes if layer == "M8" and kind == "wire"]
    rows = []
    for index, edge in enumerate(edges, 1):
        box = edge["box"]
        nearest = sorted(macros.items(), key=lambda item: box_distance(box, item[1]))[0]
        stack = min(box_distance(box, item[2]) for item in stacks) if stacks else None
        strap = min(box_distance(box, other) for other in straps) if straps else None
        window = (box[0] - 1.14, box[1] - 1.14, box[2] + 1.14, box[3] + 1.14)
        cells = collections.Counter()
        for instance, (master, other) in components.items():
            if instance in instances and other[0] <= window[2] and window[0] <= other[2] \
                    and other[1] <= window[3] and window[1] <= other[3]:
                module = instance.split(".")[0]
                cells[CLASS_TITLE.get(MODULE_CLASS.get(module), "repair and clock buffers")] += 1
        nets = collections.Counter(net_class(net, instances, driver) for net in edge["nets"])
        table_number = re.search(r"g_table\[(\d+)\]", nearest[0])
        rows.append([index, f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})",
                     edge["type"].split()[0].lower(), f"{edge['usage']} of {edge['capacity']}", zone(box[0], box[1]),
                     f"{TABLE_NAMES[int(table_number.group(1))] if table_number else nearest[0]} at "
                     f"{box_distance(box, nearest[1]):.1f} um",
                     "." if strap is None else f"{strap:.1f} um", "." if stack is None else f"{stack:.1f} um",
                     ", ".join(f"{count} {title}" for title, count in nets.most_common()),
                     ", ".join(f"{count} {title}" for title, count in cells.most_common(3))])
    table("Global route edges over capacity",
          ["Edge", "Gcell (um)", "Direction", "Tracks", "Zone", "Nearest macro", "M8 strap",
           "M7 to M8 stack", "Nets by driver", "Cells within two gcells"], rows,
          f"The congestion report ({os.path.basename(name)}) lists the gcell edges below, with "
          f"the distance to the nearest macro, supply strap on M8 and supply via stack from M7 to M8.")
    return edges


# ============================================================================
# 4. DRC markers of the stock class
# ============================================================================

def rule_texts(folder, rules):
    # The deck names a few categories wrongly, so a rule without a category of its own is looked up in the
    # deck's strings.
    texts = {}
    for name in sorted(os.listdir(path_of(folder))):
        if name.endswith(".lyrdb"):
            for rule, text in re.findall(r"<category>\s*<name>([^<]+)</name>\s*<description>([^<]*)</description>",
                                         read_text(f"{folder}/{name}")):
                texts.setdefault(rule, text.replace("&lt;", "<").replace("&gt;", ">").split(" : ", 1)[-1])
            break
    deck = read_text(f"{folder}/deck.drc")
    for rule in rules:
        found = re.search(re.escape(rule) + r' : ([^"]*)"', deck)
        if rule not in texts and found:
            texts[rule] = found.group(1)
        elif rule not in texts:
            raise Failure(f"no text for rule {rule} in {folder}")
    return texts


def report_drc(signoff, report, components, shapes, instances):
    folder = f"{signoff}/drc"
    markers = collections.defaultdict(list)
    for number, line in enumerate(read_text(f"{folder}/violations.txt").splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            markers[fields[0]].append(tuple(float(value) for value in fields[1:]))
        except ValueError:
            raise Failure(f"{folder}/violations.txt:{number}: unparsed line '{line}'")
    total = sum(len(boxes) for boxes in markers.values())
    stock = report["figures"].get("drc_stock_markers")
    if stock != total or report["figures"].get("drc_violations") != 0:
        raise Failure(f"violations.txt holds {total} markers, and the report counts {stock} stock markers and "
                      f"{report['figures'].get('drc_violations')} judged")
    texts = rule_texts(folder, markers)

    supply = Grid(2.0)
    for layer, kind, box in shapes:
        supply.add(box, (layer, kind))
    cells = Grid(2.0)
    for instance, (master, box) in components.items():
        cells.add(box, (instance, master))

    rows = []
    for rule in sorted(markers, key=lambda rule: (-len(markers[rule]), rule)):
        # A via rule Vn.Mm concerns the supply vias listed on Mn and the wires on Mn and Mm.
        metals = set(re.findall(r"\bM(\d)\b", rule.replace(".", " ")))
        via = re.match(r"V(\d)\.", rule)
        if via:
            metals |= {via.group(1), str(int(via.group(1)) + 1)}
        front_end = rule.startswith(("LIG", "LISD", "GATE", "V0", "M1", "V1"))
        places = collections.Counter()
        for box in markers[rule]:
            touched = [(layer, kind) for layer, kind in supply.touching(box) if layer[1:] in metals]
            under = cells.touching(box)
            if front_end:
                families = {re.sub(r"x\w*_ASAP7_75t_\w+$", "", master) for _, master in under}
                places[" or ".join(sorted(families)) + " cells" if families else "no cell"] += 1
            elif via and any(kind != "wire" and layer == f"M{via.group(1)}" for layer, kind in touched):
                places["supply via stacks"] += 1
            elif touched:
                places["supply straps"] += 1
            elif any(master.startswith("fakeram") for _, master in under):
                places["over macros"] += 1
            else:
                places["signal wires and vias"] += 1
        description = texts[rule]
        rows.append([rule, len(markers[rule]), description,
                     ", ".join(f"{count} {place}" for place, count in places.most_common(4))])
    windows = [note for note in report["checks"]["drc"].get("notes", []) if "windows" in note]
    if not windows:
        raise Failure("the drc check names no windows")
    table("DRC markers of the stock class", ["Rule", "Markers", "Rule text", "Where"], rows,
          f"Sign-off notes that {windows[0]}. The {total:,} markers that it counts as the stock class are listed "
          f"below by rule. For a rule of the cells' own layers, where names the cells under the marker. For a "
          f"metal or via rule, it tells whether the marker touches a supply via or strap of the DEF on the "
          f"rule's layers, lies over a macro, or lies on signal routing.")
    return markers


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Closure tables of the signed-off layout.")
    parser.add_argument("--signoff", default=SIGNOFF, help="sign-off output folder of the run")
    parser.add_argument("--final", default=FINAL, help="folder of the final efu.def and efu.v")
    parser.add_argument("--congestion", default=CONGESTION, help="congestion report of global routing")
    parser.add_argument("--work", default=WORK, help="folder for the timer's scripts and reports")
    parser.add_argument("--slacks-only", action="store_true",
                        help="print only the slack tables, from a timing run that need not have passed")
    parser.add_argument("--hold-only", action="store_true",
                        help="print the slack tables and the hold buffers, from a timing run of a layout under work")
    parser.add_argument("--chains", help="JSON file for the hold chains, each with its members, cause and timing")
    parser.add_argument("--reuse", action="store_true",
                        help="take the timer's reports from the work folder when they cover the same endpoints")
    arguments = parser.parse_args()
    signoff, final = arguments.signoff, arguments.final

    # A timing run of a layout under work, which may miss
    if arguments.slacks_only:
        facts = {(mode, corner): read_facts(signoff, mode, corner)
                 for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))}
        print(f"Inputs: the timing of {signoff}, slack tables only.\n")
        report_slacks(facts)
        return 0

    # Inputs
    report = json.loads(read_text(f"{signoff}/report.json"))
    if arguments.hold_only:
        if report.get("checks", {}).get("slack", {}).get("status") != "pass":
            raise Failure(f"{signoff}/report.json has no passing slack check")
    elif report.get("verdict") != "PASS":
        raise Failure(f"{signoff}/report.json gives {report.get('verdict')}, not PASS")
    # The GDS carries its write time, so only the DEF is held to sign-off's digest.
    if not os.path.isfile(path_of(f"{final}/efu.def")):
        raise Failure(f"missing file {final}/efu.def")
    if report["inputs"].get(os.path.relpath(path_of(f"{final}/efu.def"), ROOT)) != sha256(f"{final}/efu.def"):
        raise Failure(f"{final}/efu.def is not the file that sign-off read")

    lefs = script_value(read_text(f"{signoff}/layout/export.tcl"), "lefs")
    masters = read_lefs(lefs)
    instances, ports, driver, loads = read_netlist(f"{final}/efu.v", masters)
    units, components, def_text = read_def(f"{final}/efu.def", masters)
    missing = [name for name in instances if name not in components]
    if missing:
        raise Failure(f"{len(missing)} netlist instances are not in the DEF, such as {missing[0]}")
    shapes = supply_shapes(def_text, units)

    facts = {(mode, corner): read_facts(signoff, mode, corner)
             for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))}
    print(f"Inputs: {signoff} (sign-off {report['verdict']}), {final}/efu.def as sign-off read it, and "
          f"{len(instances)} instances of {final}/efu.v, each placed in that DEF.\n")

    report_slacks(facts)

    buffers, chains, timing = report_hold_buffers(signoff, final, arguments.work, arguments.reuse, facts, masters,
                                                  instances, driver, loads, components)
    print(f"The timer's worst hold slack at FF is {timing['func'][0]:.1f} ps in func and {timing['shift'][0]:.1f} ps "
          f"in shift, as sign-off's.\n")
    report_fixes(chains, buffers, instances, driver, facts)
    report_stage_skew(signoff, final, arguments.work, arguments.reuse, instances)
    if arguments.chains:
        fields = ("head", "members", "cause", "class", "mode", "timing", "zone")
        with open(path_of(arguments.chains), "w") as handle:
            json.dump([dict({key: chain[key] for key in fields}, ends=[end_name(end) for end in chain["ends"]])
                       for chain in chains], handle, indent=1, default=str)
    if arguments.hold_only:
        return 0

    if os.path.isfile(path_of(arguments.congestion)):
        report_congestion(arguments.congestion, components, shapes, instances, driver)
    else:
        raise Failure(f"missing file {arguments.congestion}")

    report_drc(signoff, report, components, shapes, instances)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"report_closure: {failure}", file=sys.stderr)
        sys.exit(1)
