set block [ord::get_db_block]
set site $::env(PLACE_SITE)

proc cell_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

proc row_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  }
  return $area
}

# die from the synthesized cells
# The tile is square on the top's 2.16 um grid. Its side is the largest at which the synthesized
# cells and the taps still fill CORE_UTILIZATION of the rows, less CORE_UTILIZATION_TOLERANCE, so
# that the core keeps the most room for scan, the clock tree and hold repair within that band.
set grid 2.16
set margin $::env(CORE_MARGIN)
set least [expr {$::env(CORE_UTILIZATION) - $::env(CORE_UTILIZATION_TOLERANCE)}]
set most [expr {$::env(CORE_UTILIZATION) + $::env(CORE_UTILIZATION_TOLERANCE)}]
set synthesized [cell_area]
set steps [expr {int(ceil((sqrt($synthesized * 100.0 / $least) + 2 * $margin) / $grid)) + 1}]
while {1} {
  set side [expr {$steps * $grid}]
  initialize_floorplan -die_area [list 0 0 $side $side] \
    -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]] -site $site
  tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
  set start [expr {100.0 * [cell_area] / [row_area]}]
  if {$start >= $least} {
    break
  }
  tapcell_ripup
  incr steps -1
}
if {$start > $most} {
  error [format "no tile side on the %.2f um grid starts between %.1f and %.1f%%" $grid $least $most]
}
source $::env(MAKE_TRACKS)
puts [format "tile %.2f x %.2f um, core %.2f um, starting utilization %.1f%% (cells %.0f um2, taps %.0f um2)" \
  $side $side [expr {$side - 2 * $margin}] $start $synthesized [expr {[cell_area] - $synthesized}]]

# signal pins
# Every pin is on the north edge. The south row of tiles faces north to the spine, and the
# north row is the same macro mirrored about x, so its pin edge then faces south to the spine.
source [file join [file dirname [info script]] pins.tcl]

set lane_ports {bc_valid bc_coef bc_src_kind bc_src_vec bc_src_elem bc_first
                bc_wb_kind bc_wb_vec bc_wb_elem bc_cond}

set width [dict create]
foreach name [signal_bterms] {
  dict incr width [base_of $name]
}
set lanes [dict get $width bc_valid]

set groups [dict create]
foreach name [signal_bterms] {
  set base [base_of $name]
  if {$base in $lane_ports} {
    set group lane[expr {[bit_of $name] / ([dict get $width $base] / $lanes)}]
  } elseif {[regexp {^(fin|fout|res)_} $base -> kind]} {
    set group $kind
  } else {
    set group common
  }
  dict lappend groups $group $name
}

# lanes 0 and 1 to the west, 2 and 3 to the east, data and control in the middle
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend order fin common fout res
  }
  lappend order lane$lane
}
set rows {}
foreach group $order {
  lappend rows [dict get $groups $group]
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 2.0
place_pin_row $rows north $::env(PIN_LAYER) \
  [expr {[$die xMin] / double($dbu) + $margin}] [expr {[$die xMax] / double($dbu) - $margin}]
