source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach vt $vts {
  read_lef [kit_cell_lef $vt]
}
foreach name $kit_macros {
  read_lef [kit_macro_lef $name]
}
read_libraries
read_verilog [file join $build 1_synth.v]
link_design $design
read_constraints
run_hook setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# DIE SIZE
# Flops are counted at the area of their scan twins, which replace them after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_pairs {
    if {[regexp "^${flop}_(ASAP7_75t_.*)\$" $name -> suffix]} {
      set master [$db findMaster ${twin}_$suffix]
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]

set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set height [snap_up [expr {max(sqrt($core_area * $aspect), $sram_height + $north_strip_min)}] $slice_grid_y]
set width [snap_up [expr {$core_area / $height}] $slice_grid_x]

# A later release of a frozen slice keeps its outline
if {[info exists ::env(SLICE_OUTLINE)]} {
  lassign $::env(SLICE_OUTLINE) width height
}

puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $width $height]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS
# SRAM A (ways 0 and 1) on the west edge, mirrored so that its pins face the pipeline; SRAM B (ways 2
# and 3) on the east edge. Both stand on the south edge, leaving the north strip to the channel logic.
set srams {}
set state_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend srams [$inst getName] }
    fakeram7_256x32 { lappend state_srams [$inst getName] }
  }
}
lassign [lsort $srams] sram_a sram_b
place_macro -macro_name $sram_a -location [list 0 0] -orientation MY
place_macro -macro_name $sram_b -location [list [expr {$width - $sram_width}] 0] -orientation R0

# SRAM S beside the pipeline, in the middle of the logic between A and B, its top level with theirs
set state_master [$db findMaster fakeram7_256x32]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
set state_x [snap_down [expr {($width - $state_width) / 2.0}] $slice_grid_x]
set state_y [snap_down [expr {$sram_height - $state_height}] $m4_pitch]
place_macro -macro_name [lindex $state_srams 0] -location [list $state_x $state_y] -orientation R0

save_stage 2_1_floorplan
