# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_en opens every clock gate and selects the scan inputs of the flops, and scan_mode makes the reset
# synchronizers pass rst_n and cfg_rst_n straight through, so that the tester drives the resets directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds rst_n high while it shifts. Through the bypass a low rst_n would reach every register's
# reset logic, which the scan inputs override, and cfg_ack on cfg_clk, a crossing that no one-period bound
# can meet after the tester's 4,500 ps.
set_case_analysis 1 [get_ports rst_n]

# port groups
# chains 0 to 7 shift on clk and chain 8 on cfg_clk. The tester drives cfg_rst_n in step with the shift clocks.
set clk_inputs [get_ports {rst_n in_valid in_data* out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {in_ready out_valid out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[8]}]

# drivers and loads
# the timing-view session sets ::drnea_timing_view and leaves the driving cells out
if {!([info exists ::drnea_timing_view] && $::drnea_timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the memory macros have a single typical view, so they get twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# ports, 45% of the shift period outside on clk and 40% on cfg_clk, as in functional mode
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 4500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# clock crossings
# The two shift clocks come from the tester with no fixed phase, and no chain crosses between them. The register
# port's request, address and data cross into clk and the acknowledge level and read data into cfg_clk, each held
# from the register that launches it until the synchronized handshake has passed. All keep the functional bound
# of 1000 ps.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk] ;# asynchronous clocks, no hold relation

# acknowledge and read data into cfg_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk] ;# asynchronous clocks, no hold relation
