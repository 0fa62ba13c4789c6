source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set started [clock seconds]

# the start database and the start DEF, which the frozen check compares with, are one layout
proc same_file {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set one [open $first rb]
  set two [open $second rb]
  set same 1
  while {$same && ![eof $one]} {
    set same [string equal [read $one 16777216] [read $two 16777216]]
  }
  close $one
  close $two
  return $same
}

write_def $build/start.def
if {![same_file $build/start.def $::env(ECO_START_DEF)]} {
  error "eco: $::env(STAGE_FILE) does not write $::env(ECO_START_DEF) again, so they are not one layout"
}
file delete $build/start.def

# cells and connections of the start
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus]]
  }
  return $states
}

proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names "port [$bterm getName]"
    }
    dict set terms [$net getName] [list [$net isSpecial] [lsort $names]]
  }
  return $terms
}

set cells_start [cell_states]
set terms_start [net_terms]

# edit
# The edit only disconnects and connects pins, on nets old or new. It is sourced here, with the
# layout and the timer loaded.
set edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : ""}]
if {$edit ne ""} {
  puts "eco: edit $edit"
  source $edit
} else {
  puts "eco: no edit"
}

# no cell added, removed, moved or resized
set cells_edited [cell_states]
set cell_faults {}
dict for {name state} $cells_start {
  if {![dict exists $cells_edited $name]} {
    lappend cell_faults "$name removed"
  } elseif {[dict get $cells_edited $name] ne $state} {
    lappend cell_faults "$name changed from {$state} to {[dict get $cells_edited $name]}"
  }
}
dict for {name state} $cells_edited {
  if {![dict exists $cells_start $name]} {
    lappend cell_faults "$name added"
  }
}
if {[llength $cell_faults]} {
  foreach fault [lrange $cell_faults 0 19] {
    puts "eco: cell $fault"
  }
  error "eco: the edit added, removed, moved or resized [llength $cell_faults] cells"
}
if {[scan_check]} {
  error "eco: the edit broke scan chains or enables"
}

# touched nets
# A signal net is touched when its pins or ports changed, or when it is new or gone. Supply nets keep
# their wiring whatever the edit did to their connections.
set terms_edited [net_terms]
set touched {}
set supply_changed {}
dict for {name state} $terms_edited {
  if {![dict exists $terms_start $name] || [lindex [dict get $terms_start $name] 1] ne [lindex $state 1]} {
    if {[lindex $state 0]} {
      lappend supply_changed $name
    } else {
      lappend touched $name
    }
  }
}
dict for {name state} $terms_start {
  if {![dict exists $terms_edited $name]} {
    if {[lindex $state 0]} {
      error "eco: the edit removed the special net $name"
    }
    lappend touched $name
  }
}
set touched [lsort $touched]
foreach name $supply_changed {
  puts "eco: special net $name changed its connections and keeps its wiring"
}
puts "eco: [llength $touched] nets touched"
set handle [open $build/touched.txt w]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco: touched $name, removed"
  } elseif {![dict exists $terms_start $name]} {
    puts "eco: touched $name, new, [llength [lindex [dict get $terms_edited $name] 1]] pins"
  } else {
    puts "eco: touched $name, [llength [lindex [dict get $terms_start $name] 1]] pins before and\
          [llength [lindex [dict get $terms_edited $name] 1]] after"
  }
  puts $handle $name
}
close $handle

# the touched nets lose their wires
set to_route {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    lappend to_route $name
  }
}
write_def $build/patched.def

# The touched nets are routed in a scratch session from the patched DEF, in which every other net is held
# as special wiring (flow/scripts/eco_route_held.tcl). That session writes their wires, which are
# copied back here shape for shape.
set route_script [file join [file dirname [info script]] eco_route_held.tcl]
set route_started [clock seconds]
if {[catch {exec [info nameofexecutable] -exit $route_script >& $build/held_route.log} message]} {
  error "eco: the scratch route failed, see $build/held_route.log ($message)"
}
puts "eco: scratch route, [expr {[clock seconds] - $route_started}] s"

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $shapes
}

proc encode_wire {net steps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $values id type
        $encoder newPath [dict get $junctions $id] $type
      }
      short {
        lassign $values id layer type
        $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      virtual {
        lassign $values id layer type
        $encoder newPathVirtualWire [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $values x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $values x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext 0]
      }
      via {
        lassign $values name id
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "eco: net [$net getName] uses via $name, which the database lacks"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $values name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $values 0]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
      default {
        error "eco: unknown wire step $kind on net [$net getName]"
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# rerouted wires
set rerouted {}
set handle [open $build/rerouted.txt]
while {[gets $handle line] >= 0} {
  lassign $line name steps shapes
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $to_route $name] < 0} {
    error "eco: the scratch route gave wires to $name, which is not to be routed"
  }
  encode_wire $net $steps
  if {[wire_shapes [$net getWire]] ne $shapes} {
    error "eco: the wires of $name differ from the scratch route's"
  }
  lappend rerouted $name
}
close $handle
foreach name $to_route {
  if {[lsearch -exact $rerouted $name] < 0} {
    error "eco: $name was not routed"
  }
}
puts "eco: [llength $rerouted] of [llength $touched] touched nets routed,\
      [expr {[llength $touched] - [llength $rerouted]}] removed or left with fewer than two pins"

if {[cell_states] ne $cells_start} {
  error "eco: cells changed during the route"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_clock_skew
report_corners "metal ECO, extracted"
report_design_area

if {[scan_check]} {
  error "scan chains or enables are broken"
}
puts "eco: done in [expr {[clock seconds] - $started}] s"
