# Scan at the top. The tiles bring two chains each, which the RTL joins three at a time into chains 0
# to 7 between scan_in and scan_out. The top's own clk flops are stitched by location around the
# tiles of each chain, so many that the eight chains are equal to within one flop.
# Chain 8 holds the cfg_clk flops. The reset synchronizers' flops have an asynchronous reset and no
# scan twin, so they stay plain and off the chains.
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pins.tcl]

set ::scan_chain_tiles {
  {u_tile_0 0} {u_tile_0 1} {u_tile_1 0}
  {u_tile_1 1} {u_tile_2 0} {u_tile_2 1}
  {u_tile_3 0} {u_tile_3 1} {u_tile_4 0}
  {u_tile_4 1} {u_tile_5 0} {u_tile_5 1}
  {u_tile_6 0} {u_tile_6 1} {u_tile_7 0}
  {u_tile_7 1} {u_tile_8 0} {u_tile_8 1}
  {u_tile_9 0} {u_tile_9 1} {u_tile_10 0}
  {u_tile_10 1} {u_tile_11 0} {u_tile_11 1}
}

proc tile_chain_length {chain} {
  lindex $::env(TILE_CHAIN_FLOPS) $chain
}

proc unscanned_flop {inst} {
  regexp {^u_(cfg_|cfg_comp_)?rst_sync\.} [$inst getName]
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }

  # clock gates that synthesis made from register enables have their test enable tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_en} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIELO* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    incr gates
  }
  puts "scan: $gates clock gates from synthesis put on scan_en"

  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^(SDFH|ICG)} [$master getName]]} {
      continue
    }
    if {![unscanned_flop $inst]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    incr kept
  }
  puts "scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops left plain"
}

# clock domain of a flop before the tree: the clock port itself or a clock gate on it
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(ICG|BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "scan: no clock port found for [$flop getName]"
}

# the clock gate that a flop sits behind before the tree, or root for an ungated flop
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

# Flops westward, taken gate by gate: each clock gate's flops, and the ungated ones in windows of the
# spine, follow one another, so that a shift path joins two flops of one subtree. Between subtrees the
# clocks differ by their skew, and the shift paths there took most of the hold buffers (r15).
proc gate_order {members window} {
  set groups [dict create]
  foreach member $members {
    set flop [lindex $member 0]
    set gate [clock_gate_of $flop]
    if {$gate eq "root"} {
      set gate "root [expr {[lindex $member 1] / $window}]"
    }
    dict lappend groups $gate $member
  }
  set keyed {}
  dict for {gate group} $groups {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $group]}] [lsort -integer -decreasing -index 1 $group]]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# the second stage of each synchronizer follows its first stage directly, so that no chain ends on a
# first stage and the first stage drives only its own second stage
proc synchronizer_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.first_stage((?:\\?\[\d+\\?\])?)\$} [$inst getName] -> prefix bit]} {
      set second ""
      foreach candidate [$block getInsts] {
        if {[string first "$prefix.q$bit\$" [$candidate getName]] == 0} {
          set second $candidate
        }
      }
      if {$second eq ""} {
        error "scan: no second stage for [$inst getName]"
      }
      dict set pairs [$inst getName] $second
    }
  }
  return $pairs
}

# members in upright bands from west to east, down one band and up the next
proc snake_order {members band_count} {
  if {[llength $members] == 0} {
    return {}
  }
  set members [lsort -integer -index 1 $members]
  set x_low [lindex $members 0 1]
  set x_high [lindex $members end 1]
  set band_width [expr {max(1.0, double($x_high - $x_low + 1) / $band_count)}]
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    set in_band {}
    foreach member $members {
      if {min($band_count - 1, int(([lindex $member 1] - $x_low) / $band_width)) == $band} {
        lappend in_band $member
      }
    }
    set order [expr {$band % 2 ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $order -index 2 $in_band]
  }
  return $ordered
}

# flops in chain order, each synchronizer's second stage taken out and put behind its first stage
proc expand_pairs {ordered pairs} {
  set seconds [dict values $pairs]
  set flops {}
  foreach member $ordered {
    set flop [lindex $member 0]
    if {$flop in $seconds} {
      continue
    }
    lappend flops $flop
    if {[dict exists $pairs [$flop getName]]} {
      lappend flops [dict get $pairs [$flop getName]]
    }
  }
  return $flops
}

proc new_scan_net {block flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "scan_qn_[$flop getId]"]
  }
  return [$qn getNet]
}

