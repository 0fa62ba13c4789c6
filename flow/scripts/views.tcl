set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_def $build/placed.def

# the constraints leave out the driving cells for a view
set ::drnea_timing_view 1
read_sdc $::env(SYNTH_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
