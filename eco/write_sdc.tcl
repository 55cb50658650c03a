source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $ss_libs {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
