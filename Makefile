DESIGN    := cfc
# the level that sign-off judges: cfc, or the derivative cfc64 (below)
LEVEL     ?= $(DESIGN)
KEY_BYTES ?= 128
THREADS   ?= 4
BUILD     ?= build/$(DESIGN)
RTL       ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOORPLAN ?= flow/floorplan.tcl

export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := yosys

.DELETE_ON_ERROR:
.PHONY: synth synth-64 floorplan place ci-flow clean FORCE
.PHONY: ci bench bench-64 early check-floorplan check-floorplan-case floorplan-case xcheck xcheck-case model model-test

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_3_place.odb
ci-flow: $(BUILD)/3_2_gplace.odb

# A stage reruns when the digest of its inputs changes, not their dates: the
# stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(1)'; md5sum $(filter-out FORCE,$^); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, keep its log and time, show the tail on failure
define run
	@echo "$(notdir $@): $(2)"
	@start=$$(date +%s); \
	$(1) > $(dir $@)logs/$(2).log 2>&1 || { tail -40 $(dir $@)logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(dir $@)logs/$(2).time
endef

# synthesis
$(BUILD)/synth.stamp: $(RTL) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,KEY_BYTES=$(KEY_BYTES) RTL=$(RTL))

$(BUILD)/1_synth.v $(BUILD)/1_synth.noscan.txt &: $(BUILD)/synth.stamp
	$(call run,env OUT_DIR=$(@D) KEY_BYTES=$(KEY_BYTES) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl,1_synth)
	@tclsh scripts/vt_share.tcl $(@D)/1_synth.v | tee -a $(@D)/1_synth.stat.txt

# floorplan
# A single key-store bank stands KEY_BANK_OFFSET um from the west end of the
# arm (doc/plan.rst, derivative floorplan); two banks ignore it.
KEY_BANK_OFFSET ?= 0

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v $(FLOORPLAN) $(wildcard flow/pdn.tcl) flow/settings.tcl $(FUNC_SDC) FORCE
	$(call stamp,KEY_BANK_OFFSET=$(KEY_BANK_OFFSET))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,env BUILD_DIR=$(@D) SDC_FILE=$(FUNC_SDC) KEY_BANK_OFFSET=$(KEY_BANK_OFFSET) $(OPENROAD) $(FLOORPLAN),2_floorplan)

# scan flops
$(BUILD)/scan.stamp: $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.noscan.txt flow/scan_swap.tcl flow/settings.tcl FORCE
	$(call stamp,)

$(BUILD)/3_1_scan.odb: $(BUILD)/scan.stamp
	$(call run,env ODB_IN=$(@D)/2_floorplan.odb NO_SCAN=$(@D)/1_synth.noscan.txt ODB_OUT=$@ $(OPENROAD) flow/scan_swap.tcl,3_1_scan)

# global placement and scan chains
$(BUILD)/gplace.stamp: $(BUILD)/3_1_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/3_2_gplace.odb: $(BUILD)/gplace.stamp
	$(call run,env ODB_IN=$(@D)/3_1_scan.odb SDC_FILE=$(FUNC_SDC) ODB_OUT=$@ $(OPENROAD) flow/global_place.tcl,3_2_gplace)

# detailed placement and repair
$(BUILD)/place.stamp: $(BUILD)/3_2_gplace.odb flow/place.tcl flow/report_place.tcl flow/settings.tcl flow/wire_rc.tcl flow/vt_swap.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/3_3_place.odb: $(BUILD)/place.stamp
	$(call run,env ODB_IN=$(@D)/3_2_gplace.odb SDC_FILE=$(FUNC_SDC) REPORT=$(@D)/3_3_place.rpt ODB_OUT=$@ $(OPENROAD) flow/place.tcl,3_3_place)
	@$(OPENROAD) -db $@ scripts/vt_share.tcl 2>&1 | grep vt_share | tee -a $(@D)/3_3_place.rpt

# later stages
-include flow/cts.mk flow/route.mk flow/reports.mk
include flow/scan.mk eco/eco.mk

# own checks
check-floorplan: $(BUILD)/3_2_gplace.odb
	env ODB_IN=$< $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a database with a pin moved off its edge, and one
