#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_mutants.py : the bench against hand-made mutants of the RTL
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True, help="the patched sources that each mutant spoils in a copy")
parser.add_argument("--mutants", required=True, nargs="+",
                    help="folders of mutant patches, NAME.patch; a patch in a later folder replaces the one of "
                         "the same name in an earlier folder")
parser.add_argument("--work", required=True, help="folder for the copies and the bench runs")
parser.add_argument("--config", required=True, help="sign-off configuration whose bench is run")
parser.add_argument("--design", required=True,
                    help="name of the design description in the sources whose files the mutants must spoil")
parser.add_argument("--jobs", type=int, default=4, help="mutants run at once")
parser.add_argument("--project-copy", action="store_true",
                    help="the sources are a copy of the whole project, and the bench runs from each copy "
                         "with the configuration as the copy holds it")
parser.add_argument("--prepare", help="command run on each copy before the bench, {sources} standing for its folder, "
                                      "such as one that makes a stepping's patched sources")
parser.add_argument("--unit", help="command also run on each copy, {sources} standing for its folder; "
                                   "a mutant on which it fails is killed")
parser.add_argument("--unit-only", action="store_true",
                    help="run the unit command alone, for mutants of code that the sign-off bench never builds")
arguments = parser.parse_args()


def fail(message):
    print("FAIL  run_mutants: " + message)
    sys.exit(1)


# The sign-off command's bench check prints one line for each run that
# fails, and its verdict as the last line.
def bench(sources, out):
    if arguments.project_copy:
        command = ["signoff", "run", arguments.config, "--only", "bench", "--out", out]
        folder = sources
    else:
        command = ["signoff", "run", arguments.config, "--only", "bench", "-D", "sources=" + sources, "--out", out]
        folder = None
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=folder)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), None)
    if verdict is None:
        fail("no verdict from the bench on %s:\n%s" % (sources, "\n".join(lines[-10:])))
    killed = sorted(set(re.findall(r"^\s+fail run/(\S+):", result.stdout, re.M)))
    return verdict, killed


# A copy that cannot be prepared is an error of the run, not a kill.
def prepare(sources, log):
    command = arguments.prepare.replace("{sources}", sources)
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode == 0


# The unit command's output is kept beside the bench's, and only its exit
# status counts.
def unit(sources, log):
    command = arguments.unit.replace("{sources}", sources)
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode == 0


# A mutant must spoil a file that the design reads, or it would survive
# without testing anything. A relocated description names its files by
# the sources' own path, and a project's by paths inside the project.
def design_files(sources):
    with open(os.path.join(sources, arguments.design)) as stream:
        names = json.load(stream)["files"]
    files = set()
    for name in names:
        if os.path.isabs(name) or name.startswith(sources + "/"):
            name = os.path.relpath(os.path.abspath(name), os.path.abspath(sources))
        files.add(name)
    return files


def patched_files(path):
    with open(path) as stream:
        return set(re.findall(r"^\+\+\+ b/(\S+)", stream.read(), re.M))


by_name = {}
for folder in arguments.mutants:
    for path in sorted(glob.glob(os.path.join(folder, "*.patch"))):
        by_name[os.path.basename(path)] = path
mutants = [by_name[name] for name in sorted(by_name)]
if not mutants:
    fail("no mutant in %s" % " ".join(arguments.mutants))
if not os.path.isdir(arguments.sources):
    fail("no sources in %s" % arguments.sources)
shutil.rmtree(arguments.work, ignore_errors=True)
os.makedirs(arguments.work)

# Without a mutant every run must pass, or a kill would mean nothing.
arguments.sources = arguments.sources.rstrip("/")
if arguments.project_copy:
    arguments.sources = os.path.abspath(arguments.sources)
    arguments.work = os.path.abspath(arguments.work)
if arguments.prepare and not prepare(arguments.sources, os.path.join(arguments.work, "clean_prepare.log")):
    fail("the clean copy cannot be prepared, see %s" % os.path.join(arguments.work, "clean_prepare.log"))
for path in mutants:
    if not patched_files(path) & design_files(arguments.sources):
        fail("mutant %s changes %s, which %s does not read" % (
            path, " ".join(sorted(patched_files(path))) or "no file", arguments.design))
if arguments.unit_only and not arguments.unit:
    fail("--unit-only needs --unit")
if not arguments.unit_only:
    verdict, killed = bench(arguments.sources, os.path.join(arguments.work, "clean"))
    if killed or "FAIL" in verdict:
        fail("the bench fails without a mutant: %s %s" % (verdict, " ".join(killed)))
    print("clean sources: %s" % verdict)
if arguments.unit:
    if not unit(arguments.sources, os.path.join(arguments.work, "clean_unit.log")):
        fail("the unit command fails without a mutant, see %s" % os.path.join(arguments.work, "clean_unit.log"))
    print("clean sources: unit command passes")

def run_mutant(path):
    name = os.path.basename(path)[:-len(".patch")]
    copy = os.path.join(arguments.work, name, "src")
    shutil.copytree(arguments.sources, copy)
    with open(path) as stream:
        applied = subprocess.run(["patch", "-p1", "-s", "-d", copy], stdin=stream)
    if applied.returncode != 0:
        return name, None, "does not apply"

    # The copied design descriptions still name the sources' files, unless
    # the copy is a whole project whose descriptions name files relative to it.
    for description in [] if arguments.project_copy else glob.glob(os.path.join(copy, "design*.json")):
        with open(description) as stream:
            text = stream.read()
        if arguments.sources not in text:
            return name, None, "%s names no file of %s" % (description, arguments.sources)
        with open(description, "w") as stream:
            stream.write(text.replace(arguments.sources, copy))
    if arguments.prepare and not prepare(copy, os.path.join(arguments.work, name, "prepare.log")):
        return name, None, "cannot be prepared, see %s" % os.path.join(arguments.work, name, "prepare.log")
    if arguments.unit_only:
        verdict, killed = "unit command alone", []
    else:
        verdict, killed = bench(copy, os.path.join(arguments.work, name, "signoff"))
    if arguments.unit and not unit(copy, os.path.join(arguments.work, name, "unit.log")):
        killed = killed + ["unit"]
    return name, killed, verdict


survivors = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(run_mutant, mutants))
for name, killed, verdict in results:
    if killed is None:
        fail("mutant %s: %s" % (name, verdict))
    if killed:
        print("killed    %-32s by %s" % (name, ", ".join(killed)))
    else:
        print("SURVIVED  %-32s %s" % (name, verdict))
        survivors.append(name)

if survivors:
    fail("%d of %d mutants survived: %s" % (len(survivors), len(mutants), ", ".join(survivors)))
print("PASS  run_mutants: %d of %d mutants killed" % (len(mutants), len(mutants)))
