# PERIODS
# Times are in ps and capacitances in fF, the units of the kit's Liberty
if {$mode eq "scan_shift"} {
  set core_period 10000.0
  set ring_period 10000.0
  set tck_period 10000.0
} else {
  set core_period 892.857
  set ring_period 5000.0
  set tck_period 20000.0
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The heap's register files have a typical view only, so their delays take 10% either way
set regfile_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_delay $regfile_cells

# CASE ANALYSIS
# The sequencer's isolation register and the BIST controller's active register store their true value
# (synthesis keeps register polarity), so holding a register's inverted output at 0 holds its value at 1
proc register_output {pattern} {
  return [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
}

switch $mode {
  func {
    set_case_analysis 0 [get_ports scan_en]      ;# functional mode: flops take their data inputs
    set_case_analysis 0 [get_ports test_mode]    ;# functional mode: clock gates and resets as designed
  }
  slices_off {
    set_case_analysis 0 [get_ports scan_en]      ;# slices off: the top runs in functional mode
    set_case_analysis 0 [get_ports test_mode]    ;# slices off: the top runs in functional mode
    set_case_analysis 0 [register_output u_supply_seq.iso_q*]   ;# slices off: iso_en is 1 and every clamp holds its idle value
  }
  scan_shift {
    set_case_analysis 1 [get_ports scan_en]      ;# shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports test_mode]    ;# shift: clock gates open, reset synchronizers bypassed
  }
  mbist {
    set_case_analysis 0 [get_ports scan_en]      ;# memory test runs with the functional clocking
    set_case_analysis 0 [get_ports test_mode]    ;# memory test runs with the functional clocking
    set_case_analysis 0 [register_output u_mbist.active_q*]     ;# memory test: BIST select is 1 at every SRAM wrapper
  }
  flow {
    # Layout keeps scan_en and test_mode free, so shift paths get hold repair
  }
  default {
    error "unknown mode $mode"
  }
}

# DRIVERS AND LOADS
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers of each clock
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set tck_reference [at_mean_arrival tck]

proc port_budget {reference inputs input_max outputs output_max} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input_max $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output_max $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# CHANNEL COMPLETIONS AND METADATA WRITES
port_budget $core_reference \
  [get_ports {ch_cpl_valid[*] ch_cpl_addr[*] ch_cpl_field[*] ch_mwr_ready[*]}] 400.0 \
  [get_ports {ch_cpl_ready[*] ch_cpl_enable[*] ch_mwr_valid[*] ch_mwr_addr[*] ch_mwr_field[*]}] 400.0

# WRITE LOOKUPS
port_budget $core_reference \
  [get_ports {ch_wlk_req_valid[*] ch_wlk_req_addr[*]}] 360.0 \
  [get_ports {ch_wlk_req_ready[*] ch_wlk_rsp_valid[*] ch_wlk_rsp_hit[*] ch_wlk_rsp_field[*] ch_wlk_enable[*]}] 450.0

# MIGRATION ENGINE
port_budget $core_reference \
  [get_ports {mig_req_valid mig_rsp_ready}] 360.0 \
  [get_ports {mig_req_ready mig_rsp_valid mig_rsp_page[*] mig_rsp_count[*] mig_rsp_last}] 360.0

# SWITCHED SUPPLY
# The external load switch takes its enable asynchronously, and the sequencer waits for power-good, so
# the enable is bounded to one core period from its register and has no hold check
set_max_delay -ignore_clock_latency -to [get_ports hp_switch_en] $core_period      ;# to the load switch
set_false_path -hold -to [get_ports hp_switch_en]                                  ;# asynchronous, no hold

# REGISTER RING
port_budget $ring_reference \
  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}] 2500.0 \
  [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}] 2500.0

# TAP
# TDO changes on the falling edge of TCK, as the standard requires, and the tester samples it at the next
# rising edge, half a period later. In shift TCK runs at 10 ns, which leaves 5 ns, so there TDO keeps the
# functional budget's share of the period (8 of 20 ns), 4 ns.
if {$mode eq "scan_shift"} {
  set tdo_budget [expr {0.4 * $tck_period}]
} else {
  set tdo_budget 8000.0
}
port_budget $tck_reference [get_ports {tms tdi}] 8000.0 [get_ports tdo] $tdo_budget

# SCAN
# Scan ports 0 to 19 carry core_clk chains (the slices' and four of the top's), 20 the ring chain and 21
# the TCK chain. A chain may begin on a falling-edge flop, so a scan input gets a quarter of its clock's
# period and a scan output half. scan_en and test_mode are static through a shift or a test, and count
# from the clock edge.
proc scan_budget {reference period ports} {
  port_budget $reference [get_ports [lmap port $ports {string cat scan_in\[$port\]}]] [expr {$period / 4.0}] \
    [get_ports [lmap port $ports {string cat scan_out\[$port\]}]] [expr {$period / 2.0}]
}
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
scan_budget $core_reference $core_period $core_chains
scan_budget $ring_reference $ring_period {20}
scan_budget $tck_reference $tck_period {21}
port_budget $core_reference [get_ports {scan_en test_mode}] 0.0 {} 0.0

# A tester drives and reads the scan ports in shift mode only, which is timed in its own mode. In the
# other modes nothing outside reads the scan outputs or changes the scan inputs.
if {$mode ne "scan_shift"} {
  set_false_path -from [get_ports {scan_in[*]}]    ;# scan inputs are held outside shift
  set_false_path -to [get_ports {scan_out[*]}]     ;# scan outputs are not read outside shift
}

