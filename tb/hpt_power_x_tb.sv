// Every output of a slice, forced unknown while its supply is off
`define SLICE_UNKNOWN(s) \
  force s.cpl_ready = 'x; \
  force s.mwr_valid = 'x; \
  force s.mwr_addr = 'x; \
  force s.mwr_field = 'x; \
  force s.wlk_req_ready = 'x; \
  force s.wlk_rsp_valid = 'x; \
  force s.wlk_rsp_hit = 'x; \
  force s.wlk_rsp_field = 'x; \
  force s.fwd_valid = 'x; \
  force s.fwd_page = 'x; \
  force s.fwd_count = 'x; \
  force s.sts_drained = 'x; \
  force s.sts_idle = 'x; \
  force s.sts_wlk_idle = 'x; \
  force s.evt_cpl_hit = 'x; \
  force s.evt_cpl_miss = 'x; \
  force s.evt_mwr = 'x; \
  force s.evt_wlk = 'x; \
  force s.evt_fwd = 'x; \
  force s.evt_sample_drop = 'x; \
  force s.evt_parity = 'x; \
  force s.mbist_done = 'x; \
  force s.mbist_fail = 'x; \
  force s.scan_out = 'x;

`define SLICE_KNOWN(s) \
  release s.cpl_ready; \
  release s.mwr_valid; \
  release s.mwr_addr; \
  release s.mwr_field; \
  release s.wlk_req_ready; \
  release s.wlk_rsp_valid; \
  release s.wlk_rsp_hit; \
  release s.wlk_rsp_field; \
  release s.fwd_valid; \
  release s.fwd_page; \
  release s.fwd_count; \
  release s.sts_drained; \
  release s.sts_idle; \
  release s.sts_wlk_idle; \
  release s.evt_cpl_hit; \
  release s.evt_cpl_miss; \
  release s.evt_mwr; \
  release s.evt_wlk; \
  release s.evt_fwd; \
  release s.evt_sample_drop; \
  release s.evt_parity; \
  release s.mbist_done; \
  release s.mbist_fail; \
  release s.scan_out;

