.PHONY: stepping-b signoff-b eco-check eco-check-case eco-report

# Stepping B is an ECO on the routed base in $(BUILD). Its stages follow the
# base's: a stamp of the inputs' content, then the stage itself.
BUILD_B     ?= build/$(DESIGN)_b
FUNC_B_SDC  ?= constraints/func_b.sdc
SHIFT_B_SDC ?= constraints/shift_b.sdc

stepping-b: $(BUILD_B)/6_final.odb $(BUILD_B)/6_final.gds $(BUILD_B)/6_final.v $(BUILD_B)/6_final.spef $(BUILD_B)/6_final.sdc

# slew, hold and setup repair on the base, and legalization; the touched
# nets lose their wires. A net over the selection target on the base's wires
# is repaired, and a net that the repair changes is repaired to the slew
# target (eco/repair.tcl). Both stay at 90 ps, from what the kept wiring
# measured on run 9's attempt k (runs/9_stepping_b.rst): held pins rose by
# at most 15.5 ps against the base, from their drivers' input slews, and
# none passed 94.9 ps; those at 85 to 90 ps in the base rose by at most
# 7.7 ps. A touched net's new wire read up to 39 ps over its figure on the
# base's wires where the router chose other layers (net9996, net10030),
# which no target of the repair covers: the route stage routes such nets
# again (eco/route.py, SLEW_REROUTE) and splits those still over it
# (eco/split.tcl). Since attempt n the repair takes a driver a faster
# flavour before a larger size, and such a net keeps the base's wires.
ECO_SELECT_TARGET ?= 90
ECO_SLEW_TARGET   ?= 90

$(BUILD_B)/repair.stamp: $(BUILD)/6_final.odb eco/repair.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) $(FUNC_B_SDC) FORCE
	$(call stamp,SELECT_TARGET=$(ECO_SELECT_TARGET) SLEW_TARGET=$(ECO_SLEW_TARGET))

$(BUILD_B)/5_1_repair.odb $(BUILD_B)/5_1_repair.touched &: $(BUILD_B)/repair.stamp
	$(call run,env ODB_IN=$(BUILD)/6_final.odb SPEF_IN=$(BUILD)/6_final.spef SDC_FILE=$(FUNC_B_SDC) \
	  SELECT_TARGET=$(ECO_SELECT_TARGET) SLEW_TARGET=$(ECO_SLEW_TARGET) ODB_OUT=$(BUILD_B)/5_1_repair.odb $(OPENROAD) eco/repair.tcl,5_1_repair)

# global and detailed route of the touched nets, every other net keeping the
# base's wires
OPENROAD_PY := openroad -python -exit -no_init

$(BUILD_B)/route.stamp: $(BUILD_B)/5_1_repair.odb eco/route.py eco/wires.py flow/settings.tcl flow/wire_rc.tcl $(FUNC_B_SDC) FORCE
	$(call stamp,)

ROUTE_ENV = TOUCHED=$(@D)/5_1_repair.touched SDC_FILE=$(FUNC_B_SDC) THREADS=$(THREADS)

$(BUILD_B)/5_2_route_pass1.odb: $(BUILD_B)/route.stamp
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$(@D)/5_1_repair.odb ODB_OUT=$@ $(ROUTE_ENV) $(OPENROAD_PY) eco/route.py,5_2_route_pass1)

