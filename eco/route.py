# Route of the touched nets among the base's wires.
#
# The repair leaves the base's wires on every net it did not touch and takes
# them off the touched ones. The router cannot be told to leave a routed net
# alone: it moves neighbours and clock trunks, whatever their wire type. So
# for the routing only, every net that keeps its wires is made special, with
# its wires' exact shapes as special wires, and the wire itself is detached
# from the net. Global and detailed routing then see those nets as fixed
# shapes and route only the touched nets. Afterwards the special shapes go,
# and each held net takes back its own wire, unchanged.
#
# Run with: openroad -python -exit -no_init -threads N eco/route.py
# Environment: ODB_IN, ODB_OUT, THREADS.
import os
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import wire_shapes  # noqa: E402

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
logger = design.getLogger() if hasattr(design, "getLogger") else None


def info(number, text):
    print("[INFO FLW-%04d] %s" % (number, text), flush=True)


def fail(number, text):
    print("[ERROR FLW-%04d] %s" % (number, text), flush=True)
    sys.exit(1)


tcl("source flow/settings.tcl")
# libraries and constraints, so that the global route is timing-driven, as
# the base's is (flow/global_route.tcl)
tcl("""
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
""")
tcl("set_thread_count %d" % int(os.environ.get("THREADS", "4")))
design.readDb(os.environ["ODB_IN"])
tcl("set ::clock_tree_built 1")
tcl("read_sdc %s" % os.environ["SDC_FILE"])
tcl("source flow/wire_rc.tcl")
block = design.getBlock()
stem = os.path.splitext(os.environ["ODB_OUT"])[0]


# nets to route: signal and clock nets without wires
held, route = [], []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
        continue
    if net.getWire() is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            route.append(net)
    else:
        held.append(net)
# the nets without wires must be the repair's touched nets
with open(os.environ["TOUCHED"]) as listing:
    touched = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
untouched = sorted(n.getName() for n in route if n.getName() not in touched)
if untouched:
    fail(98, "%d nets without wires were not touched by the repair, among them %s" % (len(untouched), untouched[0]))
info(99, "%d nets touched by the repair, %d of them to route" % (len(touched), len(route)))
clock_routed = [n.getName() for n in route if n.getSigType() == "CLOCK"]
if clock_routed:
    fail(103, "%d clock nets have no wires, among them %s; the ECO keeps every clock wire" % (len(clock_routed), clock_routed[0]))
info(94, "%d nets to route, %d keep their wires" % (len(route), len(held)))


def covers(net):
    """Whether the net's stored route guides reach each of its pins."""
    boxes = [guide.getBox() for guide in net.getGuides()]
    if not boxes:
        return False
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            return False
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return all(any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boxes) for x, y in points)


base_guided = {net.getName() for net in route if covers(net)} if not os.environ.get("MARKERS") else set()
info(106, "%d of the %d nets to route have stored guides that reach every pin" % (len(base_guided), len(route)))


def hold(nets):
    """Makes each net's wire special wires of the same shapes, for routing."""
    kept = []
    count = 0
    for net in nets:
        wire = net.getWire()
        shapes, length = wire_shapes(wire)
        if length != wire.getLength():
            fail(95, "decoded shapes of %s are %d long, its wire %d" % (net.getName(), length, wire.getLength()))
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "rect":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
            else:
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        count += len(shapes)
        wire.detach()
        net.setSpecial()
        # The router writes access points back for every pin that is not
        # special, and crashed there (dbITerm::setAccessPoint) on the pins of
        # held nets, for which it has none.
        pins = [iterm for iterm in net.getITerms() if not iterm.isSpecial()]
        for iterm in pins:
            iterm.setSpecial()
        # the base's route guides would be read as the guides of a net to route
        net.clearGuides()
        kept.append((net, wire, pins))
    info(95, "%d shapes of %d nets held as special wires" % (count, len(kept)))
    return kept


def release(kept):
    """Gives each held net back its own wire."""
    for net, wire, pins in kept:
        net.destroySWires()
        net.clearSpecial()
        for iterm in pins:
            iterm.clearSpecial()
        wire.attach(net)


