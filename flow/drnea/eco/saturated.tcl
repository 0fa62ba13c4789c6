# ERROR bit 3 on spare cells
#   set  = ev_pass_sent & (rec_sat | rec_ovf)
#   next = rst_n & ((error_bits[3] & ~(write & sel_error & req_wdata[3])) | set)
#   rdata_clk[3] takes read_value[3] | (sel_error & error_bits[3])
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set edit_build [expr {[info exists build] ? $build : $::env(BUILD_DIR)}]

proc stop {message} {
  error "eco edit: $message"
}

proc plain {name} {
  string map {\\ {}} $name
}

# register lookup by name
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^(u_cfg|u_stream_out|u_rst_sync)\.([^$]+)\$} $name -> unit base]} {
    dict lappend registers $unit.$base $inst
  }
}

proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    stop "[llength $found] registers named $name, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[plain [$inst getName]]/$pin is on no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# gate functions from the libraries, as Tcl expressions over in(PIN); empty for registers and macros
proc gate_expression {master pin} {
  if {[dict exists $::expressions $master/$pin]} {
    return [dict get $::expressions $master/$pin]
  }
  set expression ""
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin ne ""} {
    set inputs [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
    }]
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} [get_property $lib_pin function]] {
      switch -- $token {
        ! {append expression ~}
        * {append expression &}
        + {append expression |}
        ^ - ( - ) - 0 {append expression $token}
        1 {append expression {$all}}
        default {
          if {$token ni $inputs} {
            set expression ""
            break
          }
          append expression "\$in($token)"
        }
      }
    }
  }
  dict set ::expressions $master/$pin $expression
  return $expression
}
set expressions [dict create]

# A leaf is a port, a register output or anything without a function: {name inverted}.
proc leaf {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] 0]
    }
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return [list "undriven [$net getName]" 0]
  }
  set inst [$source getInst]
  set pin [[$source getMTerm] getName]
  if {[gate_expression [[$inst getMaster] getName] $pin] ne ""} {
    return ""
  }
  regsub {\$.*} [plain [$inst getName]] {} name
  return [list $name [expr {$pin eq "QN"}]]
}

proc gate_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# gate outputs in the fan-in cone of a net, up to its leaves
proc cone {net} {
  set nets {}
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || [leaf $net] ne ""} {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    foreach {pin input} [gate_inputs [[driver $net] getInst]] {
      lappend stack $input
    }
  }
  return $nets
}

proc support {net} {
  if {[dict exists $::supports $net]} {
    return [dict get $::supports $net]
  }
  set names {}
  if {[set point [leaf $net]] ne ""} {
    set names [list [lindex $point 0]]
  } else {
    foreach {pin input} [gate_inputs [[driver $net] getInst]] {
      set names [lsort -unique [concat $names [support $input]]]
    }
  }
  dict set ::supports $net $names
  return $names
}
set supports [dict create]

# Every value of the named leaves at once: leaf k is the integer whose bit j is bit k of j.
proc enumerate {names} {
  if {[llength $names] > 22} {
    stop "[llength $names] leaves are too many to enumerate"
  }
  set total [expr {1 << [llength $names]}]
  set patterns [dict create]
  set index 0
  foreach name $names {
    set width [expr {1 << $index}]
    set pattern [expr {((1 << $width) - 1) << $width}]
    for {set length [expr {2 * $width}]} {$length < $total} {set length [expr {2 * $length}]} {
      set pattern [expr {$pattern | ($pattern << $length)}]
    }
    dict set patterns $name [expr {$pattern & ((1 << $total) - 1)}]
    incr index
  }
  return [list $patterns [expr {(1 << $total) - 1}]]
}

# random values of the named leaves, width bits each
proc random_patterns {names width} {
  set patterns [dict create]
  foreach name $names {
    set pattern 0
    for {set word 0} {$word < $width / 32} {incr word} {
      set pattern [expr {($pattern << 32) | int(rand() * 4294967296.0)}]
    }
    dict set patterns $name $pattern
  }
  return $patterns
}
expr {srand(1)}

