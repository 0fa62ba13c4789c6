source [file join [file dirname [info script]] load_corners.tcl]

# global route
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route, repaired"
write_db $build/grouted.odb

# antennas
# The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing.
if {[check_antennas -report_file $build/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64
check_antennas -report_file $build/antenna.rpt

if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/routed.odb
