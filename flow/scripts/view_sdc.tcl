set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_CORES)

# the sign-off constraints of one mode, with the helper's reference registers resolved on the extracted
# layout, so that the written file stands alone
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/final.spef

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -digits 3 $build/views/$design.$mode.sdc
