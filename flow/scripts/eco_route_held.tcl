set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $build/patched.def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

set to_route [dict create]
set handle [open $build/touched.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
    dict set to_route $name 1
  }
}
close $handle

# held nets
# Every other signal net becomes special, its wires special wires of the same shapes, so that both
# routers see it as fixed metal: the detailed router would otherwise move sound wires to make way.
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held as special wiring ($boxes shapes), [dict size $to_route] to route"

# route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[dict size $to_route]} {
  global_route -congestion_report_file $build/eco_congestion.rpt
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64
} else {
  close [open $build/eco_drc.rpt w]
}
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the scratch route added or removed cells"
}

# wires of the routed nets, step by step as the encoder takes them, and their shapes for the check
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

set decoder [odb::new_dbWireDecoder]
set handle [open $build/rerouted.txt w]
foreach name [dict keys $to_route] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set steps {}
  $decoder begin $wire
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
      1 {lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]}
      2 {lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
      3 {lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]}
      4 {lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]}
      5 {lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]}
      6 {lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]}
      7 {lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]}
      8 {lappend steps [list rect {*}[$decoder getRect]]}
      9 {lappend steps [list iterm [[$decoder getITerm] getName]]}
      10 {lappend steps [list bterm [[$decoder getBTerm] getName]]}
      11 {error "eco: net $name was routed with a non-default rule, which the copy does not carry"}
      default {error "eco: unknown wire code $code on net $name"}
    }
  }
  puts $handle [list $name $steps [wire_shapes $wire]]
}
close $handle
