# port groups of each level, as the integration notes name them
set port_groups {
  drnea {
    in_stream  {in_valid in_data* out_ready}
    out_stream {in_ready out_valid out_data*}
    in_scan    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    out_scan   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    in_cfg     {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[8]}
    out_cfg    {cfg_ack cfg_rdata* scan_out[8]}
    in_reset   {rst_n}
  }
  drnea_tile {
    in_bcast   {bc_*}
    in_force   {fin_*}
    in_control {rst_n clk_en tile_id*}
    in_scan    {scan_in*}
    out_force  {fout_*}
    out_result {res_*}
    out_scan   {scan_out*}
  }
}

# worst path from or to some ports; one path a path group comes back, so the worst is picked among them
proc worst_path {side ports delay} {
  set path ""
  foreach candidate [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  return $path
}

# worst setup and hold slack of each group, one line a group and check: group check slack memory, where
# memory is worst if the worst path passes a memory macro, some if another timed path does, and no otherwise;
# then the same of each port, as port check slack. A group or port with no timed path has slack none.
proc write_port_slack {level file {memories {}}} {
  global port_groups
  set memory_pins [expr {[llength $memories] ? [get_pins -of_objects [get_cells $memories]] : {}}]
  set handle [open $file w]
  puts $handle "# group check slack memory"
  set lines {}
  dict for {group names} [dict get $port_groups $level] {
    set ports [get_ports $names]
    if {[llength $ports] == 0} {
      error "port groups: $group of $level matches no port"
    }
    set side [expr {[string match in_* $group] ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set path [worst_path $side $ports $delay]
      if {$path eq ""} {
        puts $handle "$group $check none -"
      } else {
        set through no
        foreach point [get_property $path points] {
          set pin [get_full_name [get_property $point pin]]
          if {[string range $pin 0 [string last / $pin]-1] in $memories} {
            set through worst
            break
          }
        }
        if {$through eq "no" && [llength $memory_pins]
            && [llength [find_timing_paths $side $ports -through $memory_pins -path_delay $delay]]} {
          set through some
        }
        puts $handle [format "%s %s %.1f %s" $group $check [get_property $path slack] $through]
      }
      foreach port $ports {
        set path [worst_path $side $port $delay]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        lappend lines "[get_name $port] $check $slack"
      }
    }
  }
  puts $handle "# port check slack"
  puts $handle [join $lines \n]
  close $handle
}
