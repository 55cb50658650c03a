source flow/settings.tcl
read_db $::env(ODB_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL $message"
}

proc points {polygon} {
  set vector [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend result [$point getX] [$point getY]
  }
  return $result
}

# outline
# The die is an L of 6 corners: a 1.6:1 box without its northeast corner,
# 35% of the width by 40% of the height, each to within 2%.
set die [points [$block getDieAreaPolygon]]
if {[lrange $die 0 1] eq [lrange $die end-1 end]} {
  set die [lrange $die 0 end-2]
}
set die_box [$block getDieArea]
set die_width [$die_box dx]
set die_height [$die_box dy]
set notch_x ""
foreach {x y} $die {
  if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {[llength $die] != 12 || $notch_x eq "" || [lsearch -exact [lmap {x y} $die {list $x $y}] [list $notch_x [$die_box yMax]]] < 0} {
  fail "die is not an L notched at its northeast corner: $die"
  set notch_x [$die_box xMax]
  set notch_y [$die_box yMax]
}
set notch_width [expr {[$die_box xMax] - $notch_x}]
set notch_height [expr {[$die_box yMax] - $notch_y}]
foreach {name value planned} [list \
    "box aspect" [expr {double($die_width) / $die_height}] 1.6 \
    "notch width" [expr {double($notch_width) / $die_width}] 0.35 \
    "notch height" [expr {double($notch_height) / $die_height}] 0.40] {
  if {abs($value / $planned - 1) > 0.02} {
    fail [format "%s is %.3f, planned %.2f" $name $value $planned]
  }
}

# utilization
# The outline is sized for 54% with scan and placement repair allowed for.
# Macros take 33 of those points and cells about 21, so the band of 50% to
# 58% holds while the placed cells stay within a fifth of the area that the
# outline was sized for. Outside it the outline no longer fits the netlist.
set core 0.0
set corners [points [$block getCoreAreaPolygon]]
set count [expr {[llength $corners] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set core [expr {$core + double([lindex $corners [expr {2 * $i}]]) * [lindex $corners [expr {2 * $j + 1}]] \
    - double([lindex $corners [expr {2 * $j}]]) * [lindex $corners [expr {2 * $i + 1}]]}]
}
set core [expr {abs($core) / 2}]
set used 0.0
set cells {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend rams $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$core > 0 ? 100.0 * $used / $core : 0}]
if {$utilization < 50 || $utilization > 58} {
  fail [format "utilization over the L core is %.1f%%, outside 50%% to 58%%" $utilization]
}

# placement against the notch and the keep-outs
# Global placement leaves cells over blockages and macros until they are
# legalized, so a database from global placement is legalized here first,
# in memory only.
set row_box [[lindex [$block getRows] 0] getBBox]
foreach inst $cells {
  if {([[$inst getBBox] yMin] - [$row_box yMin]) % [$row_box dy] != 0} {
    puts "check_floorplan: legalizing the global placement in memory"
    detailed_placement
    break
  }
}

set keepouts {}
foreach inst $rams {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set halo [$inst getTransformedHalo]
  if {$halo eq "NULL" || [$halo xMin] + [$halo xMax] + [$halo yMin] + [$halo yMax] == 0} {
    fail "macro [$inst getName] has no keep-out"
    continue
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set in_notch {}
set in_keepout {}
set unplaced {}
foreach inst [concat $rams $cells] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend in_notch [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend in_keepout "[$inst getName] ($name)"
    }
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed, such as [lrange $unplaced 0 2]"
}
if {[llength $in_notch] > 0} {
  fail "[llength $in_notch] instances lie in the notch, such as [lrange $in_notch 0 2]"
}
if {[llength $in_keepout] > 0} {
  fail "[llength $in_keepout] cells lie in macro keep-outs, such as [lrange $in_keepout 0 2]"
}

# macro orientations
# Key-store halves face their shared channel, the parity macros face the
# pinch, the tree levels and FIFO halves stand back to back with their pins
# outwards, and the stream table faces west.
set planned {
  *u_bank?_high.u_macro MY
  *u_bank?_low.u_macro R0
  *u_bank?_parity.u_macro MY
  *u_level1.u_macro R0
  *u_level2.u_macro MY
  *u_fifo_low.u_macro R0
  *u_fifo_high.u_macro MY
  *u_stream_table.u_macro R0
}
foreach inst $rams {
  set name [string map {\\ {}} [$inst getName]]
  set orient ""
  foreach {pattern planned_orient} $planned {
    if {[string match $pattern $name]} {
      set orient $planned_orient
    }
  }
  if {$orient eq ""} {
    fail "macro $name has no planned orientation"
  } elseif {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], planned $orient"
  }
}

# macro places
# The key-store halves stand against the north edge of the west arm, within
# a row of it, and the stream table, tree and FIFO macros stand in the lower
# band, under the notch's floor less the core margin. One bank (KEY_BYTES =
# 64) or two are found by their masters.
set core_box [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set band_top [expr {$notch_y - ([$die_box yMax] - [$core_box yMax])}]
set arm_right [expr {$notch_x - ([$die_box xMax] - [$core_box xMax])}]
set halves 0
foreach inst $rams {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[string match *u_key_store* $name]} {
    if {[$box xMax] > $arm_right} {
      fail "key-store macro $name reaches past the west arm"
    }
    if {$master eq "fakeram_256x128"} {
      incr halves
      if {[$core_box yMax] - [$box yMax] >= $row_height} {
        fail "key-store macro $name stands [format %.3f [expr {double([$core_box yMax] - [$box yMax]) / $dbu}]] um below the north edge"
      }
    }
  } elseif {[$box yMax] > $band_top} {
    fail "macro $name ends above the lower band"
  }
}
if {$halves ni {2 4}} {
  fail "$halves key-store halves, expected one bank (2) or two (4)"
}

# pin edges
# L2 pins lie on the notch edges, in the half of each edge next to the inner
# corner, issue pins on the west edge, the rest on the south edge.
set planned_edges {l2_* notch iss_* west sq_* south ahb_* south scan_* south clk_* south rst_* south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach {pattern planned_edge} $planned_edges {
    if {[string match $pattern $name]} {
      set edge $planned_edge
      break
    }
  }
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  switch $edge {
    west { set ok [expr {[$box xMin] == [$die_box xMin]}] }
    south { set ok [expr {[$box yMin] == [$die_box yMin]}] }
    notch {
      set ok [expr {([$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= $notch_y + $notch_height / 2) ||
        ([$box yMax] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= $notch_x + $notch_width / 2)}]
    }
    default { set ok 0 }
  }
  if {!$ok} {
    fail [format "pin %s at (%.3f, %.3f) is not on its edge (%s)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {$edge eq "" ? "none planned" : $edge}]]
  }
}

# scan chains
# scan_in[i] reaches scan_out[i] through SI and QN of SDFH flops, across
# buffers and inverters. Chains 0 to 10 hold the nest clock's flops and chain
# 11 the fabric clock's, each at most 1,000 flops, and every SDFH is on one.
set chain_clocks {0 clk_nest 1 clk_nest 2 clk_nest 3 clk_nest 4 clk_nest 5 clk_nest 6 clk_nest 7 clk_nest 8 clk_nest 9 clk_nest 10 clk_nest 11 clk_fab}
set chain_limit 1000

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set next [$inst findITerm $input]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} {
        return ""
      }
      return [clock_port [$next getNet]]
    }
  }
  return ""
}

