// Port-level tests of one slice for cases that the top bench leaves unchecked.
module hpt_slice_gaps_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;

  localparam realtime CORE_PERIOD = 0.892857ns;
  localparam realtime DRIVE_DELAY = 0.2ns;
  localparam int STALL_LIMIT = 2000;       // cycles a completion may wait at the port
  localparam int IDLE_LIMIT = 5000;        // cycles to go idle after traffic stops
  localparam int DRAIN_LIMIT = 32000;
  localparam int SEEN_AGE = 14;            // a lookup reflects completions this much older

  // PORTS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 cpl_valid = 1'b0;
  logic                 cpl_ready;
  logic [LINE_W-1:0]    cpl_addr = '0;
  logic [FIELD_W-1:0]   cpl_field = '0;
  logic                 mwr_valid;
  logic                 mwr_ready = 1'b1;
  logic [LINE_W-1:0]    mwr_addr;
  logic [FIELD_W-1:0]   mwr_field;
  logic                 wlk_req_valid = 1'b0;
  logic                 wlk_req_ready;
  logic [LINE_W-1:0]    wlk_req_addr = '0;
  logic                 wlk_rsp_valid;
  logic                 wlk_rsp_hit;
  logic [FIELD_W-1:0]   wlk_rsp_field;
  logic                 fwd_valid;
  logic                 fwd_ready = 1'b1;
  logic [PAGE_W-1:0]    fwd_page;
  logic [COUNT_W-1:0]   fwd_count;
  logic                 cfg_enable = 1'b0;
  logic [COUNT_W-1:0]   cfg_hot_threshold = 12'd1;
  logic                 cfg_drain_req = 1'b0;
  logic [EPOCH_W-1:0]   epoch = '0;
  logic                 epoch_tick = 1'b0;
  logic                 sts_drained;
  logic                 sts_idle;
  logic                 sts_wlk_idle;
  logic                 evt_cpl_hit;
  logic                 evt_cpl_miss;
  logic                 evt_mwr;
  logic                 evt_wlk;
  logic                 evt_fwd;
  logic                 evt_sample_drop;
  logic                 evt_parity;
  logic                 mbist_done;
  logic [2:0]           mbist_fail;
  logic [1:0]           scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  hpt_slice u_slice (
    .core_clk (clk), .rst_n (rst_n),
    .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_addr (cpl_addr), .cpl_field (cpl_field),
    .mwr_valid (mwr_valid), .mwr_ready (mwr_ready), .mwr_addr (mwr_addr), .mwr_field (mwr_field),
    .wlk_req_valid (wlk_req_valid), .wlk_req_ready (wlk_req_ready), .wlk_req_addr (wlk_req_addr),
    .wlk_rsp_valid (wlk_rsp_valid), .wlk_rsp_hit (wlk_rsp_hit), .wlk_rsp_field (wlk_rsp_field),
    .fwd_valid (fwd_valid), .fwd_ready (fwd_ready), .fwd_page (fwd_page), .fwd_count (fwd_count),
    .cfg_enable (cfg_enable), .cfg_hot_threshold (cfg_hot_threshold), .cfg_drain_req (cfg_drain_req),
    .epoch (epoch), .epoch_tick (epoch_tick),
    .sts_drained (sts_drained), .sts_idle (sts_idle), .sts_wlk_idle (sts_wlk_idle),
    .evt_cpl_hit (evt_cpl_hit), .evt_cpl_miss (evt_cpl_miss), .evt_mwr (evt_mwr), .evt_wlk (evt_wlk),
    .evt_fwd (evt_fwd), .evt_sample_drop (evt_sample_drop), .evt_parity (evt_parity),
    .mbist_en (1'b0), .mbist_start (1'b0), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out (scan_out)
  );

  // RESULTS
  string    test;
  int       errors = 0;
  longint   now = 0;
  longint   limit = 0;

  function automatic void complain(string message);
    errors++;
    if (errors <= 20) begin
      $error("%s: %s (cycle %0d)", test, message, now);
    end
  endfunction

  // CONTROLLER MODEL
  // Memory's copy is what the controller forwards to a completion (rule C1). The newest field of a line follows
  // every accepted completion.
  logic [FIELD_W-1:0]   memory_copy [logic [LINE_W-1:0]];
  logic [FIELD_W-1:0]   newest [logic [LINE_W-1:0]];
  longint               last_accept [logic [LINE_W-1:0]];
  int                   cpl_total = 0;
  int                   mwr_total = 0;

  function automatic logic [FIELD_W-1:0] memory_field(logic [LINE_W-1:0] line);
    return memory_copy.exists(line) ? memory_copy[line] : '0;
  endfunction

  function automatic logic [FIELD_W-1:0] newest_field(logic [LINE_W-1:0] line);
    return newest.exists(line) ? newest[line] : memory_field(line);
  endfunction

  // BUFFER MODEL
  // Tree pseudo-LRU of the design plan, section Data formats. It predicts every eviction while no scrub or
  // drain cleans an entry.
  typedef struct {
    logic [TAG_W-1:0]   tag [WAYS];
    bit [WAYS-1:0]      valid;
    bit [2:0]           lru;
  } set_model_t;

  typedef struct {
    logic [LINE_W-1:0]  line;
    logic [FIELD_W-1:0] field;
  } write_t;

  set_model_t           sets [int];
  write_t               evictions [$];
  bit                   strict_writes = 1'b1;
  bit                   drain_writes = 1'b0;
  logic [LINE_W-1:0]    last_evicted;
  int                   model_hits = 0;
  int                   model_misses = 0;
  int                   seen_hits = 0;
  int                   seen_misses = 0;
  longint               parity_cycles [$];

  function automatic bit [2:0] lru_touch(bit [2:0] lru, int way);
    if (way < 2) begin
      lru[0] = 1'b1;
      lru[1] = (way == 0);
    end else begin
      lru[0] = 1'b0;
      lru[2] = (way == 2);
    end
    return lru;
  endfunction

  function automatic bit model_holds(logic [LINE_W-1:0] line);
    int set = line[SET_W-1:0];
    if (!sets.exists(set)) begin
      return 1'b0;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (sets[set].valid[w] && sets[set].tag[w] == line[LINE_W-1:SET_W]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_access(logic [LINE_W-1:0] line);
    int set = line[SET_W-1:0];
    int way = -1;
    set_model_t entry;
    if (!sets.exists(set)) begin
      entry.valid = '0;
      entry.lru = '0;
      sets[set] = entry;
    end
    entry = sets[set];
    for (int w = 0; w < WAYS; w++) begin
      if (entry.valid[w] && entry.tag[w] == line[LINE_W-1:SET_W]) begin
        way = w;
      end
    end

    if (way >= 0) begin
      model_hits++;
    end else begin
      model_misses++;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!entry.valid[w]) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = entry.lru[0] ? 2 + int'(entry.lru[2]) : int'(entry.lru[1]);
        last_evicted = {entry.tag[way], SET_W'(set)};
        evictions.push_back('{line: last_evicted, field: newest_field(last_evicted)});
      end
      entry.tag[way] = line[LINE_W-1:SET_W];
      entry.valid[way] = 1'b1;
    end
    entry.lru = lru_touch(entry.lru, way);
    sets[set] = entry;
  endfunction

  // LOOKUPS IN FLIGHT
  typedef struct {
    logic [LINE_W-1:0]  line;
    longint             accepted;
    int                 ahead;
  } lookup_t;

  lookup_t              lookups [$];
  int                   lookup_answers = 0;

  // PORT MONITOR
  int                   stall_cycles = 0;
  logic                 drained_seen = 1'b0;

  always @(posedge clk) begin
    now++;

    if (rst_n && cpl_valid && cpl_ready) begin
      model_access(cpl_addr);
      newest[cpl_addr] = hpt_tb_pkg::field_update(newest_field(cpl_addr), epoch);
      last_accept[cpl_addr] = now;
      cpl_total++;
    end

    if (rst_n && evt_cpl_hit) seen_hits++;
    if (rst_n && evt_cpl_miss) seen_misses++;
    if (rst_n && evt_parity === 1'b1) parity_cycles.push_back(now);

    // Writes leave in the order of the model's evictions, each with the line's field at its eviction
    if (rst_n && mwr_valid && mwr_ready) begin
      if (strict_writes) begin
        if (evictions.size() == 0) begin
          complain($sformatf("write of line %h field %h, no eviction expected", mwr_addr, mwr_field));
        end else begin
          if (mwr_addr !== evictions[0].line || mwr_field !== evictions[0].field) begin
            complain($sformatf("write of line %h field %h, line %h field %h expected", mwr_addr, mwr_field,
                               evictions[0].line, evictions[0].field));
          end
          void'(evictions.pop_front());
        end
      end else if (drain_writes && mwr_field !== newest_field(mwr_addr)) begin
        complain($sformatf("drain write of line %h field %h, %h expected", mwr_addr, mwr_field,
                           newest_field(mwr_addr)));
      end
      memory_copy[mwr_addr] = mwr_field;
      mwr_total++;
    end

    // A lookup holds sts_wlk_idle low from cycle c + 2 through its response
    if (rst_n && lookups.size() > 0 && now >= lookups[0].accepted + 2 && sts_wlk_idle !== 1'b0) begin
      complain($sformatf("sts_wlk_idle %b with the lookup of line %h accepted at %0d unanswered", sts_wlk_idle,
                         lookups[0].line, lookups[0].accepted));
    end

    if (rst_n && wlk_rsp_valid) begin
      if (lookups.size() == 0) begin
        complain("lookup response without a lookup");
      end else begin
        lookup_t done;
        longint latency;
        done = lookups.pop_front();
        latency = now - done.accepted;
        if ((done.ahead == 0 && latency > hpt_tb_pkg::LOOKUP_BOUND)
            || (done.ahead == 1 && latency > hpt_tb_pkg::LOOKUP_BOUND_BEHIND)) begin
          complain($sformatf("lookup of line %h answered after %0d cycles with %0d ahead", done.line, latency,
                             done.ahead));
        end

        // A completion close to the lookup may or may not be reflected
        if (!last_accept.exists(done.line) || last_accept[done.line] + SEEN_AGE <= done.accepted) begin
          if (wlk_rsp_hit === 1'b1 && wlk_rsp_field !== newest_field(done.line)) begin
            complain($sformatf("lookup of line %h hit with field %h, %h expected", done.line, wlk_rsp_field,
                               newest_field(done.line)));
          end else if (wlk_rsp_hit === 1'b0 && memory_field(done.line) !== newest_field(done.line)) begin
            complain($sformatf("lookup of line %h missed while memory holds %h and the newest field is %h",
                               done.line, memory_field(done.line), newest_field(done.line)));
          end else if (wlk_rsp_hit !== 1'b0 && wlk_rsp_hit !== 1'b1) begin
            complain($sformatf("lookup of line %h answered hit %b", done.line, wlk_rsp_hit));
          end
        end
        lookup_answers++;
      end
    end

    if (rst_n && wlk_req_valid && wlk_req_ready) begin
      lookups.push_back('{line: wlk_req_addr, accepted: now, ahead: lookups.size()});
    end

    // The spine still waits for the page, so the drain has not finished
    if (rst_n && sts_drained === 1'b1 && fwd_valid !== 1'b0) begin
      complain($sformatf("sts_drained high while fwd_valid is %b (page %h)", fwd_valid, fwd_page));
    end
    if (rst_n && sts_drained === 1'b1) drained_seen = 1'b1;

    stall_cycles = (cpl_valid && !cpl_ready) ? stall_cycles + 1 : 0;
    if (stall_cycles == STALL_LIMIT) begin
      complain($sformatf("completion of line %h not taken for %0d cycles", cpl_addr, STALL_LIMIT));
      finish();
    end
    if (limit > 0 && now > limit) begin
      complain($sformatf("cycle limit %0d reached", limit));
      finish();
    end
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // The top's order: cfg_enable low for 2 cycles, reset for 16 edges, then enable
  task automatic slice_reset();
    cfg_enable = 1'b0;
    cycles(2);
    rst_n = 1'b0;
    cycles(SLICE_RESET_CYCLES);
    rst_n = 1'b1;
    cycles(1);
    cfg_enable = 1'b1;
    cycles(2);
  endtask

  task automatic completion(logic [LINE_W-1:0] line);
    cpl_valid = 1'b1;
    cpl_addr = line;
    cpl_field = memory_field(line);
    do @(posedge clk); while (!cpl_ready);
    #(DRIVE_DELAY);
    cpl_valid = 1'b0;
  endtask

  task automatic lookup(logic [LINE_W-1:0] line);
    wlk_req_valid = 1'b1;
    wlk_req_addr = line;
    do @(posedge clk); while (!wlk_req_ready);
    #(DRIVE_DELAY);
    wlk_req_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    cycles(4);
    while (!(sts_idle === 1'b1 && sts_wlk_idle === 1'b1 && mwr_valid === 1'b0) && waited < IDLE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited == IDLE_LIMIT) begin
      complain($sformatf("not idle %0d cycles after the traffic: sts_idle %b, sts_wlk_idle %b, mwr_valid %b",
                         IDLE_LIMIT, sts_idle, sts_wlk_idle, mwr_valid));
      finish();
    end
    cycles(4);
  endtask

  task automatic tick();
    epoch = epoch + 1'b1;
    epoch_tick = 1'b1;
    cycles(1);
    epoch_tick = 1'b0;
  endtask

  // Every dirty entry leaves, and then memory holds the newest field of every line
  task automatic drain_and_compare();
    int waited = 0;
    strict_writes = 1'b0;
    drain_writes = 1'b1;
    cfg_drain_req = 1'b1;
    cycles(4);
    while (sts_drained !== 1'b1 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (sts_drained !== 1'b1) begin
      complain($sformatf("sts_drained still low %0d cycles after the drain request", DRAIN_LIMIT));
    end
    foreach (newest[line]) begin
      if (memory_field(line) !== newest[line]) begin
        complain($sformatf("after the drain memory holds %h for line %h, %h expected", memory_field(line), line,
                           newest[line]));
      end
    end
    cfg_drain_req = 1'b0;
    cycles(3);
    if (sts_drained !== 1'b0) begin
      complain("sts_drained still high 2 cycles after the drain request fell");
    end
    drain_writes = 1'b0;
  endtask

  task automatic check_writes_done();
    if (evictions.size() != 0) begin
      complain($sformatf("%0d expected writes never left, first line %h", evictions.size(), evictions[0].line));
    end
    if (seen_hits != model_hits || seen_misses != model_misses) begin
      complain($sformatf("completion hits %0d and misses %0d, the model has %0d and %0d", seen_hits, seen_misses,
                         model_hits, model_misses));
    end
  endtask

  function automatic void finish();
    if (errors == 0) begin
      $display("%s: %0d completions, %0d writes, %0d lookups in %0d cycles", test, cpl_total, mwr_total,
               lookup_answers, now);
      $display("SLICE GAPS PASS");
    end else begin
      $error("%s: SLICE GAPS FAIL with %0d errors", test, errors);
    end
    $finish;
  endfunction

  // mwr_ready is low in the given percentage of cycles, from the bench's own random stream
  int mwr_low_percent = 0;

  always @(posedge clk) begin
    if (mwr_low_percent > 0) begin
      #(DRIVE_DELAY / 2);
      mwr_ready = !hpt_tb_pkg::chance(1, mwr_low_percent);
    end
  end

  // TESTS
  // A hot page waits at the spine while the drain runs. The drain must not end before the spine takes it.
  task automatic test_drain_spine();
    logic [LINE_W-1:0] line;
    int waited;
    limit = 20000;
    line = hpt_tb_pkg::make_line(32'h1234, 8'h40);
    completion(line);
    wait_idle();
    fwd_ready = 1'b0;
    tick();
    cycles(20);
    if (fwd_valid !== 1'b1 || fwd_page !== hpt_tb_pkg::line_page(line)) begin
      complain($sformatf("hot page not offered after the tick: fwd_valid %b page %h", fwd_valid, fwd_page));
    end

    strict_writes = 1'b0;
    drain_writes = 1'b1;
    cfg_drain_req = 1'b1;
    cycles(4000);
    if (memory_field(line) !== newest_field(line)) begin
      complain($sformatf("line %h not written back by the drain", line));
    end

    fwd_ready = 1'b1;
    waited = 0;
    while (sts_drained !== 1'b1 && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (sts_drained !== 1'b1) begin
      complain("sts_drained still low 100 cycles after the spine took the page");
    end
    cfg_drain_req = 1'b0;
    cycles(3);
    if (sts_drained !== 1'b0) begin
      complain("sts_drained still high 2 cycles after the drain request fell");
    end
    drain_writes = 1'b0;
  endtask

  // Dense completions on five lines of one set, then sparse ones on sixteen lines of two sets, with mwr_ready
  // low part of the time. Every write must carry the field of its eviction, the queue must empty, and a drain
  // must leave memory with the newest field of every line.
  task automatic test_backpressure();
    limit = 120000;
    mwr_low_percent = 50;
    for (int k = 0; k < 3000; k++) begin
      completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(2, 5) + 1), 8'h44));
    end

    mwr_low_percent = 25;
    for (int k = 0; k < 4000; k++) begin
      int pick;
      pick = hpt_tb_pkg::rand_below(2, 16);
      completion(hpt_tb_pkg::make_line(32'(pick / 2 + 1), {7'h30, 1'(pick)}));
      if (hpt_tb_pkg::chance(3, 33)) begin
        cycles(hpt_tb_pkg::rand_below(3, 3));
      end
    end

    mwr_low_percent = 0;
    cycles(1);
    mwr_ready = 1'b1;
    wait_idle();
    check_writes_done();
    drain_and_compare();
  endtask

  // A line is evicted, fetched and evicted again while its first write waits, then looked up. The first write
  // is placed in each of the eight queue entries in turn by padding writes on another set.
  task automatic test_refetch();
    int pad_tag = 1;
    limit = 60000;
    for (int entry = 0; entry < WBQ_DEPTH; entry++) begin
      logic [7:0] set;
      logic [LINE_W-1:0] victim;
      int tag;
      set = 8'h20 + 8'(entry);
      for (tag = 1; tag <= WAYS; tag++) begin
        completion(hpt_tb_pkg::make_line(32'(tag), set));
      end
      wait_idle();

      // Padding writes move the queue's tail to the entry
      while (mwr_total % WBQ_DEPTH != entry || pad_tag <= WAYS) begin
        completion(hpt_tb_pkg::make_line(32'(pad_tag), 8'h90));
        pad_tag++;
        wait_idle();
      end

      mwr_ready = 1'b0;
      completion(hpt_tb_pkg::make_line(32'(tag), set));
      tag++;
      cycles(40);
      victim = last_evicted;
      completion(victim);
      cycles(40);
      for (int k = 0; k < WAYS && model_holds(victim); k++) begin
        completion(hpt_tb_pkg::make_line(32'(tag), set));
        tag++;
        cycles(40);
      end
      if (model_holds(victim)) begin
        complain($sformatf("model still holds line %h", victim));
      end
      lookup(victim);
      cycles(40);

      mwr_ready = 1'b1;
      wait_idle();
      lookup(victim);
      wait_idle();
    end
    check_writes_done();
  endtask

  // Lookups alone, two at once, and amid completions on a neighbouring set
  task automatic test_wlk_idle();
    limit = 20000;
    for (int tag = 1; tag <= 3; tag++) begin
      completion(hpt_tb_pkg::make_line(32'(tag), 8'h71));
    end
    wait_idle();
    for (int tag = 1; tag <= 6; tag++) begin
      lookup(hpt_tb_pkg::make_line(32'(tag), 8'h71));
      wait_idle();
    end

    for (int k = 0; k < 20; k++) begin
      lookup(hpt_tb_pkg::make_line(32'(k % 5 + 1), 8'h71));
      lookup(hpt_tb_pkg::make_line(32'(k % 3 + 1), 8'h71));
      cycles(hpt_tb_pkg::rand_below(4, 12));
    end
    wait_idle();

    fork
      for (int k = 0; k < 400; k++) begin
        completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(5, 6) + 1), 8'h70));
      end
      for (int k = 0; k < 120; k++) begin
        lookup(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(6, 6) + 1), 8'(8'h70 + hpt_tb_pkg::rand_below(7, 2))));
        cycles(hpt_tb_pkg::rand_below(4, 8));
      end
    join
    wait_idle();
    if (lookups.size() != 0) begin
      complain($sformatf("%0d lookups unanswered", lookups.size()));
    end
    check_writes_done();
  endtask

  // More than four lines cycled through one set. Writes must follow the pseudo-LRU victims.
  task automatic test_lru();
    logic [7:0] set = 8'h05;
    limit = 20000;
    for (int tag = 1; tag <= 6; tag++) begin
      completion(hpt_tb_pkg::make_line(32'(tag), set));
    end
    completion(hpt_tb_pkg::make_line(32'd1, set));
    completion(hpt_tb_pkg::make_line(32'd3, set));
    wait_idle();

    for (int k = 0; k < 400; k++) begin
      completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(8, 8) + 1), set));
      if (hpt_tb_pkg::chance(9, 30)) begin
        cycles(hpt_tb_pkg::rand_below(9, 4));
      end
    end
    wait_idle();
    check_writes_done();
    if (model_misses <= model_hits / 4) begin
      complain($sformatf("only %0d misses in %0d completions", model_misses, cpl_total));
    end
  endtask

  // A stuck cell in SRAM A and in SRAM B (word 166, bit 77, tag bit 13 of ways 1 and 3) spoils two valid ways
  // of set 0xa6 amid traffic on the neighbouring sets. The one completion that reads the set must give exactly
  // one evt_parity pulse, and both ways must be dropped with their dirty fields.
  task automatic test_parity();
    logic [7:0] set = 8'ha6;
    logic [LINE_W-1:0] reader;
    int stuck_expected;
    limit = 40000;
    for (int tag = 1; tag <= WAYS; tag++) begin
      completion(hpt_tb_pkg::make_line(32'(tag), set));
      completion(hpt_tb_pkg::make_line(32'(tag), set));
    end
    for (int k = 0; k < 200; k++) begin
      completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(12, 6) + 1),
                                       8'(8'ha0 + hpt_tb_pkg::rand_below(13, 6))));
    end
    wait_idle();
    if (parity_cycles.size() != 0) begin
      complain($sformatf("evt_parity pulsed %0d times before any memory error", parity_cycles.size()));
    end

    // Stuck cells in SRAM A and B
    hpt_tb_pkg::stuck_cell["u_slice.u_sram_a.u_ram"] = 1'b1;
    hpt_tb_pkg::stuck_cell["u_slice.u_sram_b.u_ram"] = 1'b1;
    stuck_expected = hpt_tb_pkg::stuck_cell.num();
    hpt_tb_pkg::stuck_cells_held = 0;
    -> hpt_tb_pkg::stuck_cells_changed;
    cycles(1);
    if (hpt_tb_pkg::stuck_cells_held != stuck_expected) begin
      complain($sformatf("%0d memory models took a stuck cell, %0d listed", hpt_tb_pkg::stuck_cells_held,
                         stuck_expected));
    end

    // Ways 1 and 3 are dropped with their dirty fields
    sets[set].valid[1] = 1'b0;
    sets[set].valid[3] = 1'b0;
    newest.delete(hpt_tb_pkg::make_line(32'd2, set));
    newest.delete(hpt_tb_pkg::make_line(32'd4, set));

    // One read of the set amid traffic
    reader = hpt_tb_pkg::make_line(32'd1, set);
    for (int k = 0; k < 300; k++) begin
      if (k == 150) begin
        completion(reader);
      end else begin
        completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(12, 6) + 1),
                                         8'(8'ha0 + hpt_tb_pkg::rand_below(13, 6))));
      end
    end
    wait_idle();
    if (parity_cycles.size() != 1) begin
      complain($sformatf("evt_parity pulsed %0d times for one completion that read two bad ways",
                         parity_cycles.size()));
    end else if (parity_cycles[0] <= last_accept[reader]) begin
      complain($sformatf("evt_parity at cycle %0d, before the completion of line %h was taken at %0d",
                         parity_cycles[0], reader, last_accept[reader]));
    end

    hpt_tb_pkg::stuck_cell.delete();
    -> hpt_tb_pkg::stuck_cells_changed;
    cycles(1);

    // The dropped lines miss and refill, then the set turns over
    completion(hpt_tb_pkg::make_line(32'd2, set));
    completion(hpt_tb_pkg::make_line(32'd4, set));
    for (int k = 0; k < 300; k++) begin
      completion(hpt_tb_pkg::make_line(32'(hpt_tb_pkg::rand_below(12, 6) + 1),
                                       8'(8'ha1 + hpt_tb_pkg::rand_below(13, 6))));
    end
    wait_idle();
    if (parity_cycles.size() != 1) begin
      complain($sformatf("evt_parity pulsed %0d times in all, once expected", parity_cycles.size()));
    end
    check_writes_done();
    drain_and_compare();
  endtask

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    void'($value$plusargs("seed=%d", seed));
    hpt_tb_pkg::rng_seed(seed);
    slice_reset();

    case (test)
      "drain_spine": test_drain_spine();
      "backpressure": test_backpressure();
      "refetch": test_refetch();
      "wlk_idle": test_wlk_idle();
      "lru": test_lru();
      "parity": test_parity();
      default: complain("unknown test, give +test=drain_spine, backpressure, refetch, wlk_idle, lru or parity");
    endcase
    finish();
  end

endmodule
