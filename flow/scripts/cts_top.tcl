source [file join [file dirname [info script]] load_corners.tcl]
estimate_parasitics -placement
report_corners "before the tree"

set block [ord::get_db_block]
set clk_net [$block findNet clk]

# memory clocks off the tree
# The builder would give the memories a macro tree of their own, clocked well ahead of the
# registers. They are taken off the clock here and hung on the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MEMORIES)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clk_net} {
      $iterm disconnect
      lappend memory_pins $iterm
    }
  }
}
puts "clock: [llength $memory_pins] memory clock pins taken off clk"

# clock tree
# The tiles' models carry their insertion delay (max_clock_tree_path), so the builder delays the
# top's registers to meet the tiles' registers at one mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none {*}$::env(CTS_ARGS)

# memories beside the nearest ungated leaf of the clk tree
proc leaf_nets {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set flops 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      if {$flops > 0} {
        set driver [net_driver $net]
        lappend leaves [list $net [$net getName] $driver]
      }
    }
    set frontier $next
  }
  return $leaves
}
set leaves {}
foreach leaf [leaf_nets $clk_net] {
  lassign $leaf net name driver
  if {$driver eq "NULL"} {
    continue
  }
  set driver [$driver getInst]
  if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [inst_center $driver] x y
  lappend leaves [list $net $x $y]
}
# Each memory clock pin gets a twin of its nearest leaf buffer, driven from that buffer's input,
# so that the memory is clocked with the leaf's registers without loading the leaf net.
set memory_buffers {}
foreach iterm $memory_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[net_driver $best] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set index [llength $memory_buffers]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_memory_$index"]
  set memory_net [odb::dbNet_create $block "clknet_memory_$index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  $iterm connect $memory_net
  $buffer setLocation [expr {$pin_x - 2 * [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers $buffer
  puts [format "clock: %s/%s behind %s, a twin of %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$leaf_driver getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
# far registers of a leaf
# The builder's clusters can take in a register 40 um or more from the leaf buffer, and once routed its clock
# pin passed the 60 ps slew limit at TT (r11). Such a register first joins the nearest leaf of its own subtree,
# which the builder has balanced with its own. One still over 35 um from its leaf moves, with its neighbours
# within 20 um, to a twin of the leaf buffer placed among them and driven from the buffer's input, but only
# in the ungated tree, whose upper buffers drive the twin's long input wire without notice. Behind a clock
# gate the same twin loaded the gate's weak output, and the whole subtree came up to 160 ps late (r16).
proc subtree_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set units [$block getDbUnitsPerMicron]
set far_limit [expr {35 * $units}]
set group_span [expr {20 * $units}]
set subtree_leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![llength [register_sinks $net]]} {
    continue
  }
  lassign [inst_center [$driver getInst]] x y
  dict lappend subtree_leaves [subtree_of $net] [list $net $x $y]
}
set joined 0
set far_twins 0
set far_registers 0
set left_far 0
dict for {root leaves} $subtree_leaves {
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    set far {}
    foreach iterm [register_sinks $net] {
      lassign [inst_center [$iterm getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best $net
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $distance} {
          set best $other_net
          set distance $other_distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr joined
      }
      if {$distance > $far_limit} {
        lappend far [list $iterm $x $y $best]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set leaf_driver [[net_driver $net] getInst]
    set feed [net_driver [[$leaf_driver findITerm A] getNet]]
    if {$root ne "clk" || $feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
      incr left_far [llength $far]
      continue
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_far_$far_twins"]
      set far_net [odb::dbNet_create $block "clknet_far_$far_twins"]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
      [$buffer findITerm Y] connect $far_net
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $far_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr far_registers
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr far_twins
    }
  }
}
puts "clock: $joined far registers joined a nearer leaf of their subtree, $far_registers moved to $far_twins twins in the ungated tree, $left_far left over 35 um behind clock gates"

detailed_placement

# constraints again with the tree built, for propagated latency and the port budgets
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew

# memories late against the registers
# A memory far from its leaf, as the force memories at the east end are, is clocked up to 35 ps after the
# registers' mean through its twin's long input wire (r16). Such a twin is fed one level up, from the input
# of the buffer ahead of its leaf, which brings it about 30 ps earlier.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}
set mean [register_mean]
set refed 0
foreach buffer $memory_buffers {
  set pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  set feed [net_driver [[$buffer findITerm A] getNet]]
  if {$arrival - $mean > 12.0 && $feed ne "NULL" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
    set upper [[[$feed getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    incr refed
    puts [format "clock: %s fed one level up, %.1f ps after the registers' mean of %.1f ps" [$buffer getName] \
      [expr {$arrival - $mean}] $mean]
  }
}
if {$refed} {
  estimate_parasitics -placement
}

# mean arrival of the top's registers against that of the tiles' registers
proc arrival_summary {} {
  foreach corner {slow fast} {
    set top_sum 0.0
    set top_count 0
    foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {![string match SDFH* [get_property $inst ref_name]]} {
        continue
      }
      set top_sum [expr {$top_sum + [get_property $pin arrival_max_rise]}]
      incr top_count
    }
    set tile_sum 0.0
    set tile_count 0
    foreach pin [get_pins u_tile_*/clk] {
      set tile_sum [expr {$tile_sum + [get_property $pin arrival_max_rise]}]
      incr tile_count
    }
    puts [format "clock, %s: top registers %.1f ps mean over %d, tile clock pins %.1f ps mean" \
      $corner [expr {$top_sum / max(1, $top_count)}] $top_count [expr {$tile_sum / max(1, $tile_count)}]]
  }
}
arrival_summary
report_corners "after the tree"

# timing repair at both corners
# Sizing for area leaves long nets near the slew limit, which routed wires then break: the design
# rules are repaired again with half of each limit in hand, ahead of hold.
repair_timing -setup -setup_margin 10
repair_design -slew_margin 50 -cap_margin 50
repair_timing -hold -hold_margin 10
source [file join [file dirname [info script]] shift_hold_top.tcl]
repair_shift_reset_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_corners "after repair"
report_design_area

if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/cts.odb
