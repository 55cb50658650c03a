# Limits of the loaded constraints, for the stages that repair slews and
# hold on the routed database. One script serves cfc, whose constraints
# give stepping A's 150 ps and 5 ps, and cfc64, whose constraints give
# stepping B's 100 ps and 10 ps from the first run (design review,
# derivative finding 1). The constraints as the timer holds them are
# written out and read back, so that a limit set in a sourced file counts.
proc loaded_limits {} {
  set channel [file tempfile path loaded.sdc]
  close $channel
  write_sdc -no_timestamp $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  set transition ""
  set hold {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} {
      set transition $value
    } elseif {[regexp {^set_clock_uncertainty -hold ([0-9.]+) } $line -> value]} {
      lappend hold $value
    }
  }
  if {$transition eq "" || ![llength $hold]} {
    utl::error FLW 80 "the loaded constraints give no design max transition or no hold uncertainty"
  }
  set limits [dict create max_transition [expr {double($transition)}] hold_uncertainty [tcl::mathfunc::max {*}$hold]]
  utl::info FLW 81 "loaded limits: max transition [dict get $limits max_transition] ps, hold uncertainty [dict get $limits hold_uncertainty] ps"
  return $limits
}
