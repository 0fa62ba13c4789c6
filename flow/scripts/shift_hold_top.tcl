# In shift mode the tester drives rst_n in step with the shift clock, so its paths into the reset
# synchronizers get a removal check there, while the functional constraints cut it. The check is
# set up here from the functional constraints, with the shift mode's input delay, and repaired.
proc repair_shift_reset_hold {} {
  set rst_n [get_ports rst_n]
  unset_path_exceptions -hold -from $rst_n
  set_input_delay {*}[at_mean_arrival clk] -min 0 $rst_n
  repair_timing -hold -hold_margin 10
  read_sdc $::env(SYNTH_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}
