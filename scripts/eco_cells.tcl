# usage: env ODB_IN=6_final.odb OUT=cells.txt openroad -exit -no_init scripts/eco_cells.tcl
# Lists every placed instance for scripts/eco_budget.tcl: name, master,
# kind, location, orientation and area. Fill is left out.

proc fail {message} {
  puts stderr "eco_cells: $message"
  exit 1
}
foreach name {ODB_IN OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ODB_IN)]} {
  fail "cannot read $::env(ODB_IN)"
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(OUT).tmp w]
puts $out "database [file normalize $::env(ODB_IN)]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -regexp -- [$master getType] {
    {^CORE_SPACER$} {
      continue
    }
    {^CORE_WELLTAP$} {
      set kind tap
    }
    {^BLOCK} {
      set kind macro
    }
    default {
      set kind [expr {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] ? "register" : "cell"}]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %s %.3f %.3f %s %s %.5f" [$inst getName] $name $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
puts $out "end"
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
