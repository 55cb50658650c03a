# usage: tclsh scripts/eco_budget.tcl BASE.txt ECO.txt
# Weighs an ECO's cell lists (scripts/eco_cells.tcl) against the base's:
# registers and macros keep master and place, and the hold buffers stay
# under 8% of the cell area. The added and moved share is reported here and
# judged by sign-off.
# Hold buffers are the repair's hold* cells. The limit is applied to all of
# them, the base's included, and the ECO's own share is reported beside it.

set area_budget [expr {[info exists env(AREA_BUDGET_PCT)] ? $env(AREA_BUDGET_PCT) : 8.0}]
set instance_budget 3.0

proc fail {message} {
  puts "eco_budget: FAIL $message"
  exit 1
}

proc read_cells {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^database \S+$} [lindex $lines 0]] || [lindex $lines end] ne "end"} {
    fail "$path: not a complete cell list"
  }
  set cells {}
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 8} {
      fail "$path: unparsed line: $line"
    }
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  return $cells
}

if {[llength $argv] != 2} {
  fail "usage: eco_budget.tcl BASE.txt ECO.txt"
}
lassign $argv base_path eco_path
set base [read_cells $base_path]
set eco [read_cells $eco_path]

set failures {}

# registers and macros
set frozen 0
dict for {name cell} $base {
  lassign $cell master kind x y orient
  if {$kind ni {register macro}} {
    continue
  }
  incr frozen
  if {![dict exists $eco $name]} {
    lappend failures "$kind $name removed"
    continue
  }
  lassign [dict get $eco $name] eco_master eco_kind eco_x eco_y eco_orient
  if {$eco_master ne $master} {
    lappend failures "$kind $name changed from $master to $eco_master"
  }
  if {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient} {
    lappend failures "$kind $name moved from ($x, $y) $orient to ($eco_x, $eco_y) $eco_orient"
  }
}
dict for {name cell} $eco {
  if {[lindex $cell 1] in {register macro} && ![dict exists $base $name]} {
    lappend failures "[lindex $cell 1] $name added"
  }
}
puts "registers and macros: $frozen in the base, [expr {[llength $failures] ? "[llength $failures] changed" : "all unchanged in master and place"}]"

# added, moved and resized cells
set placed 0
set cell_area 0.0
set added 0
set moved 0
set resized 0
set hold_buffers 0
set hold_area 0.0
set new_buffers 0
set new_area 0.0
dict for {name cell} $eco {
  lassign $cell master kind x y orient status area
  if {$kind ni {cell register}} {
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + $area}]
  set hold [string match hold* $name]
  if {$hold} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {![dict exists $base $name]} {
    incr added
    if {$hold} {
      incr new_buffers
      set new_area [expr {$new_area + $area}]
    }
    continue
  }
  lassign [dict get $base $name] base_master base_kind base_x base_y base_orient
  if {$base_x != $x || $base_y != $y || $base_orient ne $orient} {
    incr moved
  }
  if {$base_master ne $master} {
    incr resized
  }
}
set changed_pct [expr {100.0 * ($added + $moved) / $placed}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells: %d placed, %d added, %d moved, %d resized" $placed $added $moved $resized]
puts [format "added or moved: %d of %d (%.2f%%, limit %.1f%%, judged by sign-off)" \
  [expr {$added + $moved}] $placed $changed_pct $instance_budget]
puts [format "hold buffers: %d, %.2f of %.2f um2 of cells (%.2f%%, limit %.1f%%)" \
  $hold_buffers $hold_area $cell_area $hold_pct $area_budget]
puts [format "hold buffers added by the ECO: %d, %.2f um2 (%.2f%%)" \
  $new_buffers $new_area [expr {100.0 * $new_area / $cell_area}]]
if {$hold_pct >= $area_budget} {
  lappend failures "hold buffer area over budget"
}

foreach failure $failures {
  puts "eco_budget: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "eco_budget: PASS"
