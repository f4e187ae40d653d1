source flow/common.tcl
load_stage 2_2_tapcell

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc stripe {grid layer strap args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}$args
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpt_slice"} {
    lappend slices [$inst getName]
  }
}

# SUPPLY NETS
# The slices' own VDD is the switched rail VDD_HP; both rails have the one ground VSS
add_global_connection -net VDD_HP -inst_pattern {u_slice_[0-7]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_HP

# TOP CELLS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins -nets {VDD VSS}
stripe core M5 $m5_strap -nets {VDD VSS}
stripe core M6 $m6_strap -nets {VDD VSS}
stripe core M7 $core_m7_strap -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICES
# The halo cuts the top's own straps back from the slice edges, where the top's wires drop onto the
# slices' pins
define_pdn_grid -name slices -voltage_domains CORE -macro -instances $slices \
  -halo [lrepeat 4 $slice_strap_clearance]
stripe slices M7 $m7_strap -nets {VDD_HP VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# HEAP REGISTER FILES
# Their supply pins are M4 bars. The analysis feeds each bank's current into one point of its bars, so
# fine M5 to M7 straps cover the whole bank and spread it. No signal crosses the stack, which stands on
# the die's edge.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $kit_macros \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
stripe regfiles M5 $regfile_m5_strap -nets {VDD VSS}
stripe regfiles M6 $regfile_m6_strap -nets {VDD VSS}
stripe regfiles M7 $regfile_m7_strap -nets {VDD VSS}
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
pdngen -reset

# MESH AREAS
# pdngen builds one mesh over a whole domain, so the M8 and M9 meshes are drawn here by area
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set slice_boxes {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
set low_row_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 3}]]
set high_row_bottom [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 1}]]
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]

# The register file stack in the west column draws its current from the bumps beside it. Beyond the
# stack's ends the column holds only a little logic, so there the supply tracks of the listed layers carry
# ground as well. The end banks' ground current then has twice the mesh on its way to the ground bumps
# of the first and last bump rows.
set stack_bottom $die_height
set stack_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_macros} {
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [microns [$box yMin]] - $west_ground_clearance)}]
    set stack_top [expr {max($stack_top, [microns [$box yMax]] + $west_ground_clearance)}]
  }
}

# The supply net of a mesh track at a point of the die, or none. M8 rows carry VDD_HP along each slice
# row, across its channels, and M9 columns carry it over the slices; the rest of both meshes carries VDD
# over the spine, the west column and the channels. One M9 column a slice column stays VDD_HP across the
# spine, so that the eight slices' rails are one net in metal, as the grid check needs.
proc supply_at {layer x y} {
  if {$layer in $::west_ground_layers && $x < $::west_edge && ($y < $::stack_bottom || $y > $::stack_top)} {
    return VSS
  }
  set in_rows [expr {$y > $::rows_bottom && $y < $::rows_top && !($y > $::low_row_top && $y < $::high_row_bottom)}]
  if {$layer eq "M8" && $in_rows && $x > $::west_edge && $x < $::east_edge} {
    return VDD_HP
  }
  foreach box $::slice_boxes {
    lassign $box x1 y1 x2 y2
    if {$layer eq "M9" && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return VDD_HP
    }
  }
  foreach column $::join_columns {
    if {$layer eq "M9" && abs($x - $column) <= $::mesh_width / 2.0 + 0.01 && $y > $::rows_bottom && $y < $::rows_top} {
      return VDD_HP
    }
  }
  if {$x < $::west_edge || ($y > $::low_row_top && $y < $::high_row_bottom)} {
    return VDD
  }
  if {$x < $::east_edge && $y > $::rows_bottom && $y < $::rows_top} {
    return VDD
  }
  return {}
}

