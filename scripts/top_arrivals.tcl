# usage: scripts/top_arrivals.py runs this once for each corner
source [file join [file dirname [info script]] census_load.tcl]

# nearest clock gate of a clock net and the cells that drive the clock from the port down to it, back
# through buffers, inverters and gates
set behind [dict create]
proc tree_of {net} {
  global behind
  set name [get_full_name $net]
  if {[dict exists $behind $name]} {
    return [dict get $behind $name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength [get_ports -quiet -of_objects $net]]} {
    set result [list - {}]
  } elseif {[llength $drivers] != 1} {
    census_fail "clock net $name has [llength $drivers] drivers"
  } else {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      census_fail "clock net $name is driven by [get_full_name $cell] ($master)"
    }
    lassign [tree_of [get_nets -of_objects $input]] gate cells
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
    }
    set result [list $gate [concat $cells [list [get_full_name $cell]]]]
  }
  dict set behind $name $result
  return $result
}

set handle [open $out/top_arrivals_$corner.tsv w]
puts $handle [join {register clock late_ps early_ps gate gate_arrival_ps leaf tree} "\t"]
set count 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_tile_\d+/} $name]} {
      continue
    }
    lassign [tree_of [get_nets -of_objects $pin]] gate cells
    set leaf [expr {[llength $cells] ? [lindex $cells end] : "-"}]
    set gate_arrival -
    if {$gate ne "-"} {
      set gate_arrival [format %.2f [arrival_at [get_pins $gate/CLK] arrival_max_rise]]
    }
    puts $handle [join [list [get_full_name [get_cells -of_objects $pin]] [get_name $clock] \
      [format %.2f [arrival_at $pin arrival_max_rise]] [format %.2f [arrival_at $pin arrival_min_rise]] $gate $gate_arrival \
      $leaf [join $cells " "]] "\t"]
    incr count
  }
}
close $handle
if {$count == 0} {
  census_fail "no top register on any clock"
}
puts "CENSUS $count top registers at $corner"
puts "CENSUS done"
