source flow/settings.tcl

# libraries, slow and fast
# The port budgets count from the register nearest the mean clock arrival at
# both corners, as in the final stage, so the written reference pins match.
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_IN)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_IN)
}

# constraints of one mode, as read
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
