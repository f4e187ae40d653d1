// The heap and its mutated copy on the same inputs, compared where the top reads them.
module heap_miter
  import hpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ins_valid,
  input  logic [PAGE_W-1:0]    ins_page,
  input  logic [COUNT_W-1:0]   ins_count,
  input  logic                 drain_start,
  input  logic                 rsp_ready,
  input  logic                 bist_sel,
  input  logic [5:0]           bist_ren,
  input  logic [35:0]          bist_raddr,
  input  logic [5:0]           bist_wen,
  input  logic [35:0]          bist_waddr,
  input  logic [383:0]         bist_wdata
);

`ifdef SHORT_RESET
  localparam int RESET_CYCLES = 1;
`else
  localparam int RESET_CYCLES = 8;
`endif

  // BOTH COPIES
  logic                 ins_ready [2];
  logic                 drain_busy [2];
  logic                 rsp_valid [2];
  logic [PAGE_W-1:0]    rsp_page [2];
  logic [COUNT_W-1:0]   rsp_count [2];
  logic                 rsp_last [2];
  logic                 clear_busy [2];
  logic [7:0]           queue_level [2];
  logic                 evt_insert [2];
  logic                 evt_drop [2];
  logic [383:0]         bist_rdata [2];

  top_heap u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .ins_valid   (ins_valid),
    .ins_ready   (ins_ready[0]),
    .ins_page    (ins_page),
    .ins_count   (ins_count),
    .drain_start (drain_start),
    .drain_busy  (drain_busy[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_ready   (rsp_ready),
    .rsp_page    (rsp_page[0]),
    .rsp_count   (rsp_count[0]),
    .rsp_last    (rsp_last[0]),
    .clear_busy  (clear_busy[0]),
    .queue_level (queue_level[0]),
    .evt_insert  (evt_insert[0]),
    .evt_drop    (evt_drop[0]),
    .bist_sel    (bist_sel),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[0])
  );

  top_heap_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .ins_valid   (ins_valid),
    .ins_ready   (ins_ready[1]),
    .ins_page    (ins_page),
    .ins_count   (ins_count),
    .drain_start (drain_start),
    .drain_busy  (drain_busy[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_ready   (rsp_ready),
    .rsp_page    (rsp_page[1]),
    .rsp_count   (rsp_count[1]),
    .rsp_last    (rsp_last[1]),
    .clear_busy  (clear_busy[1]),
    .queue_level (queue_level[1]),
    .evt_insert  (evt_insert[1]),
    .evt_drop    (evt_drop[1]),
    .bist_sel    (bist_sel),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[1])
  );

  // CORE RESET
  // The run starts in reset, and every reset lasts RESET_CYCLES edges
  logic                 first = 1'b1;
  logic [3:0]           reset_edges = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (reset_edges != 4'd0 && reset_edges < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // STATE OF THE TWO COPIES
  // Both copies start from one state, register by register, and then go through the
  // reset. Every power-on state of the original is thus paired with the same state of the
  // mutant. The proof also holds every register that the mutant cannot change equal in
  // every cycle, which makes the comparison inductive.
  `define COMPARE(flag, path) flag = flag | (u_original.path != u_mutant.path);

  logic                 state_differs;        // in a register that the mutant cannot change
  logic                 mutable_differs;      // in a register that the mutant can change
  logic [3:0]           queue_differs;
  logic [30:0]          node_differs;
  logic [6:0]           stage_differs;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    assign queue_differs[i] = u_original.queue_entry[i] != u_mutant.queue_entry[i];
  end

  for (genvar i = 0; i < 31; i++) begin : g_node
    assign node_differs[i] = u_original.node[i] != u_mutant.node[i];
  end

  for (genvar level = 0; level < 7; level++) begin : g_stage
    logic position_differs;
    logic children_differ;

    if (level > 0) begin : g_position
      assign position_differs = u_original.g_stage[level].g_enter_level.pos_q != u_mutant.g_stage[level].g_enter_level.pos_q;
    end else begin : g_root
      assign position_differs = 1'b0;
    end

    if (level < 4) begin : g_flop_children
      assign children_differ = u_original.g_stage[level].g_flop_children.left_q != u_mutant.g_stage[level].g_flop_children.left_q ||
                               u_original.g_stage[level].g_flop_children.right_q != u_mutant.g_stage[level].g_flop_children.right_q;
    end else if (level == 6) begin : g_leaf_children
      assign children_differ = u_original.g_stage[6].g_leaf_children.pair_high_q != u_mutant.g_stage[6].g_leaf_children.pair_high_q;
    end else begin : g_pair_children
      assign children_differ = 1'b0;
    end

    // The mutant of bank 1 can leave other positions in the last two stages
