# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low in normal operation, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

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

# port budgets
# The top's broadcast issue register and force store output register launch in cycle t, and the tile's port
# registers capture in t + 1. The tile's fout and res registers launch in t + 5 and the top's force store and
# result unit capture them one cycle later. The top carries each of these across the die to or from twelve
# tiles, so it keeps 600 ps of the 1000 ps cycle and the tile 400 ps, less uncertainty. rst_n and clk_en come
# from registers in the top and are registered at the tile's edge, tile_id is tied in the top, and the scan
# ports join neighbouring tiles, so all take the same split.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
