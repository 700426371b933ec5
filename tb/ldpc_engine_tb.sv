`timescale 1ns/1ps

module ldpc_engine_tb;

  localparam int ROWS = 256;
  localparam int SLOTS = 2;
  localparam int MAX_CODEWORDS = 32;
  localparam int CONFIG_WORDS = 66;
  localparam int DISPATCH_EDGES = 5;
  localparam int CONFIG_WAIT = 16;
  localparam int CREDIT_WINDOW = 24;
  localparam int MAX_ERRORS = 20;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_load = 1'b0;
  logic [255:0] bus_row = '0;
  logic bus_last = 1'b0;
  logic bus_framing = 1'b0;
  logic cfg_write = 1'b0;
  logic [4:0] cfg_column = '0;
  logic [39:0] cfg_entry = '0;
  logic [4:0] cfg_threshold = '0;
  logic [4:0] cfg_cap = '0;
  logic out_credit = 1'b0;
  logic out_valid;
  logic [31:0] out_data;
  logic out_first;
  logic out_last;
  logic [6:0] out_status;
  logic busy;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  ldpc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .bus_load(bus_load),
    .bus_row(bus_row),
    .bus_last(bus_last),
    .bus_framing(bus_framing),
    .cfg_write(cfg_write),
    .cfg_column(cfg_column),
    .cfg_entry(cfg_entry),
    .cfg_threshold(cfg_threshold),
    .cfg_cap(cfg_cap),
    .out_credit(out_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_status(out_status),
    .busy(busy),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  string run_name = "";
  int seed = 1;
  real clk_period_ns = 1.111;
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;
  longint last_progress_cycle = 0;
  int codewords_checked = 0;
  int codewords_dropped = 0;
  bit monitor_on = 1'b0;

  // xorshift streams: 0 configuration, 1 rows, 2 credits
  int unsigned random_state [3] = '{32'h1, 32'h2, 32'h3};

  function automatic int unsigned next_random(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    if (limit <= 1) return 0;
    return int'(next_random(stream) % limit);
  endfunction

  // later errors mostly follow from the first, so a run stops early
  function automatic void fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    $display("ERROR %s t=%0.3fns cycle=%0d: %s", run_name, $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("ERROR %s: stopped after %0d errors", run_name, error_count);
      $display("BENCH FAIL: %s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("INFO %s t=%0.3fns: %s", run_name, $realtime, message);
  endfunction

  // test cases
  logic [96:0] case_reads [0:SLOTS*MAX_CODEWORDS*ROWS-1];
  logic [31:0] case_payload [0:SLOTS*MAX_CODEWORDS*ROWS-1];
  logic [7:0] case_status [0:SLOTS*MAX_CODEWORDS-1];
  logic [31:0] case_config [0:SLOTS*CONFIG_WORDS-1];
  logic [31:0] case_meta [0:SLOTS*2-1];
  string slot_set [SLOTS] = '{"", ""};
  int slot_count [SLOTS] = '{0, 0};

  function automatic bit load_set(int slot, string set_name);
    string directory;
    directory = {"tests/cases/", set_name, "/"};
    case_meta[2*slot] = 32'hffff_ffff;
    case_config[CONFIG_WORDS*slot + CONFIG_WORDS - 1] = 32'hffff_ffff;
    $readmemh({directory, "meta.hex"}, case_meta, 2*slot);
    if (case_meta[2*slot] == 32'hffff_ffff || case_meta[2*slot] == 0) begin
      fail($sformatf("case set %s is missing or empty", set_name));
      return 1'b0;
    end
    if (case_meta[2*slot] > MAX_CODEWORDS) begin
      fail($sformatf("case set %s has %0d codewords, the bench holds %0d", set_name, case_meta[2*slot], MAX_CODEWORDS));
      return 1'b0;
    end
    $readmemh({directory, "config.hex"}, case_config, CONFIG_WORDS*slot);
    $readmemh({directory, "reads.hex"}, case_reads, slot*MAX_CODEWORDS*ROWS);
    $readmemh({directory, "payload.hex"}, case_payload, slot*MAX_CODEWORDS*ROWS);
    $readmemh({directory, "status.hex"}, case_status, slot*MAX_CODEWORDS);
    if (case_config[CONFIG_WORDS*slot + CONFIG_WORDS - 1] == 32'hffff_ffff) begin
      fail($sformatf("case set %s has no complete config.hex", set_name));
      return 1'b0;
    end
    slot_set[slot] = set_name;
    slot_count[slot] = int'(case_meta[2*slot]);
    note($sformatf("case set %s: %0d codewords, at most %0d iterations, T %0d, cap %0d", set_name,
                   slot_count[slot], case_meta[2*slot + 1], set_threshold(slot), set_cap(slot)));
    return 1'b1;
  endfunction

  function automatic logic [4:0] set_threshold(int slot);
    return case_config[CONFIG_WORDS*slot + 64][4:0];
  endfunction

  function automatic logic [4:0] set_cap(int slot);
    return case_config[CONFIG_WORDS*slot + 65][4:0];
  endfunction

  // SHIFT[b] and COEF[b] register values to the engine's entry layout
  function automatic logic [39:0] table_entry(int slot, int column);
    logic [31:0] shift_word;
    logic [31:0] coef_word;
    logic [39:0] entry;
    shift_word = case_config[CONFIG_WORDS*slot + 2*column];
    coef_word = case_config[CONFIG_WORDS*slot + 2*column + 1];
    for (int j = 0; j < 4; j++) begin
      entry[6*j +: 6] = shift_word[8*j +: 6];
      entry[24 + 4*j +: 4] = coef_word[4*j +: 4];
    end
    return entry;
  endfunction

  // candidate lists
  function automatic logic [31:0] candidate_list(logic [11:0] read);
    logic [3:0] hard;
    logic [31:0] list;
    int cost [16];
    bit taken [16];
    int best;
    hard = {read[11], read[8], read[5], read[2]};
    for (int v = 0; v < 16; v++) begin
      cost[v] = 0;
      for (int b = 0; b < 4; b++)
        if (((v >> b) & 1) != int'(hard[b])) cost[v] += int'(read[3*b +: 2]);
      taken[v] = (v == int'(hard));
    end
    list = '0;
    list[3:0] = hard;
    for (int c = 1; c < 4; c++) begin
      best = -1;
      for (int v = 0; v < 16; v++)
        if (!taken[v] && (best < 0 || cost[v] < cost[best])) best = v;
      taken[best] = 1'b1;
      list[8*c +: 8] = {4'(cost[best]), 4'(best)};
    end
    return list;
  endfunction

  function automatic logic [95:0] case_beat(int slot, int index, int row);
    return case_reads[(slot*MAX_CODEWORDS + index)*ROWS + row][95:0];
  endfunction

  function automatic logic [255:0] list_row(int slot, int index, int row);
    logic [95:0] reads;
    logic [255:0] lists;
    reads = case_beat(slot, index, row);
    for (int k = 0; k < 8; k++) lists[32*k +: 32] = candidate_list(reads[12*k +: 12]);
    return lists;
  endfunction

  function automatic logic [31:0] hard_symbols(int slot, int index, int row);
    logic [95:0] reads;
    logic [31:0] symbols;
    reads = case_beat(slot, index, row);
    for (int k = 0; k < 8; k++)
      symbols[4*k +: 4] = {reads[12*k + 11], reads[12*k + 8], reads[12*k + 5], reads[12*k + 2]};
    return symbols;
  endfunction

  // codewords held by the engine, oldest first
  typedef struct packed {
    int slot;
    int index;
    bit framing;
    bit ahead;
    bit timed;
    longint first_edge;
  } codeword_t;

  codeword_t held [$];

  // credit and reset state
  bit credits_ahead = 1'b1;
  bit credit_hold = 1'b0;
  int credit_percent = 100;
  int credits_given = 0;
  int beats_seen = 0;
  longint reset_edge = -1;
  longint release_edge = -1;

  // monitor state
  bit busy_seen = 1'b0;
  bit unloading = 1'b0;
  int beat = 0;
  codeword_t current;
  longint last_beat_edge = 0;
  bit owner_valid = 1'b0;
  codeword_t owner;
  longint owner_rise = 0;

  function automatic string describe(codeword_t entry);
    string framing;
    framing = "";
    if (entry.framing) framing = " with bus_framing";
    return $sformatf("%s[%0d]%s (first row at edge %0d)", slot_set[entry.slot], entry.index, framing, entry.first_edge);
  endfunction

  function automatic logic [31:0] expected_beat(codeword_t entry, int row);
    if (entry.framing) return hard_symbols(entry.slot, entry.index, row);
    return case_payload[(entry.slot*MAX_CODEWORDS + entry.index)*ROWS + row];
  endfunction

  function automatic logic [6:0] expected_status(codeword_t entry);
    if (entry.framing) return 7'h40;
    return case_status[entry.slot*MAX_CODEWORDS + entry.index][6:0];
  endfunction

  // row source
  typedef struct packed {
    int slot;
    int index;
    int row;
    int latency;
    bit framing;
    bit junk_framing;
    bit ahead;
    bit timed;
  } row_item_t;

  row_item_t row_queue [$];
  bit junk_idle = 1'b0;
  bit loading = 1'b0;
  longint busy_low_edge = 0;
  longint rise_edge = -1;
  int credits_allowed = 0;

  // an idle item (row -1) leaves a gap between rows
  function automatic void send_codeword(int slot, int index, bit framing = 1'b0, int latency = DISPATCH_EDGES,
                                        int gap_percent = 0, bit junk_framing = 1'b0);
    row_item_t item;
    item.slot = slot;
    item.index = index;
    item.latency = latency;
    item.framing = framing;
    item.junk_framing = junk_framing;
    item.ahead = credits_ahead;
    item.timed = credits_ahead && gap_percent == 0;
    for (int r = 0; r < ROWS; r++) begin
      if (r > 0 && random_below(1, 100) < gap_percent) begin
        item.row = -1;
        repeat (1 + random_below(1, 3)) row_queue.push_back(item);
      end
      item.row = r;
      row_queue.push_back(item);
    end
  endfunction

  function automatic void drive_idle_row();
    bus_load = 1'b0;
    if (junk_idle) begin
      for (int k = 0; k < 8; k++) bus_row[32*k +: 32] = next_random(1);
      bus_last = next_random(1) % 2 == 0;
      bus_framing = next_random(1) % 2 == 0;
    end else begin
      bus_row = '0;
      bus_last = 1'b0;
      bus_framing = 1'b0;
    end
  endfunction

  // a first row waits until busy has been low for the item's latency, so
  // that it reaches the input register that many edges after busy fell
  function automatic void drive_rows();
    row_item_t item;
    codeword_t entry;
    bit ready;
    if (busy) busy_low_edge = -1;
    else if (busy_low_edge < 0) busy_low_edge = cycle;
    ready = row_queue.size() > 0;
    if (ready && row_queue[0].row == 0)
      ready = busy_low_edge >= 0 && cycle - busy_low_edge >= longint'(row_queue[0].latency - 1);
    if (!ready) begin
      drive_idle_row();
      return;
    end
    item = row_queue.pop_front();
    if (item.row < 0) begin
      drive_idle_row();
      return;
    end
    bus_load = 1'b1;
    bus_row = list_row(item.slot, item.index, item.row);
    bus_last = item.row == ROWS - 1;
    loading = item.row != ROWS - 1;
    if (item.row == ROWS - 1) bus_framing = item.framing;
    else bus_framing = item.junk_framing ? next_random(1) % 4 == 0 : 1'b0;
    if (item.row == 0) begin
      entry.slot = item.slot;
      entry.index = item.index;
      entry.framing = item.framing;
      entry.ahead = item.ahead;
      entry.timed = item.timed;
      entry.first_edge = cycle + 1;
      held.push_back(entry);
      rise_edge = cycle + 2;
      credits_allowed += ROWS;
    end
  endfunction

  // configuration port
  typedef struct packed {
    bit write;
    logic [4:0] column;
    logic [39:0] entry;
    logic [4:0] threshold;
    logic [4:0] cap;
  } config_item_t;

  config_item_t config_queue [$];
  bit config_noise = 1'b0;

  function automatic config_item_t junk_config();
    config_item_t item;
    item.write = 1'b0;
    item.column = 5'(next_random(0));
    item.entry = {8'(next_random(0)), 32'(next_random(0))};
    item.threshold = 5'(next_random(0));
    item.cap = 5'(next_random(0));
    return item;
  endfunction

  function automatic void drive_config();
    config_item_t item;
    if (config_queue.size() > 0) item = config_queue.pop_front();
    else if (config_noise) item = junk_config();
    else item = '0;
    cfg_write = item.write;
    cfg_column = item.column;
    cfg_entry = item.entry;
    cfg_threshold = item.threshold;
    cfg_cap = item.cap;
  endfunction

  // unload credits. at most CREDIT_WINDOW are outstanding at a time, as at
  // the top, because the interface names no larger count that the engine
  // must hold
  function automatic void drive_credit();
    bit give;
    give = !credit_hold && credits_given < credits_allowed && credits_given - beats_seen < CREDIT_WINDOW;
    if (give && !credits_ahead) give = random_below(2, 100) < credit_percent;
    out_credit = give;
    if (give) credits_given++;
  endfunction

  // one cycle of stimulus, driven on the falling edge
  task automatic tick();
    drive_rows();
    drive_config();
    drive_credit();
    @(negedge clk);
  endtask

  task automatic wait_edges(int count);
    repeat (count) tick();
  endtask

  // table load as the loader does it, one entry a cycle and then 16 idle
  // cycles. shuffled, the columns come in random order with gaps and only the
  // last write carries the set's T and cap
  task automatic write_table(int slot, bit shuffled);
    int order [32];
    int other;
    int swap;
    config_item_t item;
    for (int b = 0; b < 32; b++) order[b] = b;
    if (shuffled) begin
      for (int b = 31; b > 0; b--) begin
        other = random_below(0, b + 1);
        swap = order[b];
        order[b] = order[other];
        order[other] = swap;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (shuffled) repeat (random_below(0, 3)) config_queue.push_back(junk_config());
      item = junk_config();
      item.write = 1'b1;
      item.column = 5'(order[i]);
      item.entry = table_entry(slot, order[i]);
      if (!shuffled || i == 31) begin
        item.threshold = set_threshold(slot);
        item.cap = set_cap(slot);
      end
      config_queue.push_back(item);
    end
    while (config_queue.size() > 0) tick();
    wait_edges(CONFIG_WAIT);
  endtask

  // resets
  // rst_n is low at exactly `edges` edges. with rows_through the row source
  // carries on up to the edge that first samples rst_n high and stops after it
  task automatic pulse_reset(int edges, bit rows_through);
    if (!rows_through) row_queue.delete();
    credit_hold = 1'b1;
    reset_edge = cycle + 1;
    release_edge = cycle + 1 + edges;
    rst_n = 1'b0;
    wait_edges(edges);
    rst_n = 1'b1;
    tick();
    row_queue.delete();
    credit_hold = 1'b0;
  endtask

  // rst_n is low from time 0, so the outputs are judged from the second
  // edge on, once the engine's reset register has taken one low sample
  task automatic initial_reset();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    reset_edge = cycle;
    release_edge = cycle + 7;
    monitor_on = 1'b1;
    wait_edges(6);
    rst_n = 1'b1;
    wait_edges(3);
  endtask

  // waits
  task automatic wait_drain(int limit);
    longint start;
    start = cycle;
    while ((row_queue.size() > 0 || held.size() > 0 || busy) && cycle - start < limit) tick();
    if (row_queue.size() > 0 || held.size() > 0 || busy)
      fail($sformatf("drain timeout after %0d cycles: %0d codewords held, %0d rows queued, busy %b",
                     limit, held.size(), row_queue.size(), busy));
    wait_edges(8);
  endtask

  // ends where a first row would be driven: every row sent and busy low for
  // DISPATCH_EDGES - 1 edges, with the last codeword possibly still unloading
  task automatic wait_free(int limit);
    longint start;
    bit free;
    start = cycle;
    free = 1'b0;
    while (!free && cycle - start < limit) begin
      tick();
      free = row_queue.size() == 0 && held.size() <= 1 && !busy && busy_low_edge >= 0
             && cycle - busy_low_edge >= longint'(DISPATCH_EDGES - 1);
    end
    if (!free)
      fail($sformatf("engine not free after %0d cycles: %0d codewords held, %0d rows queued, busy %b",
                     limit, held.size(), row_queue.size(), busy));
  endtask

  task automatic wait_beat(int target, int limit);
    longint start;
    start = cycle;
    while (!(unloading && beat >= target) && cycle - start < limit) tick();
    if (!(unloading && beat >= target)) fail($sformatf("beat %0d not reached within %0d cycles", target, limit));
  endtask

  // output monitor
  function automatic void drop_held();
    codewords_dropped += held.size();
    held.delete();
    unloading = 1'b0;
    beat = 0;
    rise_edge = -1;
    owner_valid = 1'b0;
    beats_seen = 0;
    credits_given = 0;
    credits_allowed = 0;
  endfunction

  function automatic int iteration_bound(codeword_t entry);
    logic [6:0] status;
    if (entry.framing) return 0;
    status = expected_status(entry);
    return int'(status[5:1]);
  endfunction

  function automatic void check_busy();
    int limit;
    if (busy && !busy_seen) begin
      if (cycle != rise_edge) begin
        fail($sformatf("busy rose at edge %0d, but no first row reached the input register at edge %0d", cycle, cycle - 1));
      end else begin
        owner = held[held.size() - 1];
        owner_valid = 1'b1;
        owner_rise = cycle;
      end
      rise_edge = -1;
    end else if (!busy && cycle == rise_edge) begin
      fail($sformatf("busy still low one edge after the first row of %s", describe(held[held.size() - 1])));
      rise_edge = -1;
    end
    if (!busy && busy_seen && owner_valid) begin
      if (!unloading || current.first_edge != owner.first_edge) begin
        fail($sformatf("busy fell before the unload of %s had started", describe(owner)));
      end else if (ROWS - beat > credits_given - beats_seen) begin
        fail($sformatf("busy fell with %0d beats of %s to come and %0d credits in hand", ROWS - beat, describe(owner),
                       credits_given - beats_seen));
      end else if (owner.ahead && ROWS - beat < DISPATCH_EDGES) begin
        fail($sformatf("busy fell with credits in hand but only %0d beats of %s to come", ROWS - beat, describe(owner)));
      end else if (owner.timed) begin
        // first row to next first row, less the dispatch latency and the edge before busy rises
        limit = ROWS * (iteration_bound(owner) + 2) - (DISPATCH_EDGES + 1);
        note($sformatf("busy high for %0d cycles for %s, at most %0d", cycle - owner_rise, describe(owner), limit));
        if (cycle - owner_rise > limit)
          fail($sformatf("busy high for %0d cycles for %s, at most %0d", cycle - owner_rise, describe(owner), limit));
      end
      owner_valid = 1'b0;
    end
  endfunction

  function automatic void check_beat();
    logic [31:0] expected;
    if (out_valid) begin
      last_progress_cycle = cycle;
      if (!unloading) begin
        if (held.size() == 0) begin
          fail($sformatf("out_valid with no codeword held (out_data 0x%08h, out_first %b)", out_data, out_first));
          return;
        end
        current = held[0];
        unloading = 1'b1;
        beat = 0;
        if (!out_first) fail($sformatf("%s beat 0 without out_first", describe(current)));
      end else begin
        if (out_first) fail($sformatf("%s beat %0d with out_first", describe(current), beat));
        if (current.ahead && cycle != last_beat_edge + 1)
          fail($sformatf("%s beat %0d came %0d edges after beat %0d with credits in hand", describe(current), beat,
                         cycle - last_beat_edge, beat - 1));
      end
      expected = expected_beat(current, beat);
      if (out_data != expected)
        fail($sformatf("%s beat %0d: expected out_data 0x%08h, seen 0x%08h", describe(current), beat, expected, out_data));
      if (out_last != (beat == ROWS - 1))
        fail($sformatf("%s beat %0d: out_last %b", describe(current), beat, out_last));
      if (beat == ROWS - 1 && out_status != expected_status(current))
        fail($sformatf("%s last beat: expected out_status 0x%02h, seen 0x%02h", describe(current), expected_status(current), out_status));
      beats_seen++;
      if (beats_seen > credits_given)
        fail($sformatf("%0d beats returned against %0d credits", beats_seen, credits_given));
      last_beat_edge = cycle;
      if (beat == ROWS - 1) begin
        void'(held.pop_front());
        unloading = 1'b0;
        codewords_checked++;
      end else begin
        beat++;
      end
    end
    if (!(out_valid && out_last) && out_status != 7'd0)
      fail($sformatf("out_status 0x%02h outside the last beat", out_status));
  endfunction

  // out_data must hold from one beat to the next. It is judged only while
  // no codeword in the engine has had its last row, because the engine also
  // takes row 0 of every squashed speculative unload into out_data
  logic [31:0] previous_data = '0;

  function automatic void check_hold();
    if (!out_valid && (held.size() == 0 || (held.size() == 1 && loading)) && out_data != previous_data)
      fail($sformatf("out_data changed from 0x%08h to 0x%08h with out_valid low and no codeword past its last row",
                     previous_data, out_data));
    previous_data = out_data;
  endfunction

  // registers are held in reset from the edge after the first low sample of
  // rst_n up to the edge that first samples it high
  function automatic void check_outputs();
    if (cycle == reset_edge + 1) drop_held();
    if (reset_edge >= 0 && cycle > reset_edge && cycle <= release_edge) begin
      if (out_valid || busy || out_status != 7'd0)
        fail($sformatf("out_valid %b, busy %b, out_status 0x%02h in reset", out_valid, busy, out_status));
      busy_seen = 1'b0;
      previous_data = out_data;
      return;
    end
    check_busy();
    check_beat();
    check_hold();
    busy_seen = busy;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // outputs are sampled a quarter period after the rising edge, well clear
  // of the stimulus on the falling edge
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
      if (monitor_on) check_outputs();
    end
  end

  // watchdog
  longint watchdog_cycles = 200000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles || (monitor_on && cycle - last_progress_cycle > 12000)) begin
        fail($sformatf("watchdog: %0d cycles, last beat at cycle %0d", cycle, last_progress_cycle));
        $display("BENCH FAIL: %s", first_error);
        $finish;
      end
    end
  end

  // runs
  task automatic run_decode();
    if (!load_set(0, "cap")) return;
    if (!load_set(1, "reconfig_b")) return;
    junk_idle = 1'b1;

    // every codeword back to back at the dispatch latency, T and cap
    // changing on the port in every cycle without cfg_write
    write_table(0, 1'b1);
    config_noise = 1'b1;
    credits_ahead = 1'b1;
    for (int i = 0; i < slot_count[0]; i++) send_codeword(0, i);
    send_codeword(0, 1, 1'b1);
    send_codeword(0, 2);

    // the second table (T 6, cap 9) is written as soon as a dispatch could
    // follow busy, while the last beats of a codeword capped at 3 are still
    // to come, and that codeword must still report its own cap
    wait_free(slot_count[0] * 2000 + 6000);
    write_table(1, 1'b0);
    send_codeword(1, 0);
    send_codeword(1, 1);
    wait_drain(8000);

    // rows with gaps and credits paced
    credits_ahead = 1'b0;
    credit_percent = 40;
    for (int i = 2; i < 5; i++) send_codeword(1, i, 1'b0, DISPATCH_EDGES + random_below(1, 20), 20, 1'b1);
    send_codeword(1, 5, 1'b1, DISPATCH_EDGES, 20, 1'b1);
    wait_drain(20000);

    // no credit until long after the codeword has stopped iterating, so
    // busy must stay high and nothing may come out until credits are given
    credit_hold = 1'b1;
    send_codeword(1, 6);
    wait_edges(ROWS * 14);
    credit_hold = 1'b0;
    credit_percent = 15;
    wait_drain(ROWS * 30);
  endtask

  task automatic run_resets();
    if (!load_set(0, "cap")) return;
    junk_idle = 1'b1;
    config_noise = 1'b1;
    credits_ahead = 1'b1;
    write_table(0, 1'b0);

    // reset in mid-load, the rows carrying on into the edge of the release
    send_codeword(0, 0);
    wait_edges(120);
    pulse_reset(4, 1'b1);
    note("reset in mid-load");
    wait_edges(40);
    write_table(0, 1'b0);
    send_codeword(0, 1);
    wait_drain(4000);

    // single-cycle reset in mid-unload
    send_codeword(0, 2);
    wait_beat(100, 4000);
    pulse_reset(1, 1'b0);
    note("one-cycle reset in mid-unload");
    wait_edges(40);
    write_table(0, 1'b0);
    send_codeword(0, 3);
    wait_drain(4000);

    // reset in mid-iterate
    send_codeword(0, 4);
    wait_edges(600);
    pulse_reset(3, 1'b0);
    note("reset in mid-iterate");
    wait_edges(40);
    write_table(0, 1'b0);
    send_codeword(0, 5);
    send_codeword(0, 6);
    wait_drain(6000);

    // two-cycle reset with the last beats of one codeword and the first
    // rows of the next in flight
    send_codeword(0, 7);
    send_codeword(0, 0);
    wait_beat(253, 4000);
    pulse_reset(2, 1'b1);
    note("reset across a codeword change");
    wait_edges(40);
    write_table(0, 1'b0);
    send_codeword(0, 1);
    wait_drain(4000);
  endtask

  // clocks
  task automatic run_clocks();
    int period_ps;
    int high_ps;
    period_ps = int'(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fork
      forever begin
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
        #(real'(period_ps - high_ps) / 1000.0);
      end
    join_none
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "decode";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    for (int i = 0; i < 3; i++) begin
      random_state[i] = 32'h9e37_79b9 * (32'(seed) + 1) + 32'h85eb_ca6b * (i + 1);
      if (random_state[i] == 0) random_state[i] = 1;
    end
    note($sformatf("clk period %0.3f ns", clk_period_ns));
    run_clocks();
    initial_reset();

    case (test_name)
      "decode": run_decode();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drain(20000);
    note($sformatf("%0d codewords checked, %0d dropped by resets, %0d errors", codewords_checked, codewords_dropped, error_count));
    if (codewords_checked == 0) fail("no codeword was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_error);
    $finish;
  end

endmodule
