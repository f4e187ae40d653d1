source flow/common.tcl
set clock_tree_built 1

# The released routed database, and the patch that scripts/eco_patch.py wrote from the two synthesized
# netlists
read_libraries
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook setup
set_propagated_clock [get_clocks -filter "is_virtual == 0"]
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set out [open [file join $reports eco_patch.rpt] w]

proc fail {message} {
  puts stderr "eco: $message"
  exit 1
}

# Pins of each net, to find afterwards the nets whose connections changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] [net_pins $net]
}
set released_insts {}
set released_places {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [$inst getPlacementStatus]
  dict set released_places [$inst getName] [$inst getLocation]
}

# CHAINS
# Each released chain from its scan input, through SI pins and the buffers on the way
proc next_flops {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $port $flops
  puts $out "released scan chain $port: [llength $flops] flops"
}

# FILLERS
# They come back in the final stage
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts $out "fillers removed: $fillers"

global_route -start_incremental

# NETS OF THE PATCH
# A patch net is a new net, the output of a kept register or macro, a port, or an old net of the same
# function
set patch_nets {}

proc input_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  # An input port feeds its port buffer alone, and new loads go behind that buffer
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc patch_net {spec} {
  if {[dict exists $::patch_nets $spec]} {
    return [dict get $::patch_nets $spec]
  }
  lassign $spec kind first second
  switch $kind {
    net {
      set net [odb::dbNet_create $::block $first]
    }
    old {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        fail "the layout has no net $first"
      }
    }
    port {
      set net [input_port_net $first]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        fail "the layout has no instance $first"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9_.$]+} [$inst getName]_$second _]]
        $iterm connect $net
      }
    }
    default {
      fail "patch net $spec not understood"
    }
  }
  dict set ::patch_nets $spec $net
  return $net
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

# NEW REGISTERS
# Each takes the scan twin of its flop, as the scan swap gives every flop of the flow
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {}
foreach {flop twin} $scan_pairs {
  foreach master [get_lib_cells ${flop}_ASAP7_75t_*] {
    set suffix [string range [get_name $master] [string length $flop] end]
    dict set twins $flop$suffix $twin$suffix
  }
}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell connections clock_twins
  if {![dict exists $twins $cell]} {
    fail "register $name is a $cell, which has no scan twin"
  }
  # Bus bits keep the escaped brackets that the layout gives register names
  set inst [odb::dbInst_create $block [master_of [dict get $twins $cell]] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm SE] connect $scan_enable
  lappend new_registers $inst $clock_twins
}
foreach entry $eco_registers {inst clock_twins} $new_registers {
  foreach {pin spec} [lindex $entry 2] {
    [$inst findITerm $pin] connect [patch_net $spec]
  }
}

# NEW CELLS
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name cell connections
  set inst [odb::dbInst_create $block [master_of $cell] $name]
  foreach {pin spec} $connections {
    [$inst findITerm $pin] connect [patch_net $spec]
  }
  lappend new_cells $inst
}

# CHANGED SINKS
set replaced_nets {}
foreach entry $eco_sinks {
  lassign $entry name pin spec
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "the layout has no register $name"
  }
  set iterm [$inst findITerm $pin]
  lappend replaced_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $spec]
}
puts $out "registers added: [expr {[llength $new_registers] / 2}]"
puts $out "cells added: [llength $new_cells]"
puts $out "register inputs rewired: [llength $eco_sinks]"

# DEAD LOGIC
# Cells of the replaced cones that now drive nothing are removed, back to the registers and ports
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"}]
}

set removed {}
set work $replaced_nets
while {[llength $work]} {
  set work [lassign $work net]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr loads
    } else {
      set driver [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts $out "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $out "  removed $name"
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to, in rounds so that cells between
# new cells follow them. Released cells are held firm while the new ones are legalized.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend points $x $y
    }
  }
  return $points
}

set unplaced [concat $new_cells [dict keys [dict create {*}$new_registers]]]
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] new cells have no placed neighbour"
}

# CLOCK
# A new register joins the leaf net of the nearest released register on its clock
foreach {inst clock_twins} $new_registers {
  lassign [$inst getLocation] x y
  set best {}
  set nearest NULL
  foreach name $clock_twins {
    set twin [$block findInst $name]
    if {$twin eq "NULL"} {
      continue
    }
    lassign [$twin getLocation] twin_x twin_y
    set distance [expr {abs($x - $twin_x) + abs($y - $twin_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $twin
    }
  }
  if {$nearest eq "NULL"} {
    fail "no clock net for [$inst getName]"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  puts $out "clock of [$inst getName]: [$clock_net getName], from [$nearest getName]"
}

# SCAN
# A new register goes into the shortest chain, just ahead of the released scan flop of that chain nearest to
# it, so that the chains stay balanced
foreach {inst clock_twins} $new_registers {
  set shortest [lindex [lsort -integer -index 1 [lmap {port flops} $chains {list $port [llength $flops]}]] 0 0]
  lassign [$inst getLocation] x y
  set best {}
  set nearest NULL
  foreach flop [dict get $chains $shortest] {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set shift_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  set shift_out [[$inst findITerm QN] getNet]
  if {$shift_out eq "NULL"} {
    set shift_out [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_.$]+} [$inst getName]_QN _]]
    [$inst findITerm QN] connect $shift_out
  }
  [$nearest findITerm SI] connect $shift_out
  dict lappend chains $shortest $inst
  puts $out "scan: [$inst getName] in chain $shortest, ahead of [$nearest getName]"
}
foreach {port flops} $chains {
  puts $out "scan chain $port: [llength $flops] flops"
}

global_connect

proc hold_released {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_insts $name] && [dict get $::released_insts $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

hold_released FIRM
detailed_placement
hold_released PLACED

# REPAIR
# Only the new cells and the nets they touch may change; released cells keep their size and place
hold_released FIRM
set new_names [lmap inst [concat $new_cells [dict keys [dict create {*}$new_registers]]] {$inst getName}]
set_dont_touch [get_cells *]
foreach name $new_names {
  unset_dont_touch [get_cells $name]
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
unset_dont_touch [get_cells *]
detailed_placement
hold_released PLACED
check_placement -verbose

# A released cell that moved fails the stage
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_places $name] && [dict get $released_places $name] ne [$inst getLocation]} {
    fail "released cell $name moved from [dict get $released_places $name] to [$inst getLocation]"
  }
}

# WIRES
# Every net whose pins changed loses its wires, and the router routes it again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $released_nets $name] && [dict get $released_nets $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $out "nets with changed pins, routed again: $rerouted"

set added [expr {[llength [$block getInsts]] - [dict size $released_insts] + $fillers + [llength $removed]}]
puts $out "cells added in all, repair included: $added"
close $out

global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
