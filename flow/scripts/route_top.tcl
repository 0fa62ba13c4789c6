source [file join [file dirname [info script]] load_corners.tcl]

source [file join [file dirname [info script]] upsize.tcl]

# global route, which stops on any overflow
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# clock branches that the global routes made early
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock_tree clk [tile_insertion_ps] BUFx8_ASAP7_75t_L 5
report_clock_skew
report_corners "global route, clock branches balanced"

# repair on global routes
# No repair_design here: on routed nets it buffers every net that passes over a tile or memory for
# sharper edges (75,559 buffers in one trial), which no limit asks for. The slew margin is left in
# the tree stage instead.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
source [file join [file dirname [info script]] shift_hold_top.tcl]
repair_shift_reset_hold
detailed_placement
global_route -end_incremental
# Extracted slews came out up to 7% above these estimates, so drivers are sized against 280 ps here
# in place of the library's 320 ps.
set_max_transition 280 [current_design]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  if {[llength [upsize_slew_drivers $build/slew_violators.rpt]] == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
report_clock_skew
report_corners "global route, repaired"
report_design_area
write_db $build/grouted.odb

# ROUTE_GLOBAL_ONLY ends the stage here, so that a placement or tree is judged before detailed routing
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit 0
}

# register file pins
# The register files' signal pins lie 0.024 um in front of the ends of their own M4 supply stripes. A via
# landed on such a pin reaches the stripe, so V3 and V4 are barred just around the pin edge and the
# router comes in on M4 from the west.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {V3 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $units / 10}] [$box yMin] \
      [expr {[$box xMin] + $units / 10}] [$box yMax]
  }
}

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64
check_antennas -report_file $build/antenna.rpt

if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/routed.odb
