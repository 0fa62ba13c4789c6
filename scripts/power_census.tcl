set idle $::env(POWER_CENSUS_IDLE)
set work $::env(POWER_CENSUS_WORK)
set snapshot $idle/inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

set windows {idle full}
if {[info exists ::env(POWER_CENSUS_WINDOWS)]} {
  set windows $::env(POWER_CENSUS_WINDOWS)
}
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# inputs
set inputs [list $snapshot/drnea.v $snapshot/drnea.spef $snapshot/drnea_tile.lef $snapshot/drnea_tile_tt.lib \
              constraints/drnea.func.sdc]
foreach window $windows {
  if {$window ni {idle full}} {
    error "power census: window $window is neither idle nor full"
  }
  lappend inputs $idle/${window}_pins.vcd
}
foreach memory $memories {
  lappend inputs $platform/lef/$memory.lef $platform/lib/NLDM/$memory.lib
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "power census: $file is missing or empty"
  }
}

# cells at TT, as the idle-power run reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $snapshot/drnea_tile.lef
read_liberty $snapshot/drnea_tile_tt.lib
read_verilog $snapshot/drnea.v
link_design drnea
set ::clock_tree_built 1
read_sdc constraints/drnea.func.sdc
read_spef $snapshot/drnea.spef

set cells [get_cells *]
set clock_pins [get_pins {*/CLK */GCLK */clk}]
if {[llength $cells] == 0 || [llength $clock_pins] == 0} {
  error "power census: [llength $cells] cells and [llength $clock_pins] clock pins in the top"
}

# Each dump replaces the activity of every pin that the one before annotated. Both windows' dumps name the
# same nets, so no pin keeps the other window's activity.
foreach window $windows {
  read_vcd -scope drnea_power_tb/u_bench/dut $idle/${window}_pins.vcd
  report_activity_annotation > $work/${window}_annotation.txt
  report_power -digits 6 > $work/${window}_power.rpt
  report_power -instances $cells -digits 6 > $work/${window}_instances.rpt

  set handle [open $work/${window}_clock_pins.txt w]
  foreach pin $clock_pins {
    puts $handle "[get_full_name $pin] [get_property $pin activity]"
  }
  close $handle
  puts "power census: $window window, [llength $cells] cells and [llength $clock_pins] clock pins written"
}
