source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# libraries and netlist
foreach lib $ss_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc snap {value grid {mode round}} {
  return [expr "int(${mode}(double($value) / $grid)) * $grid"]
}

# netlist area
set cell_area 0
set macro_area 0
set flop_count 0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend rams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flop_count
    }
  }
}
# The macros are counted by unit below: one key-store bank at KEY_BYTES = 64
# (8 macros), two at 128 (11 macros).
if {[llength $rams] ni {8 11}} {
  utl::error FLW 21 "expected 8 or 11 macros, found [llength $rams]"
}

# Every DFFHQN becomes an SDFH at scan insertion, and placement repair adds
# about 8% of the cell area in buffers, so the outline is sized for both.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {[$scan_master getWidth] * [$scan_master getHeight] - [$flop_master getWidth] * [$flop_master getHeight]}]
set scan_allowance [expr {$flop_count * $scan_growth}]
set repair_allowance [expr {0.08 * $cell_area}]
set target_utilization 0.54
set core_target [expr {($cell_area + $scan_allowance + $repair_allowance + $macro_area) / $target_utilization}]

# outline
# Corners lie on a 2.16 um grid (40 sites, 8 rows, 45 M4 tracks), so that
# macros placed on it sit on the rows and on their pin tracks.
set grid [expr {round(2.16 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set margin $grid

# L core of a die of height h and margin m: 1.376 h^2 - 5.2 m h + 4 m^2
set a [expr {1.6 * (1 - 0.35 * 0.4)}]
set b [expr {-2.0 * $margin * 2.6}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [snap [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}] $grid]
set die_width [snap [expr {1.6 * $die_height}] $grid]
set notch_x [expr {$die_width - [snap [expr {0.35 * $die_width}] $grid]}]
set notch_y [expr {$die_height - [snap [expr {0.40 * $die_height}] $grid]}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]

set die_polygon {}
foreach {x y} [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
  lappend die_polygon [microns $x] [microns $y]
}
set core_polygon {}
foreach {x y} [list $core_left $core_bottom $core_right $core_bottom $core_right $inner_y $inner_x $inner_y $inner_x $core_top $core_left $core_top] {
  lappend core_polygon [microns $x] [microns $y]
}
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

# macro groups
# Macros on common address nets form the key-store banks and the FIFO.
set groups [dict create]
foreach inst $rams {
  set address {}
  foreach iterm [$inst getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      lappend address [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  dict lappend groups $address [$inst getName]
}
set key_banks {}
set fifo {}
set stream_table {}
set tree {}
foreach names [dict values $groups] {
  set names [lsort $names]
  set masters [lmap name $names {[[$block findInst $name] getMaster] getName}]
  switch -- [lsort $masters] {
    {fakeram7_256x32 fakeram_256x128 fakeram_256x128} {
      set parity [lindex $names [lsearch $masters fakeram7_256x32]]
      lappend key_banks [concat [lsearch -all -inline -not $names $parity] $parity]
    }
    {fakeram7_128x64 fakeram7_128x64} { set fifo $names }
    {fakeram7_128x64} { set stream_table [lindex $names 0] }
    {fakeram_32x46} { lappend tree [lindex $names 0] }
    default { utl::error FLW 22 "macros $names share an address and match no unit" }
  }
}
set key_banks [lsort $key_banks]
set tree [lsort $tree]
if {[llength $key_banks] ni {1 2} || [llength $fifo] != 2 || $stream_table eq "" || [llength $tree] != 2
    || [llength $rams] != 3 * [llength $key_banks] + 5} {
  utl::error FLW 23 "macro groups found: key store $key_banks, FIFO $fifo, stream table $stream_table, tree $tree"
}

# keep-outs
# A pin side keeps 1.08 um clear per 0.288 um of pin pitch. The key-store
# channel carries both halves' read data and their common controls on half
# of the M3, M5 and M7 tracks, since the write data comes over the macros.
set side_halo [snap [expr {1.08 * $dbu}] $site_width ceil]
foreach master $macros {
  set cell [$db findMaster $master]
  set pins 0
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  set halo [snap [expr {1.08 * 0.288 * $pins * $dbu * $dbu / [$cell getHeight]}] $site_width ceil]
  dict set pin_halo $master [expr {max($halo, $side_halo)}]
}

set store [$db findMaster fakeram_256x128]
set channel_nets 0
foreach mterm [$store getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [string match wd_in* [$mterm getName]]} continue
  incr channel_nets [expr {[$mterm getIoType] eq "OUTPUT" ? 2 : 1}]
}
set tracks_per_micron 0.0
foreach layer {M3 M5 M7} {
  set tracks_per_micron [expr {$tracks_per_micron + 0.5 * $dbu / [[[$db getTech] findLayer $layer] getPitch]}]
}
set store_channel [snap [expr {$channel_nets / $tracks_per_micron * $dbu}] $site_width ceil]
if {$store_channel > 14 * $dbu} {
  utl::error FLW 24 "key-store channel of [microns $store_channel] um is over 14 um"
}

# key store
# Bank halves face each other across their channel, and the parity column
# faces the key fetch at the pinch. Two banks fill the north edge of the west
# arm from its west end. A single bank (KEY_BYTES = 64) leaves room on that
# edge, and stands KEY_BANK_OFFSET um east of the arm's west end, chosen in
# doc/plan.rst from placement and global-route figures. An offset is 0, or
# leaves rows of at least 14 um west of the bank.
set store_y [expr {$core_top - [snap [$store getHeight] $row_height ceil]}]
set bank_offset 0
if {[llength $key_banks] == 1} {
  set bank_offset [snap [expr {$::env(KEY_BANK_OFFSET) * $dbu}] $grid]
  if {$bank_offset != 0 && $bank_offset < 14 * $dbu + 2 * $side_halo} {
    utl::error FLW 31 "a key bank [microns $bank_offset] um from the west edge leaves rows under 14 um beside it"
  }
}
set x [expr {$core_left + $bank_offset}]
set channels {}
foreach bank $key_banks {
  lassign $bank west east
  place_macro -macro_name $west -location [list [microns $x] [microns $store_y]] -orientation MY
  set x [expr {$x + [$store getWidth]}]
  set next [snap [expr {$x + $store_channel}] $site_width ceil]
  lappend channels [list $x [expr {$store_y - $side_halo}] $next $core_top]
  set x $next
  place_macro -macro_name $east -location [list [microns $x] [microns $store_y]] -orientation R0
  set x [snap [expr {$x + [$store getWidth]}] $site_width ceil]
}
# The lowest pin of a parity macro lies 48 nm above its edge, and a wire
# leaving it on M4 broke the 72 nm wide-metal spacing to the obstruction of
# the macro below (runs 4 and 5), so the pair is split by the rows' spare
# height above the banks.
set parity [$db findMaster fakeram7_256x32]
set parity_gap [expr {$core_top - $store_y - 2 * [$parity getHeight]}]
if {$parity_gap < 0.072 * $dbu} {
  utl::error FLW 29 "parity column leaves [microns $parity_gap] um between its macros"
}
set parity_y $store_y
foreach bank $key_banks {
  place_macro -macro_name [lindex $bank 2] -location [list [microns $x] [microns $parity_y]] -orientation MY
  set parity_y [expr {$parity_y + [$parity getHeight] + $parity_gap}]
}
set store_right [expr {$x + [$parity getWidth]}]

# stream table, tree and output FIFO
# One column from the pinch down to the south edge, kept 14 um of rows clear
# of the key store. Tree levels and FIFO halves stand back to back.
set table [$db findMaster fakeram7_128x64]
set node [$db findMaster fakeram_32x46]
set table_clearance [expr {$side_halo + 14 * $dbu + [dict get $pin_halo fakeram7_128x64]}]
set column_x [expr {max(($core_left + $core_right) / 2, $store_right + $table_clearance + [$table getWidth] / 2)}]
set column_x [snap $column_x $site_width ceil]

# the low half goes west, beside the pins of the low store-queue bits
lassign [lsort -decreasing $fifo] fifo_low fifo_high
set fifo_left [snap [expr {$column_x - [$table getWidth]}] $site_width floor]
place_macro -macro_name $fifo_low -location [list [microns $fifo_left] [microns $core_bottom]] -orientation R0
place_macro -macro_name $fifo_high -location [list [microns $column_x] [microns $core_bottom]] -orientation MY
set fifo_right [expr {$column_x + [$table getWidth]}]

lassign $tree level1 level2
set tree_y [snap [expr {($core_bottom + $inner_y - [$node getHeight]) / 2}] $grid]
place_macro -macro_name $level1 -location [list [microns [snap [expr {$column_x - [$node getWidth]}] $site_width floor]] [microns $tree_y]] -orientation R0
place_macro -macro_name $level2 -location [list [microns $column_x] [microns $tree_y]] -orientation MY

set table_y [snap [expr {($tree_y + [$node getHeight] + $inner_y - [$table getHeight]) / 2}] $grid]
set table_x [snap [expr {$column_x - [$table getWidth] / 2}] $site_width ceil]
place_macro -macro_name $stream_table -location [list [microns $table_x] [microns $table_y]] -orientation R0

# The column must fit the lower band with the halos of each pair of
# neighbours apart, and its top must stay at or under the band's top edge.
set column [list [expr {$core_bottom + [$table getHeight]}] $tree_y \
  [expr {$tree_y + [$node getHeight]}] $table_y \
  [expr {$table_y + [$table getHeight]}] $inner_y]
set column_gaps {}
foreach {top bottom} $column {
  lappend column_gaps [expr {$bottom - $top}]
}
foreach gap [lrange $column_gaps 0 1] name {"FIFO and tree" "tree and stream table"} {
  if {$gap < 2 * $side_halo} {
    utl::error FLW 30 "macro column: [microns $gap] um between $name, under two halos"
  }
}
if {[lindex $column_gaps 2] < 0} {
  utl::error FLW 30 "macro column: the stream table ends [microns [expr {-[lindex $column_gaps 2]}]] um above the lower band"
}

foreach inst $rams {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top ||
      ([$box xMax] > $inner_x && [$box yMax] > $inner_y)} {
    utl::error FLW 28 "macro [$inst getName] does not fit in the L core"
  }
}

# macro keep-outs
# The halo cuts the rows and a hard blockage over it holds global placement
# off. The database keeps a halo as a box, so it is symmetric in x.
foreach inst $rams {
  set halo [dict get $pin_halo [[$inst getMaster] getName]]
  $inst setHalo $halo $side_halo $halo $side_halo 0
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $side_halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $side_halo}]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [microns $side_halo] -halo_width_y [microns $side_halo]

# Rows under 14 um long are allowed only in the key-store channels.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14 * $dbu} continue
  set inside 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      set inside 1
    }
  }
  if {!$inside} {
    utl::error FLW 25 "row [$row getName] at ([microns [$box xMin]], [microns [$box yMin]]) is [microns [$box dx]] um long outside the key-store channels"
  }
}