# three more sessions, each routing the held nets whose wires stood in the
# previous pass's markers, with the touched nets in those markers and the
# touched nets with a pin over ECO_SLEW_REROUTE ps at SS on the previous
# pass's extracted wires (eco/slow_nets.tcl, in a session of its own)
ECO_SLEW_REROUTE ?= 95
$(BUILD_B)/5_2_route_pass2.odb: $(BUILD_B)/5_2_route_pass1.odb
	$(call run,env ODB_IN=$< SDC_FILE=$(FUNC_B_SDC) LIMIT=$(ECO_SLEW_REROUTE) SPEF_OUT=$(@D)/5_2_route_pass1.spef OUT=$(@D)/5_2_route_pass1.slow \
	  $(OPENROAD) eco/slow_nets.tcl,5_2_route_pass1_slow)
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$< MARKERS=$(@D)/5_2_route_pass1_drc.rpt SLOW=$(@D)/5_2_route_pass1.slow SLEW_REROUTE=$(ECO_SLEW_REROUTE) PREVIOUS_ROUTED=$(@D)/5_2_route_pass1.routed PASS=pass2 \
	  ODB_OUT=$@ $(ROUTE_ENV) $(OPENROAD_PY) eco/route.py,5_2_route_pass2)

$(BUILD_B)/5_2_route_pass3.odb: $(BUILD_B)/5_2_route_pass2.odb
	$(call run,env ODB_IN=$< SDC_FILE=$(FUNC_B_SDC) LIMIT=$(ECO_SLEW_REROUTE) SPEF_OUT=$(@D)/5_2_route_pass2.spef OUT=$(@D)/5_2_route_pass2.slow \
	  $(OPENROAD) eco/slow_nets.tcl,5_2_route_pass2_slow)
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$< MARKERS=$(@D)/5_2_route_pass2_drc.rpt SLOW=$(@D)/5_2_route_pass2.slow SLEW_REROUTE=$(ECO_SLEW_REROUTE) PREVIOUS_ROUTED=$(@D)/5_2_route_pass2.routed PASS=pass3 \
	  ODB_OUT=$@ $(ROUTE_ENV) $(OPENROAD_PY) eco/route.py,5_2_route_pass3)

$(BUILD_B)/5_2_route_pass4.odb: $(BUILD_B)/5_2_route_pass3.odb
	$(call run,env ODB_IN=$< SDC_FILE=$(FUNC_B_SDC) LIMIT=$(ECO_SLEW_REROUTE) SPEF_OUT=$(@D)/5_2_route_pass3.spef OUT=$(@D)/5_2_route_pass3.slow \
	  $(OPENROAD) eco/slow_nets.tcl,5_2_route_pass3_slow)
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$< MARKERS=$(@D)/5_2_route_pass3_drc.rpt SLOW=$(@D)/5_2_route_pass3.slow SLEW_REROUTE=$(ECO_SLEW_REROUTE) PREVIOUS_ROUTED=$(@D)/5_2_route_pass3.routed PASS=pass4 \
	  ODB_OUT=$@ $(ROUTE_ENV) $(OPENROAD_PY) eco/route.py,5_2_route_pass4)

# touched nets still over ECO_SLEW_REROUTE ps at SS on the fourth pass's
# extracted wires are split by a buffer halfway to their loads
# (eco/split.tcl), and a fifth pass routes both halves. On attempt n the
# fourth pass left five such nets, four of them buffers that the repair had
# sized up, each with 57 to 64 um to its loads, routed again in every
# later pass and read at 110 to 112 ps after the threshold stage.
$(BUILD_B)/split.stamp: $(BUILD_B)/5_2_route_pass4.odb eco/split.tcl eco/slow_nets.tcl FORCE
	$(call stamp,LIMIT=$(ECO_SLEW_REROUTE))

$(BUILD_B)/5_2_split.odb: $(BUILD_B)/split.stamp
	$(call run,env ODB_IN=$(@D)/5_2_route_pass4.odb SDC_FILE=$(FUNC_B_SDC) LIMIT=$(ECO_SLEW_REROUTE) SPEF_OUT=$(@D)/5_2_route_pass4.spef OUT=$(@D)/5_2_route_pass4.slow \
	  $(OPENROAD) eco/slow_nets.tcl,5_2_route_pass4_slow)
	$(call run,env ODB_IN=$(@D)/5_2_route_pass4.odb SPEF_IN=$(@D)/5_2_route_pass4.spef SDC_FILE=$(FUNC_B_SDC) LIMIT=$(ECO_SLEW_REROUTE) SLOW=$(@D)/5_2_route_pass4.slow \
	  TOUCHED_IN=$(@D)/5_1_repair.touched TOUCHED_OUT=$(@D)/5_2_split.touched NETS_OUT=$(@D)/5_2_split.nets ODB_OUT=$@ $(OPENROAD) eco/split.tcl,5_2_split)

