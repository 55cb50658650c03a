source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_FILE)

source flow/wire_rc.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# mean clock arrival over pins, arrival_max_rise at SS or arrival_min_rise at FF
proc mean_arrival {iterms property} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# macros off the tree builder
# The builder would give the fakerams a macro tree of their own, so they are
# taken off now and get an early branch once the register trees stand.
set macro_clock_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    set macro_clock [$iterm getNet]
    $iterm disconnect
  } else {
    dict set register_pins $iterm 1
  }
}

# clock trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_suffix \
  -buf_list BUFx12_ASAP7_75t_$primary_suffix \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# long clock wires
# The builder left wires of over 100 um across the key-store macros, with
# 200 ps of slew at their leaves at SS.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# branches: the main tree of each clock and one under each clock gate
set delay_cell BUFx4_ASAP7_75t_$primary_suffix
set half_step 15.0
set gates {}
set branch_nets {}
foreach clock [all_clocks] {
  set clock_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  lappend branch_nets $clock_net
  foreach iterm [clock_sinks $clock_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gates $clock_net $inst
      lappend branch_nets [[$inst findITerm GCLK] getNet]
    }
  }
}

# early leaves
# Some leaves of a branch came out up to 40 ps ahead of the rest of it, the
# key-store write registers among them, which broke the fakerams' hold. A
# leaf whose registers are early against the mean of the branch gets a delay
# buffer in front, until none is.
set padded 1
for {set pass 0} {$padded && $pass < 8} {incr pass} {
  set padded 0
  foreach net $branch_nets {
    set registers {}
    set leaves {}
    foreach iterm [clock_sinks $net] {
      if {![dict exists $register_pins $iterm]} {
        continue
      }
      lappend registers $iterm
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend leaves [$driver getInst] $iterm
      }
    }
    set target [mean_arrival $registers arrival_max_rise]
    dict for {leaf iterms} $leaves {
      if {$target - [mean_arrival $iterms arrival_max_rise] <= $half_step} {
        continue
      }
      # a buffer that also drives the tree below keeps it, and only its registers are delayed
      set loads [get_pins "[$leaf getName]/A"]
      if {[llength [[[$leaf findITerm Y] getNet] getITerms]] > [llength $iterms] + 1} {
        set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      }
      lassign [$leaf getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr padded
    }
  }
  estimate_parasitics -placement
}

# clock gates
# The builder balances a clock gate on its own estimate of the tree below
# it, which left gated registers 20 ps early to 45 ps late at SS. Against
# the timed tree, a late gate moves up its driver chain a buffer at a time
# and an early one gets delay buffers, until its registers are within half a
# delay buffer of the main tree's.
proc balance_gates {gates register_pins delay_cell half_step pass} {
  dict for {clock_net clock_gates} $gates {
    set direct {}
    foreach iterm [clock_sinks $clock_net] {
      if {[dict exists $register_pins $iterm]} {
        lappend direct $iterm
      }
    }
    set target [mean_arrival $direct arrival_max_rise]
    foreach gate $clock_gates {
      set clock_pin [$gate findITerm CLK]
      set gated [lmap iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
        expr {[dict exists $register_pins $iterm] ? $iterm : [continue]}
      }]
      set late [expr {[mean_arrival $gated arrival_max_rise] - $target}]
      set moves 0
      while {$late > $half_step} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set driver [$driver getInst]
        set upstream [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        estimate_parasitics -placement
        set late [expr {[mean_arrival $gated arrival_max_rise] - $target}]
        incr moves
      }
      set pads 0
      lassign [$gate getLocation] x y
      while {$late < -$half_step} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$gate getName]/CLK"] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay -net_name clock_delay_net
        estimate_parasitics -placement
        set late [expr {[mean_arrival $gated arrival_max_rise] - $target}]
        incr pads
      }
      utl::info FLW 10 [format "%s pass %d: %d buffers up, %d delay buffers, %.1f ps from the main tree" \
        [$gate getName] $pass $moves $pads $late]
    }
  }
}
balance_gates $gates $register_pins $delay_cell $half_step 1

# tree buffers left without a load by the moves
proc remove_idle_buffers {block} {
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1} {
      utl::info FLW 11 "[$inst getName] removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics -placement
}
remove_idle_buffers $block

