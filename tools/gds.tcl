set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
read_db $build/final.odb

# the router's checker on the finished layout, fillers included
detailed_route -check_only -output_drc $build/final_drc.rpt

# stream out, with the platform's layer map and the kit's cell layouts read where they lie
write_gds -tech $::env(KLAYOUT_TECH_FILE) -cells $::env(GDS_FILES) $build/final.gds
