set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(HANDOFF_DIR)
set out $::env(CHECK_DIR)
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
set inputs [list $views/$level.lef $views/$name.lib $views/$name.arrival $views/$level.$mode.sdc]
puts "view check: $level $mode $corner reads [join $inputs {, }]"
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "view check: $file is missing or empty"
  }
}

# The flat run beside this one times the build folders given, so the views must come from the same ones.
# Views written before the manifest named its folders are taken as they are.
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/drnea"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/drnea_tile"}]
set manifest $views/manifest.txt
if {[file exists $manifest]} {
  set handle [open $manifest]
  set text [read $handle]
  close $handle
  if {[regexp -line {^top views from (\S+), tile views from (\S+)$} $text -> views_top views_tile]} {
    if {$views_top ne $top_build || $views_tile ne $tile_build} {
      error "view check: $manifest holds views of $views_top and $views_tile, not of $top_build and $tile_build"
    }
  } else {
    puts "view check: $manifest names no build folders"
  }
}
file mkdir $out
set_thread_count $::env(NUM_CORES)

# the kit's cells at the chip's corner, and the macro as integration gets it
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
read_lef $views/$level.lef
foreach lib [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_liberty $views/$name.lib

# the LEF and the Liberty view name the same pins, in the same directions
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "view check: the LEF has no macro $level"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set direction [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] $direction
  }
}
set lib_cell [get_lib_cells */$level]
set lib_pins {}
set buses {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  if {[$port is_pwr_gnd]} continue
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] $direction
      regexp {\[([0-9]+)\]$} [get_name $member] -> index
      lappend indices $index
    }
    $members finish
    dict set buses [get_name $port] [list $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
  } else {
    dict set lib_pins [get_name $port] $direction
  }
}
foreach pin [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $pin]} {
    error "view check: LEF pin $pin is not in the Liberty view"
  }
  if {[dict get $lef_pins $pin] ne [dict get $lib_pins $pin]} {
    error "view check: $pin is [dict get $lef_pins $pin] in the LEF and [dict get $lib_pins $pin] in the Liberty view"
  }
}
foreach pin [dict keys $lib_pins] {
  if {![dict exists $lef_pins $pin]} {
    error "view check: Liberty pin $pin is not in the LEF"
  }
}
puts "view check: $level, [dict size $lib_pins] pins agree in LEF and Liberty"

# a chip that wires every macro pin straight to a chip port of the same name
set netlist [open $out/chip.v w]
set ports [concat [dict keys $buses] [lmap pin [dict keys $lib_pins] {
  if {[regexp {\[} $pin]} continue
  set pin
}]]
puts $netlist "module chip ([join $ports {, }]);"
dict for {bus shape} $buses {
  lassign $shape direction high low
  puts $netlist "  $direction \[$high:$low\] $bus;"
}
foreach port $ports {
  if {![dict exists $buses $port]} {
    puts $netlist "  [dict get $lib_pins $port] $port;"
  }
}
puts $netlist "  $level u_macro ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $out/chip.v
link_design chip

# the macro placed on a die with room around it
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]]
set instance [[ord::get_db_block] findInst u_macro]
$instance setOrigin [expr {20 * $dbu}] [expr {20 * $dbu}]
$instance setPlacementStatus FIRM
if {![$instance isPlaced]} {
  error "view check: the macro is not placed"
}

# the mode's hand-off constraints at chip level
# Commands on ports and clocks hold as written. Each port delay counts from the macro's clock pin plus the clock's
# arrival at the reference register (late for an input's -max and an output's -min, early otherwise). The bound
# from rst_n ends at the macro's pin, and the memories' derates stay inside the macro.
set arrivals {}
set handle [open $views/$name.arrival]
foreach line [split [read $handle] \n] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} continue
  lassign $line clock early late
  dict set arrivals $clock [dict create early $early late $late]
}
close $handle

set handle [open $views/$level.$mode.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [split $line] 0]
  switch -- $command {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_driving_cell - set_load {
      eval $line
    }
    set_timing_derate {
      if {[string first get_lib_cells $line] < 0} {
        eval $line
      } elseif {![regexp {get_lib_cells \{fake} $line]} {
        error "view check: a derate on cells other than the memories: $line"
      }
    }
    set_input_delay - set_output_delay {
      set pattern {^(set_\w+_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$}
      if {![regexp $pattern $line -> command value clock bound objects]} {
        error "view check: unread port delay: $line"
      }
      if {$command eq "set_input_delay"} {
        set arrival [dict get $arrivals $clock [expr {$bound eq "max" ? "late" : "early"}]]
        set value [expr {$value + $arrival}]
      } else {
        set arrival [dict get $arrivals $clock [expr {$bound eq "max" ? "early" : "late"}]]
        set value [expr {$value - $arrival}]
      }
      eval [list $command $value -clock $clock -$bound -add_delay -reference_pin [get_pins u_macro/$clock]] $objects
    }
    set_max_delay - set_false_path {
      if {[regexp {^(.*-from \[get_ports \{\w+\}\]) -to \[list .*\] ([0-9.]+)$} $line -> head value]} {
        eval $head $value
      } elseif {![regexp {get_cells|get_pins|get_nets} $line]} {
        eval $line
      } else {
        error "view check: an exception on the macro's inside: [string range $line 0 200]"
      }
    }
    default {
      error "view check: unread command: [string range $line 0 200]"
    }
  }
}

# worst setup and hold at each port group
source [file join [file dirname [info script]] port_groups.tcl]
write_port_slack $level $out/${mode}_${corner}_ports.txt
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $out/${mode}_${corner}.rpt
check_setup -verbose > $out/${mode}_${corner}_setup.txt
puts "view check: $level $mode $corner written to $out/${mode}_${corner}_ports.txt"
