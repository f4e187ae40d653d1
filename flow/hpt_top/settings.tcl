# DESIGN
set design hpt_top
set kit_macros {fakeregfile_32x46 fakeregfile_64x64}
set blocks {hpt_slice}
set reset_inputs {core_rst_n ring_rst_n trst_n}
set flow_sdc constraints/hpt_top/flow.sdc
set views_sdc constraints/hpt_top/views.sdc

# SYNTHESIS
set vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# LAYOUT
# Repair sizes the scan flops but puts in no plain flop and no clock gate
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}

# FLOORPLAN
# Width: west column, four slices and three channels. Height: two slice rows, the spine and two edge
# strips. Slices 0 to 3 stand R0 in the north row, slices 4 to 7 MX under them.
set west_column 36.0
set channel 12.0                      ;# the specification's limit for a plain channel
set spine 24.0
set edge_strip 5.4                    ;# twenty rows for the channel buffers and clamps
set top_grid_x 0.432                  ;# common multiple of the site width and the M5 pitch
set top_grid_y 2.160                  ;# common multiple of the row height and the M4 pitch
set m4_pitch 0.048
set macro_halo_x 0.5                  ;# keep-out at the slices' and register files' sides
set macro_halo_y 1.0

# Nothing is fenced into the west column: the placer keeps all other cells out of a fence, so fenced
# registers leave their logic in the spine. The heap's register files and the west-edge ports hold the
# heap, the migration port, the TAP and the ring entry in the column.

# The heap's register files stand in one stack across the spine, mirrored so that their pins face east
# into the heap logic, with the level 5 and 6 banks nearest the spine. The stack stands on the west edge:
# with a strip of cells west of it, their wires crossed the stack on M6 alone and overflowed there.
set regfile_stack_x 0.0
set regfile_gap 2.16
set regfile_pin_channel 2.5            ;# no cells beside the stack's pin edge, where its buses run

# PINS
# Channel ports stand on the die edge over the matching pin of their slice. The rest stand on the west
# edge, by interface, each a share of the edge. The heap's register-file stack covers the middle half of
# the west column, where wires cross it on M6 alone, so the ports stand above and below it.
set pin_layer_north_south M5
set pin_layer_west M4
set west_pins {
  {scan_en test_mode scan_in[*] scan_out[*]}              0.90 0.98
  {tck trst_n tms tdi tdo}                                0.87 0.89
  {ring_clk ring_rst_n ring_in_* ring_out_*}              0.79 0.86
  {core_clk core_rst_n}                                   0.77 0.78
  {hp_switch_en hp_power_good}                            0.22 0.23
  {mig_*}                                                 0.03 0.21
}

# TAP CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# POWER GRID
# Rails and M5 to M7 straps under the top's own cells, M7 straps over each slice onto its M6 supply pins,
# then the M8 and M9 meshes by area: VDD over the spine, the west column and the channels, VDD_HP over
# the slice rows, VSS everywhere, and VSS on the supply tracks too in the west column beyond the register
# file stack. The M9 straps are the supply pins where the bumps land.
set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 5.400 offset 1.000}
set core_m7_strap {width 0.544 spacing 0.544 pitch 2.176 offset 1.000}    ;# M7 is nearly free of signals here
set regfile_m5_strap {width 0.120 spacing 0.072 pitch 1.080 offset 0.300}
set regfile_m6_strap {width 0.288 spacing 0.096 pitch 1.080 offset 0.300}
set regfile_m7_strap {width 0.544 spacing 0.544 pitch 2.176 offset 0.300}
set mesh_width 2.000                  ;# the widest strap that M8 and M9 allow
set mesh_pitch 6.000                  ;# one supply and one ground strap in each pitch, 1 um apart
set mesh_gap 2.000                    ;# between VDD and VDD_HP pieces on one track
set west_ground_layers {M8 M9}        ;# supply tracks that carry ground beyond the register file stack
set west_ground_clearance 2.000       ;# from the stack's ends
set slice_strap_clearance 0.5         ;# top straps on M5 to M7 keep this far from a slice edge

# SCAN
# Four chains on core_clk, one on ring_clk and one on tck, on the top's scan ports 16 to 21. The TAP's
# state and instruction flops have asynchronous resets and no scan twin, and stay out of the chains.
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_plan {core_clk {16 17 18 19} ring_clk {20} tck {21}}
set scan_row_height 2.16
set sync_first_stage {\.stage\\?\[0\\?\]}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7                ;# the trees keep off the crowded lower layers
set place_density 0.65

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25.0

# REPAIR AFTER THE TREE
set setup_margin 20.0                 ;# detailed routing lost 10 ps against the global-route estimate
set hold_margin 10.0                  ;# hold inside a block reads 4 to 6 ps worse in flat timing

# ROUTING
# Wires cross the register files on M6 alone. With their stack in the middle of the column, 0.25 overflowed
# over it by one track in 38 places. With the stack on the west edge, 0.25 fills the tightest place beside
# it to the limit, and 0.15 leaves some room.
set routing_adjustment 0.15
