source flow/settings.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# libraries of this corner only
# With several corners loaded, every timing model would get the slow corner's
# clock-to-output, so each corner has a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _[string toupper $corner]_] $ss_libs] {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# parasitics
# The platform's extraction rules hold a single process corner, so every
# corner gets the same nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# constraints without the port drivers
# write_timing_model adds a port's driving cell to every arc from it, the
# clock ports' to every arc of the block, and the parent times its own
# drivers, so the views SDC has none.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# abstract
# It does not depend on the corner, so it is written with the typical one.
# The abstract blocks its whole bounding box, so its obstructions are cut
# back to the L to leave the notch free for the L2 controller.
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$box xMin] && [$point getX] < [$box xMax] && [$point getY] > [$box yMin] && [$point getY] < [$box yMax]} {
      set notch_x [expr {double([$point getX]) / $dbu}]
      set notch_y [expr {double([$point getY]) / $dbu}]
    }
  }
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set channel [open $views/$design.lef r]
  set abstract [read $channel]
  close $channel
  set obstructions [string first "\n  OBS" $abstract]
  set lower "RECT  0 0 $width $notch_y ;"
  set west "RECT  0 $notch_y $notch_x $height ;"
  regsub -all -line {RECT +0 0 [0-9.]+ [0-9.]+ ;$} [string range $abstract $obstructions end] "$lower\n     $west" tail
  set channel [open $views/$design.lef w]
  puts -nonewline $channel "[string range $abstract 0 [expr {$obstructions - 1}]]$tail"
  close $channel
}

# timing model
set library $views/${design}_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# supply pins
# The model lists the supply ports as plain inputs, so they become pg_pins
# on the library's nominal voltage.
set channel [open $library r]
set model [read $channel]
close $channel
regexp {nom_voltage +: ([0-9.]+);} $model -> voltage
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set type primary_power; set level $voltage }
    GROUND { set type primary_ground; set level 0 }
    default { continue }
  }
  append maps "  voltage_map ($name, $level);\n"
  set pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \{\n\[^\}\]*\}" $model $pin model]} {
    utl::error FLW 80 "supply pin $name not found in $library"
  }
}
regsub {(\n *nom_voltage +: [0-9.]+;\n)} $model "\\1$maps" model
set channel [open $library w]
puts -nonewline $channel $model
close $channel
