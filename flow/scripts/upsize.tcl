# Drivers of nets over the slew limit on their routes take the next size up of their own kind. A
# driver that has no larger size, or is a block, gets a buffer halfway along its net instead.
# Returns the names of the cells resized or inserted.
proc upsize_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  set resized {}
  set buffered 0
  dict for {name net} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set larger {}
    if {[regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size suffix flavour]} {
      foreach bigger {2 3 4 5 6 8 10 12 16} {
        if {$bigger > $size} {
          set larger [get_lib_cells -quiet */${base}x$bigger*_ASAP7_75t_$flavour]
          if {[llength $larger]} {
            break
          }
        }
      }
    }
    if {[llength $larger]} {
      replace_cell $cell [lindex $larger 0]
      lappend resized $name
    } else {
      lappend resized [buffer_halfway $net]
      incr buffered
    }
  }
  puts "slew: [dict size $drivers] drivers of nets over the limit, [expr {[llength $resized] - $buffered}] resized, $buffered buffered"
  return $resized
}

# A buffer between a net's driver and the middle of its loads, which then drives them all
proc buffer_halfway {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver_x 0
  set driver_y 0
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver_y $y
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  set x [expr {($driver_x + $load_x / $loads) / 2}]
  set y [expr {($driver_y + $load_y / $loads) / 2}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net]
  return [get_full_name $buffer]
}