# power grid
source [file dirname [info script]]/pdn.tcl

# pins
# Pins alternate between two layers and skip tracks under a supply strap of
# their layer, so that each can leave the edge on its own layer.
proc place_edge_pins {names edge from spacing} {
  global block notch_x notch_y
  set length 192
  switch $edge {
    west { set layers {M4 M6}; set fixed 0; set inward 1 }
    notch_west { set layers {M4 M6}; set fixed $notch_x; set inward -1 }
    south { set layers {M5 M7}; set fixed 0; set inward 1 }
    notch_south { set layers {M5 M7}; set fixed $notch_y; set inward -1 }
  }
  set next {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set clear [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set blocked {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
          if {[$tech_layer getDirection] eq "HORIZONTAL"} {
            lappend blocked [list [expr {[$wire yMin] - $clear}] [expr {[$wire yMax] + $clear}]]
          } else {
            lappend blocked [list [expr {[$wire xMin] - $clear}] [expr {[$wire xMax] + $clear}]]
          }
        }
      }
    }
    set free {}
    foreach track $tracks {
      if {$track < $from} continue
      set open 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend free $track
      }
    }
    dict set next $layer [list 0 $free [expr {$spacing * [lindex $tracks 1] - $spacing * [lindex $tracks 0]}] [$tech_layer getWidth]]
  }
  set last $from
  foreach name $names {
    set best ""
    foreach layer $layers {
      lassign [dict get $next $layer] index free pitch width
      set position [lindex $free $index]
      if {$best eq "" || $position < $best_position} {
        set best $layer
        set best_position $position
      }
    }
    lassign [dict get $next $best] index free pitch width
    set center [expr {$fixed + $inward * $length / 2}]
    if {$edge in {west notch_west}} {
      place_pin -pin_name $name -layer $best -location [list [microns $center] [microns $best_position]] -pin_size [list [microns $length] [microns $width]]
    } else {
      place_pin -pin_name $name -layer $best -location [list [microns $best_position] [microns $center]] -pin_size [list [microns $width] [microns $length]]
    }
    while {[lindex $free $index] < $best_position + $pitch} {
      incr index
    }
    dict set next $best [list $index $free $pitch $width]
    set last $best_position
  }
  return $last
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# L2 at the inner corner of the notch
set upper_lanes {}
set lower_lanes {}
for {set byte 0} {$byte < 64} {incr byte} {
  set lane {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend lane "l2_rsp_data\[$bit\]"
  }
  lappend lane "l2_rsp_par\[$byte\]"
  if {$byte < 32} {
    lappend upper_lanes {*}$lane
  } else {
    lappend lower_lanes {*}$lane
  }
}
place_edge_pins [concat l2_rsp_valid l2_rsp_ready [ports l2_rsp_tag*] $upper_lanes] notch_west [expr {$notch_y + $margin}] 2
place_edge_pins [concat $lower_lanes [ports l2_req_*]] notch_south [expr {$notch_x + $margin}] 2

