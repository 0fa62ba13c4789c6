# libraries of both corners, a saved stage and the constraints with the tree built or not
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty -corner slow $lib
}
if {[info exists ::env(FAST_ADDITIONAL_LIBS)]} {
  foreach lib $::env(FAST_ADDITIONAL_LIBS) {
    read_liberty -corner fast $lib
  }
}
# STAGE_FILE reads a database from elsewhere, such as the routed level that a metal ECO starts from
if {[info exists ::env(STAGE_FILE)]} {
  read_db $::env(STAGE_FILE)
} else {
  read_db $build/$::env(STAGE_INPUT).odb
}

if {$::env(STAGE_INPUT) ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SYNTH_SDC_FILE)
# scan_en stays free in the layout, as in placement
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(SCAN_TCL)] && $::env(SCAN_TCL) ne ""} {
  source $::env(SCAN_TCL)
} else {
  source [file join [file dirname [info script]] scan.tcl]
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts "$label, $corner corner"
    report_checks -corner $corner -path_delay max -format end -group_path_count 1 -digits 1
    report_checks -corner $corner -path_delay min -format end -group_path_count 1 -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
