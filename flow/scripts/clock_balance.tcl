# The tree builder balances the top's registers on estimated wires. Routed globally, the branches that run
# east from the clock port came 30 to 40 ps later than estimated and the western ones 8 ps, so the registers
# spread over 100 ps or more (r16). On global routes, each branch whose sinks all come early is delayed by
# clock buffers inserted after its driver, from the root down, until no branch gains.
#
# Sinks are the top's register and memory clock pins, and each tile's clock pin taken at the arrival of its
# registers, which is the pin's arrival plus the tile's own insertion delay.

# The tiles' registers are taken at the arrival of the register nearest their mean, which the view's arrival
# file gives (written with the view, at SS), together with the slew at the clock pin that it was taken with. The
# tile's tree is slower behind a slower edge: the top's leaves reach the tiles' pins with 30 to 55 ps, against
# the 20 ps of the tile's own constraints, and the tiles' registers then came up to 7 ps later than the file's
# arrival (r28). The view's clock tree delay (max_clock_tree_path, by input slew) gives that change, so each
# tile's insertion is the file's arrival plus the view's delay at the pin's slew less its delay at the file's.
proc tile_insertion_ps {} {
  set tile_lib [lsearch -inline $::env(ADDITIONAL_LIBS) build/*_ss.lib]
  set file [file rootname $tile_lib].arrival
  set handle [open $file]
  set insertion ""
  set slew ""
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "clk"} {
      set insertion [lindex $line 2]
      set slew [lindex $line 4]
    }
  }
  close $handle
  if {![string is double -strict $insertion] || ![string is double -strict $slew]} {
    error "clock balance: no clk arrival and slew in $file"
  }

  # the rising max_clock_tree_path table of the view's clk pin and its template's slews
  set handle [open $tile_lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set at [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock balance: no max_clock_tree_path on clk in $tile_lib"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "clock balance: no index of $template in $tile_lib"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "clock balance: the clock tree table of $tile_lib does not match its template"
  }
  set table [list $index $values]
  return [dict create insertion $insertion slew $slew table $table base [table_value $table $slew]]
}

# linear in the slew between the table's points, and beyond its ends along their last segment
proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# a tile's insertion delay behind a clock pin with the given slew
proc tile_insertion_at {tile slew} {
  return [expr {[dict get $tile insertion] + [table_value [dict get $tile table] $slew] - [dict get $tile base]}]
}

proc balance_sinks {block tile_insertion} {
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $name] && $pin eq "CLK"} {
        set offset 0.0
      } elseif {$name in $::env(MEMORIES) && $pin in {clk rclk wclk}} {
        set offset 0.0
      } elseif {[$master isBlock] && $pin eq "clk"} {
        set offset tile
      } else {
        continue
      }
      set sta_pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]]
      set arrival [get_property $sta_pin arrival_max_rise]
      if {$offset eq "tile"} {
        set slew [get_property $sta_pin slew_max_rise]
        if {![string is double -strict $slew] || $slew <= 0.0} {
          error "clock balance: no clock slew at [$inst getName]/$pin"
        }
        set offset [tile_insertion_at $tile_insertion $slew]
      }
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock balance: no clock arrival at [$inst getName]/$pin"
      }
      dict set arrivals [$net getName] [concat [expr {[dict exists $arrivals [$net getName]] ? [dict get $arrivals [$net getName]] : {}}] [expr {$arrival + $offset}]]
    }
  }
  return $arrivals
}

# clock nets below each net, through buffers, inverters and clock gates
proc balance_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    }
  }
  return $children
}

proc balance_stats {net arrivals} {
  global balance_cache
  set name [$net getName]
  if {[dict exists $balance_cache $name]} {
    return [dict get $balance_cache $name]
  }
  set values [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {}}]
  foreach child [balance_children $net] {
    lappend values {*}[balance_stats $child $arrivals]
  }
  dict set balance_cache $name $values
  return $values
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The driver of a net, sized one step: down for an early branch, as long as its sinks see a sharp edge (a
# leaf of 100 registers made weaker reached 67 ps at TT, over the 60 ps limit), or up for a late one. Each
# driver is resized once at most.
set ::balance_resized [dict create]
proc balance_resize {net direction} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict exists $::balance_resized [$driver getName]]} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {$direction eq "down"} {
    if {![regexp {^BUFx(12f|8|6f)_ASAP7_75t_(.*)$} $master -> size flavour]} {
      return ""
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return ""
      }
      set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {[get_property $pin slew_max_rise] > 45.0 || [incr sinks] > 24} {
        return ""
      }
    }
    set next BUFx[dict get {12f 8 8 6f 6f 4} $size]_ASAP7_75t_$flavour
  } elseif {[regexp {^BUFx(8|6f|4|2)_ASAP7_75t_(.*)$} $master -> size flavour]} {
    set next BUFx[dict get {8 12f 6f 8 4 6f 2 4} $size]_ASAP7_75t_$flavour
  } elseif {[regexp {^ICGx(1|2|3)_ASAP7_75t_(.*)$} $master -> size flavour]} {
    set next ICGx[expr {$size + 1}]_ASAP7_75t_$flavour
  } else {
    return ""
  }
  return [list $driver [[ord::get_db] findMaster $next]]
}

# One round's plan from the present arrivals: the branches to delay, from the root down. A branch is delayed
# if its mean is early by a buffer's delay or more and its latest sink stays under the ceiling with that delay
# added. Moved by half a delay, branches overshot the ceiling by up to 30 ps, since a buffer adds 40 ps or
# more on large branches. A branch off the mean by 8 ps or more, but by less than that, has its driver
# resized one step instead.
proc balance_plan {root tile_insertion step limits {resize 0}} {
  global balance_cache
  set block [ord::get_db_block]
  set arrivals [balance_sinks $block $tile_insertion]
  set balance_cache [dict create]
  set all [lsort -real [balance_stats $root $arrivals]]
  set count [llength $all]
  set mean [balance_mean $all]
  # a few stragglers at the top end set no ceiling
  if {![llength $limits]} {
    set limits [list [lindex $all [expr {int(0.998 * ($count - 1))}]]]
  }
  set ceiling [lindex $limits 0]
  puts [format "clock balance: %d sinks, %.1f to %.1f ps, mean %.1f ps, ceiling %.1f ps, a buffer adds %.1f ps" \
    $count [lindex $all 0] [lindex $all end] $mean $ceiling $step]

  set delay {}
  set frontier [balance_children $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set values [balance_stats $net $arrivals]
      if {[llength $values] == 0} {
        continue
      }
      set branch_mean [balance_mean $values]
      set branch_max [tcl::mathfunc::max {*}$values]
      set branch_min [tcl::mathfunc::min {*}$values]
      set resized ""
      if {$resize && $mean - $branch_mean >= 8.0 && $ceiling - $branch_max >= 10.0} {
        set resized [balance_resize $net down]
      } elseif {$resize && $branch_min - $mean >= 8.0} {
        set resized [balance_resize $net up]
      }
      if {$mean - $branch_mean >= $step && $ceiling - $branch_max >= $step} {
        lappend delay [list $net $branch_mean $branch_max [llength $values]]
      } elseif {$resized ne ""} {
        lappend delay [list $net $branch_mean $branch_max [llength $values] {*}$resized]
      } else {
        lappend next {*}[balance_children $net]
      }
    }
    set frontier $next
  }
  return [list $delay $limits]
}

# Inserts a buffer after the driver of each branch to delay, of the driver's size where the driver is a
# buffer, so that the branch keeps its slew: a smaller buffer ahead of two tile clock pins gave 73 ps at TT.
proc balance_apply {delay buffer_cell} {
  set block [ord::get_db_block]
  foreach entry $delay {
    lassign $entry net branch_mean branch_max sinks driver master
    if {$driver ne ""} {
      puts [format "clock balance: %s made %s, %d sinks, mean %.1f ps, latest %.1f ps" [$driver getName] \
        [$master getName] $sinks $branch_mean $branch_max]
      $driver swapMaster $master
      dict set ::balance_resized [$driver getName] 1
      continue
    }
    set cell $buffer_cell
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set cell [[[$iterm getInst] getMaster] getName]
      }
    }
    set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $cell \
      -buffer_name clkbuf_balance -net_name clknet_balance]
    if {[catch {$buffer getName} name]} {
      set name [get_full_name $buffer]
    }
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
    puts [format "clock balance: %s delayed by a %s, %d sinks, mean %.1f ps, latest %.1f ps" [$net getName] $cell \
      $sinks $branch_mean $branch_max]
  }
}

# on global routes, before their repair
proc balance_clock_tree {root_name tile_insertion buffer_cell rounds} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set step 25.0
  set limits {}
  set before {}
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # a buffer's delay on a branch, measured again after every round
    if {[llength $before]} {
      set arrivals [balance_sinks $block $tile_insertion]
      set ::balance_cache [dict create]
      set gains {}
      foreach entry $before {
        lassign $entry name mean
        lappend gains [expr {[balance_mean [balance_stats [$block findNet $name] $arrivals]] - $mean}]
      }
      set step [expr {max(10.0, [balance_mean $gains])}]
    }
    lassign [balance_plan $root $tile_insertion $step $limits 1] delay limits
    if {$round == $rounds || [llength $delay] == 0} {
      break
    }
    balance_apply $delay $buffer_cell
    incr inserted [llength [lsearch -all -inline -exact [lmap entry $delay {llength $entry}] 4]]
    set before {}
    foreach entry $delay {
      if {[llength $entry] == 4} {
        lappend before [list [[lindex $entry 0] getName] [lindex $entry 1]]
      }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "clock balance: $inserted buffers inserted on global routes"
  return $step
}

# Whether a clock net leads, through buffers inserted on global routes only, to tiles' clock pins only.
proc balance_tiles_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] in $::env(MEMORIES) || [[$iterm getMTerm] getName] ne "clk"} {
        return 0
      }
    } elseif {![string match clkbuf_balance* [$inst getName]] || ![balance_tiles_only [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

# A buffer inserted on global routes (balance_apply) ahead of tiles' clock pins alone, when it is the only load
# of its input net, with its input and output arrivals.
proc balance_buffer_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_balance* [$buffer getName]]} {
    return ""
  }
  if {![balance_tiles_only [[$buffer findITerm Y] getNet]]} {
    return ""
  }
  set name [string map {[ \\[ ] \\]} [$buffer getName]]
  set input [get_property [get_pins $name/A] arrival_max_rise]
  set output [get_property [get_pins $name/Y] arrival_max_rise]
  if {![string is double -strict $input] || ![string is double -strict $output]} {
    error "clock balance: no clock arrival at [$buffer getName]"
  }
  return [list $buffer [expr {$output - $input}]]
}

# Takes a buffer out, its loads going back to the net that fed it; returns that net's name.
proc balance_remove {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  if {[llength [$output_net getBTerms]]} {
    error "clock balance: [$buffer getName] drives a port"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return [$input_net getName]
}

# On routed wires every change costs new routes, which move the neighbouring branches by a few ps, so only the
# branches whose sinks all lie 18 ps or more from the mean are resized, one step each. Returns the nets whose
# pins changed.
#
# The estimate on global routes puts the top's deep branches later than routing does (the sinks' mean fell from
# 705.8 ps there to 661.6 ps routed) and the tiles' short leaves about where routing does, so the tile leaves that
# were delayed there came out late: routed, one tile's registers reached 25.8 ps after the top's on the mean, and a
# driver one step larger cannot take back a buffer's delay (r28). A buffer inserted on global routes ahead of tiles
# alone is therefore taken out again where every tile behind it lies later than the mean by half the buffer's delay
# or more. Register leaves keep theirs: the specification bounds no skew between the top's own registers.
proc balance_routed {root_name tile_insertion {apply 1}} {
  global balance_cache
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set arrivals [balance_sinks $block $tile_insertion]
  set balance_cache [dict create]
  set all [lsort -real [balance_stats $root $arrivals]]
  set mean [balance_mean $all]
  puts [format "clock balance, routed: %d sinks, %.1f to %.1f ps, mean %.1f ps" [llength $all] [lindex $all 0] \
    [lindex $all end] $mean]
  set touched {}
  set frontier [expr {$apply ? [balance_children $root] : {}}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set values [balance_stats $net $arrivals]
      if {[llength $values] == 0} {
        continue
      }
      set branch_min [tcl::mathfunc::min {*}$values]
      set branch_max [tcl::mathfunc::max {*}$values]
      # a chain of such buffers loses one after another while the branch stays late enough
      set removed 0.0
      while {[llength [set inserted [balance_buffer_of $net]]]
             && $branch_min - $removed - $mean >= [lindex $inserted 1] / 2.0} {
        lassign $inserted buffer delay
        puts [format "clock balance, routed: %s taken out (%.1f ps), %d sinks, %.1f to %.1f ps" [$buffer getName] \
          $delay [llength $values] [expr {$branch_min - $removed}] [expr {$branch_max - $removed}]]
        lappend touched [balance_remove $buffer]
        set removed [expr {$removed + $delay}]
      }
      if {$removed > 0.0} {
        continue
      }
      set resized ""
      if {$branch_max <= $mean - 18.0} {
        set resized [balance_resize $net down]
      } elseif {$branch_min >= $mean + 18.0} {
        set resized [balance_resize $net up]
      }
      if {$resized eq ""} {
        lappend next {*}[balance_children $net]
        continue
      }
      lassign $resized driver master
      puts [format "clock balance, routed: %s made %s, %d sinks, %.1f to %.1f ps" [$driver getName] [$master getName] \
        [llength $values] $branch_min $branch_max]
      $driver swapMaster $master
      dict set ::balance_resized [$driver getName] 1
      if {[$driver getPlacementStatus] eq "LOCKED"} {
        $driver setPlacementStatus PLACED
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $touched]
}
