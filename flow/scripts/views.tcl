set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# one corner a session, so that each view holds its own corner's delays
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_db $build/final.odb

# the constraints leave out the driving cells for a view, and the tree is built
set ::drnea_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC_FILE)
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
