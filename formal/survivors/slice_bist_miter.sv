// A slice's control registers and BIST engine, original and mutated, on the same slice inputs.
module slice_bist_miter
  import hpt_pkg::*;
(
  input  logic                  clk,                         // slice clock, one step per edge
  input  logic                  rst_n,
  input  logic                  cfg_enable,
  input  logic [COUNT_W-1:0]    cfg_hot_threshold,
  input  logic                  cfg_drain_req,
  input  logic [EPOCH_W-1:0]    epoch,
  input  logic                  epoch_tick,
  input  logic                  mbist_en,
  input  logic                  mbist_start,
  input  logic                  drained,
  input  logic                  idle,
  input  logic                  wlk_idle,
  input  logic                  cpl_hit,
  input  logic                  cpl_miss,
  input  logic                  mwr,
  input  logic                  wlk,
  input  logic                  fwd,
  input  logic                  sample_drop,
  input  logic                  parity,
  input  logic [127:0]          a_rdata,
  input  logic [127:0]          b_rdata,
  input  logic [31:0]           s_rdata
);

  // BOTH COPIES OF THE SLICE PART
  logic                         enable [2];
  logic [COUNT_W-1:0]           hot_threshold [2];
  logic                         drain_req [2];
  logic [EPOCH_W-1:0]           current_epoch [2];
  logic                         tick [2];
  logic                         bist_en [2];
  logic                         bist_start [2];
  logic                         sts_drained [2];
  logic                         sts_idle [2];
  logic                         sts_wlk_idle [2];
  logic [6:0]                   events [2];
  logic                         mbist_done [2];
  logic [2:0]                   mbist_fail [2];
  logic                         bist_done [2];
  logic [2:0]                   bist_fail [2];
  logic                         bist_sel [2];
  logic [2:0]                   ce [2];                      // A, B, S
  logic [2:0]                   we [2];
  logic [2:0][7:0]              addr [2];
  logic [127:0]                 a_wdata [2];
  logic [127:0]                 b_wdata [2];
  logic [31:0]                  s_wdata [2];

  slice_ctrl u_ctrl_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .mbist_en          (mbist_en),
    .mbist_start       (mbist_start),
    .enable            (enable[0]),
    .hot_threshold     (hot_threshold[0]),
    .drain_req         (drain_req[0]),
    .current_epoch     (current_epoch[0]),
    .tick              (tick[0]),
    .bist_en           (bist_en[0]),
    .bist_start        (bist_start[0]),
    .drained           (drained),
    .idle              (idle),
    .wlk_idle          (wlk_idle),
    .cpl_hit           (cpl_hit),
    .cpl_miss          (cpl_miss),
    .mwr               (mwr),
    .wlk               (wlk),
    .fwd               (fwd),
    .sample_drop       (sample_drop),
    .parity            (parity),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0]),
    .sts_drained       (sts_drained[0]),
    .sts_idle          (sts_idle[0]),
    .sts_wlk_idle      (sts_wlk_idle[0]),
    .evt_cpl_hit       (events[0][0]),
    .evt_cpl_miss      (events[0][1]),
    .evt_mwr           (events[0][2]),
    .evt_wlk           (events[0][3]),
    .evt_fwd           (events[0][4]),
    .evt_sample_drop   (events[0][5]),
    .evt_parity        (events[0][6]),
    .mbist_done        (mbist_done[0]),
    .mbist_fail        (mbist_fail[0])
  );

  slice_mbist u_mbist_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (bist_en[0]),
    .mbist_start (bist_start[0]),
    .mbist_done  (bist_done[0]),
    .mbist_fail  (bist_fail[0]),
    .bist_sel    (bist_sel[0]),
    .a_ce        (ce[0][0]),
    .a_we        (we[0][0]),
    .a_addr      (addr[0][0]),
    .a_wdata     (a_wdata[0]),
    .a_rdata     (a_rdata),
    .b_ce        (ce[0][1]),
    .b_we        (we[0][1]),
    .b_addr      (addr[0][1]),
    .b_wdata     (b_wdata[0]),
    .b_rdata     (b_rdata),
    .s_ce        (ce[0][2]),
    .s_we        (we[0][2]),
    .s_addr      (addr[0][2]),
    .s_wdata     (s_wdata[0]),
    .s_rdata     (s_rdata)
  );

  slice_ctrl_mutant u_ctrl_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .mbist_en          (mbist_en),
    .mbist_start       (mbist_start),
    .enable            (enable[1]),
    .hot_threshold     (hot_threshold[1]),
    .drain_req         (drain_req[1]),
    .current_epoch     (current_epoch[1]),
    .tick              (tick[1]),
    .bist_en           (bist_en[1]),
    .bist_start        (bist_start[1]),
    .drained           (drained),
    .idle              (idle),
    .wlk_idle          (wlk_idle),
    .cpl_hit           (cpl_hit),
    .cpl_miss          (cpl_miss),
    .mwr               (mwr),
    .wlk               (wlk),
    .fwd               (fwd),
    .sample_drop       (sample_drop),
    .parity            (parity),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1]),
    .sts_drained       (sts_drained[1]),
    .sts_idle          (sts_idle[1]),
    .sts_wlk_idle      (sts_wlk_idle[1]),
    .evt_cpl_hit       (events[1][0]),
    .evt_cpl_miss      (events[1][1]),
    .evt_mwr           (events[1][2]),
    .evt_wlk           (events[1][3]),
    .evt_fwd           (events[1][4]),
    .evt_sample_drop   (events[1][5]),
    .evt_parity        (events[1][6]),
    .mbist_done        (mbist_done[1]),
    .mbist_fail        (mbist_fail[1])
  );

  slice_mbist u_mbist_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (bist_en[1]),
    .mbist_start (bist_start[1]),
    .mbist_done  (bist_done[1]),
    .mbist_fail  (bist_fail[1]),
    .bist_sel    (bist_sel[1]),
    .a_ce        (ce[1][0]),
    .a_we        (we[1][0]),
    .a_addr      (addr[1][0]),
    .a_wdata     (a_wdata[1]),
    .a_rdata     (a_rdata),
    .b_ce        (ce[1][1]),
    .b_we        (we[1][1]),
    .b_addr      (addr[1][1]),
    .b_wdata     (b_wdata[1]),
    .b_rdata     (b_rdata),
    .s_ce        (ce[1][2]),
    .s_we        (we[1][2]),
    .s_addr      (addr[1][2]),
    .s_wdata     (s_wdata[1]),
    .s_rdata     (s_rdata)
  );

  // START AT RELEASE
  // The top never presents a start with the enable at the first slice edge after a slice
  // reset. The release check proves that on the top's sequencer and BIST controller, and
  // it is assumed here.
  logic                         first = 1'b1;
  logic                         reset_edge_q;                // last edge had the reset asserted

  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_edge_q <= !rst_n;
  end

