# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_en opens every clock gate and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# port groups
set inputs [get_ports {rst_n clk_en tile_id* bc_* fin_* scan_in*}]
set outputs [get_ports {fout_* res_* scan_out*}]

# drivers and loads
# the timing-view session sets ::drnea_timing_view and leaves the driving cells out
if {!([info exists ::drnea_timing_view] && $::drnea_timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port budgets, the functional split of 60% outside and 40% inside, on the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 $outputs
set_output_delay {*}$outside -min 0 $outputs