// A slice's state comes back only with a reset: its outputs stay unknown from the loss of its supply
// until its clock pin sees an edge with its reset pin low and the supply up
`define SLICE_SUPPLY(index, s) \
  always @(negedge rail_up) begin \
    state_lost[index] = 1'b1; \
    `SLICE_UNKNOWN(s) \
  end \
  always @(posedge s.core_clk) begin \
    if (rail_up && state_lost[index] && s.rst_n === 1'b0) begin \
      state_lost[index] = 1'b0; \
      `SLICE_KNOWN(s) \
    end \
  end

module hpt_power_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;

  localparam realtime CORE_PERIOD = 0.892857ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam realtime RESET_HOLD = 400.0ns;

  // LOAD SWITCH
  // The rail is good this long after the switch closes. Power-good falls this long after the switch
  // opens, so a power-up that trusts a stale power-good releases the clamps onto a dead rail.
  localparam int RAIL_RISE_CYCLES = 40;
  localparam int POWER_GOOD_FALL_CYCLES = 60;

  // On a rail fault the detector drops power-good this long before the slice outputs go bad
  localparam int FAULT_WARNING_CYCLES = 4;

  localparam int STATE_OFF = 0;
  localparam int STATE_TRACKING = 2;
  localparam int SEQUENCE_TIMEOUT = 40000;    // core cycles
  localparam int RING_TIMEOUT = 2000;         // ring cycles

  // REGISTERS OF THE TOP NODE
  localparam logic [3:0] TOP_NODE = 4'd8;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_SEQ_STATUS = 8'h04;
  localparam logic [7:0] REG_SEQ_ERROR = 8'h05;

  // CLOCKS AND RESETS
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      tck = 1'b0;
  logic                      core_rst_n = 1'b1;
  logic                      ring_rst_n = 1'b1;
  logic                      trst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  // TCK stays low, as in service, so the TAP leaves reset on trst_n alone

  // RING DRIVER
  logic                      ring_in_valid = 1'b0;
  logic [RING_W-1:0]         ring_in_data = '0;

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
  logic                      hp_power_good = 1'b0;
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
    .ch_mwr_ready     ('1),
    .ch_mwr_addr      (ch_mwr_addr),
    .ch_mwr_field     (ch_mwr_field),
    .ch_wlk_req_valid ('0),
    .ch_wlk_req_ready (ch_wlk_req_ready),
    .ch_wlk_req_addr  ('0),
    .ch_wlk_rsp_valid (ch_wlk_rsp_valid),
    .ch_wlk_rsp_hit   (ch_wlk_rsp_hit),
    .ch_wlk_rsp_field (ch_wlk_rsp_field),
    .ch_wlk_enable    (ch_wlk_enable),
    .mig_req_valid    (1'b0),
    .mig_req_ready    (mig_req_ready),
    .mig_rsp_valid    (mig_rsp_valid),
    .mig_rsp_ready    (1'b1),
    .mig_rsp_page     (mig_rsp_page),
    .mig_rsp_count    (mig_rsp_count),
    .mig_rsp_last     (mig_rsp_last),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b1),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .hp_switch_en     (hp_switch_en),
    .hp_power_good    (hp_power_good),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // SWITCHED RAIL
  logic                      rail_up = 1'b0;
  bit                        rail_fault = 1'b0;
  int                        switch_on_cycles = 0;
  int                        switch_off_cycles = 0;
  int                        switch_falls = 0;
  int                        rail_losses = 0;

  always @(posedge core_clk) begin
    if (hp_switch_en === 1'b1) begin
      switch_off_cycles = 0;
      switch_on_cycles++;
    end else begin
      switch_on_cycles = 0;
      switch_off_cycles++;
      rail_fault = 1'b0;
    end
    if (hp_switch_en === 1'b1 && switch_on_cycles >= RAIL_RISE_CYCLES && !rail_fault) begin
      rail_up <= 1'b1;
      hp_power_good <= 1'b1;
    end
    if (hp_switch_en !== 1'b1) begin
      rail_up <= 1'b0;
    end
    if (hp_switch_en !== 1'b1 && switch_off_cycles >= POWER_GOOD_FALL_CYCLES) begin
      hp_power_good <= 1'b0;
    end
  end

  always @(negedge hp_switch_en) begin
    switch_falls++;
  end

  always @(negedge rail_up) begin
    rail_losses++;
  end

  // Power-good drops first, then the rail fails while the switch is still closed
  task automatic rail_failure();
    @(negedge core_clk);
    rail_fault = 1'b1;
    hp_power_good = 1'b0;
    repeat (FAULT_WARNING_CYCLES) @(posedge core_clk);
    rail_up = 1'b0;
  endtask

  // SLICE STATE
  bit [SLICES-1:0] state_lost = '1;

  initial begin
    `SLICE_UNKNOWN(dut.u_slice_0)
    `SLICE_UNKNOWN(dut.u_slice_1)
    `SLICE_UNKNOWN(dut.u_slice_2)
    `SLICE_UNKNOWN(dut.u_slice_3)
    `SLICE_UNKNOWN(dut.u_slice_4)
    `SLICE_UNKNOWN(dut.u_slice_5)
    `SLICE_UNKNOWN(dut.u_slice_6)
    `SLICE_UNKNOWN(dut.u_slice_7)
  end

  `SLICE_SUPPLY(0, dut.u_slice_0)
  `SLICE_SUPPLY(1, dut.u_slice_1)
  `SLICE_SUPPLY(2, dut.u_slice_2)
  `SLICE_SUPPLY(3, dut.u_slice_3)
  `SLICE_SUPPLY(4, dut.u_slice_4)
  `SLICE_SUPPLY(5, dut.u_slice_5)
  `SLICE_SUPPLY(6, dut.u_slice_6)
  `SLICE_SUPPLY(7, dut.u_slice_7)

  // KNOWN-VALUE CHECKS
  // Every top output while any slice is off or not yet reset, the control outputs at all times. The top's
  // own scan chains are left out, since they end in flops that need no reset.
  int failures = 0;
  int off_samples = 0;
  bit checking = 1'b0;
  bit reported [string];

  task automatic expect_zero(string name, logic value);
    if (value !== 1'b0) begin
      failures++;
      if (!reported.exists({name, " zero"})) begin
        reported[{name, " zero"}] = 1'b1;
        $error("%s is %b at %0t, expected 0 in Test-Logic-Reset", name, value, $realtime);
      end
    end
  endtask

  task automatic expect_known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%s is unknown at %0t, slices %s", name, $realtime, state_lost != '0 ? "off" : "on");
      end
    end
  endtask

  task automatic check_control_outputs();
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
    expect_zero("tdo", tdo);
    expect_known("hp_switch_en", hp_switch_en);
  endtask

  task automatic check_data_outputs();
    expect_known("ch_mwr_addr", ch_mwr_addr);
    expect_known("ch_mwr_field", ch_mwr_field);
    expect_known("ch_wlk_rsp_hit", ch_wlk_rsp_hit);
    expect_known("ch_wlk_rsp_field", ch_wlk_rsp_field);
    expect_known("mig_rsp_page", mig_rsp_page);
    expect_known("mig_rsp_count", mig_rsp_count);
    expect_known("mig_rsp_last", mig_rsp_last);
    expect_known("ring_out_data", ring_out_data);
    expect_known("scan_out", scan_out[SLICES*SCAN_SLICE_CHAINS-1:0]);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_control_outputs();
      if (state_lost != '0) begin
        off_samples++;
        check_data_outputs();
      end
    end
  end

  // RING ACCESS
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data_in,
                             output logic [31:0] data_out, output bit error);
    int waited;

    @(negedge ring_clk);
    ring_in_data = {1'b0, write, 1'b0, TOP_NODE, 1'b0, address, data_in};
    ring_in_valid = 1'b1;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // The ring out port is always ready, so each packet shows for one cycle
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[47] === 1'b1) && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= RING_TIMEOUT) begin
      failures++;
      $error("no ring response to the access of word %h", address);
    end
    data_out = ring_out_data[31:0];
    error = ring_out_data[45];
    @(negedge ring_clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] echo;
    bit error;

    ring_access(1'b1, address, value, echo, error);
    if (error) begin
      failures++;
      $error("ring write of %h to word %h answered with an error", value, address);
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    bit error;

    ring_access(1'b0, address, '0, value, error);
    if (error) begin
      failures++;
      $error("ring read of word %h answered with an error", address);
    end
  endtask

  task automatic wait_for_state(int state, string step);
    logic [31:0] status;
    int started;

    started = $rtoi($realtime / CORE_PERIOD);
    forever begin
      read_register(REG_SEQ_STATUS, status);
      if (status[2:0] === state[2:0]) begin
        $display("%s: state %0d at %0t", step, state, $realtime);
        break;
      end
      if ($rtoi($realtime / CORE_PERIOD) - started > SEQUENCE_TIMEOUT) begin
        failures++;
        $error("%s: state %0d not reached, SEQ_STATUS %h", step, state, status);
        break;
      end
    end
  endtask

  // STEPS
  logic [31:0] error_bits;
  int falls_before;

  initial begin
    $timeformat(-9, 1, " ns", 1);

    // RESET WITH THE SLICES OFF
    repeat (50) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_HOLD / 2);
    checking = 1'b1;
    #(RESET_HOLD / 2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_for_state(STATE_OFF, "after reset");

    // POWER-UP
    write_register(REG_CTRL, 32'h1);
    wait_for_state(STATE_TRACKING, "first power-up");
    if (ch_cpl_enable !== '1 || state_lost != '0) begin
      failures++;
      $error("tracking without the channels enabled (%b) or with slices unreset (%b)", ch_cpl_enable, state_lost);
    end

    // DISABLE AND ENABLE BACK TO BACK
    falls_before = switch_falls;
    write_register(REG_CTRL, 32'h0);
    write_register(REG_CTRL, 32'h1);
    wait_for_state(STATE_TRACKING, "back-to-back disable and enable");
    if (switch_falls == falls_before) begin
      failures++;
      $error("back-to-back disable and enable never opened the switch");
    end

    // POWER-GOOD LOST WHILE TRACKING
    repeat (100) @(posedge core_clk);
    rail_failure();
    wait_for_state(STATE_OFF, "power-good lost");
    read_register(REG_SEQ_ERROR, error_bits);
    if (error_bits[0] !== 1'b1) begin
      failures++;
      $error("SEQ_ERROR %h after a power-good loss", error_bits);
    end

    // RECOVERY AND A PLAIN POWER-DOWN
    write_register(REG_SEQ_ERROR, 32'h1);
    wait_for_state(STATE_TRACKING, "power-up after the error");
    write_register(REG_CTRL, 32'h0);
    wait_for_state(STATE_OFF, "power-down");
    repeat (100) @(posedge core_clk);

    $display("%0d switch openings, %0d rail losses, %0d samples with slices off", switch_falls, rail_losses,
             off_samples);
    if (failures == 0) begin
      $display("POWER CHECK PASS");
    end else begin
      $error("POWER CHECK FAIL: %0d unknown or wrong values", failures);
    end
    $finish;
  end

  initial begin
    #400us;
    $error("POWER CHECK FAIL: watchdog");
    $finish;
  end

endmodule
