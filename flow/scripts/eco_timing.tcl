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
