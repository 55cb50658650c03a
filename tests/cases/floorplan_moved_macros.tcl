# a key-store half taken 10.8 um down from the north edge and the stream
# table lifted 10.8 um into the west arm, which the floorplan check must
# both report
read_db $::env(ODB_IN)
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *u_bank0_high.u_macro $name] || [string match *u_stream_table.u_macro $name]} {
    lassign [$inst getLocation] x y
    set step [expr {[string match *u_stream_table* $name] ? 10800 : -10800}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $step}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(ODB_OUT)
