# Splits the touched nets that read over the limit on the extracted wires
# of the last route pass: each takes a buffer halfway between its driver
# and its loads over the limit, so that each half carries about half the
# wire to them. The route
# stage routes both halves in one more pass (eco/route.py).
#
# Why: the detailed router, among the held wires, takes some long touched
# nets along M2 and M3 where the base ran them on M6, and routing such a
# net again came out no better (runs/9_stepping_b.rst, attempts k to n). A
# net's slew at its far load grows about with the square of its length on a
# given layer, so each half of a split net holds the limit on whichever
# layers the router takes.
#
# A session of its own on the last pass's database, with the parasitics
# that eco/slow_nets.tcl extracted from it in another session (extraction
# rewrites the wires' encoding, which the route stage reads).
# Environment: ODB_IN, SPEF_IN, SDC_FILE, LIMIT, SLOW (eco/slow_nets.tcl's list),
# TOUCHED_IN, TOUCHED_OUT, NETS_OUT, ODB_OUT.
source flow/settings.tcl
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
foreach file [list $::env(SPEF_IN) $::env(SLOW) $::env(TOUCHED_IN)] {
  if {![file readable $file]} {
    utl::error FLW 112 "cannot read $file"
  }
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_IN)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_list {file} {
  set names {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}
set touched {}
foreach name [read_list $::env(TOUCHED_IN)] {
  dict set touched $name 1
}

# the nets to split: touched nets over the limit with a cell as driver
# A held net keeps the base's wires, so it is not split here; one over the
# limit is left to the threshold stage and reported.
set split {}
foreach name [read_list $::env(SLOW)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 113 "net $name of $::env(SLOW) is not in $::env(ODB_IN)"
  }
  if {![dict exists $touched $name]} {
    utl::warn FLW 114 "net $name is over the limit but keeps the base's wires; it is not split"
    continue
  }
  if {[$net getFirstOutput] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    utl::warn FLW 115 "net $name has no cell driving it; it is not split"
    continue
  }
  lappend split $net
}

# a buffer halfway between the driver and the centre of the loads over the
# limit, driving those loads only; the loads under it stay on the driver.
# On the first try every load went to the buffer: net7052's driver had 13
# loads within 12 um and one clock gate's enable 50 um away, and its pins
# read up to 132.9 ps against 101.8 ps unsplit.
set limit $::env(LIMIT)
set buffer_master BUFx4f_ASAP7_75t_R
set count 0
set buffers {}
set new_nets {}
foreach net $split {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set sx 0
  set sy 0
  set loads {}
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend load_pins $pin
  }
  if {![llength $loads]} {
    utl::warn FLW 121 "net [$net getName] has no load over $limit ps; it is not split"
    continue
  }
  set n [expr {max(1, [llength $loads])}]
  set x [expr {($dx + $sx / double($n)) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / double($n)) / 2.0 / $dbu}]
  incr count
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    utl::error FLW 120 "net $name is not found by the timer"
  }
  # the command makes the names unique, so the buffer is taken by what it
  # returns
  set sta_buffer [insert_buffer -net $sta_net -load_pins $load_pins -buffer_cell $buffer_master -location [list $x $y] \
    -buffer_name split_buffer_$count -net_name split_net_$count]
  set buffer [expr {$sta_buffer eq "" ? "NULL" : [$block findInst [get_full_name $sta_buffer]]}]
  if {$buffer eq "NULL"} {
    utl::error FLW 116 "no buffer was inserted on $name"
  }
  lappend buffers $buffer
  foreach iterm [$buffer getITerms] {
    set half [$iterm getNet]
    if {$half ne "NULL" && [$half getSigType] eq "SIGNAL"} {
      if {[$half getWire] ne "NULL"} {
        odb::dbWire_destroy [$half getWire]
      }
      dict set touched [$half getName] 1
      lappend new_nets [$half getName]
    }
  }
  utl::info FLW 117 [format "%s split by %s at (%.1f, %.1f) um, driving %d of its loads: %s" $name [$buffer getName] $x $y \
    [llength $loads] [join $loads " "]]
}

# legalization of the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$count} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach buffer $buffers {
  lassign [$buffer getLocation] bx by
  utl::info FLW 118 [format "%s placed at (%.2f, %.2f) um" [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
}

set channel [open $::env(TOUCHED_OUT) w]
puts $channel "# nets touched by the ECO: the repair's, and both halves of each net split by eco/split.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
set channel [open $::env(NETS_OUT) w]
puts $channel "# both halves of each net split by eco/split.tcl, to route"
foreach name [lsort -unique $new_nets] {
  puts $channel $name
}
close $channel
utl::info FLW 119 "$count nets over the limit split, [llength [lsort -unique $new_nets]] nets to route"
write_db $::env(ODB_OUT)