`ifndef ANY_START
  always_comb begin
    if (!first && reset_edge_q && rst_n) begin
      assume (!(mbist_en && mbist_start));
    end
  end
`endif

  // SAME POWER-ON STATE
  // Both copies start from one state. A rail off leaves both alike in the model, which is
  // enough because a power-up holds the slice reset for 16 edges before any other step
  // and every register compared here except hot_threshold has a synchronous reset.
  `define STARTS_SAME(path) \
    always_comb begin \
      if (first) begin \
        assume (u_ctrl_original.path == u_ctrl_mutant.path); \
      end \
    end

  `define ENGINE_STARTS_SAME(path) \
    always_comb begin \
      if (first) begin \
        assume (u_mbist_original.path == u_mbist_mutant.path); \
      end \
    end

  `STARTS_SAME(hot_threshold)
  `STARTS_SAME(enable)
  `STARTS_SAME(drain_req)
  `STARTS_SAME(current_epoch)
  `STARTS_SAME(tick)
  `STARTS_SAME(bist_en)
  `STARTS_SAME(bist_start)
  `STARTS_SAME(sts_drained)
  `STARTS_SAME(sts_idle)
  `STARTS_SAME(sts_wlk_idle)
  `STARTS_SAME(evt_cpl_hit)
  `STARTS_SAME(evt_cpl_miss)
  `STARTS_SAME(evt_mwr)
  `STARTS_SAME(evt_wlk)
  `STARTS_SAME(evt_fwd)
  `STARTS_SAME(evt_sample_drop)
  `STARTS_SAME(evt_parity)
  `STARTS_SAME(mbist_done)
  `STARTS_SAME(mbist_fail)
  `ENGINE_STARTS_SAME(start_q)
  `ENGINE_STARTS_SAME(running_q)
  `ENGINE_STARTS_SAME(element_q)
  `ENGINE_STARTS_SAME(address_q)
  `ENGINE_STARTS_SAME(second_q)
  `ENGINE_STARTS_SAME(check_q)
  `ENGINE_STARTS_SAME(expect_q)
  `ENGINE_STARTS_SAME(finish_q)
  `ENGINE_STARTS_SAME(done_q)
  `ENGINE_STARTS_SAME(fail_q)

  // OUTPUTS OF THE SLICE PART
  // Every output of the two modules except bist_start, which only the slice's own engine
  // reads
  logic                         outputs_differ;

  always_comb begin
    outputs_differ = !(enable[0] == enable[1] &&
                       hot_threshold[0] == hot_threshold[1] &&
                       drain_req[0] == drain_req[1] &&
                       current_epoch[0] == current_epoch[1] &&
                       tick[0] == tick[1] &&
                       bist_en[0] == bist_en[1] &&
                       sts_drained[0] == sts_drained[1] &&
                       sts_idle[0] == sts_idle[1] &&
                       sts_wlk_idle[0] == sts_wlk_idle[1] &&
                       events[0] == events[1] &&
                       mbist_done[0] == mbist_done[1] &&
                       mbist_fail[0] == mbist_fail[1] &&
                       bist_sel[0] == bist_sel[1] &&
                       ce[0] == ce[1] &&
                       we[0] == we[1] &&
                       addr[0] == addr[1] &&
                       a_wdata[0] == a_wdata[1] &&
                       b_wdata[0] == b_wdata[1] &&
                       s_wdata[0] == s_wdata[1]);
  end

  always_comb begin
    assert (!outputs_differ);
  end

endmodule
