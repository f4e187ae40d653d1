module hpt_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;
  import hpt_tb_pkg::*;

  localparam realtime RING_PERIOD = 5.0ns;

  // CLOCKS AND RESETS
  real         period_ns;
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  bit          core_reset_on = 1'b1;     // the resets follow these at the next edge of their clocks
  bit          ring_reset_on = 1'b1;

  // DUT PORTS
  wire  [SLICES-1:0]         ch_cpl_valid;
  wire  [SLICES-1:0]         ch_cpl_ready;
  wire  [SLICES*LINE_W-1:0]  ch_cpl_addr;
  wire  [SLICES*FIELD_W-1:0] ch_cpl_field;
  wire  [SLICES-1:0]         ch_cpl_enable;
  wire  [SLICES-1:0]         ch_mwr_valid;
  wire  [SLICES-1:0]         ch_mwr_ready;
  wire  [SLICES*LINE_W-1:0]  ch_mwr_addr;
  wire  [SLICES*FIELD_W-1:0] ch_mwr_field;
  wire  [SLICES-1:0]         ch_wlk_req_valid;
  wire  [SLICES-1:0]         ch_wlk_req_ready;
  wire  [SLICES*LINE_W-1:0]  ch_wlk_req_addr;
  wire  [SLICES-1:0]         ch_wlk_rsp_valid;
  wire  [SLICES-1:0]         ch_wlk_rsp_hit;
  wire  [SLICES*FIELD_W-1:0] ch_wlk_rsp_field;
  wire  [SLICES-1:0]         ch_wlk_enable;
  wire                       mig_req_valid;
  wire                       mig_req_ready;
  wire                       mig_rsp_valid;
  wire                       mig_rsp_ready;
  wire  [PAGE_W-1:0]         mig_rsp_page;
  wire  [COUNT_W-1:0]        mig_rsp_count;
  wire                       mig_rsp_last;
  wire                       ring_in_valid;
  wire                       ring_in_ready;
  wire  [RING_W-1:0]         ring_in_data;
  wire                       ring_out_valid;
  wire                       ring_out_ready;
  wire  [RING_W-1:0]         ring_out_data;
  wire                       tck;
  wire                       trst_n;
  wire                       tms;
  wire                       tdi;
  wire                       tdo;
  wire                       hp_switch_en;
  wire                       hp_power_good;
  logic                      scan_en;
  logic                      test_mode;
  logic [SCAN_CHAINS-1:0]    scan_in;
  wire  [SCAN_CHAINS-1:0]    scan_out;

  // BENCH STATE
  string       test_name;
  int unsigned seed;
  logic        checks_on;
  logic        withdraw_ok;
  bit          power_lost_flag;
  int          since_core_release;
  bit          guard_ticks;          // switch the completion streams to guard lines around ticks
  bit          window_on;
  longint unsigned window_start;
  longint      window_accepted [SLICES];
  int          power_low_cycles;
  int          power_high_cycles;
  longint unsigned switch_rise_cycle;
  longint unsigned switch_fall_cycle;
  longint unsigned power_rise_cycle;
  bit          switch_fell_once;
  bit          served;               // the channel enables were high since the switch last rose
  logic        switch_last;
  logic        power_last;
  logic        enable_last;
  logic        lookup_enable_last;
  longint unsigned lookup_enable_fall_cycle;
  longint unsigned completion_enable_fall_cycle;
  bit          off_reported;
  bit          unknown_reported;
  bit          ready_reported;
  int          core_reset_cycles;
  longint unsigned first_ready_cycle;
  longint unsigned first_lookup_cycle;
  longint      counter_base [SLICES][4];  // counter values when the bench's counts restarted

  // DESIGN UNDER TEST
  hpt_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ch_cpl_valid     (ch_cpl_valid),
    .ch_cpl_ready     (ch_cpl_ready),
    .ch_cpl_addr      (ch_cpl_addr),
    .ch_cpl_field     (ch_cpl_field),
    .ch_cpl_enable    (ch_cpl_enable),
    .ch_mwr_valid     (ch_mwr_valid),
    .ch_mwr_ready     (ch_mwr_ready),
    .ch_mwr_addr      (ch_mwr_addr),
    .ch_mwr_field     (ch_mwr_field),
    .ch_wlk_req_valid (ch_wlk_req_valid),
    .ch_wlk_req_ready (ch_wlk_req_ready),
    .ch_wlk_req_addr  (ch_wlk_req_addr),
    .ch_wlk_rsp_valid (ch_wlk_rsp_valid),
    .ch_wlk_rsp_hit   (ch_wlk_rsp_hit),
    .ch_wlk_rsp_field (ch_wlk_rsp_field),
    .ch_wlk_enable    (ch_wlk_enable),
    .mig_req_valid    (mig_req_valid),
    .mig_req_ready    (mig_req_ready),
    .mig_rsp_valid    (mig_rsp_valid),
    .mig_rsp_ready    (mig_rsp_ready),
    .mig_rsp_page     (mig_rsp_page),
    .mig_rsp_count    (mig_rsp_count),
    .mig_rsp_last     (mig_rsp_last),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .hp_switch_en     (hp_switch_en),
    .hp_power_good    (hp_power_good),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH MODELS
  for (genvar channel = 0; channel < SLICES; channel++) begin : g_channel
    hpt_tb_channel #(
      .CHANNEL (channel)
    ) u_channel (
      .clk           (core_clk),
      .checks_on     (checks_on),
      .withdraw_ok   (withdraw_ok),
      .cpl_valid     (ch_cpl_valid[channel]),
      .cpl_ready     (ch_cpl_ready[channel]),
      .cpl_addr      (ch_cpl_addr[LINE_W*channel +: LINE_W]),
      .cpl_field     (ch_cpl_field[FIELD_W*channel +: FIELD_W]),
      .cpl_enable    (ch_cpl_enable[channel]),
      .mwr_valid     (ch_mwr_valid[channel]),
      .mwr_ready     (ch_mwr_ready[channel]),
      .mwr_addr      (ch_mwr_addr[LINE_W*channel +: LINE_W]),
      .mwr_field     (ch_mwr_field[FIELD_W*channel +: FIELD_W]),
      .wlk_req_valid (ch_wlk_req_valid[channel]),
      .wlk_req_ready (ch_wlk_req_ready[channel]),
      .wlk_req_addr  (ch_wlk_req_addr[LINE_W*channel +: LINE_W]),
      .wlk_rsp_valid (ch_wlk_rsp_valid[channel]),
      .wlk_rsp_hit   (ch_wlk_rsp_hit[channel]),
      .wlk_rsp_field (ch_wlk_rsp_field[FIELD_W*channel +: FIELD_W]),
      .wlk_enable    (ch_wlk_enable[channel])
    );
  end

  hpt_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .checks_on  (checks_on),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_ready  (ring_out_ready),
    .out_data   (ring_out_data)
  );

  hpt_tb_tap u_tap (
    .checks_on (checks_on),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo)
  );

  hpt_tb_mig u_mig (
    .clk         (core_clk),
    .checks_on   (checks_on),
    .withdraw_ok (withdraw_ok),
    .req_valid   (mig_req_valid),
    .req_ready   (mig_req_ready),
    .rsp_valid   (mig_rsp_valid),
    .rsp_ready   (mig_rsp_ready),
    .rsp_page    (mig_rsp_page),
    .rsp_count   (mig_rsp_count),
    .rsp_last    (mig_rsp_last)
  );

  hpt_tb_power u_power (
    .clk        (core_clk),
    .switch_en  (hp_switch_en),
    .power_good (hp_power_good)
  );

  // CLOCK GENERATION
  initial begin
    realtime high;
    realtime low;
    period_ns = 0.892857;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.892857;
    end
    high = period_ns / 2.0 * 1.0ns;
    low = period_ns * 1.0ns - high;
    core_clk = 1'b0;
    // The period comes from the command line, so the delays are not constants
    /* verilator lint_off ZERODLY */
    forever begin
      #(low);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  initial begin
    ring_clk = 1'b0;
    #(1.1ns);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_rst_n <= !core_reset_on;
  end

  always @(posedge ring_clk) begin
    ring_rst_n <= !ring_reset_on;
  end

  // CYCLE COUNT AND RESET WINDOWS
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n !== 1'b1) begin
      since_core_release <= 0;
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
      if (since_core_release < 1000) begin
        since_core_release <= since_core_release + 1;
      end
    end
  end

  assign withdraw_ok = (core_rst_n !== 1'b1) || (since_core_release < 16) || power_lost_flag;

  // GUARD LINES AROUND TICKS
  // A completion within EPOCH_FREE cycles of an epoch change may use either epoch, so near each predicted
  // tick the streams read lines that no other completion reads.
  always @(posedge core_clk) begin
    if (guard_ticks) begin
      for (int channel = 0; channel < SLICES; channel++) begin
        channel_setting[channel].guard = near_tick(cycle, EPOCH_GUARD + 32);
      end
    end
  end

  // THROUGHPUT WINDOW
  always @(posedge core_clk) begin
    if (window_on) begin
      for (int channel = 0; channel < SLICES; channel++) begin
        if (ch_cpl_valid[channel] && ch_cpl_ready[channel]) begin
          window_accepted[channel]++;
        end
      end
    end
  end

  // PORTS WHILE OFF, IN RESET AND AROUND THE SEQUENCE
  always @(posedge core_clk) begin
    power_low_cycles = (hp_power_good === 1'b1) ? 0 : power_low_cycles + 1;
    power_high_cycles = (hp_power_good === 1'b1) ? power_high_cycles + 1 : 0;
    if (checks_on) begin
      if ($isunknown({ch_cpl_ready, ch_cpl_enable, ch_mwr_valid, ch_wlk_req_ready, ch_wlk_rsp_valid, ch_wlk_enable,
                      mig_req_ready, mig_rsp_valid, hp_switch_en}) && !unknown_reported) begin
        fail("a control output of hpt_top is unknown after reset");
        unknown_reported = 1'b1;
      end
      if (power_low_cycles > 6) begin
        if (({ch_cpl_ready, ch_wlk_req_ready, ch_mwr_valid, ch_wlk_rsp_valid, ch_wlk_rsp_hit, ch_cpl_enable,
              ch_wlk_enable} !== '0 || ch_mwr_addr !== '0 || ch_mwr_field !== '0 || ch_wlk_rsp_field !== '0)
            && !off_reported) begin
          fail($sformatf("slices off but the channel ports are not clamped (cpl_ready %b, wlk_req_ready %b, mwr_valid %b, wlk_rsp_valid %b)",
                         ch_cpl_ready, ch_wlk_req_ready, ch_mwr_valid, ch_wlk_rsp_valid));
          off_reported = 1'b1;
        end
        if ($isunknown({ch_cpl_ready, ch_cpl_enable, ch_mwr_valid, ch_mwr_addr, ch_mwr_field, ch_wlk_req_ready,
                        ch_wlk_rsp_valid, ch_wlk_rsp_hit, ch_wlk_rsp_field, ch_wlk_enable, mig_req_ready,
                        mig_rsp_valid, mig_rsp_page, mig_rsp_count, mig_rsp_last, hp_switch_en, scan_out})
            && !unknown_reported) begin
          fail("a top output is unknown while the slices are off");
          unknown_reported = 1'b1;
        end
      end else begin
        off_reported = 1'b0;
      end
      if ((|ch_cpl_ready || |ch_wlk_req_ready) && hp_power_good === 1'b1 && power_high_cycles < 19
          && !ready_reported) begin
        fail($sformatf("channel ready high %0d cycles after power-good rose, before the slice reset can have ended",
                       power_high_cycles));
        ready_reported = 1'b1;
      end
      if (core_reset_cycles > 3 && (|ch_cpl_ready || |ch_wlk_req_ready || mig_req_ready === 1'b1)) begin
        fail("a port is ready during core reset");
      end
    end
  end

  // ISOLATION AT THE CHANNEL PORTS
  // The constraints give the clamp enables two cycles, which is safe only while the channel outputs already
  // stand at their clamp values in the cycle in which iso_en changes. The bench sees iso_en through the
  // switch and power-good: the switch is open only while the slices are isolated, iso_en falls 21 cycles
  // or more after power-good rises, and it rises at most 4 cycles after power-good is lost.
  localparam int ISO_RELEASE_EARLIEST = 19;
  localparam int ISO_LOSS_LATEST = 4;

  int                iso_power_up_run;     // cycles in a row with power-good high, up to the last cycle
  int                iso_power_down_run;
  bit                iso_from_draining;    // lookup enable fell in service, switch not yet opened
  logic              iso_lookup_enable_last;
  logic              iso_isolated;
  logic              iso_clamped;
  logic [SLICES-1:0] iso_handshake;        // ready and valid outputs of each channel

  initial begin
    iso_power_up_run = 0;
    iso_power_down_run = 0;
    iso_from_draining = 1'b0;
    iso_lookup_enable_last = 1'b0;
  end

  always @(posedge core_clk) begin
    if (hp_power_good === 1'b1) begin
      iso_power_up_run <= (iso_power_up_run < 1000) ? iso_power_up_run + 1 : iso_power_up_run;
      iso_power_down_run <= 0;
    end else begin
      iso_power_up_run <= 0;
      iso_power_down_run <= (iso_power_down_run < 1000) ? iso_power_down_run + 1 : iso_power_down_run;
    end
    if (core_rst_n !== 1'b1 || hp_power_good !== 1'b1 || power_lost_flag || hp_switch_en !== 1'b1) begin
      iso_from_draining <= 1'b0;
    end else if (ch_wlk_enable[0] !== 1'b1 && iso_lookup_enable_last === 1'b1 && ch_cpl_enable[0] !== 1'b1) begin
      iso_from_draining <= 1'b1;
    end
    iso_lookup_enable_last <= ch_wlk_enable[0];
  end

  assign iso_isolated = hp_switch_en === 1'b0
                     || (hp_power_good !== 1'b1 && iso_power_down_run >= ISO_LOSS_LATEST)
                     || (hp_power_good === 1'b1 && iso_power_up_run < ISO_RELEASE_EARLIEST);
  assign iso_clamped = {ch_cpl_ready, ch_wlk_req_ready, ch_mwr_valid, ch_wlk_rsp_valid, ch_wlk_rsp_hit, ch_cpl_enable,
                        ch_wlk_enable} === '0
                    && ch_mwr_addr === '0 && ch_mwr_field === '0 && ch_wlk_rsp_field === '0;
  assign iso_handshake = ch_cpl_ready | ch_wlk_req_ready | ch_mwr_valid | ch_wlk_rsp_valid;

  a_iso_release: assert property (@(posedge core_clk) disable iff (!checks_on)
      iso_isolated |-> iso_clamped)
    else fail_repeated("a_iso_release", $sformatf(
      "a_iso_release: slices isolated but a channel output is off its clamp value (cpl_ready %b, wlk_req_ready %b, mwr_valid %b, wlk_rsp_valid %b, wlk_rsp_hit %b, cpl_enable %b, wlk_enable %b)",
      ch_cpl_ready, ch_wlk_req_ready, ch_mwr_valid, ch_wlk_rsp_valid, ch_wlk_rsp_hit, ch_cpl_enable, ch_wlk_enable));

  for (genvar channel = 0; channel < SLICES; channel++) begin : g_iso
    a_iso_edge: assert property (@(posedge core_clk) disable iff (!checks_on)
        ch_cpl_enable[channel] && !$past(ch_cpl_enable[channel]) |-> !iso_handshake[channel])
      else fail($sformatf(
        "a_iso_edge: channel %0d ready or valid high in the cycle its enables rose (cpl_ready %b, wlk_req_ready %b, mwr_valid %b, wlk_rsp_valid %b)",
        channel, ch_cpl_ready[channel], ch_wlk_req_ready[channel], ch_mwr_valid[channel], ch_wlk_rsp_valid[channel]));

    // The switch opens 3 cycles after iso_en rises, so the first powering-down cycle is 3 before it. A
    // ready may still be high in the last draining cycle, so no valid may be high on either side then or
    // in the cycle after, while the clamp changes the ports.
    a_iso_fall: assert property (@(posedge core_clk) disable iff (!checks_on)
        !hp_switch_en && $past(hp_switch_en) && iso_from_draining |-> $past(iso_handshake[channel], 3) == 1'b0
        && $past(ch_mwr_valid[channel] | ch_wlk_rsp_valid[channel], 4) == 1'b0
        && $past(ch_cpl_valid[channel] | ch_wlk_req_valid[channel], 4) == 1'b0
        && $past(ch_cpl_valid[channel] | ch_wlk_req_valid[channel], 3) == 1'b0)
      else fail($sformatf(
        "a_iso_fall: channel %0d has a ready or valid high in the first cycle after draining ended, or a valid in the last draining cycle",
        channel));
  end

  // SEQUENCER ORDER SEEN AT THE PORTS
  always @(posedge core_clk) begin
    int checked;
    if (ch_cpl_enable[0] === 1'b1) begin
      served = 1'b1;
    end
    if (checks_on && hp_switch_en === 1'b1 && switch_last === 1'b0) begin
      switch_rise_cycle = cycle;
      served = 1'b0;
      if (hp_power_good === 1'b1) begin
        fail("hp_switch_en rose while power-good still reads high");
      end
      if (switch_fell_once && cycle - switch_fall_cycle < 64'(MIN_OFF_CYCLES)) begin
        fail($sformatf("hp_switch_en rose %0d cycles after it fell, before the minimum off time of %0d",
                       cycle - switch_fall_cycle, MIN_OFF_CYCLES));
      end
    end
    if (checks_on && hp_switch_en === 1'b0 && switch_last === 1'b1) begin
      switch_fall_cycle = cycle;
      switch_fell_once = 1'b1;
      // After a power-down from service: no request left behind, and every field in memory
      if (!power_lost_flag && core_rst_n === 1'b1 && served) begin
        power_off_cycle = cycle;
        // Power-down step 4 comes at least STOP_LATENCY + 8 cycles after the lookup enable fell, and the
        // switch opens 3 cycles later
        if (cycle - lookup_enable_fall_cycle < longint'(STOP_LATENCY) + 11) begin
          fail($sformatf("hp_switch_en fell %0d cycles after ch_wlk_enable, within the stop latency of late lookups",
                         cycle - lookup_enable_fall_cycle));
        end
        checked = 0;
        for (int channel = 0; channel < SLICES; channel++) begin
          if (channel_count[channel].wlk_outstanding != 0) begin
            fail($sformatf("power-off with %0d lookups of channel %0d unanswered",
                           channel_count[channel].wlk_outstanding, channel));
          end
          if (channel_count[channel].cpl_presented && !channel_setting[channel].offer_disabled) begin
            fail($sformatf("power-off with a completion of channel %0d presented and not taken", channel));
          end
          if (channel_count[channel].wlk_presented && !channel_setting[channel].offer_disabled) begin
            fail($sformatf("power-off with a lookup of channel %0d presented and not taken", channel));
          end
          checked += reference_check_memory(channel, 1'b0, '0, "power-off");
        end
        $display("power-off: %0d line fields compared with the reference", checked);
      end
    end
    if (checks_on && hp_power_good === 1'b1 && power_last !== 1'b1) begin
      power_rise_cycle = cycle;
    end
    if (checks_on && ch_cpl_enable[0] === 1'b1 && enable_last !== 1'b1 && cycle - power_rise_cycle < 200) begin
      if (cycle - power_rise_cycle < 19 || cycle - power_rise_cycle > 30) begin
        fail($sformatf("channel enables rose %0d cycles after power-good, expected about 22",
                       cycle - power_rise_cycle));
      end
    end
    if (checks_on && first_ready_cycle == 0 && ch_wlk_req_ready[0] === 1'b1) begin
      first_ready_cycle = cycle;
    end
    if (checks_on && first_lookup_cycle == 0 && ch_wlk_req_valid[0] && ch_wlk_req_ready[0] === 1'b1) begin
      first_lookup_cycle = cycle;
    end
    if (ch_wlk_enable[0] !== 1'b1 && lookup_enable_last === 1'b1) begin
      lookup_enable_fall_cycle = cycle;
    end
    if (ch_cpl_enable[0] !== 1'b1 && enable_last === 1'b1) begin
      completion_enable_fall_cycle = cycle;
    end
    lookup_enable_last = ch_wlk_enable[0];
    switch_last = hp_switch_en;
    power_last = hp_power_good;
    enable_last = ch_cpl_enable[0];
  end

  // REGISTER ACCESS
  task automatic read_register(input logic [3:0] node, input logic [7:0] address, output logic [31:0] data);
    bit error;
    u_ring.read(node, address, data, error);
    if (error) begin
      fail($sformatf("ring read of node %0d word 0x%02h answered with error", node, address));
    end
  endtask

  task automatic write_register(input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    bit error;
    u_ring.write(node, address, data, error);
    if (error) begin
      fail($sformatf("ring write of node %0d word 0x%02h answered with error", node, address));
    end
  endtask

  task automatic expect_register(input logic [3:0] node, input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(node, address, data);
    if (data !== expected) begin
      fail($sformatf("%s: node %0d word 0x%02h reads 0x%08h, expected 0x%08h", what, node, address, data, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [3:0] node, input logic [7:0] address, input string what);
    logic [31:0] data;
    bit error;
    u_ring.access(write, node, address, 32'h5a5a_0000 | 32'(address), data, error);
    if (!error) begin
      fail($sformatf("%s: ring %s of node %0d word 0x%02h answered without error", what,
                     write ? "write" : "read", node, address));
    end
  endtask

  // WAITS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_until(input longint unsigned at);
    while (cycle < at) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit, input string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    read_register(NODE_TOP, REG_SEQ_STATUS, status);
    while (status[2:0] !== state && cycle - start < 64'(limit)) begin
      wait_cycles(64);
      read_register(NODE_TOP, REG_SEQ_STATUS, status);
    end
    if (status[2:0] !== state) begin
      fail($sformatf("%s: sequencer in state %0d after %0d cycles, expected %0d", what, status[2:0], cycle - start,
                     state));
    end
  endtask

  // SEQUENCER
  task automatic power_up(input bit hold);
    logic [31:0] status;
    write_register(NODE_TOP, REG_CTRL, hold ? 32'h2 : 32'h1);
    if (hold) begin
      wait_state(SEQ_TEST_HOLD, 20000, "power-up to test hold");
      expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h63, "test hold status");
    end else begin
      wait_state(SEQ_TRACKING, 20000, "power-up to tracking");
      expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h62, "tracking status");
      if (ch_cpl_enable !== '1 || ch_wlk_enable !== '1) begin
        fail($sformatf("tracking with channel enables %b %b", ch_cpl_enable, ch_wlk_enable));
      end
    end
  endtask

  task automatic power_down();
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    wait_state(SEQ_OFF, 40000, "power-down");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "off status");
  endtask

  task automatic check_fields(input string when);
    int checked;
    checked = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      checked += reference_check_memory(channel, 1'b0, '0, when);
    end
    $display("%s: %0d line fields compared with the reference", when, checked);
  endtask

  task automatic enter_test_hold();
    write_register(NODE_TOP, REG_CTRL, 32'h3);
    wait_state(SEQ_TEST_HOLD, 40000, "entry to test hold");
    check_fields("test hold entry");
  endtask

  task automatic leave_test_hold(input bit tracking);
    write_register(NODE_TOP, REG_CTRL, tracking ? 32'h1 : 32'h0);
    wait_state(tracking ? SEQ_TRACKING : SEQ_OFF, 40000, "leaving test hold");
  endtask

  // TRAFFIC
  task automatic traffic_stop();
    int waited;
    bit busy;
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].cpl_percent = 0;
      channel_setting[channel].wlk_percent = 0;
      channel_setting[channel].shadow_attack = 1'b0;
      channel_setting[channel].pair_mode = 1'b0;
      cpl_script[channel].delete();
      wlk_script[channel].delete();
      pair_script[channel].delete();
      if (channel_setting[channel].mwr_percent < 50) begin
        channel_setting[channel].mwr_percent = 100;
      end
    end
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      busy = 1'b0;
      for (int channel = 0; channel < SLICES; channel++) begin
        busy |= channel_count[channel].cpl_presented || channel_count[channel].wlk_presented
                || channel_count[channel].wlk_outstanding != 0;
      end
    end while (busy && waited < 4000);
    if (busy) begin
      fail("traffic did not come to rest within 4000 cycles of stopping it");
    end
    wait_cycles(64);
  endtask

  task automatic set_all(input int cpl_percent, input int wlk_percent, input int mwr_percent);
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].cpl_percent = cpl_percent;
      channel_setting[channel].wlk_percent = wlk_percent;
      channel_setting[channel].mwr_percent = mwr_percent;
    end
  endtask

  // SLICE COUNTERS
  // The counters compared with the bench's counts, in the order of counter_base
  localparam logic [7:0] COUNTED_WORDS [4] = '{REG_CPL_HIT, REG_CPL_MISS, REG_MWR, REG_WLK};

  // Every slice's counters are requested at once, so that the responses also show the ring's order.
  task automatic check_counters(input bit after_mbist);
    int id [SLICES][5];
    logic [RING_W-1:0] response;
    bit was_lost;
    logic [31:0] value [5];
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int word = 0; word < 5; word++) begin
        u_ring.send(u_ring.request_packet(1'b0, 4'(channel), (word < 4) ? COUNTED_WORDS[word] : REG_PARITY, '0),
                    id[channel][word]);
      end
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int word = 0; word < 5; word++) begin
        u_ring.wait_answer(id[channel][word], response, was_lost);
        if (was_lost || response[45]) begin
          fail($sformatf("slice %0d counter word %0d not read", channel, word));
        end
        value[word] = response[31:0];
      end
      for (int word = 0; word < 4; word++) begin
        value[word] = value[word] - 32'(counter_base[channel][word]);
      end
      if (longint'(value[0]) + longint'(value[1]) != channel_count[channel].cpl_accepted) begin
        fail($sformatf("slice %0d CPL_HIT %0d + CPL_MISS %0d differ from %0d completions accepted",
                       channel, value[0], value[1], channel_count[channel].cpl_accepted));
      end
      if (longint'(value[0]) < channel_count[channel].cpl_surely_hit) begin
        fail($sformatf("slice %0d CPL_HIT %0d below the %0d completions that must hit", channel, value[0],
                       channel_count[channel].cpl_surely_hit));
      end
      if (longint'(value[1]) < channel_count[channel].cpl_surely_miss) begin
        fail($sformatf("slice %0d CPL_MISS %0d below the %0d completions that must miss", channel, value[1],
                       channel_count[channel].cpl_surely_miss));
      end
      if (longint'(value[2]) != channel_count[channel].mwr_accepted) begin
        fail($sformatf("slice %0d MWR %0d differs from %0d metadata writes accepted", channel, value[2],
                       channel_count[channel].mwr_accepted));
      end
      if (longint'(value[3]) != channel_count[channel].wlk_answered) begin
        fail($sformatf("slice %0d WLK %0d differs from %0d lookups answered", channel, value[3],
                       channel_count[channel].wlk_answered));
      end
      if (value[4] != 0 && !after_mbist) begin
        fail($sformatf("slice %0d PARITY counts %0d errors", channel, value[4]));
      end
    end
  endtask

  // After a power-good loss the events of the lost operations are uncertain, so the counts restart from
  // the registers.
  task automatic restart_counts();
    logic [31:0] value;
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int word = 0; word < 4; word++) begin
        read_register(4'(channel), COUNTED_WORDS[word], value);
        counter_base[channel][word] = longint'(value);
      end
      channel_counts_clear(channel);
    end
  endtask

  task automatic slice_sum(input logic [7:0] address, output longint total);
    logic [31:0] value;
    total = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      read_register(4'(channel), address, value);
      total += longint'(value);
    end
  endtask

  // HEAP
  // Slots come in index order. A full heap shows the min-heap order; an entry is never empty.
  task automatic check_heap_order(input string when);
    logic [COUNT_W-1:0] count [HEAP_ENTRIES];
    if (u_mig.beats.size() != HEAP_ENTRIES) begin
      return;
    end
    for (int slot = 0; slot < HEAP_ENTRIES; slot++) begin
      count[slot] = u_mig.beats[slot][COUNT_W-1:0];
    end
    for (int slot = 0; slot < HEAP_ENTRIES; slot++) begin
      if (2 * slot + 1 < HEAP_ENTRIES && count[2 * slot + 1] < count[slot]) begin
        fail($sformatf("%s: heap slot %0d count %0d above its child %0d count %0d", when, slot, count[slot],
                       2 * slot + 1, count[2 * slot + 1]));
      end
      if (2 * slot + 2 < HEAP_ENTRIES && count[2 * slot + 2] < count[slot]) begin
        fail($sformatf("%s: heap slot %0d count %0d above its child %0d count %0d", when, slot, count[slot],
                       2 * slot + 2, count[2 * slot + 2]));
      end
    end
  endtask

  // Every beat of the last drain is a candidate with its expected count, and no page comes twice.
  task automatic check_drained(input string when, inout int returned [longint]);
    longint page;
    int count;
    for (int index = 0; index < u_mig.beats.size(); index++) begin
      page = longint'(u_mig.beats[index][HEAP_W-1:COUNT_W]);
      count = int'(u_mig.beats[index][COUNT_W-1:0]);
      if (!candidate_count.exists(page)) begin
        fail($sformatf("%s returned page 0x%09h, which no slice forwarded", when, page));
      end else if (candidate_count[page] != count) begin
        fail($sformatf("%s returned page 0x%09h with count %0d, expected %0d", when, page, count,
                       candidate_count[page]));
      end
      if (returned.exists(page)) begin
        fail($sformatf("%s returned page 0x%09h again", when, page));
        returned[page]++;
      end else begin
        returned[page] = 1;
      end
    end
  endtask

  task automatic expect_empty_drain(input string when);
    int candidates;
    u_mig.drain(candidates);
    if (candidates != 0) begin
      fail($sformatf("%s: drain returned %0d candidates, expected only the end marker", when, candidates));
    end
  endtask

  // RESETS
  task automatic start(input int unsigned run_seed);
    reset_state(run_seed);
    checks_on = 1'b0;
    power_lost_flag = 1'b0;
    guard_ticks = 1'b0;
    window_on = 1'b0;
    since_core_release = 0;
    core_reset_cycles = 0;
    power_low_cycles = 0;
    power_high_cycles = 0;
    switch_fell_once = 1'b0;
    served = 1'b0;
    switch_last = 1'b0;
    power_last = 1'b0;
    enable_last = 1'b0;
    lookup_enable_last = 1'b0;
    lookup_enable_fall_cycle = 0;
    completion_enable_fall_cycle = 0;
    off_reported = 1'b0;
    unknown_reported = 1'b0;
    ready_reported = 1'b0;
    first_ready_cycle = 0;
    first_lookup_cycle = 0;
    power_rise_cycle = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int word = 0; word < 4; word++) begin
        counter_base[channel][word] = 0;
      end
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_reset_on = 1'b1;
    ring_reset_on = 1'b1;
    wait_cycles(200);
    ring_reset_on = 1'b0;
    u_tap.trst_n = 1'b1;
    core_reset_on = 1'b0;
    @(posedge core_clk);
    epoch_base = cycle;
    epoch_base_valid = 1'b1;
    wait_cycles(20);
    checks_on = 1'b1;
    u_tap.reset_by_tms();
  endtask

  // Power-good falls while the slices are on; their dirty fields are lost.
  task automatic lose_power();
    power_lost_flag = 1'b1;
    power_lost = 1'b1;
    power_force_low = 1'b1;
  endtask

  task automatic after_power_loss();
    for (int channel = 0; channel < SLICES; channel++) begin
      reference_resync(channel);
    end
    power_force_low = 1'b0;
    power_lost = 1'b0;
    power_lost_flag = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------------------------------------------

  // WORKLOAD
  // Full load across two ticks, half load between them so that the first scrub pass can run, idle after the
  // second so that its scrub finishes, then power-down with every field compared.
  task automatic test_workload();
    longint unsigned tick_one;
    longint unsigned tick_two;
    longint throughput [2];
    longint slowest;
    longint window_length;
    logic [31:0] value;
    longint forwarded;
    longint inserted;
    longint dropped;
    int candidates;
    int checked;

    // The last 16 sets get four lines each in epoch 0 and nothing after, so that the scrub after the second
    // tick has old dirty entries to write back. The 16 sets before them get two lines each in epoch 1,
    // which that scrub must leave dirty.
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = SETS - 32;
      channel_setting[channel].tags = 16;
      channel_setting[channel].hot_percent = 50;
      channel_setting[channel].hot_lines = 512;
      for (int way = 0; way < WAYS; way++) begin
        for (int set = SETS - 16; set < SETS; set++) begin
          cpl_script[channel].push_back(make_line(32'h0800_0000 | (32'(channel) << 24) | 32'(way), 8'(set)));
        end
      end
    end
    set_all(100, 0, 100);
    guard_ticks = 1'b1;
    power_up(1'b0);

    tick_one = tick_cycle(1);
    tick_two = tick_cycle(2);
    for (int round = 0; round < 2; round++) begin
      longint unsigned tick;
      longint unsigned from;
      longint unsigned to;
      tick = (round == 0) ? tick_one : tick_two;
      from = tick - 2000;
      to = (round == 0) ? tick + 4000 : tick + 6000;
      if (round == 1) begin
        wait_until(tick - 3000);
        set_all(100, 0, 100);
      end
      wait_until(from);
      for (int channel = 0; channel < SLICES; channel++) begin
        window_accepted[channel] = 0;
      end
      window_on = 1'b1;
      if (round == 1) begin
        $display("FIGURE power_window_start_ns %0.3f", $realtime);
      end
      wait_until(tick - 400);
      expect_register(NODE_TOP, REG_EPOCH, 32'(round), "epoch before the tick");
      wait_until(tick + 400);
      expect_register(NODE_TOP, REG_EPOCH, 32'(round + 1), "epoch after the tick");
      if (round == 1) begin
        wait_until(tick + 2000);
        $display("FIGURE power_window_end_ns %0.3f", $realtime);
      end
      wait_until(to);
      window_on = 1'b0;
      window_length = longint'(to - from);
      slowest = window_accepted[0];
      for (int channel = 1; channel < SLICES; channel++) begin
        if (window_accepted[channel] < slowest) begin
          slowest = window_accepted[channel];
        end
      end
      throughput[round] = slowest * 1000 / window_length;
      $display("window around tick %0d: %0d cycles, slowest slice accepted %0d completions", round + 1,
               window_length, slowest);
      if (slowest * 2 < window_length) begin
        fail($sformatf("slowest slice accepted %0d completions in %0d cycles around tick %0d, below one per two cycles",
                       slowest, window_length, round + 1));
      end
      if (round == 0) begin
        set_all(50, 0, 100);
        for (int channel = 0; channel < SLICES; channel++) begin
          for (int way = 0; way < 2; way++) begin
            for (int set = SETS - 32; set < SETS - 16; set++) begin
              cpl_script[channel].push_back(make_line(32'h0c00_0000 | (32'(channel) << 24) | 32'(way), 8'(set)));
            end
          end
        end
      end
    end
    $display("FIGURE cpl_per_kcycle %0d", (throughput[0] < throughput[1]) ? throughput[0] : throughput[1]);

    // The scrub after the second tick writes back every entry dirty since epoch 0.
    traffic_stop();
    wait_cycles(3000);
    checked = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      checked += reference_check_memory(channel, 1'b1, 4'd0, "scrub after the second tick");
    end
    $display("scrub after the second tick: %0d lines last read in epoch 0 compared with memory", checked);
    if (checked < SLICES * WAYS * 16) begin
      fail($sformatf("only %0d lines last read in epoch 0 for the scrub check", checked));
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int way = 0; way < 2; way++) begin
        for (int set = SETS - 32; set < SETS - 16; set++) begin
          line_reference_t entry;
          entry = reference_get(channel, make_line(32'h0c00_0000 | (32'(channel) << 24) | 32'(way), 8'(set)));
          if (entry.updates == 0 || entry.newest[15:12] != 4'd1) begin
            fail($sformatf("channel %0d line of set %0d for the scrub age check not read in epoch 1", channel, set));
          end else if (entry.written != 0) begin
            fail($sformatf("channel %0d line of set %0d, dirty since epoch 1, written back by the scrub in epoch 2",
                           channel, set));
          end
        end
      end
    end

    power_down();
    check_counters(1'b0);

    slice_sum(REG_FWD, forwarded);
    read_register(NODE_TOP, REG_HEAP_INSERTS, value);
    inserted = longint'(value);
    read_register(NODE_TOP, REG_HEAP_DROPS, value);
    dropped = longint'(value);
    $display("heap: %0d pages forwarded, %0d inserted, %0d dropped", forwarded, inserted, dropped);
    if (inserted + dropped != forwarded) begin
      fail($sformatf("HEAP_INSERTS %0d + HEAP_DROPS %0d differ from %0d pages forwarded", inserted, dropped, forwarded));
    end
    if (forwarded == 0) begin
      fail("no hot page was forwarded across two ticks at full load");
    end
    u_mig.drain(candidates);
    if (longint'(candidates) != ((inserted < longint'(HEAP_ENTRIES)) ? inserted : longint'(HEAP_ENTRIES))) begin
      fail($sformatf("drain returned %0d candidates after %0d inserts", candidates, inserted));
    end
    check_heap_order("workload drain");
    if (unknown_lines > 0) begin
      note($sformatf("%0d lines left out of the field checks (read near a tick)", unknown_lines));
    end
  endtask

  // LOOKUPS
  task automatic test_lookup();
    int pair_delays [14] = '{-4, -1, 0, 1, 2, 4, 6, 8, 10, 12, 13, 14, 15, 16};
    int fresh;
    int waited;
    bit busy;

    // A lookup held from before power-up is taken in the first cycle the port is open
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].offer_disabled = 1'b1;
      wlk_script[channel].push_back(make_line(TAG_UNTOUCHED | 32'h00ab_0000 | 32'(channel), 8'h11));
    end
    wait_cycles(40);
    for (int channel = 0; channel < SLICES; channel++) begin
      if (channel_count[channel].wlk_accepted != 0) begin
        fail($sformatf("channel %0d took a lookup while the slices are off", channel));
      end
    end
    power_up(1'b0);
    wait_cycles(20);
    if (first_lookup_cycle == 0 || first_lookup_cycle != first_ready_cycle) begin
      fail($sformatf("held lookup taken at cycle %0d, the port first ready at cycle %0d", first_lookup_cycle,
                     first_ready_cycle));
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].offer_disabled = 1'b0;
      if (channel_count[channel].wlk_misses != 1) begin
        fail($sformatf("channel %0d: first lookup after the reset did not miss", channel));
      end
    end

    // Wide addresses: for each address bit a line is read, then looked up as read and with that bit flipped,
    // which must miss. The drain at power-down writes these lines back.
    begin
      logic [LINE_W-1:0] wide [SLICES][LINE_W];
      for (int channel = 0; channel < SLICES; channel++) begin
        for (int bit_index = 0; bit_index < LINE_W; bit_index++) begin
          wide[channel][bit_index] = {8'(rand32(channel)), rand32(channel)};
          cpl_script[channel].push_back(wide[channel][bit_index]);
        end
      end
      wait_cycles(2 * LINE_W + 40);
      for (int channel = 0; channel < SLICES; channel++) begin
        for (int bit_index = 0; bit_index < LINE_W; bit_index++) begin
          wlk_script[channel].push_back(wide[channel][bit_index]);
          wlk_script[channel].push_back(wide[channel][bit_index] ^ (LINE_W'(1) << bit_index));
        end
      end
      wait_cycles(8 * LINE_W + 40);
    end

    // Bound and outcomes under completions: a working set that fits the buffer, lookups of recent lines, of
    // lines no completion reads and of working lines
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 64;
      channel_setting[channel].set_base = 0;
      channel_setting[channel].tags = 4;
      channel_setting[channel].hot_percent = 0;
      channel_setting[channel].wlk_recent_percent = 50;
      channel_setting[channel].wlk_untouched_percent = 30;
      channel_setting[channel].mwr_percent = 100;
    end
    set_all(40, 15, 100);
    wait_cycles(3000);
    set_all(0, 0, 100);
    wait_cycles(100);

    // A completion and a lookup of one line, the lookup from 4 cycles ahead to 16 cycles after
    fresh = 0;
    for (int index = 0; index < 14; index++) begin
      for (int channel = 0; channel < SLICES; channel++) begin
        channel_setting[channel].pair_mode = 1'b1;
        channel_setting[channel].pair_delay = pair_delays[index];
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          pair_script[channel].push_back(make_line(32'h3000_0000 | (32'(channel) << 24) | 32'(fresh >> 7),
                                                   8'h80 | 8'(fresh)));
          fresh++;
        end
      end
      waited = 0;
      do begin
        wait_cycles(8);
        waited += 8;
        busy = 1'b0;
        for (int channel = 0; channel < SLICES; channel++) begin
          busy |= pair_script[channel].size() > 0 || channel_count[channel].wlk_outstanding != 0
                  || channel_count[channel].cpl_presented || channel_count[channel].wlk_presented;
        end
      end while (busy && waited < 2000);
      wait_cycles(20);
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].pair_mode = 1'b0;
    end

    // Lookups in every cycle against completions of lines in the buffer: a completion still gets in every
    // 4 cycles, and a lookup with one ahead is answered within 11 cycles
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].wlk_recent_percent = 100;
      channel_count[channel].cpl_gap_max = 0;
    end
    set_all(100, 100, 100);
    wait_cycles(1500);
    set_all(0, 0, 100);
    wait_cycles(40);
    for (int channel = 0; channel < SLICES; channel++) begin
      if (channel_count[channel].cpl_gap_max > 3) begin
        fail($sformatf("channel %0d: a completion waited %0d cycles under lookups, more than 3", channel,
                       channel_count[channel].cpl_gap_max));
      end
    end

    // Lookups of lines in the write-back queue: fill four ways of 16 sets, then evict with mwr_ready low
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 64; set < 80; set++) begin
          cpl_script[channel].push_back(make_line((32'(channel) << 24) | 32'(way), 8'(set)));
        end
      end
    end
    wait_cycles(300);
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].set_base = 64;
      channel_setting[channel].sets = 16;
      channel_setting[channel].fresh_percent = 100;
      channel_setting[channel].wlk_recent_percent = 100;
    end
    set_all(100, 30, 0);
    wait_cycles(300);
    set_all(100, 30, 100);
    wait_cycles(300);

    traffic_stop();
    for (int channel = 0; channel < SLICES; channel++) begin
      $display("channel %0d: %0d lookups, %0d hits, longest answer %0d, %0d and %0d cycles with 0, 1 and 2 ahead",
               channel, channel_count[channel].wlk_answered, channel_count[channel].wlk_hits,
               channel_count[channel].wlk_latency_max[0], channel_count[channel].wlk_latency_max[1],
               channel_count[channel].wlk_latency_max[2]);
    end
    power_down_under_lookups();
    check_counters(1'b0);
  endtask

  // POWER-DOWN UNDER LOOKUPS
  // Every controller presents a lookup in every cycle from before the disable until the lookup stop latency
  // has run out. Lookups do not hold sts_idle low, so the drain starts once the completion stop latency and
  // its quiet cycles have passed, and the sequence reaches off within the sum of the step times.
  task automatic power_down_under_lookups();
    // Step limits: 2 cycles of status lag and 2 of registers in the sequencer on each condition. A drain
    // pass gets at least one frame in 56 from lookups at line rate.
    localparam longint DRAIN_START_LIMIT = longint'(STOP_LATENCY) + 8 + 4;
    localparam longint DRAIN_PASS_LIMIT = 2 * longint'(SETS) * 56;
    localparam longint DRAINED_LIMIT = 8 + 4;
    localparam longint ISOLATE_LIMIT = longint'(STOP_LATENCY) + 4 + 8 + longint'(LOOKUP_BOUND_BEHIND) + 4;
    localparam longint DRAINING_LIMIT = DRAIN_START_LIMIT + DRAIN_PASS_LIMIT + DRAINED_LIMIT;
    localparam longint SWITCH_LIMIT = DRAINING_LIMIT + ISOLATE_LIMIT + 3;
    localparam int OVERLOAD_CYCLES = 4000;
    localparam int LINE_RATE_PERCENT = 45;  // one lookup in 2.036 cycles is 49%
    longint unsigned requested;
    longint unsigned slowed;
    longint unsigned disabled;
    longint unsigned deadline;
    longint accepted_before [SLICES];
    longint draining_cycles;
    logic [31:0] status;
    bit stalled;

    // Dirty lines for the drain, up to the last sets of the pass
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int index = 0; index < 32; index++) begin
        cpl_script[channel].push_back(make_line(32'h3800_0000 | (32'(channel) << 24) | 32'(index),
                                                8'(8 * index + 7)));
      end
      channel_setting[channel].wlk_recent_percent = 70;
      channel_setting[channel].wlk_untouched_percent = 15;
      channel_setting[channel].stop_delay = STOP_LATENCY;
      channel_setting[channel].late_stop = 1'b0;
    end
    wait_cycles(200);
    set_all(0, 100, 100);
    wait_cycles(40);

    requested = cycle;
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    while (completion_enable_fall_cycle <= requested && cycle - requested < 2000) begin
      @(posedge core_clk);
    end
    if (completion_enable_fall_cycle <= requested) begin
      fail("power-down under lookups: ch_cpl_enable did not fall after tiering was disabled");
      return;
    end
    disabled = completion_enable_fall_cycle;
    for (int channel = 0; channel < SLICES; channel++) begin
      accepted_before[channel] = channel_count[channel].wlk_accepted;
    end
    read_register(NODE_TOP, REG_SEQ_STATUS, status);
    if (status !== 32'h64) begin
      fail($sformatf("power-down under lookups: SEQ_STATUS 0x%08h %0d cycles after ch_cpl_enable fell, expected draining (0x64)",
                     status, cycle - disabled));
    end

    // Above line rate the walker gets no frame and the drain waits, which rule C8 excludes. Lookups are
    // still served, and the drain ends once they come at line rate.
    wait_cycles(OVERLOAD_CYCLES);
    for (int channel = 0; channel < SLICES; channel++) begin
      if ((channel_count[channel].wlk_accepted - accepted_before[channel]) * longint'(LOOKUP_BOUND_BEHIND + 1)
          < longint'(OVERLOAD_CYCLES)) begin
        fail($sformatf("power-down under lookups: channel %0d took too few lookups above line rate", channel));
      end
    end
    set_all(0, LINE_RATE_PERCENT, 100);
    slowed = cycle;

    // Draining ends when the lookup enable falls; lookups are served all through it
    deadline = slowed + 64'(DRAINING_LIMIT);
    while (lookup_enable_fall_cycle <= disabled && cycle < deadline) begin
      @(posedge core_clk);
    end
    stalled = (lookup_enable_fall_cycle <= disabled);
    if (stalled) begin
      read_register(4'd0, REG_STATUS, status);
      fail($sformatf("power-down under lookups: still draining %0d cycles after lookups came down to line rate (slice 0 STATUS 0x%0h)",
                     cycle - slowed, status));

      // Stop the lookups so that the sequence can end and the later checks still run
      set_all(0, 0, 100);
      while (lookup_enable_fall_cycle <= disabled && cycle < deadline + 20000) begin
        @(posedge core_clk);
      end
      if (lookup_enable_fall_cycle <= disabled) begin
        fail("power-down under lookups: draining did not end after the lookups stopped");
        return;
      end
    end
    draining_cycles = longint'(lookup_enable_fall_cycle) - longint'(disabled);
    $display("power-down under lookups: draining took %0d cycles", draining_cycles);
    if (draining_cycles < 24 + 2 * SETS) begin
      fail($sformatf("power-down under lookups: ch_wlk_enable fell %0d cycles after ch_cpl_enable, too soon for a drain pass",
                     draining_cycles));
    end
    for (int channel = 0; channel < SLICES && !stalled; channel++) begin
      longint taken;
      taken = channel_count[channel].wlk_accepted - accepted_before[channel];
      if (taken * longint'(LOOKUP_BOUND_BEHIND + 1) < draining_cycles) begin
        fail($sformatf("power-down under lookups: channel %0d took only %0d lookups in %0d cycles of draining",
                       channel, taken, draining_cycles));
      end
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      accepted_before[channel] = channel_count[channel].wlk_accepted;
    end

    // Lookups presented within the stop latency are taken and answered before the switch opens
    deadline = lookup_enable_fall_cycle + 64'(ISOLATE_LIMIT + 3);
    while (switch_fall_cycle <= lookup_enable_fall_cycle && cycle < deadline + 1000) begin
      @(posedge core_clk);
    end
    if (switch_fall_cycle <= lookup_enable_fall_cycle) begin
      fail("power-down under lookups: hp_switch_en did not fall after ch_wlk_enable");
      return;
    end
    $display("power-down under lookups: switch opened %0d cycles after ch_wlk_enable fell, %0d after ch_cpl_enable",
             switch_fall_cycle - lookup_enable_fall_cycle, switch_fall_cycle - disabled);
    if (switch_fall_cycle > deadline) begin
      fail($sformatf("power-down under lookups: hp_switch_en fell %0d cycles after ch_wlk_enable, later than %0d",
                     switch_fall_cycle - lookup_enable_fall_cycle, ISOLATE_LIMIT + 3));
    end
    if (!stalled && switch_fall_cycle > slowed + 64'(SWITCH_LIMIT)) begin
      fail($sformatf("power-down under lookups: hp_switch_en fell %0d cycles after lookups came down to line rate, later than %0d",
                     switch_fall_cycle - slowed, SWITCH_LIMIT));
    end
    for (int channel = 0; channel < SLICES && !stalled; channel++) begin
      if (channel_count[channel].wlk_accepted == accepted_before[channel]) begin
        fail($sformatf("power-down under lookups: channel %0d took no lookup within the stop latency", channel));
      end
    end

    // Isolated: a lookup presented now is never taken
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].wlk_percent = 0;
      channel_setting[channel].offer_disabled = 1'b1;
      wlk_script[channel].push_back(make_line(TAG_UNTOUCHED | 32'h00cd_0000 | 32'(channel), 8'h5a));
      accepted_before[channel] = channel_count[channel].wlk_accepted;
    end

    // Off once power-good has read low for the minimum off time
    wait_until(switch_fall_cycle + 64'(power_fall_cycles + 4 + MIN_OFF_CYCLES));
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "power-down under lookups: status at the bound");
    for (int channel = 0; channel < SLICES; channel++) begin
      if (channel_count[channel].wlk_accepted != accepted_before[channel]) begin
        fail($sformatf("power-down under lookups: channel %0d took a lookup after the slices were isolated",
                       channel));
      end
    end
  endtask

  // RESETS
  // Each reset alone in mid-traffic, with an access on its own port in the first cycle after it ends.
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] idcode;
    logic [63:0] data_out;
    int id;
    bit error;
    bit was_lost;
    logic [RING_W-1:0] response;
    int candidates;

    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 32;
      channel_setting[channel].tags = 12;
      channel_setting[channel].stop_delay = int'(rand_below(STREAM_TOP, STOP_LATENCY + 1));
    end
    power_up(1'b0);
    set_all(60, 10, 80);
    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0123);
    wait_cycles(1500);

    // Core reset alone
    u_ring.send(u_ring.request_packet(1'b0, NODE_TOP, REG_ID, '0), id);
    core_reset_on = 1'b1;
    wait_cycles(20);
    u_ring.wait_answer(id, response, was_lost);
    if (!response[45] && response[31:0] !== ID_VALUE) begin
      fail($sformatf("ID read in flight at core reset gives 0x%08h without error", response[31:0]));
    end
    expect_error(1'b0, NODE_TOP, REG_ID, "read of ID during core reset");
    expect_error(1'b0, 4'd3, REG_STATUS, "read of slice 3 STATUS during core reset");
    expect_error(1'b1, NODE_TOP, REG_HOT_THRESHOLD, "write during core reset");
    if (mig_req_ready === 1'b1) begin
      fail("mig_req_ready high during core reset");
    end
    u_mig.request = 1'b1;
    wait_cycles(20);
    core_reset_on = 1'b0;
    @(posedge core_clk);
    epoch_base = cycle;
    for (int channel = 0; channel < SLICES; channel++) begin
      reference_resync(channel);
      channel_counts_clear(channel);
      for (int word = 0; word < 4; word++) begin
        counter_base[channel][word] = 0;
      end
    end
    // Error allowed for up to 4 ring cycles after the release, service after that
    u_ring.send(u_ring.request_packet(1'b0, NODE_TOP, REG_ID, '0), id);
    u_ring.wait_answer(id, response, was_lost);
    if (!response[45] && response[31:0] !== ID_VALUE) begin
      fail($sformatf("ID read just after core reset gives 0x%08h", response[31:0]));
    end
    repeat (8) @(posedge ring_clk);
    expect_register(NODE_TOP, REG_ID, ID_VALUE, "ID after core reset");
    expect_register(NODE_TOP, REG_CTRL, 32'h0, "CTRL after core reset");
    expect_register(NODE_TOP, REG_HOT_THRESHOLD, 32'd64, "HOT_THRESHOLD after core reset");
    expect_register(NODE_TOP, REG_EPOCH_LEN, 32'd65536, "EPOCH_LEN after core reset");
    wait_state(SEQ_OFF, 2000, "off after core reset");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "SEQ_STATUS after core reset");
    expect_register(NODE_TOP, REG_EPOCH, 32'h0, "EPOCH after core reset");
    expect_register(4'd5, REG_CPL_HIT, 32'h0, "slice 5 CPL_HIT after core reset");
    u_mig.drain(candidates);
    if (u_mig.accepted_cycle < epoch_base + 64'(HEAP_CLEAR_CYCLES)) begin
      fail($sformatf("drain held over the core reset accepted %0d cycles after the release, before the clear ended",
                     u_mig.accepted_cycle - epoch_base));
    end
    if (candidates != 0) begin
      fail($sformatf("drain after core reset returned %0d candidates", candidates));
    end

    // The streams kept presenting through the reset; they go on once the slices are up
    power_up(1'b0);
    wait_cycles(1500);

    // Ring reset alone
    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0123);
    u_ring.send(u_ring.request_packet(1'b1, NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0456), id);
    for (int node = 0; node < 9; node++) begin
      int other;
      u_ring.send(u_ring.request_packet(1'b0, 4'(node), 8'h00, '0), other);
    end
    repeat (3) @(posedge ring_clk);
    ring_reset_on = 1'b1;
    repeat (12) @(posedge ring_clk);
    if (ch_cpl_enable !== '1) begin
      fail("channel enables fell during a ring reset");
    end
    ring_reset_on = 1'b0;
    while (u_ring.pending() != 0) begin
      @(posedge ring_clk);
    end
    read_register(NODE_TOP, REG_HOT_THRESHOLD, value);
    if (value !== 32'h123 && value !== 32'h456) begin
      fail($sformatf("HOT_THRESHOLD reads 0x%08h after a write cut by the ring reset", value));
    end
    expect_register(NODE_TOP, REG_CTRL, 32'h1, "CTRL kept over the ring reset");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h62, "tracking kept over the ring reset");
    wait_cycles(500);

    // TAP reset alone, in the middle of a shift, with TCK running, then with TCK stopped
    begin
      logic [3:0] captured;
      u_tap.instruction(IR_BYPASS, captured);
      u_tap.abort_at = $realtime + 400ns;
      u_tap.data(40, 64'h00ff_00ff_00ff, data_out);
      u_tap.abort_at = 0;
    end
    u_tap.reset_pin(1'b0);
    u_tap.idle(1);
    u_tap.data(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("first data shift after trst_n reads 0x%08h, expected IDCODE 0x%08h", data_out[31:0],
                     IDCODE_VALUE));
    end
    u_tap.reset_pin(1'b1);
    u_tap.idle(1);
    u_tap.data(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("data shift after trst_n with TCK stopped reads 0x%08h, expected IDCODE", data_out[31:0]));
    end
    if (ch_cpl_enable !== '1) begin
      fail("channel enables fell during a TAP reset");
    end
    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads 0x%08h", idcode));
    end
    wait_cycles(500);

    traffic_stop();
    power_down();
    check_counters(1'b0);
  endtask

  // POWER
  task automatic test_power();
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 64;
      channel_setting[channel].tags = 12;
      channel_setting[channel].wlk_recent_percent = 40;
      // Every controller presents one last request at the end of the stop latency
      channel_setting[channel].stop_delay = STOP_LATENCY;
      channel_setting[channel].late_stop = 1'b1;
    end

    // Power-up and power-down in mid-traffic: requests wait at closed ports, then flow
    set_all(70, 20, 80);
    wait_cycles(200);
    power_up(1'b0);
    wait_cycles(2000);
    power_down();

    // Back to back: disable then enable at once, and enable then disable at once
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].stop_delay = int'(rand_below(STREAM_TOP, STOP_LATENCY + 1));
      channel_setting[channel].late_stop = chance(STREAM_TOP, 50);
    end
    power_up(1'b0);
    wait_cycles(800);
    switch_fall_cycle = 0;
    switch_rise_cycle = 0;
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    write_register(NODE_TOP, REG_CTRL, 32'h1);
    wait_state(SEQ_TRACKING, 20000, "enable after disable");
    if (switch_fall_cycle == 0 || switch_rise_cycle <= switch_fall_cycle) begin
      fail("disable then enable did not switch the slices off and on again");
    end
    wait_cycles(800);
    power_down();
    switch_fall_cycle = 0;
    switch_rise_cycle = 0;
    write_register(NODE_TOP, REG_CTRL, 32'h1);
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    wait_state(SEQ_OFF, 20000, "enable then disable");
    if (switch_rise_cycle == 0 || switch_fall_cycle <= switch_rise_cycle) begin
      fail("enable then disable did not switch the slices on and off again");
    end

    // Power-good lost while on
    power_up(1'b0);
    wait_cycles(800);
    lose_power();
    wait_cycles(8);
    if (ch_cpl_ready !== '0 || ch_wlk_req_ready !== '0 || ch_mwr_valid !== '0) begin
      fail("channel ports not clamped 8 cycles after power-good fell");
    end
    wait_state(SEQ_OFF, 20000, "off after power-good loss");
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h1, "SEQ_ERROR after power-good loss");
    after_power_loss();
    restart_counts();
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    write_register(NODE_TOP, REG_SEQ_ERROR, 32'h1);
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h0, "SEQ_ERROR after clearing");

    // Power-up time-out
    power_never_rises = 1'b1;
    switch_fall_cycle = 0;
    switch_rise_cycle = 0;
    write_register(NODE_TOP, REG_CTRL, 32'h1);
    wait (hp_switch_en === 1'b1);
    wait (hp_switch_en === 1'b0);
    @(posedge core_clk);
    @(posedge core_clk);
    if (switch_fall_cycle - switch_rise_cycle < 64'(POWER_UP_TIMEOUT - 2)
        || switch_fall_cycle - switch_rise_cycle > 64'(POWER_UP_TIMEOUT + 8)) begin
      fail($sformatf("power-up gave up after %0d cycles, expected %0d", switch_fall_cycle - switch_rise_cycle,
                     POWER_UP_TIMEOUT));
    end
    wait_state(SEQ_OFF, 20000, "off after time-out");
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h2, "SEQ_ERROR after time-out");
    wait_cycles(600);
    if (hp_switch_en !== 1'b0) begin
      fail("sequencer retried power-up with SEQ_ERROR set");
    end
    power_never_rises = 1'b0;
    write_register(NODE_TOP, REG_CTRL, 32'h0);
    write_register(NODE_TOP, REG_SEQ_ERROR, 32'h2);
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h0, "SEQ_ERROR cleared");

    power_up(1'b0);
    wait_cycles(1000);
    traffic_stop();
    power_down();
    check_counters(1'b0);
  endtask

  // MEMORY BIST
  localparam int MARCH_CYCLES = 2560;       // ten operations on each of 256 words

  // The first poll comes well before a slice engine can finish
  task automatic wait_mbist_done(output logic [31:0] status);
    int polls;
    longint unsigned started;
    started = cycle;
    polls = 0;
    do begin
      wait_cycles(1000);
      u_tap.mbist_status(status);
      polls++;
      if (polls == 1 && status[0] === 1'b1) begin
        fail($sformatf("MBIST done %0d cycles after the run bit, before a %0d-cycle pass could end (status 0x%08h)",
                       cycle - started, MARCH_CYCLES, status));
      end
    end while (!status[0] && polls < 12);
  endtask

  // Memories in the order of the fail bits
  function automatic string sram_path(int index);
    string slice_memories [3] = '{"u_sram_a", "u_sram_b", "u_sram_s"};
    if (index < 3 * SLICES) begin
      return $sformatf("u_slice_%0d.%s.u_ram", index / 3, slice_memories[index % 3]);
    end
    if (index < 3 * SLICES + 2) begin
      return $sformatf("u_heap.u_rf_l56_%0d.u_ram", index - 3 * SLICES);
    end
    return $sformatf("u_heap.u_rf_l7_%0d.u_ram", index - 3 * SLICES - 2);
  endfunction

  // Each memory of the mask gets a stuck cell, at 0 for an even fail bit and at 1 for an odd one, and exactly
  // those memories must fail
  task automatic mbist_with_stuck_cells(input logic [SRAM_COUNT-1:0] stuck, input string what);
    logic [31:0] status;

    stuck_cell.delete();
    for (int index = 0; index < SRAM_COUNT; index++) begin
      if (stuck[index]) begin
        stuck_cell[sram_path(index)] = index[0];
      end
    end
    stuck_cells_held = 0;
    -> stuck_cells_changed;
    wait_cycles(1);
    if (stuck_cells_held != stuck_cell.num()) begin
      fail($sformatf("%s: %0d memory models took a stuck cell, %0d listed", what, stuck_cells_held,
                     stuck_cell.num()));
    end

    u_tap.mbist_run(1'b1);
    wait_mbist_done(status);
    if (status !== {stuck, 2'b11}) begin
      fail($sformatf("MBIST with %s: status 0x%08h, expected 0x%08h", what, status, {stuck, 2'b11}));
    end else begin
      $display("MBIST with %s: status 0x%08h", what, status);
    end
    u_tap.mbist_run(1'b0);

    stuck_cell.delete();
    stuck_cells_held = 0;
    -> stuck_cells_changed;
    wait_cycles(100);
  endtask

  task automatic test_mbist();
    logic [31:0] idcode;
    logic [31:0] status;
    logic [SRAM_COUNT-1:0] one_of_each;
    logic [3:0] captured;
    logic [63:0] data_out;

    u_tap.read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
    end
    u_tap.instruction(IR_BYPASS, captured);
    u_tap.data(12, 64'ha5c, data_out);
    if (data_out[11:0] !== {12'ha5c} << 1) begin
      fail($sformatf("BYPASS shifted 0xa5c out as 0x%03h", data_out[11:0]));
    end
    u_tap.instruction(4'h5, captured);
    u_tap.data(4, 64'hf, data_out);
    if (data_out[3:0] !== 4'he) begin
      fail($sformatf("unknown instruction 0x5 is not BYPASS (0xf shifted out as 0x%0h)", data_out[3:0]));
    end

    // Not accepted while off, nor during tracking
    u_tap.mbist_run(1'b1);
    wait_cycles(200);
    u_tap.mbist_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("MBIST accepted while off (status 0x%08h)", status));
    end
    u_tap.mbist_run(1'b0);
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 64;
      channel_setting[channel].tags = 8;
    end
    power_up(1'b0);
    set_all(50, 10, 90);
    u_tap.mbist_run(1'b1);
    wait_cycles(300);
    u_tap.mbist_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("MBIST accepted during tracking (status 0x%08h)", status));
    end
    if (ch_cpl_enable !== '1) begin
      fail("tracking disturbed by an MBIST request");
    end
    u_tap.mbist_run(1'b0);
    wait_cycles(500);
    traffic_stop();

    // In test hold every SRAM passes
    enter_test_hold();
    u_tap.mbist_run(1'b1);
    wait_mbist_done(status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("MBIST in test hold: status 0x%08h, expected done and accepted", status));
    end
    if (status[31:2] !== '0) begin
      fail($sformatf("MBIST fail bits 0x%08h", status[31:2]));
    end else if (status[0]) begin
      $display("MBIST: all %0d SRAMs pass", SRAM_COUNT);
    end
    if (mig_req_ready === 1'b1) begin
      fail("mig_req_ready high while MBIST has the heap memories");
    end
    u_tap.mbist_run(1'b0);
    wait_cycles(100);
    u_tap.mbist_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("MBIST status 0x%08h after run fell, expected not done", status));
    end

    // Stuck cells in every memory, then in one memory of each kind
    mbist_with_stuck_cells('1, "a stuck cell in every SRAM");
    one_of_each = '0;
    one_of_each[3 * 2] = 1'b1;                // slice 2 SRAM A
    one_of_each[3 * 4 + 2] = 1'b1;            // slice 4 SRAM S
    one_of_each[3 * SLICES] = 1'b1;           // heap 64x64 bank 0
    one_of_each[3 * SLICES + 5] = 1'b1;       // heap 32x46 bank 3
    mbist_with_stuck_cells(one_of_each, "one stuck SRAM of each kind");

    // trst_n with TCK stopped stops a run
    u_tap.mbist_run(1'b1);
    wait_cycles(1200);
    u_tap.reset_pin(1'b1);
    u_tap.idle(1);
    wait_cycles(MBIST_LIMIT);
    u_tap.mbist_status(status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("MBIST status 0x%08h after trst_n in its run, expected not done", status));
    end

    // Leaving test hold resets the slices and clears the heap
    leave_test_hold(1'b1);
    expect_empty_drain("drain after MBIST");
    set_all(50, 10, 90);
    wait_cycles(1000);
    traffic_stop();
    power_down();
    check_counters(1'b1);
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [31:0] value;
    int id [48];
    logic [RING_W-1:0] packet [48];
    logic [RING_W-1:0] response;
    bit was_lost;
    int count;

    // Reset values; the sequencer leaves reset in powering down and reaches off once power-good has been low
    read_register(NODE_TOP, REG_SEQ_STATUS, value);
    if (value !== 32'h15 && !(value === 32'h10 && cycle > epoch_base + 64'(MIN_OFF_CYCLES))) begin
      fail($sformatf("SEQ_STATUS reads 0x%08h %0d cycles after core reset, expected 0x15", value, cycle - epoch_base));
    end
    wait_state(SEQ_OFF, 2000, "off after core reset");
    expect_register(NODE_TOP, REG_ID, ID_VALUE, "ID");
    expect_register(NODE_TOP, REG_CTRL, 32'h0, "CTRL reset value");
    expect_register(NODE_TOP, REG_EPOCH_LEN, 32'd65536, "EPOCH_LEN reset value");
    expect_register(NODE_TOP, REG_HOT_THRESHOLD, 32'd64, "HOT_THRESHOLD reset value");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "SEQ_STATUS reset value");
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h0, "SEQ_ERROR reset value");
    expect_register(NODE_TOP, REG_EPOCH, 32'h0, "EPOCH reset value");
    expect_register(NODE_TOP, REG_HEAP_STATUS, 32'h0, "HEAP_STATUS after the clear");
    expect_register(NODE_TOP, REG_HEAP_INSERTS, 32'h0, "HEAP_INSERTS reset value");
    expect_register(NODE_TOP, REG_HEAP_DROPS, 32'h0, "HEAP_DROPS reset value");
    for (int node = 0; node < SLICES; node++) begin
      for (int word = 0; word < 7; word++) begin
        expect_register(4'(node), 8'(word), 32'h0, "slice counter reset value");
      end
      expect_register(4'(node), REG_STATUS, 32'h5, "slice STATUS while off");
      expect_error(1'b0, 4'(node), 8'h08, "slice word 0x08");
      expect_error(1'b0, 4'(node), 8'hff, "slice word 0xff");
    end

    // Write then read
    write_register(NODE_TOP, REG_EPOCH_LEN, 32'd70000);
    expect_register(NODE_TOP, REG_EPOCH_LEN, 32'd70000, "EPOCH_LEN written");
    write_register(NODE_TOP, REG_EPOCH_LEN, 32'd100);
    expect_register(NODE_TOP, REG_EPOCH_LEN, 32'd65536, "EPOCH_LEN written below the minimum");
    write_register(NODE_TOP, REG_EPOCH_LEN, 32'd65536);
    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'hffff_ffff);
    expect_register(NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0fff, "HOT_THRESHOLD keeps 12 bits");
    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0123);
    expect_register(NODE_TOP, REG_HOT_THRESHOLD, 32'h0000_0123, "HOT_THRESHOLD written");
    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'd64);
    write_register(NODE_TOP, REG_SEQ_ERROR, 32'h3);
    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h0, "SEQ_ERROR after a write of ones with nothing set");

    // Writes to read-only words change nothing and are answered with error
    expect_error(1'b1, NODE_TOP, REG_ID, "write of ID");
    expect_register(NODE_TOP, REG_ID, ID_VALUE, "ID after a write");
    expect_error(1'b1, NODE_TOP, REG_SEQ_STATUS, "write of SEQ_STATUS");
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "SEQ_STATUS after a write");
    expect_error(1'b1, NODE_TOP, REG_EPOCH, "write of EPOCH");
    expect_register(NODE_TOP, REG_EPOCH, 32'h0, "EPOCH after a write");
    expect_error(1'b1, NODE_TOP, REG_HEAP_INSERTS, "write of HEAP_INSERTS");
    expect_register(NODE_TOP, REG_HEAP_INSERTS, 32'h0, "HEAP_INSERTS after a write");
    expect_error(1'b1, 4'd2, REG_CPL_HIT, "write of a slice counter");
    expect_register(4'd2, REG_CPL_HIT, 32'h0, "slice CPL_HIT after a write");
    expect_error(1'b1, 4'd6, REG_STATUS, "write of a slice STATUS");

    // Unknown words and nodes
    expect_error(1'b0, NODE_TOP, 8'h0a, "top word 0x0a");
    expect_error(1'b1, NODE_TOP, 8'h7f, "top word 0x7f");
    expect_error(1'b0, NODE_TOP, 8'hff, "top word 0xff");
    expect_error(1'b0, 4'd9, 8'h00, "node 9");
    expect_error(1'b1, 4'd12, 8'h01, "node 12");
    expect_error(1'b0, 4'd15, 8'h00, "node 15");

    // In service
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 32;
      channel_setting[channel].tags = 8;
    end
    power_up(1'b0);
    expect_register(NODE_TOP, REG_CTRL, 32'h1, "CTRL after power-up");
    for (int node = 0; node < SLICES; node++) begin
      expect_register(4'(node), REG_STATUS, 32'h5, "slice STATUS idle in tracking");
    end
    set_all(50, 10, 90);
    wait_cycles(1500);
    traffic_stop();
    check_counters(1'b0);

    // Many requests at once, with backpressure at ring_out: responses leave in request order
    u_ring.out_ready_percent = 40;
    count = 0;
    for (int index = 0; index < 48; index++) begin
      int node;
      int word;
      node = int'(rand_below(STREAM_RING, 12));
      word = (node == 8) ? int'(rand_below(STREAM_RING, 11)) : int'(rand_below(STREAM_RING, 9));
      if (index % 11 == 5) begin
        packet[index] = {1'b1, 1'b0, 1'b0, 4'(node), 1'b0, 8'(word), 32'hc0de_0000 | 32'(index)};
      end else begin
        packet[index] = u_ring.request_packet(1'b0, 4'(node), 8'(word), '0);
      end
      u_ring.send(packet[index], id[index]);
      count++;
    end
    for (int index = 0; index < count; index++) begin
      bit expect_error_bit;
      int node;
      int word;
      u_ring.wait_answer(id[index], response, was_lost);
      node = int'(packet[index][44:41]);
      word = int'(packet[index][39:32]);
      expect_error_bit = (node > 8) || (node == 8 && word > 9) || (node < 8 && word > 7);
      if (!packet[index][47] && response[45] !== expect_error_bit) begin
        fail($sformatf("ring request 0x%012h answered with error %b", packet[index], response[45]));
      end
      if (!packet[index][47] && node == 8 && word == 0 && response[31:0] !== ID_VALUE) begin
        fail($sformatf("ID read in a burst gives 0x%08h", response[31:0]));
      end
    end
    u_ring.out_ready_percent = 100;

    power_down();
    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, "SEQ_STATUS after power-down");
  endtask

  // HEAP
  // Pages of different rates in epoch 0, nothing near the tick, so that a model of the sampling buffers gives
  // the forwarded candidates: every hot page with its halved count. The heap is drained while the
  // candidates still arrive.
  task automatic test_heap();
    localparam int THRESHOLD = 64;
    int total;
    logic [PAGE_W-1:0] pages [SLICES][SAMPLE_ENTRIES + 9];
    int targets [SAMPLE_ENTRIES];
    logic [31:0] value;
    longint inserted;
    longint dropped;
    longint forwarded;
    int first_count;
    int second_count;
    int candidates;
    int lowest;
    int returned [longint];
    int waited;

    // Empty heap after reset: only the end marker
    expect_empty_drain("drain after reset");

    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'(THRESHOLD));
    power_up(1'b0);
    sample_model_on = 1'b1;

    // Page numbers spread over all 34 bits, unique in each slice
    for (int channel = 0; channel < SLICES; channel++) begin
      bit used [longint];
      for (int index = 0; index < SAMPLE_ENTRIES + 9; index++) begin
        logic [30:0] spread;
        do begin
          spread = 31'(rand32(STREAM_TOP));
        end while (used.exists(longint'(spread)));
        used[longint'(spread)] = 1'b1;
        pages[channel][index] = {spread, 3'(channel)};
      end
    end

    // Entry k of each buffer takes page k. Five stay below the threshold. Entries 30 to 34 form one search
    // group and start lowest of all, at 8 and entry 33 at 9, so that four new pages replace 30, 31, 32 and
    // 34: in index order on ties, and past a count only one above the least. Each new page is then read up
    // to 260 and page 33 up to 265, which puts the group's keys above 256 while the cold entries stay below
    // 256 and above the group's counts less 256.
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int index = 0; index < SAMPLE_ENTRIES; index++) begin
        if (index < 4 || index == 5) begin
          targets[index] = 20 + 7 * index + channel;
        end else if (index == 4) begin
          targets[index] = 130;
        end else if (index >= 30 && index <= 34) begin
          targets[index] = (index == 33) ? 9 : 8;
        end else begin
          targets[index] = THRESHOLD + ((index * 37 + channel * 11) % 180);
        end
      end

      // Lines of a page cycle through its 64 lines; pages are interleaved
      for (int round = 0; round < 300; round++) begin
        for (int index = 0; index < SAMPLE_ENTRIES; index++) begin
          if (round < targets[index]) begin
            cpl_script[channel].push_back({pages[channel][index], 6'(round)});
          end
        end
      end

      for (int index = SAMPLE_ENTRIES; index < SAMPLE_ENTRIES + 4; index++) begin
        for (int round = 0; round < 260; round++) begin
          cpl_script[channel].push_back({pages[channel][index], 6'(round)});
        end
      end
      for (int round = 9; round < 265; round++) begin
        cpl_script[channel].push_back({pages[channel][33], 6'(round)});
      end

      // The next new page replaces the least cold entry, then a few pages churn the cold entries
      for (int index = SAMPLE_ENTRIES + 4; index < SAMPLE_ENTRIES + 9; index++) begin
        for (int round = 0; round < 1 + (index + channel) % 3; round++) begin
          cpl_script[channel].push_back({pages[channel][index], 6'(round)});
        end
      end
    end

    waited = 0;
    while (waited < 60000) begin
      bit busy;
      busy = 1'b0;
      for (int channel = 0; channel < SLICES; channel++) begin
        busy |= cpl_script[channel].size() > 0 || channel_count[channel].cpl_presented;
      end
      if (!busy) begin
        break;
      end
      wait_cycles(64);
      waited += 64;
    end
    if (cycle > tick_cycle(1) - 500) begin
      fail("heap test completions ran into the tick");
    end
    expect_register(NODE_TOP, REG_HEAP_INSERTS, 32'h0, "HEAP_INSERTS before the tick");
    total = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      sample_tick(channel, COUNT_W'(THRESHOLD));
      total += int'(sample_forwards[channel]);
    end
    sample_model_on = 1'b0;
    $display("heap: %0d candidates expected from %0d slices", total, SLICES);

    // A drain started just before the tick: the candidates arrive while it runs, wait, and are not in it
    wait_until(tick_cycle(1) - 30);
    u_mig.rsp_ready_percent = 70;
    u_mig.drain(first_count);
    check_drained("first drain", returned);
    u_mig.rsp_ready_percent = 100;
    if (u_mig.accepted_cycle >= tick_cycle(1)) begin
      fail($sformatf("the drain requested before the tick was accepted %0d cycles after it",
                     u_mig.accepted_cycle - tick_cycle(1)));
    end else if (first_count != 0) begin
      fail($sformatf("drain accepted before the tick returned %0d candidates that arrived while it ran", first_count));
    end
    expect_register(NODE_TOP, REG_EPOCH, 32'h1, "epoch after the tick");

    // Wait for every candidate, then drain the full heap
    waited = 0;
    do begin
      wait_cycles(200);
      waited += 200;
      read_register(NODE_TOP, REG_HEAP_INSERTS, value);
      inserted = longint'(value);
      read_register(NODE_TOP, REG_HEAP_DROPS, value);
      dropped = longint'(value);
    end while (inserted + dropped < longint'(total) && waited < 6000);
    if (inserted + dropped != longint'(total)) begin
      fail($sformatf("%0d candidates reached the heap (inserted or dropped) within 6000 cycles, expected %0d",
                     inserted + dropped, total));
    end
    // The engine stalls often, so that the heap holds slots read ahead while it waits
    u_mig.rsp_ready_percent = 25;
    u_mig.drain(second_count);
    u_mig.rsp_ready_percent = 100;
    check_drained("second drain", returned);
    check_heap_order("second drain");
    lowest = 4096;
    for (int index = 0; index < second_count; index++) begin
      if (int'(u_mig.beats[index][COUNT_W-1:0]) < lowest) begin
        lowest = int'(u_mig.beats[index][COUNT_W-1:0]);
      end
    end
    expect_empty_drain("third drain");

    slice_sum(REG_FWD, forwarded);
    $display("heap: %0d forwarded, %0d inserted, %0d dropped, drains returned %0d and %0d", forwarded, inserted,
             dropped, first_count, second_count);
    if (forwarded != longint'(total)) begin
      fail($sformatf("slices forwarded %0d pages, expected %0d", forwarded, total));
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      expect_register(4'(channel), REG_FWD, 32'(sample_forwards[channel]), "FWD against the sampling model");
    end
    if (inserted + dropped != forwarded) begin
      fail($sformatf("HEAP_INSERTS %0d + HEAP_DROPS %0d differ from %0d pages forwarded", inserted, dropped, forwarded));
    end

    // The heap kept the hottest: a candidate that no drain returned is not above the least one kept
    foreach (candidate_count[key]) begin
      if (!returned.exists(key)) begin
        if (second_count < HEAP_ENTRIES) begin
          fail($sformatf("page 0x%09h (count %0d) lost while the heap had room", key, candidate_count[key]));
        end else if (candidate_count[key] > lowest) begin
          fail($sformatf("page 0x%09h with count %0d lost while the heap kept a count of %0d", key,
                         candidate_count[key], lowest));
        end
      end
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      expect_register(4'(channel), REG_SAMPLE_DROP, 32'h0, "SAMPLE_DROP with every page in the buffer");
    end
    power_down();
  endtask

  // WRITE-BACK QUEUE
  task automatic test_wbq();
    longint accepted_before [SLICES];
    int stalled;
    int taken;

    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].set_base = 16 * channel;
      channel_setting[channel].sets = 16;
      channel_setting[channel].fresh_percent = 100;
      channel_setting[channel].wlk_recent_percent = 80;
      channel_setting[channel].wlk_untouched_percent = 0;
    end
    power_up(1'b0);

    // R1: four dirty ways in each of 16 sets, then misses with mwr_ready held low
    for (int channel = 0; channel < SLICES; channel++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < 16; set++) begin
          cpl_script[channel].push_back(make_line((32'(channel) << 24) | 32'(way), 8'(16 * channel + set)));
        end
      end
    end
    wait_cycles(400);
    for (int channel = 0; channel < SLICES; channel++) begin
      accepted_before[channel] = channel_count[channel].cpl_accepted;
    end
    set_all(100, 0, 0);
    wait_cycles(600);
    for (int channel = 0; channel < SLICES; channel++) begin
      longint taken;
      taken = channel_count[channel].cpl_accepted - accepted_before[channel];
      // Every miss keeps the entry it reserved for its dirty victim, so exactly the whole queue is taken
      if (taken != longint'(WBQ_DEPTH)) begin
        fail($sformatf("channel %0d accepted %0d dirty-victim misses with mwr_ready low and an empty queue of %0d entries",
                       channel, taken, WBQ_DEPTH));
      end
      if (ch_cpl_ready[channel] !== 1'b0) begin
        fail($sformatf("channel %0d cpl_ready high with the write-back queue full", channel));
      end
      accepted_before[channel] = channel_count[channel].cpl_accepted;
    end

    // S3: the controller goes on taking metadata writes while its completion waits, so the channel moves
    set_all(100, 20, 100);
    wait_cycles(64);
    for (int channel = 0; channel < SLICES; channel++) begin
      if (channel_count[channel].cpl_accepted == accepted_before[channel]) begin
        fail($sformatf("channel %0d: completions stay blocked after the controller took the metadata writes", channel));
      end
    end
    wait_cycles(1000);

    // R2 and S1: completions of the line at the head of the queue, carrying the stale field from memory,
    // accepted just before its write is taken or stalled across it
    set_all(0, 0, 100);
    wait_cycles(100);
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].shadow_attack = 1'b1;
      channel_setting[channel].wlk_percent = 10;
    end
    wait_cycles(4000);
    stalled = 0;
    taken = 0;
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].shadow_attack = 1'b0;
      stalled += channel_count[channel].attack_stalled;
      taken += channel_count[channel].attack_taken;
    end
    $display("sent shadow: %0d stale completions taken before their line's write, %0d stalled across it", taken,
             stalled);
    if (stalled == 0 || taken == 0) begin
      fail("the attack on the sent shadow did not produce both of its cases");
    end

    // Random stalls of mwr_ready under misses
    set_all(100, 10, 40);
    wait_cycles(1500);
    traffic_stop();
    power_down();
    check_counters(1'b0);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int phases;
    longint unsigned phase_start;
    logic [31:0] value;
    int candidates;

    for (int channel = 0; channel < SLICES; channel++) begin
      channel_setting[channel].sets = 1 + int'(rand_below(STREAM_TOP, SETS));
      channel_setting[channel].set_base = int'(rand_below(STREAM_TOP, SETS));
      channel_setting[channel].tags = 1 + int'(rand_below(STREAM_TOP, 24));
      channel_setting[channel].hot_percent = int'(rand_below(STREAM_TOP, 90));
      channel_setting[channel].hot_lines = 16 + int'(rand_below(STREAM_TOP, 1000));
      channel_setting[channel].fresh_percent = int'(rand_below(STREAM_TOP, 30));
      channel_setting[channel].wlk_recent_percent = int'(rand_below(STREAM_TOP, 80));
      channel_setting[channel].wlk_untouched_percent = int'(rand_below(STREAM_TOP, 30));
      channel_setting[channel].stop_delay = int'(rand_below(STREAM_TOP, STOP_LATENCY + 1));
      channel_setting[channel].late_stop = chance(STREAM_TOP, 50);
    end
    power_up(1'b0);
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      for (int channel = 0; channel < SLICES; channel++) begin
        channel_setting[channel].cpl_percent = int'(rand_below(STREAM_TOP, 101));
        channel_setting[channel].wlk_percent = int'(rand_below(STREAM_TOP, 40));
        channel_setting[channel].mwr_percent = 20 + int'(rand_below(STREAM_TOP, 81));
        channel_setting[channel].shadow_attack = chance(STREAM_TOP, 20);
      end
      u_ring.out_ready_percent = 30 + int'(rand_below(STREAM_TOP, 71));
      u_mig.rsp_ready_percent = 30 + int'(rand_below(STREAM_TOP, 71));
      phase_start = cycle;
      read_register(NODE_TOP, REG_SEQ_STATUS, value);
      read_register(4'(rand_below(STREAM_TOP, SLICES)), REG_STATUS, value);
      expect_register(NODE_TOP, REG_ID, ID_VALUE, "ID under traffic");
      u_mig.drain(candidates);
      if (candidates != 0) begin
        fail($sformatf("drain before any tick returned %0d candidates", candidates));
      end
      wait_until(phase_start + 1500);
      if (phase == 2 && seed % 2 == 0) begin
        // A visit to test hold: drain with lookups served, then back to tracking
        for (int channel = 0; channel < SLICES; channel++) begin
          channel_setting[channel].shadow_attack = 1'b0;
        end
        enter_test_hold();
        leave_test_hold(1'b1);
      end
      if (phase == 3 && seed % 2 == 1) begin
        for (int channel = 0; channel < SLICES; channel++) begin
          channel_setting[channel].shadow_attack = 1'b0;
        end
        power_down();
        power_up(1'b0);
      end
    end
    traffic_stop();
    power_down();
    check_counters(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------------------------------------------------------
  task automatic finish_run();
    checks_on = 1'b0;
    $assertoff;
    $display("FIGURE cycles %0d", cycle);
    if (unverified_writes > 0) begin
      $display("note: %0d metadata writes older than the kept history were not matched", unverified_writes);
    end
    report_repeated();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish(0);
  endtask

  longint unsigned watchdog_limit;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case (test_name)
      "workload": watchdog_limit = 170000;
      "heap":     watchdog_limit = 100000;
      default:    watchdog_limit = 60000;
    endcase
    start(seed);
    $display("test %s, seed %0d, core period %0.6f ns, SAMPLE_ENTRIES %0d", test_name, seed, period_ns,
             SAMPLE_ENTRIES);
    case (test_name)
      "workload": test_workload();
      "lookup":   test_lookup();
      "resets":   test_resets();
      "power":    test_power();
      "mbist":    test_mbist();
      "ring":     test_ring();
      "heap":     test_heap();
      "wbq":      test_wbq();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    @(posedge core_clk);
    finish_run();
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (watchdog_limit > 0 && cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

endmodule

