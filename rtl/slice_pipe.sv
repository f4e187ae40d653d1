// Buffer pipeline of a slice: read slot, tag compare, update and write slot in two-cycle frames.
module slice_pipe
  import hpt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [EPOCH_W-1:0]             current_epoch,

  // COMPLETIONS
  input  logic                           cpl_valid,
  input  logic                           cpl_waiting,     // one was presented at the last edge and not taken
  input  logic [LINE_W-1:0]              cpl_line,
  input  logic [FIELD_W-1:0]             cpl_field,
  output logic                           cpl_pop,

  // LOOKUPS
  input  logic                           wlk_valid,
  input  logic [LINE_W-1:0]              wlk_line,
  output logic                           wlk_pop,
  output logic                           wlk_in_flight,
  output logic                           wlk_result_valid,
  output logic                           wlk_result_hit,
  output logic [FIELD_W-1:0]             wlk_result_field,

  // WALKER
  input  logic                           scrub_req,
  input  logic [SET_W-1:0]               scrub_set,
  input  logic                           scrub_drain,
  output logic                           scrub_grant,
  output logic                           scrub_busy,

  // CREDITS
  input  logic [3:0]                     credits,
  output logic                           scrub_start,
  output logic                           resolve_cpl,
  output logic                           resolve_scrub,

  // WRITE-BACK QUEUE
  output logic [LINE_W-1:0]              search_line,
  output logic [EPOCH_W-1:0]             search_epoch,
  output logic                           search_cpl,
  input  logic                           search_hit,
  input  logic [FIELD_W-1:0]             search_field,
  input  logic [EPOCH_W-1:0]             search_elapsed,
  output logic [WAYS-1:0]                push_plan,
  output logic [WAYS-1:0]                push_mask,
  output logic [SET_W-1:0]               push_set,
  output logic [WAYS-1:0][TAG_W-1:0]     push_tag,
  output logic [WAYS-1:0][FIELD_W-1:0]   push_field,

  // MEMORIES
  output logic                           a_ce,
  output logic                           a_we,
  output logic [SET_W-1:0]               a_addr,
  output logic [2*WAY_W-1:0]             a_wdata,
  input  logic [2*WAY_W-1:0]             a_rdata,
  output logic                           b_ce,
  output logic                           b_we,
  output logic [SET_W-1:0]               b_addr,
  output logic [2*WAY_W-1:0]             b_wdata,
  input  logic [2*WAY_W-1:0]             b_rdata,
  output logic                           s_ce,
  output logic                           s_we,
  output logic [SET_W-1:0]               s_addr,
  output logic [STATE_W-1:0]             s_wdata,
  input  logic [STATE_W-1:0]             s_rdata,

  // VALID BITS
  output logic [SET_W-1:0]               valid_read_set,
  input  logic [WAYS-1:0]                valid_read_bits,  // in the compare slot
  output logic                           valid_write_en,
  output logic [SET_W-1:0]               valid_write_set,
  output logic [WAYS-1:0]                valid_write_bits,

  // SAMPLING BUFFER
  output logic                           upd_valid,
  output logic [PAGE_W-1:0]              upd_page,

  // STATUS AND EVENTS
  output logic                           cpl_unsearched,  // a completion is in the read slot
  output logic                           cpl_busy,
  output logic                           cpl_write,
  output logic                           evt_hit,
  output logic                           evt_miss,
  output logic                           evt_parity
);

  // WAY AND SET STATE FORMATS
  localparam int TAG_LSB = 0;
  localparam int FIELD_LSB = TAG_W;
  localparam int FIELD_PARITY_BIT = TAG_W + FIELD_W;
  localparam int TAG_PARITY_BIT = TAG_W + FIELD_W + 1;
  localparam int DIRTY_LSB = 0;
  localparam int SINCE_LSB = WAYS;
  localparam int LRU_LSB = WAYS + WAYS * EPOCH_W;
  localparam int LRU_W = 3;

  function automatic logic [WAY_W-1:0] way_word(input logic [TAG_W-1:0] tag, input logic tag_parity,
                                                 input logic [FIELD_W-1:0] field, input logic field_parity);
    logic [WAY_W-1:0] word;
    word = '0;
    word[TAG_LSB +: TAG_W] = tag;
    word[FIELD_LSB +: FIELD_W] = field;
    word[FIELD_PARITY_BIT] = field_parity;
    word[TAG_PARITY_BIT] = tag_parity;
    return word;
  endfunction

  // The increment flips the trailing ones and the zero above them, an odd number of bits exactly when the
  // trailing ones are even in number. A saturated count has no zero and is not incremented.
  function automatic logic increment_flips_odd(input logic [COUNT_W-1:0] count);
    logic odd;
    odd = 1'b0;
    for (int k = 0; k < COUNT_W; k += 2) begin
      odd = odd | (~count[k] & ((count & COUNT_W'((1 << k) - 1)) == COUNT_W'((1 << k) - 1)));
    end
    return odd;
  endfunction

  // A count halves with every epoch that has passed
  function automatic logic [COUNT_W-1:0] decay(input logic [COUNT_W-1:0] count, input logic [EPOCH_W-1:0] elapsed);
    return (elapsed >= EPOCH_W'(COUNT_W)) ? '0 : (count >> elapsed);
  endfunction

  // Tree pseudo-LRU: bit 0 points to the victim pair, bit 1 within ways 0 and 1, bit 2 within ways 2 and 3
  function automatic logic [WAYS-1:0] lru_victim(input logic [LRU_W-1:0] lru);
    logic [WAYS-1:0] victim;
    victim = '0;
    if (!lru[0]) begin
      victim[{1'b0, lru[1]}] = 1'b1;
    end else begin
      victim[{1'b1, lru[2]}] = 1'b1;
    end
    return victim;
  endfunction

  // The touched way is one-hot, so way 3 is implied when none of the others is set
  function automatic logic [LRU_W-1:0] lru_touch(input logic [LRU_W-1:0] lru, input logic [WAYS-2:0] way);
    logic [LRU_W-1:0] next;
    next = lru;
    if (way[0] | way[1]) begin
      next[0] = 1'b1;
      next[1] = way[0];
    end else begin
      next[0] = 1'b0;
      next[2] = way[2];
    end
    return next;
  endfunction

  // FRAME SLOTS
  // Issue, compare and write share the write slot. Read and update share the read slot.
  logic read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // ISSUE
  // A lookup goes ahead of a waiting completion, except right after another lookup
  logic                 issue;
  logic                 last_wlk;
  logic                 wlk_first;
  logic                 pick_wlk;
  logic                 pick_cpl;
  logic                 pick_scrub;
  logic                 scrub_credit;

  assign issue = ~read_slot;
  assign wlk_first = wlk_valid & ~(last_wlk & cpl_valid);
  assign pick_wlk = issue & wlk_first;
  assign pick_cpl = issue & cpl_valid & ~wlk_first;

  // The walker takes only a frame that no completion or lookup claims, and never while a completion waits at
  // the port, so a credit freed by a sent write goes to that completion. It needs four entries for its
  // write-backs and one for a completion that the port may offer in this cycle.
  assign scrub_credit = (credits >= 4'd5);
  assign pick_scrub = issue & ~cpl_valid & ~cpl_waiting & ~wlk_valid & scrub_req & scrub_credit;

  assign cpl_pop = pick_cpl;
  assign wlk_pop = pick_wlk;
  assign scrub_grant = pick_scrub;
  assign scrub_start = pick_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_wlk <= 1'b0;
    end else if (issue) begin
      last_wlk <= pick_wlk;
    end
  end

  // READ STAGE
  logic                 read_valid;
  logic                 read_cpl;
  logic                 read_wlk;
  logic                 read_scrub;
  logic                 read_drain;
  logic [LINE_W-1:0]    read_line;
  logic [FIELD_W-1:0]   read_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_wlk | pick_cpl | pick_scrub;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_cpl <= pick_cpl;
      read_wlk <= pick_wlk;
      read_scrub <= pick_scrub;
      read_drain <= scrub_drain;
      read_field <= cpl_field;
      if (pick_wlk) begin
        read_line <= wlk_line;
      end else if (pick_cpl) begin
        read_line <= cpl_line;
      end else begin
        read_line <= {{(LINE_W-SET_W){1'b0}}, scrub_set};
      end
    end
  end

  assign valid_read_set = read_line[SET_W-1:0];

  // COMPARE STAGE REGISTERS
  // These hold through the update slot too
  logic                 compare_valid;
  logic                 compare_cpl;
  logic                 compare_wlk;
  logic                 compare_scrub;
  logic                 compare_drain;
  logic [LINE_W-1:0]    compare_line;
  logic [FIELD_W-1:0]   compare_field;
  logic [EPOCH_W-1:0]   compare_epoch;
  logic                 compare_bypass;
  logic                 update_valid;
  logic                 ahead_writes;

  // The operation ahead writes its set one cycle after this read, so its new contents are taken by bypass
  assign ahead_writes = update_valid & (compare_cpl | compare_scrub);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_cpl <= read_cpl;
      compare_wlk <= read_wlk;
      compare_scrub <= read_scrub;
      compare_drain <= read_drain;
      compare_line <= read_line;
      compare_field <= read_field;
      compare_epoch <= current_epoch;
      compare_bypass <= ahead_writes & (compare_line[SET_W-1:0] == read_line[SET_W-1:0]);
    end
  end

  // WRITE STAGE REGISTERS
  logic                       write_valid;
  logic                       write_cpl;
  logic                       write_scrub;
  logic                       write_we_a;
  logic                       write_we_b;
  logic [SET_W-1:0]           write_set;
  logic [TAG_W-1:0]           write_tag;
  logic                       write_tag_parity;
  logic [WAYS-1:0]            write_target;
  logic [EPOCH_W-1:0]         write_epoch;
  logic [COUNT_W-1:0]         write_decayed;
  logic [WAYS-1:0]            write_valid_bits;
  logic [WAYS-1:0]            write_dirty;
  logic [WAYS*EPOCH_W-1:0]    write_since;
  logic [LRU_W-1:0]           write_lru;
  logic [WAYS-1:0]            write_push;

  // UPDATE STAGE REGISTERS
  // These hold through the write slot too, where they give the ways that are written back unchanged
  logic [WAYS-1:0][TAG_W-1:0]     update_tag;
  logic [WAYS-1:0][FIELD_W-1:0]   update_field;
  logic [WAYS-1:0]                update_tag_parity;
  logic [WAYS-1:0]                update_field_parity;
  logic [WAYS-1:0][EPOCH_W-1:0]   update_elapsed;
  logic [WAYS-1:0]                update_live;
  logic [WAYS-1:0]                update_hit;
  logic [WAYS-1:0]                update_dirty;
  logic [WAYS*EPOCH_W-1:0]        update_since;
  logic [LRU_W-1:0]               update_lru;
  logic [WAYS-1:0]                update_old;
  logic                           update_parity;
  logic                           update_wbq_hit;
  logic [FIELD_W-1:0]             update_wbq_field;
  logic [EPOCH_W-1:0]             update_wbq_elapsed;
  logic [EPOCH_W-1:0]             update_cpl_elapsed;

  // WRITE DATA
  // The increment of the updated count is made here, which keeps the update slot short. Its parity is
  // found beside the increment rather than behind it. The parity of every other part was found in an
  // earlier slot, so no wide parity tree stands in front of the memory inputs.
  logic [COUNT_W-1:0]   write_count;
  logic [FIELD_W-1:0]   write_field;
  logic                 write_field_parity;
  logic [2*WAY_W-1:0]   write_word_a;
  logic [2*WAY_W-1:0]   write_word_b;
  logic [STATE_W-1:0]   write_word_s;
  logic [STATE_W-2:0]   write_state;

  assign write_count = (&write_decayed) ? write_decayed : write_decayed + 1'b1;
  assign write_field = {write_epoch, write_count};
  assign write_field_parity = (^write_epoch) ^ (^write_decayed) ^ increment_flips_odd(write_decayed);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (write_target[w]) begin
        write_word_a[w*WAY_W +: WAY_W] = way_word(write_tag, write_tag_parity, write_field, write_field_parity);
      end else begin
        write_word_a[w*WAY_W +: WAY_W] = way_word(update_tag[w], update_tag_parity[w], update_field[w],
                                                  update_field_parity[w]);
      end
      if (write_target[w+2]) begin
        write_word_b[w*WAY_W +: WAY_W] = way_word(write_tag, write_tag_parity, write_field, write_field_parity);
      end else begin
        write_word_b[w*WAY_W +: WAY_W] = way_word(update_tag[w+2], update_tag_parity[w+2], update_field[w+2],
                                                  update_field_parity[w+2]);
      end
    end
  end

  always_comb begin
    write_state = '0;
    write_state[DIRTY_LSB +: WAYS] = write_dirty;
    write_state[SINCE_LSB +: WAYS*EPOCH_W] = write_since;
    write_state[LRU_LSB +: LRU_W] = write_lru;
  end

  assign write_word_s = {^write_state, write_state};

  // COMPARE
  logic [2*WAY_W-1:0]             word_a;
  logic [2*WAY_W-1:0]             word_b;
  logic [STATE_W-1:0]             word_s;
  logic [WAYS-1:0]                valid_bits;
  logic [WAYS-1:0][WAY_W-1:0]     way_raw;
  logic [WAYS-1:0][WAY_W-1:0]     way_read;
  logic [WAYS-1:0]                way_bypass;
  logic [WAYS-1:0][TAG_W-1:0]     way_tag;
  logic [WAYS-1:0][FIELD_W-1:0]   way_field;
  logic [WAYS-1:0]                way_parity_bad;
  logic [WAYS-1:0]                way_error;
  logic                           state_error;
  logic [WAYS-1:0]                way_live;
  logic [WAYS-1:0]                way_hit;
  logic [WAYS-1:0]                way_old;
  logic [WAYS-1:0][EPOCH_W-1:0]   way_elapsed;
  logic [WAYS-1:0][EPOCH_W-1:0]   way_since;
  logic [TAG_W-1:0]               compare_tag;

  assign compare_tag = compare_line[LINE_W-1:SET_W];

  assign word_a = (compare_bypass & write_we_a) ? write_word_a : a_rdata;
  assign word_b = (compare_bypass & write_we_b) ? write_word_b : b_rdata;
  assign word_s = compare_bypass ? write_word_s : s_rdata;
  assign valid_bits = compare_bypass ? write_valid_bits : valid_read_bits;

  assign way_raw = {b_rdata, a_rdata};
  assign way_read = {word_b, word_a};
  assign way_bypass = {{2{compare_bypass & write_we_b}}, {2{compare_bypass & write_we_a}}};

  // Parity is checked on the memory's own data only, since bypassed words were built by the write slot
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w] = way_read[w][TAG_LSB +: TAG_W];
      way_field[w] = way_read[w][FIELD_LSB +: FIELD_W];
      way_parity_bad[w] = (^way_raw[w][TAG_LSB +: TAG_W]) ^ way_raw[w][TAG_PARITY_BIT];
      way_parity_bad[w] = way_parity_bad[w] | ((^way_raw[w][FIELD_LSB +: FIELD_W]) ^ way_raw[w][FIELD_PARITY_BIT]);
      way_error[w] = valid_bits[w] & ~way_bypass[w] & way_parity_bad[w];
      way_since[w] = word_s[SINCE_LSB + w*EPOCH_W +: EPOCH_W];
    end
  end

  // A bad set state word makes every way of the set invalid
  assign state_error = (|valid_bits) & ~compare_bypass & (^s_rdata);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_live[w] = valid_bits[w] & ~way_error[w] & ~state_error;
      way_hit[w] = way_live[w] & (way_tag[w] == compare_tag);
      way_elapsed[w] = compare_epoch - way_field[w][FIELD_W-1 -: EPOCH_W];
      way_old[w] = ((compare_epoch - way_since[w]) >= EPOCH_W'(2));
    end
  end

  assign search_line = compare_line;
  assign search_epoch = compare_epoch;
  assign search_cpl = compare_valid & compare_cpl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_tag <= way_tag;
      update_field <= way_field;
      for (int w = 0; w < WAYS; w++) begin
        update_tag_parity[w] <= ^way_tag[w];
        update_field_parity[w] <= ^way_field[w];
      end
      update_elapsed <= way_elapsed;
      update_live <= way_live;
      update_hit <= way_hit;
      update_dirty <= word_s[DIRTY_LSB +: WAYS];
      update_since <= word_s[SINCE_LSB +: WAYS*EPOCH_W];
      update_lru <= word_s[LRU_LSB +: LRU_W];
      update_old <= way_old;
      update_parity <= (|way_error) | state_error;
      update_wbq_hit <= search_hit;
      update_wbq_field <= search_field;
      update_wbq_elapsed <= search_elapsed;
      update_cpl_elapsed <= compare_epoch - compare_field[FIELD_W-1 -: EPOCH_W];
    end
  end

  // UPDATE: FIELD
  // The buffer's copy is the newest, then a queued or just sent write-back, then the completion's own field.
  // Every candidate is decayed before the choice, so the shifter does not wait for the hit.
  logic                 hit_any;
  logic                 use_wbq;
  logic                 use_cpl;
  logic [COUNT_W-1:0]   decayed;

  assign hit_any = |update_hit;
  assign use_wbq = ~hit_any & update_wbq_hit;
  assign use_cpl = ~hit_any & ~update_wbq_hit;

  always_comb begin
    decayed = {COUNT_W{use_wbq}} & decay(update_wbq_field[COUNT_W-1:0], update_wbq_elapsed);
    decayed = decayed | ({COUNT_W{use_cpl}} & decay(compare_field[COUNT_W-1:0], update_cpl_elapsed));
    for (int w = 0; w < WAYS; w++) begin
      decayed = decayed | ({COUNT_W{update_hit[w]}} & decay(update_field[w][COUNT_W-1:0], update_elapsed[w]));
    end
  end

  // UPDATE: VICTIM AND SET STATE
  logic [WAYS-1:0]            first_invalid;
  logic [WAYS-1:0]            victim;
  logic [WAYS-1:0]            target;
  logic [WAYS-1:0]            cpl_push;
  logic [WAYS-1:0]            scrub_push;
  logic [WAYS-1:0]            new_dirty;
  logic [WAYS*EPOCH_W-1:0]    new_since;
  logic [WAYS*EPOCH_W-1:0]    kept_since;
  logic [LRU_W-1:0]           kept_lru;

  always_comb begin
    first_invalid = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!update_live[w]) begin
        first_invalid = '0;
        first_invalid[w] = 1'b1;
      end
    end
  end

  assign victim = (&update_live) ? lru_victim(update_lru) : first_invalid;
  assign target = hit_any ? update_hit : victim;
  assign cpl_push = ~{WAYS{hit_any}} & victim & update_live & update_dirty;
  assign scrub_push = update_live & update_dirty & (update_old | {WAYS{compare_drain}});

  // State of invalid ways is written as zero. A set that was never written holds no defined state, and its
  // parity would otherwise be unknown in simulation.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      kept_since[w*EPOCH_W +: EPOCH_W] = {EPOCH_W{update_live[w]}} & update_since[w*EPOCH_W +: EPOCH_W];
    end
  end

  assign kept_lru = {LRU_W{|update_live}} & update_lru;

  // A hit on an entry that is already dirty keeps its dirty-since epoch
  always_comb begin
    new_since = kept_since;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w] & ~(update_hit[w] & update_dirty[w])) begin
        new_since[w*EPOCH_W +: EPOCH_W] = compare_epoch;
      end
    end
  end

  assign new_dirty = (update_dirty & update_live) | target;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid & (compare_cpl | compare_scrub);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_cpl <= compare_cpl;
      write_scrub <= compare_scrub;
      write_set <= compare_line[SET_W-1:0];
      write_tag <= compare_tag;
      write_tag_parity <= ^compare_tag;
      write_epoch <= compare_epoch;
      write_decayed <= decayed;
      if (compare_cpl) begin
        write_we_a <= target[0] | target[1];
        write_we_b <= target[2] | target[3];
        write_target <= target;
        write_valid_bits <= update_live | target;
        write_dirty <= new_dirty;
        write_since <= new_since;
        write_lru <= lru_touch(kept_lru, target[WAYS-2:0]);
        write_push <= cpl_push;
      end else begin
        write_we_a <= 1'b0;
        write_we_b <= 1'b0;
        write_target <= '0;
        write_valid_bits <= update_live;
        write_dirty <= update_dirty & update_live & ~scrub_push;
        write_since <= kept_since;
        write_lru <= kept_lru;
        write_push <= scrub_push;
      end
    end
  end

  // LOOKUP RESULT
  always_comb begin
    wlk_result_field = {FIELD_W{use_wbq}} & update_wbq_field;
    for (int w = 0; w < WAYS; w++) begin
      wlk_result_field = wlk_result_field | ({FIELD_W{update_hit[w]}} & update_field[w]);
    end
  end

  assign wlk_result_valid = update_valid & compare_wlk;
  assign wlk_result_hit = hit_any | update_wbq_hit;

  // MEMORY PORTS
  assign a_ce = read_slot ? read_valid : (write_valid & write_we_a);
  assign a_we = ~read_slot;
  assign a_addr = read_slot ? read_line[SET_W-1:0] : write_set;
  assign a_wdata = write_word_a;
  assign b_ce = read_slot ? read_valid : (write_valid & write_we_b);
  assign b_we = ~read_slot;
  assign b_addr = read_slot ? read_line[SET_W-1:0] : write_set;
  assign b_wdata = write_word_b;
  assign s_ce = read_slot ? read_valid : write_valid;
  assign s_we = ~read_slot;
  assign s_addr = read_slot ? read_line[SET_W-1:0] : write_set;
  assign s_wdata = write_word_s;

  assign valid_write_en = write_valid;
  assign valid_write_set = write_set;
  assign valid_write_bits = write_valid_bits;

  // WRITE-BACKS AND CREDITS
  assign push_plan = {WAYS{update_valid & compare_cpl}} & cpl_push | {WAYS{update_valid & compare_scrub}} & scrub_push;
  assign push_mask = {WAYS{write_valid}} & write_push;
  assign push_set = write_set;
  assign push_tag = update_tag;
  assign push_field = update_field;
  assign resolve_cpl = write_valid & write_cpl;
  assign resolve_scrub = write_valid & write_scrub;

  // SAMPLING BUFFER
  assign upd_valid = compare_valid & compare_cpl;
  assign upd_page = compare_line[LINE_W-1 -: PAGE_W];

  // STATUS AND EVENTS
  assign cpl_unsearched = read_valid & read_cpl;
  assign cpl_busy = (read_valid & read_cpl) | ((compare_valid | update_valid) & compare_cpl)
                  | (write_valid & write_cpl);
  assign scrub_busy = (read_valid & read_scrub) | ((compare_valid | update_valid) & compare_scrub)
                    | (write_valid & write_scrub);
  assign wlk_in_flight = (read_valid & read_wlk) | ((compare_valid | update_valid) & compare_wlk);
  assign cpl_write = write_valid & write_cpl;
  assign evt_hit = update_valid & compare_cpl & hit_any;
  assign evt_miss = update_valid & compare_cpl & ~hit_any;
  assign evt_parity = update_valid & update_parity;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && !read_slot));
      assert (!(pick_wlk && last_wlk && cpl_valid));
      assert ($onehot0(update_hit) || !update_valid);
    end
  end

endmodule
