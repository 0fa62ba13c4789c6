set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set_thread_count $::env(NUM_CORES)

# one corner and mode a session, so that each view holds its own corner's delays and its mode's arcs
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_db $build/final.odb

# the constraints leave out the driving cells for a view, and the tree is built
set ::drnea_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
read_spef $build/final.spef

write_timing_model -library_name $name $views/$name.lib
if {$mode eq "func" && $corner eq "ss"} {
  write_verilog $views/${design}_physical.v

  # an unchanged LEF keeps its date, since the top's placement depends on the tile's
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.new
  set same 0
  if {[file exists $views/$design.lef]} {
    set handles [list [open $views/$design.lef] [open $views/$design.lef.new]]
    set same [string equal [read [lindex $handles 0]] [read [lindex $handles 1]]]
    foreach handle $handles {
      close $handle
    }
  }
  if {$same} {
    file delete $views/$design.lef.new
  } else {
    file rename -force $views/$design.lef.new $views/$design.lef
  }
}

# ports bounded without clock latency
# write_timing_model drops a set_max_delay that has -to, and times such a port against the clock with the
# tree's latency taken off its check, which is optimistic under the chip's latency-free bound. Such a port
# has no input delay, so its paths start unclocked. A second model from ideal clocks gives its checks as the
# delay to the register plus the register's own check, and flow/scripts/view_arcs.py puts them into the view.
set bound {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    if {[get_property $path startpoint_clock] eq ""} {
      lappend bound [get_name $port]
      break
    }
  }
}
set side {}
if {[llength $bound]} {
  puts "views: checks from ideal clocks for $bound"
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $name $views/${name}_ideal.lib
  set side [list $views/${name}_ideal.lib {*}$bound]
}

# guard band
# At the top, whose model is written over the tiles' models, the chip-level check (r09) read hold at the clk
# scan inputs up to 1.5 ps and the shift mode's cfg_rst_n to cfg_ack arc up to 2.1 ps better than the flat run.
# Every check and late delay of the view grows by 3 ps, and every early delay shrinks by as much.
set guard_ps 3
exec python3 [file join [file dirname [info script]] view_arcs.py] $views/$name.lib $guard_ps {*}$side >@ stdout

# clock arrival at the register that the port budgets count from
# The budgets count from the mean arrival of each clock at the level's own registers, which the model cannot
# express, so the arrival at the reference register, less that at the clock port behind its driver, goes
# beside it for the chip's port constraints. The register is the one that the mode's written constraints name
# (chosen at SS), so that every corner's arrival goes with the same file. It is read where the register
# captures, early from a setup path and late from a hold path, as the port delays see it. The tree's delay
# follows the slew at the clock pin, so it is taken with the constraints' own clock drivers, read again for that,
# and the slew that they give at the pin goes beside it.
proc capture_time {report name} {
  set time ""
  foreach line [split $report \n] {
    if {[string first " ^ $name (" $line] >= 0} {
      set time [lindex $line [lsearch -exact $line ^]-1]
    }
  }
  if {$time eq ""} {
    error "views: no rising arrival at $name"
  }
  return $time
}

set ::drnea_timing_view 0
read_sdc constraints/$design.$mode.sdc
set arrivals [open $views/$name.arrival w]
puts $arrivals "# clock arrival in ps from the clock pin to the register nearest the mean, $mode mode, $corner corner, written by flow/scripts/views.tcl"
puts $arrivals "# clock early late reference slew (the rising slew in ps at the clock pin that the arrivals were taken with)"
set handle [open $views/$design.$mode.sdc]
set written [read $handle]
close $handle
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}"
  if {![regexp -- $pattern $written -> pin]} {
    error "views: $views/$design.$mode.sdc names no reference register for $clock"
  }
  set register [get_cells -of_objects [get_pins $pin]]
  set times {}
  foreach delay {max min} {
    with_output_to_variable report [list report_checks -to $register -path_delay $delay -format full_clock_expanded -digits 3]
    lappend times [expr {[capture_time $report $pin] - [capture_time $report $clock]}]
  }
  set slew [get_property [get_ports $clock] slew_max_rise]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    error "views: no slew at the clock pin $clock"
  }
  puts $arrivals [format "%s %.3f %.3f %s %.3f" $clock {*}$times $pin $slew]
}
close $arrivals