$(BUILD_B)/5_2_route_pass5.odb: $(BUILD_B)/5_2_split.odb
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$< MARKERS=$(@D)/5_2_route_pass4_drc.rpt SLOW=$(@D)/5_2_split.nets SLEW_REROUTE=$(ECO_SLEW_REROUTE) PREVIOUS_ROUTED=$(@D)/5_2_route_pass4.routed PASS=pass5 \
	  ODB_OUT=$@ $(ROUTE_ENV) TOUCHED=$(@D)/5_2_split.touched $(OPENROAD_PY) eco/route.py,5_2_route_pass5)

# a sixth pass routes the nets in the fifth pass's markers, the held nets
# among them losing their wires, and nothing else (no slow list); with no
# marker it routes nothing and passes the database on. On run 11's stepping
# B the fifth pass left one M2 spacing marker between a split net and a
# held net beside the split buffer.
$(BUILD_B)/5_2_route.odb: $(BUILD_B)/5_2_route_pass5.odb
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$< MARKERS=$(@D)/5_2_route_pass5_drc.rpt SLOW=/dev/null PREVIOUS_ROUTED=$(@D)/5_2_route_pass5.routed PASS=pass6 \
	  ODB_OUT=$@ $(ROUTE_ENV) TOUCHED=$(@D)/5_2_split.touched $(OPENROAD_PY) eco/route.py,5_2_route_pass6)

# faster thresholds on what the route left, as the base's threshold stage,
# with stepping B's slew limit; the swaps are applied to the routed database
$(BUILD_B)/vt.stamp: $(BUILD_B)/5_2_route.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) $(FUNC_B_SDC) FORCE
	$(call stamp,SLEW_TARGET=97 SLEW_LIMIT=100)

$(BUILD_B)/5_3_vt.odb: $(BUILD_B)/vt.stamp
	$(call run,env ODB_IN=$(@D)/5_2_route.odb SDC_FILE=$(FUNC_B_SDC) SLEW_TARGET=97 SLEW_LIMIT=100 ODB_OUT=$@ SWAPS=$(@D)/5_3_vt.swaps $(OPENROAD) flow/eco_vt.tcl,5_3_vt)
	$(call run,env ODB_IN=$(@D)/5_2_route.odb ODB_OUT=$@ SWAPS=$(@D)/5_3_vt.swaps $(OPENROAD) flow/eco_vt_apply.tcl,5_3_vt_apply)

# fill, final checks, database, DEF, netlist and parasitics, as the base's
$(BUILD_B)/final.stamp: $(BUILD_B)/5_3_vt.odb flow/final.tcl flow/settings.tcl $(FUNC_SDC) $(FUNC_B_SDC) FORCE
	$(call stamp,)

$(BUILD_B)/6_final.odb $(BUILD_B)/6_final.def $(BUILD_B)/6_final.v $(BUILD_B)/6_final.spef &: $(BUILD_B)/final.stamp
	$(call run,env ODB_IN=$(@D)/5_3_vt.odb SDC_FILE=$(FUNC_B_SDC) REPORT=$(@D)/6_final.rpt ODB_OUT=$(@D)/6_final.odb $(OPENROAD) flow/final.tcl,6_final)

$(BUILD_B)/gds.stamp: $(BUILD_B)/6_final.def flow/gds.py FORCE
	$(call stamp,)

$(BUILD_B)/6_final.gds: $(BUILD_B)/gds.stamp
	$(call run,klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(@D)/6_final.def -rd out_file=$@,6_final_gds)

