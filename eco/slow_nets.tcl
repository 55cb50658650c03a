# Nets with a pin over LIMIT ps at SS on the extracted wires of a routed
# database, one a line, for the ECO's next route pass (eco/route.py).
# A session of its own: extraction rewrites the wires' encoding, and the
# route pass checks each held wire's decoded length against the database's.
# Environment: ODB_IN, SDC_FILE, LIMIT, SPEF_OUT, OUT.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_OUT)
}
set_max_transition $::env(LIMIT) [current_design]
with_output_to_variable report {report_check_types -max_slew -violators}
set nets {}
set pins 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  incr pins
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL"} {
    dict set nets [$net getName] 1
  }
}
set out [open $::env(OUT) w]
puts $out "# nets with a pin over $::env(LIMIT) ps at SS on the extracted wires of $::env(ODB_IN)"
foreach name [dict keys $nets] {
  puts $out $name
}
close $out
utl::info FLW 111 "[dict size $nets] nets with $pins pins over $::env(LIMIT) ps at SS, listed in $::env(OUT)"
