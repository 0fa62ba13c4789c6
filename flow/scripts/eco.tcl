source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] upsize.tcl]

# Slews on extracted wires can still end a few ps over the library's limit where the global routes
# read short. Each round sizes up the drivers of such nets on the routed database, moves only those
# cells, and reroutes the nets on their pins.
set block [ord::get_db_block]
set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]

for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
  write_spef $build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
  set resized [upsize_slew_drivers $build/eco_slew_$round.rpt]
  puts "eco: round $round, [llength $resized] drivers sized up"
  if {[llength $resized] == 0} {
    break
  }
  if {$round == 4} {
    error "eco: slew misses remain after three rounds"
  }

  # only the resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the resized cells' nets lose their wires and are routed again
  set nets {}
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64
}

# clock branches on routed wires
# Global and detailed routes disagree by 10 to 20 ps on some clock branches, so the balance made on global
# routes is finished here: the drivers of branches whose sinks all lie far from the mean are resized, only
# those cells move, and their nets are routed again.
# A level asks for it with CLOCK_BALANCE; the tiles, balanced behind their root gate, do not.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  # by name, since the balance can take a buffer out
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  global_route -start_incremental
  set touched [balance_routed clk [tile_insertion_ps]]
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[llength $touched]} {
    puts "eco: clock balance, [llength $touched] nets rerouted"
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
    write_spef $build/eco.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $build/eco.spef
    }
  }
  balance_routed clk [tile_insertion_ps] 0
}

# setup
# Setup misses that remain after routing are mended on the routed database with its extracted
# parasitics: sizing and buffering on the failing paths, then hold repair, and every cell that was
# added, taken out, resized or moved has its nets routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

if {[sta::worst_slack_cmd max] < 0} {
  set before [cell_states]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  set after [cell_states]
  set net_names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      lappend net_names {*}[lindex $state 3]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend net_names {*}[lindex $state 3]
    }
  }
  set rerouted 0
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: setup round, $rerouted nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
  write_spef $build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
  report_check_types -max_slew -violators > $build/eco_slew_setup.rpt
  set handle [open $build/eco_slew_setup.rpt]
  set slew_misses [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  if {$slew_misses} {
    error "eco: $slew_misses slew misses after the setup round"
  }
}
report_corners "after the ECO"
if {[scan_check]} {
  error "scan chains or enables are broken"
}
write_db $build/eco.odb
