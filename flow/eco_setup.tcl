source flow/settings.tcl

# libraries, slow and fast
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set stem [file rootname $::env(ODB_OUT)]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${stem}_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner ${stem}_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# placement and pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# clock slews
# The clock stage meets 80 ps at SS on its wire estimate, but routed clock
# wires reached 78 ps at TT (limit 60 ps, about 90 ps at SS) in run 4_route.
# The driver of any clock pin over 80 ps at SS takes the next size up.
set clock_slew_limit 80.0
set next_size {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set slew_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slew_pins [get_pins "[$inst getName]/clk"]
  }
}
set db [ord::get_db]
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers {}
  set over 0
  foreach pin $slew_pins {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      incr over
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [$driver getInst] 1
      }
    }
  }
  set resized 0
  dict for {inst unused} $drivers {
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]
        && [dict exists $next_size $size]} {
      $inst swapMaster [$db findMaster "[dict get $next_size $size]_ASAP7_75t_$vt"]
      incr resized
    }
  }
  utl::info FLW 73 "clock slews pass $pass: $over pins over $clock_slew_limit ps at SS, [dict size $drivers] drivers, $resized resized"
  if {!$resized} {
    break
  }
}

# repair on extracted parasitics
# In run 5 the first round's repair reached +0.03 ps on its estimate, and
# the routed result was -23.6 ps (23 endpoints) with 5 data pins at 155 to
# 164 ps. This round repairs setup to a 15 ps margin, the loss seen in the
# first round's reroute, and slews to 120 ps.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 80 -max_iterations 300
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 80 -max_iterations 100

# legalization of new and resized cells
# Every cell that the repair left alone is locked, so that only the new
# and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires
# The detailed router, given new guides, routes every net again over the
# wires already there, so all signal and clock wires are taken out and the
# whole design is routed again from the guides.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 70 "$changed nets changed their pins"
global_route -end_incremental
global_connect

# detailed routing
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc ${stem}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::warn FLW 71 "the ECO route ended with $violations violations, listed in ${stem}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 72 "some nets are not routed"
}

write_db $::env(ODB_OUT)
