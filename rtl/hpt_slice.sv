// One channel slice of the hot-page tracker, hardened on VDD_HP.
module hpt_slice
  import hpt_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // READ COMPLETIONS
  input  logic                 cpl_valid,
  output logic                 cpl_ready,
  input  logic [LINE_W-1:0]    cpl_addr,
  input  logic [FIELD_W-1:0]   cpl_field,

  // METADATA WRITES
  output logic                 mwr_valid,
  input  logic                 mwr_ready,
  output logic [LINE_W-1:0]    mwr_addr,
  output logic [FIELD_W-1:0]   mwr_field,

  // WRITE LOOKUPS
  input  logic                 wlk_req_valid,
  output logic                 wlk_req_ready,
  input  logic [LINE_W-1:0]    wlk_req_addr,
  output logic                 wlk_rsp_valid,
  output logic                 wlk_rsp_hit,
  output logic [FIELD_W-1:0]   wlk_rsp_field,

  // HOT PAGES TO THE SPINE
  output logic                 fwd_valid,
  input  logic                 fwd_ready,
  output logic [PAGE_W-1:0]    fwd_page,
  output logic [COUNT_W-1:0]   fwd_count,

  // CONFIGURATION AND EPOCH
  input  logic                 cfg_enable,
  input  logic [COUNT_W-1:0]   cfg_hot_threshold,
  input  logic                 cfg_drain_req,
  input  logic [EPOCH_W-1:0]   epoch,
  input  logic                 epoch_tick,

  // STATUS AND EVENTS
  output logic                 sts_drained,
  output logic                 sts_idle,
  output logic                 sts_wlk_idle,
  output logic                 evt_cpl_hit,
  output logic                 evt_cpl_miss,
  output logic                 evt_mwr,
  output logic                 evt_wlk,
  output logic                 evt_fwd,
  output logic                 evt_sample_drop,
  output logic                 evt_parity,

  // MEMORY BIST
  input  logic                 mbist_en,
  input  logic                 mbist_start,
  output logic                 mbist_done,
  output logic [2:0]           mbist_fail,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_SLICE_CHAINS-1:0] scan_in,
  output logic [SCAN_SLICE_CHAINS-1:0] scan_out
);

  // CONFIGURATION, STATUS AND EVENTS
  logic                           enable;
  logic [COUNT_W-1:0]             hot_threshold;
  logic                           drain_req;
  logic [EPOCH_W-1:0]             current_epoch;
  logic                           tick;
  logic                           bist_en;
  logic                           bist_start;
  logic                           drained;
  logic                           idle;
  logic                           wlk_idle;
  logic                           cpl_hit;
  logic                           cpl_miss;
  logic                           mwr_sent;
  logic                           wlk_answered;
  logic                           fwd_sent;
  logic                           sample_drop;
  logic                           parity_error;
  logic                           bist_done;
  logic [2:0]                     bist_fail;

  slice_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .mbist_en          (mbist_en),
    .mbist_start       (mbist_start),
    .enable            (enable),
    .hot_threshold     (hot_threshold),
    .drain_req         (drain_req),
    .current_epoch     (current_epoch),
    .tick              (tick),
    .bist_en           (bist_en),
    .bist_start        (bist_start),
    .drained           (drained),
    .idle              (idle),
    .wlk_idle          (wlk_idle),
    .cpl_hit           (cpl_hit),
    .cpl_miss          (cpl_miss),
    .mwr               (mwr_sent),
    .wlk               (wlk_answered),
    .fwd               (fwd_sent),
    .sample_drop       (sample_drop),
    .parity            (parity_error),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .sts_drained       (sts_drained),
    .sts_idle          (sts_idle),
    .sts_wlk_idle      (sts_wlk_idle),
    .evt_cpl_hit       (evt_cpl_hit),
    .evt_cpl_miss      (evt_cpl_miss),
    .evt_mwr           (evt_mwr),
    .evt_wlk           (evt_wlk),
    .evt_fwd           (evt_fwd),
    .evt_sample_drop   (evt_sample_drop),
    .evt_parity        (evt_parity),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // COMPLETION PORT
  logic                           credit_ok;
  logic                           offer;
  logic                           decline;
  logic                           cpl_waiting;
  logic [1:0]                     cpl_held;
  logic                           cpl_head_valid;
  logic [LINE_W-1:0]              cpl_head_line;
  logic [FIELD_W-1:0]             cpl_head_field;
  logic                           cpl_pop;

  slice_cpl_in u_cpl_in (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_addr   (cpl_addr),
    .cpl_field  (cpl_field),
    .enable     (enable),
    .credit_ok  (credit_ok),
    .offer      (offer),
    .decline    (decline),
    .waiting    (cpl_waiting),
    .held       (cpl_held),
    .head_valid (cpl_head_valid),
    .head_line  (cpl_head_line),
    .head_field (cpl_head_field),
    .pop        (cpl_pop)
  );

  // LOOKUP PORT
  logic                           wlk_head_valid;
  logic [LINE_W-1:0]              wlk_head_line;
  logic                           wlk_pop;
  logic                           wlk_in_flight;
  logic                           wlk_result_valid;
  logic                           wlk_result_hit;
  logic [FIELD_W-1:0]             wlk_result_field;

  slice_wlk u_wlk (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wlk_req_valid (wlk_req_valid),
    .wlk_req_ready (wlk_req_ready),
    .wlk_req_addr  (wlk_req_addr),
    .wlk_rsp_valid (wlk_rsp_valid),
    .wlk_rsp_hit   (wlk_rsp_hit),
    .wlk_rsp_field (wlk_rsp_field),
    .enable        (enable),
    .idle          (wlk_idle),
    .head_valid    (wlk_head_valid),
    .head_line     (wlk_head_line),
    .pop           (wlk_pop),
    .in_flight     (wlk_in_flight),
    .result_valid  (wlk_result_valid),
    .result_hit    (wlk_result_hit),
    .result_field  (wlk_result_field)
  );

  assign wlk_answered = wlk_result_valid;

  // BUFFER PIPELINE
  logic                           scrub_req;
  logic [SET_W-1:0]               scrub_set;
  logic                           scrub_drain;
  logic                           scrub_grant;
  logic                           scrub_busy;
  logic [3:0]                     credits;
  logic                           scrub_start;
  logic                           resolve_cpl;
  logic                           resolve_scrub;
  logic [LINE_W-1:0]              search_line;
  logic                           search_cpl;
  logic                           search_hit;
  logic [FIELD_W-1:0]             search_field;
  logic [EPOCH_W-1:0]             search_epoch;
  logic [EPOCH_W-1:0]             search_elapsed;
  logic [WAYS-1:0]                push_plan;
  logic [WAYS-1:0]                push_mask;
  logic [SET_W-1:0]               push_set;
  logic [WAYS-1:0][TAG_W-1:0]     push_tag;
  logic [WAYS-1:0][FIELD_W-1:0]   push_field;
  logic                           a_ce;
  logic                           a_we;
  logic [SET_W-1:0]               a_addr;
  logic [2*WAY_W-1:0]             a_wdata;
  logic [2*WAY_W-1:0]             a_rdata;
  logic                           b_ce;
  logic                           b_we;
  logic [SET_W-1:0]               b_addr;
  logic [2*WAY_W-1:0]             b_wdata;
  logic [2*WAY_W-1:0]             b_rdata;
  logic                           s_ce;
  logic                           s_we;
  logic [SET_W-1:0]               s_addr;
  logic [STATE_W-1:0]             s_wdata;
  logic [STATE_W-1:0]             s_rdata;
  logic [SET_W-1:0]               valid_read_set;
  logic [WAYS-1:0]                valid_read_bits;
  logic                           valid_write_en;
  logic [SET_W-1:0]               valid_write_set;
  logic [WAYS-1:0]                valid_write_bits;
  logic                           upd_valid;
  logic [PAGE_W-1:0]              upd_page;
  logic                           cpl_unsearched;
  logic                           pipe_cpl_busy;
  logic                           cpl_write;

  slice_pipe u_pipe (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .current_epoch    (current_epoch),
    .cpl_valid        (cpl_head_valid),
    .cpl_waiting      (cpl_waiting),
    .cpl_line         (cpl_head_line),
    .cpl_field        (cpl_head_field),
    .cpl_pop          (cpl_pop),
    .wlk_valid        (wlk_head_valid),
    .wlk_line         (wlk_head_line),
    .wlk_pop          (wlk_pop),
    .wlk_in_flight    (wlk_in_flight),
    .wlk_result_valid (wlk_result_valid),
    .wlk_result_hit   (wlk_result_hit),
    .wlk_result_field (wlk_result_field),
    .scrub_req        (scrub_req),
    .scrub_set        (scrub_set),
    .scrub_drain      (scrub_drain),
    .scrub_grant      (scrub_grant),
    .scrub_busy       (scrub_busy),
    .credits          (credits),
    .scrub_start      (scrub_start),
    .resolve_cpl      (resolve_cpl),
    .resolve_scrub    (resolve_scrub),
    .search_line      (search_line),
    .search_cpl       (search_cpl),
    .search_hit       (search_hit),
    .search_field     (search_field),
    .search_epoch     (search_epoch),
    .search_elapsed   (search_elapsed),
    .push_plan        (push_plan),
    .push_mask        (push_mask),
    .push_set         (push_set),
    .push_tag         (push_tag),
    .push_field       (push_field),
    .a_ce             (a_ce),
    .a_we             (a_we),
    .a_addr           (a_addr),
    .a_wdata          (a_wdata),
    .a_rdata          (a_rdata),
    .b_ce             (b_ce),
    .b_we             (b_we),
    .b_addr           (b_addr),
    .b_wdata          (b_wdata),
    .b_rdata          (b_rdata),
    .s_ce             (s_ce),
    .s_we             (s_we),
    .s_addr           (s_addr),
    .s_wdata          (s_wdata),
    .s_rdata          (s_rdata),
    .valid_read_set   (valid_read_set),
    .valid_read_bits  (valid_read_bits),
    .valid_write_en   (valid_write_en),
    .valid_write_set  (valid_write_set),
    .valid_write_bits (valid_write_bits),
    .upd_valid        (upd_valid),
    .upd_page         (upd_page),
    .cpl_unsearched   (cpl_unsearched),
    .cpl_busy         (pipe_cpl_busy),
    .cpl_write        (cpl_write),
    .evt_hit          (cpl_hit),
    .evt_miss         (cpl_miss),
    .evt_parity       (parity_error)
  );

  slice_valid u_valid (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .read_set   (valid_read_set),
    .read_bits  (valid_read_bits),
    .write_en   (valid_write_en),
    .write_set  (valid_write_set),
    .write_bits (valid_write_bits)
  );

  // WRITE-BACK QUEUE
  logic [2:0]                     ahead;
  logic                           wbq_empty;

  // Completions that will search after this cycle, counting one presented but not yet taken
  assign ahead = {1'b0, cpl_held} + {2'b00, cpl_unsearched} + {2'b00, cpl_waiting};
  assign credit_ok = (credits != 4'd0);

  slice_wbq u_wbq (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .mwr_valid     (mwr_valid),
    .mwr_ready     (mwr_ready),
    .mwr_addr      (mwr_addr),
    .mwr_field     (mwr_field),
    .offer         (offer),
    .decline       (decline),
    .scrub_start   (scrub_start),
    .resolve_cpl   (resolve_cpl),
    .resolve_scrub (resolve_scrub),
    .credits       (credits),
    .push_plan     (push_plan),
    .push_mask     (push_mask),
    .push_set      (push_set),
    .push_tag      (push_tag),
    .push_field    (push_field),
    .search_line   (search_line),
    .search_cpl    (search_cpl),
    .search_hit    (search_hit),
    .search_field  (search_field),
    .search_epoch  (search_epoch),
    .search_elapsed (search_elapsed),
    .ahead         (ahead),
    .empty         (wbq_empty),
    .sent          (mwr_sent)
  );

  // SCRUB AND DRAIN
  logic                           cpl_busy;
  logic                           fwd_empty;
  logic                           pending_any;

  assign cpl_busy = pipe_cpl_busy | (cpl_held != 2'd0) | cpl_waiting;
  // Interface, slice ports: no completion in the pipeline, the write-back
  // queue empty and no scrub frame in flight; lookups do not count.
  assign idle = ~cpl_busy & ~scrub_busy & wbq_empty;

  slice_scrub u_scrub (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .tick        (tick),
    .drain_req   (drain_req),
    .req         (scrub_req),
    .set         (scrub_set),
    .drain       (scrub_drain),
    .grant       (scrub_grant),
    .frame_busy  (scrub_busy),
    .cpl_write   (cpl_write),
    .cpl_busy    (cpl_busy),
    .wbq_empty   (wbq_empty),
    .fwd_empty   (fwd_empty),
    .pending_any (pending_any),
    .drained     (drained)
  );

  // SAMPLING BUFFER AND FORWARD QUEUE
  logic                           push_valid;
  logic                           push_ready;
  logic [PAGE_W-1:0]              push_page;
  logic [COUNT_W-1:0]             push_count;

  slice_sample u_sample (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .upd_valid         (upd_valid),
    .upd_page          (upd_page),
    .epoch_tick        (tick),
    .cfg_hot_threshold (hot_threshold),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_page         (push_page),
    .push_count        (push_count),
    .evt_drop          (sample_drop),
    .pending_any       (pending_any)
  );

  slice_fwd u_fwd (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_page  (push_page),
    .push_count (push_count),
    .fwd_valid  (fwd_valid),
    .fwd_ready  (fwd_ready),
    .fwd_page   (fwd_page),
    .fwd_count  (fwd_count),
    .empty      (fwd_empty),
    .evt_fwd    (fwd_sent)
  );

  // MEMORIES AND THEIR TEST
  logic                           bist_sel;
  logic                           bist_a_ce;
  logic                           bist_a_we;
  logic [SET_W-1:0]               bist_a_addr;
  logic [2*WAY_W-1:0]             bist_a_wdata;
  logic                           bist_b_ce;
  logic                           bist_b_we;
  logic [SET_W-1:0]               bist_b_addr;
  logic [2*WAY_W-1:0]             bist_b_wdata;
  logic                           bist_s_ce;
  logic                           bist_s_we;
  logic [SET_W-1:0]               bist_s_addr;
  logic [STATE_W-1:0]             bist_s_wdata;

  slice_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .mbist_en    (bist_en),
    .mbist_start (bist_start),
    .mbist_done  (bist_done),
    .mbist_fail  (bist_fail),
    .bist_sel    (bist_sel),
    .a_ce        (bist_a_ce),
    .a_we        (bist_a_we),
    .a_addr      (bist_a_addr),
    .a_wdata     (bist_a_wdata),
    .a_rdata     (a_rdata),
    .b_ce        (bist_b_ce),
    .b_we        (bist_b_we),
    .b_addr      (bist_b_addr),
    .b_wdata     (bist_b_wdata),
    .b_rdata     (b_rdata),
    .s_ce        (bist_s_ce),
    .s_we        (bist_s_we),
    .s_addr      (bist_s_addr),
    .s_wdata     (bist_s_wdata),
    .s_rdata     (s_rdata)
  );

  // Ways 0 and 1
  hpt_sram_256x128 u_sram_a (
    .clk        (core_clk),
    .ce         (a_ce),
    .we         (a_we),
    .addr       (a_addr),
    .wdata      (a_wdata),
    .rdata      (a_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_a_ce),
    .bist_we    (bist_a_we),
    .bist_addr  (bist_a_addr),
    .bist_wdata (bist_a_wdata)
  );

  // Ways 2 and 3
  hpt_sram_256x128 u_sram_b (
    .clk        (core_clk),
    .ce         (b_ce),
    .we         (b_we),
    .addr       (b_addr),
    .wdata      (b_wdata),
    .rdata      (b_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_b_ce),
    .bist_we    (bist_b_we),
    .bist_addr  (bist_b_addr),
    .bist_wdata (bist_b_wdata)
  );

  // Set state
  hpt_sram_256x32 u_sram_s (
    .clk        (core_clk),
    .ce         (s_ce),
    .we         (s_we),
    .addr       (s_addr),
    .wdata      (s_wdata),
    .rdata      (s_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_s_ce),
    .bist_we    (bist_s_we),
    .bist_addr  (bist_s_addr),
    .bist_wdata (bist_s_wdata)
  );

  // SCAN
  // The layout flow stitches the chains, so the outputs are tied off here
  logic unused_scan;

  assign unused_scan = scan_en ^ test_mode ^ (^scan_in);
  assign scan_out = '0;

endmodule
