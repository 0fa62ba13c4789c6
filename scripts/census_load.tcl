# usage: sourced by scripts/hold_census.tcl and scripts/top_arrivals.tcl, with CENSUS_BUILD, CENSUS_CORNER
# and CENSUS_OUT set by their Python drivers
proc census_fail {message} {
  puts "CENSUS FAIL $message"
  exit 1
}

foreach name {CENSUS_BUILD CENSUS_CORNER CENSUS_OUT CENSUS_SDC TECH_LEF SC_LEF_FILES ADDITIONAL_LEFS ADDITIONAL_LIBS} {
  if {![info exists ::env($name)]} {
    census_fail "$name is not set"
  }
}
set build $::env(CENSUS_BUILD)
set corner $::env(CENSUS_CORNER)
set out $::env(CENSUS_OUT)
set threads [expr {[info exists ::env(CENSUS_THREADS)] ? $::env(CENSUS_THREADS) : 4}]
set_thread_count $threads
file mkdir $out

# one corner a session; the memories have one view, taken at every corner
switch $corner {
  ss {set cell_libs $::env(LIB_FILES)}
  ff {set cell_libs $::env(FAST_LIB_FILES)}
  default {census_fail "corner $corner is neither ss nor ff"}
}
set top_dir $build/drnea
set tile_dir $build/drnea_tile
set files [list $tile_dir/final.v $tile_dir/final.spef $top_dir/final.v $top_dir/final.spef $::env(CENSUS_SDC)]
foreach file [concat $files $cell_libs] {
  if {![file isfile $file]} {
    census_fail "$file is missing"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match build/* $lef]} {
    read_lef $lef
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  if {![string match build/* $lib]} {
    read_liberty $lib
  }
}

# the tiles come in as their routed netlist and parasitics, flat under the top
read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design -hier drnea
set tiles {}
for {set index 0} {$index < 12} {incr index} {
  if {[llength [get_cells -quiet u_tile_$index]] != 1} {
    census_fail "no instance u_tile_$index"
  }
  lappend tiles u_tile_$index
}

proc read_parasitics {} {
  global top_dir tile_dir tiles
  read_spef $top_dir/final.spef
  foreach tile $tiles {
    read_spef -path $tile $tile_dir/final.spef
  }
}

# As in flat timing, the parasitics come before the constraints, so that the port budgets' reference
# registers follow the extracted tree, and again after them.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
read_parasitics

proc is_buffer {cell} {
  regexp {^(BUF|HB)} [get_property $cell ref_name]
}

proc clock_pin_of {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK || lib_pin_name == clk"]
  }
  if {[llength $pins] != 1} {
    census_fail "no clock pin on [get_full_name $cell]"
  }
  return $pins
}

proc arrival_at {pin property} {
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    census_fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}
