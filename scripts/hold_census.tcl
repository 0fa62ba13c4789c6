# usage: scripts/hold_census.py runs this once for each corner, with CENSUS_ECO naming the buffers that the ECO added
source [file join [file dirname [info script]] census_load.tcl]

# the layout's view of the shift paths and of rst_n
# Layout and repair leave scan_en free, so that the paths into SI are timed in this mode, and the
# removal check of rst_n into the reset synchronizers is set up as flow/scripts/shift_hold_top.tcl does.
unset_case_analysis [get_ports scan_en]
set rst_n [get_ports rst_n]
unset_path_exceptions -hold -from $rst_n
set_input_delay {*}[at_mean_arrival clk] -min 0 $rst_n

set eco_names {}
if {![file isfile $::env(CENSUS_ECO)]} {
  census_fail "$::env(CENSUS_ECO) is missing"
}
set handle [open $::env(CENSUS_ECO)]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    dict set eco_names $line 1
  }
}
close $handle

proc pin_kind {pin} {
  if {[get_property $pin is_hierarchical]} {
    return tile
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $ref]} {
    return memory
  }
  if {[regexp {^(SDF|DFF)} $ref]} {
    switch -glob $name {
      D {return D}
      SI {return SI}
      SE {return SE}
      RESETN - SETN {return reset}
      default {return "register_$name"}
    }
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return logic
}

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]
}

# sinks of a net, forward through buffers; with cone set, through all combinational cells as well
proc sinks_of {net cone} {
  set kinds [dict create]
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          dict incr kinds port
        }
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
          dict incr kinds tile
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
          lappend next [output_net $cell]
          continue
        }
        set kind [pin_kind $pin]
        if {$cone && $kind eq "logic"} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } else {
          dict incr kinds $kind
        }
      }
    }
    set frontier $next
  }
  return $kinds
}

# start of the chain, back through buffers
proc source_of {cell} {
  while 1 {
    set net [input_net $cell]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [list port [get_full_name $ports]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      census_fail "net [get_full_name $net] before [get_full_name $cell] has [llength $driver] drivers"
    }
    if {[get_property $driver is_hierarchical]} {
      return [list tile [get_full_name $driver]]
    }
    set driver_cell [get_cells -of_objects $driver]
    if {[is_buffer $driver_cell]} {
      set cell $driver_cell
      continue
    }
    set ref [get_property $driver_cell ref_name]
    if {[regexp {^(SDF|DFF)} $ref]} {
      return [list register [get_full_name $driver]]
    }
    if {[string match fake* $ref]} {
      return [list memory [get_full_name $driver]]
    }
    return [list logic [get_full_name $driver]]
  }
}

# Each buffer's class is the first of these kinds among its sinks, or its source for a port. A chain
# that reaches only logic is followed through the logic to its registers, memories and ports.
set precedence {memory port tile SI D reset SE gate}
proc sink_class {kinds source_kind} {
  global precedence
  foreach kind $precedence {
    if {$kind eq "port" && $source_kind eq "port"} {
      return port
    }
    if {[dict exists $kinds $kind]} {
      return $kind
    }
  }
  return other
}

set buffers [get_cells -quiet hold*]
set buffers [lsearch -all -inline -regexp [lmap cell $buffers {get_full_name $cell}] {^hold\d+$}]
if {[llength $buffers] == 0} {
  census_fail "no hold buffers in $top_dir/final.v"
}
foreach name [dict keys $eco_names] {
  if {$name ni $buffers} {
    census_fail "ECO buffer $name is not in $top_dir/final.v"
  }
}

proc fixed {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.2f $value]
  }
  return nan
}

set handle [open $out/hold_buffers_$corner.tsv w]
puts $handle [join {buffer master source_kind source sinks cone_sinks sink_class eco worst_slack_ps delay_ps} "\t"]
set members [dict create]
set class_of [dict create]
foreach name $buffers {
  set cell [get_cells $name]
  lassign [source_of $cell] source_kind source
  set kinds [sinks_of [output_net $cell] 0]
  set cone_kinds {}
  if {[dict keys $kinds] eq {logic}} {
    set cone_kinds [sinks_of [output_net $cell] 1]
    set class [sink_class $cone_kinds $source_kind]
  } else {
    set class [sink_class $kinds $source_kind]
  }
  set eco [dict exists $eco_names $name]
  dict lappend members [expr {$eco ? "eco" : $class}] [get_pins $name/Y]
  dict set class_of $name [expr {$eco ? "eco" : $class}]
  # A buffer on no timed path has no slack and no delay of its own, and is written so.
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay ""
  foreach edge {rise fall} {
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    if {[fixed $output] ne "nan" && [fixed $input] ne "nan"} {
      set delay [expr {$delay eq "" ? $output - $input : max($delay, $output - $input)}]
    }
  }
  set sink_text [join [lmap {kind count} $kinds {string cat $kind : $count}] ,]
  set cone_text [join [lmap {kind count} $cone_kinds {string cat $kind : $count}] ,]
  if {$cone_text eq ""} {
    set cone_text -
  }
  puts $handle [join [list $name [get_property $cell ref_name] $source_kind $source $sink_text $cone_text $class $eco \
    [fixed $slack] [fixed $delay]] "\t"]
}
close $handle

