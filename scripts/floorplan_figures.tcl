# Figures that decide a floorplan, on a placed database: the key store's
# write bus and read bus, the merge step's slack, and global-route
# congestion with pictures by layer. Reads ODB_IN and SDC_FILE and writes
# OUT (a report) and OUT's stem with _M2.png to _M5.png.
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $ss_libs {
  read_liberty $lib
}
if {![file readable $::env(ODB_IN)]} {
  puts "floorplan_figures: FAIL cannot read $::env(ODB_IN)"
  exit 1
}
read_db $::env(ODB_IN)
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT) w]
proc say {text} {
  global report
  puts $report $text
  puts "floorplan_figures: $text"
}

# half-perimeter wire length of a net, in um
proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
      set box [[$iterm getInst] getBBox]
      set xy [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend xs [lindex $xy 1]
    lappend ys [lindex $xy 2]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# key-store buses: nets on the write data and read data pins of its macros
set buses {write wd_in* read rd_out*}
foreach {bus pattern} $buses {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_key_store* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set total 0.0
  set longest 0.0
  dict for {name net} $nets {
    set length [hpwl $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  set count [dict size $nets]
  if {$count == 0} {
    puts "floorplan_figures: FAIL no $bus nets on the key store"
    exit 1
  }
  say [format "%s bus: %d nets, %.0f um in all, %.1f um mean, %.1f um longest (half perimeter)" \
    $bus $count $total [expr {$total / $count}] $longest]
}

# slack at SS on the placement estimate, overall and by unit of the endpoint
estimate_parasitics -placement
say "worst setup slack [format %.1f [sta::worst_slack_cmd max]] ps, total negative [format %.1f [sta::total_negative_slack_cmd max]] ps"
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set unit top
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
foreach unit [lsort [dict keys $worst]] {
  say [format "  worst setup slack into %-14s %7.1f ps" $unit [dict get $worst $unit]]
}

# global route with the flow's layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set stem [file rootname $::env(OUT)]
global_route -congestion_report_file ${stem}_congestion.rpt -allow_congestion -verbose
say "global route: see the log's congestion table"
set ::env(QT_QPA_PLATFORM) offscreen
foreach layer {M2 M3 M4 M5 M6} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    ${stem}_$layer.png
}
close $report
puts "floorplan_figures: done"