# other groups on every fourth track
set pair_pitch [expr {4.0 / (1.0 / [[[$db getTech] findLayer M4] getPitch] + 1.0 / [[[$db getTech] findLayer M6] getPitch])}]

# issue port on the west edge under the key store
set names [ports iss_*]
place_edge_pins $names west [expr {round(($core_bottom + $store_y - [llength $names] * $pair_pitch) / 2)}] 4

# south edge, west to east: AHB, fabric clock, scan, nest clock, store queue
# on both sides of the FIFO
set x [place_edge_pins [ports ahb_*] south [expr {$core_left + 2 * $grid}] 4]
set x [place_edge_pins {clk_fab rst_fab_n} south [expr {$x + $grid}] 4]
set x [place_edge_pins [concat scan_en [ports scan_in*] [ports scan_out*]] south [expr {$x + $grid}] 4]
set west_queue [concat sq_valid sq_ready [lrange [ports sq_data*] 0 63] [lrange [ports sq_par*] 0 7]]
set east_queue [concat [lrange [ports sq_data*] 64 end] [lrange [ports sq_par*] 8 end]]
set fifo_halo [dict get $pin_halo fakeram7_128x64]
set queue_x [expr {round($fifo_left - $fifo_halo - [llength $west_queue] * $pair_pitch)}]
if {$x > $queue_x - 3 * $grid} {
  utl::error FLW 27 "south edge pins run into the store-queue pins at [microns $queue_x] um"
}
place_edge_pins {clk_nest rst_nest_n} south [expr {$queue_x - 2 * $grid}] 4
place_edge_pins $west_queue south $queue_x 4
place_edge_pins $east_queue south [expr {$fifo_right + $fifo_halo}] 4

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 26 "pin [$bterm getName] was not placed"
  }
}

