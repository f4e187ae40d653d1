// The BIST controller and its mutated copy on the same inputs, compared at the memories and the TAP.
module mbist_miter
  import hpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   test_hold,
  input  logic [SLICES-1:0]      slice_mbist_done,
  input  logic [3*SLICES-1:0]    slice_mbist_fail,
  input  logic [383:0]           heap_bist_rdata
);

  // BOTH COPIES
  logic                   accepted [2];
  logic                   slice_mbist_en [2];
  logic                   slice_mbist_start [2];
  logic                   heap_bist_sel [2];
  logic [5:0]             heap_bist_ren [2];
  logic [35:0]            heap_bist_raddr [2];
  logic [5:0]             heap_bist_wen [2];
  logic [35:0]            heap_bist_waddr [2];
  logic [383:0]           heap_bist_wdata [2];
  logic                   done [2];
  logic [SRAM_COUNT-1:0]  fail [2];

  top_mbist u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (run),
    .test_hold         (test_hold),
    .accepted          (accepted[0]),
    .slice_mbist_en    (slice_mbist_en[0]),
    .slice_mbist_start (slice_mbist_start[0]),
    .slice_mbist_done  (slice_mbist_done),
    .slice_mbist_fail  (slice_mbist_fail),
    .heap_bist_sel     (heap_bist_sel[0]),
    .heap_bist_ren     (heap_bist_ren[0]),
    .heap_bist_raddr   (heap_bist_raddr[0]),
    .heap_bist_wen     (heap_bist_wen[0]),
    .heap_bist_waddr   (heap_bist_waddr[0]),
    .heap_bist_wdata   (heap_bist_wdata[0]),
    .heap_bist_rdata   (heap_bist_rdata),
    .done              (done[0]),
    .fail              (fail[0])
  );

  top_mbist_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (run),
    .test_hold         (test_hold),
    .accepted          (accepted[1]),
    .slice_mbist_en    (slice_mbist_en[1]),
    .slice_mbist_start (slice_mbist_start[1]),
    .slice_mbist_done  (slice_mbist_done),
    .slice_mbist_fail  (slice_mbist_fail),
    .heap_bist_sel     (heap_bist_sel[1]),
    .heap_bist_ren     (heap_bist_ren[1]),
    .heap_bist_raddr   (heap_bist_raddr[1]),
    .heap_bist_wen     (heap_bist_wen[1]),
    .heap_bist_waddr   (heap_bist_waddr[1]),
    .heap_bist_wdata   (heap_bist_wdata[1]),
    .heap_bist_rdata   (heap_bist_rdata),
    .done              (done[1]),
    .fail              (fail[1])
  );

  // CORE RESET AND SAME POWER-ON STATE
  // The run starts in reset from one state in both copies. Every register has a reset,
  // and no length of reset is assumed.
  logic                   first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  `define STARTS_SAME(path) \
    always_comb begin \
      if (first) begin \
        assume (u_original.path == u_mutant.path); \
      end \
    end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  `STARTS_SAME(run_q)
  `STARTS_SAME(accepted_q)
  `STARTS_SAME(active_q)
  `STARTS_SAME(launch_q)
  `STARTS_SAME(start_q)
  `STARTS_SAME(done_q)
  `STARTS_SAME(fail_q)
  `STARTS_SAME(running_q)
  `STARTS_SAME(element_q)
  `STARTS_SAME(address_q)
  `STARTS_SAME(second_q)
  `STARTS_SAME(finish_q)
  `STARTS_SAME(check_q)
  `STARTS_SAME(expect_q)
  `STARTS_SAME(heap_done_q)
  `STARTS_SAME(heap_fail_q)

  // OUTPUTS AS THE TOP AND THE MEMORIES TAKE THEM
  // A register file takes the BIST write data only with its BIST write enable, so a lane's
  // data is compared only in those cycles.
  always_comb begin
    assert (accepted[0] == accepted[1]);
    assert (slice_mbist_en[0] == slice_mbist_en[1]);
    assert (slice_mbist_start[0] == slice_mbist_start[1]);
    assert (heap_bist_sel[0] == heap_bist_sel[1]);
    assert (heap_bist_ren[0] == heap_bist_ren[1]);
    assert (heap_bist_raddr[0] == heap_bist_raddr[1]);
    assert (heap_bist_wen[0] == heap_bist_wen[1]);
    assert (heap_bist_waddr[0] == heap_bist_waddr[1]);
    assert (done[0] == done[1]);
    assert (fail[0] == fail[1]);
    for (int bank = 0; bank < 6; bank++) begin
      if (heap_bist_wen[0][bank]) begin
        assert (heap_bist_wdata[0][64 * bank +: 64] == heap_bist_wdata[1][64 * bank +: 64]);
      end
    end
  end

endmodule