# the worst hold path to each endpoint through the buffers of each class
proc end_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  if {[regexp {^u_tile_\d+/} $name]} {
    return tile
  }
  return [pin_kind [get_pins $name]]
}

proc start_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  if {[regexp {^u_tile_\d+/} $name]} {
    return tile
  }
  if {[string match fake* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    return memory
  }
  return register
}

# A port's budget launches and captures at the register that at_mean_arrival names in the constraints.
set references [dict create]
foreach clock [all_clocks] {
  set budget [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} {
    census_fail "no reference pin in the budget of [get_name $clock]: $budget"
  }
  dict set references [get_name $clock] [get_full_name [lindex $budget $at+1]]
}

# A pin query can free the path ends, so every figure of every path is taken first. The points are
# read by their methods, as get_property gives no points past the first thousand ends. The launching
# clock pin is the one before the startpoint on the full path, or a port's reference pin.
set paths {}
dict for {class pins} $members {
  set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    census_fail "no hold path through the [llength $pins] buffers of class $class"
  }
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set full [lmap pin [[$end path] pins] {get_full_name $pin}]
    if {[llength [get_ports -quiet $start]]} {
      set launch_pin [dict get $references [get_name [$end source_clk]]]
    } else {
      set launch_pin [lindex $full [lsearch -exact $full $start]+1]
    }
    if {$launch_pin eq ""} {
      census_fail "no launching clock pin before $start"
    }
    set points {}
    foreach point [$end points] {
      lappend points [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
    }
    lappend paths [list $class $start [get_full_name [get_property $end endpoint]] $launch_pin \
      [get_full_name [[$end target_clk_path] pin]] \
      [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}] [expr {[$end data_required_time] * 1e12}] \
      [expr {[$end margin] * 1e12}] [expr {-[$end crpr] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
      [expr {[$end slack] * 1e12}] $points]
  }
  puts "CENSUS class $class: [llength $pins] buffers, [llength $ends] paths"
}

# launch arrivals as timed, early, and the hold buffers' own delay, input to output
set rows {}
foreach path $paths {
  lassign $path class start finish launch_pin capture_pin capture required margin credit arrival slack points
  set launch [arrival_at [get_pins $launch_pin] arrival_min_rise]
  set count 0
  set own 0.0
  set class_count 0
  set class_own 0.0
  set previous ""
  set previous_time 0.0
  foreach {pin_name time} $points {
    if {[regexp {^(hold\d+)/Y$} $pin_name -> cell_name] && $previous eq "$cell_name/A"} {
      incr count
      set own [expr {$own + $time - $previous_time}]
      if {[dict get $class_of $cell_name] eq $class} {
        incr class_count
        set class_own [expr {$class_own + $time - $previous_time}]
      }
    }
    set previous $pin_name
    set previous_time $time
  }
  lappend rows [list $class $finish [end_kind $finish] $start [start_kind $start] $launch_pin $capture_pin $launch $capture \
    $margin [expr {$required - $capture - $margin + $credit}] $credit [expr {$arrival - $launch}] $count $own $class_count \
    $class_own $slack]
}

# the same clock pins without the derates, for the skew of the tree itself
unset_timing_derate
set handle [open $out/hold_paths_$corner.tsv w]
puts $handle [join {class endpoint end_kind startpoint start_kind launch_pin capture_pin launch_ps capture_ps \
  nominal_launch_ps nominal_capture_ps margin_ps uncertainty_ps crpr_ps data_ps hold_buffers hold_buffer_ps class_buffers \
  class_buffer_ps slack_ps} "\t"]
foreach row $rows {
  lassign $row class finish end_kind start start_kind launch_pin capture_pin launch capture margin uncertainty credit data \
    count own class_count class_own slack
  set nominal_launch [arrival_at [get_pins $launch_pin] arrival_min_rise]
  set nominal_capture [arrival_at [get_pins $capture_pin] arrival_max_rise]
  set fields [list $class $finish $end_kind $start $start_kind $launch_pin $capture_pin]
  foreach value [list $launch $capture $nominal_launch $nominal_capture $margin $uncertainty $credit $data] {
    lappend fields [format %.2f $value]
  }
  lappend fields $count [format %.2f $own] $class_count [format %.2f $class_own] [format %.2f $slack]
  puts $handle [join $fields "\t"]
}
close $handle
puts "CENSUS done"
