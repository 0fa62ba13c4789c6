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

# Macros go on a 0.432 um grid in x (sites, M3 and M5 tracks), tiles on a 2.16 um grid in y (rows
# and M4 tracks) and memories on the M4 pitch in y, so that their pins sit on the top's tracks.
set x_grid 0.432
set y_grid 2.16

# die from the tile
set tiles [lsort -dictionary [lmap inst [masters_of $::env(BLOCKS)] {$inst getName}]]
lassign [size_of [lindex $tiles 0]] tile_width tile_height
set columns [expr {[llength $tiles] / 2}]
set channel $::env(TILE_CHANNEL)
set margin $y_grid

set die_width [expr {2 * $margin + $columns * $tile_width + ($columns - 1) * $channel}]
set die_height [expr {ceil(($die_width / 2 - 0.001) / $y_grid) * $y_grid}]
set spine_low [expr {$margin + $tile_height}]
set spine_high [expr {$die_height - $margin - $tile_height}]
set spine_height [expr {$spine_high - $spine_low}]

set force_height [lindex [size_of [inst_matching {u_force_mem_0\M}]] 1]
set spine_least [expr {$force_height + 2 * $::env(SPINE_HALO)}]
if {$spine_height < $spine_least} {
  error "spine of $spine_height um is below the $spine_least um that the force memories need"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, tiles %.3f x %.3f, channels %.3f, spine %.3f from y %.3f" \
  $die_width $die_height $tile_width $tile_height $channel $spine_height $spine_low]

# tiles
# u_tile_0 to 5 in the south row from west to east, u_tile_6 to 11 above them mirrored about x,
# so that both rows present their pin edge to the spine
proc tile_x {column} {
  upvar margin margin tile_width tile_width channel channel
  expr {$margin + $column * ($tile_width + $channel)}
}
for {set index 0} {$index < [llength $tiles]} {incr index} {
  set name [inst_matching "^u_tile_${index}\$"]
  set column [expr {$index % $columns}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list [tile_x $column] $margin] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [tile_x $column] $spine_high] -orientation MX -exact
  }
}

# memories in the spine, unrotated, pins on their west edge
set spine_middle [expr {($spine_low + $spine_high) / 2}]
proc place_memory {expression x y} {
  upvar x_grid x_grid
  set name [inst_matching $expression]
  place_macro -macro_name $name -location [list [snap $x $x_grid] [snap $y 0.048]] -orientation R0 -exact
}

# force memory k under the channel between tile columns 2k and 2k + 1
for {set k 0} {$k < $columns / 2} {incr k} {
  set channel_middle [expr {[tile_x [expr {2 * $k + 1}]] - $channel / 2}]
  lassign [size_of [inst_matching "u_force_mem_${k}\\M"]] width height
  place_memory "u_force_mem_${k}\\M" [expr {$channel_middle - $width / 2}] [expr {$spine_middle - $height / 2}]
}

# Pairs of memories stand one above the other with a gap of 20 M4 tracks, since the lower one's
# obstruction left no legal way in to the upper one's lowest pin when they abutted.
set stack_gap 0.96

# link and result memories at the west end, behind a strip for the stream logic at the ports
set west_strip 17.28
set x [expr {$margin + $west_strip}]
lassign [size_of [inst_matching {u_link_mem_0\M}]] width height
place_memory {u_link_mem_0\M} $x [expr {$spine_middle - $height - $stack_gap / 2}]
place_memory {u_link_mem_1\M} $x [expr {$spine_middle + $stack_gap / 2}]
set x [expr {$x + $width + 2 * $::env(MEMORY_PIN_KEEPOUT)}]
lassign [size_of [inst_matching {u_res_mem_0\M}]] width height
place_memory {u_res_mem_0\M} $x [expr {$spine_middle - $height - $stack_gap / 2}]
place_memory {u_res_mem_1\M} $x [expr {$spine_middle + $stack_gap / 2}]

# forward-state memories near the middle, west of force memory 1, with the state unit west of them
set x [expr {[tile_x 2] + $tile_width / 2 + 8.64}]
lassign [size_of [inst_matching {u_fwd_mem_0\M}]] width height
place_memory {u_fwd_mem_0\M} $x [expr {$spine_middle - $height - $stack_gap / 2}]
place_memory {u_fwd_mem_1\M} $x [expr {$spine_middle + $stack_gap / 2}]

# rows in the spine only
# Every tile pin faces the spine, so cells in the channels would only stretch the spine's nets
# over the tiles, where M6 and M7 are the only free layers.
set dbu [$block getDbUnitsPerMicron]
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
  -halo_width_x $::env(MEMORY_PIN_KEEPOUT) -halo_width_y 2.16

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
