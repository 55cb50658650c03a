DESIGN    := cfc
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
.PHONY: ci bench bench-64 early check-floorplan check-floorplan-case xcheck xcheck-case model model-test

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

# the key store at 64 bytes, counted only
synth-64:
	@$(MAKE) --no-print-directory synth BUILD=build/$(DESIGN)64 KEY_BYTES=64

# floorplan
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v $(FLOORPLAN) $(wildcard flow/pdn.tcl) flow/settings.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,env BUILD_DIR=$(@D) SDC_FILE=$(FUNC_SDC) $(OPENROAD) $(FLOORPLAN),2_floorplan)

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

# the check must reject a database with a pin moved off its edge
check-floorplan-case: $(BUILD)/3_2_gplace.odb
	env ODB_IN=$< ODB_OUT=$(BUILD)/moved_pin.odb $(OPENROAD) tests/cases/floorplan_moved_pin.tcl > $(BUILD)/moved_pin.move.log 2>&1
	! env ODB_IN=$(BUILD)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1
	grep 'FAIL pin iss_valid' $(BUILD)/moved_pin.log

xcheck:
	scripts/xcheck.sh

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
SIGNOFF := signoff run signoff/$(DESIGN).toml

# The outline goal is measured by the placement check, so CI judges it on
# the placed database.
bench: $(BUILD)/3_3_place.odb
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,placement,goals -D odb=$< --out build/signoff/bench

# the testbench at KEY_BYTES = 64, simulation only
BENCH_64 := build/$(DESIGN)64/bench

$(BENCH_64)/design.json: design.json rtl/cfc.sv scripts/key_bytes_design.py
	python3 scripts/key_bytes_design.py 64 $(BENCH_64)

bench-64: $(BENCH_64)/design.json
	$(SIGNOFF) -j $(THREADS) --only design,bench -D design=$< --out build/signoff/bench64

early: $(BUILD)/3_2_gplace.odb
	$(SIGNOFF) --early $< --out build/signoff/early

ci: bench bench-64 model-test xcheck xcheck-case formal formal-case ci-flow early check-floorplan check-floorplan-case

# the whole sign-off of both steppings from scratch, then the own checks
# Each level writes its verdict to a status file, so that every check runs
# even after a failure; only SIGNOFF PASS at both levels with every own check
# passing ends without an error. With make -j2 the base is signed off while
# the ECO of stepping B runs, so sign-off takes fewer threads than the flow;
# the ECO's route passes and the sign-off runs take turns (MEMORY_LOCK).
.PHONY: signoff signoff-a release
SIGNOFF_THREADS ?= 6

# The ECO's route passes took up to 36 GB on run 9 (eco/route.py), and a
# sign-off run about 10 GB more on this 48 GB machine, so the two take turns
# on one lock.
MEMORY_LOCK := build/.memory.lock

$(BUILD)/logs/signoff.status: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v FORCE
	@status=pass; \
	flock $(MEMORY_LOCK) $(SIGNOFF) -j $(SIGNOFF_THREADS) > $(BUILD)/logs/signoff.log 2>&1 || status=fail; \
	tail -1 $(BUILD)/logs/signoff.log | grep -q '^SIGNOFF PASS' || status=fail; \
	echo "signoff $(DESIGN): $$(tail -1 $(BUILD)/logs/signoff.log)"; \
	$(MAKE) --no-print-directory -j1 -k scan-flush xcheck check-floorplan reports views views-check THREADS=$(SIGNOFF_THREADS) > $(BUILD)/logs/own_checks.log 2>&1 \
	  || status=fail; \
	if [ $$status = fail ]; then echo "$(DESIGN) not signed off, own checks in $(BUILD)/logs/own_checks.log"; fi; \
	echo $$status > $@

signoff-a: $(BUILD)/logs/signoff.status
	@grep -qx pass $<

signoff: $(BUILD)/logs/signoff.status $(BUILD_B)/logs/signoff.status
	@if grep -qx pass $(BUILD)/logs/signoff.status && grep -qx pass $(BUILD_B)/logs/signoff.status; then \
	  echo "make signoff: $(DESIGN) and $(DESIGN)_b signed off"; \
	else \
	  echo "make signoff: not signed off ($(DESIGN) $$(cat $(BUILD)/logs/signoff.status), $(DESIGN)_b $$(cat $(BUILD_B)/logs/signoff.status))"; \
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
	rm -rf $(BUILD) $(BUILD_B) build/$(DESIGN)64

FORCE:
