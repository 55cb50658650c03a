read_db $::env(ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# threshold swaps of flow/eco_vt.tcl
# A flavour shares its twin's layout, so the wires and the router's patches
# stay as they are.
set channel [open $::env(SWAPS) r]
set swaps [split [string trim [read $channel]] "\n"]
close $channel
set count 0
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set twin [$db findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    utl::error FLW 74 "cannot give $name the master $master"
  }
  $inst swapMaster $twin
  incr count
}
utl::info FLW 75 "$count threshold swaps applied"

write_db $::env(ODB_OUT)
