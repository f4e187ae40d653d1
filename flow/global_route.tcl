source flow/common.tcl
set clock_tree_built 1
load_stage 4_cts
set_propagated_clock [get_clocks -filter "is_virtual == 0"]

# PIN EDGES
# The layer over the pins stays clear of a thin band along each edge that has pins, so that the top can
# drop a via onto a pin wherever its abstract opens the obstruction
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(0.300 * $dbu)}]
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set above [[$box getTechLayer] getUpperLayer]
      while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
        set above [$above getUpperLayer]
      }
      if {$above eq "NULL"} {
        continue
      }
      if {[$box yMax] >= [$die yMax]} {
        dict set edges [$above getName],north 1
      } elseif {[$box yMin] <= [$die yMin]} {
        dict set edges [$above getName],south 1
      } elseif {[$box xMax] >= [$die xMax]} {
        dict set edges [$above getName],east 1
      } elseif {[$box xMin] <= [$die xMin]} {
        dict set edges [$above getName],west 1
      }
    }
  }
}
dict for {key value} $edges {
  lassign [split $key ,] layer edge
  set layer [$tech findLayer $layer]
  switch $edge {
    north { odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] }
    south { odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] }
    east { odb::dbObstruction_create $block $layer [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax] }
    west { odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] }
  }
}

# ROUTING CAPACITY
# The router writes a congestion report only where it finds congestion, so old ones go first
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete [file join $reports 5_1_congestion.rpt] [file join $reports 5_1_congestion_repair.rpt]
global_route -congestion_report_file [file join $reports 5_1_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_congestion_repair.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_clock_skew > [file join $reports 5_1_skew.rpt]
report_clock_latency >> [file join $reports 5_1_skew.rpt]
save_stage 5_1_global_route
