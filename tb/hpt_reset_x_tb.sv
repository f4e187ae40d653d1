// Control outputs of a slice, read at its instance's ports, which a netlist keeps
`define SLICE_CONTROL(s) {s.cpl_ready, s.mwr_valid, s.wlk_req_ready, s.wlk_rsp_valid, s.fwd_valid, \
  s.sts_drained, s.sts_idle, s.sts_wlk_idle, s.evt_cpl_hit, s.evt_cpl_miss, s.evt_mwr, s.evt_wlk, s.evt_fwd, \
  s.evt_sample_drop, s.evt_parity, s.mbist_done}

module hpt_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;

  localparam realtime CORE_PERIOD = 0.892857ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam realtime TCK_PERIOD = 20.0ns;
  localparam realtime RESET_HOLD = 400.0ns;
  localparam int SLICE_CONTROL_W = 16;
  localparam int DRAIN_TIMEOUT = 4000;

  int failures = 0;

  // CLOCKS AND RESETS
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      tck = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      ring_rst_n = 1'b1;
  logic                      trst_n = 1'b1;

  bit                        clocks_running = 1'b0;

  always #(CORE_PERIOD / 2) if (clocks_running) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) if (clocks_running) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2) if (clocks_running) tck = ~tck;

  // IDLE INPUTS
  logic                      mig_req_valid = 1'b0;
  logic                      mig_rsp_ready = 1'b0;

  // OUTPUTS
  wire [SLICES-1:0]          ch_cpl_ready;
  wire [SLICES-1:0]          ch_cpl_enable;
  wire [SLICES-1:0]          ch_mwr_valid;
  wire [SLICES*LINE_W-1:0]   ch_mwr_addr;
  wire [SLICES*FIELD_W-1:0]  ch_mwr_field;
  wire [SLICES-1:0]          ch_wlk_req_ready;
  wire [SLICES-1:0]          ch_wlk_rsp_valid;
  wire [SLICES-1:0]          ch_wlk_rsp_hit;
  wire [SLICES*FIELD_W-1:0]  ch_wlk_rsp_field;
  wire [SLICES-1:0]          ch_wlk_enable;
  wire                       mig_req_ready;
  wire                       mig_rsp_valid;
  wire [PAGE_W-1:0]          mig_rsp_page;
  wire [COUNT_W-1:0]         mig_rsp_count;
  wire                       mig_rsp_last;
  wire                       ring_in_ready;
  wire                       ring_out_valid;
  wire [RING_W-1:0]          ring_out_data;
  wire                       tdo;
  wire                       hp_switch_en;
  wire [SCAN_CHAINS-1:0]     scan_out;

  hpt_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ch_cpl_valid     ('0),
    .ch_cpl_ready     (ch_cpl_ready),
    .ch_cpl_addr      ('0),
    .ch_cpl_field     ('0),
    .ch_cpl_enable    (ch_cpl_enable),
    .ch_mwr_valid     (ch_mwr_valid),
    .ch_mwr_ready     ('0),
    .ch_mwr_addr      (ch_mwr_addr),
    .ch_mwr_field     (ch_mwr_field),
    .ch_wlk_req_valid ('0),
    .ch_wlk_req_ready (ch_wlk_req_ready),
    .ch_wlk_req_addr  ('0),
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
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     ('0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b1),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .hp_switch_en     (hp_switch_en),
    .hp_power_good    (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // SLICE PINS BEHIND THE CLOCK GATES
  wire [SLICES-1:0] slice_clk = {dut.u_slice_7.core_clk, dut.u_slice_6.core_clk, dut.u_slice_5.core_clk,
                                 dut.u_slice_4.core_clk, dut.u_slice_3.core_clk, dut.u_slice_2.core_clk,
                                 dut.u_slice_1.core_clk, dut.u_slice_0.core_clk};
  wire [SLICES-1:0] slice_rst_n = {dut.u_slice_7.rst_n, dut.u_slice_6.rst_n, dut.u_slice_5.rst_n,
                                   dut.u_slice_4.rst_n, dut.u_slice_3.rst_n, dut.u_slice_2.rst_n,
                                   dut.u_slice_1.rst_n, dut.u_slice_0.rst_n};
  wire [SLICE_CONTROL_W-1:0] slice_control [SLICES];

  assign slice_control[0] = `SLICE_CONTROL(dut.u_slice_0);
  assign slice_control[1] = `SLICE_CONTROL(dut.u_slice_1);
  assign slice_control[2] = `SLICE_CONTROL(dut.u_slice_2);
  assign slice_control[3] = `SLICE_CONTROL(dut.u_slice_3);
  assign slice_control[4] = `SLICE_CONTROL(dut.u_slice_4);
  assign slice_control[5] = `SLICE_CONTROL(dut.u_slice_5);
  assign slice_control[6] = `SLICE_CONTROL(dut.u_slice_6);
  assign slice_control[7] = `SLICE_CONTROL(dut.u_slice_7);

  // Edges that a slice's flops see while its reset input is low
  int reset_edges [SLICES];
  int clock_edges [SLICES];

  for (genvar i = 0; i < SLICES; i++) begin : g_slice_edges
    always @(posedge slice_clk[i]) begin
      clock_edges[i] = clock_edges[i] + 1;
      if (slice_rst_n[i] === 1'b0) begin
        reset_edges[i] = reset_edges[i] + 1;
      end
    end
  end

  // HEAP MEMORIES
  // The clear must leave every used word known, since a drain or insert that reads an unknown
  // count can hide it behind an if and still pass at RTL.
  localparam int HEAP_MEMORIES = 6;

  event memory_check;
  int memories_checked = 0;

  bind fakeregfile_64x64 hpt_memory_probe #(
    .WIDTH (64),
    .WORDS (64),
    .USED  (48)
  ) u_memory_probe (
    .mem (mem)
  );

  bind fakeregfile_32x46 hpt_memory_probe #(
    .WIDTH (46),
    .WORDS (32),
    .USED  (32)
  ) u_memory_probe (
    .mem (mem)
  );

  task automatic check_heap_memories();
    memories_checked = 0;
    -> memory_check;
    #0.01ns;
    if (memories_checked != HEAP_MEMORIES) begin
      failures++;
      $error("%0d heap memories answered the check, %0d expected", memories_checked, HEAP_MEMORIES);
    end
  endtask

  // KNOWN-VALUE CHECKS
  bit checking = 1'b0;
  bit reported [string];

  task automatic expect_known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  task automatic check_top_control();
    expect_known("ch_cpl_ready", ch_cpl_ready);
    expect_known("ch_cpl_enable", ch_cpl_enable);
    expect_known("ch_mwr_valid", ch_mwr_valid);
    expect_known("ch_wlk_req_ready", ch_wlk_req_ready);
    expect_known("ch_wlk_rsp_valid", ch_wlk_rsp_valid);
    expect_known("ch_wlk_enable", ch_wlk_enable);
    expect_known("mig_req_ready", mig_req_ready);
    expect_known("mig_rsp_valid", mig_rsp_valid);
    expect_known("ring_in_ready", ring_in_ready);
    expect_known("ring_out_valid", ring_out_valid);
    expect_known("tdo", tdo);
    expect_known("hp_switch_en", hp_switch_en);
    if (mig_rsp_valid === 1'b1) begin
      expect_known("mig_rsp_last", mig_rsp_last);
      expect_known("mig_rsp_page", mig_rsp_page);
      expect_known("mig_rsp_count", mig_rsp_count);
    end
  endtask

  task automatic check_slice_control();
    for (int i = 0; i < SLICES; i++) begin
      expect_known($sformatf("u_slice_%0d control outputs", i), slice_control[i]);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_top_control();
    end
  end

  // The switch open, the slice outputs clamped and every slice held in reset
  task automatic check_power_on_state();
    if (hp_switch_en !== 1'b0) begin
      failures++;
      $error("power-on: hp_switch_en is %b with the core reset low, 0 expected", hp_switch_en);
    end
    if (ch_cpl_ready !== '0 || ch_mwr_valid !== '0 || ch_wlk_req_ready !== '0 || ch_wlk_rsp_valid !== '0) begin
      failures++;
      $error("power-on: clamped channel outputs cpl_ready %b, mwr_valid %b, wlk_req_ready %b, wlk_rsp_valid %b, all 0 expected",
             ch_cpl_ready, ch_mwr_valid, ch_wlk_req_ready, ch_wlk_rsp_valid);
    end
    if (ch_cpl_enable !== '0 || ch_wlk_enable !== '0) begin
      failures++;
      $error("power-on: channel enables cpl %b, wlk %b with the core reset low, 0 expected", ch_cpl_enable,
             ch_wlk_enable);
    end
    for (int i = 0; i < SLICES; i++) begin
      if (slice_rst_n[i] !== 1'b0) begin
        failures++;
        $error("power-on: u_slice_%0d reset input is %b with the core reset low, 0 expected", i, slice_rst_n[i]);
      end
    end
  endtask

  // STEPS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  logic [7 * SLICES:0] held;

  task automatic apply_reset(bit core, bit ring, bit tap);
    for (int i = 0; i < SLICES; i++) begin
      reset_edges[i] = 0;
    end
    @(negedge core_clk);
    core_rst_n = !core;
    ring_rst_n = !ring;
    trst_n = !tap;
    #(RESET_HOLD / 2);
    checking = 1'b1;
    #(RESET_HOLD / 2);
    @(negedge core_clk);
    held = {hp_switch_en, ch_cpl_ready, ch_mwr_valid, ch_wlk_req_ready, ch_wlk_rsp_valid, ch_cpl_enable, ch_wlk_enable,
            slice_rst_n};
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    // The pin's release must change nothing that it forces, so those paths need no timing
    #0.1ns;
    if ({hp_switch_en, ch_cpl_ready, ch_mwr_valid, ch_wlk_req_ready, ch_wlk_rsp_valid, ch_cpl_enable, ch_wlk_enable,
         slice_rst_n} !== held) begin
      failures++;
      $error("the core reset's release changed the switch, channel enable, clamped channel or slice reset outputs");
    end
  endtask

  task automatic expect_reset_reached_slices(string when);
    $display("%s: slice 0 saw %0d clock edges with its reset low", when, reset_edges[0]);
    for (int i = 0; i < SLICES; i++) begin
      if (reset_edges[i] < 2) begin
        failures++;
        $error("%s: u_slice_%0d saw %0d clock edges with its reset low, so its clock gate stayed closed",
               when, i, reset_edges[i]);
      end
    end
  endtask

  // A drain after the clear must return the end marker alone
  task automatic drain_empty_heap();
    int beats;
    int waited;

    waited = 0;
    while (mig_req_ready !== 1'b1 && waited < DRAIN_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    if (mig_req_ready !== 1'b1) begin
      failures++;
      $error("mig_req_ready did not rise within %0d cycles of the reset", DRAIN_TIMEOUT);
      return;
    end

    @(negedge core_clk);
    mig_req_valid = 1'b1;
    mig_rsp_ready = 1'b1;
    @(posedge core_clk);
    #0.01ns;
    mig_req_valid = 1'b0;

    beats = 0;
    waited = 0;
    forever begin
      @(posedge core_clk);
      waited++;
      if (mig_rsp_valid === 1'b1) begin
        beats++;
        if (mig_rsp_last !== 1'b1 || mig_rsp_page !== '0 || mig_rsp_count !== '0) begin
          failures++;
          $error("drain beat %0d after the clear: last %b, page %h, count %h; only the end marker was expected",
                 beats, mig_rsp_last, mig_rsp_page, mig_rsp_count);
        end
        if (mig_rsp_last === 1'b1) begin
          $display("drain after the clear: %0d beat, end marker at cycle %0d", beats, waited);
          break;
        end
      end
      if (waited >= DRAIN_TIMEOUT || beats > HEAP_ENTRIES) begin
        failures++;
        $error("drain after the clear gave no end marker within %0d cycles (%0d beats)", waited, beats);
        break;
      end
    end
    @(negedge core_clk);
    mig_rsp_ready = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 1);
    for (int i = 0; i < SLICES; i++) begin
      reset_edges[i] = 0;
      clock_edges[i] = 0;
    end

    // POWER-ON WITH THE CLOCKS STOPPED
    // The core reset is low from time 0 and no clock has run yet, so only the reset pin can define the
    // switch, the isolation and the slice resets.
    #10ns;
    check_power_on_state();
    $display("power-on with the clocks stopped: hp_switch_en %b, slice resets %b", hp_switch_en, slice_rst_n);
    core_rst_n = 1'b1;
    #10ns;
    clocks_running = 1'b1;

    // FIRST RESET
    // The clocks run with every reset released, so every flop, the clock gates' enables included,
    // is unknown when the resets arrive.
    core_cycles(50);
    apply_reset(1'b1, 1'b1, 1'b1);
    expect_reset_reached_slices("first reset");
    core_cycles(8);
    check_slice_control();

    // EMPTY HEAP AFTER THE CLEAR
    core_cycles(100);
    check_heap_memories();
    drain_empty_heap();
    core_cycles(20);

    // CORE RESET WITH THE SLICE CLOCKS STOPPED
    // The sequencer holds the slices off, so their clock gates are closed when the reset comes.
    for (int i = 0; i < SLICES; i++) begin
      clock_edges[i] = 0;
    end
    core_cycles(50);
    for (int i = 0; i < SLICES; i++) begin
      if (clock_edges[i] != 0) begin
        failures++;
        $error("u_slice_%0d clock ran with the slices off (%0d edges), so the closed-gate case was not set up",
               i, clock_edges[i]);
      end
    end
    apply_reset(1'b1, 1'b0, 1'b0);
    expect_reset_reached_slices("core reset with the gates closed");
    core_cycles(8);
    check_slice_control();
    core_cycles(100);
    check_heap_memories();
    drain_empty_heap();
    core_cycles(20);

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d unknown or wrong values", failures);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
