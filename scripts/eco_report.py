# usage: python3 scripts/eco_report.py BUILD BUILD_B SIGNOFF_BASE SIGNOFF_B > REPORT
#
# The ECO's report: each of stepping B's ECO limits with its figure before
# and after the ECO, and the nets the ECO rerouted beside those it touched.
# It gathers figures that other stages and checks made, and judges none of
# them: sign-off judges slack, slews, equivalence, frozen items and the
# rerouted nets, the ECO check (scripts/eco_budget.tcl) the hold-buffer
# area, and scripts/clock_wires.py the clock wiring. It fails when an input
# is missing or a line it needs can't be parsed.
import json
import os
import re
import sys


def fail(text):
    print("eco_report: FAIL %s" % text)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("cannot read %s" % path)
    with open(path) as handle:
        return handle.read()


def find(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("%s: no line matches %r" % (path, pattern))
    return match


def report_json(folder):
    data = json.loads(read(os.path.join(folder, "report.json")))
    return data["figures"], data["checks"], data["verdict"]


def check(checks, name):
    if name not in checks:
        fail("sign-off has no check %s" % name)
    return checks[name]["status"]


if len(sys.argv) != 5:
    fail("usage: eco_report.py BUILD BUILD_B SIGNOFF_BASE SIGNOFF_B")
build, build_b, signoff_base, signoff_b = sys.argv[1:]

base_fig, base_checks, _ = report_json(signoff_base)
eco_fig, eco_checks, eco_verdict = report_json(signoff_b)
for key in ("setup_slack_func_SS_ns", "setup_slack_shift_SS_ns", "hold_slack_func_FF_ns",
            "hold_slack_shift_FF_ns", "cells_added", "cells_moved", "placed_cells", "nets_rerouted"):
    if key not in eco_fig:
        fail("%s/report.json has no figure %s" % (signoff_b, key))
for key in ("setup_slack_func_SS_ns", "setup_slack_shift_SS_ns", "placed_cells"):
    if key not in base_fig:
        fail("%s/report.json has no figure %s" % (signoff_base, key))

path = os.path.join(build_b, "logs", "5_1_repair.log")
repair = read(path)
base_hold = float(find(r"^eco: base\nworst slack max \S+\nworst slack min (\S+)$", repair, path).group(1))

path = os.path.join(build_b, "5_1_repair.touched")
touched = [line for line in read(path).splitlines() if line and not line.startswith("#")]
path = os.path.join(build_b, "5_2_route.routed")
routed = [line.split() for line in read(path).splitlines() if line and not line.startswith("#")]
blockers = [fields[0] for fields in routed if fields[1:] == ["blocker"]]
if any(fields[1:] not in ([], ["blocker"]) for fields in routed):
    fail("%s: unparsed line" % path)

exposure = {}
for name, folder in (("before", build), ("after", build_b)):
    path = os.path.join(folder, "reports", "stepping_b.rpt")
    text = read(path)
    match = find(r"^transition func(?:_b)?: (\d+) pins over 100 ps, worst (\S+)(?: ps)?$", text, path)
    exposure[name] = (int(match.group(1)), match.group(2))

path = os.path.join(build_b, "eco_check", "eco_budget.rpt")
budget = read(path)
hold = find(r"^hold buffers: (\d+), (\S+) of (\S+) um2 of cells \((\S+)%, limit (\S+)%\)$", budget, path)
added_hold = find(r"^hold buffers added by the ECO: (\d+), (\S+) um2", budget, path)
budget_verdict = find(r"^eco_budget: (PASS|FAIL.*)$", budget, path).group(1)

path = os.path.join(build_b, "eco_check", "clock_wires.rpt")
clocks = read(path)
clock_count = int(find(r"^clock_wires: (\d+) clock nets of the base compared", clocks, path).group(1))
clock_verdict = find(r"^clock_wires: (PASS|FAIL \d+ clock nets differ)", clocks, path).group(1)

changed = eco_fig["cells_added"] + eco_fig["cells_moved"]
rows = [
    ("added or moved cells", "at most 3% (sign-off goal)", "-",
     "%d of %d (%.2f%%)" % (changed, eco_fig["placed_cells"], 100.0 * changed / eco_fig["placed_cells"])),
    ("hold buffers", "under 8% of cell area (eco_budget)", "%d buffers" % (int(hold.group(1)) - int(added_hold.group(1))),
     "%s buffers, %s%% of cell area, %s added by the ECO (%s)" % (hold.group(1), hold.group(4), added_hold.group(1), budget_verdict)),
    ("setup at SS, func", "at least 0 (sign-off)", "%+.1f ps" % (1000 * base_fig["setup_slack_func_SS_ns"]),
     "%+.1f ps" % (1000 * eco_fig["setup_slack_func_SS_ns"])),
    ("setup at SS, shift", "at least 0 (sign-off)", "%+.1f ps" % (1000 * base_fig["setup_slack_shift_SS_ns"]),
     "%+.1f ps" % (1000 * eco_fig["setup_slack_shift_SS_ns"])),
    ("hold at FF, 10 ps uncertainty", "at least 0 (sign-off)", "%+.1f ps (flow's timing of the base)" % base_hold,
     "%+.1f ps func, %+.1f ps shift" % (1000 * eco_fig["hold_slack_func_FF_ns"], 1000 * eco_fig["hold_slack_shift_FF_ns"])),
    ("data pins over 100 ps at SS", "none (sign-off electrical)", "%d, worst %s ps" % exposure["before"],
     "%d, worst %s ps (electrical: %s)" % (exposure["after"] + (check(eco_checks, "electrical"),))),
    ("logic equivalent to the RTL", "equivalent (sign-off equiv)", "-", check(eco_checks, "equiv")),
    ("frozen items", "unchanged (sign-off frozen)", "-", check(eco_checks, "frozen")),
    ("nets touched by the repair", "-", "-", "%d" % len(touched)),
    ("nets routed by the ECO", "the touched nets", "-",
     "%d: %d touched, %d held nets whose wires stood in a marker of an earlier route pass (blockers)" % (len(routed), len(routed) - len(blockers), len(blockers))),
    ("nets rerouted (sign-off)", "at most the touched nets (sign-off goal)", "-", "%d" % eco_fig["nets_rerouted"]),
    ("clock nets with the base's wiring", "all (clock_wires)", "%d" % clock_count, clock_verdict),
]
print("ECO report of %s against %s" % (build_b, build))
print("sign-off verdict of stepping B: %s" % eco_verdict)
width = [max(len(row[i]) for row in rows) for i in range(3)]
print("%-*s  %-*s  %-*s  %s" % (width[0], "figure", width[1], "limit (judged by)", width[2], "before", "after"))
for row in rows:
    print("%-*s  %-*s  %-*s  %s" % (width[0], row[0], width[1], row[1], width[2], row[2], row[3]))
print("eco_report: done")