# with a key-store half off the north edge and the stream table out of the
# lower band
check-floorplan-case: $(BUILD)/3_2_gplace.odb
	env ODB_IN=$< ODB_OUT=$(BUILD)/moved_pin.odb $(OPENROAD) tests/cases/floorplan_moved_pin.tcl > $(BUILD)/moved_pin.move.log 2>&1
	! env ODB_IN=$(BUILD)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1
	grep 'FAIL pin iss_valid' $(BUILD)/moved_pin.log
	env ODB_IN=$< ODB_OUT=$(BUILD)/moved_macros.odb $(OPENROAD) tests/cases/floorplan_moved_macros.tcl > $(BUILD)/moved_macros.move.log 2>&1
	! env ODB_IN=$(BUILD)/moved_macros.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_macros.log 2>&1
	grep -q 'FAIL key-store macro .*u_bank0_high.u_macro stands 1[01]\.[0-9]* um below the north edge' $(BUILD)/moved_macros.log
	grep -q 'FAIL macro .*u_stream_table.u_macro ends above the lower band' $(BUILD)/moved_macros.log

# the derivative checks its own RTL list (RTL) in its own folder
# the floorplan must refuse a single bank that leaves rows under 14 um west
# of it (a bad input at KEY_BYTES = 64 only)
floorplan-case: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/floorplan_case/logs
	cp $< $(BUILD)/floorplan_case/1_synth.v
	! env BUILD_DIR=$(BUILD)/floorplan_case SDC_FILE=$(FUNC_SDC) KEY_BANK_OFFSET=5 $(OPENROAD) $(FLOORPLAN) > $(BUILD)/floorplan_case/logs/2_floorplan.log 2>&1
	grep -q 'FLW-0031.*leaves rows under 14 um' $(BUILD)/floorplan_case/logs/2_floorplan.log

xcheck:
	env XCHECK_OUT=$(if $(filter $(DESIGN),$(LEVEL)),build/xcheck,$(BUILD)/xcheck) scripts/xcheck.sh

xcheck-case:
	scripts/xcheck.sh --expect-fail tests/cases/xcheck_hresp_no_reset.patch

model-test:
	cd model && python3 -m unittest -q

# proofs of mutants that no bench run can catch
include formal/formal.mk

# Murphi models, outside CI
include model/model.mk model/merge.mk
model: model-ahb model-merge

# sign-off command
SIGNOFF := signoff run signoff/$(LEVEL).toml

# The outline goal is measured by the placement check, so CI judges it on
# the placed database.
bench: $(BUILD)/3_3_place.odb
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,placement,goals -D odb=$< --out build/signoff/bench