`ifdef READ_ENABLE
    localparam bit LOOSE_POSITION = level >= 5;
`else
    localparam bit LOOSE_POSITION = 1'b0;
`endif

    assign stage_differs[level] = u_original.g_stage[level].read_q != u_mutant.g_stage[level].read_q ||
                                  u_original.g_stage[level].compare_q != u_mutant.g_stage[level].compare_q ||
                                  u_original.g_stage[level].value_q != u_mutant.g_stage[level].value_q ||
                                  (position_differs && !LOOSE_POSITION) || children_differ;
  end

  always_comb begin
    state_differs = (queue_differs != '0) || (node_differs != '0) || (stage_differs != '0);
    mutable_differs = 1'b0;
    `COMPARE(state_differs, admit_wait)
    `COMPARE(state_differs, clear_active)
    `COMPARE(state_differs, clear_word)
    `COMPARE(state_differs, drain_active)
    `COMPARE(state_differs, drain_bank)
    `COMPARE(state_differs, drain_end_sent)
    `COMPARE(state_differs, drain_flop_word)
    `COMPARE(state_differs, drain_pending)
    `COMPARE(state_differs, drain_slot)
    `COMPARE(state_differs, drain_source)
    `COMPARE(state_differs, evt_drop)
    `COMPARE(state_differs, leaf_write_bank)
    `COMPARE(state_differs, leaf_write_data)
    `COMPARE(state_differs, leaf_write_valid)
    `COMPARE(state_differs, leaf_write_word)
    `COMPARE(state_differs, out_valid)
    `COMPARE(state_differs, pair_write_bank)
    `COMPARE(state_differs, pair_write_valid)
    `COMPARE(state_differs, pair_write_word)
    `COMPARE(state_differs, pipe_empty)
    `COMPARE(state_differs, queue_count)
    `COMPARE(state_differs, queue_read_ptr)
    `COMPARE(state_differs, queue_run)
    `COMPARE(state_differs, queue_write_ptr)
    `COMPARE(state_differs, rsp_count)
    `COMPARE(state_differs, rsp_last)
    `COMPARE(state_differs, rsp_page)
    `COMPARE(state_differs, u_rf_l56_0.u_ram.rdata_out)
    `COMPARE(state_differs, u_rf_l7_0.u_ram.rdata_out)
    `COMPARE(state_differs, u_rf_l7_1.u_ram.rdata_out)
    `COMPARE(state_differs, u_rf_l7_2.u_ram.rdata_out)
    `COMPARE(state_differs, u_rf_l7_3.u_ram.rdata_out)
`ifdef EVENT_RESET
    `COMPARE(mutable_differs, evt_insert)
`else
    `COMPARE(state_differs, evt_insert)
`endif
`ifdef READ_ENABLE
    `COMPARE(mutable_differs, forward_hit)
    `COMPARE(mutable_differs, g_stage[5].g_enter_level.pos_q)
    `COMPARE(mutable_differs, g_stage[6].g_enter_level.pos_q)
    `COMPARE(mutable_differs, pair_write_data)
    `COMPARE(mutable_differs, forward_data)
    `COMPARE(mutable_differs, u_rf_l56_1.u_ram.rdata_out)
`else
    `COMPARE(state_differs, forward_hit)
    `COMPARE(state_differs, g_stage[5].g_enter_level.pos_q)
    `COMPARE(state_differs, g_stage[6].g_enter_level.pos_q)
    `COMPARE(state_differs, pair_write_data)
    `COMPARE(state_differs, forward_data)
    `COMPARE(state_differs, u_rf_l56_1.u_ram.rdata_out)
