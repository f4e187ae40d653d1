// Hot-page tracker top level: eight channel slices and the always-on logic.
module hpt_top
  import hpt_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // READ COMPLETIONS, CHANNEL i IN BITS OF INDEX i
  input  logic [SLICES-1:0]             ch_cpl_valid,
  output logic [SLICES-1:0]             ch_cpl_ready,
  input  logic [SLICES*LINE_W-1:0]      ch_cpl_addr,
  input  logic [SLICES*FIELD_W-1:0]     ch_cpl_field,
  output logic [SLICES-1:0]             ch_cpl_enable,

  // METADATA WRITES
  output logic [SLICES-1:0]             ch_mwr_valid,
  input  logic [SLICES-1:0]             ch_mwr_ready,
  output logic [SLICES*LINE_W-1:0]      ch_mwr_addr,
  output logic [SLICES*FIELD_W-1:0]     ch_mwr_field,

  // WRITE LOOKUPS
  input  logic [SLICES-1:0]             ch_wlk_req_valid,
  output logic [SLICES-1:0]             ch_wlk_req_ready,
  input  logic [SLICES*LINE_W-1:0]      ch_wlk_req_addr,
  output logic [SLICES-1:0]             ch_wlk_rsp_valid,
  output logic [SLICES-1:0]             ch_wlk_rsp_hit,
  output logic [SLICES*FIELD_W-1:0]     ch_wlk_rsp_field,
  output logic [SLICES-1:0]             ch_wlk_enable,

  // MIGRATION ENGINE
  input  logic                          mig_req_valid,
  output logic                          mig_req_ready,
  output logic                          mig_rsp_valid,
  input  logic                          mig_rsp_ready,
  output logic [PAGE_W-1:0]             mig_rsp_page,
  output logic [COUNT_W-1:0]            mig_rsp_count,
  output logic                          mig_rsp_last,

  // REGISTER RING
  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [RING_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [RING_W-1:0]             ring_out_data,

  // TAP
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  // SWITCHED SUPPLY
  output logic                          hp_switch_en,
  input  logic                          hp_power_good,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // SLICE OUTPUT GROUPS BEHIND THE CLAMPS
  localparam int CHANNEL_W = 5 + LINE_W + 2 * FIELD_W;                        // handshakes, address, two fields
  localparam int SPINE_W = 1 + PAGE_W + COUNT_W + 1 + 7 + 1 + 3 + SCAN_SLICE_CHAINS;  // forward, drained, events, MBIST, scan
  localparam int STATUS_W = 2;                                                 // idle and lookup idle

  localparam int SPINE_NODES = SLICES / 2;

  // RESETS
  logic                              core_reset_n;
  logic                              ring_reset_n;
  logic                              tck_reset_n;

  // SEQUENCER AND SLICE CLOCKS
  logic                              iso_request;
  logic                              iso_en;
  logic                              slice_rst_n;
  logic                              slice_clk_en;
  logic                              slice_gate_enable;
  logic [SLICES-1:0]                 slice_clk;
  logic                              cpl_enable;
  logic                              wlk_enable;
  logic                              cfg_enable;
  logic                              cfg_drain_req;
  logic                              seq_test_hold;
  logic [2:0]                        seq_state;
  logic                              seq_power_good;
  logic                              seq_power_lost;
  logic                              seq_timeout;
  logic                              all_idle;
  logic                              all_drained;
  logic                              all_wlk_idle;

  // CONFIGURATION AND EPOCH
  logic                              tiering_enable;
  logic                              test_hold_req;
  logic                              seq_error_pending;
  logic [31:0]                       epoch_len;
  logic [COUNT_W-1:0]                hot_threshold;
  logic [EPOCH_W-1:0]                epoch;
  logic                              epoch_tick;
  logic                              forward_busy;

  // SLICE OUTPUTS BEFORE THE CLAMPS
  logic [SLICES-1:0]                 slice_cpl_ready;
  logic [SLICES-1:0]                 slice_mwr_valid;
  logic [SLICES*LINE_W-1:0]          slice_mwr_addr;
  logic [SLICES*FIELD_W-1:0]         slice_mwr_field;
  logic [SLICES-1:0]                 slice_wlk_req_ready;
  logic [SLICES-1:0]                 slice_wlk_rsp_valid;
  logic [SLICES-1:0]                 slice_wlk_rsp_hit;
  logic [SLICES*FIELD_W-1:0]         slice_wlk_rsp_field;
  logic [SLICES-1:0]                 slice_fwd_valid;
  logic [SLICES*PAGE_W-1:0]          slice_fwd_page;
  logic [SLICES*COUNT_W-1:0]         slice_fwd_count;
  logic [SLICES-1:0]                 slice_sts_drained;
  logic [SLICES-1:0]                 slice_sts_idle;
  logic [SLICES-1:0]                 slice_sts_wlk_idle;
  logic [SLICES-1:0]                 slice_evt_cpl_hit;
  logic [SLICES-1:0]                 slice_evt_cpl_miss;
  logic [SLICES-1:0]                 slice_evt_mwr;
  logic [SLICES-1:0]                 slice_evt_wlk;
  logic [SLICES-1:0]                 slice_evt_fwd;
  logic [SLICES-1:0]                 slice_evt_sample_drop;
  logic [SLICES-1:0]                 slice_evt_parity;
  logic [SLICES-1:0]                 slice_mbist_done;
  logic [SLICES*3-1:0]               slice_mbist_fail;
  logic [SLICES*SCAN_SLICE_CHAINS-1:0] slice_scan_out;

  logic [CHANNEL_W-1:0]              channel_raw [SLICES];
  logic [CHANNEL_W-1:0]              channel_clamped [SLICES];
  logic [SPINE_W-1:0]                spine_raw [SLICES];
  logic [SPINE_W-1:0]                spine_clamped [SLICES];
  logic [STATUS_W-1:0]               status_raw [SLICES];
  logic [STATUS_W-1:0]               status_clamped [SLICES];

  // SLICE OUTPUTS AFTER THE CLAMPS
  logic [SLICES-1:0]                 fwd_valid;
  logic [SLICES-1:0]                 fwd_ready;
  logic [SLICES*PAGE_W-1:0]          fwd_page;
  logic [SLICES*COUNT_W-1:0]         fwd_count;
  logic [SLICES-1:0]                 sts_drained;
  logic [SLICES-1:0]                 sts_idle;
  logic [SLICES-1:0]                 sts_wlk_idle;
  logic [SLICES-1:0]                 evt_cpl_hit;
  logic [SLICES-1:0]                 evt_cpl_miss;
  logic [SLICES-1:0]                 evt_mwr;
  logic [SLICES-1:0]                 evt_wlk;
  logic [SLICES-1:0]                 evt_fwd;
  logic [SLICES-1:0]                 evt_sample_drop;
  logic [SLICES-1:0]                 evt_parity;
  logic [SLICES-1:0]                 mbist_done;
  logic [SLICES*3-1:0]               mbist_fail;

  // MERGE SPINE AND HEAP
  logic [SPINE_NODES-1:0]            spine_valid;
  logic [SPINE_NODES-1:0]            spine_ready;
  logic [PAGE_W-1:0]                 spine_page [SPINE_NODES];
  logic [COUNT_W-1:0]                spine_count [SPINE_NODES];
  logic                              drain_start;
  logic                              drain_busy;
  logic                              heap_rsp_valid;
  logic                              heap_rsp_ready;
  logic [PAGE_W-1:0]                 heap_rsp_page;
  logic [COUNT_W-1:0]                heap_rsp_count;
  logic                              heap_rsp_last;
  logic                              heap_clear_busy;
  logic [7:0]                        heap_queue_level;
  logic                              heap_insert;
  logic                              heap_drop;

  // MEMORY BIST
  logic                              bist_run_tck;
  logic                              bist_run;
  logic                              bist_accepted;
  logic                              bist_done;
  logic [SRAM_COUNT-1:0]             bist_fail;
  logic [1:0]                        bist_status_tck;
  logic                              bist_slice_en;
  logic                              bist_slice_start;
  logic                              heap_bist_sel;
  logic [5:0]                        heap_bist_ren;
  logic [35:0]                       heap_bist_raddr;
  logic [5:0]                        heap_bist_wen;
  logic [35:0]                       heap_bist_waddr;
  logic [383:0]                      heap_bist_wdata;
  logic [383:0]                      heap_bist_rdata;

  // RING LINKS: LINK 0 IS ring_in, LINK k+1 LEAVES THE k-TH NODE ON THE RING
  logic [SLICES+1:0]                 link_valid;
  logic [SLICES+1:0]                 link_ready;
  logic [RING_W-1:0]                 link_data [SLICES+2];
  logic                              top_access_valid;
  logic                              top_access_write;
  logic [7:0]                        top_access_addr;
  logic [31:0]                       top_access_wdata;
  logic [31:0]                       top_access_rdata;
  logic                              top_access_error;
  logic [SLICES-1:0]                 slice_access_write;
  logic [SLICES*8-1:0]               slice_access_addr;
  logic [SLICES*32-1:0]              slice_access_rdata;
  logic [SLICES-1:0]                 slice_access_error;

  // RESET SYNCHRONIZERS
  hpt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  hpt_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  hpt_reset_sync u_tck_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tck_reset_n)
  );

  // SLICE CLOCK GATES
  // Open while the core reset is asserted, so the slice reset reaches every flop.
  assign slice_gate_enable = slice_clk_en || !core_reset_n;

  hpt_clock_gate u_slice_cg_0 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[0])
  );

  hpt_clock_gate u_slice_cg_1 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[1])
  );

  hpt_clock_gate u_slice_cg_2 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[2])
  );

  hpt_clock_gate u_slice_cg_3 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[3])
  );

  hpt_clock_gate u_slice_cg_4 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[4])
  );

  hpt_clock_gate u_slice_cg_5 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[5])
  );

  hpt_clock_gate u_slice_cg_6 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[6])
  );

  hpt_clock_gate u_slice_cg_7 (
    .clk         (core_clk),
    .enable      (slice_gate_enable),
    .test_enable (test_mode),
    .gclk        (slice_clk[7])
  );

  // CHANNEL SLICES
  hpt_slice u_slice_0 (
    .core_clk          (slice_clk[0]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[0]),
    .cpl_ready         (slice_cpl_ready[0]),
    .cpl_addr          (ch_cpl_addr[0*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[0*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[0]),
    .mwr_ready         (ch_mwr_ready[0]),
    .mwr_addr          (slice_mwr_addr[0*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[0*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[0]),
    .wlk_req_ready     (slice_wlk_req_ready[0]),
    .wlk_req_addr      (ch_wlk_req_addr[0*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[0]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[0]),
    .wlk_rsp_field     (slice_wlk_rsp_field[0*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[0]),
    .fwd_ready         (fwd_ready[0]),
    .fwd_page          (slice_fwd_page[0*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[0*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[0]),
    .sts_idle          (slice_sts_idle[0]),
    .sts_wlk_idle      (slice_sts_wlk_idle[0]),
    .evt_cpl_hit       (slice_evt_cpl_hit[0]),
    .evt_cpl_miss      (slice_evt_cpl_miss[0]),
    .evt_mwr           (slice_evt_mwr[0]),
    .evt_wlk           (slice_evt_wlk[0]),
    .evt_fwd           (slice_evt_fwd[0]),
    .evt_sample_drop   (slice_evt_sample_drop[0]),
    .evt_parity        (slice_evt_parity[0]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[0]),
    .mbist_fail        (slice_mbist_fail[0*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[0*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_1 (
    .core_clk          (slice_clk[1]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[1]),
    .cpl_ready         (slice_cpl_ready[1]),
    .cpl_addr          (ch_cpl_addr[1*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[1*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[1]),
    .mwr_ready         (ch_mwr_ready[1]),
    .mwr_addr          (slice_mwr_addr[1*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[1*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[1]),
    .wlk_req_ready     (slice_wlk_req_ready[1]),
    .wlk_req_addr      (ch_wlk_req_addr[1*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[1]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[1]),
    .wlk_rsp_field     (slice_wlk_rsp_field[1*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[1]),
    .fwd_ready         (fwd_ready[1]),
    .fwd_page          (slice_fwd_page[1*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[1*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[1]),
    .sts_idle          (slice_sts_idle[1]),
    .sts_wlk_idle      (slice_sts_wlk_idle[1]),
    .evt_cpl_hit       (slice_evt_cpl_hit[1]),
    .evt_cpl_miss      (slice_evt_cpl_miss[1]),
    .evt_mwr           (slice_evt_mwr[1]),
    .evt_wlk           (slice_evt_wlk[1]),
    .evt_fwd           (slice_evt_fwd[1]),
    .evt_sample_drop   (slice_evt_sample_drop[1]),
    .evt_parity        (slice_evt_parity[1]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[1]),
    .mbist_fail        (slice_mbist_fail[1*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[1*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_2 (
    .core_clk          (slice_clk[2]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[2]),
    .cpl_ready         (slice_cpl_ready[2]),
    .cpl_addr          (ch_cpl_addr[2*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[2*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[2]),
    .mwr_ready         (ch_mwr_ready[2]),
    .mwr_addr          (slice_mwr_addr[2*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[2*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[2]),
    .wlk_req_ready     (slice_wlk_req_ready[2]),
    .wlk_req_addr      (ch_wlk_req_addr[2*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[2]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[2]),
    .wlk_rsp_field     (slice_wlk_rsp_field[2*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[2]),
    .fwd_ready         (fwd_ready[2]),
    .fwd_page          (slice_fwd_page[2*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[2*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[2]),
    .sts_idle          (slice_sts_idle[2]),
    .sts_wlk_idle      (slice_sts_wlk_idle[2]),
    .evt_cpl_hit       (slice_evt_cpl_hit[2]),
    .evt_cpl_miss      (slice_evt_cpl_miss[2]),
    .evt_mwr           (slice_evt_mwr[2]),
    .evt_wlk           (slice_evt_wlk[2]),
    .evt_fwd           (slice_evt_fwd[2]),
    .evt_sample_drop   (slice_evt_sample_drop[2]),
    .evt_parity        (slice_evt_parity[2]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[2]),
    .mbist_fail        (slice_mbist_fail[2*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[2*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_3 (
    .core_clk          (slice_clk[3]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[3]),
    .cpl_ready         (slice_cpl_ready[3]),
    .cpl_addr          (ch_cpl_addr[3*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[3*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[3]),
    .mwr_ready         (ch_mwr_ready[3]),
    .mwr_addr          (slice_mwr_addr[3*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[3*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[3]),
    .wlk_req_ready     (slice_wlk_req_ready[3]),
    .wlk_req_addr      (ch_wlk_req_addr[3*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[3]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[3]),
    .wlk_rsp_field     (slice_wlk_rsp_field[3*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[3]),
    .fwd_ready         (fwd_ready[3]),
    .fwd_page          (slice_fwd_page[3*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[3*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[3]),
    .sts_idle          (slice_sts_idle[3]),
    .sts_wlk_idle      (slice_sts_wlk_idle[3]),
    .evt_cpl_hit       (slice_evt_cpl_hit[3]),
    .evt_cpl_miss      (slice_evt_cpl_miss[3]),
    .evt_mwr           (slice_evt_mwr[3]),
    .evt_wlk           (slice_evt_wlk[3]),
    .evt_fwd           (slice_evt_fwd[3]),
    .evt_sample_drop   (slice_evt_sample_drop[3]),
    .evt_parity        (slice_evt_parity[3]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[3]),
    .mbist_fail        (slice_mbist_fail[3*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[3*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_4 (
    .core_clk          (slice_clk[4]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[4]),
    .cpl_ready         (slice_cpl_ready[4]),
    .cpl_addr          (ch_cpl_addr[4*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[4*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[4]),
    .mwr_ready         (ch_mwr_ready[4]),
    .mwr_addr          (slice_mwr_addr[4*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[4*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[4]),
    .wlk_req_ready     (slice_wlk_req_ready[4]),
    .wlk_req_addr      (ch_wlk_req_addr[4*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[4]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[4]),
    .wlk_rsp_field     (slice_wlk_rsp_field[4*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[4]),
    .fwd_ready         (fwd_ready[4]),
    .fwd_page          (slice_fwd_page[4*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[4*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[4]),
    .sts_idle          (slice_sts_idle[4]),
    .sts_wlk_idle      (slice_sts_wlk_idle[4]),
    .evt_cpl_hit       (slice_evt_cpl_hit[4]),
    .evt_cpl_miss      (slice_evt_cpl_miss[4]),
    .evt_mwr           (slice_evt_mwr[4]),
    .evt_wlk           (slice_evt_wlk[4]),
    .evt_fwd           (slice_evt_fwd[4]),
    .evt_sample_drop   (slice_evt_sample_drop[4]),
    .evt_parity        (slice_evt_parity[4]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[4]),
    .mbist_fail        (slice_mbist_fail[4*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[4*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_5 (
    .core_clk          (slice_clk[5]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[5]),
    .cpl_ready         (slice_cpl_ready[5]),
    .cpl_addr          (ch_cpl_addr[5*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[5*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[5]),
    .mwr_ready         (ch_mwr_ready[5]),
    .mwr_addr          (slice_mwr_addr[5*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[5*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[5]),
    .wlk_req_ready     (slice_wlk_req_ready[5]),
    .wlk_req_addr      (ch_wlk_req_addr[5*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[5]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[5]),
    .wlk_rsp_field     (slice_wlk_rsp_field[5*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[5]),
    .fwd_ready         (fwd_ready[5]),
    .fwd_page          (slice_fwd_page[5*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[5*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[5]),
    .sts_idle          (slice_sts_idle[5]),
    .sts_wlk_idle      (slice_sts_wlk_idle[5]),
    .evt_cpl_hit       (slice_evt_cpl_hit[5]),
    .evt_cpl_miss      (slice_evt_cpl_miss[5]),
    .evt_mwr           (slice_evt_mwr[5]),
    .evt_wlk           (slice_evt_wlk[5]),
    .evt_fwd           (slice_evt_fwd[5]),
    .evt_sample_drop   (slice_evt_sample_drop[5]),
    .evt_parity        (slice_evt_parity[5]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[5]),
    .mbist_fail        (slice_mbist_fail[5*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[5*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_6 (
    .core_clk          (slice_clk[6]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[6]),
    .cpl_ready         (slice_cpl_ready[6]),
    .cpl_addr          (ch_cpl_addr[6*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[6*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[6]),
    .mwr_ready         (ch_mwr_ready[6]),
    .mwr_addr          (slice_mwr_addr[6*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[6*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[6]),
    .wlk_req_ready     (slice_wlk_req_ready[6]),
    .wlk_req_addr      (ch_wlk_req_addr[6*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[6]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[6]),
    .wlk_rsp_field     (slice_wlk_rsp_field[6*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[6]),
    .fwd_ready         (fwd_ready[6]),
    .fwd_page          (slice_fwd_page[6*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[6*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[6]),
    .sts_idle          (slice_sts_idle[6]),
    .sts_wlk_idle      (slice_sts_wlk_idle[6]),
    .evt_cpl_hit       (slice_evt_cpl_hit[6]),
    .evt_cpl_miss      (slice_evt_cpl_miss[6]),
    .evt_mwr           (slice_evt_mwr[6]),
    .evt_wlk           (slice_evt_wlk[6]),
    .evt_fwd           (slice_evt_fwd[6]),
    .evt_sample_drop   (slice_evt_sample_drop[6]),
    .evt_parity        (slice_evt_parity[6]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[6]),
    .mbist_fail        (slice_mbist_fail[6*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[6*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[6*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  hpt_slice u_slice_7 (
    .core_clk          (slice_clk[7]),
    .rst_n             (slice_rst_n),
    .cpl_valid         (ch_cpl_valid[7]),
    .cpl_ready         (slice_cpl_ready[7]),
    .cpl_addr          (ch_cpl_addr[7*LINE_W +: LINE_W]),
    .cpl_field         (ch_cpl_field[7*FIELD_W +: FIELD_W]),
    .mwr_valid         (slice_mwr_valid[7]),
    .mwr_ready         (ch_mwr_ready[7]),
    .mwr_addr          (slice_mwr_addr[7*LINE_W +: LINE_W]),
    .mwr_field         (slice_mwr_field[7*FIELD_W +: FIELD_W]),
    .wlk_req_valid     (ch_wlk_req_valid[7]),
    .wlk_req_ready     (slice_wlk_req_ready[7]),
    .wlk_req_addr      (ch_wlk_req_addr[7*LINE_W +: LINE_W]),
    .wlk_rsp_valid     (slice_wlk_rsp_valid[7]),
    .wlk_rsp_hit       (slice_wlk_rsp_hit[7]),
    .wlk_rsp_field     (slice_wlk_rsp_field[7*FIELD_W +: FIELD_W]),
    .fwd_valid         (slice_fwd_valid[7]),
    .fwd_ready         (fwd_ready[7]),
    .fwd_page          (slice_fwd_page[7*PAGE_W +: PAGE_W]),
    .fwd_count         (slice_fwd_count[7*COUNT_W +: COUNT_W]),
    .cfg_enable        (cfg_enable),
    .cfg_hot_threshold (hot_threshold),
    .cfg_drain_req     (cfg_drain_req),
    .epoch             (epoch),
    .epoch_tick        (epoch_tick),
    .sts_drained       (slice_sts_drained[7]),
    .sts_idle          (slice_sts_idle[7]),
    .sts_wlk_idle      (slice_sts_wlk_idle[7]),
    .evt_cpl_hit       (slice_evt_cpl_hit[7]),
    .evt_cpl_miss      (slice_evt_cpl_miss[7]),
    .evt_mwr           (slice_evt_mwr[7]),
    .evt_wlk           (slice_evt_wlk[7]),
    .evt_fwd           (slice_evt_fwd[7]),
    .evt_sample_drop   (slice_evt_sample_drop[7]),
    .evt_parity        (slice_evt_parity[7]),
    .mbist_en          (bist_slice_en),
    .mbist_start       (bist_slice_start),
    .mbist_done        (slice_mbist_done[7]),
    .mbist_fail        (slice_mbist_fail[7*3 +: 3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS]),
    .scan_out          (slice_scan_out[7*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS])
  );

  // CLAMP GROUPS
  // Channel outputs are clamped in the edge strips; forward, status, events,
  // MBIST and scan outputs in the spine.
  for (genvar i = 0; i < SLICES; i++) begin : g_clamp_bus
    assign channel_raw[i] = {slice_wlk_rsp_field[i*FIELD_W +: FIELD_W], slice_wlk_rsp_hit[i],
                             slice_wlk_rsp_valid[i], slice_wlk_req_ready[i],
                             slice_mwr_field[i*FIELD_W +: FIELD_W], slice_mwr_addr[i*LINE_W +: LINE_W],
                             slice_mwr_valid[i], slice_cpl_ready[i]};
    assign {ch_wlk_rsp_field[i*FIELD_W +: FIELD_W], ch_wlk_rsp_hit[i],
            ch_wlk_rsp_valid[i], ch_wlk_req_ready[i],
            ch_mwr_field[i*FIELD_W +: FIELD_W], ch_mwr_addr[i*LINE_W +: LINE_W],
            ch_mwr_valid[i], ch_cpl_ready[i]} = channel_clamped[i];

    assign spine_raw[i] = {slice_scan_out[i*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS],
                           slice_mbist_fail[i*3 +: 3], slice_mbist_done[i],
                           slice_evt_parity[i], slice_evt_sample_drop[i], slice_evt_fwd[i],
                           slice_evt_wlk[i], slice_evt_mwr[i], slice_evt_cpl_miss[i],
                           slice_evt_cpl_hit[i], slice_sts_drained[i],
                           slice_fwd_count[i*COUNT_W +: COUNT_W], slice_fwd_page[i*PAGE_W +: PAGE_W],
                           slice_fwd_valid[i]};
    assign {scan_out[i*SCAN_SLICE_CHAINS +: SCAN_SLICE_CHAINS],
            mbist_fail[i*3 +: 3], mbist_done[i],
            evt_parity[i], evt_sample_drop[i], evt_fwd[i],
            evt_wlk[i], evt_mwr[i], evt_cpl_miss[i],
            evt_cpl_hit[i], sts_drained[i],
            fwd_count[i*COUNT_W +: COUNT_W], fwd_page[i*PAGE_W +: PAGE_W],
            fwd_valid[i]} = spine_clamped[i];

    assign status_raw[i] = {slice_sts_wlk_idle[i], slice_sts_idle[i]};
    assign {sts_wlk_idle[i], sts_idle[i]} = status_clamped[i];
  end

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_0 (
    .iso_en (iso_en),
    .d      (channel_raw[0]),
    .q      (channel_clamped[0])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_0 (
    .iso_en (iso_en),
    .d      (spine_raw[0]),
    .q      (spine_clamped[0])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_0 (
    .iso_en (iso_en),
    .d      (status_raw[0]),
    .q      (status_clamped[0])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_1 (
    .iso_en (iso_en),
    .d      (channel_raw[1]),
    .q      (channel_clamped[1])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_1 (
    .iso_en (iso_en),
    .d      (spine_raw[1]),
    .q      (spine_clamped[1])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_1 (
    .iso_en (iso_en),
    .d      (status_raw[1]),
    .q      (status_clamped[1])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_2 (
    .iso_en (iso_en),
    .d      (channel_raw[2]),
    .q      (channel_clamped[2])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_2 (
    .iso_en (iso_en),
    .d      (spine_raw[2]),
    .q      (spine_clamped[2])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_2 (
    .iso_en (iso_en),
    .d      (status_raw[2]),
    .q      (status_clamped[2])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_3 (
    .iso_en (iso_en),
    .d      (channel_raw[3]),
    .q      (channel_clamped[3])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_3 (
    .iso_en (iso_en),
    .d      (spine_raw[3]),
    .q      (spine_clamped[3])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_3 (
    .iso_en (iso_en),
    .d      (status_raw[3]),
    .q      (status_clamped[3])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_4 (
    .iso_en (iso_en),
    .d      (channel_raw[4]),
    .q      (channel_clamped[4])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_4 (
    .iso_en (iso_en),
    .d      (spine_raw[4]),
    .q      (spine_clamped[4])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_4 (
    .iso_en (iso_en),
    .d      (status_raw[4]),
    .q      (status_clamped[4])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_5 (
    .iso_en (iso_en),
    .d      (channel_raw[5]),
    .q      (channel_clamped[5])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_5 (
    .iso_en (iso_en),
    .d      (spine_raw[5]),
    .q      (spine_clamped[5])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_5 (
    .iso_en (iso_en),
    .d      (status_raw[5]),
    .q      (status_clamped[5])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_6 (
    .iso_en (iso_en),
    .d      (channel_raw[6]),
    .q      (channel_clamped[6])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_6 (
    .iso_en (iso_en),
    .d      (spine_raw[6]),
    .q      (spine_clamped[6])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_6 (
    .iso_en (iso_en),
    .d      (status_raw[6]),
    .q      (status_clamped[6])
  );

  hpt_clamp #(
    .WIDTH (CHANNEL_W),
    .IDLE  (1'b0)
  ) u_clamp_channel_7 (
    .iso_en (iso_en),
    .d      (channel_raw[7]),
    .q      (channel_clamped[7])
  );

  hpt_clamp #(
    .WIDTH (SPINE_W),
    .IDLE  (1'b0)
  ) u_clamp_spine_7 (
    .iso_en (iso_en),
    .d      (spine_raw[7]),
    .q      (spine_clamped[7])
  );

  hpt_clamp #(
    .WIDTH (STATUS_W),
    .IDLE  (1'b1)
  ) u_clamp_status_7 (
    .iso_en (iso_en),
    .d      (status_raw[7]),
    .q      (status_clamped[7])
  );

  // MERGE SPINE
  top_fwd_merge #(
    .EAST_INPUT (1'b0)
  ) u_merge_3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .north_valid (fwd_valid[3]),
    .north_ready (fwd_ready[3]),
    .north_page  (fwd_page[3*PAGE_W +: PAGE_W]),
    .north_count (fwd_count[3*COUNT_W +: COUNT_W]),
    .south_valid (fwd_valid[7]),
    .south_ready (fwd_ready[7]),
    .south_page  (fwd_page[7*PAGE_W +: PAGE_W]),
    .south_count (fwd_count[7*COUNT_W +: COUNT_W]),
    .east_valid  (1'b0),
    .east_ready  (),
    .east_page   ('0),
    .east_count  ('0),
    .out_valid   (spine_valid[3]),
    .out_ready   (spine_ready[3]),
    .out_page    (spine_page[3]),
    .out_count   (spine_count[3])
  );

  top_fwd_merge u_merge_2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .north_valid (fwd_valid[2]),
    .north_ready (fwd_ready[2]),
    .north_page  (fwd_page[2*PAGE_W +: PAGE_W]),
    .north_count (fwd_count[2*COUNT_W +: COUNT_W]),
    .south_valid (fwd_valid[6]),
    .south_ready (fwd_ready[6]),
    .south_page  (fwd_page[6*PAGE_W +: PAGE_W]),
    .south_count (fwd_count[6*COUNT_W +: COUNT_W]),
    .east_valid  (spine_valid[3]),
    .east_ready  (spine_ready[3]),
    .east_page   (spine_page[3]),
    .east_count  (spine_count[3]),
    .out_valid   (spine_valid[2]),
    .out_ready   (spine_ready[2]),
    .out_page    (spine_page[2]),
    .out_count   (spine_count[2])
  );

  top_fwd_merge u_merge_1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .north_valid (fwd_valid[1]),
    .north_ready (fwd_ready[1]),
    .north_page  (fwd_page[1*PAGE_W +: PAGE_W]),
    .north_count (fwd_count[1*COUNT_W +: COUNT_W]),
    .south_valid (fwd_valid[5]),
    .south_ready (fwd_ready[5]),
    .south_page  (fwd_page[5*PAGE_W +: PAGE_W]),
    .south_count (fwd_count[5*COUNT_W +: COUNT_W]),
    .east_valid  (spine_valid[2]),
    .east_ready  (spine_ready[2]),
    .east_page   (spine_page[2]),
    .east_count  (spine_count[2]),
    .out_valid   (spine_valid[1]),
    .out_ready   (spine_ready[1]),
    .out_page    (spine_page[1]),
    .out_count   (spine_count[1])
  );

  top_fwd_merge u_merge_0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .north_valid (fwd_valid[0]),
    .north_ready (fwd_ready[0]),
    .north_page  (fwd_page[0*PAGE_W +: PAGE_W]),
    .north_count (fwd_count[0*COUNT_W +: COUNT_W]),
    .south_valid (fwd_valid[4]),
    .south_ready (fwd_ready[4]),
    .south_page  (fwd_page[4*PAGE_W +: PAGE_W]),
    .south_count (fwd_count[4*COUNT_W +: COUNT_W]),
    .east_valid  (spine_valid[1]),
    .east_ready  (spine_ready[1]),
    .east_page   (spine_page[1]),
    .east_count  (spine_count[1]),
    .out_valid   (spine_valid[0]),
    .out_ready   (spine_ready[0]),
    .out_page    (spine_page[0]),
    .out_count   (spine_count[0])
  );

  // REGISTER RING
  assign link_valid[0] = ring_in_valid;
  assign ring_in_ready = link_ready[0];
  assign link_data[0] = ring_in_data;
  assign ring_out_valid = link_valid[SLICES+1];
  assign link_ready[SLICES+1] = ring_out_ready;
  assign ring_out_data = link_data[SLICES+1];

  top_ring_node #(
    .NODE (4'd8),
    .LAST (1'b0)
  ) u_ring_top (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[0]),
    .in_ready   (link_ready[0]),
    .in_data    (link_data[0]),
    .out_valid  (link_valid[1]),
    .out_ready  (link_ready[1]),
    .out_data   (link_data[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (top_access_valid),
    .reg_write  (top_access_write),
    .reg_addr   (top_access_addr),
    .reg_wdata  (top_access_wdata),
    .reg_rdata  (top_access_rdata),
    .reg_error  (top_access_error)
  );

  top_ring_node #(
    .NODE (4'd0),
    .LAST (1'b0)
  ) u_ring_0 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[1]),
    .in_ready   (link_ready[1]),
    .in_data    (link_data[1]),
    .out_valid  (link_valid[2]),
    .out_ready  (link_ready[2]),
    .out_data   (link_data[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[0]),
    .reg_addr   (slice_access_addr[0*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[0*32 +: 32]),
    .reg_error  (slice_access_error[0])
  );

  top_ring_node #(
    .NODE (4'd1),
    .LAST (1'b0)
  ) u_ring_1 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[2]),
    .in_ready   (link_ready[2]),
    .in_data    (link_data[2]),
    .out_valid  (link_valid[3]),
    .out_ready  (link_ready[3]),
    .out_data   (link_data[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[1]),
    .reg_addr   (slice_access_addr[1*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[1*32 +: 32]),
    .reg_error  (slice_access_error[1])
  );

  top_ring_node #(
    .NODE (4'd2),
    .LAST (1'b0)
  ) u_ring_2 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[3]),
    .in_ready   (link_ready[3]),
    .in_data    (link_data[3]),
    .out_valid  (link_valid[4]),
    .out_ready  (link_ready[4]),
    .out_data   (link_data[4]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[2]),
    .reg_addr   (slice_access_addr[2*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[2*32 +: 32]),
    .reg_error  (slice_access_error[2])
  );

  top_ring_node #(
    .NODE (4'd3),
    .LAST (1'b0)
  ) u_ring_3 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[4]),
    .in_ready   (link_ready[4]),
    .in_data    (link_data[4]),
    .out_valid  (link_valid[5]),
    .out_ready  (link_ready[5]),
    .out_data   (link_data[5]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[3]),
    .reg_addr   (slice_access_addr[3*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[3*32 +: 32]),
    .reg_error  (slice_access_error[3])
  );

  top_ring_node #(
    .NODE (4'd4),
    .LAST (1'b0)
  ) u_ring_4 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[5]),
    .in_ready   (link_ready[5]),
    .in_data    (link_data[5]),
    .out_valid  (link_valid[6]),
    .out_ready  (link_ready[6]),
    .out_data   (link_data[6]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[4]),
    .reg_addr   (slice_access_addr[4*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[4*32 +: 32]),
    .reg_error  (slice_access_error[4])
  );

  top_ring_node #(
    .NODE (4'd5),
    .LAST (1'b0)
  ) u_ring_5 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[6]),
    .in_ready   (link_ready[6]),
    .in_data    (link_data[6]),
    .out_valid  (link_valid[7]),
    .out_ready  (link_ready[7]),
    .out_data   (link_data[7]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[5]),
    .reg_addr   (slice_access_addr[5*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[5*32 +: 32]),
    .reg_error  (slice_access_error[5])
  );

  top_ring_node #(
    .NODE (4'd6),
    .LAST (1'b0)
  ) u_ring_6 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[7]),
    .in_ready   (link_ready[7]),
    .in_data    (link_data[7]),
    .out_valid  (link_valid[8]),
    .out_ready  (link_ready[8]),
    .out_data   (link_data[8]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[6]),
    .reg_addr   (slice_access_addr[6*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[6*32 +: 32]),
    .reg_error  (slice_access_error[6])
  );

  top_ring_node #(
    .NODE (4'd7),
    .LAST (1'b1)
  ) u_ring_7 (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (link_valid[8]),
    .in_ready   (link_ready[8]),
    .in_data    (link_data[8]),
    .out_valid  (link_valid[9]),
    .out_ready  (link_ready[9]),
    .out_data   (link_data[9]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_valid  (),
    .reg_write  (slice_access_write[7]),
    .reg_addr   (slice_access_addr[7*8 +: 8]),
    .reg_wdata  (),
    .reg_rdata  (slice_access_rdata[7*32 +: 32]),
    .reg_error  (slice_access_error[7])
  );

  // The top's own chains are stitched by the layout flow
  assign scan_out[SCAN_CHAINS-1:SLICES*SCAN_SLICE_CHAINS] = '0;

  // SUPPLY SEQUENCER
  assign all_idle = &sts_idle;
  assign all_drained = &sts_drained;
  assign all_wlk_idle = &sts_wlk_idle;

  top_supply_seq u_supply_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .power_on_rst_n (core_rst_n),
    .test_mode      (test_mode),
    .tiering_enable (tiering_enable),
    .test_hold_req  (test_hold_req),
    .error_pending  (seq_error_pending),
    .hp_switch_en   (hp_switch_en),
    .hp_power_good  (hp_power_good),
    .cpl_valid      (ch_cpl_valid),
    .wlk_valid      (ch_wlk_req_valid),
    .sts_idle       (all_idle),
    .sts_drained    (all_drained),
    .sts_wlk_idle   (all_wlk_idle),
    .mbist_accepted (bist_accepted),
    .epoch_tick     (epoch_tick),
    .iso_en         (iso_request),
    .slice_rst_n    (slice_rst_n),
    .slice_clk_en   (slice_clk_en),
    .ch_cpl_enable  (cpl_enable),
    .ch_wlk_enable  (wlk_enable),
    .cfg_enable     (cfg_enable),
    .cfg_drain_req  (cfg_drain_req),
    .test_hold      (seq_test_hold),
    .state          (seq_state),
    .power_good     (seq_power_good),
    .power_lost     (seq_power_lost),
    .timeout        (seq_timeout)
  );

  // The power intent names this cell's output as the isolation signal of every clamp
  BUFx4_ASAP7_75t_R u_iso_enable (
    .A (iso_request),
    .Y (iso_en)
  );

  assign ch_cpl_enable = {SLICES{cpl_enable}};
  assign ch_wlk_enable = {SLICES{wlk_enable}};

  // REGISTERS
  top_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .top_valid         (top_access_valid),
    .top_write         (top_access_write),
    .top_addr          (top_access_addr),
    .top_wdata         (top_access_wdata),
    .top_rdata         (top_access_rdata),
    .top_error         (top_access_error),
    .slice_write       (slice_access_write),
    .slice_addr        (slice_access_addr),
    .slice_rdata       (slice_access_rdata),
    .slice_error       (slice_access_error),
    .evt_cpl_hit       (evt_cpl_hit),
    .evt_cpl_miss      (evt_cpl_miss),
    .evt_mwr           (evt_mwr),
    .evt_wlk           (evt_wlk),
    .evt_fwd           (evt_fwd),
    .evt_sample_drop   (evt_sample_drop),
    .evt_parity        (evt_parity),
    .sts_idle          (sts_idle),
    .sts_drained       (sts_drained),
    .sts_wlk_idle      (sts_wlk_idle),
    .heap_insert       (heap_insert),
    .heap_drop         (heap_drop),
    .heap_clear_busy   (heap_clear_busy),
    .heap_drain_busy   (drain_busy),
    .heap_queue_level  (heap_queue_level),
    .epoch             (epoch),
    .seq_state         (seq_state),
    .seq_iso_en        (iso_en),
    .seq_switch_en     (hp_switch_en),
    .seq_power_good    (seq_power_good),
    .seq_power_lost    (seq_power_lost),
    .seq_timeout       (seq_timeout),
    .tiering_enable    (tiering_enable),
    .test_hold         (test_hold_req),
    .epoch_len         (epoch_len),
    .hot_threshold     (hot_threshold),
    .seq_error_pending (seq_error_pending)
  );

  // EPOCH TIMER
  top_epoch u_epoch (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .epoch_len  (epoch_len),
    .epoch      (epoch),
    .epoch_tick (epoch_tick)
  );

  // HEAP AND MIGRATION PORT
  assign forward_busy = (|fwd_valid) || (|spine_valid) || (heap_queue_level != 8'd0);

  top_heap u_heap (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .ins_valid   (spine_valid[0]),
    .ins_ready   (spine_ready[0]),
    .ins_page    (spine_page[0]),
    .ins_count   (spine_count[0]),
    .drain_start (drain_start),
    .drain_busy  (drain_busy),
    .rsp_valid   (heap_rsp_valid),
    .rsp_ready   (heap_rsp_ready),
    .rsp_page    (heap_rsp_page),
    .rsp_count   (heap_rsp_count),
    .rsp_last    (heap_rsp_last),
    .clear_busy  (heap_clear_busy),
    .queue_level (heap_queue_level),
    .evt_insert  (heap_insert),
    .evt_drop    (heap_drop),
    .bist_sel    (heap_bist_sel),
    .bist_ren    (heap_bist_ren),
    .bist_raddr  (heap_bist_raddr),
    .bist_wen    (heap_bist_wen),
    .bist_waddr  (heap_bist_waddr),
    .bist_wdata  (heap_bist_wdata),
    .bist_rdata  (heap_bist_rdata)
  );

  top_mig u_mig (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mig_req_valid (mig_req_valid),
    .mig_req_ready (mig_req_ready),
    .mig_rsp_valid (mig_rsp_valid),
    .mig_rsp_ready (mig_rsp_ready),
    .mig_rsp_page  (mig_rsp_page),
    .mig_rsp_count (mig_rsp_count),
    .mig_rsp_last  (mig_rsp_last),
    .drain_start   (drain_start),
    .drain_busy    (drain_busy),
    .epoch_tick    (epoch_tick),
    .forward_busy  (forward_busy),
    .clear_busy    (heap_clear_busy),
    .rsp_valid     (heap_rsp_valid),
    .rsp_ready     (heap_rsp_ready),
    .rsp_page      (heap_rsp_page),
    .rsp_count     (heap_rsp_count),
    .rsp_last      (heap_rsp_last)
  );

  // MEMORY BIST
  top_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .run               (bist_run),
    .test_hold         (seq_test_hold),
    .accepted          (bist_accepted),
    .slice_mbist_en    (bist_slice_en),
    .slice_mbist_start (bist_slice_start),
    .slice_mbist_done  (mbist_done),
    .slice_mbist_fail  (mbist_fail),
    .heap_bist_sel     (heap_bist_sel),
    .heap_bist_ren     (heap_bist_ren),
    .heap_bist_raddr   (heap_bist_raddr),
    .heap_bist_wen     (heap_bist_wen),
    .heap_bist_waddr   (heap_bist_waddr),
    .heap_bist_wdata   (heap_bist_wdata),
    .heap_bist_rdata   (heap_bist_rdata),
    .done              (bist_done),
    .fail              (bist_fail)
  );

  // TAP AND ITS CROSSINGS
  top_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tck_rst_n      (tck_reset_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_run      (bist_run_tck),
    .mbist_done     (bist_status_tck[0]),
    .mbist_accepted (bist_status_tck[1]),
    .mbist_fail     (bist_fail)
  );

  hpt_sync #(
    .WIDTH (1)
  ) u_bist_run_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (bist_run_tck),
    .q     (bist_run)
  );

  // The fail bits cross unsynchronized: the TAP captures them only while the synchronized done is high
  hpt_sync #(
    .WIDTH (2)
  ) u_bist_status_sync (
    .clk   (tck),
    .rst_n (tck_reset_n),
    .d     ({bist_accepted, bist_done}),
    .q     (bist_status_tck)
  );

endmodule
