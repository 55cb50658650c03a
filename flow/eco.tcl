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
source flow/wire_rc.tcl
source flow/targets.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set stem [file rootname $::env(ODB_OUT)]
set limits [loaded_limits]
set slew_limit [dict get $limits max_transition]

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
# Tree buffers are judged too: in run 6b a macro buffer's input at the end of
# a 190 um tap net reached 191 ps at global route.
set slew_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend slew_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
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
  utl::info FLW 63 "clock slews pass $pass: $over pins over $clock_slew_limit ps at SS, [dict size $drivers] drivers, $resized resized"
  if {!$resized} {
    break
  }
}

# slews, by driver size first
# In run 5 a second round's slew repair put BUFx2 wire buffers on two
# critical nets, and each cost 56 to 60 ps once routed. Drivers of pins
# over the target at SS are therefore sized up first, and the buffering
# repair that follows leaves every net within 30 ps of failing setup alone.
# The limit is lowered in this session only, to list the pins over it.
# The target is 20 ps under the loaded limit: 130 ps on cfc (stepping A's
# 150), 80 ps on cfc64 (stepping B's 100). The whole design is routed again
# below from the same guides, and stepping B measured rises of 12 to 30 ps
# on a rerouted net and up to 17 ps on a neighbour (runs/9_stepping_b.rst);
# the threshold stage that follows needs no new wire and takes the drivers
# of pins still over 5 ps under the limit a flavour faster.
set slew_margin 20.0
set data_slew_limit [expr {$slew_limit - $slew_margin}]
set critical_slack 30.0
proc slew_pins {limit} {
  global slew_limit
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition $slew_limit [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
proc next_size {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(.+)$} [$master getName] -> stem strength fraction fast vt]} {
    return NULL
  }
  set db [ord::get_db]
  for {set next [expr {$strength + 1}]} {$next <= 16} {incr next} {
    foreach tail [list $fast {} f] {
      set candidate [$db findMaster "${stem}x${next}${tail}_ASAP7_75t_$vt"]
      if {$candidate ne "NULL" && [$candidate getWidth] <= 2 * [$master getWidth]} {
        return $candidate
      }
    }
  }
  return NULL
}
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach name [slew_pins $data_slew_limit] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set drivers [$driver getInst] 1
    }
  }
  set resized 0
  dict for {inst unused} $drivers {
    set next [next_size [$inst getMaster]]
    if {$next ne "NULL"} {
      $inst swapMaster $next
      incr resized
    }
  }
  utl::info FLW 64 "data slews pass $pass: [dict size $drivers] drivers of pins over $data_slew_limit ps at SS, $resized sized up"
  if {!$resized} {
    break
  }
}

global_route -start_incremental
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[get_property $pin slack_max] < $critical_slack} {
    lappend held [get_nets [$net getName]]
  }
}
utl::info FLW 65 "[llength $held] nets within $critical_slack ps of failing setup kept from buffering"
if {[llength $held]} {
  set_dont_touch $held
}
repair_design -slew_margin [expr {round(100 * $slew_margin / $slew_limit)}] -cap_margin 10
if {[llength $held]} {
  unset_dont_touch $held
}

# setup and hold on extracted parasitics
# The repair's estimate of the nets it changes was 24 ps better than their
# routed delay in run 5, so setup is repaired to a margin.
# Each setup move costs a full update of required times, about 3 s, so the
# setup repairs are bounded.
# Setup is repaired by sizing, threshold swaps and pin swaps only. Moves
# that add, remove or clone cells build their trees from the global routes,
# and in run 11 they stopped the stage at its first move (RSZ-0074, a route
# reaching 2 of a net's 3 pins).
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 -max_iterations 300 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
# Legalization and the reroute took up to 14 ps of hold from paths repaired
# to 10 ps in run 7, so hold is repaired to 15 ps, the base margin that
# stepping B needs as well: 20 ps over the hold limit of the SDC's 5 ps.
# Where the loaded SDC carries stepping B's 10 ps itself (cfc64), the margin
# is the same 20 ps over the limit, 10 ps beyond its uncertainty, and not
# cfc's 15 ps stacked on it.
set hold_margin [expr {20.0 - [dict get $limits hold_uncertainty]}]
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 -max_iterations 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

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
# Given new guides, the detailed router routes every net again over the
# wires already there (672,936 markers in a trial on run 5 that kept the
# wires of unchanged nets), so every signal and clock wire is taken out and
# the whole design is routed again from the guides.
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
utl::info FLW 60 "$changed nets changed their pins"
global_route -end_incremental
global_connect

# detailed routing
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc ${stem}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::warn FLW 61 "the ECO route ended with $violations violations, listed in ${stem}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 62 "some nets are not routed"
}

write_db $::env(ODB_OUT)
