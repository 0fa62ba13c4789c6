set top $::env(DESIGN_NAME)
set out_dir $::env(BUILD_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
# RVT is read first, so it sets the units and is the default flavour of every cell
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(MACRO_LIB_FILES)] ? $::env(MACRO_LIB_FILES) : {}}] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# flops stay plain and non-inverting so that scan swap and equivalence can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leakier twins priced up to hold the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# clock gates from register enables, where a level asks for them; registers behind a gate of the RTL keep
# their multiplexers rather than get a second gate
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(CLOCK_GATE_CELL)
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -not_behind_gates
}

# modules that keep their borders, so that no logic is merged into them
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# sources
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv

report_results
report_checks -path_count 5 -digits 1
report_estimate
report_cell_usage -flat
