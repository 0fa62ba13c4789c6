# Spare cell clusters for later metal-only changes. Each cluster holds the kinds of SPARE_MIX, a scan
# flop and its tie cells. Clusters stand on staggered rows over the core, each at the occupied bin
# nearest its grid point, and more are added at the farthest occupied bin until every placed cell lies
# within SPARE_REACH, less the bin and the cluster's spread. Inputs and the flop's D are tied low,
# gate outputs stay open, and the flop is clocked and stitched like any register. The plan's Spare
# cells section derives the mix, pitch and reach.

proc spare_settings {} {
  foreach name {SPARE_MIX SPARE_FLOP SPARE_TIE SPARE_TIE_FANOUT SPARE_PITCH SPARE_REACH SPARE_CLOCK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "spares: $name is not set"
    }
  }
}

proc spare_is_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isEndCap]} {
    return 0
  }
  expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# the net that clocks spare flops: the clock port's net, or the output of the clock gate on it
proc spare_clock_net {block} {
  set port_net [[$block findBTerm clk] getNet]
  if {$::env(SPARE_CLOCK) eq "port"} {
    return $port_net
  }
  set gates {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "spares: [llength $gates] clock gates on the clk port, one expected for SPARE_CLOCK root_gate"
  }
  set net [[lindex $gates 0] findITerm GCLK]
  if {[$net getNet] eq "NULL"} {
    error "spares: the root clock gate [[lindex $gates 0] getName] drives nothing"
  }
  return [$net getNet]
}

# occupied bins as a dict of "column row" to the centre of the bin's first cell, in database units
proc spare_bins {block bin} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![spare_is_counted $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {![dict exists $bins $key]} {
      dict set bins $key [list $x $y]
    }
  }
  return $bins
}

proc spare_nearest {points x y} {
  set best -1
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# cluster places: grid points moved to their nearest occupied bin, then the farthest bins
proc spare_places {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round(1.08 * $dbu)}]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set spread [expr {round(3.0 * $dbu)}]
  set reach [expr {round($::env(SPARE_REACH) * $dbu) - $bin - $spread}]
  set core [$block getCoreArea]
  set bins [spare_bins $block $bin]
  if {[dict size $bins] == 0} {
    error "spares: no placed cells"
  }

  # Staggered rows: clusters a pitch apart along a row, rows half a pitch apart and shifted by half a
  # pitch, so that each cluster serves a diamond of half a pitch in Manhattan distance and the
  # diamonds tile the core.
  set step [expr {$pitch / 2}]
  set columns [expr {int(ceil(double([$core dx]) / $step)) + 1}]
  set rows [expr {int(ceil(double([$core dy]) / $step)) + 1}]
  set places {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
      set gx [expr {[$core xMin] + $column * $step}]
      set gy [expr {[$core yMin] + $row * $step}]
      set best ""
      set best_distance 0
      dict for {key centre} $bins {
        lassign $centre x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance <= $step && ($best eq "" || $distance < $best_distance)} {
          set best $centre
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        lappend places $best
      }
    }
  }
  set grid_count [llength $places]

  set nearest [dict create]
  dict for {key centre} $bins {
    dict set nearest $key [spare_nearest $places {*}$centre]
  }
  while {1} {
    set farthest ""
    set farthest_distance -1
    dict for {key distance} $nearest {
      if {$distance > $farthest_distance} {
        set farthest $key
        set farthest_distance $distance
      }
    }
    if {$farthest_distance <= $reach} {
      break
    }
    lassign [dict get $bins $farthest] fx fy
    lappend places [list $fx $fy]
    dict for {key centre} $bins {
      lassign $centre x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < [dict get $nearest $key]} {
        dict set nearest $key $distance
      }
    }
  }
  puts [format "spares: %d clusters in %d staggered rows at a pitch of %.2f um, %d more for the reach of %.1f um, %d occupied bins" \
    $grid_count $rows $::env(SPARE_PITCH) [expr {[llength $places] - $grid_count}] $::env(SPARE_REACH) [dict size $bins]]
  return $places
}

# The row under a point, for its orientation and site grid, or else the nearest row. Global placement
# leaves cells off the rows, some of them over a macro or the core's edge.
proc spare_row {block x y} {
  set nearest NULL
  set nearest_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x >= [$box xMax] ? $x - [$box xMax] + 1 : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    if {$dx + $dy == 0} {
      return $row
    }
    if {$nearest eq "NULL" || $dx + $dy < $nearest_distance} {
      set nearest $row
      set nearest_distance [expr {$dx + $dy}]
    }
  }
  return $nearest
}

proc spare_insert {} {
  spare_settings
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock [spare_clock_net $block]
  set scan_en [[$block findBTerm scan_en] getNet]

  # the kinds of a cluster, the flop last
  set kinds {}
  foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    regexp {^([A-Z]+[0-9]*)} $name -> kind
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend kinds [list [string tolower $kind]_$copy $master]
    }
  }
  set flop_master [$db findMaster $::env(SPARE_FLOP)]
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
    error "spares: no master $::env(SPARE_FLOP) or $::env(SPARE_TIE)"
  }
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set tie_pin [$mterm getName]
    }
  }

  set places [spare_places $block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_width [expr {round(3.0 * $dbu)}]
  set cells 0
  set area 0
  set index 0
  foreach place $places {
    set prefix [format "spare_%02d" $index]
    incr index

    # inputs, D first, onto ties of at most SPARE_TIE_FANOUT pins each; a net may not share its
    # cell's name, which the gate simulation's reader refuses
    set members {}
    foreach entry $kinds {
      lassign $entry kind master
      lappend members [odb::dbInst_create $block $master ${prefix}_$kind]
    }
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
    set inputs [list [$flop findITerm D]]
    foreach member $members {
      foreach iterm [$member getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
      set number [llength $ties]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$number]
      set net [odb::dbNet_create $block ${prefix}_low_$number]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_en

    # laid in short rows from the place, for the legaliser to settle
    lassign $place x y
    set row [spare_row $block $x $y]
    if {$row eq "NULL"} {
      error "spares: no row under cluster $prefix at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    set row_box [$row getBBox]
    set row_height [$row_box dy]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $row_width))}]
    set left [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set cursor $left
    set bottom [$row_box yMin]
    foreach inst [concat $members [list $flop] $ties] {
      set width [[$inst getMaster] getWidth]
      if {$cursor > $left && $cursor + $width > $left + $row_width} {
        set cursor $left
        set bottom [expr {$bottom + $row_height}]
      }
      set under [spare_row $block $cursor $bottom]
      set orient [$under getOrient]
      set bottom [[$under getBBox] yMin]
      $inst setOrient $orient
      $inst setLocation $cursor $bottom
      $inst setPlacementStatus PLACED
      if {$inst ne $flop} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + $width}]
      incr cells
      set area [expr {$area + double($width) * [[$inst getMaster] getHeight]}]
    }
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2, flops clocked from %s" [llength $places] $cells \
    [expr {$area / $dbu / $dbu}] [$clock getName]]
}

# after legalisation no later step may move a spare (FIRM is written as FIXED in DEF)
proc spare_fix {} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  if {$fixed == 0} {
    error "spares: none to fix"
  }
  puts "spares: $fixed cells fixed"
}
