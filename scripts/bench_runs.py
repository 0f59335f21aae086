#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_runs.py : the bench's runs side by side, judged by log
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--runs", required=True, help="one run's plusargs on each line")
parser.add_argument("--design", required=True, help="design description whose first clock gives +period_ns")
parser.add_argument("--out", required=True, help="folder for the logs")
parser.add_argument("--jobs", type=int, default=4, help="runs at once")
parser.add_argument("--timeout", type=int, default=120, help="seconds before a run counts as hung")
parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the simulator's command without plusargs")
arguments = parser.parse_args()

command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    print("FAIL  bench_runs: no command")
    sys.exit(1)

with open(arguments.runs) as stream:
    runs = [line.split() for line in stream if line.strip()]
if not runs:
    print("FAIL  bench_runs: %s holds no run" % arguments.runs)
    sys.exit(1)

with open(arguments.design) as stream:
    period_ns = json.load(stream)["clocks"][0]["period_ns"]
os.makedirs(arguments.out, exist_ok=True)


# A run passes on exit 0 with BENCH PASS as its last line and no failure
# printed before it. A hang, a crash or a missing verdict fails.
def judge(log, status):
    lines = [line for line in log.splitlines() if line.strip()]
    first_failure = next((line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed|FATAL", line)), "")
    if status is None:
        return "FAIL", "no verdict within %d s" % arguments.timeout
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not first_failure:
        return "PASS", ""
    return "FAIL", first_failure or "exit %d, last line: %s" % (status, lines[-1] if lines else "none")


def run(plusargs):
    name = ",".join(word.lstrip("+") for word in plusargs)
    log_path = os.path.join(arguments.out, name + ".log")
    start = time.time()
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command + plusargs + ["+period_ns=%s" % period_ns], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log_path, errors="replace") as stream:
        log = stream.read()
    verdict, reason = judge(log, status)
    figures = [line for line in log.splitlines() if line.startswith("FIGURE ")]
    return name, verdict, time.time() - start, reason, figures


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(run, runs))

failures = 0
for name, verdict, seconds, reason, figures in results:
    print("%-44s %-4s %6.1f s  %s" % (name, verdict, seconds, reason[:160]))
    for figure in figures:
        print("    " + figure)
    failures += verdict != "PASS"
if failures:
    print("BENCH RUNS FAIL (%d of %d)" % (failures, len(results)))
    sys.exit(1)
print("BENCH RUNS PASS (%d)" % len(results))
