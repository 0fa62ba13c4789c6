# usage: scripts/hold_census.py runs this once for each saved stage of the top
foreach name {CENSUS_DB CENSUS_OUT} {
  if {![info exists ::env($name)]} {
    puts "CENSUS FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(CENSUS_DB)]} {
  puts "CENSUS FAIL $::env(CENSUS_DB) is missing"
  exit 1
}
set_thread_count [expr {[info exists ::env(CENSUS_THREADS)] ? $::env(CENSUS_THREADS) : 4}]
read_db $::env(CENSUS_DB)

set handle [open $::env(CENSUS_OUT) w]
puts $handle [join {buffer master x y} "\t"]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y] "\t"]
    incr count
  }
}
close $handle
puts "CENSUS $count hold buffers in $::env(CENSUS_DB)"
puts "CENSUS done"
