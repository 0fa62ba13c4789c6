# setup slack at the enable pin of each clock gate of the RTL, at a saved stage of the top, both corners
source flow/scripts/load_corners.tcl
estimate_parasitics -placement
set patterns $::env(GATE_PATTERNS)
set out [open $::env(GATE_OUT) w]
puts $out "# written by scripts/gate_slack.tcl from $::env(BUILD_DIR)/$::env(STAGE_INPUT).odb: setup slack in ps at each clock gate's enable, both corners"
puts $out "gate\tenable_slack_ps"
set count 0
set worst ""
foreach pattern $patterns {
  set gates [get_cells -quiet -hierarchical $pattern]
  if {[llength $gates] == 0} {
    error "gate slack: no clock gate matches $pattern"
  }
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[llength $pin] != 1} {
      error "gate slack: [get_full_name $gate] has no enable pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "gate slack: no setup check at [get_full_name $pin]"
    }
    puts $out [format "%s\t%.1f" [get_full_name $gate] $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
}
close $out
puts [format "gate slack: %d gates, worst enable slack %.1f ps" $count $worst]
