set block [ord::get_db_block]
set site $::env(PLACE_SITE)
source [file join [file dirname [info script]] pins.tcl]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc masters_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_matching {expression} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $expression [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no macro matches $expression"
}

proc size_of {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# area of the union of boxes {x0 y0 x1 y1}, each clipped to the band from y low to y high
proc union_area {boxes low high} {
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y0 [expr {max($y0, $low)}]
    set y1 [expr {min($y1, $high)}]
    if {$y1 > $y0 && $x1 > $x0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set xs [lsort -real -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach box $clipped {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span bottom top
      if {$top <= $reach} continue
      set covered [expr {$covered + $top - max($bottom, $reach)}]
      set reach $top
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Macros go on a 0.432 um grid in x (sites, M3 and M5 tracks), tiles on a 2.16 um grid in y (rows
# and M4 tracks) and memories on the M4 pitch in y, so that their pins sit on the top's tracks.
set x_grid 0.432
set y_grid 2.16

set tiles [lsort -dictionary [lmap inst [masters_of $::env(BLOCKS)] {$inst getName}]]
lassign [size_of [lindex $tiles 0]] tile_width tile_height
set columns [expr {[llength $tiles] / 2}]
set margin $y_grid
set keepout $::env(MEMORY_PIN_KEEPOUT)
set tile_halo 2.16
set clearance $::env(MEMORY_CLEARANCE)

set memory_names {}
foreach group {link res fwd} {
  lappend memory_names ${group}_0 ${group}_1
}
for {set k 0} {$k < $columns / 2} {incr k} {
  lappend memory_names force_$k
}
foreach memory $memory_names {
  if {[string match force_* $memory]} {
    set memory_inst($memory) [inst_matching "u_force_mem_[string index $memory end]\\M"]
  } else {
    set memory_inst($memory) [inst_matching "u_[string range $memory 0 end-2]_mem_[string index $memory end]\\M"]
  }
  set memory_size($memory) [size_of $memory_inst($memory)]
}

# a pair of memories stands side by side, the second behind the first's pin keep-out, or one above
# the other with a gap of 20 M4 tracks (with the lower one's obstruction abutting, the router had no
# legal way in to the upper one's lowest pin)
set stack_gap 0.96
array set pair_arrangement {link side res stack fwd stack}
array set pair_arrangement $::env(MEMORY_PAIRS)
proc place_pair {group x middle} {
  upvar memory_size memory_size pair_arrangement pair_arrangement boxes boxes keepout keepout stack_gap stack_gap
  lassign $memory_size(${group}_0) width height
  if {$pair_arrangement($group) eq "side"} {
    dict set boxes ${group}_0 [list $x [expr {$middle - $height / 2}] $width $height]
    dict set boxes ${group}_1 [list [expr {$x + $width + $keepout}] [expr {$middle - $height / 2}] $width $height]
  } else {
    dict set boxes ${group}_0 [list $x [expr {$middle - $height - $stack_gap / 2}] $width $height]
    dict set boxes ${group}_1 [list $x [expr {$middle + $stack_gap / 2}] $width $height]
  }
}

# The die follows from the tiles, the channel and the 2:1 ratio, and the spine is what is left. Each
# memory's box is {x y width height}, in the spine, unrotated, with its pins on its west edge.
proc outline {channel} {
  upvar margin margin tile_width tile_width tile_height tile_height columns columns y_grid y_grid \
    x_grid x_grid memory_size memory_size pair_arrangement pair_arrangement keepout keepout stack_gap stack_gap
  set width [expr {2 * $margin + $columns * $tile_width + ($columns - 1) * $channel}]
  set height [expr {ceil(($width / 2 - 0.001) / $y_grid) * $y_grid}]
  set low [expr {$margin + $tile_height}]
  set high [expr {$height - $margin - $tile_height}]
  set middle [expr {($low + $high) / 2}]
  set boxes [dict create]

  # Force memory k stands where FORCE_MEMORY_SITES(k) says: under the middle of channel c (between
  # tile columns c and c + 1) for a number c, or at the east end of the spine for "east", where such
  # memories stand side by side in order of k, the last with its keep-out meeting the die's edge.
  set east_x $width
  for {set k [expr {$columns / 2 - 1}]} {$k >= 0} {incr k -1} {
    lassign $memory_size(force_$k) force_width force_height
    set site [lindex $::env(FORCE_MEMORY_SITES) $k]
    if {$site eq "east"} {
      set east_x [expr {$east_x - $keepout - $force_width}]
      set force_x $east_x
      set east_x [expr {$east_x - $keepout}]
    } else {
      set force_x [expr {$margin + ($site + 1) * ($tile_width + $channel) - $channel / 2 - $force_width / 2}]
    }
    dict set boxes force_$k [list $force_x [expr {$middle - $force_height / 2}] $force_width $force_height]
  }

  # link memories at the west end, behind a strip for the stream logic at the ports, and the result
  # memories behind force memory 0's east side, so that their pin keep-out meets its keep-out
  set west_strip 17.28
  place_pair link [expr {$margin + $west_strip}] $middle
  lassign [dict get $boxes force_0] force_x
  place_pair res [expr {$force_x + $force_width + 2 * $keepout}] $middle

  # forward-state memories near the middle, west of force memory 1, with the state unit west of them
  place_pair fwd [expr {$margin + 2 * ($tile_width + $channel) + $tile_width / 2 + 8.64}] $middle

  dict for {memory box} $boxes {
    lassign $box x y box_width box_height
    dict set boxes $memory [list [snap $x $x_grid] [snap $y 0.048] $box_width $box_height]
  }
  dict create channel $channel width $width height $height low $low high $high boxes $boxes
}

# Every memory keeps MEMORY_CLEARANCE from the tile rows, whose pins face the spine, and no memory
# stands in another's box or pin keep-out. Returns the faults.
proc outline_faults {plan} {
  upvar clearance clearance keepout keepout
  set faults {}
  set boxes [dict get $plan boxes]
  dict for {memory box} $boxes {
    lassign $box x y width height
    set below [expr {$y - [dict get $plan low]}]
    set above [expr {[dict get $plan high] - $y - $height}]
    if {min($below, $above) < $clearance - 0.0005} {
      lappend faults [format "%s is %.3f um from the tile rows, below the %.3f um clearance" $memory \
        [expr {min($below, $above)}] $clearance]
    }
    dict for {other other_box} $boxes {
      if {$other eq $memory} continue
      lassign $other_box ox oy owidth oheight
      if {$ox < $x + $width && $x - $keepout < $ox + $owidth && $oy < $y + $height && $y < $oy + $oheight} {
        lappend faults "$other stands in $memory or its pin keep-out"
      }
    }
  }
  return $faults
}

# rows of the spine less each memory's keep-out box, clipped to the rows' band
proc row_area {plan} {
  upvar keepout keepout tile_halo tile_halo
  set low [expr {[dict get $plan low] + $tile_halo}]
  set high [expr {[dict get $plan high] - $tile_halo}]
  set blocked {}
  dict for {memory box} [dict get $plan boxes] {
    lassign $box x y width height
    lappend blocked [list [expr {max(0.0, $x - $keepout)}] [expr {$y - $tile_halo}] \
      [expr {min([dict get $plan width], $x + $width + $keepout)}] [expr {$y + $height + $tile_halo}]]
  }
  expr {[dict get $plan width] * ($high - $low) - [union_area $blocked $low $high]}
}

# synthesized cells, and taps at both ends of each row and every 25 um
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height [expr {[$tap getHeight] / double($dbu)}]

# The channel is the outline's one free figure once the tile is hardened. Of the channels on the
# site grid up to TILE_CHANNEL_MAX whose spine holds every memory with its clearance and whose die
# meets DIE_AREA_MAX, the one whose starting utilization comes nearest START_UTILIZATION is taken.
# A set TILE_CHANNEL overrides the choice.
set target $::env(START_UTILIZATION)
set chosen {}
puts "outline: channel, die, spine, rows and starting utilization for each candidate"
for {set steps 1} {$steps * $x_grid <= $::env(TILE_CHANNEL_MAX) + 0.0005} {incr steps} {
  set plan [outline [expr {$steps * $x_grid}]]
  set die_area [expr {[dict get $plan width] * [dict get $plan height]}]
  set spine [expr {[dict get $plan high] - [dict get $plan low]}]
  set faults [outline_faults $plan]
  set rows [row_area $plan]
  set taps [expr {($rows / ([dict get $plan width] * $row_height)) * ([dict get $plan width] / 25.0 + 2 + 2 * [dict size [dict get $plan boxes]] / 3.0)}]
  set utilization [expr {100.0 * ($cell_area + $taps * $tap_area) / $rows}]
  dict set plan utilization $utilization
  set verdict ok
  if {[llength $faults]} {
    set verdict "[llength $faults] fault(s), first: [lindex $faults 0]"
  } elseif {$die_area > $::env(DIE_AREA_MAX)} {
    set verdict "die over [expr {int($::env(DIE_AREA_MAX))}] um2"
  } elseif {$chosen eq "" || abs($utilization - $target) < abs([dict get $chosen utilization] - $target) - 0.05} {
    set chosen $plan
  }
  puts [format "outline: %6.3f  %8.3f x %7.3f um (%6.0f um2)  spine %6.2f  rows %6.0f um2  %5.1f%%  %s" \
    [dict get $plan channel] [dict get $plan width] [dict get $plan height] $die_area $spine $rows $utilization $verdict]
}
if {[info exists ::env(TILE_CHANNEL)] && $::env(TILE_CHANNEL) ne ""} {
  set chosen [outline $::env(TILE_CHANNEL)]
  set faults [outline_faults $chosen]
  if {[llength $faults]} {
    error "outline with channel $::env(TILE_CHANNEL) um: [join $faults {; }]"
  }
}
if {$chosen eq ""} {
  error "no channel up to $::env(TILE_CHANNEL_MAX) um gives an outline that holds the memories"
}

set channel [dict get $chosen channel]
set die_width [dict get $chosen width]
set die_height [dict get $chosen height]
set spine_low [dict get $chosen low]
set spine_high [dict get $chosen high]
set spine_height [expr {$spine_high - $spine_low}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, tiles %.3f x %.3f, channels %.3f, spine %.3f from y %.3f" \
  $die_width $die_height $tile_width $tile_height $channel $spine_height $spine_low]

# tiles
# u_tile_0 to 5 in the south row from west to east, u_tile_6 to 11 above them mirrored about x,
# so that both rows present their pin edge to the spine
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set name [inst_matching "^u_tile_${index}\$"]
  set x [expr {$margin + ($index % $columns) * ($tile_width + $channel)}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list $x $margin] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_high] -orientation MX -exact
  }
}

# memories
dict for {memory box} [dict get $chosen boxes] {
  lassign $box x y
  place_macro -macro_name $memory_inst($memory) -location [list $x $y] -orientation R0 -exact
  puts [format "memory %-8s at %8.3f %8.3f, %.3f um below and %.3f um above" $memory $x $y \
    [expr {$y - $spine_low}] [expr {$spine_high - $y - [lindex $box 3]}]]
}

# rows in the spine only
# Every tile pin faces the spine, so cells in the channels would only stretch the spine's nets
# over the tiles, where M6 and M7 are the only free layers.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($spine_low * $dbu) || [$box yMin] >= round($spine_high * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Rows stop 2.16 um short of the tiles and MEMORY_PIN_KEEPOUT short of the memories. The register
# files bring a pin on every third M4 track of their west edge, and with cells 2.16 um from them the
# router was left more nets than tracks there.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout -halo_width_y $tile_halo

# the spine's rows against the synthesized cells and taps
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spine rows %.0f um2, cells and taps %.0f um2, starting utilization %.1f%% (outline estimate %.1f%%)" \
  $rows $start_area [expr {100.0 * $start_area / $rows}] [dict get $chosen utilization]]

# ports and clocks on the west edge, within the spine
set groups [dict create]
foreach name [signal_bterms] {
  set base [base_of $name]
  if {[regexp {^(in|out|cfg)_} $base -> kind]} {
    dict lappend groups $kind $name
  } else {
    dict lappend groups control $name
  }
}
set rows [lmap group {in control out cfg} {dict get $groups $group}]
place_pin_row $rows west $::env(PIN_LAYER) [expr {$spine_low + 2.0}] [expr {$spine_high - 2.0}]
