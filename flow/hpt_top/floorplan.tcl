source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach vt $vts {
  read_lef [kit_cell_lef $vt]
}
foreach name $kit_macros {
  read_lef [kit_macro_lef $name]
}
foreach name $blocks {
  read_lef [block_lef $name]
}
read_libraries
read_verilog [file join $build 1_synth.v]
link_design $design
read_constraints
run_hook setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# DIE
set slice_master [$db findMaster hpt_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel_width [snap_down $channel $top_grid_x]
set column_pitch [expr {$slice_width + $channel_width}]
set slice_x0 [snap_up $west_column $top_grid_x]
set width [expr {$slice_x0 + 4 * $slice_width + 3 * $channel_width}]
set south_y [snap_up $edge_strip $top_grid_y]
set north_y [snap_up [expr {$south_y + $slice_height + $spine}] $top_grid_y]
set height [snap_up [expr {$north_y + $slice_height + $edge_strip}] $top_grid_y]
set width [snap_up $width $top_grid_x]

puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um (%.2f to 1), channels %.3f um" \
  $slice_width $slice_height $width $height [expr {$width / $height}] $channel_width]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source [file join $platform_dir openRoad make_tracks.tcl]

# SLICES
# Slice c and slice c + 4 share column c, counted from the west column. The south row is mirrored about
# the x axis, so its channel pins face the south edge and its spine pins the spine.
set slices [instances_of hpt_slice]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$slice_x0 + $column * $column_pitch}]
  place_macro -macro_name [lindex $slices $column] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [lindex $slices [expr {$column + 4}]] -location [list $x $south_y] -orientation MX
}

# HEAP REGISTER FILES
set rf64 [instances_of fakeregfile_64x64]
set rf32 [instances_of fakeregfile_32x46]
set stack [list {*}[lrange $rf32 0 1] {*}$rf64 {*}[lrange $rf32 2 3]]
set stack_height [expr {[llength $stack] - 1}]
set stack_height [expr {$stack_height * $regfile_gap}]
foreach name $stack {
  set master [[$block findInst $name] getMaster]
  set stack_height [expr {$stack_height + [microns [$master getHeight]]}]
}
set spine_middle [expr {($south_y + $slice_height + $north_y) / 2.0}]
set y [snap_down [expr {$spine_middle + $stack_height / 2.0}] $m4_pitch]
foreach name $stack {
  set master [[$block findInst $name] getMaster]
  set y [snap_down [expr {$y - [microns [$master getHeight]]}] $m4_pitch]
  place_macro -macro_name $name -location [list $regfile_stack_x $y] -orientation MY
  set y [expr {$y - $regfile_gap}]
}

# The banks' read and write buses run north and south along the stack's pin edge, so cells keep clear
# of a strip beside it for their wires
set stack_boxes {}
foreach name $stack {
  set box [[$block findInst $name] getBBox]
  lappend stack_boxes [lmap value [list [$box xMax] [$box yMin] [$box yMax]] {microns $value}]
}
set stack_east [tcl::mathfunc::max {*}[lmap box $stack_boxes {lindex $box 0}]]
set stack_bottom [tcl::mathfunc::min {*}[lmap box $stack_boxes {lindex $box 1}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $stack_boxes {lindex $box 2}]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set end_cap_width [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set channel_west [expr {$stack_east + $macro_halo_x + $end_cap_width + 2 * $site_width}]
create_blockage -region [list $channel_west $stack_bottom [expr {$channel_west + $regfile_pin_channel}] $stack_top]

# CHANNELS
# Soft blockages keep the placer's logic out of the channels; repeaters may still be legalized there
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$slice_x0 + $column * $column_pitch + $slice_width}]
  foreach y [list $south_y $north_y] {
    create_blockage -soft -region [list $x $y [expr {$x + $channel_width}] [expr {$y + $slice_height}]]
  }
}

# ISOLATION ENABLE
# The power intent names this buffer's output, so repair may not remove or replace it
set_dont_touch [get_cells u_iso_enable]

save_stage 2_1_floorplan