proc supply_wire {name} {
  set net [$::block findNet $name]
  set wires [$net getSWires]
  if {[llength $wires]} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc strap {name layer x1 y1 x2 y2} {
  set to_dbu {value {expr {round($value * $::dbu)}}}
  odb::dbSBox_create [supply_wire $name] [$::tech findLayer $layer] \
    [apply $to_dbu $x1] [apply $to_dbu $y1] [apply $to_dbu $x2] [apply $to_dbu $y2] STRIPE
}

# The supply under a whole strap's width, or none where its edges lie over different areas
proc track_supply {layer vertical position at} {
  set nets {}
  foreach offset [list [expr {-$::mesh_width / 2.0}] 0.0 [expr {$::mesh_width / 2.0}]] {
    set across [expr {$position + $offset}]
    lappend nets [expr {$vertical ? [supply_at $layer $across $at] : [supply_at $layer $at $across]}]
  }
  return [expr {[llength [lsort -unique $nets]] == 1 ? [lindex $nets 0] : {}}]
}

proc track_piece {net layer vertical position from to} {
  set half [expr {$::mesh_width / 2.0}]
  if {$vertical} {
    strap $net $layer [expr {$position - $half}] $from [expr {$position + $half}] $to
  } else {
    strap $net $layer $from [expr {$position - $half}] $to [expr {$position + $half}]
  }
}

# Cuts a track into pieces by the supply under it, in steps of a tenth of a micron, with a gap where the
# net changes
proc supply_track {layer vertical position start end} {
  set step 0.1
  set piece_net {}
  set piece_start $start
  set steps [expr {int(($end - $start) / $step)}]
  for {set index 0} {$index <= $steps} {incr index} {
    set at [expr {$start + $index * $step}]
    set net [track_supply $layer $vertical $position $at]
    if {$net eq $piece_net} {
      continue
    }
    if {$piece_net ne {}} {
      set stop [expr {$net eq {} ? $at - $step : $at - $::mesh_gap}]
      track_piece $piece_net $layer $vertical $position $piece_start $stop
      set piece_start [expr {$at + $::mesh_gap - $step}]
    } else {
      set piece_start $at
    }
    set piece_net $net
  }
  if {$piece_net ne {}} {
    track_piece $piece_net $layer $vertical $position $piece_start [expr {$start + $steps * $step}]
  }
}

# M8 rows and M9 columns: VSS on every track of its own, the supply on the tracks between
set half_pitch [expr {$mesh_pitch / 2.0}]
set join_columns {}
foreach box [lsort -real -index 0 $slice_boxes] {
  lassign $box x1 y1 x2 y2
  if {$y1 > $low_row_top} {
    set middle [expr {($x1 + $x2) / 2.0}]
    lappend join_columns [expr {round($middle / $mesh_pitch) * $mesh_pitch}]
  }
}
for {set row 0} {($row + 0.5) * $mesh_pitch < $die_height - $mesh_width} {incr row} {
  set y [expr {($row + 0.5) * $mesh_pitch}]
  strap VSS M8 0 [expr {$y - $mesh_width / 2.0}] $die_width [expr {$y + $mesh_width / 2.0}]
  if {$y + $half_pitch < $die_height - $mesh_width} {
    supply_track M8 0 [expr {$y + $half_pitch}] 0.0 $die_width
  }
}
for {set column 0} {($column + 0.5) * $mesh_pitch < $die_width - $mesh_width} {incr column} {
  set x [expr {($column + 0.5) * $mesh_pitch}]
  strap VSS M9 [expr {$x - $mesh_width / 2.0}] 0 [expr {$x + $mesh_width / 2.0}] $die_height
  if {$x + $half_pitch < $die_width - $mesh_width} {
    supply_track M9 1 [expr {$x + $half_pitch}] 0.0 $die_height
  }
}

# MESH VIAS
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_HP
define_pdn_grid -name meshes -existing
add_pdn_connect -grid meshes -layers {M7 M8}
add_pdn_connect -grid meshes -layers {M8 M9} -cut_pitch 0.114
pdngen

# SUPPLY PINS
# Every M9 strap is a pin of its net, where the bumps are joined
foreach name {VDD VDD_HP VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach box [[supply_wire $name] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VDD_HP VSS} {
  check_power_grid -net $net
}

# PINS
# The channel ports are on M5 like the vertical straps in the edge strips, so they are placed after the
# grid, clear of the straps by two tracks
set pin_clearance 0.2
set track [microns [[$tech findLayer $pin_layer_north_south] getPitch]]
set strap_ranges {}
foreach net {VDD VSS} {
  foreach box [[supply_wire $net] getWires] {
    set in_strip [expr {[microns [$box yMin]] < $rows_bottom || [microns [$box yMax]] > $rows_top}]
    if {$in_strip && ![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer_north_south} {
      lappend strap_ranges [list [expr {[microns [$box xMin]] - $pin_clearance}] \
        [expr {[microns [$box xMax]] + $pin_clearance}]]
    }
  }
}
set strap_ranges [lsort -real -index 0 $strap_ranges]

proc on_strap {x} {
  foreach range $::strap_ranges {
    lassign $range from to
    if {$x > $from && $x < $to} {
      return $range
    }
  }
  return {}
}

# Each channel port stands over its slice's pin of the same name and bit, so the path through the edge
# strip is straight, unless a strap is there. It then moves to the nearer side of the strap, and the
# ports after it keep two tracks apart. The enables, which have no slice pin, stand about 3 um west of
# their interface's valid pin, or east of it near the slice's corner.
set channel_ports {
  ch_cpl_valid cpl_valid 1 ch_cpl_ready cpl_ready 1 ch_cpl_addr cpl_addr 40 ch_cpl_field cpl_field 16
  ch_mwr_valid mwr_valid 1 ch_mwr_ready mwr_ready 1 ch_mwr_addr mwr_addr 40 ch_mwr_field mwr_field 16
  ch_wlk_req_valid wlk_req_valid 1 ch_wlk_req_ready wlk_req_ready 1 ch_wlk_req_addr wlk_req_addr 40
  ch_wlk_rsp_valid wlk_rsp_valid 1 ch_wlk_rsp_hit wlk_rsp_hit 1 ch_wlk_rsp_field wlk_rsp_field 16
}
proc mterm_x {master name} {
  set mpin [lindex [[$master findMTerm $name] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set wanted {}
foreach name [lsort -dictionary $slices] {
  set index [string range $name [string length u_slice_] end]
  set inst [$block findInst $name]
  set x0 [microns [[$inst getBBox] xMin]]
  set edge [expr {[$inst getOrient] eq "R0" ? "top" : "bottom"}]
  foreach {port pin bits} $channel_ports {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set slice_pin [expr {$bits > 1 ? "$pin\[$bit\]" : $pin}]
      dict lappend wanted $edge [list "$port\[[expr {$index * $bits + $bit}]\]" [expr {$x0 + [mterm_x $slice_master $slice_pin]}]]
    }
  }
  foreach {port pin} {ch_cpl_enable cpl_valid ch_wlk_enable wlk_req_valid} {
    set x [expr {$x0 + [mterm_x $slice_master $pin] - round(3.0 / $track) * $track}]
    if {$x < $x0 + 1.0} {
      set x [expr {$x + 2 * round(3.0 / $track) * $track}]
    }
    dict lappend wanted $edge [list "$port\[$index\]" $x]
  }
}
set moved 0
dict for {edge ports} $wanted {
  set edge_y [expr {$edge eq "top" ? $die_height : 0.0}]
  set last -1e9
  foreach entry [lsort -real -index 1 $ports] {
    lassign $entry port x
    set range [on_strap $x]
    if {[llength $range]} {
      lassign $range from to
      set left [expr {$x - ceil(($x - $from) / $track) * $track}]
      set right [expr {$x + ceil(($to - $x) / $track) * $track}]
      set x [expr {$x - $left < $right - $x ? $left : $right}]
      incr moved
    }
    while {$x < $last + 2 * $track || [llength [on_strap $x]]} {
      set x [expr {$x + $track}]
    }
    place_pin -pin_name $port -layer $pin_layer_north_south -location [list $x $edge_y] -force_to_die_boundary
    set last $x
  }
}
puts "channel ports: $moved moved off straps"

# The other ports on the west edge, by interface from north to south
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}
foreach {patterns from to} $west_pins {
  set range [format "%.3f-%.3f" [expr {$from * $die_height}] [expr {$to * $die_height}]]
  set_io_pin_constraint -region left:$range -pin_names [port_names $patterns] -group -order
}
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north_south

save_stage 2_3_pdn
