# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_en and scan_mode are held low in normal operation, so the clock gates follow their own enables and the
# reset synchronizers drive both domains
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port groups
set clk_inputs [get_ports {in_valid in_data* out_ready}]
set clk_outputs [get_ports {in_ready out_valid out_data*}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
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

# stream ports
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 450 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 450 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# scan ports of the clk chains
# They carry nothing in this mode, and the first tile of a chain may lie 400 um from the west edge, so the chip
# drives and takes them from registers beside the macro with 100 ps outside.
set_input_delay {*}$clk_outside -max 100 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 100 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# register port
# cfg_rst_n is asynchronous, but it takes the port's budget so that its clear of the reset synchronizer and its
# forcing of cfg_ack are bounded (2000 ps outside at each end of the forcing leaves 970 ps inside). The
# other register port inputs are registered on cfg_clk first.
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# clock crossings
# The registered request crosses into clk through a two-flop synchronizer. Address, write flag and write data are
# captured on cfg_clk when the request rises and held until the host drops it, and the clk side loads them at
# least two clk edges after the synchronized request is seen. One clk period bounds these paths.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk] ;# asynchronous clocks, no hold relation

# clk and cfg_clk are asynchronous. The acknowledge level crosses into cfg_clk through a two-flop synchronizer,
# and the read data register on clk holds its value from before the level rises until the next request, while
# cfg_rdata loads it only on the synchronized level. One clk period bounds both.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk] ;# asynchronous clocks, no hold relation

# compute reset
# rst_n is asynchronous. Its assertion clears the reset synchronizer at once and its release is retimed by two
# flops, so a bound of one clk period on the assertion is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous pin, no hold relation

# in_ready and out_valid are ANDed with the compute reset synchronizer's output, which falls with rst_n through
# the synchronizer's asynchronous clear. Timing does not trace that clear arc, so the forcing is bounded by the
# recovery bound above up to the synchronizer and by the clk paths from it to the two ports.
