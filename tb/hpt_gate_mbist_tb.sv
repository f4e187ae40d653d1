module hpt_gate_mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;
  import hpt_tb_pkg::*;

  localparam realtime CORE_PERIOD = 0.892857ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam int RESET_CYCLES = 40;
  localparam int RAIL_RISE_CYCLES = 8;
  localparam int TEST_HOLD_TIMEOUT = 4000;   // core cycles
  localparam int DONE_MARGIN = 400;          // core cycles beyond the specified limit

  // CLOCKS AND RESETS
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      ring_rst_n = 1'b0;
  bit                        checks_on = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  always @(posedge core_clk) begin
    cycle++;
  end

  // RING AND TAP
  logic                      ring_in_valid;
  logic                      ring_in_ready;
  logic [RING_W-1:0]         ring_in_data;
  logic                      ring_out_valid;
  logic                      ring_out_ready;
  logic [RING_W-1:0]         ring_out_data;
  logic                      tck;
  logic                      trst_n;
  logic                      tms;
  logic                      tdi;
  logic                      tdo;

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

  // LOAD SWITCH
  wire                       hp_switch_en;
  logic                      hp_power_good = 1'b0;
  int                        switch_on_cycles = 0;

  always @(posedge core_clk) begin
    switch_on_cycles = (hp_switch_en === 1'b1) ? switch_on_cycles + 1 : 0;
    hp_power_good <= (switch_on_cycles >= RAIL_RISE_CYCLES);
  end

  // DESIGN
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
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .hp_switch_en     (hp_switch_en),
    .hp_power_good    (hp_power_good),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // SLICE BIST OUTPUTS
  // Read at the slice instances' ports, which a netlist keeps
  wire [SLICES-1:0] slice_done = {dut.u_slice_7.mbist_done, dut.u_slice_6.mbist_done, dut.u_slice_5.mbist_done,
                                  dut.u_slice_4.mbist_done, dut.u_slice_3.mbist_done, dut.u_slice_2.mbist_done,
                                  dut.u_slice_1.mbist_done, dut.u_slice_0.mbist_done};
  wire [2:0] slice_fail [SLICES];

  assign slice_fail[0] = dut.u_slice_0.mbist_fail;
  assign slice_fail[1] = dut.u_slice_1.mbist_fail;
  assign slice_fail[2] = dut.u_slice_2.mbist_fail;
  assign slice_fail[3] = dut.u_slice_3.mbist_fail;
  assign slice_fail[4] = dut.u_slice_4.mbist_fail;
  assign slice_fail[5] = dut.u_slice_5.mbist_fail;
  assign slice_fail[6] = dut.u_slice_6.mbist_fail;
  assign slice_fail[7] = dut.u_slice_7.mbist_fail;

  // REGISTER ACCESS
  task automatic write_register(logic [7:0] address, logic [31:0] value);
    bit error;

    u_ring.write(NODE_TOP, address, value, error);
    if (error) begin
      fail($sformatf("ring write of 0x%08h to word 0x%02h answered with an error", value, address));
    end
  endtask

  task automatic wait_for_test_hold();
    logic [31:0] status;
    bit error;
    longint unsigned started;

    started = cycle;
    @(posedge hp_switch_en);
    $display("hp_switch_en rose at cycle %0d", cycle);
    do begin
      repeat (20) @(posedge core_clk);
      u_ring.read(NODE_TOP, REG_SEQ_STATUS, status, error);
    end while (!error && status[2:0] !== SEQ_TEST_HOLD && cycle - started < TEST_HOLD_TIMEOUT);
    if (error || status[2:0] !== SEQ_TEST_HOLD) begin
      fail($sformatf("test hold not reached: SEQ_STATUS 0x%08h, error %b", status, error));
    end else begin
      $display("test hold at cycle %0d, SEQ_STATUS 0x%08h", cycle, status);
    end
  endtask

  // MBIST
  logic [31:0]     mbist_status;
  longint unsigned run_cycle;
  longint unsigned done_cycle;

  task automatic run_mbist();
    logic [3:0] captured;
    logic [63:0] data_out;

    u_tap.mbist_run(1'b1);
    run_cycle = cycle;
    $display("MBIST_CTRL.run set at cycle %0d", run_cycle);

    // The status instruction is loaded while the engines run, so a single data shift reads the result
    u_tap.instruction(IR_MBIST_STATUS, captured);
    while (slice_done !== '1 && cycle - run_cycle < MBIST_LIMIT + DONE_MARGIN) begin
      @(posedge core_clk);
    end
    done_cycle = cycle;
    if (slice_done !== '1) begin
      fail($sformatf("slice mbist_done %b after %0d cycles", slice_done, done_cycle - run_cycle));
    end else begin
      $display("every slice done %0d cycles after the run bit", done_cycle - run_cycle);
    end

    // Done reaches TCK through a synchronizer, and the heap's engine may finish last
    do begin
      u_tap.idle(4);
      u_tap.data(32, '0, data_out);
      mbist_status = data_out[31:0];
    end while (mbist_status[0] !== 1'b1 && cycle - run_cycle < MBIST_LIMIT + DONE_MARGIN);
    $display("MBIST_STATUS 0x%08h at cycle %0d", mbist_status, cycle);
    for (int i = 0; i < SLICES; i++) begin
      $display("slice %0d: mbist_done %b, mbist_fail %b", i, slice_done[i], slice_fail[i]);
    end

    if (mbist_status[1:0] !== 2'b11) begin
      fail($sformatf("MBIST_STATUS 0x%08h: not done and accepted", mbist_status));
    end
    if (mbist_status[31:2] !== '0) begin
      fail($sformatf("MBIST_STATUS 0x%08h: fail bits set", mbist_status));
    end
    for (int i = 0; i < SLICES; i++) begin
      if (mbist_status[2 + 3 * i +: 3] !== slice_fail[i]) begin
        fail($sformatf("slice %0d: mbist_fail %b disagrees with status bits %b", i, slice_fail[i],
                       mbist_status[2 + 3 * i +: 3]));
      end
    end
  endtask

  // One memory of each kind with a stuck cell: MBIST must report exactly those four
  task automatic run_mbist_with_stuck_cells();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [31:0] expected;
    logic [31:0] status;

    u_tap.mbist_run(1'b0);
    repeat (200) @(posedge core_clk);
    stuck_cell["u_slice_0.u_sram_a.u_ram"] = 1'b0;
    stuck_cell["u_slice_3.u_sram_s.u_ram"] = 1'b1;
    stuck_cell["u_heap.u_rf_l56_1.u_ram"] = 1'b1;
    stuck_cell["u_heap.u_rf_l7_2.u_ram"] = 1'b0;
    expected = 32'b11 | (32'b1 << 2) | (32'b1 << (2 + 3 * 3 + 2)) | (32'b1 << (2 + 3 * SLICES + 1))
             | (32'b1 << (2 + 3 * SLICES + 2 + 2));
    stuck_cells_held = 0;
    -> stuck_cells_changed;
    @(posedge core_clk);
    if (stuck_cells_held != stuck_cell.num()) begin
      fail($sformatf("%0d memory models took a stuck cell, %0d listed", stuck_cells_held, stuck_cell.num()));
    end

    u_tap.mbist_run(1'b1);
    run_cycle = cycle;
    u_tap.instruction(IR_MBIST_STATUS, captured);
    do begin
      u_tap.idle(4);
      u_tap.data(32, '0, data_out);
      status = data_out[31:0];
    end while (status[0] !== 1'b1 && cycle - run_cycle < MBIST_LIMIT + DONE_MARGIN);
    $display("MBIST_STUCK_STATUS 0x%08h expected 0x%08h at cycle %0d", status, expected, cycle);
    if (status !== expected) begin
      fail($sformatf("MBIST with four stuck cells: status 0x%08h, expected 0x%08h", status, expected));
    end

    stuck_cell.delete();
    -> stuck_cells_changed;
    u_tap.mbist_run(1'b0);
  endtask

  // STEPS
  initial begin
    $timeformat(-9, 1, " ns", 1);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_tap.trst_n = 1'b1;
    checks_on = 1'b1;
    u_tap.reset_by_tms();

    // CTRL is written while the sequencer still powers down after the reset and is acted on once it is off
    write_register(REG_CTRL, 32'h2);
    wait_for_test_hold();
    if (fail_count == 0) begin
      run_mbist();
    end
    if (fail_count == 0) begin
      run_mbist_with_stuck_cells();
    end

    $display("%0d core cycles in all", cycle);
    if (fail_count == 0) begin
      $display("MBIST NETLIST PASS");
    end else begin
      $error("MBIST NETLIST FAIL: %0d failures", fail_count);
    end
    $finish;
  end

  initial begin
    #80us;
    $error("MBIST NETLIST FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
