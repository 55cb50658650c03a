source flow/settings.tcl

set stem [file rootname $::env(ODB_OUT)]

# libraries, slow and fast
# The clock gates' clock arc is conditioned on ENA or SE, and OpenSTA then
# leaves some gated registers untimed, which sign-off times. The sequential
# libraries are read from a run-time copy without that condition.
set liberty_dir ${stem}_liberty
file mkdir $liberty_dir
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib r]
      set text [read $channel]
      close $channel
      if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]} {
        utl::error FLW 87 "no clock gate condition found in $lib"
      }
      set lib $liberty_dir/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the base and constraints
# The port budgets follow the clock arrivals, so the SDC is read with the
# parasitics in place, and its loads are timed only after they are read
# again.
if {![file readable $::env(SPEF_IN)]} {
  utl::error FLW 80 "cannot read $::env(SPEF_IN)"
}
proc read_base_parasitics {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF_IN)
  }
}
read_base_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_base_parasitics
source flow/wire_rc.tcl
set_dont_use $dont_use
proc report_state {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}
report_state "base"


# frozen cells
# Flops, clock gates, macros and every cell on a clock net keep their
# master. The repairs cannot be told so without losing their buffering in
# front of flops, so any such cell that a repair resizes is put back.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    dict set frozen $inst $master
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set frozen $inst $master
      break
    }
  }
}
utl::info FLW 81 "[dict size $frozen] flops, clock gates, macros and clock cells kept"
proc restore_frozen {step} {
  global frozen
  set restored 0
  dict for {inst master} $frozen {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  if {$restored} {
    utl::warn FLW 88 "$restored frozen cells resized by the $step put back"
  }
}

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

# data slews, by driver size first
# Two targets. A net whose pins read over the selection target on the base's
# wires is repaired; every other net keeps its wires through the ECO, so
# its slews change only by the coupling of new wires beside it and by the
# slews at its driver's inputs. A net that the repair changes is routed
# again, and its new route is only estimated here, so it is repaired down
# to the lower slew target. Both are 90 ps (eco/eco.mk) until the touched
# nets' layers are mended: runs/9_stepping_b.rst, attempt j.
set select_target $::env(SELECT_TARGET)
set slew_target $::env(SLEW_TARGET)
set repaired {}
proc slew_nets {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition 100 [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets $net $sta_net
    }
  }
  return $nets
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
set faster {R L L SL}
# the nets to repair: over the selection target, or changed by the repair
# and over the slew target
proc selected_nets {} {
  global repaired select_target slew_target
  set nets [slew_nets $select_target]
  dict for {net sta_net} [slew_nets $slew_target] {
    if {[dict exists $repaired $net]} {
      dict set nets $net $sta_net
    }
  }
  return $nets
}
proc mark_repaired {inst} {
  global repaired
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set repaired [$iterm getNet] 1
    }
  }
}
proc size_drivers {} {
  global frozen faster
  set db [ord::get_db]
  set nets [dict keys [selected_nets]]
  set resized 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $frozen [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    # A faster flavour of the same size first: it keeps every pin, so the
    # net keeps the base's wires, and its slew stays as timed here. A
    # larger size moves the pins, and the net is routed again, on layers
    # that the estimate cannot foresee: on attempt m every pin over 100 ps
    # at sign-off was on a net whose buffer the repair had sized up (four
    # nets of 57 to 77 um, on M6 in the base, on M2 to M4 after the ECO).
    set next NULL
    if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
      set next [$db findMaster ${base}_ASAP7_75t_[dict get $faster $vt]]
    }
    if {$next eq "NULL"} {
      set next [next_size $master]
      if {$next ne "NULL"} {
        mark_repaired $inst
      }
    }
    if {$next ne "NULL"} {
      $inst swapMaster $next
      incr resized
    }
  }
  return [list [llength $nets] $resized]
}
for {set pass 0} {$pass < 8} {incr pass} {
  lassign [size_drivers] nets resized
  read_base_parasitics
  utl::info FLW 82 "data slews pass $pass: $nets nets over $select_target ps, or changed and over $slew_target ps, at SS; $resized drivers resized"
  if {!$resized} {
    break
  }
}
report_state "after driver sizing"

