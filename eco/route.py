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


def saved_guides(net):
    """The net's stored route guides, as arguments to make them again."""
    return [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isConnectedToTerm(), g.isJumper())
            for g in net.getGuides()]


def restore_guides(net, saved):
    """Makes the net's route guides again from saved_guides."""
    net.clearGuides()
    for layer, via_layer, box, congested, to_term, jumper in saved:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)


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
        # The base's route guides would be read as the guides of a net to
        # route. They are put back afterwards: a held net that a later pass
        # routes again then follows them.
        guides = saved_guides(net)
        net.clearGuides()
        kept.append((net, wire, pins, guides))
    info(95, "%d shapes of %d nets held as special wires" % (count, len(kept)))
    return kept


def release(kept):
    """Gives each held net back its own wire."""
    for net, wire, pins, guides in kept:
        net.destroySWires()
        net.clearSpecial()
        for iterm in pins:
            iterm.clearSpecial()
        wire.attach(net)
        restore_guides(net, guides)


LONG_NET = float(os.environ.get("LONG_NET", "20"))


def net_box(net):
    """The bounding box of a net's pins, or None."""
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 2:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def layer_share(label, nets):
    """The share of the nets' route guides' length by layer."""
    share = {}
    for net in nets:
        for guide in net.getGuides():
            box = guide.getBox()
            name = guide.getLayer().getName()
            share[name] = share.get(name, 0) + max(box.dx(), box.dy())
    total = sum(share.values()) or 1
    info(107, "%s: guides of the long nets by layer: %s" % (label, ", ".join(
        "%s %.0f%%" % (name, 100.0 * share[name] / total) for name in sorted(share))))


NEAR = float(os.environ.get("NEAR", "2"))


