# usage: scripts/lane_report.py runs this in openroad, with LANE_DB set to final or placed
set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/$::env(LANE_LEVEL)"}]
set database $::env(LANE_DB)
set out $::env(LANE_OUT)
set_thread_count $::env(LANE_THREADS)

# slow corner only, as in the flow's placement and sign-off setup checks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $build/$database.def

# A period given on the command line replaces the one in the constraints, so that the check can be
# seen to fail. Only the clock's own line is changed.
set sdc $::env(SYNTH_SDC_FILE)
if {[info exists ::env(LANE_PERIOD)] && $::env(LANE_PERIOD) ne ""} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set count [regsub {(create_clock -name clk -period )[0-9.]+} $text "\\1$::env(LANE_PERIOD)" text]
  if {$count != 1} {
    error "lane report: no clk period to replace in $sdc"
  }
  set sdc $out/$::env(LANE_LEVEL)_period.sdc
  set handle [open $sdc w]
  puts $handle $text
  close $handle
}

if {$database eq "final"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $build/final.spef
} else {
  read_sdc $sdc
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]
puts "LANE period $period"

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc worst {label filter} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$filter]
  if {[llength $ends] == 0} {
    puts "LANE none $label"
    return
  }
  # take everything from the path before the next query, which can free it
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_full_name [get_property $end endpoint]]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set launch 0.0
  if {[get_property $start direction] eq "output"} {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} {
      set launch [get_property $clock_pin arrival_max_rise]
    }
  }
  puts [format "LANE path %s slack %.1f data %.1f start %s end %s" $label $slack \
    [expr {$arrival - $launch}] [get_full_name $start] $finish]
}

# lane stages: product registers end the first, the accumulator the second
if {$database eq "final"} {
  set stages {}
  foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    if {[regexp {^(.*u_lane)\.(product|acc)_?[a-z]*(\[[0-9]+\])?\$} $name -> lane stage]} {
      dict lappend stages "$lane $stage" $register
    }
  }
  dict for {key registers} $stages {
    lassign $key lane stage
    puts "LANE stage $lane $stage [llength $registers]"
    worst "$lane $stage" [list -to [data_pins $registers]]
  }
}

proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return none
  }
  return [format %.1f $slack]
}

# worst slack at each listed register's data pin and at its output, which its loads' paths share
if {[info exists ::env(LANE_CLONES)] && $::env(LANE_CLONES) ne ""} {
  set handle [open $::env(LANE_CLONES)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
      puts "LANE missing $name"
      continue
    }
    set into [slack_text [get_property [data_pins $cell] slack_max]]
    set out [slack_text [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]]
    puts "LANE copy $name in $into out $out"
  }
}
puts "LANE done"
