set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir build/drnea
set tile_dir build/drnea_tile
set out $top_dir/flat
file mkdir $out
set_thread_count $::env(NUM_CORES)

# setup at the slow corner, hold at the fast one, each in a session of its own
switch $corner {
  ss {set libs $::env(LIB_FILES); set check max; set name setup}
  ff {set libs $::env(FAST_LIB_FILES); set check min; set name hold}
  default {error "flat timing: corner $corner is neither ss nor ff"}
}

# cells and memories; the memories have one view, taken at both corners, and the tiles come in as
# their routed netlist, not their models
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match build/* $lef]} {
    read_lef $lef
  }
}
foreach lib $libs {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  if {![string match build/* $lib]} {
    read_liberty $lib
  }
}
read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design -hier drnea

set ::clock_tree_built 1
read_sdc constraints/drnea.$mode.sdc

# parasitics of the top, then of each tile under its instance
set tiles {}
for {set index 0} {$index < 12} {incr index} {
  if {[llength [get_cells -quiet u_tile_$index]] != 1} {
    error "flat timing: no instance u_tile_$index"
  }
  lappend tiles u_tile_$index
}
read_spef $top_dir/final.spef
foreach tile $tiles {
  read_spef -path $tile $tile_dir/final.spef
}

set report $out/${mode}_${corner}_$name.rpt
set summary $out/${mode}_${corner}_$name.txt
report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 > $report
puts "flat timing, $mode mode, $corner corner, $name"
report_worst_slack -$check -digits 1 > $summary
report_tns -$check -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -violators >> $summary

foreach file [list $report $summary] {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat timing: $file is missing or empty"
  }
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "flat timing: $report holds no path"
}
set handle [open $summary]
puts [read $handle]
close $handle
