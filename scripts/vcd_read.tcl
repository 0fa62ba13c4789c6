# Reads each dump of VCD_READ_LIST into the routed top, one read_vcd each, and prints whether it read.
# Helper of scripts/vcd_bisect.py, which finds the value line of a dump that stops the reader.
set work $::env(VCD_READ_WORK)
set snapshot $work/inputs
set platform $::env(FLOW_HOME)/platforms/asap7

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
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $snapshot/drnea_tile.lef
read_liberty $snapshot/drnea_tile_tt.lib
read_verilog $snapshot/drnea.v
link_design drnea
# the reader needs the clocks of the functional mode
set ::clock_tree_built 1
read_sdc constraints/drnea.func.sdc

set handle [open $::env(VCD_READ_LIST)]
set files [split [string trim [read $handle]] \n]
close $handle
foreach file $files {
  if {[catch {read_vcd -scope drnea_power_tb/u_bench/dut $file} message]} {
    puts "vcd_read fail $file [string map {\n { }} $message]"
  } else {
    puts "vcd_read pass $file"
  }
}
