.PHONY: route eco final views views-check views-check-case pin-table

route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v

# global route
$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb flow/global_route.tcl flow/settings.tcl flow/wire_rc.tcl flow/vt_swap.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(call run,env ODB_IN=$(@D)/4_cts.odb SDC_FILE=$(FUNC_SDC) REPORT=$(@D)/5_1_grt.rpt ODB_OUT=$@ $(OPENROAD) flow/global_route.tcl,5_1_grt)

# detailed route
$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/settings.tcl FORCE
	$(call stamp,)

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	$(call run,env ODB_IN=$(@D)/5_1_grt.odb ODB_OUT=$@ $(OPENROAD) flow/detail_route.tcl,5_2_route)

# repair on the routed database, from extracted parasitics
$(BUILD)/eco.stamp: $(BUILD)/5_2_route.odb flow/eco.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.stamp
	$(call run,env ODB_IN=$(@D)/5_2_route.odb SDC_FILE=$(FUNC_SDC) ODB_OUT=$@ $(OPENROAD) flow/eco.tcl,5_3_eco)

# faster thresholds on what still fails, with no change to the wires
# The swaps are chosen on extracted parasitics and applied in a session of
# their own, since extraction drops the router's patches.
$(BUILD)/eco_vt.stamp: $(BUILD)/5_3_eco.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/5_4_vt.odb: $(BUILD)/eco_vt.stamp
	$(call run,env ODB_IN=$(@D)/5_3_eco.odb SDC_FILE=$(FUNC_SDC) ODB_OUT=$@ SWAPS=$(@D)/5_4_vt.swaps $(OPENROAD) flow/eco_vt.tcl,5_4_vt)
	$(call run,env ODB_IN=$(@D)/5_3_eco.odb ODB_OUT=$@ SWAPS=$(@D)/5_4_vt.swaps $(OPENROAD) flow/eco_vt_apply.tcl,5_4_vt_apply)

# fill, final checks, database, DEF and netlist
$(BUILD)/final.stamp: $(BUILD)/5_4_vt.odb flow/final.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/final.stamp
	$(call run,env ODB_IN=$(@D)/5_4_vt.odb SDC_FILE=$(FUNC_SDC) REPORT=$(@D)/6_final.rpt ODB_OUT=$(@D)/6_final.odb $(OPENROAD) flow/final.tcl,6_final)

# layout
$(BUILD)/gds.stamp: $(BUILD)/6_final.def flow/gds.py FORCE
	$(call stamp,)

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(call run,klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(@D)/6_final.def -rd out_file=$@,6_final_gds)

# hand-off views
# The views SDC is the functional one without port drivers, which the timing
# model would count into its arcs.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
SDC_func     := $(FUNC_SDC)
SDC_shift    := $(SHIFT_SDC)

$(VIEWS)/views.stamp: $(BUILD)/6_final.odb flow/views.tcl flow/views_sdc.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,$(FUNC_SDC) $(SHIFT_SDC))

$(VIEWS)/$(DESIGN)_views.sdc: $(VIEWS)/views.stamp
	sed '/^set_driving_cell /d' $(FUNC_SDC) > $@

# one session for each corner
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN)_views.sdc
	$(call run,env CORNER=$* VIEWS_DIR=$(@D) ODB_IN=$(BUILD)/6_final.odb VIEWS_SDC=$(VIEWS)/$(DESIGN)_views.sdc $(OPENROAD) flow/views.tcl,views_$*)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_tt.lib ;

# one session for each mode
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/views.stamp $(VIEWS)/$(DESIGN)_ss.spef
	$(call run,env ODB_IN=$(BUILD)/6_final.odb SPEF_IN=$(VIEWS)/$(DESIGN)_ss.spef SDC_FILE=$(SDC_$*) SDC_OUT=$@ $(OPENROAD) flow/views_sdc.tcl,views_sdc_$*)

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_views.sdc \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v

# The checks read the views as they stand and never start the flow, so a
# missing view fails them.
VIEWS_CHECK := python3 scripts/check_views.py --views $(VIEWS) --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds \
  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(SDC_$(mode)))

views-check:
	@mkdir -p $(VIEWS)
	$(VIEWS_CHECK) | tee $(VIEWS)/check.log

# every check must fail on its own bad input, and the pin table on a moved pin
views-check-case:
	@mkdir -p $(VIEWS)
	$(VIEWS_CHECK) --cases tests/cases/views_cases.txt --scratch $(VIEWS)/cases | tee $(VIEWS)/cases.log
	! python3 scripts/pin_table.py --lef $(VIEWS)/cases/lef_pin_layer/$(DESIGN).lef --def $(BUILD)/6_final.def \
	  --out $(VIEWS)/cases/pins.rst > $(VIEWS)/cases/pins.log 2>&1
	grep -q 'pin_table: FAIL pin iss_valid' $(VIEWS)/cases/pins.log

# ports by edge and layer for the integration notes
PIN_TABLE ?= doc/integration_pins.inc

pin-table:
	python3 scripts/pin_table.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/6_final.def --out $(PIN_TABLE)
