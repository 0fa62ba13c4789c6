set level $::env(DESIGN_NAME)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/drnea"}]
set tile_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/drnea_tile"}]
set level_dir [expr {$level eq "drnea" ? $top_dir : $tile_dir}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$level_dir/flat"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$level.$mode.sdc"}]

# netlists and parasitics of the level, and of the tile under the top
set inputs [list $tile_dir/final.v $tile_dir/final.spef]
if {$level eq "drnea"} {
  set inputs [list $top_dir/final.v $top_dir/final.spef {*}$inputs]
}
puts "flat timing: reads [join $inputs {, }]"
foreach file [concat $inputs $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat timing: $file is missing or empty"
  }
}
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
if {$level eq "drnea"} {
  read_verilog $top_dir/final.v
}
link_design -hier $level

# parasitics of the top, then of each tile under its instance; the tile alone has its own
proc read_parasitics {level} {
  global top_dir tile_dir
  if {$level eq "drnea"} {
    read_spef $top_dir/final.spef
    for {set index 0} {$index < 12} {incr index} {
      if {[llength [get_cells -quiet u_tile_$index]] != 1} {
        error "flat timing: no instance u_tile_$index"
      }
      read_spef -path u_tile_$index $tile_dir/final.spef
    }
  } else {
    read_spef $tile_dir/final.spef
  }
}

# As in sign-off, the parasitics come before the constraints, so that the port budgets' reference registers
# follow the extracted clock tree, and again after them, so that the SDC's loads are timed.
read_parasitics $level
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics $level

set report $out/${mode}_${corner}_$name.rpt
set summary $out/${mode}_${corner}_$name.txt
set limits $out/${mode}_${corner}_limits.txt
report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 > $report
report_worst_slack -$check -digits 1 > $summary
report_tns -$check -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -violators > $limits

foreach file [list $report $summary] {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat timing: $file is missing or empty"
  }
}
proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
if {![regexp {slack \((MET|VIOLATED)\)} [read_text $report]]} {
  error "flat timing: $report holds no path"
}

# The verdict: the worst slack of the mode's check at its corner is at least zero, and no pin breaks its
# slew or load limit. A summary that does not give a number is a failure, never a pass.
set text [read_text $summary]
if {![regexp -line {^worst slack (max|min) (-?[0-9]+\.[0-9]+)$} $text -> - worst]} {
  error "flat timing: no worst slack in $summary:\n$text"
}
if {![regexp -line {^tns (max|min) (-?[0-9]+\.[0-9]+)$} $text -> - tns]} {
  error "flat timing: no total negative slack in $summary:\n$text"
}
set violators [string trim [read_text $limits]]
set violator_pins [regexp -all -line {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $violators]
if {$violators ne "" && $violator_pins == 0} {
  error "flat timing: unparsed slew and load report $limits:\n$violators"
}
set failures {}
if {$worst < 0} {
  lappend failures "worst $name slack $worst ps is below zero (total $tns ps)"
}
if {$violator_pins > 0} {
  lappend failures "$violator_pins pins break their slew or load limit ($limits)"
}
puts "FIGURE flat_${mode}_${corner}_${name}_ps $worst"
puts "flat timing: $mode mode, $corner corner, worst $name slack $worst ps, total negative slack $tns ps,\
  slew and load violators $violator_pins"

# worst setup and hold at each port group, for the check of the hand-off views
source scripts/port_groups.tcl
set memories [lmap cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {get_full_name $cell}]
write_port_slack $level $out/${mode}_${corner}_ports.txt $memories

if {[llength $failures] > 0} {
  puts $violators
  error "FLAT TIMING FAIL: $level, $mode mode, $corner corner: [join $failures {; }]"
}
puts "flat timing: $level, $mode mode, $corner corner: met"
