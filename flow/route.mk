.PHONY: route eco final views views-check views-check-case views-b views-check-b pin-table

route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v

# global route
$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb flow/global_route.tcl flow/settings.tcl flow/wire_rc.tcl flow/vt_swap.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(call run,env ODB_IN=$(@D)/4_cts.odb SDC_FILE=$(FUNC_SDC) REPORT=$(@D)/5_1_grt.rpt ODB_OUT=$@ $(OPENROAD) flow/global_route.tcl,5_1_grt)

# detailed route
# The whole-design routes here and in the repair below take their turn on
# the memory lock with stepping B's route passes and the sign-off runs.
$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/settings.tcl FORCE
	$(call stamp,)

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$(@D)/5_1_grt.odb ODB_OUT=$@ $(OPENROAD) flow/detail_route.tcl,5_2_route)

# repair on the routed database, from extracted parasitics
$(BUILD)/eco.stamp: $(BUILD)/5_2_route.odb flow/eco.tcl flow/settings.tcl flow/wire_rc.tcl $(FUNC_SDC) FORCE
	$(call stamp,)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.stamp
	$(call run,flock $(MEMORY_LOCK) env ODB_IN=$(@D)/5_2_route.odb SDC_FILE=$(FUNC_SDC) ODB_OUT=$@ $(OPENROAD) flow/eco.tcl,5_3_eco)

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
# model would count into its arcs. The rules are written once for a build
# folder and its constraints, and made for the base here and for stepping B
# in eco/eco.mk: $(1) is the folder, $(2) and $(3) the functional and shift
# SDC, $(4) the suffix of the targets.
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

define view_rules
$(1)/views/views.stamp: $(1)/6_final.odb flow/views.tcl flow/views_sdc.tcl flow/settings.tcl $(2) $(3) FORCE
	$$(call stamp,$(2) $(3))

# A project SDC that the mode's SDC sources is read in its place, so that
# no driver comes in through it.
$(1)/views/$(DESIGN)_views.sdc: $(1)/views/views.stamp
	awk '/^source constraints\//{while ((getline line < $$$$2) > 0) print line; next} {print}' $(2) \
	  | sed '/^set_driving_cell /d' > $$@

# one session for each corner
$(1)/views/$(DESIGN)_%.lib $(1)/views/$(DESIGN)_%.spef: $(1)/views/views.stamp $(1)/views/$(DESIGN)_views.sdc
	$$(call run,env CORNER=$$* VIEWS_DIR=$$(@D) ODB_IN=$(1)/6_final.odb VIEWS_SDC=$(1)/views/$(DESIGN)_views.sdc $$(OPENROAD) flow/views.tcl,views_$$*)

$(1)/views/$(DESIGN).lef: $(1)/views/$(DESIGN)_tt.lib ;

# one session for each mode
$(1)/views/$(DESIGN)_func.sdc: $(1)/views/views.stamp $(1)/views/$(DESIGN)_ss.spef
	$$(call run,env ODB_IN=$(1)/6_final.odb SPEF_IN=$(1)/views/$(DESIGN)_ss.spef SDC_FILE=$(2) SDC_OUT=$$@ $$(OPENROAD) flow/views_sdc.tcl,views_sdc_func)

$(1)/views/$(DESIGN)_shift.sdc: $(1)/views/views.stamp $(1)/views/$(DESIGN)_ss.spef
	$$(call run,env ODB_IN=$(1)/6_final.odb SPEF_IN=$(1)/views/$(DESIGN)_ss.spef SDC_FILE=$(3) SDC_OUT=$$@ $$(OPENROAD) flow/views_sdc.tcl,views_sdc_shift)

$(1)/views/$(DESIGN).v: $(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(DESIGN).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

views$(4): $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).lib $(1)/views/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)/views/$(DESIGN)_$(mode).sdc) $(1)/views/$(DESIGN)_views.sdc \
  $(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).gds $(1)/views/$(DESIGN).v

# The checks read the views as they stand and never start the flow, so a
# missing view fails them.
views-check$(4):
	@mkdir -p $(1)/views
	python3 scripts/check_views.py --views $(1)/views --def $(1)/6_final.def --gds $(1)/6_final.gds \
	  --sdc func=$(2) --sdc shift=$(3) | tee $(1)/views/check.log
endef

$(eval $(call view_rules,$(BUILD),$(FUNC_SDC),$(SHIFT_SDC),))

# every check must fail on its own bad input, and the pin table on a moved pin
VIEWS := $(BUILD)/views

views-check-case:
	@mkdir -p $(VIEWS)
	python3 scripts/check_views.py --views $(VIEWS) --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(if $(filter func,$(mode)),$(FUNC_SDC),$(SHIFT_SDC))) \
	  --cases tests/cases/views_cases.txt --scratch $(VIEWS)/cases | tee $(VIEWS)/cases.log
	! python3 scripts/pin_table.py --lef $(VIEWS)/cases/lef_pin_layer/$(DESIGN).lef --def $(BUILD)/6_final.def \
	  --out $(VIEWS)/cases/pins.rst > $(VIEWS)/cases/pins.log 2>&1
	grep -q 'pin_table: FAIL pin iss_valid' $(VIEWS)/cases/pins.log

# ports by edge and layer for the integration notes
PIN_TABLE ?= doc/integration_pins.inc

pin-table:
	python3 scripts/pin_table.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/6_final.def --out $(PIN_TABLE)
