source flow/settings.tcl

read_db $::env(ODB_IN)

# detailed routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set stem [file rootname $::env(ODB_OUT)]
detailed_route -output_drc ${stem}_drc.rpt -verbose 1

# checks
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::warn FLW 85 "the ECO route ended with $violations violations, listed in ${stem}_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 86 "some nets are not routed"
}
report_wire_length -detailed_route -summary

write_db $::env(ODB_OUT)