def route_pass(label, end_iter):
    """Routes the nets without wires among the held wires of all others."""
    nets = [n for n in block.getNets() if n.getSigType() in ("SIGNAL", "CLOCK") and not n.isSpecial()]
    kept = hold([n for n in nets if n.getWire() is not None])
    # The global router takes no capacity for special signal wires, so the
    # held wires' shapes on the routing layers are laid as obstructions while
    # it runs: without them, attempt f routed the touched nets' guides
    # through tracks that the held wires fill, and the detailed router was
    # left with shorts on M6 that it could not move.
    obstructions = []
    for net, wire, pins in kept:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer.getName() in routing_layers:
                    obstructions.append(odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    info(100, "%s: %d held shapes laid as obstructions for the global route" % (label, len(obstructions)))
    # A net that the base routed keeps the base's route guides, and with
    # them its layers, where they still reach every pin: routed again by
    # the global router, even timing-driven with layers by resistance, the
    # touched nets of attempt i went from M6 to M2 and M3 (a scan net, 34 of
    # its 61 um on M6 in the base, had 43 of 65 um on M2), and their pins
    # read up to 157 ps. Such nets sit out the global route as special nets.
    guided = []
    for net in nets:
        if net.getWire() is None and net.getName() in base_guided:
            net.setSpecial()
            guided.append(net)
    info(105, "%s: %d nets to route keep the base's guides, %d are routed globally"
         % (label, len(guided), sum(1 for n in nets if not n.isSpecial())))
    # Every touched net routes as a critical one, with layers taken by
    # resistance: on attempt h the touched nets, routed without timing,
    # went from M6 to M2 and M3 (a scan net, 34 of its 61 um on M6 in the
    # base, had 37 of 65 um on M2), and their pins read up to 135 ps.
    tcl("global_route -congestion_report_file %s_congestion.rpt -critical_nets_percentage 100 -resistance_aware -verbose" % stem)
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    for net in guided:
        net.clearSpecial()
    report = "%s_drc.rpt" % stem
    tcl("detailed_route -output_drc %s -verbose 1%s" % (report, " -droute_end_iter %d" % end_iter if end_iter else ""))
    violations = int(tcl("detailed_route_num_drvs").split()[-1])
    release(kept)
    info(96, "%s: %d violations, listed in %s" % (label, violations, report))
    return violations, report


def marker_nets(report):
    """The nets named by each marker of the router's report."""
    markers = []
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                markers.append([name[4:].replace("\\", "") for name in line.split()[1:] if name.startswith("net:")])
    return markers


# pin access
# The base's router stored access points for every instance, and a resized
# cell lost its own (swapMaster clears the instance's index). With that
# mixed catalog the router finished and then crashed writing access points
# back (dbITerm::setAccessPoint), so the catalog is cleared, and the router
# computes pin access for every instance again. No shape changes.
masters = {}
slots = 0
for inst in (block.getInsts() if not os.environ.get("MARKERS") else []):
    masters[inst.getMaster().getName()] = inst.getMaster()
    slots = max(slots, inst.getPinAccessIdx() + 1)
    inst.setPinAccessIdx(-1)
for master in masters.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in range(slots):
                mpin.clearPinAccess(index)
cleared = 0
for point in block.getAccessPoints():
    odb.dbAccessPoint_destroy(point)
    cleared += 1
info(104, "pin access catalog cleared: %d masters, %d slots, %d access points of the block" % (len(masters), slots, cleared))

tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl("set_global_routing_layer_adjustment M4-M7 0.15")
routing_layers = {"M%d" % k for k in range(2, 8)}

markers = os.environ.get("MARKERS")
blockers = set()
if os.environ.get("PREVIOUS_ROUTED"):
    with open(os.environ["PREVIOUS_ROUTED"]) as listing:
        blockers = {line.split()[0] for line in listing if line.strip().endswith(" blocker")}
if not markers:
    # first pass: the touched nets
    # Its last markers are touched nets' pins whose vias land on held wires:
    # on attempt g, 18 of them stood from the 6th iteration to the
    # 19th, so the pass stops after the 8th. The router runs once a
    # session: a second call in the same session routed nothing.
    violations, report = route_pass("pass1", 8)
    routed = route
else:
    # a later pass, on the previous pass's database: the held nets in its
    # markers lose their wires, and are routed again with the touched nets
    # in those markers. The pass stops after the 10th iteration: on attempt
    # h the second pass held one marker from the 7th to the 39th.
    again = set()
    found = set()
    for names in marker_nets(markers):
        for name in names:
            net = block.findNet(name)
            if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            if name in touched:
                again.add(name)
            elif net.getSigType() == "CLOCK":
                fail(101, "clock net %s is in a marker of the previous pass; the ECO keeps every clock wire" % name)
            else:
                found.add(name)
    blockers |= found
    for name in sorted(again | found):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    info(102, "%d held nets in the previous pass's markers lose their wires, and %d touched nets are routed again"
         % (len(found), len(again)))
    violations, report = route_pass(os.environ.get("PASS", "pass2"), 10) if again or found else (0, markers)
    routed = [block.findNet(name) for name in sorted(touched | blockers)]

with open(stem + ".routed", "w") as out:
    out.write("# nets routed by the ECO's route stage, one a line: touched by the repair,\n")
    out.write("# or held nets whose wires stood in a marker of an earlier pass (blocker)\n")
    for name in sorted(touched):
        out.write(name + "\n")
    for name in sorted(blockers):
        out.write(name + " blocker\n")

unrouted = [n.getName() for n in routed if n.getWire() is None and n.getITermCount() + n.getBTermCount() > 1]
info(97, "%d nets routed (%d touched, %d blockers), the rest kept their wires; %d violations, listed in %s"
     % (len(routed) - len(unrouted), len(touched), len(blockers), violations, report))
if violations > 0:
    print("[WARNING FLW-0085] the ECO route ended with %d violations" % violations, flush=True)
tcl("report_wire_length -detailed_route -summary")
design.writeDb(os.environ["ODB_OUT"])
if unrouted:
    fail(86, "%d nets are not routed, among them %s" % (len(unrouted), unrouted[0]))