# the scan inputs and the port that a net reaches through buffers and inverters
proc scan_loads {net} {
  set inputs {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet]] more_inputs more_ports
          lappend inputs {*}$more_inputs
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $inputs $ports]
}

set on_chain [dict create]
dict for {index clock} $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_loads $net] inputs ports
    if {[llength $ports] > 0} {
      set end [lindex $ports 0]
      break
    }
    if {[llength $inputs] != 1} {
      break
    }
    set flop [lindex $inputs 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "chain $index runs into [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $index
    incr length
    set flop_clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "chain $index ($clock) holds [$flop getName] on '$flop_clock'"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] is not stitched to scan_out\[$index\] (stops after $length flops)"
  } elseif {$length == 0 || $length > $chain_limit} {
    fail "chain $index has $length flops, limit $chain_limit"
  }
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
}

# routing layers
# Signals and clocks route between M1 and M7, in the flow's settings and in
# the database, and no signal pin lies above M7.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  set low_layer [[ord::get_db_tech] findLayer $low]
  set high_layer [[ord::get_db_tech] findLayer $high]
  if {$low_layer eq "NULL" || $high_layer eq "NULL" || [$low_layer getRoutingLevel] < 1 || [$high_layer getRoutingLevel] > $top_level} {
    fail "$kind layers $range in the flow settings are outside M1 to M7"
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "the database routes up to routing level [$block getMaxRoutingLayer], above M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# macros: inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every instance's supply pins on a supply net, each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts [format "check_floorplan: passed (utilization %.1f%%, %d scan flops in %d chains)" $utilization [dict size $on_chain] [dict size $chain_clocks]]
