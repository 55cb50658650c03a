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
set block [ord::get_db_block]
set db [ord::get_db]
set stem [file rootname $::env(ODB_OUT)]
set touched {}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${stem}_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner ${stem}_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# faster thresholds on the failing paths
# The flavours of a cell share one layout apart from the implant layers, so
# a swap changes no pin and no wire, and the extracted parasitics stay valid.
# Each pass takes the data cells of the paths within the margin one flavour
# faster, RVT to LVT and LVT to SLVT while SLVT stays under its budget, and
# leaves alone any cell whose hold slack at FF is under the hold floor.
set setup_margin 5.0
set hold_floor 15.0
set slvt_budget 0.20
set faster {R L L SL}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $ends]} {
    break
  }
  # Path objects do not survive a timing update, so the pins are listed
  # before any slack is read.
  set outputs {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  set endpoints [llength $ends]
  unset ends
  set swaps {}
  foreach name [dict keys $outputs] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $swaps $inst] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
        || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $hold_floor} {
      continue
    }
    set next [dict get $faster $vt]
    if {$next eq "SL" && $slvt + 1 > $slvt_budget * $cells} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_$next]
    if {$twin ne "NULL"} {
      dict set swaps $inst $twin
      if {$next eq "SL"} {
        incr slvt
      }
    }
  }
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
    dict set touched [$inst getName] 1
  }
  # a swap drops the estimate of the cell's nets, so the unchanged wires are read again
  foreach corner {ss ff} {
    read_spef -corner $corner ${stem}_before.spef
  }
  utl::info FLW 70 [format "threshold pass %d: %d endpoints within %.0f ps, %d cells one flavour faster, SLVT %.1f%%" \
    $pass $endpoints $setup_margin [dict size $swaps] [expr {100.0 * $slvt / $cells}]]
  if {![dict size $swaps]} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# hold by slower thresholds
# The same swap the other way mends hold misses that the reroute of the
# repair leaves (-3.7 ps at FF in run 7): data cells of paths under the hold
# margin take one flavour slower, SLVT to LVT and LVT to RVT, where their
# setup slack keeps the setup floor. The final stage read hold 1 ps lower
# than this stage on run 7, so the margin is 5 ps.
set hold_margin 5.0
set setup_floor 25.0
set slower {SL L L R}
proc path_outputs {ends} {
  set outputs {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $outputs]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set endpoints [llength $ends]
  set outputs [path_outputs $ends]
  unset ends
  set swaps {}
  foreach name $outputs {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $swaps $inst] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
        || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_floor} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_[dict get $slower $vt]]
    if {$twin ne "NULL"} {
      dict set swaps $inst $twin
    }
  }
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
    dict set touched [$inst getName] 1
  }
  foreach corner {ss ff} {
    read_spef -corner $corner ${stem}_before.spef
  }
  utl::info FLW 71 [format "hold pass %d: %d endpoints within %.0f ps, %d cells one flavour slower" \
    $pass $endpoints $hold_margin [dict size $swaps]]
  if {![dict size $swaps]} {
    break
  }
}

# slews by a faster driver
# A stronger flavour of the same size drives its net faster and needs no new
# wire. Drivers of pins over the slew target at SS take it where hold
# allows: 5 ps under the limit of the loaded SDC (145 ps of cfc's 150, 95 ps
# of cfc64's 100), since no wire changes after this stage, unless the
# caller sets SLEW_TARGET and SLEW_LIMIT, as stepping B does. Flops,
# latches and clock gates keep their master, as in the passes above.
source flow/targets.tcl
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : [dict get [loaded_limits] max_transition]}]
set slew_target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : $slew_limit - 5}]
set_max_transition $slew_target [current_design]
with_output_to_variable report {report_check_types -max_slew -violators}
set_max_transition $slew_limit [current_design]
set swaps {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $inst] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
      || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    continue
  }
  set hold [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_min]
  if {$hold ne "" && $hold < $hold_floor} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_[dict get $faster $vt]]
  if {$twin ne "NULL"} {
    dict set swaps $inst $twin
  }
}
dict for {inst twin} $swaps {
  $inst swapMaster $twin
  dict set touched [$inst getName] 1
}
foreach corner {ss ff} {
  read_spef -corner $corner ${stem}_before.spef
}
utl::info FLW 72 "slews: [dict size $swaps] drivers of pins over $slew_target ps one flavour faster"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -violators

# swaps for the routed database
# Extraction dropped the router's patches from this session's database, so
# only the list of new masters is written, and flow/eco_vt_apply.tcl swaps
# them on the untouched routed database.
set channel [open $::env(SWAPS) w]
dict for {name flag} $touched {
  # a list, so that an escaped name such as a\[1\]_reg reads back as it is
  puts $channel [list $name [[[$block findInst $name] getMaster] getName]]
}
close $channel
utl::info FLW 73 "[dict size $touched] cells in the swap list"
