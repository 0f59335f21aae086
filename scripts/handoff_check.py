#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py : read every hand-off view back and compare them
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Timing models by mode, each with its corner
MODELS = {
    "func": {"efu_ss": "ss", "efu_tt": "tt", "efu_ff": "ff"},
    "shift": {"efu_shift_ss": "ss", "efu_shift_ff": "ff"},
}
MODEL_CORNER = {model: corner for models in MODELS.values() for model, corner in models.items()}
MODEL_SESSION = {model: "liberty_" + model.removeprefix("efu_") for model in MODEL_CORNER}

VIEWS = (["efu.gds", "efu.lef", "efu.v"]
         + [f"{model}.lib" for model in MODEL_CORNER]
         + [f"efu_{corner}.spef" for corner in CORNERS]
         + [f"efu_{mode}.sdc" for mode in MODES])

# Corner of each model against the platform's own sequential library
PLATFORM_SEQUENTIAL = "lib/NLDM/asap7sc7p5t_SEQ_LVT_{}_nldm_220123.lib"

MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b")


class Findings:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

def run_session(name, tool, environment, logs):
    command = {
        "sta": ["sta", "-no_splash", "-exit"],
        "openroad": ["openroad", "-no_splash", "-exit", "-threads", "1"],
    }[tool] + [str(HERE / "handoff_check.tcl")]
    log = logs / f"check_{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    return name, status, log.read_text()


def parse_session(name, status, text, findings):
    """Messages inside each read window, and the PORT and RESULT lines."""
    if status != 0:
        findings.fail(f"{name}: session exited with {status}")
    opened = text.count("HANDOFF-READ")
    closed = text.count("HANDOFF-END")
    if opened == 0 or opened != closed:
        findings.fail(f"{name}: read windows opened {opened}, closed {closed}")
    inside = False
    ports = {}
    results = {}
    for line in text.splitlines():
        if line.startswith("HANDOFF-READ"):
            inside = True
        elif line.startswith("HANDOFF-END"):
            inside = False
        elif inside and MESSAGE.search(line):
            findings.fail(f"{name}: {line.strip()}")
        elif line.startswith("PORT "):
            fields = line.split()
            ports[fields[1]] = fields[2:]
        elif line.startswith("RESULT "):
            key, _, value = line[len("RESULT "):].partition(" ")
            results[key] = value.strip()
        elif line.startswith("LOADED "):
            findings.fail(f"{name}: driver without parasitics on a loaded net, {line.split()[1]}")
    return ports, results


def signal_bits(ports):
    """Bit ports and directions, without the bus entries of a Liberty cell."""
    names = set(ports)
    buses = {name for name in names if "[" not in name and any(other.startswith(name + "[") for other in names)}
    return {name: fields[0] for name, fields in ports.items()
            if name not in buses and (len(fields) < 2 or fields[1] in ("SIGNAL", "CLOCK"))}


# ------------------------------------------------------------------
# File checks
# ------------------------------------------------------------------

def liberty_figures(path):
    text = Path(path).read_text()
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)", text, re.M)
        figures[key] = float(match.group(1)) if match else None
    return text, figures


def pin_group(text, pin):
    match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    return match.group(1) if match else None


def first_clock_to_output(text, pin="res_valid"):
    """First entry of the first cell_rise table of a clocked output."""
    group = pin_group(text, pin)
    if group is None:
        return None
    table = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)', group)
    return float(table.group(1)) if table else None


def scan_pins_with_arcs(text):
    """Scan pins of the model that have a timing group, and all scan pins."""
    pins = re.findall(r'pin\s*\(\s*"(scan_(?:in|out)\[\d+\])"\s*\)', text)
    timed = [pin for pin in pins if "timing()" in (pin_group(text, pin) or "")]
    return timed, pins


# The functional models leave the chains untimed, and the shift models
# time every scan pin. That tells the two modes apart.
def check_liberty(views, platform, findings):
    for mode, models in MODELS.items():
        delays = {}
        for model, corner in models.items():
            text, figures = liberty_figures(views / f"{model}.lib")
            _, reference = liberty_figures(platform / PLATFORM_SEQUENTIAL.format(corner.upper()))
            if figures != reference:
                findings.fail(f"{model}.lib: {figures} where the platform's {corner.upper()} library has {reference}")
            delays[corner] = first_clock_to_output(text)
            if delays[corner] is None:
                findings.fail(f"{model}.lib: no clock-to-output table for res_valid")

            timed, pins = scan_pins_with_arcs(text)
            if not pins:
                findings.fail(f"{model}.lib: no scan pins")
            elif mode == "shift" and len(timed) != len(pins):
                findings.fail(f"{model}.lib: {len(pins) - len(timed)} of {len(pins)} scan pins without an arc")
            elif mode == "func" and any(pin.startswith("scan_in") for pin in timed):
                findings.fail(f"{model}.lib: scan_in pins with an arc in the functional mode")
            findings.note(f"{model}.lib: {len(timed)} of {len(pins)} scan pins with an arc")

        if None not in delays.values():
            order = [corner for corner in CORNERS if corner in delays]
            findings.note(f"{mode}: res_valid clock to output, first table entry (ps): "
                          + ", ".join(f"{corner.upper()} {delays[corner]}" for corner in order))
            if any(delays[slow] <= delays[fast] for slow, fast in zip(order, order[1:])):
                findings.fail(f"{mode}: clock to output does not fall from "
                              + " through ".join(corner.upper() for corner in order)
                              + ", so a model holds another corner's delays")


