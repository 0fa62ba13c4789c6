source [file join [file dirname [info script]] load_corners.tcl]

# Drivers of nets over the slew limit on their routes take the next size up of their own kind.
# Returns the number of cells resized.
proc upsize_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size suffix flavour]} {
      continue
    }
    foreach bigger {2 3 4 5 6 8 10 12 16} {
      if {$bigger <= $size} {
        continue
      }
      set candidates [get_lib_cells -quiet */${base}x$bigger*_ASAP7_75t_$flavour]
      if {[llength $candidates]} {
        replace_cell $cell [lindex $candidates 0]
        incr resized
        break
      }
    }
  }
  puts "slew: [dict size $drivers] drivers of nets over the limit, $resized resized"
  return $resized
}

# global route, which stops on any overflow
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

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
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  if {[upsize_slew_drivers $build/slew_violators.rpt] == 0} {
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

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64
check_antennas -report_file $build/antenna.rpt

if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/routed.odb
