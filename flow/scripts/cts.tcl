source [file join [file dirname [info script]] load_corners.tcl]
estimate_parasitics -placement
report_corners "before the tree"

# clock tree
# The root gate, the ungated clk_en and rst_n registers and the gated branches form one tree.
# Skew is bounded, since the builder spends it on timing otherwise, and port registers must stay
# within 30 ps of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none {*}$::env(CTS_ARGS)

# the clk net of the two ungated registers and the root gate may be left without a buffer
set clk_net [get_nets -of_objects [get_ports clk]]
set clk_loads [get_pins -of_objects $clk_net -filter "direction == input"]
puts "clock port drives [llength $clk_loads] pins: [get_full_name $clk_loads]"

# constraints again with the tree built, for propagated latency and the port budgets
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_corners "after the tree"

# timing repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_corners "after repair"
report_design_area

if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/cts.odb
