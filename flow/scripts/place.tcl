set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)

read_sdc $::env(SYNTH_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The layout leaves scan_en free, although the constraints hold it low, so that its port gets a
# buffer and the shift paths through SI are timed and get hold repair.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SCAN_TCL)] && $::env(SCAN_TCL) ne ""} {
  source $::env(SCAN_TCL)
} else {
  source [file join [file dirname [info script]] scan.tcl]
}

# floorplan, written before the scan swap for its starting utilization
source $::env(FLOORPLAN_TCL)
write_def $build/floorplan.def
scan_swap

# power grid
source $::env(PDN_TCL)

# global placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Spares go in after global placement, where the logic now lies, and ahead of scan stitching, so
# that their flops join the chains by location and the legaliser settles them with the rest.
set spares [expr {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""}]
if {$spares} {
  source [file join [file dirname [info script]] spares.tcl]
  spare_insert
}

# scan chains by location
scan_stitch

# first repair and legalisation
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
if {$spares} {
  spare_fix
}
check_placement -verbose
write_db $build/placed.odb
if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_def $build/placed.def

# reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/placed_paths.rpt
report_checks -path_delay max -digits 3

if {[info exists ::env(POST_PLACE_TCL)] && $::env(POST_PLACE_TCL) ne ""} {
  source $::env(POST_PLACE_TCL)
}