def near_guides(obstructions, nets):
    """Keeps the obstructions within NEAR um of a route guide of the nets,
    on any layer, and destroys the others."""
    step = 1000
    reach = int(NEAR * block.getDbUnitsPerMicron())
    cells = set()
    for net in nets:
        for guide in net.getGuides():
            box = guide.getBox()
            for gx in range((box.xMin() - reach) // step, (box.xMax() + reach) // step + 1):
                for gy in range((box.yMin() - reach) // step, (box.yMax() + reach) // step + 1):
                    cells.add((gx, gy))
    kept = []
    for obstruction in obstructions:
        box = obstruction.getBBox()
        if any((gx, gy) in cells
               for gx in range(box.xMin() // step, box.xMax() // step + 1)
               for gy in range(box.yMin() // step, box.yMax() // step + 1)):
            kept.append(obstruction)
        else:
            odb.dbObstruction_destroy(obstruction)
    return kept


def route_pass(label, end_iter):
    """Routes the nets without wires among the held wires of all others."""
    nets = [n for n in block.getNets() if n.getSigType() in ("SIGNAL", "CLOCK") and not n.isSpecial()]
    kept = hold([n for n in nets if n.getWire() is not None])
    # The held wires' shapes on the routing layers, vias' metal included,
    # are laid as obstructions for the global and the detailed route. The
    # global router takes no capacity for special signal wires: without the
    # obstructions, attempt f routed the touched nets' guides through
    # tracks that the held wires fill, and the detailed router was left with
    # shorts on M6 that it could not move. The detailed router's checker
    # skips the corner rule against special wires, but not against
    # obstructions: on attempt j's routed database a corner-spacing marker
    # between a routed and a held net on M3 was found with the held net as
    # it is (1 marker), not with it special (0), and again with its shapes
    # as obstructions (1); sign-off found 315 such markers on attempt j.
    obstructions = []
    for net, wire, pins, guides in kept:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for vbox in via.getBoxes():
                        layer = vbox.getTechLayer()
                        if layer is not None and layer.getName() in routing_layers:
                            obstructions.append(odb.dbObstruction_create(
                                block, layer, x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()))
                    continue
                layer = box.getTechLayer()
                if layer.getName() in routing_layers:
                    obstructions.append(odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    info(100, "%s: %d held shapes laid as obstructions for the global and detailed route" % (label, len(obstructions)))
    # A net that the base routed keeps the base's route guides, and with
    # them its layers, where they still reach every pin: routed again by
    # the global router, even timing-driven with layers by resistance, the
    # touched nets of attempt i went from M6 to M2 and M3 (a scan net, 34 of
    # its 61 um on M6 in the base, had 43 of 65 um on M2), and their pins
    # read up to 157 ps. Such nets sit out the global route as special nets.
    # Nets that span LONG_NET um or more are routed globally, and take the
    # clock's layers (M4 to M7) for the global route, as clock nets for its
    # length only; they are signal nets again before the detailed route. On
    # attempt j the global router put such nets on M2 and M3 (net8832, 44 of
    # its 94 um on M6 and 20 on M7 in the base, had 49 of 88 um on M2), and
    # 13 of their pins read over 100 ps at sign-off. Inside the base's own
    # guides the detailed router did not keep the base's layers either: on
    # attempt k net9996 had twice the base's M2 and read 113.8 ps at its
    # loads against 83.5 ps on the base's wires, and with the guides of
    # touched nets widened to reach moved pins (attempt l's second try)
    # net8832 read 128.3 ps.
    long_nets = []
    for net in nets:
        if net.getWire() is None and not net.isSpecial() and net.getSigType() == "SIGNAL":
            box = net_box(net)
            if box is not None and (box[2] - box[0]) + (box[3] - box[1]) >= LONG_NET * block.getDbUnitsPerMicron():
                net.setSigType("CLOCK")
                long_nets.append(net)
    guided = []
    for net in nets:
        if net.getWire() is None and net.getName() in base_guided and net.getSigType() == "SIGNAL":
            net.setSpecial()
            guided.append(net)
    info(105, "%s: %d nets to route keep the base's guides, %d are routed globally, %d of them on the clock's layers"
         % (label, len(guided), sum(1 for n in nets if n.getWire() is None and not n.isSpecial()), len(long_nets)))
    # Every touched net routes as a critical one, with layers taken by
    # resistance: on attempt h the touched nets, routed without timing,
    # went from M6 to M2 and M3 (a scan net, 34 of its 61 um on M6 in the
    # base, had 37 of 65 um on M2), and their pins read up to 135 ps.
    tcl("global_route -congestion_report_file %s_congestion.rpt -critical_nets_percentage 100 -resistance_aware -verbose" % stem)
    for net in long_nets:
        net.setSigType("SIGNAL")
    layer_share(label, long_nets)
    for net in guided:
        net.clearSpecial()
    # The detailed router needs the held shapes as obstructions only where
    # it routes, near the route guides of the nets it routes; the router
    # does stray from its guides, so the reach is generous. With the held
    # shapes within 2 um of a guide (1.36 million of 1.44 million on
    # attempt k) its memory went from 16 to 36 GB, and to 49 GB in the
    # first pass's stubborn-tiles iteration, where the kernel stopped it
    # (attempt l's first try); the first pass now ends before it. With
    # only those within 0.5 um of a guide on their own layer (attempt l)
    # the router's new wires broke the corner rule against held wires
    # outside that reach, 13 times on M3 in the kit's deck. Those more than
    # NEAR um from every guide go before it runs.
    obstructions = near_guides(obstructions, [n for n in nets if n.getWire() is None])
    info(108, "%s: %d obstructions within %.1f um of a guide of a net to route are kept for the detailed route"
         % (label, len(obstructions), NEAR))
    report = "%s_drc.rpt" % stem
    tcl("detailed_route -output_drc %s -verbose 1%s" % (report, " -droute_end_iter %d" % end_iter if end_iter else ""))
    violations = int(tcl("detailed_route_num_drvs").split()[-1])
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    release(kept)
    info(96, "%s: %d violations, listed in %s" % (label, violations, report))
    return violations, report


def slow_nets():
    """The nets that eco/slow_nets.tcl found with a pin over its limit on
    the previous pass's extracted wires."""
    with open(os.environ["SLOW"]) as listing:
        return {line.strip() for line in listing if line.strip() and not line.startswith("#")}


def markers_of(report):
    """Each marker of the router's report: the nets it names, its layer and
    box (database units), and whether an obstruction (a held wire) is in it."""
    markers = []
    dbu = block.getDbUnitsPerMicron()
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("srcs:"):
                srcs = line.split()[1:]
                names = [name[4:].replace("\\", "") for name in srcs if name.startswith("net:")]
                markers.append([names, None, None, any(name.startswith("obstruction") for name in srcs)])
            elif line.startswith("bbox =") and markers:
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                x0, y0, x1, y1 = (int(round(float(numbers[k]) * dbu)) for k in (2, 3, 5, 6))
                markers[-1][1] = numbers[-1]
                markers[-1][2] = (x0, y0, x1, y1)
    return markers


def held_in(markers, reach):
    """The signal nets with wires whose shapes come within reach of a marker
    that names an obstruction, on the marker's layer: the held wires in it.
    Clock nets are never taken; the touched net in the marker is routed
    again instead."""
    grid = {}
    step = 2000
    for names, layer, box, obstructed in markers:
        if not obstructed or box is None:
            continue
        x0, y0, x1, y1 = box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach
        for gx in range(x0 // step, x1 // step + 1):
            for gy in range(y0 // step, y1 // step + 1):
                grid.setdefault((layer, gx, gy), []).append((x0, y0, x1, y1))
    found = set()
    if not grid:
        return found
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getName() in touched or net.getSigType() != "SIGNAL":
            continue
        for shape in wire_shapes(wire)[0]:
            if shape[0] == "rect":
                boxes = [(shape[1].getName(), (shape[2], shape[3], shape[4], shape[5]))]
            else:
                via, x, y = shape[1], shape[2], shape[3]
                boxes = [(vbox.getTechLayer().getName(), (x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()))
                         for vbox in via.getBoxes() if vbox.getTechLayer() is not None]
            hit = False
            for layer, (x0, y0, x1, y1) in boxes:
                for key in {(layer, gx, gy) for gx in (x0 // step, x1 // step) for gy in (y0 // step, y1 // step)}:
                    for m in grid.get(key, ()):
                        if x0 <= m[2] and m[0] <= x1 and y0 <= m[3] and m[1] <= y1:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                found.add(net.getName())
                break
    return found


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
    # 19th. The router's stubborn-tiles iteration, whose larger tiles took
    # it from 36 to 49 GB among all the held shapes as obstructions, came
    # as the ninth iteration on attempt l's first try and as the eighth on
    # attempt m's first, and the kernel stopped it both times; so the pass
    # stops after iteration 5, and the later passes, with obstructions
    # only near the few nets they route, take its markers. The router runs
    # once a session: a second call in the same session routed nothing.
    violations, report = route_pass("pass1", 5)
    routed = route
else:
    # a later pass, on the previous pass's database: the held nets in its
    # markers lose their wires, and are routed again with the touched nets
    # in those markers. The pass stops after the 10th iteration: on attempt
    # h the second pass held one marker from the 7th to the 39th.
    again = set()
    listed = markers_of(markers)
    # A marker against an obstruction names only the routed net; the held
    # nets whose wires reach into it are found by their shapes. The second
    # pass takes those within 5 nm of the marker, later passes those within
    # 50 nm, the end-of-line keep-out's reach (48 nm): on attempt l a marker
    # on net11508 outlived the second and third passes against a held wire
    # 27 nm from its box.
    found = held_in(listed, 5 if os.environ.get("PASS", "pass2") == "pass2" else 50)
    for names, layer, box, obstructed in listed:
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
    # Touched nets whose pins read over SLEW_REROUTE ps at SS on the
    # extracted wires of the previous pass are routed again too, as nets
    # that span LONG_NET um on the clock's layers. On attempt l the
    # detailed router, ripping up and rerouting in the second pass, took
    # net10030 (a 65 um net whose guides ran on M6) 42 of 92 um along M2
    # and M3, and its load read 114.3 ps at sign-off's corner.
    slow = slow_nets()
    rerouted_slow = sorted(name for name in slow if name in touched or name in blockers)
    again |= set(rerouted_slow)
    info(110, "%d routed nets have pins over %s ps at SS on the extracted wires and are routed again%s"
         % (len(rerouted_slow), os.environ.get("SLEW_REROUTE", "-"),
            ": " + " ".join(rerouted_slow[:10]) if rerouted_slow else ""))
    blockers |= found
    for name in sorted(again | found):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    # Each of them keeps its route guides where they reach every pin: a
    # touched net the guides of the first pass, a held net the base's. On
    # attempt k the second pass routed them globally, and net11529 (35
    # loads) came out with half again as much M2 and M3 as in the base and
    # none of its M6 and M7, and its pins read up to 102.5 ps.
    base_guided = {name for name in again | found if covers(block.findNet(name))}
    info(102, "%d held nets in the previous pass's markers lose their wires, and %d touched nets are routed again; %d of them keep their guides"
         % (len(found), len(again), len(base_guided)))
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
