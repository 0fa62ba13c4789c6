set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
read_db $build/final.odb

# the router's checker on the finished layout, fillers included
detailed_route -check_only -output_drc $build/final_drc.rpt

# stream out, with the platform's layer map and the kit's cell layouts read where they lie
# macros whose kit has a view but no layout are named in GDS_ALLOW_EMPTY and stay empty cells
set options {}
if {[info exists ::env(GDS_ALLOW_EMPTY)] && $::env(GDS_ALLOW_EMPTY) ne ""} {
  lappend options -allow_empty $::env(GDS_ALLOW_EMPTY)
}
write_gds -tech $::env(KLAYOUT_TECH_FILE) -cells $::env(GDS_FILES) {*}$options $build/final.gds