proc value {net patterns all} {
  if {[dict exists $::values $net]} {
    return [dict get $::values $net]
  }
  set point [leaf $net]
  if {$point ne ""} {
    lassign $point name inverted
    set result [dict get $patterns $name]
    if {$inverted} {
      set result [expr {~$result & $all}]
    }
  } else {
    set inst [[driver $net] getInst]
    foreach {pin input} [gate_inputs $inst] {
      set in($pin) [value $input $patterns $all]
    }
    set output [[[driver $net] getMTerm] getName]
    set result [expr "([gate_expression [[$inst getMaster] getName] $output]) & \$all"]
  }
  dict set ::values $net $result
  return $result
}

proc address_is {patterns all address} {
  set result $all
  for {set bit 0} {$bit < 16} {incr bit} {
    set line [dict get $patterns "u_cfg.req_addr\[$bit\]"]
    set result [expr {$result & ((($address >> $bit) & 1) ? $line : ~$line)}]
  }
  return [expr {$result & $all}]
}

proc address_bits {} {
  lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "u_cfg.req_addr\[$bit\]"}
}

# The one net common to the cones whose function over the given leaves is the wanted one, either polarity:
# {net inverted}.
proc find_by_function {label cones names wanted} {
  set common [lindex $cones 0]
  foreach other [lrange $cones 1 end] {
    set common [lmap net $common {expr {$net in $other ? $net : [continue]}}]
  }
  lassign [enumerate $names] patterns all
  set target [apply [list {patterns all} $wanted] $patterns $all]
  set found {}
  set ::values [dict create]
  foreach net $common {
    set leaves [support $net]
    if {[llength $leaves] == 0 || [llength [lmap name $leaves {expr {$name in $names ? [continue] : $name}}]]} {
      continue
    }
    set result [value $net $patterns $all]
    if {$result == $target} {
      lappend found [list $net 0]
    } elseif {$result == (~$target & $all)} {
      lappend found [list $net 1]
    }
  }
  # Nets of one signal through buffers all match; the one nearest the cones, which no other match
  # lies behind, is taken.
  if {[llength $found] > 1} {
    set nearest {}
    foreach candidate $found {
      set behind 0
      foreach other $found {
        if {[lindex $other 0] ne [lindex $candidate 0] && [lindex $candidate 0] in [cone [lindex $other 0]]} {
          set behind 1
        }
      }
      if {!$behind} {
        lappend nearest $candidate
      }
    }
    if {[llength $nearest] == 1} {
      puts "eco edit: $label, [llength $found] nets of one signal through buffers, the last of them taken"
      set found $nearest
    }
  }
  if {[llength $found] != 1} {
    set names [join [lmap candidate $found {[lindex $candidate 0] getName}] ", "]
    stop "$label: [llength $found] nets of the wanted function among the [llength $common] common to the\
          cones[expr {$names eq "" ? "" : " ($names)"}]"
  }
  lassign [lindex $found 0] net inverted
  puts "eco edit: $label is [$net getName][expr {$inverted ? ", inverted" : ""}], driven by\
        [plain [[[driver $net] getInst] getName]] ([[[[driver $net] getInst] getMaster] getName]),\
        confirmed on all [expr {1 << [llength $names]}] values of [llength $names] leaves"
  return [lindex $found 0]
}
set values [dict create]

# source registers
set error_flops [lmap bit {0 1 2} {register "u_cfg.error_bits\[$bit\]"}]
if {[dict exists $registers "u_cfg.error_bits\[3\]"]} {
  stop "u_cfg.error_bits\[3\] exists already"
}
set ev_qn [pin_net [register u_stream_out.ev_pass_sent] QN]
set sat_qn [pin_net [register u_stream_out.rec_sat] QN]
set ovf_qn [pin_net [register u_stream_out.rec_ovf] QN]
set wdata_qn [pin_net [register "u_cfg.req_wdata\[3\]"] QN]
set read_flop [register "u_cfg.rdata_clk\[3\]"]
puts "eco edit: sources [$ev_qn getName] (ev_pass_sent QN), [$sat_qn getName] (rec_sat QN),\
      [$ovf_qn getName] (rec_ovf QN), [$wdata_qn getName] (req_wdata\[3\] QN)"

# The read registers load through a clock gate, on the access cycle, so their D is read_value itself.
foreach bit {0 1 2 3} {
  set clock [driver [pin_net [register "u_cfg.rdata_clk\[$bit\]"] CLK]]
  if {$clock eq "NULL" || ![string match ICG* [[[$clock getInst] getMaster] getName]]} {
    stop "u_cfg.rdata_clk\[$bit\] is not clocked by a clock gate"
  }
}

