set dir $::env(TIMING_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set_thread_count $::env(NUM_CORES)

# setup at the slow corner, hold at the fast one, each in a session of its own, with the tiles' views
switch $corner {
  ss {
    set libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
    set check max
  }
  ff {
    set libs [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
    set check min
  }
  default {
    error "eco timing: corner $corner is neither ss nor ff"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $dir/final.v
link_design $::env(DESIGN_NAME)

# parasitics before the constraints, so that port budgets follow the extracted tree, and again after them
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc
read_spef $dir/final.spef

set summary $dir/timing_${mode}_$corner.txt
report_worst_slack -$check -digits 1 > $summary
report_tns -$check -digits 1 >> $summary
report_checks -path_delay $check -format end -group_path_count 1 -digits 1 >> $summary

set handle [open $summary]
set text [read $handle]
close $handle
if {![regexp {worst slack (max|min) -?[0-9]} $text] || ![regexp {\((MET|VIOLATED)\)} $text]} {
  error "eco timing: $summary holds no slack"
}
puts "eco timing, $mode mode, $corner corner"
puts -nonewline $text

# touched nets: the worst check through each and the slowest edge at its pins, on the nets that TIMING_NETS
# lists (the ECO's touched.txt by default); a name missing from this netlist is marked absent
set nets_file [expr {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne "" ? $::env(TIMING_NETS) : "$dir/touched.txt"}]
if {[file exists $nets_file]} {
  set handle [open $nets_file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set report $dir/timing_${mode}_${corner}_nets.txt
  set handle [open $report w]
  puts $handle [format "%-28s %10s %10s %5s" net "slack $check" "slew max" pins]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts $handle [format "%-28s %10s" $name absent]
      continue
    }
    set path [find_timing_paths -through $net -path_delay $check -group_path_count 1]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    set pins [get_pins -quiet -of_objects $net]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $handle [format "%-28s %10s %10.1f %5d" $name $slack $slew [llength $pins]]
  }
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/timing_${mode}_${corner}_limits.txt
  set handle [open $dir/timing_${mode}_${corner}_limits.txt]
  set limits [string trim [read $handle]]
  close $handle
  puts "eco timing, touched nets of $nets_file"
  set handle [open $report]
  puts -nonewline [read $handle]
  close $handle
  puts "eco timing, slew, load and fanout violators: [expr {$limits eq "" ? "none" : "\n$limits"}]"
}