# chain the flops from net head; returns the net of the last QN
proc stitch_flops {block head flops} {
  set previous $head
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [new_scan_net $block $flop]
  }
  return $previous
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port net behind the buffers that placement put ahead of a pin
proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Placement buffered the tiles' straight nets to scan_out. Those buffers would now sit at the far
# end of the new paths, so they are removed and the repair after stitching buffers afresh.
proc strip_buffers_forward {net} {
  while {![llength [$net getBTerms]]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "scan: [$net getName] does not lead to a scan_out port through buffers alone"
    }
    set buffer [[lindex $loads 0] getInst]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $output
  }
  return $net
}

proc place_beside {inst flop} {
  lassign [inst_center $flop] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pairs [synchronizer_pairs]

  set clk_flops {}
  set cfg_flops {}
  foreach flop [scan_flops] {
    lassign [inst_center $flop] x y
    switch [clock_port_of $flop] {
      clk     {lappend clk_flops [list $flop $x $y]}
      cfg_clk {lappend cfg_flops [list $flop $x $y]}
      default {error "scan: [$flop getName] is on neither clock"}
    }
  }

  # segment sizes that even out the eight chains, tiles included
  set chains 8
  set total [llength $clk_flops]
  set tile_lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    foreach entry [lrange $::scan_chain_tiles [expr {3 * $chain}] [expr {3 * $chain + 2}]] {
      incr length [tile_chain_length [lindex $entry 1]]
    }
    lappend tile_lengths $length
    incr total $length
  }
  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
    lappend sizes [expr {$target - [lindex $tile_lengths $chain]}]
  }

  # Each chain takes a band of the spine, the southern four for chains 0 to 3, whose tiles are in
  # the south row. All its top flops follow the last tile and run west to scan_out, so that every
  # tile's scan input is driven as in the RTL. A synchronizer pair is one member.
  set units {}
  set seconds [dict values $pairs]
  foreach member $clk_flops {
    if {[lindex $member 0] ni $seconds} {
      lappend units $member
    }
  }
  set units [lsort -integer -index 2 $units]
  set weight [dict create]
  foreach member $units {
    dict set weight [lindex $member 0] [expr {[dict exists $pairs [[lindex $member 0] getName]] ? 2 : 1}]
  }
  set groups {}
  set index 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $sizes $chain]
    set group {}
    set count 0
    while {$index < [llength $units] && ($count < $size || $chain == $chains - 1)} {
      set member [lindex $units $index]
      lappend group $member
      incr count [dict get $weight [lindex $member 0]]
      incr index
    }
    lappend groups $group
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set window [expr {20 * [$block getDbUnitsPerMicron]}]
    set tail_flops [expand_pairs [gate_order [lindex $groups $chain] $window] $pairs]

    # scan_in reaches the first tile as in the RTL, so that the tiles' scan inputs keep their function
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [lindex $::scan_chain_tiles [expr {3 * $chain}]] tile_name tile_chain
    set tile_pin [[$block findInst $tile_name] findITerm "scan_in\[$tile_chain\]"]
    if {[driving_port [$tile_pin getNet]] ne $in_net} {
      error "scan: scan_in\[$chain\] does not reach $tile_name/scan_in\[$tile_chain\]"
    }

    # tail: the last tile, flops westward, an inverter or buffer into the scan_out net
    lassign [lindex $::scan_chain_tiles [expr {3 * $chain + 2}]] tile_name tile_chain
    set tile_pin [[$block findInst $tile_name] findITerm "scan_out\[$tile_chain\]"]
    set out_net [strip_buffers_forward [$tile_pin getNet]]
    set old_net [$tile_pin getNet]
    $tile_pin disconnect
    if {$old_net ne "NULL" && $old_net ne $out_net && [llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set start [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_pin connect $start
    set end [stitch_flops $block $start $tail_flops]
    set cell [$db findMaster [expr {[llength $tail_flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set last [odb::dbInst_create $block $cell "scan_tail_$chain"]
    [$last findITerm A] connect $end
    [$last findITerm Y] connect $out_net
    place_beside $last [lindex $tail_flops end]

    set top_length [llength $tail_flops]
    puts [format "scan: chain %d, %d top flops behind the tiles, %d in tiles, %d in all" \
      $chain $top_length [lindex $tile_lengths $chain] \
      [expr {$top_length + [lindex $tile_lengths $chain]}]]
  }

  # chain 8: the cfg_clk flops, from scan_in[8] to scan_out[8] in place of the RTL's constant
  set flops [expand_pairs [snake_order $cfg_flops 2] $pairs]
  set tail [stitch_flops $block [[$block findBTerm "scan_in\[8\]"] getNet] $flops]
  set out_net [[$block findBTerm "scan_out\[8\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set cell [$db findMaster [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
  set last [odb::dbInst_create $block $cell "scan_tail_8"]
  [$last findITerm A] connect $tail
  [$last findITerm Y] connect $out_net
  place_beside $last [lindex $flops end]
  puts [format "scan: chain 8, %d cfg_clk flops" [llength $flops]]
}

# the next SI pin, tile scan input or scan_out behind a net, through buffers and inverters
proc top_chain_successors {net out_net} {
  set found {}
  set stack [list [list $net 0 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] current inverted depth
    set stack [lrange $stack 0 end-1]
    if {$current eq $out_net} {
      lappend found [list out $inverted]
      continue
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list $inst $inverted]
      } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
        lappend found [list [list $inst [bit_of $pin]] $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [$iterm isInputSignal] && $depth < 64} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack [list $out [expr {$inverted + [regexp {^(CK)?INV} [$master getName]]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Walks the nine chains from their scan_in, through top flops and tiles, to scan_out, and every SE
# pin, clock gate and tile enable back to scan_en. Returns the number of faults.
proc scan_check {} {
  set block [ord::get_db_block]
  set faults 0

  set scan_en_net [[$block findBTerm scan_en] getNet]
  set reached [dict create [$scan_en_net getName] 0]
  set frontier [list $scan_en_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set parity [dict get $reached [$net getName]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![dict exists $reached [$out getName]]} {
            dict set reached [$out getName] [expr {($parity + [regexp {^(CK)?INV} $master]) % 2}]
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  set enables 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pin ""
    if {[regexp {^(SDFH|ICG)} [$master getName]]} {
      set pin SE
    } elseif {[$master isBlock] && [$inst findITerm scan_en] ne "NULL"} {
      set pin scan_en
    }
    if {$pin eq ""} {
      continue
    }
    set se_net [[$inst findITerm $pin] getNet]
    if {$se_net eq "NULL" || ![dict exists $reached [$se_net getName]] || [dict get $reached [$se_net getName]] != 0} {
      puts "scan: [$inst getName]/$pin is not on scan_en"
      incr faults
    }
    incr enables
  }
  puts "scan: $enables scan enables, [dict size $reached] nets in the scan_en tree"

  set pairs [synchronizer_pairs]
  set flops [llength [scan_flops]]
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set top_length 0
    set tile_length 0
    set inversions 0
    set last ""
    set tiles_seen {}
    while {1} {
      set found [top_chain_successors $net $out_net]
      if {[llength $found] != 1 || $top_length > $flops} {
        puts "scan: chain $chain is broken after $top_length flops at [$net getName] ([llength $found] successors)"
        incr faults
        break
      }
      lassign [lindex $found 0] target inverted
      incr inversions $inverted
      if {$target eq "out"} {
        break
      }
      if {[llength $target] == 2} {
        lassign $target tile tile_chain
        lappend tiles_seen "[$tile getName]:$tile_chain"
        incr tile_length [tile_chain_length $tile_chain]
        set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
        set last ""
        continue
      }
      if {$last ne "" && [dict exists $pairs [$last getName]] && [dict get $pairs [$last getName]] ne $target} {
        puts "scan: [$last getName] is followed by [$target getName], not its second stage"
        incr faults
      }
      incr top_length
      incr inversions
      set last $target
      set net [[$target findITerm QN] getNet]
    }
    if {$last ne "" && [dict exists $pairs [$last getName]]} {
      puts "scan: chain $chain ends on the synchronizer stage [$last getName]"
      incr faults
    }
    if {$inversions % 2} {
      puts "scan: chain $chain inverts"
      incr faults
    }
    set expected [lrange $::scan_chain_tiles [expr {3 * $chain}] [expr {3 * $chain + 2}]]
    if {$chain < 8 && $tiles_seen ne [lmap entry $expected {join $entry :}]} {
      puts "scan: chain $chain passes $tiles_seen"
      incr faults
    }
    incr chained $top_length
    lappend lengths [expr {$top_length + $tile_length}]
    puts "scan: chain $chain, $top_length top flops, [expr {$top_length + $tile_length}] in all"
  }
  if {$chained != $flops} {
    puts "scan: $chained of $flops flops are on the chains"
    incr faults
  }
  set clk_lengths [lrange $lengths 0 7]
  if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
    puts "scan: chains 0 to 7 are not balanced: $clk_lengths"
    incr faults
  }
  return $faults
}