# constraints of the functional mode in one file
$(BUILD_B)/6_final.sdc: $(BUILD_B)/6_final.odb eco/write_sdc.tcl $(FUNC_SDC) $(FUNC_B_SDC)
	$(call run,env ODB_IN=$< SDC_FILE=$(FUNC_B_SDC) SDC_OUT=$@ $(OPENROAD) eco/write_sdc.tcl,6_final_sdc)

# own checks of the ECO against its base
ECO_CHECK ?= $(BUILD_B)/eco_check
BASE_ODB  ?= $(BUILD)/6_final.odb
ECO_ODB   ?= $(BUILD_B)/6_final.odb

eco-check:
	@mkdir -p $(ECO_CHECK)
	env ODB_IN=$(BASE_ODB) OUT=$(ECO_CHECK)/base_cells.txt $(OPENROAD) scripts/eco_cells.tcl > $(ECO_CHECK)/base_cells.log 2>&1 \
	  || { tail -3 $(ECO_CHECK)/base_cells.log; exit 1; }
	env ODB_IN=$(ECO_ODB) OUT=$(ECO_CHECK)/eco_cells.txt $(OPENROAD) scripts/eco_cells.tcl > $(ECO_CHECK)/eco_cells.log 2>&1 \
	  || { tail -3 $(ECO_CHECK)/eco_cells.log; exit 1; }
	tclsh scripts/eco_budget.tcl $(ECO_CHECK)/base_cells.txt $(ECO_CHECK)/eco_cells.txt | tee $(ECO_CHECK)/eco_budget.rpt
	env BASE_ODB=$(BASE_ODB) ECO_ODB=$(ECO_ODB) OUT=$(ECO_CHECK)/clock_wires.rpt $(OPENROAD_PY) scripts/clock_wires.py > $(ECO_CHECK)/clock_wires.log 2>&1 \
	  || { grep FAIL $(ECO_CHECK)/clock_wires.log | head -5; tail -3 $(ECO_CHECK)/clock_wires.log; exit 1; }
	tail -1 $(ECO_CHECK)/clock_wires.rpt

# the ECO's report: its limits with the figures before and after, from the
# sign-offs, the reports and the ECO check of both steppings
eco-report:
	@mkdir -p $(ECO_CHECK)
	python3 scripts/eco_report.py $(BUILD) $(BUILD_B) build/signoff/$(DESIGN) build/signoff/$(DESIGN)_b > $(ECO_CHECK)/eco_report.rpt \
	  || { tail -1 $(ECO_CHECK)/eco_report.rpt; exit 1; }
	cat $(ECO_CHECK)/eco_report.rpt

# the check must fail on each bad input
ECO_CASES := $(ECO_CHECK)/cases

