#!/usr/bin/env python3
# ------------------------------------------------------------------
# xor_below_m1.py : base-layer XOR of two steppings' GDS
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--layermap", required=True)
parser.add_argument("--top", default="efu")
parser.add_argument("reference")
parser.add_argument("changed")
arguments = parser.parse_args()


def fail(message):
    print("FAIL  xor_below_m1: " + message)
    sys.exit(1)


# ------------------------------------------------------------------
# Layers below M1
# ------------------------------------------------------------------

# Every layer of the kit's map but the metals and vias from M1 up and the
# outline and text layers, with every purpose that the map gives it.
upper = re.compile(r"^(M|V)[1-9][0-9]*$")
annotation = {"BOUNDARY", "TEXT"}
layers = {}
try:
    for line in open(arguments.layermap):
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields[:4]
        if upper.match(name) or name in annotation:
            continue
        layers[(int(number), int(datatype))] = "%s.%s" % (name, purpose)
except OSError as error:
    fail("cannot read the layer map: %s" % error)
if not layers:
    fail("the layer map gives no layer below M1")
if not any(name.startswith("Gate.") for name in layers.values()):
    fail("the layer map has no Gate layer, so it is not the kit's map")

# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    top = layout.cell(arguments.top)
    if top is None:
        fail("%s has no cell %s" % (path, arguments.top))
    return layout, top


reference, reference_top = load(arguments.reference)
changed, changed_top = load(arguments.changed)

# ------------------------------------------------------------------
# XOR
# ------------------------------------------------------------------

differences = 0
shapes = 0
for (number, datatype), name in sorted(layers.items()):
    regions = []
    for layout, top in ((reference, reference_top), (changed, changed_top)):
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(kdb.Region())
        else:
            regions.append(kdb.Region(top.begin_shapes_rec(index)))
    shapes += regions[0].count() + regions[1].count()
    delta = regions[0] ^ regions[1]
    count = delta.count()
    differences += count
    status = "differs" if count else "equal"
    print("%-16s %3d/%-3d %10d %10d  %s (%d)" % (name, number, datatype,
                                                 regions[0].count(), regions[1].count(), status, count))

if shapes == 0:
    fail("no shape below M1 in either layout")
if differences:
    fail("%d differences below M1 between %s and %s" % (differences, arguments.reference, arguments.changed))
print("PASS  xor_below_m1: %d layers below M1 equal" % len(layers))
