# Drivers of nets over the slew limit on their routes take the next size up of their own kind.
# Returns the names of the cells resized.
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
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized {}
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size suffix flavour]} {
      continue
    }
    foreach bigger {2 3 4 5 6 8 10 12 16} {
      if {$bigger <= $size} {
        continue
      }
      set candidates [get_lib_cells -quiet */${base}x$bigger*_ASAP7_75t_$flavour]
      if {[llength $candidates]} {
        replace_cell $cell [lindex $candidates 0]
        lappend resized $name
        break
      }
    }
  }
  puts "slew: [dict size $drivers] drivers of nets over the limit, [llength $resized] resized"
  return $resized
}