# report
set die_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $inner_x) * ($core_top - $inner_y)}]
set tap_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set um2 [expr {double($dbu) * $dbu}]
set report [open $build_dir/2_floorplan.rpt w]
puts $report "outline"
puts $report [format "  die box             %8.3f x %8.3f um" [microns $die_width] [microns $die_height]]
puts $report [format "  notch               %8.3f x %8.3f um, from (%.3f, %.3f)" [microns [expr {$die_width - $notch_x}]] [microns [expr {$die_height - $notch_y}]] [microns $notch_x] [microns $notch_y]]
puts $report [format "  die area            %10.1f um2" [expr {$die_area / $um2}]]
puts $report [format "  core area           %10.1f um2 (L, margin %.3f um)" [expr {$core_area / $um2}] [microns $margin]]
puts $report "area"
puts $report [format "  standard cells      %10.1f um2 (%d flops)" [expr {$cell_area / $um2}] $flop_count]
puts $report [format "  scan allowance      %10.1f um2" [expr {$scan_allowance / $um2}]]
puts $report [format "  repair allowance    %10.1f um2" [expr {$repair_allowance / $um2}]]
puts $report [format "  macros              %10.1f um2" [expr {$macro_area / $um2}]]
puts $report [format "  taps                %10.1f um2" [expr {$tap_area / $um2}]]
puts $report [format "  utilization         %10.1f %% (cells, taps and macros)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "  sized utilization   %10.1f %% (with both allowances)" [expr {100.0 * ($cell_area + $scan_allowance + $repair_allowance + $macro_area) / $core_area}]]
puts $report "macros"
foreach inst $rams {
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  puts $report [format "  %-48s %-16s %8.3f %8.3f  %-2s  keep-out %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] \
    [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
}
puts $report [format "  key-store channel   %8.3f um" [microns $store_channel]]
puts $report [format "  key banks           %8d, offset %.3f um from the west edge, %.3f um to the inner corner" \
  [llength $key_banks] [microns $bank_offset] [microns [expr {$inner_x - $store_right}]]]
puts $report [format "  macro column        %8.3f um of lower band: gaps %.3f (FIFO to tree), %.3f (tree to table), %.3f (table to band top)" \
  [microns [expr {$inner_y - $core_bottom}]] {*}[lmap gap $column_gaps {microns $gap}]]
set edges [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set edge supply
    set position 0
  } elseif {[$box xMin] == 0} {
    set edge west
    set position [$box yMin]
  } elseif {[$box yMin] == 0} {
    set edge south
    set position [$box xMin]
  } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    set edge "notch west"
    set position [$box yMin]
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    set edge "notch south"
    set position [$box xMin]
  } else {
    set edge other
    set position 0
  }
  dict lappend edges $edge $position
}
puts $report "pins"
dict for {edge positions} $edges {
  set positions [lsort -integer $positions]
  if {$edge eq "supply"} {
    puts $report [format "  %-12s %4d  on the M9 straps" $edge [llength $positions]]
  } else {
    puts $report [format "  %-12s %4d  from %8.3f to %8.3f um" $edge [llength $positions] [microns [lindex $positions 0]] [microns [lindex $positions end]]]
  }
}
close $report

write_db $build_dir/2_floorplan.odb

# picture
# Qt needs its offscreen platform when no display is attached.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/2_floorplan.png
