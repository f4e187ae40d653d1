package hpt_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import hpt_pkg::*;

  // LIMITS FROM THE SPECIFICATION
  localparam int LOOKUP_BOUND = 7;          // cycles, no other lookup ahead
  localparam int LOOKUP_BOUND_BEHIND = 11;  // cycles, one lookup ahead
  localparam longint LOOKUP_SEEN_AGE = 14;  // a lookup reflects completions this much older
  localparam longint EPOCH_GUARD = 48;      // cycles around a predicted tick in which either epoch is taken
  localparam longint EPOCH_CYCLES = longint'(EPOCH_LEN_MIN);
  localparam int HEAP_CLEAR_CYCLES = 48;
  localparam int MBIST_LIMIT = 8192;
  localparam logic [31:0] ID_VALUE = 32'h4850_5401;
  localparam logic [31:0] IDCODE_VALUE = 32'h1485_0001;

  // REGISTER WORDS
  localparam logic [3:0] NODE_TOP = 4'd8;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_EPOCH_LEN = 8'h02;
  localparam logic [7:0] REG_HOT_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_SEQ_STATUS = 8'h04;
  localparam logic [7:0] REG_SEQ_ERROR = 8'h05;
  localparam logic [7:0] REG_EPOCH = 8'h06;
  localparam logic [7:0] REG_HEAP_STATUS = 8'h07;
  localparam logic [7:0] REG_HEAP_INSERTS = 8'h08;
  localparam logic [7:0] REG_HEAP_DROPS = 8'h09;
  localparam logic [7:0] REG_CPL_HIT = 8'h00;
  localparam logic [7:0] REG_CPL_MISS = 8'h01;
  localparam logic [7:0] REG_MWR = 8'h02;
  localparam logic [7:0] REG_WLK = 8'h03;
  localparam logic [7:0] REG_FWD = 8'h04;
  localparam logic [7:0] REG_SAMPLE_DROP = 8'h05;
  localparam logic [7:0] REG_PARITY = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;

  // SEQUENCER STATES
  localparam logic [2:0] SEQ_OFF = 3'd0;
  localparam logic [2:0] SEQ_TRACKING = 3'd2;
  localparam logic [2:0] SEQ_TEST_HOLD = 3'd3;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hf;

  // ADDRESS REGIONS BY TAG
  // Bit 31 of the tag marks lines touched once near an epoch tick, bit 30 lines that no completion ever reads.
  localparam logic [31:0] TAG_GUARD = 32'h8000_0000;
  localparam logic [31:0] TAG_UNTOUCHED = 32'h4000_0000;

  // RUN STATE
  int unsigned fail_count;
  int unsigned note_count;
  longint unsigned cycle;                   // core cycles since time zero
  longint unsigned epoch_base;              // cycle of the core reset release
  bit epoch_base_valid;
  bit power_lost;                           // power-good dropped on purpose; dirty fields may be lost
  longint unsigned power_off_cycle;         // last switch-off after a power-down from service

  int unsigned fail_printed;

  function automatic void fail(string message);
    fail_count++;
    fail_printed++;
    if (fail_printed <= 60) begin
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    end
    if (fail_printed == 60) begin
      $display("BENCH FAIL more failures follow and are counted only");
    end
  endfunction

  // A check that can fail in many cycles prints its first few failures and counts the rest.
  int unsigned repeated [string];

  function automatic void fail_repeated(string kind, string message);
    if (!repeated.exists(kind)) begin
      repeated[kind] = 0;
    end
    repeated[kind]++;
    if (repeated[kind] <= 3) begin
      fail(message);
    end else begin
      fail_count++;
    end
  endfunction

  function automatic void report_repeated();
    foreach (repeated[kind]) begin
      if (repeated[kind] > 3) begin
        $display("BENCH FAIL %s: %0d times in all", kind, repeated[kind]);
      end
    end
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 40) begin
      $display("note: %s (cycle %0d)", message, cycle);
    end
  endfunction

  // RANDOM NUMBERS
  // One xorshift stream per user, so that runs repeat in every simulator whatever $urandom does.
  localparam int STREAMS = 16;
  localparam int STREAM_TOP = 8;
  localparam int STREAM_RING = 9;
  localparam int STREAM_MIG = 10;

  logic [31:0] rng_state [STREAMS];

  function automatic void rng_seed(int unsigned seed);
    for (int i = 0; i < STREAMS; i++) begin
      rng_state[i] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (i + 1);
      if (rng_state[i] == 0) begin
        rng_state[i] = 32'h1234_5678;
      end
    end
  endfunction

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned rand_below(int stream, int unsigned limit);
    if (limit <= 1) begin
      return 0;
    end
    return rand32(stream) % limit;
  endfunction

  function automatic bit chance(int stream, int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return (rand32(stream) % 100) < percent;
  endfunction

  // FIELD FORMAT AND UPDATE
  function automatic logic [FIELD_W-1:0] field_update(logic [FIELD_W-1:0] field, logic [EPOCH_W-1:0] epoch);
    logic [EPOCH_W-1:0] elapsed;
    logic [COUNT_W-1:0] count;
    elapsed = epoch - field[15:12];
    count = (elapsed >= 12) ? '0 : (field[11:0] >> elapsed);
    if (count != COUNT_W'(COUNT_MAX)) begin
      count = count + 1'b1;
    end
    return {epoch, count};
  endfunction

  function automatic string field_text(logic [FIELD_W-1:0] field);
    return $sformatf("(epoch %0d, count %0d)", field[15:12], field[11:0]);
  endfunction

  function automatic logic [LINE_W-1:0] make_line(logic [31:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  function automatic logic [PAGE_W-1:0] line_page(logic [LINE_W-1:0] line);
    return line[LINE_W-1:6];
  endfunction

  // EPOCH PREDICTION
  // The epoch timer starts at the core reset release and the length register is left at its reset value.
  function automatic void epoch_at(longint unsigned at, output logic [EPOCH_W-1:0] epoch, output bit either);
    longint unsigned since;
    longint unsigned ticks;
    longint unsigned offset;
    either = 1'b0;
    epoch = '0;
    if (!epoch_base_valid || at < epoch_base) begin
      return;
    end
    since = at - epoch_base;
    ticks = since / EPOCH_CYCLES;
    offset = since % EPOCH_CYCLES;
    epoch = EPOCH_W'(ticks);
    if (ticks > 0 && offset <= EPOCH_GUARD) begin
      epoch = EPOCH_W'(ticks - 1);
      either = 1'b1;
    end else if (offset >= EPOCH_CYCLES - EPOCH_GUARD) begin
      either = 1'b1;
    end
  endfunction

  function automatic longint unsigned tick_cycle(int index);
    return epoch_base + longint'(index) * EPOCH_CYCLES;
  endfunction

  function automatic bit near_tick(longint unsigned at, longint margin);
    longint unsigned since;
    longint unsigned offset;
    if (!epoch_base_valid || at < epoch_base) begin
      return 1'b0;
    end
    since = at - epoch_base;
    offset = since % EPOCH_CYCLES;
    return (since >= EPOCH_CYCLES - margin) && (offset <= margin || offset >= EPOCH_CYCLES - margin);
  endfunction

  // MEMORY MODEL
  // Fields of lines that no metadata write or host write has changed follow from the address.
  logic [FIELD_W-1:0] memory [longint];

  function automatic longint line_key(int channel, logic [LINE_W-1:0] line);
    return (longint'(channel) << LINE_W) | longint'(line);
  endfunction

  function automatic logic [FIELD_W-1:0] memory_initial(logic [LINE_W-1:0] line);
    logic [31:0] hash;
    if (line[LINE_W-1]) begin
      return '0;
    end
    hash = line[31:0] * 32'h2545_f491 ^ {24'h0, line[39:32]} * 32'h9e37_79b9;
    hash = hash ^ (hash >> 15);
    // A few lines near saturation, so that the count limit is reached.
    if (hash[7:0] == 8'h00) begin
      return {hash[19:16], 8'hff, hash[11:8]};
    end
    return {hash[19:16], 2'b00, hash[29:20]};
  endfunction

  function automatic logic [FIELD_W-1:0] memory_read(int channel, logic [LINE_W-1:0] line);
    longint key;
    key = line_key(channel, line);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return memory_initial(line);
  endfunction

  function automatic void memory_write(int channel, logic [LINE_W-1:0] line, logic [FIELD_W-1:0] field);
    memory[line_key(channel, line)] = field;
  endfunction

  // FIELD REFERENCE
  // For each line the newest field, with a second candidate where a completion near a tick could use
  // either epoch, and the last HISTORY fields for matching metadata writes and lookups.
  localparam int HISTORY = 16;

  typedef struct packed {
    logic [FIELD_W-1:0]          newest;
    logic [FIELD_W-1:0]          other;       // second candidate, valid when two
    logic [FIELD_W-1:0]          origin;      // field before the first of these completions
    logic                        two;
    logic                        ambiguous;   // had two candidates once: write order is not checked
    logic                        unknown;     // left out of every check
    logic [31:0]                 updates;     // completions since the last resynchronization
    logic [31:0]                 written;     // update number of the newest field written back
    logic [HISTORY-1:0][FIELD_W-1:0] history;
    logic [HISTORY-1:0][31:0]    history_cycle;
  } line_reference_t;

  line_reference_t field_reference [longint];
  int unsigned unknown_lines;
  int unsigned unverified_writes;

  function automatic line_reference_t reference_get(int channel, logic [LINE_W-1:0] line);
    longint key;
    line_reference_t entry;
    key = line_key(channel, line);
    if (field_reference.exists(key)) begin
      return field_reference[key];
    end
    entry = '0;
    entry.newest = memory_read(channel, line);
    entry.origin = entry.newest;
    return entry;
  endfunction

  function automatic bit reference_matches(line_reference_t entry, logic [FIELD_W-1:0] field);
    return field == entry.newest || (entry.two && field == entry.other);
  endfunction

  function automatic string reference_text(line_reference_t entry);
    if (entry.two) begin
      return {field_text(entry.newest), " or ", field_text(entry.other)};
    end
    return field_text(entry.newest);
  endfunction

  function automatic void reference_complete(int channel, logic [LINE_W-1:0] line, longint unsigned at);
    line_reference_t entry;
    logic [EPOCH_W-1:0] epoch;
    bit either;
    logic [FIELD_W-1:0] early;
    logic [FIELD_W-1:0] late;
    logic [FIELD_W-1:0] other_late;
    int slot;
    entry = reference_get(channel, line);
    epoch_at(at, epoch, either);
    if (!entry.unknown) begin
      if (either) begin
        // Not yet switched: the old epoch or the new one. Switched: only the new one.
        early = field_update(entry.newest, epoch);
        late = field_update(entry.newest, epoch + 1'b1);
        if (entry.two) begin
          other_late = field_update(entry.other, epoch + 1'b1);
          if (other_late != late) begin
            entry.unknown = 1'b1;
            unknown_lines++;
          end
        end
        entry.newest = early;
        entry.other = late;
        entry.two = (early != late);
        entry.ambiguous = entry.ambiguous | entry.two;
      end else begin
        entry.newest = field_update(entry.newest, epoch);
        entry.other = field_update(entry.other, epoch);
        entry.two = entry.two && (entry.newest != entry.other);
      end
      entry.updates++;
      slot = int'((entry.updates - 1) % HISTORY);
      entry.history[slot] = entry.newest;
      entry.history_cycle[slot] = 32'(at);
    end
    field_reference[line_key(channel, line)] = entry;
  endfunction

  // A metadata write must carry a field that the slice computed, never older than one already written.
  function automatic void reference_write(int channel, logic [LINE_W-1:0] line, logic [FIELD_W-1:0] field);
    longint key;
    line_reference_t entry;
    int found;
    int oldest;
    key = line_key(channel, line);
    entry = reference_get(channel, line);
    if (!entry.unknown) begin
      if (entry.updates == 0) begin
        fail($sformatf("channel %0d metadata write of line 0x%010h %s with no completion of that line since reset",
                       channel, line, field_text(field)));
      end else if (entry.ambiguous) begin
        if (!reference_matches(entry, field) && entry.updates == 1) begin
          fail($sformatf("channel %0d metadata write of line 0x%010h carries %s, expected %s",
                         channel, line, field_text(field), reference_text(entry)));
        end
      end else begin
        found = 0;
        oldest = (entry.updates > HISTORY) ? int'(entry.updates) - HISTORY + 1 : 1;
        for (int number = int'(entry.updates); number >= oldest; number--) begin
          if (found == 0 && entry.history[(number - 1) % HISTORY] == field) begin
            found = number;
          end
        end
        if (found == 0) begin
          if (entry.updates <= HISTORY) begin
            fail($sformatf("channel %0d metadata write of line 0x%010h carries %s, which no completion produced (newest %s)",
                           channel, line, field_text(field), reference_text(entry)));
          end else begin
            unverified_writes++;
          end
        end else if (found < int'(entry.written)) begin
          fail($sformatf("channel %0d metadata write of line 0x%010h carries %s, older than a field already written",
                         channel, line, field_text(field)));
        end else begin
          entry.written = 32'(found);
        end
      end
    end
    field_reference[key] = entry;
    memory_write(channel, line, field);
  endfunction

  // A lookup may return the newest field as of LOOKUP_SEEN_AGE cycles before its acceptance, or any
  // field produced after that.
  function automatic bit reference_lookup_allows(int channel, logic [LINE_W-1:0] line, logic [FIELD_W-1:0] field,
                                                 longint unsigned accepted);
    line_reference_t entry;
    longint unsigned seen;
    int oldest;
    int slot;
    entry = reference_get(channel, line);
    if (entry.unknown || entry.ambiguous) begin
      return 1'b1;
    end
    seen = (accepted > LOOKUP_SEEN_AGE) ? accepted - LOOKUP_SEEN_AGE : 0;
    oldest = (entry.updates > HISTORY) ? int'(entry.updates) - HISTORY + 1 : 1;
    for (int number = int'(entry.updates); number >= oldest; number--) begin
      slot = (number - 1) % HISTORY;
      if (entry.history[slot] == field) begin
        return 1'b1;
      end
      if (longint'(entry.history_cycle[slot]) <= longint'(seen)) begin
        return 1'b0;
      end
    end
    if (oldest == 1) begin
      return field == entry.origin;
    end
    return 1'b1;
  endfunction

  // After a core reset or a power-good loss the buffered fields are gone and memory holds the truth.
  function automatic void reference_resync(int channel);
    line_reference_t entry;
    foreach (field_reference[key]) begin
      if (int'(key >> LINE_W) == channel) begin
        entry = '0;
        entry.newest = memory_read(channel, LINE_W'(key));
        entry.origin = entry.newest;
        field_reference[key] = entry;
      end
    end
  endfunction

  // Every field in memory equals the reference; with a selection, only lines whose newest field has that epoch.
  function automatic int reference_check_memory(int channel, bit only_epoch, logic [EPOCH_W-1:0] epoch, string when);
    line_reference_t entry;
    logic [FIELD_W-1:0] stored;
    int wrong;
    int checked;
    wrong = 0;
    checked = 0;
    foreach (field_reference[key]) begin
      if (int'(key >> LINE_W) == channel) begin
        entry = field_reference[key];
        if (!entry.unknown && !(only_epoch && (entry.two || entry.newest[15:12] != epoch))) begin
          checked++;
          stored = memory_read(channel, LINE_W'(key));
          if (!reference_matches(entry, stored)) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("%s: channel %0d line 0x%010h holds %s in memory, expected %s after %0d completions",
                             when, channel, LINE_W'(key), field_text(stored), reference_text(entry), entry.updates));
            end
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: channel %0d has %0d wrong fields in memory in all", when, channel, wrong));
    end
    return checked;
  endfunction

  // BUFFER REFERENCE
  // Lines brought into each set since the slice reset. With at most WAYS of them nothing was evicted, so a
  // line among them is present; a line never brought in is absent.
  typedef struct packed {
    logic [2:0]                 lines;        // WAYS + 1 means overflowed
    logic [WAYS-1:0][LINE_W-1:0] line;
    logic [WAYS-1:0][31:0]       since;
  } set_reference_t;

  set_reference_t set_reference [SLICES][SETS];

  function automatic void buffer_clear(int channel);
    for (int set = 0; set < SETS; set++) begin
      set_reference[channel][set] = '0;
    end
  endfunction

  // Returns 1 for a line already there, which the completion therefore hits.
  function automatic bit buffer_touch(int channel, logic [LINE_W-1:0] line, longint unsigned at, output bit certain);
    set_reference_t entry;
    entry = set_reference[channel][line[7:0]];
    certain = (int'(entry.lines) <= WAYS);
    for (int way = 0; way < WAYS; way++) begin
      if (way < int'(entry.lines) && entry.line[way] == line) begin
        return 1'b1;
      end
    end
    if (int'(entry.lines) < WAYS) begin
      entry.line[entry.lines] = line;
      entry.since[entry.lines] = 32'(at);
      entry.lines++;
    end else begin
      entry.lines = 3'(WAYS + 1);
    end
    set_reference[channel][line[7:0]] = entry;
    return 1'b0;
  endfunction

  // 1: surely present, 0: surely absent, -1: unknown.
  function automatic int buffer_holds(int channel, logic [LINE_W-1:0] line, longint unsigned seen_by);
    set_reference_t entry;
    entry = set_reference[channel][line[7:0]];
    for (int way = 0; way < WAYS; way++) begin
      if (way < int'(entry.lines) && entry.line[way] == line) begin
        if (int'(entry.lines) <= WAYS && longint'(entry.since[way]) <= longint'(seen_by)) begin
          return 1;
        end
        return -1;
      end
    end
    if (int'(entry.lines) > WAYS) begin
      return -1;
    end
    return 0;
  endfunction

  // HEAP CANDIDATES
  // Page and count of every candidate the slices must forward, for the ranking checks.
  int candidate_count [longint];            // by page

  // SAMPLING BUFFER REFERENCE
  // Entries of each slice's sampling buffer, merged in acceptance order. Used only by runs that keep
  // completions away from epoch ticks, where the order of merges against the halving is free.
  typedef struct packed {
    logic [PAGE_W-1:0]  page;
    logic [COUNT_W-1:0] count;
    logic               valid;
  } sample_entry_t;

  bit            sample_model_on;
  sample_entry_t sample_reference [SLICES][SAMPLE_ENTRIES];
  int unsigned   sample_forwards [SLICES];

  function automatic void sample_clear(int channel);
    for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
      sample_reference[channel][entry] = '0;
    end
  endfunction

  // Invalid entry first, else the least count, ties to the lowest index. No entry is pending between ticks.
  function automatic void sample_merge(int channel, logic [PAGE_W-1:0] page);
    int victim;
    victim = -1;
    for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
      if (sample_reference[channel][entry].valid && sample_reference[channel][entry].page == page) begin
        if (sample_reference[channel][entry].count != COUNT_W'(COUNT_MAX)) begin
          sample_reference[channel][entry].count++;
        end
        return;
      end
    end
    for (int entry = 0; entry < SAMPLE_ENTRIES && victim < 0; entry++) begin
      if (!sample_reference[channel][entry].valid) begin
        victim = entry;
      end
    end
    if (victim < 0) begin
      victim = 0;
      for (int entry = 1; entry < SAMPLE_ENTRIES; entry++) begin
        if (sample_reference[channel][entry].count < sample_reference[channel][victim].count) begin
          victim = entry;
        end
      end
    end
    sample_reference[channel][victim] = {page, COUNT_W'(1), 1'b1};
  endfunction

  // Hot entries are forwarded with their halved count once the tick has passed.
  function automatic void sample_tick(int channel, logic [COUNT_W-1:0] threshold);
    for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
      if (sample_reference[channel][entry].valid) begin
        if (sample_reference[channel][entry].count >= threshold) begin
          candidate_count[longint'(sample_reference[channel][entry].page)] =
            int'(sample_reference[channel][entry].count >> 1);
          sample_forwards[channel]++;
        end
        sample_reference[channel][entry].count = sample_reference[channel][entry].count >> 1;
      end
    end
  endfunction

  // CHANNEL CONTROLLER SETTINGS AND COUNTS
  typedef struct {
    int cpl_percent;          // chance of a new completion in a free cycle
    int sets;                 // random lines use sets set_base .. set_base + sets - 1
    int set_base;
    int tags;                 // and tags 0 .. tags - 1
    int hot_percent;          // share of lines from the hot group
    int hot_lines;
    int fresh_percent;        // share of lines never read before
    int wlk_percent;
    int wlk_recent_percent;   // lookups of recently completed lines
    int wlk_untouched_percent;// lookups of lines no completion reads
    int mwr_percent;          // chance of mwr_ready high in a cycle
    int stop_delay;           // cycles after an enable falls in which new requests still start
    bit late_stop;            // then only one request, at the last of those cycles
    bit guard;                // use lines that are read only once, near epoch ticks
    bit offer_disabled;       // present new requests whatever the enables show
    bit shadow_attack;        // present a completion of the line on the metadata-write port, then take the write
    bit host_write;           // a lookup hit stores its field in memory
    int pair_delay;           // pair mode: lookup this many cycles after its completion (negative: before)
    bit pair_mode;
  } channel_setting_t;

  typedef struct {
    longint cpl_accepted;     // since the last core reset
    longint cpl_surely_hit;
    longint cpl_surely_miss;
    longint mwr_accepted;
    longint wlk_accepted;
    longint wlk_answered;
    longint wlk_hits;
    longint wlk_misses;
    int     wlk_outstanding;
    int     wlk_latency_max [3];  // longest answer with none, one and two lookups ahead
    int     cpl_gap_max;       // longest wait of a presented completion
    int     attack_stalled;    // stale completions still waiting when their line's write was taken
    int     attack_taken;      // stale completions taken before their line's write
    bit     cpl_presented;
    bit     wlk_presented;
  } channel_count_t;

  channel_setting_t channel_setting [SLICES];
  channel_count_t channel_count [SLICES];
  logic [LINE_W-1:0] cpl_script [SLICES][$];
  logic [LINE_W-1:0] wlk_script [SLICES][$];
  logic [LINE_W-1:0] pair_script [SLICES][$];

  function automatic void channel_defaults(int channel);
    channel_setting[channel].cpl_percent = 0;
    channel_setting[channel].sets = SETS;
    channel_setting[channel].set_base = 0;
    channel_setting[channel].tags = 16;
    channel_setting[channel].hot_percent = 50;
    channel_setting[channel].hot_lines = 256;
    channel_setting[channel].fresh_percent = 0;
    channel_setting[channel].wlk_percent = 0;
    channel_setting[channel].wlk_recent_percent = 60;
    channel_setting[channel].wlk_untouched_percent = 20;
    channel_setting[channel].mwr_percent = 100;
    channel_setting[channel].stop_delay = 0;
    channel_setting[channel].late_stop = 1'b0;
    channel_setting[channel].guard = 1'b0;
    channel_setting[channel].offer_disabled = 1'b0;
    channel_setting[channel].shadow_attack = 1'b0;
    channel_setting[channel].host_write = 1'b1;
    channel_setting[channel].pair_delay = 0;
    channel_setting[channel].pair_mode = 1'b0;
    cpl_script[channel].delete();
    wlk_script[channel].delete();
    pair_script[channel].delete();
  endfunction

  function automatic void channel_counts_clear(int channel);
    channel_count[channel].cpl_accepted = 0;
    channel_count[channel].cpl_surely_hit = 0;
    channel_count[channel].cpl_surely_miss = 0;
    channel_count[channel].mwr_accepted = 0;
    channel_count[channel].wlk_accepted = 0;
    channel_count[channel].wlk_answered = 0;
    channel_count[channel].wlk_hits = 0;
    channel_count[channel].wlk_misses = 0;
    channel_count[channel].wlk_latency_max = '{0, 0, 0};
    channel_count[channel].cpl_gap_max = 0;
    channel_count[channel].attack_stalled = 0;
    channel_count[channel].attack_taken = 0;
  endfunction

  // STUCK CELLS
  // Memories named by the end of their instance path, with the value that one cell of each is stuck at. The
  // memory models look themselves up here at each stuck_cells_changed and count the cells they took.
  logic stuck_cell [string];
  int unsigned stuck_cells_held;
  event stuck_cells_changed;

  function automatic int level_start(string text, int last);
    int first;
    first = last;
    while (first > 0 && text[first - 1] != ".") begin
      first--;
    end
    return first;
  endfunction

  // A memory is found by the last levels of its instance path. A netlist names an instance by its whole path,
  // escaped, and a flattened one may prefix each name as well (u_u_sram_a for u_sram_a), so each listed level
  // must equal the path's level in its place or end it after an underscore.
  function automatic bit names_memory(string path, string memory);
    string plain;
    string level;
    string listed;
    int path_first;
    int path_last;
    int memory_first;
    int memory_last;

    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, string'(path[index])};
      end
    end

    path_last = plain.len() - 1;
    memory_last = memory.len() - 1;
    while (memory_last >= 0) begin
      if (path_last < 0) begin
        return 1'b0;
      end
      path_first = level_start(plain, path_last);
      memory_first = level_start(memory, memory_last);
      level = plain.substr(path_first, path_last);
      listed = memory.substr(memory_first, memory_last);
      if (level != listed) begin
        if (level.len() <= listed.len() + 1) begin
          return 1'b0;
        end
        if (level.substr(level.len() - listed.len(), level.len() - 1) != listed) begin
          return 1'b0;
        end
        if (level[level.len() - listed.len() - 1] != "_") begin
          return 1'b0;
        end
      end
      path_last = path_first - 2;
      memory_last = memory_first - 2;
    end
    return 1'b1;
  endfunction

  // POWER SWITCH SETTINGS
  int power_rise_cycles;
  int power_fall_cycles;
  bit power_never_rises;
  bit power_force_low;

  function automatic void reset_state(int unsigned seed);
    fail_count = 0;
    fail_printed = 0;
    note_count = 0;
    cycle = 0;
    epoch_base = 0;
    epoch_base_valid = 1'b0;
    power_lost = 1'b0;
    power_off_cycle = 0;
    unknown_lines = 0;
    unverified_writes = 0;
    power_rise_cycles = 96;
    power_fall_cycles = 48;
    power_never_rises = 1'b0;
    power_force_low = 1'b0;
    repeated.delete();
    memory.delete();
    field_reference.delete();
    candidate_count.delete();
    sample_model_on = 1'b0;
    rng_seed(seed);
    for (int channel = 0; channel < SLICES; channel++) begin
      channel_defaults(channel);
      channel_counts_clear(channel);
      channel_count[channel].wlk_outstanding = 0;
      channel_count[channel].cpl_presented = 1'b0;
      channel_count[channel].wlk_presented = 1'b0;
      buffer_clear(channel);
      sample_clear(channel);
      sample_forwards[channel] = 0;
    end
  endfunction

endpackage