eco-check-case:
	@mkdir -p $(ECO_CASES)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check ECO_CHECK=$(ECO_CASES)/missing ECO_ODB=$(ECO_CASES)/missing.odb > $(ECO_CASES)/missing.log 2>&1
	grep -q 'eco_cells: cannot read' $(ECO_CASES)/missing.log
	env ODB_IN=$(ECO_ODB) ODB_OUT=$(ECO_CASES)/moved_flop.odb $(OPENROAD) tests/cases/eco_moved_flop.tcl > $(ECO_CASES)/moved_flop.move.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check ECO_CHECK=$(ECO_CASES)/moved_flop ECO_ODB=$(ECO_CASES)/moved_flop.odb > $(ECO_CASES)/moved_flop.log 2>&1
	grep -q 'eco_budget: FAIL register .* moved' $(ECO_CASES)/moved_flop.log
	! tclsh scripts/eco_budget.tcl tests/cases/eco_cells_base.txt tests/cases/eco_cells_macro_swapped.txt > $(ECO_CASES)/macro.log 2>&1
	grep -q 'eco_budget: FAIL macro .* changed from' $(ECO_CASES)/macro.log
	! tclsh scripts/eco_budget.tcl tests/cases/eco_cells_base.txt tests/cases/eco_cells_hold_over.txt > $(ECO_CASES)/hold.log 2>&1
	grep -q 'eco_budget: FAIL hold buffer area over budget' $(ECO_CASES)/hold.log
	! tclsh scripts/eco_budget.tcl tests/cases/eco_cells_base.txt tests/cases/eco_cells_cut.txt > $(ECO_CASES)/cut.log 2>&1
	grep -q 'eco_budget: FAIL .*not a complete cell list' $(ECO_CASES)/cut.log
	env ODB_IN=$(ECO_ODB) ODB_OUT=$(ECO_CASES)/clock_wire.odb $(OPENROAD) tests/cases/eco_clock_wire.tcl > $(ECO_CASES)/clock_wire.change.log 2>&1
	! env BASE_ODB=$(BASE_ODB) ECO_ODB=$(ECO_CASES)/clock_wire.odb OUT=$(ECO_CASES)/clock_wire.rpt $(OPENROAD_PY) scripts/clock_wires.py > $(ECO_CASES)/clock_wire.log 2>&1
	grep -q 'clock_wires: FAIL clock net .* differs: ' $(ECO_CASES)/clock_wire.rpt
	grep -q 'clock_wires: FAIL 1 clock nets differ' $(ECO_CASES)/clock_wire.rpt
	! python3 scripts/eco_report.py $(BUILD) $(ECO_CASES)/missing build/signoff/$(DESIGN) build/signoff/$(DESIGN)_b > $(ECO_CASES)/report.log 2>&1
	grep -q 'eco_report: FAIL cannot read' $(ECO_CASES)/report.log
	@echo "eco-check-case: the check failed on every bad input"

# hand-off views of stepping B, as the base's
$(eval $(call view_rules,$(BUILD_B),$(FUNC_B_SDC),$(SHIFT_B_SDC),-b))

# the whole sign-off of stepping B, then its own checks: the ECO against its
# base, the scan flush of its netlist, the reports on its database and
# constraints, and its views
$(BUILD_B)/logs/signoff.status: $(BUILD_B)/6_final.odb $(BUILD_B)/6_final.gds $(BUILD_B)/6_final.v $(BUILD_B)/6_final.spef FORCE
	@status=pass; \
	flock $(MEMORY_LOCK) signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_THREADS) > $(BUILD_B)/logs/signoff.log 2>&1 || status=fail; \
	tail -1 $(BUILD_B)/logs/signoff.log | grep -q '^SIGNOFF PASS' || status=fail; \
	echo "signoff $(DESIGN)_b: $$(tail -1 $(BUILD_B)/logs/signoff.log)"; \
	{ $(MAKE) --no-print-directory -j1 -k eco-check views-b views-check-b THREADS=$(SIGNOFF_THREADS) || status=fail; \
	  $(MAKE) --no-print-directory -j1 scan-flush THREADS=$(SIGNOFF_THREADS) BUILD=$(BUILD_B) SCAN_REPORT=$(BUILD)/logs/3_2_gplace.log || status=fail; \
	  $(MAKE) --no-print-directory -j1 reports THREADS=$(SIGNOFF_THREADS) REPORTS=$(BUILD_B)/reports FINAL_ODB=$(BUILD_B)/6_final.odb \
	    FINAL_SPEF=$(BUILD_B)/6_final.spef FUNC_SDC=$(FUNC_B_SDC) SHIFT_SDC=$(SHIFT_B_SDC) || status=fail; \
	  $(MAKE) --no-print-directory -j1 eco-report || status=fail; } > $(BUILD_B)/logs/own_checks.log 2>&1; \
	if [ $$status = fail ]; then echo "$(DESIGN)_b not signed off, own checks in $(BUILD_B)/logs/own_checks.log"; fi; \
	echo $$status > $@

signoff-b: $(BUILD_B)/logs/signoff.status
	@grep -qx pass $<
