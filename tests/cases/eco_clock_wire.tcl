# the first clock net's wire, by name, is replaced by a single M5 segment
# across its first pin, which the clock wiring check must report
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
set net [$block findNet [lindex [lsort $names] 0]]
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "changed the wire of [$net getName]"
write_db $::env(ODB_OUT)