# macro branch
# The fakerams' 50 ps input hold is met by clocking them early rather than
# by buffers. Each macro gets a buffer at its clock pin, which takes 25 fF.
# The buffer walks down the clock tree from the port toward its macro, and
# stays at the last tap where every input of the macro keeps 5 ps of hold
# slack at FF under the 5 ps uncertainty, which is stepping B's 60 ps. A
# smaller buffer then clocks it later still while that holds, so that a
# macro with hold to spare keeps its setup.
set macro_hold_margin 5.0
# long taps
# In run 8 the walk left two key-store macros on a tap net driven next to
# the clock port, about 180 um from their buffers, whose far end read 124 ps
# at SS once routed: under the base's 150 ps, over stepping B's 100 ps, and
# the ECO keeps every clock cell. A macro buffer further than 60 um from its
# tap's driver gets a BUFx12 repeater halfway; while the macro's hold margin
# is broken, the repeater's input moves one tap up the tree.
set macro_tap_reach 60.0
set macro_repeaters {}
proc tap_repeater {buffer macro_x macro_y reach} {
  set tap [[$buffer findITerm A] getNet]
  set driver [$tap getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $macro_x) + abs($y - $macro_y) <= [ord::microns_to_dbu $reach]} {
    return ""
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$::primary_suffix -load_pins [get_pins "[$buffer getName]/A"] \
    -location [list [ord::dbu_to_microns [expr {($x + $macro_x) / 2}]] [ord::dbu_to_microns [expr {($y + $macro_y) / 2}]]] \
    -buffer_name macro_repeater -net_name macro_repeater_net
  return [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
}
set macro_buffers {}
set db [ord::get_db]
set slower_buffers {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4}
set registers {}
foreach pin [all_registers -clock_pins -clock [$macro_clock getName]] {
  if {[dict exists $register_pins [sta::sta_to_db_pin $pin]]} {
    lappend registers [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $macro_clock_pins {
  set name [[$iterm getInst] getName]
  set clock_pin [get_pins "$name/[[$iterm getMTerm] getName]"]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
      lappend inputs $pin
    }
  }
  $iterm connect $macro_clock
  estimate_parasitics -placement
  lassign [$iterm getAvgXY] found macro_x macro_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$primary_suffix -load_pins $clock_pin \
    -location [list [ord::dbu_to_microns $macro_x] [ord::dbu_to_microns $macro_y]] \
    -buffer_name macro_clock -net_name macro_clock_net
  estimate_parasitics -placement
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend macro_buffers $buffer

  set buffer_input [$buffer findITerm A]
  set tap $macro_clock
  while 1 {
    set next ""
    set nearest 1e12
    foreach load [$tap getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || $inst in $macro_buffers || $inst in $macro_repeaters
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    $buffer_input disconnect
    $buffer_input connect $next
    estimate_parasitics -placement
    if {[tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]] < $macro_hold_margin} {
      $buffer_input disconnect
      $buffer_input connect $tap
      estimate_parasitics -placement
      break
    }
    set tap $next
  }

  set repeater [tap_repeater $buffer $macro_x $macro_y $macro_tap_reach]
  set ups 0
  if {$repeater ne ""} {
    lappend macro_repeaters $repeater
    estimate_parasitics -placement
    set repeater_input [$repeater findITerm A]
    while {$ups < 4 && [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]] < $macro_hold_margin} {
      set driver [[$repeater_input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      $repeater_input disconnect
      $repeater_input connect $upstream
      estimate_parasitics -placement
      set tap $upstream
      incr ups
    }
    utl::info FLW 14 [format "%s: repeater %s from %s, %d taps up" $name [$repeater getName] [$tap getName] $ups]
  }

  foreach size $slower_buffers {
    set previous [$buffer getMaster]
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_$primary_suffix]
    estimate_parasitics -placement
    if {[tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]] < $macro_hold_margin} {
      $buffer swapMaster $previous
      estimate_parasitics -placement
      break
    }
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]

  # a macro with hold to spare behind the smallest buffer gets delay buffers in front of it
  for {set delays 0} {$delays < 6 && $worst > $macro_hold_margin + 15.0} {incr delays} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$buffer getName]/A"] \
      -location [list [ord::dbu_to_microns $macro_x] [ord::dbu_to_microns $macro_y]] \
      -buffer_name macro_delay -net_name macro_delay_net
    estimate_parasitics -placement
    set worst [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  }
  set offset [expr {[mean_arrival $registers arrival_min_rise] - [mean_arrival [list $iterm] arrival_min_rise]}]
  utl::info FLW 12 [format "%s from %s through %s and %d delay buffers, %.1f ps ahead of the registers at FF, hold slack %.1f ps" \
    $name [$tap getName] [[$buffer getMaster] getName] $delays $offset $worst]
}