# reset, write select and read select
set error_cones [lmap flop $error_flops {cone [pin_net $flop D]}]
lassign [find_by_function "the clk domain's reset" $error_cones {scan_mode rst_n u_rst_sync.stages[1]} {
  set mode [dict get $patterns scan_mode]
  expr {(($mode & [dict get $patterns rst_n]) | (~$mode & [dict get $patterns u_rst_sync.stages\[1\]])) & $all}
}] reset reset_inverted
lassign [find_by_function "write and select of ERROR" $error_cones \
  [concat {u_cfg.state[0] u_cfg.state[1] u_cfg.req_we} [address_bits]] {
  set access [expr {[dict get $patterns u_cfg.state\[0\]] & ~[dict get $patterns u_cfg.state\[1\]]}]
  expr {$access & [dict get $patterns u_cfg.req_we] & [address_is $patterns $all 0x0008]}
}] we_sel we_sel_inverted
set read_cones [lmap bit {0 1 2} {cone [pin_net [register "u_cfg.rdata_clk\[$bit\]"] D]}]
lassign [find_by_function "select of ERROR" $read_cones [address_bits] {
  address_is $patterns $all 0x0008
}] sel sel_inverted
if {$reset_inverted || $we_sel_inverted || !$sel_inverted} {
  stop "the mapping takes reset and write select true and the read select inverted"
}

# Read data: the new term goes into the read register's D. A read of ERROR has every other select low,
# so the existing bit 3 reads 0 there and an OR is exact. An inverter at D gives the complement for free.
set read_d [pin_net $read_flop D]
set read_driver [[driver $read_d] getInst]
if {[gate_expression [[$read_driver getMaster] getName] [[[driver $read_d] getMTerm] getName]] eq {~$in(A)}} {
  set read_d_n [pin_net $read_driver A]
} else {
  set read_d_n ""
}
set all [expr {(1 << 4096) - 1}]
set patterns [random_patterns [support $read_d] 4096]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set patterns "u_cfg.req_addr\[$bit\]" [expr {(0x0008 >> $bit) & 1 ? $all : 0}]
}
set values [dict create]
if {[value $read_d $patterns $all] != 0} {
  stop "read_value\[3\] at [$read_d getName] is not 0 when ERROR is read"
}
puts "eco edit: read_value\[3\] is [$read_d getName], 0 on 4096 random values of its\
      [llength [support $read_d]] leaves with the address of ERROR"

