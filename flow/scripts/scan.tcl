# Scan insertion by odb edits. The flow's own scan commands crash on ASAP7, so flops are swapped
# here after the floorplan and stitched by location after the first global placement.

# DFFHQNx* becomes SDFHx* of the same size and flavour, with SE on scan_en. The masters differ in
# their pin count, which swapMaster refuses, so each flop is made again under its own name.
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

  # every register but the clock gates must now be a scan flop
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Two chains, west and east halves of the flops by x, equal to within one flop. Each chain runs in
# upright bands, down the first and up the next, so that an even band count starts and ends at
# the north edge where scan_in and scan_out are.
proc scan_stitch {{band_count 12}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains 2

  set placed {}
  foreach flop [scan_flops] {
    lassign [inst_center $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set first_size [expr {($total + 1) / $chains}]
  set halves [list [lrange $placed 0 [expr {$first_size - 1}]] [lrange $placed $first_size end]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $halves $chain]
    set x_low [lindex $members 0 1]
    set x_high [lindex $members end 1]
    set band_width [expr {max(1.0, double($x_high - $x_low + 1) / $band_count)}]

    set ordered {}
    for {set band 0} {$band < $band_count} {incr band} {
      set in_band {}
      foreach member $members {
        set index [expr {min($band_count - 1, int(([lindex $member 1] - $x_low) / $band_width))}]
        if {$index == $band} {
          lappend in_band $member
        }
      }
      if {$band % 2 == 0} {
        set in_band [lsort -integer -decreasing -index 2 $in_band]
      } else {
        set in_band [lsort -integer -increasing -index 2 $in_band]
      }
      lappend ordered {*}$in_band
    }

    # head from scan_in, then each flop's QN into the next one's SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $ordered {
      set flop [lindex $member 0]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_qn_[$flop getId]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # tail to scan_out in place of the RTL's tie cell, which has no other pin
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }

    # SDFH drives QN only, so the chain inverts once a flop. An odd chain gets an inverter at its
    # tail, an even one a buffer, so that scan_out repeats scan_in after as many cycles as flops.
    set length [llength $ordered]
    set cell [$db findMaster [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set tail [odb::dbInst_create $block $cell "scan_tail_$chain"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net
    lassign [inst_center [lindex $ordered end 0]] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED

    set wire 0
    set last_x [lindex $ordered 0 1]
    set last_y [lindex $ordered 0 2]
    foreach member $ordered {
      set wire [expr {$wire + abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
      set last_x [lindex $member 1]
      set last_y [lindex $member 2]
    }
    puts [format "scan: chain %d, %d flops, %s tail, %.0f um between flops" $chain $length \
      [expr {$length % 2 ? "inverting" : "buffered"}] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
  }
}

# Walks each chain from its scan_in through SI and QN, and each SE and clock gate test enable back
# through buffers to scan_en. Returns the number of faults.
proc scan_check {} {
  set block [ord::get_db_block]
  set faults 0

  # the repair builds the scan_en tree of buffers and inverter pairs, so parity is followed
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
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      set se_net [[$inst findITerm SE] getNet]
      if {$se_net eq "NULL" || ![dict exists $reached [$se_net getName]] || [dict get $reached [$se_net getName]] != 0} {
        puts "scan: [$inst getName]/SE is not on scan_en"
        incr faults
      }
      incr enables
    }
  }
  puts "scan: $enables scan enables, [dict size $reached] nets in the scan_en tree"

  set flops [llength [scan_flops]]
  set chained 0
  for {set chain 0} {$chain < 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inversions 0
    while {1} {
      set found [chain_successors $net $out_net]
      if {[llength $found] != 1 || $length > $flops} {
        puts "scan: chain $chain is broken after $length flops at [$net getName] ([llength $found] successors)"
        incr faults
        break
      }
      lassign [lindex $found 0] target inverted
      incr inversions $inverted
      if {$target eq "out"} {
        break
      }
      incr length
      incr inversions
      set net [[$target findITerm QN] getNet]
    }
    incr chained $length
    puts "scan: chain $chain, $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  }
  if {$chained != $flops} {
    puts "scan: $chained of $flops flops are on the chains"
    incr faults
  }
  return $faults
}

# the next SI pin or scan_out behind a net, through buffers and inverters
proc chain_successors {net out_net} {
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
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$iterm isInputSignal] && $depth < 8} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend stack [list $out [expr {$inverted + [regexp {^(CK)?INV} $master]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