# clock gates again
# The macro buffers hang long wires on the tree nets they tap, which in run
# 5 made the gates below three key-store taps 40 ps later than at the first
# pass (level-3 node gates 53 ps behind the main tree at SS), and the tree
# paths launched there were the worst of the design after routing.
balance_gates $gates $register_pins $delay_cell $half_step 2
remove_idle_buffers $block

# long gate taps
# A clock gate that the balancing moved up the tree, or a delay buffer, can
# hang at the far end of a long tap net. On cfc64's first run (run
# 10_cfc64) two key fetch gates and a delay buffer stood 117 to 119 um from
# the level-1 buffer that drove them and read 113 to 122 ps at SS once
# routed, over the 100 ps limit; the longest such tap under the limit was
# 87.6 um, and cfc's longest is 63.5 um. An input of a gate or delay buffer
# further than 100 um from its driver gets a BUFx12 repeater halfway.
set tap_reach 100.0
set far_taps {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
  } elseif {[string match clock_delay* [$inst getName]]} {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lassign [$inst getLocation] tap_x tap_y
  if {abs($x - $tap_x) + abs($y - $tap_y) > [ord::microns_to_dbu $tap_reach]} {
    lappend far_taps [list $inst [[$pin getMTerm] getName] $x $y $tap_x $tap_y]
  }
}
set tap_repeaters {}
foreach tap $far_taps {
  lassign $tap inst pin x y tap_x tap_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$primary_suffix -load_pins [get_pins "[$inst getName]/$pin"] \
    -location [list [ord::dbu_to_microns [expr {($x + $tap_x) / 2}]] [ord::dbu_to_microns [expr {($y + $tap_y) / 2}]]] \
    -buffer_name tap_repeater -net_name tap_repeater_net
  set repeater [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
  lappend tap_repeaters $repeater
  utl::info FLW 15 [format "%s/%s: repeater %s, %.1f um from its driver" [$inst getName] $pin [$repeater getName] \
    [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]]
}
if {[llength $tap_repeaters]} {
  estimate_parasitics -placement
}

# clock slews
# The clock slew limit is 60 ps at TT, about 90 ps at SS by the buffer
# tables (a BUFx4 into 20 fF gives 65 ps at SS and 44 ps at TT). In run
# 4_route nine register clock pins under one level-4 tree node reached 78 ps
# at TT. The driver of any clock pin over 80 ps at SS takes the next size up,
# until no pin is over or the driver is at its largest size. The inputs of
# the macro buffers and of the repeaters count as clock pins here.
set clock_slew_limit 80.0
set next_size {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set slew_pins [all_registers -clock_pins]
foreach iterm $macro_clock_pins {
  lappend slew_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach inst [concat $macro_buffers $macro_repeaters $tap_repeaters] {
  lappend slew_pins [get_pins "[$inst getName]/A"]
}
for {set pass 0} {$pass < 6} {incr pass} {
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
  utl::info FLW 13 "clock slews pass $pass: $over pins over $clock_slew_limit ps at SS, [dict size $drivers] drivers, $resized resized"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

# legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# the built tree before any repair, for trials of the repair alone
write_db [file rootname $::env(ODB_OUT)]_tree.odb

# constraints again, for port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# electrical repair
# Data nets are repaired to 100 ps of the 150 ps limit, for stepping B.
repair_design -slew_margin 33 -cap_margin 10

# setup repair at SS
# The placement estimate still reads the worst routed paths of run 5 about
# 30 ps fast, so the repair works to a margin that global routing takes
# back. Each move costs a full update of required times, about 3 s, and an
# unbounded repair took 100 min for 1,900 moves, so the repairs are bounded.
source flow/vt_swap.tcl
set setup_margin 20
lvt_on_critical [expr {$setup_margin + 20.0}] -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 75 -max_iterations 300

# hold repair at FF
# The margin is stepping B's 5 ps of extra hold uncertainty and 5 ps more.
# The functional constraints hold scan_en at 0, so the case is lifted here
# for the shift paths, whose hold is the same at any period. scan_en itself
# is constant in both modes, and its own paths are left out.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 75
set_case_analysis 0 [get_ports scan_en]

# setup and slews once more after the hold buffers
# Slews come last, because the setup repair takes out buffers that the slew
# repair put on long macro input nets.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 75 -max_iterations 100
repair_design -slew_margin 33 -cap_margin 10

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report
set report $::env(REPORT)
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end -digits 1 >> $report
}
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report

# supply pins of the cells added here
global_connect

write_db $::env(ODB_OUT)
