set work $::env(POWER_WORK)
set level $::env(POWER_LEVEL)
set snapshot $work/inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(POWER_THREADS)

# cells at TT, RVT first, then the memories' single view and the tile's TT view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# The top takes the tiles as macros. The tile session takes each tile's replay in turn.
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
switch $level {
  top {
    foreach memory $memories {
      read_lef $platform/lef/$memory.lef
      read_liberty $platform/lib/NLDM/$memory.lib
    }
    read_lef $snapshot/drnea_tile.lef
    read_liberty $snapshot/drnea_tile_tt.lib
    read_verilog $snapshot/drnea.v
    link_design drnea
    set ::clock_tree_built 1
    read_sdc constraints/drnea.func.sdc
    read_spef $snapshot/drnea.spef
    set macros [concat [get_cells -filter "ref_name =~ fake*"] [get_cells -filter "ref_name == drnea_tile"]]
    set expected 21
    set dumps {}
    foreach window {full idle} {
      lappend dumps [list top $window drnea_power_tb/u_bench/dut $work/${window}_pins.vcd]
    }
  }
  tile {
    read_verilog $snapshot/drnea_tile.v
    link_design drnea_tile
    set ::clock_tree_built 1
    read_sdc constraints/drnea_tile.func.sdc
    read_spef $snapshot/drnea_tile.spef
    set macros {}
    set expected 0
    set dumps {}
    foreach entry $::env(POWER_TILE_DUMPS) {
      lassign [split $entry :] tile window
      lappend dumps [list tile_$tile $window drnea_tile_replay/u_tile $work/tiles/${tile}_${window}_pins.vcd]
    }
  }
  default {
    error "idle power: level $level is neither top nor tile"
  }
}
if {[llength $macros] != $expected} {
  error "idle power: [llength $macros] macros in the $level, not $expected"
}
if {[llength $dumps] == 0} {
  error "idle power: no dumps given to the $level session"
}

proc group_total {report group} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "idle power: no $group row in the power report"
  }
  return $total
}

proc read_report {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Loads take their driver's activity, so the dumps name driving pins only, and the reader counts every
# input pin as unannotated. Coverage is judged on the output pins of the netlist's cells that drive a
# load. An output that drives nothing, such as a spare gate's, has no net in the dumps to annotate it.
proc drives_load {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      return 1
    }
  }
  return 0
}
set drivers 0
set open_outputs 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[drives_load $pin]} {
    incr drivers
  } else {
    incr open_outputs
  }
}
if {$drivers == 0} {
  error "idle power: no output pin in the $level"
}
puts "idle power: $level, $drivers output pins drive a load, $open_outputs drive none and stay out of the annotation share"

proc unannotated_drivers {prefix} {
  with_output_to_variable listing {report_activity_annotation -report_unannotated}
  set handle [open ${prefix}_unannotated.txt w]
  puts -nonewline $handle $listing
  close $handle
  set names 0
  set outputs 0
  set listed 0
  foreach line [split $listing \n] {
    if {[string match "Unannotated pins:" $line]} {
      set listed 1
      continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    incr names
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      if {[get_property $pin direction] eq "output" && [drives_load $pin]} {
        incr outputs
      }
    } elseif {[llength [get_ports -quiet $name]] != 1} {
      error "idle power: unannotated name $name is neither one pin nor one port"
    }
  }
  if {!$listed} {
    error "idle power: no list of unannotated pins in the annotation report"
  }
  return [list $names $outputs]
}

# A dump sets the activity only of the pins that it names, and the rest keep the one before's, so every
# pin and port is cleared ahead of each dump.
proc clear_activity {} {
  unset_power_activity -pins [get_pins -hierarchical *]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock_src $pin]} {
      lappend ports $pin
    }
  }
  unset_power_activity -pins $ports
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^unannotated\s+\d+} $annotation]} {
    error "idle power: no annotation counts after clearing the activity"
  }
  if {[regexp -line {^vcd\s+(\d+)} $annotation -> left] && $left > 0} {
    error "idle power: $left pins keep a dump's activity after clearing"
  }
}

set counts {}
foreach dump $dumps {
  lassign $dump name window scope file
  set prefix $work/${name}_$window
  clear_activity
  read_vcd -scope $scope $file
  report_activity_annotation > ${prefix}_annotation.txt
  report_power -digits 6 > ${prefix}_power.rpt

  set annotation [read_report ${prefix}_annotation.txt]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "idle power: no annotation counts in ${prefix}_annotation.txt"
  }
  if {$annotated == 0} {
    error "idle power: no pin of $name was annotated in the $window window"
  }
  lappend counts $annotated
  lassign [unannotated_drivers $prefix] listed unannotated_outputs
  if {$listed != $unannotated} {
    error "idle power: $listed unannotated names listed, $unannotated counted"
  }

  set report [read_report ${prefix}_power.rpt]
  set total [group_total $report Total]
  set macro [group_total $report Macro]
  set pad [group_total $report Pad]

  # the macro group must be exactly the memories and tiles
  set macro_sum 0.0
  if {[llength $macros]} {
    report_power -instances $macros -digits 6 > ${prefix}_macros.rpt
    foreach line [split [read_report ${prefix}_macros.rpt] \n] {
      if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([-0-9.e+]+)\s+\S+$} $line -> instance_total] && [string is double -strict $instance_total]} {
        set macro_sum [expr {$macro_sum + $instance_total}]
      }
    }
  }
  if {abs($macro_sum - $macro) > 0.01 * abs($macro) + 1e-9} {
    error "idle power: the macro group ($macro W) is not the sum of the memories and tiles ($macro_sum W)"
  }
  puts "power $name $window total $total macro $macro pad $pad annotated $annotated unannotated $unannotated drivers $drivers unannotated_drivers $unannotated_outputs"
}
if {[llength [lsort -unique $counts]] != 1} {
  error "idle power: the dumps annotate different pin counts ($counts)"
}
