# DESIGN
set design hpt_slice
set kit_macros {fakeram_256x128 fakeram7_256x32}
set blocks {}
set reset_inputs {rst_n}
set flow_sdc constraints/hpt_slice/flow.sdc
set views_sdc constraints/hpt_slice/views.sdc

# SYNTHESIS
set vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# LAYOUT
# Repair sizes the scan flops but puts in no plain flop and no clock gate
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* ICG*}

# FLOORPLAN
# Cells, taps and macros fill 66% of the core, as in the plan's sizing of the slice
set utilization 0.66
set placement_growth 1.08             ;# repair buffers, port buffers and taps over the scan netlist
set aspect 1.0
set slice_grid_x 0.432                ;# common multiple of the site width and the M5 pitch
set slice_grid_y 2.160                ;# common multiple of the row height and the M4 pitch
set north_strip_min 16.2              ;# rows above the SRAMs for the channel logic
set m4_pitch 0.048                    ;# macros stand on M4 tracks, where their pins are
set macro_halo_x 3.0                  ;# keep-out beside each SRAM, where its pins escape
set macro_halo_y 1.0                  ;# keep-out above and below

# PINS
# Channel interfaces on the north edge, spine interfaces on the south edge between the SRAMs, each a
# share of the edge
set pin_layer_north_south M5
set north_pins {
  {cpl_valid cpl_ready cpl_addr[*] cpl_field[*]}          0.02 0.32
  {mwr_valid mwr_ready mwr_addr[*] mwr_field[*]}          0.35 0.65
  {wlk_req_valid wlk_req_ready wlk_req_addr[*] wlk_rsp_*} 0.68 0.98
}
set south_pins {
  {scan_en test_mode scan_in[*] scan_out[*]}              0.22 0.27
  {mbist_*}                                               0.28 0.32
  {rst_n cfg_* epoch epoch_tick}                          0.33 0.45
  {core_clk}                                              0.49 0.51
  {fwd_*}                                                 0.54 0.70
  {sts_* evt_*}                                           0.71 0.78
}

# TAP CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# POWER GRID
# M1 and M2 rails under M5 and M6 straps; the M6 straps are the partition's supply pins
set rail_width 0.018
# The M5 offset keeps every strap clear of the ends of the SRAMs' supply bars. A strap over a bar's end
# gets a clipped via that stands 39 nm from the pin beside it, where M4 needs 40.
set m5_strap {width 0.120 spacing 0.072 pitch 2.700 offset 0.400}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set supply_pin_layer M6

# SCAN
# Two chains on core_clk, on scan ports 0 and 1
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_plan {core_clk {0 1}}
set scan_row_height 2.16
set sync_first_stage {\.stage\\?\[0\\?\]}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6                ;# the trees keep off the crowded lower layers
set place_density 0.60                ;# at 0.65 the logic packed round SRAM S, and the global route overflowed there

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25.0

# REPAIR AFTER THE TREE
set setup_margin 20.0                 ;# detailed routing lost 10 ps against the global-route estimate
set hold_margin 10.0                  ;# hold inside a block reads 4 to 6 ps worse in flat timing

# ROUTING
# At 0.25 the global route left three edges one track over beside SRAM S, in the middle
set routing_adjustment 0.20
