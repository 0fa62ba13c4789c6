set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $build/placed.def

# a trial global route of the placement, judged by its overflow only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/placed_congestion.rpt
