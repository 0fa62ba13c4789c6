# Power of a level's spare cells against the level's own, on its routed netlist and extracted wires at
# the slow corner. Spare inputs are tied, so the gates leak only and the flops draw their clock pin's
# internal power; ports switch at the timer's default activity.
set design $::env(DESIGN_NAME)
set folder build/$design
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
foreach file [list $folder/final.v $folder/final.spef] {
  if {![file exists $file]} {
    error "spare cost: $file is missing"
  }
}
puts "spare cost: reads $folder/final.v, $folder/final.spef"
read_verilog $folder/final.v
link_design $design
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC_FILE)
read_spef $folder/final.spef

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  error "spare cost: $design has no spare cells"
}
set corner [sta::cmd_corner]
set kinds [dict create]
foreach cell $spares {
  lassign [sta::instance_power $cell $corner] internal switching leakage total
  set kind [expr {[string match *_flop [get_full_name $cell]] ? "flop" : [string match *_tie_* [get_full_name $cell]] ? "tie" : "gate"}]
  foreach {name value} [list count 1 internal $internal switching $switching leakage $leakage] {
    dict set kinds $kind $name [expr {[dict exists $kinds $kind $name] ? [dict get $kinds $kind $name] + $value : $value}]
  }
}
lassign [sta::design_power $corner] internal switching leakage total
puts [format "spare cost: %s total %.4f mW, leakage %.4f mW" $design [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
set spare_total 0
set spare_leakage 0
dict for {kind figures} $kinds {
  set kind_total [expr {[dict get $figures internal] + [dict get $figures switching] + [dict get $figures leakage]}]
  puts [format "spare cost: %d %s cells, internal %.5f mW, switching %.5f mW, leakage %.5f mW" [dict get $figures count] \
    $kind [expr {[dict get $figures internal] * 1e3}] [expr {[dict get $figures switching] * 1e3}] [expr {[dict get $figures leakage] * 1e3}]]
  set spare_total [expr {$spare_total + $kind_total}]
  set spare_leakage [expr {$spare_leakage + [dict get $figures leakage]}]
}
puts [format "FIGURE spare_power_mw %.5f" [expr {$spare_total * 1e3}]]
puts [format "FIGURE spare_leakage_mw %.5f" [expr {$spare_leakage * 1e3}]]
puts [format "FIGURE spare_leakage_pct %.3f" [expr {100.0 * $spare_leakage / $leakage}]]
