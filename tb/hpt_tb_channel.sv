module hpt_tb_channel
  import hpt_pkg::*;
  import hpt_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic               clk,
  input  logic               checks_on,
  input  logic               withdraw_ok,    // a reset or a power loss may withdraw transfers now

  // READ COMPLETIONS
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [LINE_W-1:0]  cpl_addr,
  output logic [FIELD_W-1:0] cpl_field,
  input  logic               cpl_enable,

  // METADATA WRITES
  input  logic               mwr_valid,
  output logic               mwr_ready,
  input  logic [LINE_W-1:0]  mwr_addr,
  input  logic [FIELD_W-1:0] mwr_field,

  // WRITE LOOKUPS
  output logic               wlk_req_valid,
  input  logic               wlk_req_ready,
  output logic [LINE_W-1:0]  wlk_req_addr,
  input  logic               wlk_rsp_valid,
  input  logic               wlk_rsp_hit,
  input  logic [FIELD_W-1:0] wlk_rsp_field,
  input  logic               wlk_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECENT = 32;
  localparam int STREAM = CHANNEL;
  localparam logic [31:0] CHANNEL_TAG = 32'(CHANNEL) << 24;

  // ATTACK ON THE SENT SHADOW
  typedef enum int {
    ATTACK_FILL,
    ATTACK_WAIT_FREE,
    ATTACK_TARGET,
    ATTACK_RELEASE,
    ATTACK_AFTER
  } attack_t;

  // PAIRS OF A COMPLETION AND A LOOKUP OF ONE LINE
  typedef enum int {
    PAIR_IDLE,
    PAIR_FIRST,
    PAIR_WAIT,
    PAIR_ANSWER,
    PAIR_GAP
  } pair_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    longint unsigned   accepted;
    int                ahead;
    bit                reported;
  } lookup_t;

  lookup_t           outstanding [$];
  int                lookup_age;         // cycles the oldest lookup, taken with none ahead, has waited
  logic [LINE_W-1:0] recent [RECENT];
  int                recent_count;
  int unsigned       fresh_next;
  int unsigned       guard_next;
  int                cpl_low_cycles;
  int                wlk_low_cycles;
  logic              cpl_enable_last;
  longint unsigned   cpl_since;          // first cycle of the request now presented
  longint unsigned   wlk_since;
  int                cpl_wait;

  attack_t           attack_state;
  int                attack_timer;
  int                attack_stall;
  int                attack_pulses;
  logic [LINE_W-1:0] attack_line;

  pair_t             pair_state;
  logic [LINE_W-1:0] pair_line;
  int                pair_timer;
  bit                pair_lookup_first;
  bit                pair_cpl_done;
  bit                pair_wlk_done;

  initial begin
    cpl_valid = 1'b0;
    cpl_addr = '0;
    cpl_field = '0;
    mwr_ready = 1'b0;
    wlk_req_valid = 1'b0;
    wlk_req_addr = '0;
    lookup_age = 0;
    recent_count = 0;
    fresh_next = 0;
    guard_next = 0;
    cpl_low_cycles = 0;
    wlk_low_cycles = 0;
    cpl_enable_last = 1'b0;
    cpl_since = 0;
    wlk_since = 0;
    cpl_wait = 0;
    attack_state = ATTACK_FILL;
    attack_timer = 0;
    attack_stall = 0;
    attack_pulses = 0;
    attack_line = '0;
    pair_state = PAIR_IDLE;
    pair_line = '0;
    pair_timer = 0;
    pair_lookup_first = 1'b0;
    pair_cpl_done = 1'b0;
    pair_wlk_done = 1'b0;
  end

  // ADDRESSES
  function automatic logic [LINE_W-1:0] working_line(bit allow_fresh);
    int unsigned roll;
    int unsigned index;
    int sets;
    logic [7:0] set;
    sets = (channel_setting[CHANNEL].sets < 1) ? 1 : channel_setting[CHANNEL].sets;
    roll = rand_below(STREAM, 100);
    if (allow_fresh && roll < channel_setting[CHANNEL].fresh_percent) begin
      set = 8'(channel_setting[CHANNEL].set_base + int'(fresh_next % sets));
      index = fresh_next / sets;
      fresh_next++;
      return make_line(32'h2000_0000 | CHANNEL_TAG | 32'(index), set);
    end
    roll = rand_below(STREAM, 100);
    if (roll < channel_setting[CHANNEL].hot_percent) begin
      index = rand_below(STREAM, channel_setting[CHANNEL].hot_lines);
      set = 8'(channel_setting[CHANNEL].set_base + int'(index % sets));
      return make_line(CHANNEL_TAG | 32'(index / sets), set);
    end
    set = 8'(channel_setting[CHANNEL].set_base + int'(rand_below(STREAM, sets)));
    return make_line(CHANNEL_TAG | 32'(rand_below(STREAM, channel_setting[CHANNEL].tags)), set);
  endfunction

  function automatic logic [LINE_W-1:0] completion_line();
    logic [LINE_W-1:0] line;
    int sets;
    if (channel_setting[CHANNEL].guard) begin
      sets = (channel_setting[CHANNEL].sets < 1) ? 1 : channel_setting[CHANNEL].sets;
      line = make_line(TAG_GUARD | CHANNEL_TAG | 32'(guard_next >> 8),
                       8'(channel_setting[CHANNEL].set_base + int'(guard_next % sets)));
      guard_next++;
      return line;
    end
    return working_line(1'b1);
  endfunction

  function automatic logic [LINE_W-1:0] lookup_line();
    int unsigned roll;
    roll = rand_below(STREAM, 100);
    if (roll < channel_setting[CHANNEL].wlk_recent_percent && recent_count > 0) begin
      return recent[rand_below(STREAM, (recent_count < RECENT) ? recent_count : RECENT)];
    end
    if (roll < channel_setting[CHANNEL].wlk_recent_percent + channel_setting[CHANNEL].wlk_untouched_percent) begin
      return make_line(TAG_UNTOUCHED | CHANNEL_TAG | 32'(rand_below(STREAM, 65536)), 8'(rand32(STREAM)));
    end
    return working_line(1'b0);
  endfunction

  // Rule C4: new requests start up to stop_delay cycles into the time an enable is low. A late controller
  // starts nothing in that time but one request at its very end.
  function automatic bit may_start(int low_cycles);
    if (channel_setting[CHANNEL].offer_disabled || low_cycles == 0) begin
      return 1'b1;
    end
    if (channel_setting[CHANNEL].late_stop) begin
      return low_cycles == channel_setting[CHANNEL].stop_delay;
    end
    return low_cycles <= channel_setting[CHANNEL].stop_delay;
  endfunction

  // LOOKUP ANSWERS
  function automatic void check_answer(lookup_t lookup, logic hit, logic [FIELD_W-1:0] field);
    logic [FIELD_W-1:0] stored;
    int holds;
    int latency;
    latency = int'(cycle - lookup.accepted);
    if (lookup.ahead < 3 && latency > channel_count[CHANNEL].wlk_latency_max[lookup.ahead]) begin
      channel_count[CHANNEL].wlk_latency_max[lookup.ahead] = latency;
    end
    if (lookup.ahead == 1 && latency > LOOKUP_BOUND_BEHIND) begin
      fail($sformatf("channel %0d lookup of line 0x%010h with one lookup ahead answered after %0d cycles (bound %0d)",
                     CHANNEL, lookup.line, latency, LOOKUP_BOUND_BEHIND));
    end
    holds = buffer_holds(CHANNEL, lookup.line,
                         (lookup.accepted > LOOKUP_SEEN_AGE) ? lookup.accepted - LOOKUP_SEEN_AGE : 0);
    channel_count[CHANNEL].wlk_answered++;
    if (hit) begin
      channel_count[CHANNEL].wlk_hits++;
      if (holds == 0) begin
        fail($sformatf("channel %0d lookup of line 0x%010h hit, but no completion brought that line in since the slice reset",
                       CHANNEL, lookup.line));
      end
      if (!reference_lookup_allows(CHANNEL, lookup.line, field, lookup.accepted)) begin
        fail($sformatf("channel %0d lookup of line 0x%010h hit with %s, expected the newest field %s",
                       CHANNEL, lookup.line, field_text(field),
                       reference_text(reference_get(CHANNEL, lookup.line))));
      end
      // Rule C3: the host write stores the returned field.
      if (channel_setting[CHANNEL].host_write) begin
        memory_write(CHANNEL, lookup.line, field);
      end
    end else begin
      channel_count[CHANNEL].wlk_misses++;
      if (field != '0) begin
        fail($sformatf("channel %0d lookup of line 0x%010h missed with field %s, expected zero",
                       CHANNEL, lookup.line, field_text(field)));
      end
      if (holds == 1) begin
        fail($sformatf("channel %0d lookup of line 0x%010h missed, but the line was brought in and nothing can have evicted it",
                       CHANNEL, lookup.line));
      end
      stored = memory_read(CHANNEL, lookup.line);
      if (!reference_lookup_allows(CHANNEL, lookup.line, stored, lookup.accepted)) begin
        fail($sformatf("channel %0d lookup of line 0x%010h missed while memory holds %s, older than the newest field %s",
                       CHANNEL, lookup.line, field_text(stored),
                       reference_text(reference_get(CHANNEL, lookup.line))));
      end
    end
  endfunction

  // CONTROLLER
  always @(posedge clk) begin
    logic cpl_fire;
    logic mwr_fire;
    logic wlk_fire;
    logic next_cpl_valid;
    logic [LINE_W-1:0] next_cpl_line;
    logic next_wlk_valid;
    logic [LINE_W-1:0] next_wlk_line;
    logic next_mwr_ready;
    logic surely;
    logic hit;
    lookup_t lookup;

    cpl_fire = cpl_valid && cpl_ready;
    mwr_fire = mwr_valid && mwr_ready;
    wlk_fire = wlk_req_valid && wlk_req_ready;

    // ENABLES
    cpl_low_cycles = (cpl_enable === 1'b1) ? 0 : ((cpl_low_cycles < 100000) ? cpl_low_cycles + 1 : cpl_low_cycles);
    wlk_low_cycles = (wlk_enable === 1'b1) ? 0 : ((wlk_low_cycles < 100000) ? wlk_low_cycles + 1 : wlk_low_cycles);
    if (cpl_enable === 1'b1 && cpl_enable_last !== 1'b1) begin
      // Every rise of the enables follows a slice reset, which empties the buffers.
      buffer_clear(CHANNEL);
      sample_clear(CHANNEL);
    end
    cpl_enable_last = cpl_enable;

    if (checks_on) begin
      // Lookup answers, which rule C2 puts ahead of a write accepted at this edge
      if (withdraw_ok || power_lost) begin
        outstanding.delete();
      end else if (wlk_rsp_valid === 1'b1) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("channel %0d lookup response with no lookup outstanding", CHANNEL));
        end else begin
          lookup = outstanding.pop_front();
          check_answer(lookup, wlk_rsp_hit, wlk_rsp_field);
        end
      end

      // Metadata writes
      if (mwr_fire) begin
        channel_count[CHANNEL].mwr_accepted++;
        reference_write(CHANNEL, mwr_addr, mwr_field);
      end

      // Completions
      if (cpl_fire) begin
        channel_count[CHANNEL].cpl_accepted++;
        if (power_off_cycle > cpl_since && !channel_setting[CHANNEL].offer_disabled) begin
          fail($sformatf("channel %0d completion presented in cycle %0d was not taken before the power-off in cycle %0d",
                         CHANNEL, cpl_since, power_off_cycle));
        end
        hit = buffer_touch(CHANNEL, cpl_addr, cycle, surely);
        if (surely && hit) begin
          channel_count[CHANNEL].cpl_surely_hit++;
        end
        if (surely && !hit) begin
          channel_count[CHANNEL].cpl_surely_miss++;
        end
        reference_complete(CHANNEL, cpl_addr, cycle);
        if (sample_model_on) begin
          sample_merge(CHANNEL, line_page(cpl_addr));
        end
        recent[recent_count % RECENT] = cpl_addr;
        recent_count++;
      end

      // Lookups taken
      if (wlk_fire) begin
        channel_count[CHANNEL].wlk_accepted++;
        if (power_off_cycle > wlk_since && !channel_setting[CHANNEL].offer_disabled) begin
          fail($sformatf("channel %0d lookup presented in cycle %0d was not taken before the power-off in cycle %0d",
                         CHANNEL, wlk_since, power_off_cycle));
        end
        lookup.line = wlk_req_addr;
        lookup.accepted = cycle;
        lookup.ahead = outstanding.size();
        lookup.reported = 1'b0;
        outstanding.push_back(lookup);
      end
    end
    channel_count[CHANNEL].wlk_outstanding = outstanding.size();
    if (outstanding.size() > 0 && outstanding[0].ahead == 0) begin
      lookup_age <= int'(cycle - outstanding[0].accepted);
    end else begin
      lookup_age <= 0;
    end
    if (outstanding.size() > 0 && outstanding[0].ahead == 1 && !outstanding[0].reported
        && cycle - outstanding[0].accepted >= 64'(LOOKUP_BOUND_BEHIND)) begin
      outstanding[0].reported = 1'b1;
      fail($sformatf("channel %0d lookup of line 0x%010h with one lookup ahead unanswered after %0d cycles",
                     CHANNEL, outstanding[0].line, LOOKUP_BOUND_BEHIND));
    end

    // COMPLETION PORT
    next_cpl_valid = 1'b0;
    next_cpl_line = cpl_addr;
    if (cpl_valid && !cpl_fire) begin
      next_cpl_valid = 1'b1;
      cpl_wait++;
      if (cpl_wait > channel_count[CHANNEL].cpl_gap_max) begin
        channel_count[CHANNEL].cpl_gap_max = cpl_wait;
      end
    end else begin
      cpl_wait = 0;
      if (may_start(cpl_low_cycles)) begin
        if (channel_setting[CHANNEL].shadow_attack) begin
          // Filled below by the attack
        end else if (channel_setting[CHANNEL].pair_mode) begin
          // Filled below by the pair sequence
        end else if (cpl_script[CHANNEL].size() > 0) begin
          next_cpl_valid = 1'b1;
          next_cpl_line = cpl_script[CHANNEL].pop_front();
        end else if (cpl_low_cycles > 0 && channel_setting[CHANNEL].late_stop
                     && channel_setting[CHANNEL].cpl_percent > 0) begin
          // The last completion goes to a set that a drain visits first
          next_cpl_valid = 1'b1;
          next_cpl_line = make_line(32'h1000_0000 | CHANNEL_TAG | 32'(fresh_next), 8'(fresh_next % 2));
          fresh_next++;
        end else if (chance(STREAM, channel_setting[CHANNEL].cpl_percent)) begin
          next_cpl_valid = 1'b1;
          next_cpl_line = completion_line();
        end
      end
    end

    // LOOKUP PORT
    next_wlk_valid = 1'b0;
    next_wlk_line = wlk_req_addr;
    if (wlk_req_valid && !wlk_fire) begin
      next_wlk_valid = 1'b1;
    end else if (may_start(wlk_low_cycles) && !channel_setting[CHANNEL].pair_mode) begin
      if (wlk_script[CHANNEL].size() > 0) begin
        next_wlk_valid = 1'b1;
        next_wlk_line = wlk_script[CHANNEL].pop_front();
      end else if (chance(STREAM, channel_setting[CHANNEL].wlk_percent) || (wlk_low_cycles > 0
                   && channel_setting[CHANNEL].late_stop && channel_setting[CHANNEL].wlk_percent > 0)) begin
        next_wlk_valid = 1'b1;
        next_wlk_line = lookup_line();
      end
    end

    // METADATA WRITE READY
    // Rule C5: mwr_ready never depends on the completion port.
    next_mwr_ready = chance(STREAM, channel_setting[CHANNEL].mwr_percent);

    // SENT SHADOW ATTACK
    // Fill the write-back queue with mwr_ready low, free one entry, present a completion of the line at the head
    // with the stale field from memory, and take that line's write while the completion waits or just after.
    if (channel_setting[CHANNEL].shadow_attack) begin
      next_mwr_ready = 1'b0;
      attack_timer++;
      case (attack_state)
        ATTACK_FILL: begin
          if (!(cpl_valid && !cpl_fire) && may_start(cpl_low_cycles)) begin
            next_cpl_valid = 1'b1;
            next_cpl_line = completion_line();
          end
          attack_stall = (cpl_valid && !cpl_ready) ? attack_stall + 1 : 0;
          if ((attack_stall >= 3 && mwr_valid) || attack_timer > 400) begin
            attack_pulses = 1 + int'(rand_below(STREAM, 2));
            attack_state = ATTACK_RELEASE;
            attack_timer = 0;
          end
        end
        ATTACK_RELEASE: begin
          if (mwr_fire) begin
            attack_pulses--;
          end
          if (attack_pulses > 0) begin
            next_mwr_ready = 1'b1;
          end else begin
            attack_state = ATTACK_WAIT_FREE;
            attack_timer = 0;
          end
        end
        ATTACK_WAIT_FREE: begin
          if (!(cpl_valid && !cpl_fire) && mwr_valid && may_start(cpl_low_cycles)) begin
            attack_line = mwr_addr;
            next_cpl_valid = 1'b1;
            next_cpl_line = mwr_addr;
            attack_state = ATTACK_TARGET;
            attack_timer = 0;
            attack_stall = int'(rand_below(STREAM, 7));
          end else if (attack_timer > 200) begin
            attack_state = ATTACK_AFTER;
            attack_timer = 0;
          end
        end
        ATTACK_TARGET: begin
          if (attack_timer > attack_stall) begin
            next_mwr_ready = 1'b1;
          end
          if (mwr_fire && mwr_addr == attack_line) begin
            if (cpl_valid && cpl_addr == attack_line && !cpl_fire) begin
              channel_count[CHANNEL].attack_stalled++;
            end else begin
              channel_count[CHANNEL].attack_taken++;
            end
            next_mwr_ready = 1'b0;
            attack_state = ATTACK_AFTER;
            attack_timer = 0;
          end else if (attack_timer > 200) begin
            attack_state = ATTACK_AFTER;
            attack_timer = 0;
          end
        end
        default: begin
          next_mwr_ready = chance(STREAM, 50);
          if (!(cpl_valid && !cpl_fire) && may_start(cpl_low_cycles) && chance(STREAM, 50)) begin
            next_cpl_valid = 1'b1;
            next_cpl_line = completion_line();
          end
          if (attack_timer > 8) begin
            attack_state = ATTACK_FILL;
            attack_timer = 0;
            attack_stall = 0;
          end
        end
      endcase
    end

    // COMPLETION AND LOOKUP OF ONE LINE
    // The second request starts |pair_delay| cycles after the first is taken; zero presents both at once.
    if (channel_setting[CHANNEL].pair_mode) begin
      pair_timer++;
      if (cpl_fire) begin
        pair_cpl_done = 1'b1;
      end
      if (wlk_fire) begin
        pair_wlk_done = 1'b1;
      end
      case (pair_state)
        PAIR_IDLE: begin
          if (pair_script[CHANNEL].size() > 0 && cpl_low_cycles == 0 && wlk_low_cycles == 0) begin
            pair_line = pair_script[CHANNEL].pop_front();
            pair_lookup_first = channel_setting[CHANNEL].pair_delay < 0;
            pair_cpl_done = 1'b0;
            pair_wlk_done = 1'b0;
            if (pair_lookup_first || channel_setting[CHANNEL].pair_delay == 0) begin
              next_wlk_valid = 1'b1;
              next_wlk_line = pair_line;
            end
            if (!pair_lookup_first) begin
              next_cpl_valid = 1'b1;
              next_cpl_line = pair_line;
            end
            pair_state = (channel_setting[CHANNEL].pair_delay == 0) ? PAIR_ANSWER : PAIR_FIRST;
            pair_timer = 0;
          end
        end
        PAIR_FIRST: begin
          if ((pair_lookup_first && pair_wlk_done) || (!pair_lookup_first && pair_cpl_done)) begin
            pair_state = PAIR_WAIT;
            pair_timer = 0;
          end
        end
        PAIR_WAIT: begin
          if (pair_timer >= ((channel_setting[CHANNEL].pair_delay < 0) ? -channel_setting[CHANNEL].pair_delay
                                                                           : channel_setting[CHANNEL].pair_delay)) begin
            if (pair_lookup_first) begin
              next_cpl_valid = 1'b1;
              next_cpl_line = pair_line;
            end else begin
              next_wlk_valid = 1'b1;
              next_wlk_line = pair_line;
            end
            pair_state = PAIR_ANSWER;
            pair_timer = 0;
          end
        end
        PAIR_ANSWER: begin
          if (pair_cpl_done && pair_wlk_done && outstanding.size() == 0) begin
            pair_state = PAIR_GAP;
            pair_timer = 0;
          end
        end
        default: begin
          if (pair_timer > 12) begin
            pair_state = PAIR_IDLE;
          end
        end
      endcase
    end

    if (next_cpl_valid && !(cpl_valid && !cpl_fire)) begin
      cpl_since = cycle + 1;
    end
    if (next_wlk_valid && !(wlk_req_valid && !wlk_fire)) begin
      wlk_since = cycle + 1;
    end
    cpl_valid <= next_cpl_valid;
    cpl_addr <= next_cpl_line;
    if (next_cpl_valid && !(cpl_valid && !cpl_fire)) begin
      // Rule C1: the field as memory holds it now, after every write accepted up to this edge.
      cpl_field <= memory_read(CHANNEL, next_cpl_line);
    end
    wlk_req_valid <= next_wlk_valid;
    wlk_req_addr <= next_wlk_line;
    mwr_ready <= next_mwr_ready;
    channel_count[CHANNEL].cpl_presented = next_cpl_valid;
    channel_count[CHANNEL].wlk_presented = next_wlk_valid;
  end

  // PROTOCOL ASSERTIONS
  a_mwr_held: assert property (@(posedge clk) disable iff (!checks_on || withdraw_ok)
      mwr_valid && !mwr_ready |=> mwr_valid)
    else fail_repeated("metadata write withdrawn", $sformatf(
      "assertion: channel %0d mwr_valid fell before mwr_ready", CHANNEL));

  a_mwr_stable: assert property (@(posedge clk) disable iff (!checks_on || withdraw_ok)
      mwr_valid && !mwr_ready |=> $stable(mwr_addr) && $stable(mwr_field))
    else fail_repeated("metadata write changed while waiting", $sformatf(
      "assertion: channel %0d metadata write changed while waiting, now line 0x%010h %s", CHANNEL, mwr_addr,
      field_text(mwr_field)));

  a_lookup_bound: assert property (@(posedge clk) disable iff (!checks_on || withdraw_ok)
      lookup_age < LOOKUP_BOUND)
    else fail($sformatf("assertion: channel %0d lookup with none ahead not answered within %0d cycles",
                        CHANNEL, LOOKUP_BOUND));

  a_cpl_held: assert property (@(posedge clk) disable iff (!checks_on)
      cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_addr) && $stable(cpl_field))
    else fail($sformatf("assertion: channel %0d bench completion not held", CHANNEL));

  a_wlk_held: assert property (@(posedge clk) disable iff (!checks_on)
      wlk_req_valid && !wlk_req_ready |=> wlk_req_valid && $stable(wlk_req_addr))
    else fail($sformatf("assertion: channel %0d bench lookup not held", CHANNEL));

endmodule