`endif
  end

  always_comb begin
    if (first) begin
      assume (!state_differs && !mutable_differs);
    end
  end

  // REGISTER FILES
  // The two copies hold the same words for as long as they write alike, which is
  // checked below. A read of one address in one cycle then returns the same word to both,
  // and every other read returns any word.
  `define PAIR_READS(bank) \
    always_comb begin \
      if (u_original.bank.u_ram.ren_in && u_mutant.bank.u_ram.ren_in && \
          u_original.bank.u_ram.raddr_in == u_mutant.bank.u_ram.raddr_in) begin \
        assume (u_original.bank.u_ram.read_word == u_mutant.bank.u_ram.read_word); \
      end \
    end

  `define COMPARE_WRITES(flag, bank) \
    flag = flag | (u_original.bank.u_ram.wen_in != u_mutant.bank.u_ram.wen_in) | \
           (u_original.bank.u_ram.wen_in && (u_original.bank.u_ram.waddr_in != u_mutant.bank.u_ram.waddr_in || \
                                             u_original.bank.u_ram.wdata_in != u_mutant.bank.u_ram.wdata_in));

  `PAIR_READS(u_rf_l56_0)
  `PAIR_READS(u_rf_l56_1)
  `PAIR_READS(u_rf_l7_0)
  `PAIR_READS(u_rf_l7_1)
  `PAIR_READS(u_rf_l7_2)
  `PAIR_READS(u_rf_l7_3)

  logic                 writes_differ;

  always_comb begin
    writes_differ = 1'b0;
    `COMPARE_WRITES(writes_differ, u_rf_l56_0)
    `COMPARE_WRITES(writes_differ, u_rf_l56_1)
    `COMPARE_WRITES(writes_differ, u_rf_l7_0)
    `COMPARE_WRITES(writes_differ, u_rf_l7_1)
    `COMPARE_WRITES(writes_differ, u_rf_l7_2)
    `COMPARE_WRITES(writes_differ, u_rf_l7_3)
  end

  // OUTPUTS AS THE TOP READS THEM
  // The register block registers the insert event under the same reset, so it reads the
  // event only in cycles out of reset. The BIST engine compares a bank's lane only in the
  // cycle after it read that bank.
  logic [5:0]           bist_read_q;
  logic                 outputs_differ;

  always_ff @(posedge clk) begin
    bist_read_q <= {6{bist_sel}} & bist_ren;
  end

  always_comb begin
    outputs_differ = ins_ready[0] != ins_ready[1] ||
                     drain_busy[0] != drain_busy[1] ||
                     rsp_valid[0] != rsp_valid[1] ||
                     rsp_page[0] != rsp_page[1] ||
                     rsp_count[0] != rsp_count[1] ||
                     rsp_last[0] != rsp_last[1] ||
                     clear_busy[0] != clear_busy[1] ||
                     queue_level[0] != queue_level[1] ||
                     evt_drop[0] != evt_drop[1] ||
                     (rst_n && evt_insert[0] != evt_insert[1]);
    for (int bank = 0; bank < 6; bank++) begin
      if (bist_read_q[bank] && bist_rdata[0][64 * bank +: 64] != bist_rdata[1][64 * bank +: 64]) begin
        outputs_differ = 1'b1;
      end
    end
  end

  // INVARIANTS
  // A reset edge starts the clear in both copies. The mutant of bank 1 reads in every
  // cycle, so its read data, and what is loaded from it, may differ only where the
  // original does not use them: a stage position that no stage holds, write data that no
  // write takes, a forward hit or word that no compare uses, and the read data of a bank
  // that the original did not read in the cycle before.
  logic                 invariant_broken;

  always_comb begin
    invariant_broken = state_differs;
    if (reset_edges != 4'd0 && !u_original.clear_active) begin
      invariant_broken = 1'b1;
    end
`ifdef READ_ENABLE
    if ((u_original.stage_read[5] || u_original.stage_compare[5]) &&
        u_original.g_stage[5].g_enter_level.pos_q != u_mutant.g_stage[5].g_enter_level.pos_q) begin
      invariant_broken = 1'b1;
    end
    if ((u_original.stage_read[6] || u_original.stage_compare[6]) &&
        u_original.g_stage[6].g_enter_level.pos_q != u_mutant.g_stage[6].g_enter_level.pos_q) begin
      invariant_broken = 1'b1;
    end
    if (u_original.pair_write_valid && u_original.pair_write_data != u_mutant.pair_write_data) begin
      invariant_broken = 1'b1;
    end
    if ((u_original.forward_hit != 2'b00 || u_mutant.forward_hit != 2'b00) &&
        u_original.forward_data != u_mutant.forward_data) begin
      invariant_broken = 1'b1;
    end
    if ((u_original.stage_compare[4] || u_original.stage_compare[5]) && u_original.forward_hit != u_mutant.forward_hit) begin
      invariant_broken = 1'b1;
    end
    if ((u_original.stage_compare[4] || u_original.stage_compare[5]) && !u_original.clear_active &&
        u_original.u_rf_l56_1.u_ram.rdata_out != u_mutant.u_rf_l56_1.u_ram.rdata_out) begin
      invariant_broken = 1'b1;
    end
    if (u_original.drain_pending && u_original.drain_source == 2'd1 && u_original.drain_bank[0] &&
        u_original.u_rf_l56_1.u_ram.rdata_out != u_mutant.u_rf_l56_1.u_ram.rdata_out) begin
      invariant_broken = 1'b1;
    end
`endif
  end

  // CHECK
  // One assertion, so that the proof engine takes the invariants and the outputs together
  always_comb begin
`ifdef INVARIANTS
    assert (!outputs_differ && !writes_differ && !invariant_broken);
`else
    assert (!outputs_differ && !writes_differ);
`endif
  end

endmodule