# the derivative cfc64: the same RTL at KEY_BYTES = 64 with one key-store
# bank, laid out and signed off as a level of its own in build/cfc64, with
# stepping B's constraints from the first run. The top stays cfc, and a
# generated copy of its source gives KEY_BYTES its value (design review, D3).
# Any target of the base is made for the derivative as TARGET-64, such as
# synth-64, place-64, final-64 or signoff-64.
BUILD_64  := build/$(DESIGN)64
DESIGN_64 := $(BUILD_64)/design
RTL_64    := $(filter-out rtl/cfc.sv,$(sort $(wildcard rtl/*.sv))) $(DESIGN_64)/cfc.sv
LEVEL_64   = LEVEL=$(DESIGN)64 BUILD=$(BUILD_64) KEY_BYTES=64 RTL="$(RTL_64)" THREADS=$(THREADS_64) \
  FUNC_SDC=constraints/func_b.sdc SHIFT_SDC=constraints/shift_b.sdc KEY_BANK_OFFSET=$(KEY_BANK_OFFSET_64) \
  OWN_CHECKS="$(OWN_CHECKS_64)" REPORT_SET="$(REPORT_SET_64)" BUILD_B=$(BUILD_64)/no_eco_level

# the bank's place on the north edge, chosen in doc/plan.rst
KEY_BANK_OFFSET_64 ?= 0
# A detailed route repeats only at its thread count, so each level keeps
# one: cfc was released at 8 threads, and cfc64 runs beside it at 7 on the
# 15 cores.
THREADS_64 ?= 7

$(DESIGN_64)/design.json $(DESIGN_64)/cfc.sv &: design.json rtl/cfc.sv scripts/key_bytes_design.py
	python3 scripts/key_bytes_design.py 64 $(DESIGN_64) --flow-sdc constraints/func_b.sdc

%-64: $(DESIGN_64)/design.json FORCE
	@$(MAKE) --no-print-directory $(LEVEL_64) $*

# the testbench at KEY_BYTES = 64, on the RTL
bench-64: $(DESIGN_64)/design.json
	signoff run signoff/$(DESIGN)64.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench64

early: $(BUILD)/3_2_gplace.odb
	$(SIGNOFF) --early $< --out build/signoff/early$(LEVEL:$(DESIGN)%=%)

# cfc64 runs its flow through global placement, the early sign-off and the
# floorplan check beside cfc's, in one make of its own so that no two makes
# share its build folder; bench-64 holds the lock check of both levels.
.PHONY: ci-layout
ci-layout: ci-flow early check-floorplan check-floorplan-case floorplan-case

ci: bench bench-64 model-test xcheck xcheck-case formal formal-case ci-flow early check-floorplan check-floorplan-case \
  ci-layout-64

# the whole sign-off of both steppings and of cfc64 from scratch, then the
# own checks
# Each level writes its verdict to a status file, so that every check runs
# even after a failure; only SIGNOFF PASS at every level with every own check
# passing ends without an error. The schedule (design review, derivative
# finding 2) is make -j3 signoff THREADS=8: the bases of cfc (8 threads, as
# released) and cfc64 (7 threads) side by side, then stepping B's ECO on
# cfc's base while cfc and cfc64 are signed off, with fewer threads than
# the flow. Whole-design detailed routes, the ECO's route passes and the
# sign-off runs take turns on one lock (MEMORY_LOCK).
.PHONY: signoff signoff-a release
SIGNOFF_THREADS ?= 6
OWN_CHECKS ?= scan-flush xcheck check-floorplan reports views views-check
# cfc64 has no ECO level, so the stepping B exposure report is left out, and
# its views follow with its hand-off
OWN_CHECKS_64 := scan-flush xcheck check-floorplan reports
REPORT_SET_64 := reports-utilization reports-vt-share reports-clock reports-paths

# The ECO's route passes took up to 36 GB on run 9 (eco/route.py), and a
# sign-off run about 10 GB more on this 48 GB machine, so the two take turns
# on one lock, with the detailed routes of the bases (flow/route.mk).
MEMORY_LOCK := build/.memory.lock

$(BUILD)/logs/signoff.status: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v FORCE
	@status=pass; \
	flock $(MEMORY_LOCK) $(SIGNOFF) -j $(SIGNOFF_THREADS) > $(BUILD)/logs/signoff.log 2>&1 || status=fail; \
	tail -1 $(BUILD)/logs/signoff.log | grep -q '^SIGNOFF PASS' || status=fail; \
	echo "signoff $(LEVEL): $$(tail -1 $(BUILD)/logs/signoff.log)"; \
	$(MAKE) --no-print-directory -j1 -k $(OWN_CHECKS) THREADS=$(SIGNOFF_THREADS) > $(BUILD)/logs/own_checks.log 2>&1 \
	  || status=fail; \
	if [ $$status = fail ]; then echo "$(LEVEL) not signed off, own checks in $(BUILD)/logs/own_checks.log"; fi; \
	echo $$status > $@

signoff-a: $(BUILD)/logs/signoff.status
	@grep -qx pass $<

# cfc64's verdict, made at its own level; make signoff-64 signs off cfc64
# alone, since stepping B is an ECO of cfc's base only
ifeq ($(LEVEL),$(DESIGN))
$(BUILD_64)/logs/signoff.status: $(DESIGN_64)/design.json FORCE
	@$(MAKE) --no-print-directory $(LEVEL_64) $@

STATUSES := $(BUILD)/logs/signoff.status $(BUILD_B)/logs/signoff.status $(BUILD_64)/logs/signoff.status
else
STATUSES := $(BUILD)/logs/signoff.status
endif

signoff: $(STATUSES)
	@status=0; for file in $(STATUSES); do grep -qx pass $$file || status=1; done; \
	if [ $$status = 0 ]; then \
	  echo "make signoff: signed off ($(STATUSES))"; \
	else \
	  echo "make signoff: not signed off ($$(for file in $(STATUSES); do echo -n "$$file $$(cat $$file) "; done))"; \
	  exit 1; \
	fi

# the release bars at both levels, side by side, after make signoff
release:
	@status=0; \
	$(SIGNOFF) --release -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN)_release > build/signoff_release_a.log 2>&1 & a=$$!; \
	signoff run signoff/$(DESIGN)_b.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN)_b_release > build/signoff_release_b.log 2>&1 & b=$$!; \
	wait $$a || status=1; wait $$b || status=1; \
	for log in build/signoff_release_a.log build/signoff_release_b.log; do \
	  echo "$$log: $$(tail -1 $$log)"; tail -1 $$log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) $(BUILD_B) $(BUILD_64)

FORCE:
