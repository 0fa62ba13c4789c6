# Places groups of pins in order along one die edge, on tracks of the given layer, with a gap of
# a few tracks between groups. The edge is north, south, east or west; low and high bound the
# stretch of the edge in microns.
proc place_pin_row {groups edge layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_first [expr {[lindex $tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]

  set pin_count 0
  foreach group $groups {
    incr pin_count [llength $group]
  }
  set gap_tracks 8
  set free_tracks [expr {int(($high - $low) / $track_pitch) - $gap_tracks * ([llength $groups] - 1)}]
  set step [expr {double($free_tracks) / $pin_count}]
  if {$step < 2} {
    error "$pin_count pins do not fit on $layer between $low and $high"
  }

  set length 0.144
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    north {set across [expr {[$die yMax] / double($dbu) - $length / 2}]}
    south {set across [expr {[$die yMin] / double($dbu) + $length / 2}]}
    east  {set across [expr {[$die xMax] / double($dbu) - $length / 2}]}
    west  {set across [expr {[$die xMin] / double($dbu) + $length / 2}]}
  }
  set first_track [expr {int(ceil(($low - $track_first) / $track_pitch))}]
  set position 0.0
  foreach group $groups {
    foreach name $group {
      set track [expr {$first_track + int(round($position))}]
      set along [expr {$track_first + $track * $track_pitch}]
      if {$edge in {north south}} {
        place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width $length]
      } else {
        place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $length $width]
      }
      set position [expr {$position + $step}]
    }
    set position [expr {$position + $gap_tracks}]
  }
  puts [format "pins: %d on the %s edge, %s, every %.2f tracks (%.3f um)" \
    $pin_count $edge $layer $step [expr {$step * $track_pitch}]]
}

proc base_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc signal_bterms {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
