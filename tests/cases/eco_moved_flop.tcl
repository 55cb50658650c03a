# the first scan flop of the tree's level 3 moved one site east, which the
# ECO check must report
read_db $::env(ODB_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(ODB_OUT)
