// A slice's BIST engine and its mutated copy, each with its own read ports on three shared memory models.
module slice_mbist_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  input  logic          mbist_start,
  input  logic [127:0]  a_word,                              // any word the memory may return
  input  logic [127:0]  b_word,
  input  logic [31:0]   s_word
);

  localparam logic [7:0] TOP_ADDRESS = 8'hff;

  // BOTH COPIES
  logic                 done [2];
  logic [2:0]           fail [2];
  logic                 bist_sel [2];
  logic [2:0]           ce [2];                              // A, B, S
  logic [2:0]           we [2];
  logic [2:0][7:0]      addr [2];
  logic [127:0]         a_wdata [2];
  logic [127:0]         b_wdata [2];
  logic [31:0]          s_wdata [2];
  logic [127:0]         a_rdata [2];
  logic [127:0]         b_rdata [2];
  logic [31:0]          s_rdata [2];
  logic [2:0]           access [2];                          // chip enable as the memory takes it

  slice_mbist u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (done[0]),
    .mbist_fail  (fail[0]),
    .bist_sel    (bist_sel[0]),
    .a_ce        (ce[0][0]),
    .a_we        (we[0][0]),
    .a_addr      (addr[0][0]),
    .a_wdata     (a_wdata[0]),
    .a_rdata     (a_rdata[0]),
    .b_ce        (ce[0][1]),
    .b_we        (we[0][1]),
    .b_addr      (addr[0][1]),
    .b_wdata     (b_wdata[0]),
    .b_rdata     (b_rdata[0]),
    .s_ce        (ce[0][2]),
    .s_we        (we[0][2]),
    .s_addr      (addr[0][2]),
    .s_wdata     (s_wdata[0]),
    .s_rdata     (s_rdata[0])
  );

  slice_mbist_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (done[1]),
    .mbist_fail  (fail[1]),
    .bist_sel    (bist_sel[1]),
    .a_ce        (ce[1][0]),
    .a_we        (we[1][0]),
    .a_addr      (addr[1][0]),
    .a_wdata     (a_wdata[1]),
    .a_rdata     (a_rdata[1]),
    .b_ce        (ce[1][1]),
    .b_we        (we[1][1]),
    .b_addr      (addr[1][1]),
    .b_wdata     (b_wdata[1]),
    .b_rdata     (b_rdata[1]),
    .s_ce        (ce[1][2]),
    .s_we        (we[1][2]),
    .s_addr      (addr[1][2]),
    .s_wdata     (s_wdata[1]),
    .s_rdata     (s_rdata[1])
  );

  // The memory wrappers take the engine's ports only while the select is high
  assign access[0] = {3{bist_sel[0]}} & ce[0];
  assign access[1] = {3{bist_sel[1]}} & ce[1];

  // MEMORY MODELS
  // A read returns any word, except that a read of the top address that directly follows another read of it
  // returns the same word. Any other access of the memory in between, or the BIST select low, which lets the
  // pipeline in, drops that link. Both copies see the same word when they read the same address in the same
  // cycle, which holds because the checks below keep their writes equal. Without ANY_READ the mutant's
  // extra reads thus meet a memory that keeps its word, stuck cells included.
  logic [2:0]           same_q;                              // last access was a read of the top address
  logic [127:0]         a_kept_q;
  logic [127:0]         b_kept_q;
  logic [31:0]          s_kept_q;
  logic [2:0]           repeat_read;
  logic [127:0]         a_read;
  logic [127:0]         b_read;
  logic [31:0]          s_read;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      repeat_read[m] = same_q[m] & access[1][m] & ~we[1][m] & (addr[1][m] == TOP_ADDRESS);
    end
`ifdef ANY_READ
    repeat_read = '0;
`endif
  end

  assign a_read = repeat_read[0] ? a_kept_q : a_word;
  assign b_read = repeat_read[1] ? b_kept_q : b_word;
  assign s_read = repeat_read[2] ? s_kept_q : s_word;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (!bist_sel[1]) begin
        same_q[m] <= 1'b0;
      end else if (access[1][m]) begin
        same_q[m] <= ~we[1][m] & (addr[1][m] == TOP_ADDRESS);
      end
    end
    if (access[1][0]) begin
      a_kept_q <= a_read;
    end
    if (access[1][1]) begin
      b_kept_q <= b_read;
    end
    if (access[1][2]) begin
      s_kept_q <= s_read;
    end
  end

  // Read data after an edge without chip enable is undefined in the macro, so it is any word here
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      a_rdata[copy] <= access[copy][0] ? a_read : a_word;
      b_rdata[copy] <= access[copy][1] ? b_read : b_word;
      s_rdata[copy] <= access[copy][2] ? s_read : s_word;
    end
  end

  // RESET AND SAME POWER-ON STATE
  logic                 first = 1'b1;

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
      assume (same_q == '0);
    end
  end

  `STARTS_SAME(start_q)
  `STARTS_SAME(running_q)
  `STARTS_SAME(element_q)
  `STARTS_SAME(address_q)
  `STARTS_SAME(second_q)
  `STARTS_SAME(check_q)
  `STARTS_SAME(expect_q)
  `STARTS_SAME(finish_q)
  `STARTS_SAME(done_q)
  `STARTS_SAME(fail_q)

  // WHAT THE SLICE SEES
  // Result and select as the slice control registers them, and every write. Every access of the original is
  // made by the mutant too. The mutant may read more, but only the top address and only while it holds
  // the memories, so the pipeline never meets those reads.
  always_comb begin
    assert (done[0] == done[1]);
    assert (fail[0] == fail[1]);
    assert (bist_sel[0] == bist_sel[1]);
    for (int m = 0; m < 3; m++) begin
      if (access[0][m]) begin
        assert (access[1][m] && we[1][m] == we[0][m] && addr[1][m] == addr[0][m]);
      end
      if (access[1][m] && !access[0][m]) begin
        assert (!we[1][m] && addr[1][m] == TOP_ADDRESS);
      end
    end
    if (access[0][0] && we[0][0]) begin
      assert (a_wdata[0] == a_wdata[1]);
    end
    if (access[0][1] && we[0][1]) begin
      assert (b_wdata[0] == b_wdata[1]);
    end
    if (access[0][2] && we[0][2]) begin
      assert (s_wdata[0] == s_wdata[1]);
    end
  end

endmodule
