// The top's slice reset, clock gate and BIST start as a slice sees them at its clock edges.
module slice_release_check
  import hpt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  tiering_enable,
  input  logic                  test_hold_req,
  input  logic                  error_pending,
  input  logic                  hp_power_good,
  input  logic                  run,
  input  logic [SLICES-1:0]     cpl_valid,
  input  logic [SLICES-1:0]     wlk_valid,
  input  logic                  all_idle,
  input  logic                  all_drained,
  input  logic                  all_wlk_idle,
  input  logic [SLICES-1:0]     all_mbist_done,
  input  logic [3*SLICES-1:0]   all_mbist_fail,
  input  logic [383:0]          heap_bist_rdata
);

`ifdef SHORT_RESET
  localparam int RESET_CYCLES = 1;
`else
  localparam int RESET_CYCLES = 8;
`endif

  // TOP AS IN HPT_TOP
  logic                         core_reset_n;
  logic                         slice_rst_n;
  logic                         slice_clk_en;
  logic                         seq_test_hold;
  logic                         bist_accepted;
  logic                         bist_slice_en;
  logic                         bist_slice_start;
  logic                         slice_gate_enable;

  hpt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  top_supply_seq u_supply_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .power_on_rst_n (core_rst_n),
    .test_mode      (test_mode),
    .tiering_enable (tiering_enable),
    .test_hold_req  (test_hold_req),
    .error_pending  (error_pending),
    .hp_switch_en   (),
    .hp_power_good  (hp_power_good),
    .cpl_valid      (cpl_valid),
    .wlk_valid      (wlk_valid),
    .sts_idle       (all_idle),
    .sts_drained    (all_drained),
    .sts_wlk_idle   (all_wlk_idle),
    .mbist_accepted (bist_accepted),
    .iso_en         (),
    .slice_rst_n    (slice_rst_n),
    .slice_clk_en   (slice_clk_en),
    .ch_cpl_enable  (),
    .ch_wlk_enable  (),
    .cfg_enable     (),
    .cfg_drain_req  (),
    .test_hold      (seq_test_hold),
    .state          (),
    .power_good     (),
    .power_lost     (),
    .timeout        ()
  );

  top_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .run               (run),
    .test_hold         (seq_test_hold),
    .accepted          (bist_accepted),
    .slice_mbist_en    (bist_slice_en),
    .slice_mbist_start (bist_slice_start),
    .slice_mbist_done  (all_mbist_done),
    .slice_mbist_fail  (all_mbist_fail),
    .heap_bist_sel     (),
    .heap_bist_ren     (),
    .heap_bist_raddr   (),
    .heap_bist_wen     (),
    .heap_bist_waddr   (),
    .heap_bist_wdata   (),
    .heap_bist_rdata   (heap_bist_rdata),
    .done              (),
    .fail              ()
  );

  // The kit's clock gate latches its enable while the clock is low, so the slice clock
  // has an edge exactly at the core edges that end a cycle with the enable or the test
  // enable high.
  assign slice_gate_enable = slice_clk_en || !core_reset_n;

  logic                         slice_edge;

  assign slice_edge = slice_gate_enable || test_mode;

  // CORE RESET
  // The run starts in reset. The first reset lasts 8 edges and every later one
  // RESET_CYCLES, and test mode is static.
  logic                         first = 1'b1;
  logic                         released = 1'b0;
  logic                         test_mode_q;
  logic [3:0]                   reset_edges = '0;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    test_mode_q <= test_mode;
    if (core_rst_n) begin
      reset_edges <= '0;
      released <= 1'b1;
    end else if (reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end else begin
      assume (test_mode == test_mode_q);
    end
    if (reset_edges != 4'd0 && reset_edges < (released ? 4'(RESET_CYCLES) : 4'd8)) begin
      assume (!core_rst_n);
    end
  end

  // START AT RELEASE
  // At the first slice edge after one with the slice reset asserted, the slice must not
  // see its BIST enable and start both high.
  logic                         reset_edge_q;

  always_ff @(posedge core_clk) begin
    if (slice_edge) begin
      reset_edge_q <= !slice_rst_n;
    end
  end

  always_comb begin
    if (!first && slice_edge && slice_rst_n && reset_edge_q) begin
      assert (!(bist_slice_en && bist_slice_start));
    end
  end

endmodule
