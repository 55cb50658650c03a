# Clock wiring of the ECO against its base.
#
# Stepping B keeps the base's clock tree, cells and wires. For every clock
# net of the base, this compares the shapes and vias of its wire, layer by
# layer, with the same net in the ECO's database, and fails on any
# difference, on a clock net missing from either side or found only in the
# ECO, and when the base has no clock net to compare.
#
# Run with: openroad -python -exit -no_init scripts/clock_wires.py
# Environment: BASE_ODB, ECO_ODB, OUT (the report).
import collections
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from wires import wire_shapes  # noqa: E402

out = open(os.environ["OUT"], "w")


def say(text):
    print(text, flush=True)
    out.write(text + "\n")


def load(path):
    if not os.path.isfile(path):
        say("clock_wires: FAIL cannot read %s" % path)
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        say("clock_wires: FAIL no design in %s" % path)
        sys.exit(1)
    return db.getChip().getBlock()


def clock_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() == "CLOCK"}


def layered(net):
    """Counts of each shape, keyed by layer (a via by its name and cut layer)."""
    shapes = collections.defaultdict(collections.Counter)
    wire = net.getWire()
    if wire is None:
        return shapes
    for shape in wire_shapes(wire)[0]:
        if shape[0] == "rect":
            shapes[shape[1].getName()][("rect",) + tuple(shape[2:])] += 1
        else:
            via = shape[1]
            cut = "%s-%s" % (via.getBottomLayer().getName(), via.getTopLayer().getName())
            shapes["via " + cut][("via", via.getName(), shape[2], shape[3])] += 1
    return shapes


tech = openroad.Tech()
base = load(os.environ["BASE_ODB"])
eco = load(os.environ["ECO_ODB"])
base_nets = clock_nets(base)
eco_nets = clock_nets(eco)
say("clock_wires: base %s, ECO %s" % (os.environ["BASE_ODB"], os.environ["ECO_ODB"]))
failures = 0
if not base_nets:
    say("clock_wires: FAIL the base has no clock net")
    failures += 1
for name in sorted(set(eco_nets) - set(base_nets)):
    say("clock_wires: FAIL clock net %s is in the ECO only" % name)
    failures += 1
total = collections.Counter()
unrouted = 0
for name in sorted(base_nets):
    if name not in eco_nets:
        say("clock_wires: FAIL clock net %s is missing from the ECO" % name)
        failures += 1
        continue
    before = layered(base_nets[name])
    after = layered(eco_nets[name])
    if not before:
        unrouted += 1
    differs = []
    for layer in sorted(set(before) | set(after)):
        gone = sum((before[layer] - after[layer]).values())
        new = sum((after[layer] - before[layer]).values())
        total[layer] += sum(before[layer].values())
        if gone or new:
            differs.append("%s: %d shapes gone, %d new" % (layer, gone, new))
    if differs:
        say("clock_wires: FAIL clock net %s differs: %s" % (name, "; ".join(differs)))
        failures += 1
say("clock_wires: %d clock nets of the base compared, %d of them without wires in the base" % (len(base_nets), unrouted))
for layer in sorted(total):
    say("clock_wires:   %-12s %8d shapes in the base" % (layer, total[layer]))
if failures:
    say("clock_wires: FAIL %d clock nets differ or are missing" % failures)
    sys.exit(1)
say("clock_wires: PASS every clock net's shapes and vias are as in the base")
