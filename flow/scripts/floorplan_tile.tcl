set block [ord::get_db_block]
set site $::env(PLACE_SITE)

# die
if {$::env(DIE_AREA) ne ""} {
  initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $site
} else {
  initialize_floorplan -utilization $::env(CORE_UTILIZATION) \
    -aspect_ratio $::env(CORE_ASPECT_RATIO) \
    -core_space $::env(CORE_MARGIN) \
    -site $site
}
source $::env(MAKE_TRACKS)

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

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
