.PHONY: reports reports-stepping-b reports-utilization reports-vt-share reports-clock reports-paths reports-case

# The reports read the routed database as it stands and never start the flow,
# so the inputs are checked here rather than named as prerequisites.
REPORTS    := $(BUILD)/reports
FINAL_ODB  ?= $(BUILD)/6_final.odb
FINAL_SPEF ?= $(BUILD)/6_final.spef
B_MODES    ?= func shift

define have_inputs
	@mkdir -p $(REPORTS)/logs
	@for file in $(1); do test -r $$file || { echo "reports: FAIL cannot read $$file"; exit 1; }; done
endef

REPORT_SET ?= reports-stepping-b reports-utilization reports-vt-share reports-clock reports-paths

reports: $(REPORT_SET)

# stepping B exposure, one session a mode
reports-stepping-b:
	$(call have_inputs,$(FINAL_ODB) $(FINAL_SPEF))
	@rm -f $(REPORTS)/stepping_b.rpt $(foreach mode,$(B_MODES),$(REPORTS)/stepping_b_$(mode).txt)
	@for mode in $(B_MODES); do \
	  sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	  env ODB_IN=$(FINAL_ODB) SPEF_IN=$(FINAL_SPEF) SDC_FILE=$$sdc OUT=$(REPORTS)/stepping_b_$$mode.txt \
	    $(OPENROAD) scripts/stepping_b.tcl > $(REPORTS)/logs/stepping_b_$$mode.log 2>&1 \
	    || { tail -5 $(REPORTS)/logs/stepping_b_$$mode.log; echo "stepping_b: FAIL mode $$mode did not run"; exit 1; }; \
	done
	tclsh scripts/stepping_b_budget.tcl $(foreach mode,$(B_MODES),$(REPORTS)/stepping_b_$(mode).txt) | tee $(REPORTS)/stepping_b.rpt

reports-utilization:
	$(call have_inputs,$(FINAL_ODB))
	env ODB_IN=$(FINAL_ODB) $(OPENROAD) scripts/utilization.tcl 2>&1 | grep -E '^(utilization|core|standard|taps|macros|free)' | tee $(REPORTS)/utilization.rpt
	@grep -q '^utilization: done' $(REPORTS)/utilization.rpt

reports-vt-share:
	$(call have_inputs,$(FINAL_ODB))
	$(OPENROAD) -db $(FINAL_ODB) scripts/vt_share.tcl 2>&1 | grep vt_share | tee $(REPORTS)/vt_share.rpt
	@grep -q '^vt_share .*limit' $(REPORTS)/vt_share.rpt

reports-clock:
	$(call have_inputs,$(FINAL_ODB) $(FINAL_SPEF))
	env ODB_IN=$(FINAL_ODB) SPEF_IN=$(FINAL_SPEF) SDC_FILE=$(FUNC_SDC) $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	  | grep -E '^(clock|macro branch|clock_report)' | tee $(REPORTS)/clock.rpt
	@grep -q '^clock_report: done' $(REPORTS)/clock.rpt

# the worst setup paths at SS, cell against wire delay, clocks and layers
reports-paths:
	$(call have_inputs,$(FINAL_ODB) $(FINAL_SPEF))
	env ODB_IN=$(FINAL_ODB) SPEF_IN=$(FINAL_SPEF) SDC_FILE=$(FUNC_SDC) COUNT=50 $(OPENROAD) scripts/path_report.tcl 2>&1 \
	  | grep '^path_report' | tee $(REPORTS)/paths.rpt
	@grep -q '^path_report: done' $(REPORTS)/paths.rpt

# every report must fail on a bad input
CASES := $(REPORTS)/cases

reports-case:
	@mkdir -p $(CASES)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports-stepping-b REPORTS=$(CASES)/budget INSTANCE_BUDGET_PCT=0.1 > $(CASES)/budget.log 2>&1
	grep -q 'stepping_b: FAIL instances touched over budget' $(CASES)/budget.log
	! tclsh scripts/stepping_b_budget.tcl tests/cases/stepping_b_no_hold_ff.txt > $(CASES)/section.log 2>&1
	grep -q 'stepping_b: FAIL .*no hold ff section' $(CASES)/section.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports-stepping-b REPORTS=$(CASES)/spef FINAL_SPEF=$(CASES)/missing.spef > $(CASES)/spef.log 2>&1
	grep -q 'reports: FAIL cannot read' $(CASES)/spef.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports-utilization REPORTS=$(CASES)/odb FINAL_ODB=$(CASES)/missing.odb > $(CASES)/odb.log 2>&1
	grep -q 'reports: FAIL cannot read' $(CASES)/odb.log
	! env ODB_IN=$(CASES)/missing.odb $(OPENROAD) scripts/utilization.tcl > $(CASES)/utilization.log 2>&1
	grep -q 'utilization: FAIL cannot read' $(CASES)/utilization.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports-vt-share REPORTS=$(CASES)/slvt SLVT_LIMIT=1 > $(CASES)/slvt.log 2>&1
	grep -q 'SLVT share over the limit' $(CASES)/slvt.log
	! env ODB_IN=$(FINAL_ODB) SPEF_IN=$(CASES)/missing.spef SDC_FILE=$(FUNC_SDC) $(OPENROAD) scripts/clock_report.tcl > $(CASES)/clock.log 2>&1
	grep -q 'clock_report: cannot read' $(CASES)/clock.log
	! env ODB_IN=$(FINAL_ODB) SPEF_IN=$(CASES)/missing.spef SDC_FILE=$(FUNC_SDC) $(OPENROAD) scripts/path_report.tcl > $(CASES)/paths.log 2>&1
	grep -q 'path_report: cannot read SPEF_IN' $(CASES)/paths.log
	@echo "reports-case: every report failed on its bad input"