# spares
set reach_um [expr {[info exists ::env(ECO_SPARE_REACH)] && $::env(ECO_SPARE_REACH) ne "" ? $::env(ECO_SPARE_REACH) : ""}]
if {$reach_um eq ""} {
  set handle [open flow/drnea/targets.toml]
  set targets [read $handle]
  close $handle
  if {![regexp {\n\[spares\][^\[]*\nreach_um\s*=\s*([0-9.]+)} $targets -> reach_um]} {
    stop "flow/drnea/targets.toml has no \[spares\] reach_um"
  }
}
set reach [expr {round($reach_um * $units)}]

# A spare is free while every input is on a tie and no output drives logic (a flop's QN may carry its chain).
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      set source [driver $net]
      if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
          return 0
        }
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] && [is_free $inst]} {
    lappend spares $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare of a kind with the least Manhattan distance to the cells that the gate joins, which must
# lie within the reach of their centre.
proc take_spare {master label cells} {
  set points [lmap cell $cells {centre $cell}]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {round($x / double([llength $points]))}]
  set y [expr {round($y / double([llength $points]))}]
  set best ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $inst] sx sy
    set cost 0
    foreach point $points {
      incr cost [expr {abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    }
  }
  set where [format "(%.2f, %.2f) um" [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
  if {$best eq ""} {
    stop "$label needs $master, and no free one is left"
  }
  if {$best_distance > $::reach} {
    stop [format "%s needs %s within %.1f um of %s, and the nearest free one, %s, is %.2f um away" \
      $label $master $::reach_um $where [$best getName] [expr {$best_distance / double($::units)}]]
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  lappend ::used [list [$best getName] $master $label [expr {$best_distance / double($::units)}] $where]
  return $best
}
set used {}

proc cell_of {net} {
  [driver $net] getInst
}

# Moves a pin onto a net; spare gates and tie nets are do-not-touch for the repair steps, and stay so.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_saturated_$name]
  $net setSigType SIGNAL
  return $net
}

# gates in the order in which their neighbours are known
set read_term [new_net read_bit3]
if {$read_d_n eq ""} {
  set read_d_n [new_net read_old_n]
  set read_inv [take_spare INVx1_ASAP7_75t_R "the old read bit's complement" [list [cell_of $read_d]]]
  join_pin $read_inv A $read_d
  join_pin $read_inv Y $read_d_n
}
set read_gate [take_spare OAI21x1_ASAP7_75t_R "the read term" \
  [list [cell_of $sel] [cell_of $read_d_n] $read_flop]]
set set_gate [take_spare AOI21x1_ASAP7_75t_R "the set term" [list [cell_of $sat_qn] [cell_of $ovf_qn] [cell_of $ev_qn]]]
set wdata_inv [take_spare INVx1_ASAP7_75t_R "req_wdata\[3\]" [list [cell_of $wdata_qn]]]
set clear_nand [take_spare NAND2x1_ASAP7_75t_R "the clear term" [list [cell_of $we_sel] $wdata_inv]]
set clear_inv [take_spare INVx1_ASAP7_75t_R "the clear term's complement" [list $clear_nand]]
set next_gate [take_spare AO22x1_ASAP7_75t_R "the next state" [list [cell_of $reset] $set_gate]]
set hold_gate [take_spare NOR2x1_ASAP7_75t_R "the hold term" [list $clear_inv $next_gate]]
set flop [take_spare SDFHx1_ASAP7_75t_R "ERROR bit 3" [list $next_gate $hold_gate $read_gate]]

# connections
set bit_n [pin_net $flop QN]
set set_net [new_net set]
set wdata [new_net wdata3]
set clear_n [new_net clear_n]
set clear [new_net clear]
set hold [new_net hold]
set next [new_net next]

join_pin $set_gate A1 $sat_qn
join_pin $set_gate A2 $ovf_qn
join_pin $set_gate B $ev_qn
join_pin $set_gate Y $set_net

join_pin $wdata_inv A $wdata_qn
join_pin $wdata_inv Y $wdata
join_pin $clear_nand A $we_sel
join_pin $clear_nand B $wdata
join_pin $clear_nand Y $clear_n
join_pin $clear_inv A $clear_n
join_pin $clear_inv Y $clear
join_pin $hold_gate A $bit_n
join_pin $hold_gate B $clear
join_pin $hold_gate Y $hold

join_pin $next_gate A1 $reset
join_pin $next_gate A2 $hold
join_pin $next_gate B1 $reset
join_pin $next_gate B2 $set_net
join_pin $next_gate Y $next
join_pin $flop D $next

join_pin $read_gate A1 $sel
join_pin $read_gate A2 $bit_n
join_pin $read_gate B $read_d_n
join_pin $read_gate Y $read_term
join_pin $read_flop D $read_term

# The new cones again, on random values of every leaf, against the RTL's expressions.
set flop_name [plain [$flop getName]]
foreach {net check} [list $next {
  set bit3 [dict get $patterns $flop_name]
  set keep [expr {$bit3 & ~([value $we_sel $patterns $all] & [dict get $patterns u_cfg.req_wdata\[3\]])}]
  set raised [expr {~[value $ev_qn $patterns $all] & ~([value $sat_qn $patterns $all] & [value $ovf_qn $patterns $all])}]
  expr {[value $reset $patterns $all] & ($keep | $raised) & $all}
} $read_term {
  set bit3 [dict get $patterns $flop_name]
  expr {([value $read_d $patterns $all] | (~[value $sel $patterns $all] & $bit3)) & $all}
}] {
  set supports [dict create]
  set names [support $net]
  set all [expr {(1 << 4096) - 1}]
  set patterns [random_patterns $names 4096]
  set values [dict create]
  set result [value $net $patterns $all]
  set values [dict create]
  if {$result != [eval $check]} {
    stop "the new logic at [$net getName] differs from the RTL"
  }
  puts "eco edit: [$net getName] matches the RTL on 4096 random values of [llength $names] leaves"
}

# report
foreach entry $used {
  lassign $entry name master label distance where
  puts [format "eco edit: spare %s (%s) for %s, %.2f um from %s" $name $master $label $distance $where]
}
set handle [open $edit_build/spares_in_use.txt w]
foreach entry $used {
  puts $handle [lindex $entry 0]
}
close $handle
