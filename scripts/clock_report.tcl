set design $::env(DESIGN_NAME)
set top_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/drnea"}]
set tile_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/drnea_tile"}]
set out [expr {$design eq "drnea" ? $top_dir : $tile_dir}]/clock
set_thread_count $::env(NUM_CORES)

# Skew limit of the tile's tree behind its root gate, and the balance of the top's registers against
# the tiles' registers, in ps. The top's tree is built against the insertion delay in the tile's timing
# view, so a tile's insertion delay has no fixed range: each tile's registers must reach, on the mean,
# within the tree builder's skew target (CTS_ARGS -max_skew) of the top's registers.
set tile_skew_limit 25.0
if {![regexp -- {-max_skew\s+([0-9.]+)} $::env(CTS_ARGS) -> balance_limit]} {
  error "clock report: CTS_ARGS gives no -max_skew"
}
set root_gate u_gate_root.u_icg

# cells and memories at the slow corner; the tiles come in as their routed netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match build/* $lef]} {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  if {![string match build/* $lib]} {
    read_liberty $lib
  }
}
set inputs [list $tile_dir/final.v $tile_dir/final.spef]
if {$design eq "drnea"} {
  set inputs [list $top_dir/final.v $top_dir/final.spef {*}$inputs]
}
puts "clock report: reads [join $inputs {, }]"
foreach file $inputs {
  if {![file exists $file]} {
    error "clock report: $file is missing"
  }
}
file mkdir $out
read_verilog $tile_dir/final.v
set tiles {}
if {$design eq "drnea"} {
  read_verilog $top_dir/final.v
  link_design -hier drnea
  for {set index 0} {$index < 12} {incr index} {
    if {[llength [get_cells -quiet u_tile_$index]] != 1} {
      error "clock report: no instance u_tile_$index"
    }
    lappend tiles u_tile_$index
  }
} elseif {$design eq "drnea_tile"} {
  link_design drnea_tile
} else {
  error "clock report: unknown level $design"
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
if {$design eq "drnea"} {
  read_spef $top_dir/final.spef
  foreach tile $tiles {
    read_spef -path $tile $tile_dir/final.spef
  }
} else {
  read_spef $tile_dir/final.spef
}

# Whether a clock net lies behind a tile's root gate, found by walking its drivers back through
# buffers, inverters and lower gates; a net driven from a port or a tile's clk pin is ungated.
set behind_root [dict create]
proc behind_root_gate {net} {
  global behind_root root_gate
  set name [get_full_name $net]
  if {[dict exists $behind_root $name]} {
    return [dict get $behind_root $name]
  }
  set result 0
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      if {[string match *$root_gate [get_full_name $cell]]} {
        set result 1
      } else {
        set result [behind_root_gate [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set result [behind_root_gate [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]]
    } else {
      error "clock report: clock net $name is driven by [get_full_name $cell] ($master)"
    }
  }
  dict set behind_root $name $result
  return $result
}

proc arrival_at {pin {property arrival_max_rise}} {
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# A tile's clk pin is hierarchical and has no arrival of its own, so the first cell inputs behind
# it stand for it.
proc tile_clock_arrival {tile} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend arrivals [arrival_at $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock report: no cell behind $tile/clk"
  }
  tcl::mathfunc::min {*}$arrivals
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    error "clock report: an empty group of clock pins"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [lindex $sorted 0] $mean [lindex $sorted end]
}

proc figures {name values} {
  lassign [summary $values] count low mean high
  puts [format "FIGURE %s_count %d" $name $count]
  puts [format "FIGURE %s_min_ps %.1f" $name $low]
  puts [format "FIGURE %s_mean_ps %.1f" $name $mean]
  puts [format "FIGURE %s_max_ps %.1f" $name $high]
  puts [format "FIGURE %s_skew_ps %.1f" $name [expr {$high - $low}]]
  return [expr {$high - $low}]
}

# clock arrivals at the register clock pins of clk, by group
set groups [dict create]
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
if {[llength $clock_pins] == 0} {
  error "clock report: no register on clk"
}
set handle [open $out/arrivals.txt w]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set arrival [arrival_at $pin]
  set tile ""
  if {$design eq "drnea_tile"} {
    set tile tile
  } elseif {[regexp {^(u_tile_\d+)/} $name -> tile_name]} {
    set tile $tile_name
  }
  if {$tile eq ""} {
    set group top
  } elseif {[behind_root_gate [get_nets -of_objects $pin]]} {
    set group gated
  } else {
    set group first_level
  }
  dict lappend groups $group $arrival
  if {$tile ne "" && $group eq "gated"} {
    dict lappend groups "gated $tile" $arrival
  }
  puts $handle [format "%s %.1f %s" $name $arrival $group]
}
close $handle

set faults 0
puts "clock report, $design, func mode, slow corner, arrivals at register clock pins of clk"
if {$design eq "drnea"} {
  set top_skew [figures top_registers [dict get $groups top]]
  puts "clock report: the specification sets no skew limit at the top, so top_registers_skew is reported only"
  set tile_pins {}
  foreach tile $tiles {
    lappend tile_pins [tile_clock_arrival $tile]
  }
  figures tile_clock_pins $tile_pins
}
proc tile_limits {label values base judged} {
  global tile_skew_limit
  lassign [summary $values] count low mean high
  set faults 0
  if {$judged && $high - $low > $tile_skew_limit} {
    puts [format "clock report: %s skew %.1f ps behind the root gate, above %.1f ps" $label [expr {$high - $low}] $tile_skew_limit]
    incr faults
  }
  puts [format "FIGURE %s_insertion_min_ps %.1f" $label [expr {$low - $base}]]
  puts [format "FIGURE %s_insertion_mean_ps %.1f" $label [expr {$mean - $base}]]
  puts [format "FIGURE %s_insertion_max_ps %.1f" $label [expr {$high - $base}]]
  return $faults
}

set prefix [expr {$design eq "drnea" ? "tile_registers" : "registers"}]
figures ${prefix}_first_level [dict get $groups first_level]
figures ${prefix}_gated [dict get $groups gated]
if {$design eq "drnea_tile"} {
  incr faults [tile_limits tile [dict get $groups gated] 0.0 1]
} else {
  # Each placed tile's insertion delay, measured from the first cells behind its clk pin, must put its
  # registers' mean within the balance limit of the top registers' mean: the range below.
  lassign [summary [dict get $groups top]] count low top_mean high
  foreach tile $tiles {
    figures ${tile}_gated [dict get $groups "gated $tile"]
    set pin [tile_clock_arrival $tile]
    incr faults [tile_limits $tile [dict get $groups "gated $tile"] $pin 0]
    lassign [summary [dict get $groups "gated $tile"]] count low mean high
    set least [expr {$top_mean - $pin - $balance_limit}]
    set most [expr {$top_mean - $pin + $balance_limit}]
    puts [format "FIGURE %s_insertion_range_min_ps %.1f" $tile $least]
    puts [format "FIGURE %s_insertion_range_max_ps %.1f" $tile $most]
    if {$mean - $pin < $least || $mean - $pin > $most} {
      puts [format "clock report: %s mean insertion delay %.1f ps, outside %.1f to %.1f ps" $tile \
        [expr {$mean - $pin}] $least $most]
      incr faults
    }
  }
  lassign [summary [dict get $groups gated]] count low tile_mean high
  puts [format "FIGURE top_minus_tile_mean_arrival_ps %.1f" [expr {$top_mean - $tile_mean}]]
  set everything [concat [dict get $groups top] [dict get $groups gated]]
  figures all_balanced_registers $everything
}

# launch and capture arrivals on the paths that cross the tiles' ports, one path per endpoint
proc clock_pin_of {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  if {[llength $clock_pin] != 1} {
    error "clock report: no clock pin on [get_full_name $cell]"
  }
  return $clock_pin
}

proc crossing {label through check} {
  set ends [find_timing_paths -path_delay $check -through $through -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "clock report: no $check path $label"
  }

  # Every end point is taken from the paths before the next query, which can free them.
  set pairs {}
  foreach end $ends {
    lappend pairs [list [get_property $end startpoint] [get_property $end endpoint]]
  }

  # Both ends take the late arrival, so that their difference is the skew between the two
  # registers without the derates, which the timing reports already hold.
  set launches {}
  set captures {}
  set differences {}
  foreach pair $pairs {
    lassign $pair start finish
    if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $finish]]]} {
      continue
    }
    set launch [arrival_at [clock_pin_of $start]]
    set capture [arrival_at [clock_pin_of $finish]]
    lappend launches $launch
    lappend captures $capture
    lappend differences [expr {$capture - $launch}]
  }
  puts "paths $label ($check), one per endpoint, [llength $differences] of [llength $pairs] between registers"
  figures ${label}_${check}_launch $launches
  figures ${label}_${check}_capture $captures
  lassign [summary $differences] count low mean high
  puts [format "FIGURE %s_%s_capture_minus_launch_min_ps %.1f" $label $check $low]
  puts [format "FIGURE %s_%s_capture_minus_launch_mean_ps %.1f" $label $check $mean]
  puts [format "FIGURE %s_%s_capture_minus_launch_max_ps %.1f" $label $check $high]
}

if {$design eq "drnea"} {
  set inputs {}
  set outputs {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[regexp {/(clk|scan_[a-z]+)(\[\d+\])?$} [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  foreach check {max min} {
    crossing top_to_tile $inputs $check
    crossing tile_to_top $outputs $check
  }
}

report_clock_skew -setup -digits 1 > $out/skew_setup.rpt
report_clock_latency -digits 1 > $out/latency.rpt
if {$faults} {
  error "clock report: $faults limits of the clock trees exceeded"
}
puts "CLOCK REPORT PASS"