def check_sdc(views, findings):
    for mode in MODES:
        text = (views / f"efu_{mode}.sdc").read_text()
        for pattern, what in ((r"^\s*source\b", "sources a file"),
                              (r"/(opt|usr)/", "names an installation path"),
                              (r"at_mean_arrival|mean_clock_arrival|clock_tree_built", "calls the budget helper")):
            if re.search(pattern, text, re.M):
                findings.fail(f"efu_{mode}.sdc {what}")
        for clock in ("clk", "reg_clk"):
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                findings.fail(f"efu_{mode}.sdc has no clock {clock}")


def die_size(definition):
    """Die width and height in um from the header of the routed DEF."""
    scale = None
    with open(definition, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA") and scale:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif line.startswith("COMPONENTS"):
                break
    return None


def check_gds(views, die, findings):
    try:
        import klayout.db
    except ImportError as error:
        findings.fail(f"efu.gds not read: {error}")
        return
    layout = klayout.db.Layout()
    layout.read(str(views / "efu.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["efu"]:
        findings.fail(f"efu.gds has top cells {tops}, not efu alone")
        return
    box = layout.top_cells()[0].dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    findings.note(f"efu.gds top cell efu, {size[0]} by {size[1]} um")
    if die and size != (round(die[0], 3), round(die[1], 3)):
        findings.fail(f"efu.gds is {size} um, the die {die}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them.")
    parser.add_argument("views", type=Path, help="folder of one stepping's views")
    parser.add_argument("definition", type=Path, help="DEF of the routed database the views were written from")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    views = arguments.views.resolve()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    arguments.logs.mkdir(parents=True, exist_ok=True)
    findings = Findings()

    missing = [view for view in VIEWS if not (views / view).is_file() or (views / view).stat().st_size == 0]
    if missing:
        print("missing or empty: " + " ".join(missing))
        return 1

    sessions = [(MODEL_SESSION[model], "sta", {"HANDOFF_VIEW": "liberty", "HANDOFF_MODEL": model})
                for model in MODEL_CORNER]
    sessions += [("lef", "openroad", {"HANDOFF_VIEW": "lef"})]
    sessions += [(f"spef_{corner}", "sta", {"HANDOFF_VIEW": "spef", "HANDOFF_CORNER": corner}) for corner in CORNERS]
    sessions += [(f"sdc_{mode}", "sta", {"HANDOFF_VIEW": "sdc", "HANDOFF_MODE": mode}) for mode in MODES]

    ports = {}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, name, tool, {**environment, "HANDOFF_DIR": str(views)}, arguments.logs)
                   for name, tool, environment in sessions]
        for future in futures:
            name, status, text = future.result()
            ports[name], results[name] = parse_session(name, status, text, findings)

    # Ports of every view against the netlist's
    netlist = signal_bits(ports["sdc_func"])
    if not netlist:
        findings.fail("no netlist ports read")
    for name in list(MODEL_SESSION.values()) + ["lef", "sdc_shift"]:
        seen = signal_bits(ports[name])
        if seen != netlist:
            differ = sorted(set(seen.items()) ^ set(netlist.items()))[:6]
            findings.fail(f"{name}: ports differ from the netlist's, for example {differ}")
    findings.note(f"netlist ports: {len(netlist)}")

    # Abstract and layout against the die
    die = die_size(arguments.definition)
    lef = results["lef"]
    if lef.get("class") != "BLOCK":
        findings.fail(f"efu.lef class {lef.get('class')}, not BLOCK")
    if die is None or (round(float(lef.get("width", 0)), 3), round(float(lef.get("height", 0)), 3)) != \
            (round(die[0], 3), round(die[1], 3)):
        findings.fail(f"efu.lef is {lef.get('width')} by {lef.get('height')} um, the die {die}")
    findings.note(f"efu.lef class {lef.get('class')}, {lef.get('width')} by {lef.get('height')} um")
    check_gds(views, die, findings)

    # Parasitics
    for corner in CORNERS:
        spef = results[f"spef_{corner}"]
        for key in ("unannotated", "unannotated_with_loads", "partially_annotated"):
            if key not in spef:
                findings.fail(f"spef_{corner}: no {key} count")
        if spef.get("unannotated_with_loads", "1") != "0" or spef.get("partially_annotated", "1") != "0":
            findings.fail(f"spef_{corner}: {spef.get('unannotated_with_loads')} loaded drivers without "
                          f"parasitics, {spef.get('partially_annotated')} in part")
        findings.note(f"efu_{corner}.spef: {spef.get('unannotated')} of {spef.get('cell_outputs')} cell outputs "
                      f"without parasitics, {spef.get('unannotated_with_loads')} of them loaded")

    # Models and constraints
    check_liberty(views, platform, findings)
    for model in MODEL_CORNER:
        findings.note(f"{model}.lib: cell area {results[MODEL_SESSION[model]].get('area')} um2")
    check_sdc(views, findings)
    for mode in MODES:
        sdc = results[f"sdc_{mode}"]
        if sdc.get("clocks") != "clk reg_clk" or sdc.get("propagated") != "2":
            findings.fail(f"efu_{mode}.sdc: clocks {sdc.get('clocks')}, {sdc.get('propagated')} propagated")
        findings.note(f"efu_{mode}.sdc: clocks {sdc.get('clocks')}, worst slack at SS and FF "
                      f"setup {sdc.get('setup_slack')} ps, hold {sdc.get('hold_slack')} ps")

    for line in findings.notes:
        print(f"  {line}")
    for line in findings.failures:
        print(f"FAIL {line}")
    print(f"hand-off read-back of {views}: {'FAIL' if findings.failures else 'PASS'} "
          f"({len(sessions)} sessions, logs in {arguments.logs})")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