# ISOLATION
# iso_en falls at the edge at which cfg_enable and both channel enables rise. In a power-down it rises
# three cycles before hp_switch_en falls, once the sequencer has seen the slices drained for the settle
# time after the lookup stop, and no epoch tick reaches a slice from the lookup stop on. After a
# power-good loss it rises within 4 cycles, while the slices may still be running. Every clamp of a
# handshake, event, status or MBIST done bit is timed in one cycle, so those ports read either the slice's
# value or the clamp value at the edge after iso_en changes. The data bits behind them (channel address
# and fields, lookup hit, forward page and count, MBIST fail bits, scan outputs) are read only with their
# valid or done bit, which shows its clamp value at that edge, so their clamps get two cycles. The bench
# checks the channel handshakes at both isolation edges, and that a power-down forwards every page that a
# late epoch tick releases before isolation.
set clamp_data {}
foreach pin [get_pins {u_clamp_channel_*/B u_clamp_spine_*/B}] {
  set name [get_full_name $pin]
  if {![regexp {g_bit\\?\[([0-9]+)\\?\]} $name match bit]} {
    error "isolation: no bit index in clamp pin $name"
  }
  if {[string match {u_clamp_channel_*} $name]} {
    set data [expr {($bit >= 2 && $bit <= 57) || $bit >= 60}]   ;# address, write field, hit, lookup field
  } else {
    set data [expr {($bit >= 1 && $bit <= 46) || $bit >= 56}]   ;# page, count, MBIST fail, scan
  }
  if {$data} {
    lappend clamp_data $pin
  }
}
set_multicycle_path -setup 2 -through $clamp_data      ;# data read only with its valid, clamped in one cycle
set_multicycle_path -hold 1 -through $clamp_data       ;# hold stays at the launching edge

# ASYNCHRONOUS INPUTS
# Resets and power-good enter through synchronizers. Each is bounded to one period of the clock that
# takes it, and has no hold check, since it may change at any time.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period      ;# into the core reset synchronizer
set_false_path -hold -from [get_ports core_rst_n]                                  ;# asynchronous, no hold

# The core reset pin also forces the switch enable, the isolation enable, the channel enables and the slice
# resets, without a clock. Only its assertion passes that way: when it rises, the sequencer's registers still hold the same
# values, so nothing behind these gates changes (the reset check asserts it at every release). These
# paths are not timed.
set_false_path -from [get_ports core_rst_n] -through [get_pins u_iso_enable/A]     ;# isolation enable
set_false_path -from [get_ports core_rst_n] -to [get_ports hp_switch_en]           ;# switch enable
set_false_path -from [get_ports core_rst_n] -to [get_ports {ch_cpl_enable[*] ch_wlk_enable[*]}]  ;# channel enables
set_false_path -from [get_ports core_rst_n] -to [get_pins {u_slice_*/rst_n}]       ;# slice resets
set_max_delay -ignore_clock_latency -from [get_ports hp_power_good] $core_period   ;# into its synchronizer
set_false_path -hold -from [get_ports hp_power_good]                               ;# asynchronous, no hold

# The ring and TAP resets are bounded only to their synchronizers and to the TAP registers that trst_n
# resets directly. With test_mode high, as in shift, both ports also pass around their synchronizers into
# the data inputs of the ring and TCK registers. A shift takes the scan inputs of those registers, so these
# paths are left out of the bounds and are not timed.
set ring_reset_sync [get_cells {u_ring_reset_sync.stage*}]
set tap_reset_registers [get_cells {u_tck_reset_sync.stage* u_tap.tap_state* u_tap.ir* u_tap.ctrl_run* u_tap.run_blocked* u_tap.tdo_q*}]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync $ring_period   ;# into the ring reset synchronizer
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync                             ;# asynchronous, no hold
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to $tap_reset_registers $tck_period   ;# TAP reset and its synchronizer
set_false_path -hold -from [get_ports trst_n] -to $tap_reset_registers                             ;# asynchronous, no hold

# CLOCK CROSSINGS
# Ring and TAP requests reach the core by a four-phase handshake, and the data is held while the request
# is up. The request takes at least one period of the receiving clock through its synchronizer, so the
# paths from the handshake registers and the held data are bounded to one period of the receiving clock
# and have no hold check. The bounds start at those registers only, so that any other path between the
# clocks is timed as a synchronous path and shows up in the reports.
set ring_requests [get_cells {u_ring_*.ring_req* u_ring_*.request_header* u_ring_*.request_write* u_ring_*.request_data*}]
set ring_responses [get_cells {u_ring_*.core_ack* u_ring_*.core_ready* u_ring_*.core_rsp_data* u_ring_*.core_rsp_error*}]
set bist_status [get_cells {u_mbist.accepted_q* u_mbist.done_q* u_mbist.fail_q*}]     ;# held while done is high
set bist_run [get_cells {u_tap.ctrl_run* u_tap.run_blocked*}]                           ;# run request into the core
set_max_delay -ignore_clock_latency -from $ring_responses -to [get_clocks ring_clk] $ring_period ;# core to ring
set_max_delay -ignore_clock_latency -from $ring_requests -to [get_clocks core_clk] $core_period  ;# ring to core
set_max_delay -ignore_clock_latency -from $bist_status -to [get_clocks tck] $tck_period          ;# core to TAP
set_max_delay -ignore_clock_latency -from $bist_run -to [get_clocks core_clk] $core_period       ;# TAP to core
set_false_path -hold -from $ring_responses -to [get_clocks ring_clk]                            ;# crossing, no hold
set_false_path -hold -from $ring_requests -to [get_clocks core_clk]                             ;# crossing, no hold
set_false_path -hold -from $bist_status -to [get_clocks tck]                                    ;# crossing, no hold
set_false_path -hold -from $bist_run -to [get_clocks core_clk]                                  ;# crossing, no hold