# slews that sizing cannot reach
# A net still to repair, driven by a flop, a macro, a port or a cell at its
# largest size, takes a buffer beside its driver. The buffer drives the old
# net, so that the base's parasitics of the long wire stay true, and the
# driver takes a new short net. A port keeps its net, so there the buffer
# goes behind the port instead.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
set slew_list [selected_nets]
dict for {net sta_net} $slew_list {
  incr buffers
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    insert_buffer -net $sta_net -buffer_cell [$buffer_master getName] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name slew_buffer_$buffers -net_name slew_net_$buffers
    mark_repaired [$block findInst slew_buffer_$buffers]
    continue
  }
  set box [$driver getBBox]
  set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$buffers]
  set short [odb::dbNet_create $block slew_net_$buffers]
  $short setSigType SIGNAL
  $driver disconnect
  $driver connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  mark_repaired $buffer
}
utl::info FLW 83 "$buffers nets buffered beside their drivers"

# The base's parasitics of a buffered net name its old driver, so read back
# they time the new buffer as if it drove no wire: on run 8 the worst load
# pin behind the buffers read 64.8 ps that way, and 117.8 ps on the placement
# estimate, whose wires the router follows. Run 7's routed ECO kept 133 pins
# over 100 ps on such nets. The buffers are therefore sized on the placement
# estimate, the next size up while a load pin is over the target.
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
set buffer_target $slew_target
for {set pass 0} {$pass < [llength $buffer_sizes]} {incr pass} {
  estimate_parasitics -placement
  set grown 0
  set worst 0
  for {set index 1} {$index <= $buffers} {incr index} {
    set buffer [$block findInst slew_buffer_$index]
    set slew 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin_slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set slew [expr {max($slew, $pin_slew)}]
    }
    set worst [expr {max($worst, $slew)}]
    set size [lsearch $buffer_sizes [regsub {_ASAP7_75t_.*$} [[$buffer getMaster] getName] {}]]
    if {$slew > $buffer_target && $size >= 0 && $size + 1 < [llength $buffer_sizes]} {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]_ASAP7_75t_R]
      incr grown
    }
  }
  utl::info FLW 91 [format "buffer sizing pass %d: worst load pin %.1f ps on the placement estimate, %d buffers one size up" \
    $pass $worst $grown]
  if {!$grown} {
    break
  }
}
read_base_parasitics
lassign [size_drivers] nets resized
utl::info FLW 82 "data slews after buffering: $nets nets over $select_target ps, or changed and over $slew_target ps, at SS; $resized drivers resized"
report_state "after the slew repair"
report_check_types -max_slew -violators

# hold with stepping B's uncertainty
# Shift paths need hold repair as well, so scan enable is left free here.
set hold_margin 5
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
set_case_analysis 0 [get_ports scan_en]
restore_frozen "hold repair"
report_state "after the hold repair"

# setup
# Buffer removal and cloning would change the base's logic beyond sizes and
# buffers, so only sizing and buffering moves are allowed.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -max_utilization 80 -max_iterations 100
  restore_frozen "setup repair"
  report_state "after the setup repair"
}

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells and nets touched
# A net is touched when its pins changed, or when a cell on it is new,
# moved or resized, since a new master has its pins elsewhere. A change of
# threshold flavour keeps every shape.
set touched {}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    set new_master [[$inst getMaster] getName]
    set same_shape [expr {[regsub {_ASAP7_75t_.*$} $master {}] eq [regsub {_ASAP7_75t_.*$} $new_master {}]}]
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } elseif {$same_shape} {
      continue
    }
    if {$master ne $new_master} {
      incr resized
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
utl::info FLW 84 "$added cells added, $moved moved, $resized of the rest resized; [dict size $touched] nets touched"

# clock nets over the slew target
# The ECO keeps every clock cell and every clock wire's rule, so a clock net
# over the slew target is only reported here; the base's clock stage keeps
# clock pins under it (flow/cts.tcl, long taps). A wide rule on such a net
# was tried on run 8 and left two M4 spacing markers after the reroute
# (runs/8_stepping_b.rst, attempt c).
set_max_transition $select_target [current_design]
with_output_to_variable report {report_check_types -max_slew -violators}
set_max_transition 100 [current_design]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    utl::warn FLW 92 "clock pin $name is over the $select_target ps target on [$net getName]; the ECO keeps clock cells and wires"
  }
}

# wires
# The touched nets lose their wires, and every other net keeps the base's.
# No incremental global route runs here: ending one takes the wires off
# every net it marked, which on run 9 were 1,582 nets, among them nets whose
# cells changed only their threshold flavour. The route stage routes the
# touched nets, globally and in detail, among the kept wires.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 89 "$destroyed touched nets lose their wires, the rest keep theirs"
set channel [open ${stem}.touched w]
puts $channel "# nets touched by the ECO's repair: pins changed, or a cell on them new, moved or resized"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
global_connect

write_db $::env(ODB_OUT)
