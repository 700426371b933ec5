`timescale 1ns/1ps

module ldpc_decoder_tb;

  localparam int BEATS = 256;
  localparam int MAX_CODEWORDS = 256;
  localparam int SLOTS = 2;
  localparam int CONFIG_WORDS = 66;
  localparam int ZERO_SLOT = -1;
  localparam int APB_TIMEOUT = 200;
  localparam int EARLY_BEATS = 6;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_CAP = 12'h00c;
  localparam logic [11:0] ADDR_CW_IN = 12'h010;
  localparam logic [11:0] ADDR_CW_OUT = 12'h014;
  localparam logic [11:0] ADDR_CW_FAILED = 12'h018;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h01c;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h020;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h024;
  localparam logic [11:0] ADDR_TABLE = 12'h100;

  localparam int KIND_CASE = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_FRAMING = 2;
  localparam int KIND_UNKNOWN = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sr_valid = 1'b0;
  logic sr_ready;
  logic [95:0] sr_data = '0;
  logic sr_last = 1'b0;
  logic pl_valid;
  logic pl_ready = 1'b0;
  logic [31:0] pl_data;
  logic pl_last;
  logic [7:0] pl_status;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  ldpc_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .sr_valid(sr_valid),
    .sr_ready(sr_ready),
    .sr_data(sr_data),
    .sr_last(sr_last),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_data(pl_data),
    .pl_last(pl_last),
    .pl_status(pl_status),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  typedef string string_queue [$];
  string test_name = "";
  string_queue tests;
  string run_name = "";
  int seed = 0;
  real clk_period_ns = 1.111;
  int error_count = 0;
  longint cycle = 0;
  bit monitors_on = 1'b0;
  longint last_progress_cycle = 0;

  // xorshift streams: 0 test, 1 source stalls, 2 payload stalls, 3 clocks
  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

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

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR %s t=%0.3fns cycle=%0d: %s", run_name, $realtime, cycle, message);
    else if (error_count == 61)
      $display("ERROR %s: further errors are counted but not printed", run_name);
  endfunction

  function automatic void note(string message);
    $display("INFO %s t=%0.3fns: %s", run_name, $realtime, message);
  endfunction

  // test cases
  logic [96:0] case_reads [0:SLOTS*MAX_CODEWORDS*BEATS-1];
  logic [31:0] case_payload [0:SLOTS*MAX_CODEWORDS*BEATS-1];
  logic [7:0] case_status [0:SLOTS*MAX_CODEWORDS-1];
  logic [31:0] case_config [0:SLOTS*CONFIG_WORDS-1];
  logic [31:0] case_meta [0:SLOTS*2-1];
  string slot_set [SLOTS] = '{"", ""};
  int slot_count [SLOTS] = '{0, 0};
  int slot_max_iterations [SLOTS] = '{0, 0};

  function automatic bit load_set(int slot, string set_name, bit required);
    string directory;
    directory = {"tests/cases/", set_name, "/"};
    case_meta[2*slot] = 32'hffff_ffff;
    case_config[CONFIG_WORDS*slot + CONFIG_WORDS - 1] = 32'hffff_ffff;
    $readmemh({directory, "meta.hex"}, case_meta, 2*slot);
    if (case_meta[2*slot] == 32'hffff_ffff || case_meta[2*slot] == 0) begin
      if (required) fail($sformatf("case set %s is missing or empty", set_name));
      else note($sformatf("case set %s is not present", set_name));
      return 1'b0;
    end
    if (case_meta[2*slot] > MAX_CODEWORDS) begin
      fail($sformatf("case set %s has %0d codewords, the bench holds %0d", set_name, case_meta[2*slot], MAX_CODEWORDS));
      return 1'b0;
    end
    $readmemh({directory, "config.hex"}, case_config, CONFIG_WORDS*slot);
    $readmemh({directory, "reads.hex"}, case_reads, slot*MAX_CODEWORDS*BEATS);
    $readmemh({directory, "payload.hex"}, case_payload, slot*MAX_CODEWORDS*BEATS);
    $readmemh({directory, "status.hex"}, case_status, slot*MAX_CODEWORDS);
    if (case_config[CONFIG_WORDS*slot + CONFIG_WORDS - 1] == 32'hffff_ffff) begin
      fail($sformatf("case set %s has no complete config.hex", set_name));
      return 1'b0;
    end
    slot_set[slot] = set_name;
    slot_count[slot] = int'(case_meta[2*slot]);
    slot_max_iterations[slot] = int'(case_meta[2*slot + 1]);
    note($sformatf("case set %s: %0d codewords, at most %0d iterations, T %0d, cap %0d", set_name,
                   slot_count[slot], slot_max_iterations[slot], config_threshold(slot), config_cap(slot)));
    return 1'b1;
  endfunction

  function automatic int config_threshold(int slot);
    return int'(case_config[CONFIG_WORDS*slot + 64] & 32'h1f);
  endfunction

  function automatic int config_cap(int slot);
    return int'(case_config[CONFIG_WORDS*slot + 65] & 32'h1f);
  endfunction

  function automatic logic [6:0] case_expected_status(int slot, int index);
    return case_status[slot*MAX_CODEWORDS + index][6:0];
  endfunction

  function automatic logic [95:0] source_beat(int slot, int index, int row);
    logic [95:0] data;
    if (slot == ZERO_SLOT) begin
      // sign bits clear, magnitudes varied so the list generator still sees activity
      data = '0;
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 4; b++)
          data[12*k + 3*b +: 2] = 2'((row + k + b + index) % 4);
      return data;
    end
    return case_reads[(slot*MAX_CODEWORDS + index)*BEATS + row][95:0];
  endfunction

  function automatic logic [31:0] hard_decision(logic [95:0] data);
    logic [31:0] symbols;
    for (int k = 0; k < 8; k++)
      symbols[4*k +: 4] = {data[12*k + 11], data[12*k + 8], data[12*k + 5], data[12*k + 2]};
    return symbols;
  endfunction

  // source items and expected codewords
  class source_item;
    int id;
    int slot;
    int index;
    int beats;
    int last_at;
    int pause_at;
    int pause_cycles;
  endclass

  class expected_codeword;
    int serial;
    int item_id;
    int slot;
    int index;
    int kind;
    bit complete;
    bit at_risk;
    longint accept_cycle;
    logic [31:0] framing_payload [BEATS];
  endclass

  source_item send_queue [$];
  expected_codeword pending [$];
  int next_item_id = 0;
  int next_serial = 0;
  longint latency_of_item [int];
  longint return_last_cycle_of_item [int];
  longint accept_cycle_of_item [int];
  longint accept_first_cycles [$];
  longint return_first_cycles [$];

  function automatic source_item make_item(int slot, int index, int beats, int last_at);
    source_item item;
    item = new;
    item.id = next_item_id++;
    item.slot = slot;
    item.index = index;
    item.beats = beats;
    item.last_at = last_at;
    item.pause_at = -1;
    item.pause_cycles = 0;
    return item;
  endfunction

  function automatic source_item send_codeword(int slot, int index);
    source_item item;
    item = make_item(slot, index, BEATS, BEATS);
    send_queue.push_back(item);
    return item;
  endfunction

  function automatic source_item send_short(int slot, int index, int beats);
    source_item item;
    item = make_item(slot, index, beats, beats);
    send_queue.push_back(item);
    return item;
  endfunction

  function automatic source_item send_long(int slot, int index, int extra);
    source_item item;
    item = make_item(slot, index, BEATS + extra, BEATS + extra);
    send_queue.push_back(item);
    return item;
  endfunction

  function automatic void send_set(int slot, int total);
    for (int i = 0; i < total; i++)
      void'(send_codeword(slot, i % slot_count[slot]));
  endfunction

  // soft-read source
  source_item current_item = null;

  // kept as a bit, because verilator misreads a handle compared with null
  // inside a longer condition
  bit source_active = 1'b0;
  int current_beat = 0;
  int pause_remaining = 0;
  int source_stall_percent = 0;
  int source_long_stall_permille = 0;
  bit source_enable = 1'b1;
  int sr_item_id = -1;
  int sr_slot = 0;
  int sr_index = 0;
  int sr_row = 0;

  always @(posedge clk) begin
    if (sr_valid && sr_ready) begin
      framer_accept(sr_data, sr_last, sr_item_id, sr_slot, sr_index, sr_row);
      current_beat++;
      if (source_active) begin
        if (current_beat >= current_item.beats) begin
          current_item = null;
          source_active = 1'b0;
        end
      end
    end
    if (!sr_valid || sr_ready) present_next_beat();
  end

  task automatic present_next_beat();
    if (!source_active && send_queue.size() > 0 && source_enable) begin
      current_item = send_queue.pop_front();
      source_active = 1'b1;
      current_beat = 0;
    end
    if (!source_active) begin
      sr_valid <= 1'b0;
      return;
    end
    if (current_item.pause_at == current_beat && current_item.pause_cycles > 0) begin
      pause_remaining = current_item.pause_cycles;
      current_item.pause_cycles = 0;
    end
    if (pause_remaining == 0 && random_below(1, 1000) < source_long_stall_permille)
      pause_remaining = 20 + random_below(1, 400);
    if (pause_remaining > 0) begin
      pause_remaining--;
      sr_valid <= 1'b0;
      return;
    end
    if (random_below(1, 100) < source_stall_percent) begin
      sr_valid <= 1'b0;
      return;
    end
    sr_valid <= 1'b1;
    sr_data <= source_beat(current_item.slot, current_item.index, current_beat % BEATS);
    sr_last <= (current_beat + 1 == current_item.last_at);
    sr_item_id <= current_item.id;
    sr_slot <= current_item.slot;
    sr_index <= current_item.index;
    sr_row <= current_beat;
  endtask

  // input framing as the block sees it
  expected_codeword frame_entry = null;
  int frame_beats = 0;
  bit frame_intact = 1'b0;
  bit frame_dropping = 1'b0;
  bit frame_waited = 1'b0;
  bit frame_resumed = 1'b0;
  int frame_item_id = -1;
  int count_in = 0;
  int count_in_at_assert = 0;
  bit forbid_first_beats = 1'b0;
  longint forbid_from_cycle = 0;
  string forbid_reason = "";

  function automatic void framer_accept(logic [95:0] data, logic last, int item_id, int slot, int index, int row);
    last_progress_cycle = cycle;
    if (frame_dropping) begin
      if (last) frame_dropping = 1'b0;
      return;
    end
    if (frame_beats == 0) begin
      frame_entry = new;
      frame_entry.serial = next_serial++;
      frame_entry.item_id = item_id;
      frame_entry.slot = slot;
      frame_entry.index = index;
      frame_entry.kind = KIND_UNKNOWN;
      frame_entry.complete = 1'b0;
      frame_entry.at_risk = !rst_n;
      frame_entry.accept_cycle = cycle;
      pending.push_back(frame_entry);
      accept_first_cycles.push_back(cycle);
      accept_cycle_of_item[item_id] = cycle;
      frame_intact = (row == 0);
      frame_item_id = item_id;
      if (rst_n) count_in++;
      if (forbid_first_beats && cycle > forbid_from_cycle)
        fail($sformatf("first beat of item %0d accepted %0d cycles after %s", item_id, cycle - forbid_from_cycle, forbid_reason));
    end else if (item_id != frame_item_id || row != frame_beats) begin
      frame_intact = 1'b0;
    end
    frame_entry.framing_payload[frame_beats] = hard_decision(data);
    if (frame_waited) frame_resumed = 1'b1;
    frame_beats++;
    if (last || frame_beats == BEATS) begin
      if (frame_beats == BEATS && last && frame_intact)
        frame_entry.kind = (slot == ZERO_SLOT) ? KIND_ZERO : KIND_CASE;
      else if (frame_beats == BEATS && last)
        fail($sformatf("bench fault: sequence %0d is a full frame made of other codewords' beats", frame_entry.serial));
      else
        frame_entry.kind = KIND_FRAMING;
      for (int r = frame_beats; r < BEATS; r++) frame_entry.framing_payload[r] = '0;
      frame_entry.complete = 1'b1;
      if (frame_beats == BEATS && !last) frame_dropping = 1'b1;
      frame_entry = null;
      frame_beats = 0;
      frame_waited = 1'b0;
      frame_resumed = 1'b0;
    end
  endfunction

  function automatic void framer_reset();
    frame_entry = null;
    frame_beats = 0;
    frame_dropping = 1'b0;
    frame_waited = 1'b0;
    frame_resumed = 1'b0;
  endfunction

  function automatic void forbid_accepts(int margin_cycles, string reason);
    forbid_first_beats = 1'b1;
    forbid_from_cycle = cycle + margin_cycles;
    forbid_reason = reason;
  endfunction

  function automatic void allow_accepts();
    forbid_first_beats = 1'b0;
  endfunction

  // payload receiver
  int payload_stall_percent = 0;
  int payload_long_stall_permille = 0;
  int payload_hold = 0;
  bit payload_force_low = 1'b0;
  bit receiving = 1'b0;
  bit discarding = 1'b0;
  bit receive_failed = 1'b0;
  bit cut_expected = 1'b0;
  int receive_beat = 0;
  longint receive_first_cycle = 0;
  expected_codeword candidates [$];
  int count_out = 0;
  int count_failed = 0;
  int count_framing = 0;
  longint count_iterations = 0;
  int codewords_checked = 0;
  int codewords_lost = 0;
  int mismatch_reports = 0;

  function automatic string describe(expected_codeword entry);
    string kind;
    case (entry.kind)
      KIND_CASE: kind = $sformatf("%s[%0d]", slot_set[entry.slot], entry.index);
      KIND_ZERO: kind = "zero codeword";
      KIND_FRAMING: kind = "framing error codeword";
      default: kind = "unframed";
    endcase
    return $sformatf("codeword seq %0d (item %0d, %s)", entry.serial, entry.item_id, kind);
  endfunction

  function automatic logic [31:0] expected_beat(expected_codeword entry, int beat);
    case (entry.kind)
      KIND_CASE: return case_payload[(entry.slot*MAX_CODEWORDS + entry.index)*BEATS + beat];
      KIND_ZERO: return '0;
      default: return entry.framing_payload[beat];
    endcase
  endfunction

  function automatic logic [6:0] expected_status(expected_codeword entry);
    case (entry.kind)
      KIND_CASE: return case_expected_status(entry.slot, entry.index);
      KIND_ZERO: return 7'h01;
      default: return 7'h40;
    endcase
  endfunction

  // codewords still outstanding during a core reset may be skipped, so the
  // returned codeword is matched against each of them and the first one that
  // was never at risk
  function automatic void start_candidates();
    candidates.delete();
    foreach (pending[i]) begin
      if (pending[i].at_risk && !pending[i].complete) continue;
      candidates.push_back(pending[i]);
      if (!pending[i].at_risk || candidates.size() >= 32) break;
    end
  endfunction

  function automatic void retire(expected_codeword chosen);
    int position;
    position = -1;
    foreach (pending[i])
      if (pending[i] == chosen) begin
        position = i;
        break;
      end
    if (position < 0) return;
    for (int i = 0; i < position; i++)
      if (!pending[i].at_risk) fail($sformatf("bench fault: retiring past %s", describe(pending[i])));
    codewords_lost += position;
    for (int i = 0; i <= position; i++) void'(pending.pop_front());
  endfunction

  function automatic void receive_payload_beat(logic [31:0] data, logic last, logic [7:0] status);
    expected_codeword survivors [$];
    expected_codeword chosen;
    last_progress_cycle = cycle;
    if (cut_expected && !status[7])
      fail($sformatf("beat after a codeword cut off by the core reset has pl_status[7] clear (pl_status 0x%02h)", status));
    cut_expected = 1'b0;
    if (status[7]) begin
      if (receiving && !discarding) begin
        bit at_risk;
        at_risk = 1'b1;
        foreach (candidates[i]) if (!candidates[i].at_risk) at_risk = 1'b0;
        if (!at_risk) begin
          fail($sformatf("%s cut off after %0d beats without pl_last and without a core reset", describe(candidates[0]), receive_beat));
          retire(candidates[0]);
        end
      end
      receiving = 1'b1;
      discarding = 1'b0;
      receive_failed = 1'b0;
      receive_beat = 0;
      receive_first_cycle = cycle;
      return_first_cycles.push_back(cycle);
      start_candidates();
      if (candidates.size() == 0) begin
        fail($sformatf("codeword returned that was not sent (no codeword pending), first beat pl_data 0x%08h", data));
        discarding = 1'b1;
      end else if (!candidates[candidates.size() - 1].complete) begin
        fail($sformatf("%s returned before its last soft-read beat was accepted", describe(candidates[candidates.size() - 1])));
        discarding = 1'b1;
      end
    end else if (!receiving) begin
      fail($sformatf("payload beat outside a codeword: pl_status[7] clear with no codeword open (pl_data 0x%08h)", data));
      return;
    end

    if (!discarding) begin
      foreach (candidates[i])
        if (expected_beat(candidates[i], receive_beat) == data) survivors.push_back(candidates[i]);
      if (survivors.size() > 0) begin
        candidates = survivors;
      end else if (!receive_failed) begin
        fail($sformatf("%s beat %0d: expected pl_data 0x%08h, seen 0x%08h", describe(candidates[0]), receive_beat,
                       expected_beat(candidates[0], receive_beat), data));
        receive_failed = 1'b1;
        while (candidates.size() > 1) void'(candidates.pop_back());
      end else if (mismatch_reports < 8) begin
        mismatch_reports++;
        fail($sformatf("%s beat %0d: expected pl_data 0x%08h, seen 0x%08h", describe(candidates[0]), receive_beat,
                       expected_beat(candidates[0], receive_beat), data));
      end
      if (!last && status[6:0] != 0)
        fail($sformatf("%s beat %0d: pl_status 0x%02h has bits 6:0 set before the last beat", describe(candidates[0]), receive_beat, status));
      if (receive_beat > 0 && status[7])
        fail($sformatf("%s beat %0d: pl_status[7] set on a later beat", describe(candidates[0]), receive_beat));
    end

    if (last || receive_beat == BEATS - 1) begin
      if (!discarding) begin
        chosen = candidates[0];
        if (last) begin
          foreach (candidates[i])
            if (expected_status(candidates[i]) == status[6:0]) begin
              chosen = candidates[i];
              break;
            end
          if (expected_status(chosen) != status[6:0])
            fail($sformatf("%s last beat: expected pl_status 0x%02h, seen 0x%02h", describe(chosen), expected_status(chosen), status));
        end
        if (!last) fail($sformatf("%s: no pl_last on beat 256", describe(chosen)));
        else if (receive_beat != BEATS - 1) fail($sformatf("%s: pl_last on beat %0d, expected on beat 256", describe(chosen), receive_beat + 1));
        latency_of_item[chosen.item_id] = receive_first_cycle - chosen.accept_cycle;
        return_last_cycle_of_item[chosen.item_id] = cycle;
        retire(chosen);
        codewords_checked++;
      end
      if (last && rst_n) begin
        count_out++;
        if (!status[0]) count_failed++;
        if (status[6]) count_framing++;
        count_iterations += status[5:1];
      end
      receiving = 1'b0;
      discarding = 1'b0;
      return;
    end
    receive_beat++;
  endfunction

  // payload stall pattern
  always @(posedge clk) begin
    if (payload_force_low) begin
      pl_ready <= 1'b0;
    end else if (payload_hold > 0) begin
      payload_hold--;
      pl_ready <= 1'b0;
    end else if (random_below(2, 1000) < payload_long_stall_permille) begin
      payload_hold = 50 + random_below(2, 600);
      pl_ready <= 1'b0;
    end else begin
      pl_ready <= (random_below(2, 100) >= payload_stall_percent);
    end
  end

  // stream monitors
  bit core_reset_seen = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 1000;
  bit previous_stalled = 1'b0;
  logic [40:0] previous_payload = '0;
  bit reset_error_reported = 1'b0;
  int inside_stall = 0;
  bit stall_reported = 1'b0;
  int core_resets = 0;
  int apb_resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges++;
      foreach (pending[i]) pending[i].at_risk = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end

    if (monitors_on) begin
      if (!rst_n && core_reset_edges >= 5 && (sr_ready || pl_valid) && !reset_error_reported) begin
        fail($sformatf("sr_ready %b, pl_valid %b while rst_n has been low for %0d cycles", sr_ready, pl_valid, core_reset_edges));
        reset_error_reported = 1'b1;
      end
      if (rst_n && core_release_edges <= 40 && (sr_ready || pl_valid) && !reset_error_reported) begin
        fail($sformatf("sr_ready %b, pl_valid %b only %0d cycles after rst_n was released, before the table can be reloaded",
                       sr_ready, pl_valid, core_release_edges));
        reset_error_reported = 1'b1;
      end

      if (previous_stalled && rst_n && !core_reset_seen) begin
        if (!pl_valid)
          fail("pl_valid fell while pl_ready was low");
        else if ({pl_data, pl_last, pl_status} != previous_payload)
          fail($sformatf("payload changed while stalled: pl_data/pl_last/pl_status 0x%08h/%b/0x%02h became 0x%08h/%b/0x%02h",
                         previous_payload[40:9], previous_payload[8], previous_payload[7:0], pl_data, pl_last, pl_status));
      end

      // a codeword may wait once, within its first beats, for its engine
      if (rst_n && !core_reset_seen && sr_valid && !sr_ready && frame_beats > 0 && !frame_dropping) begin
        if (inside_stall == 0 && (frame_beats > EARLY_BEATS || frame_resumed))
          fail($sformatf("sr_ready low inside a codeword after beat %0d of seq %0d (item %0d), allowed only once and after at most %0d beats",
                         frame_beats, frame_entry.serial, frame_entry.item_id, EARLY_BEATS));
        if (inside_stall == 0) stall_reported = frame_beats > EARLY_BEATS || frame_resumed;
        inside_stall++;
        frame_waited = 1'b1;
      end else if (inside_stall > 0) begin
        if (stall_reported) note($sformatf("sr_ready was low for %0d cycles inside that codeword", inside_stall));
        inside_stall = 0;
      end

      if (pl_valid && pl_ready) receive_payload_beat(pl_data, pl_last, pl_status);
    end

    previous_stalled = monitors_on && pl_valid && !pl_ready;
    previous_payload = {pl_data, pl_last, pl_status};
    core_reset_seen = !rst_n;
  end

  function automatic void core_reset_asserted();
    core_reset_seen = 1'b1;
    reset_error_reported = 1'b0;
    count_in_at_assert = count_in;
    foreach (pending[i]) pending[i].at_risk = 1'b1;
    if (monitors_on) core_resets++;
  endfunction

  function automatic void core_reset_released();
    framer_reset();
    if (receiving && monitors_on) cut_expected = 1'b1;
    count_in = 0;
    count_out = 0;
    count_failed = 0;
    count_framing = 0;
    count_iterations = 0;
    core_release_edges = 0;
  endfunction

  // apb reset side
  int apb_reset_edges = 0;
  int apb_release_edges = 1000;
  bit pready_reset_reported = 1'b0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (monitors_on && apb_reset_edges >= 4 && apb_psel && apb_penable && apb_pready && !pready_reset_reported) begin
        fail($sformatf("apb_pready high in an access phase while apb_rst_n has been low for %0d cycles", apb_reset_edges));
        pready_reset_reported = 1'b1;
      end
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges++;
      if (monitors_on && apb_release_edges <= 2 && apb_psel && apb_penable && apb_pready && !pready_reset_reported) begin
        fail($sformatf("apb_pready high %0d cycles after apb_rst_n was released, before the synchronizer", apb_release_edges));
        pready_reset_reported = 1'b1;
      end
    end
  end

  // register model
  logic [31:0] mirror [0:127];
  bit shift_written [32];
  bit coef_written [32];

  function automatic int register_index(logic [11:0] address);
    if (address[1:0] != 0) return -1;
    if (address <= ADDR_CORE_STATUS) return int'(address[5:2]);
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 12'h100) return 64 + int'(address[7:2]);
    return -1;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address == ADDR_CTRL) return 32'h1;
    if (address == ADDR_THRESHOLD || address == ADDR_CAP) return 32'h1f;
    if (address >= ADDR_TABLE && address[2] == 1'b0) return 32'h3f3f3f3f;
    if (address >= ADDR_TABLE) return 32'h0000ffff;
    return 32'hffffffff;
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address == ADDR_THRESHOLD || address == ADDR_CAP || (address >= ADDR_TABLE && register_index(address) >= 0);
  endfunction

  function automatic bit table_complete();
    for (int b = 0; b < 32; b++)
      if (!shift_written[b] || !coef_written[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mirror_reset();
    for (int i = 0; i < 128; i++) mirror[i] = '0;
    mirror[register_index(ADDR_THRESHOLD)] = 32'd8;
    mirror[register_index(ADDR_CAP)] = 32'd20;
    for (int b = 0; b < 32; b++) begin
      shift_written[b] = 1'b0;
      coef_written[b] = 1'b0;
    end
  endfunction

  // 1 refused, 0 accepted
  function automatic bit write_refused(logic [11:0] address, logic [31:0] data);
    int index;
    index = register_index(address);
    if (index < 0) return 1'b1;
    if (address == ADDR_CTRL) return data[0] && !table_complete();
    if (!is_config(address)) return 1'b1;
    if (mirror[0][0]) return 1'b1;
    if (address == ADDR_THRESHOLD) return data[4:0] < 1 || data[4:0] > 19;
    if (address == ADDR_CAP) return data[4:0] == 0;
    if (address[2] == 1'b1)
      return data[3:0] == 0 || data[7:4] == 0 || data[11:8] == 0 || data[15:12] == 0;
    return 1'b0;
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    int index;
    index = register_index(address);
    mirror[index] = data & register_mask(address);
    if (address >= ADDR_TABLE) begin
      if (address[2]) coef_written[int'(address[7:3])] = 1'b1;
      else shift_written[int'(address[7:3])] = 1'b1;
    end
  endfunction

  bit relax_next_access = 1'b0;

  function automatic void apb_reset_asserted();
    mirror_reset();
    if (monitors_on) apb_resets++;
    pready_reset_reported = 1'b0;
  endfunction

  function automatic void apb_reset_released();
    apb_release_edges = 0;
    relax_next_access = 1'b1;
  endfunction

  // apb master
  realtime apb_end_time = -1.0;
  bit apb_busy = 1'b0;

  // outputs change 1 ns after the edge, because under verilator a flop sees a
  // nonblocking write that a task makes at the flop's own edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    apb_busy = 1'b1;
    if ($realtime != apb_end_time) begin
      @(posedge apb_clk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (!apb_pready) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h did not complete in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        break;
      end
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
    apb_busy = 1'b0;
    last_progress_cycle = cycle;
  endtask

  function automatic bit is_core_register(logic [11:0] address);
    return address >= ADDR_CW_IN && address <= ADDR_CORE_STATUS && address[1:0] == 0;
  endfunction

  // a write checked against the register model; relaxed allows wait states after a reset
  task automatic write_register(logic [11:0] address, logic [31:0] data, bit relaxed = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit refused;
    refused = write_refused(address, data);
    relaxed |= relax_next_access;
    relax_next_access = 1'b0;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error != refused)
      fail($sformatf("write 0x%08h to 0x%03h: expected %s, seen %s", data, address,
                     refused ? "pslverr" : "no pslverr", error ? "pslverr" : "no pslverr"));
    if (waits != 0 && !relaxed)
      fail($sformatf("write 0x%08h to 0x%03h took %0d wait states, expected none", data, address, waits));
    if (!error && (address == ADDR_CTRL || is_config(address))) mirror_write(address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit error, input bit relaxed = 1'b0);
    int waits;
    relaxed |= relax_next_access;
    relax_next_access = 1'b0;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (error && data != 0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h, expected zero", address, data));
    if (!is_core_register(address) && waits != 0 && !relaxed)
      fail($sformatf("read of 0x%03h took %0d wait states, expected none", address, waits));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffffffff, bit relaxed = 1'b0);
    logic [31:0] data;
    bit error;
    read_register(address, data, error, relaxed);
    if (error)
      fail($sformatf("read of 0x%03h refused with pslverr", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of 0x%03h: expected 0x%08h (mask 0x%08h), seen 0x%08h", address, expected, mask, data));
  endtask

  task automatic expect_refused_read(logic [11:0] address);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (!error) fail($sformatf("read of 0x%03h: expected pslverr, completed with 0x%08h", address, data));
    else if (data != 0) fail($sformatf("refused read of 0x%03h returned 0x%08h, expected zero", address, data));
    if (waits != 0) fail($sformatf("refused read of 0x%03h took %0d wait states, expected none", address, waits));
  endtask

  task automatic check_config_registers();
    logic [11:0] address;
    expect_register(ADDR_CTRL, mirror[0]);
    expect_register(ADDR_THRESHOLD, mirror[register_index(ADDR_THRESHOLD)]);
    expect_register(ADDR_CAP, mirror[register_index(ADDR_CAP)]);
    for (int i = 0; i < 64; i++) begin
      address = ADDR_TABLE + 12'(4*i);
      expect_register(address, mirror[register_index(address)]);
    end
  endtask

  task automatic write_config(int slot, bit relaxed_first = 1'b0, logic [31:0] reserved_shift = 0, logic [31:0] reserved_coef = 0);
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      value = case_config[CONFIG_WORDS*slot + i] | ((i % 2 == 1) ? reserved_coef : reserved_shift);
      write_register(ADDR_TABLE + 12'(4*i), value, relaxed_first && i == 0);
    end
    write_register(ADDR_THRESHOLD, case_config[CONFIG_WORDS*slot + 64]);
    write_register(ADDR_CAP, case_config[CONFIG_WORDS*slot + 65]);
  endtask

  task automatic enable_block();
    write_register(ADDR_CTRL, 32'h1);
    allow_accepts();
  endtask

  task automatic disable_block();
    logic [31:0] data;
    bit error;
    int polls;
    write_register(ADDR_CTRL, 32'h0);
    forbid_accepts(8, "ENABLE was cleared");
    polls = 0;
    do begin
      read_register(ADDR_STATUS, data, error);
      polls++;
    end while (data[2] && polls < 2000);
    if (data[2]) fail("STATUS.LOADER_BUSY stayed set after ENABLE was cleared");
  endtask

  task automatic configure(int slot);
    write_config(slot);
    enable_block();
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit outstanding();
    foreach (pending[i]) if (!pending[i].at_risk) return 1'b1;
    return send_queue.size() > 0 || source_active || frame_beats > 0 || receiving;
  endfunction

  task automatic wait_drain(int limit_cycles);
    longint start;
    start = cycle;
    while (outstanding() && cycle - start < limit_cycles) @(posedge clk);
    if (outstanding()) begin
      fail($sformatf("drain timeout after %0d cycles: %0d codewords pending, %0d items queued", limit_cycles, pending.size(), send_queue.size()));
      foreach (pending[i])
        if (!pending[i].at_risk && i < 4) note($sformatf("still pending: %s", describe(pending[i])));
    end
    wait_cycles(20);
  endtask

  task automatic wait_returned(int limit_cycles);
    longint start;
    bit busy;
    start = cycle;
    do begin
      busy = frame_beats > 0 || receiving;
      foreach (pending[i]) if (!pending[i].at_risk) busy = 1'b1;
      if (busy) @(posedge clk);
    end while (busy && cycle - start < limit_cycles);
    if (busy) fail($sformatf("codewords not returned after %0d cycles", limit_cycles));
  endtask

  task automatic wait_accepted(int item_id, int limit_cycles);
    longint start;
    start = cycle;
    while (!accept_cycle_of_item.exists(item_id) && cycle - start < limit_cycles) @(posedge clk);
    if (!accept_cycle_of_item.exists(item_id)) fail($sformatf("item %0d not accepted within %0d cycles", item_id, limit_cycles));
  endtask

  task automatic wait_source_idle(int limit_cycles);
    longint start;
    start = cycle;
    while ((send_queue.size() > 0 || source_active) && cycle - start < limit_cycles) @(posedge clk);
    if (send_queue.size() > 0 || source_active) fail($sformatf("source still busy after %0d cycles", limit_cycles));
  endtask

  // counters and status at a quiet point
  task automatic check_counters(int expect_loaded);
    logic [31:0] data;
    bit error;
    expect_register(ADDR_CW_IN, count_in);
    expect_register(ADDR_CW_OUT, count_out);
    expect_register(ADDR_CW_FAILED, count_failed);
    expect_register(ADDR_FRAMING_ERRORS, count_framing);
    expect_register(ADDR_ITERATIONS, 32'(count_iterations));
    read_register(ADDR_CORE_STATUS, data, error);
    if (error) fail("CORE_STATUS read refused at a quiet point");
    else if (data[31:16] != 0 || data[15:8] != 0 || data[7:2] != 0 || !data[1] || (expect_loaded >= 0 && data[0] != expect_loaded[0]))
      fail($sformatf("CORE_STATUS at a quiet point: seen 0x%08h, expected engines idle, no busy flag, TABLE_LOADED %0d", data, expect_loaded));
    read_register(ADDR_STATUS, data, error);
    if (data[31:5] != 0 || data[0] != mirror[0][0] || data[1] != table_complete() || data[2] || !data[3] || data[4])
      fail($sformatf("STATUS at a quiet point: seen 0x%08h, expected ENABLE %0d, TABLE_COMPLETE %0d, loader idle, core idle, core out of reset",
                     data, mirror[0][0], table_complete()));
  endtask

  // throughput
  function automatic real mean_interval(longint times [$], int from);
    if (times.size() < from + 2) return -1.0;
    return real'(times[times.size() - 1] - times[from]) / real'(times.size() - 1 - from);
  endfunction

  // resets
  task automatic pulse_reset(bit core, bit apb, real length_ns = 40.0);
    if (core) begin
      rst_n = 1'b0;
      core_reset_asserted();
    end
    if (apb) begin
      apb_rst_n = 1'b0;
      apb_reset_asserted();
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      core_reset_released();
    end
    if (apb) begin
      apb_rst_n = 1'b1;
      apb_reset_released();
    end
  endtask

  function automatic real random_phase_ns();
    return real'(random_below(0, 1000)) * clk_period_ns / 1000.0;
  endfunction

  task automatic initial_reset();
    #(1.0 + 3.0 * real'(random_below(0, 1000)) / 1000.0);
    pulse_reset(1'b1, 1'b1);
    monitors_on = 1'b1;
  endtask

  function automatic int find_codeword(int slot, logic [6:0] status, logic [6:0] mask);
    for (int i = 0; i < slot_count[slot]; i++)
      if ((case_expected_status(slot, i) & mask) == (status & mask)) return i;
    return -1;
  endfunction

  // runs
  task automatic run_workload();
    int total;
    int capped;
    int capped_other;
    bit have_cap_set;
    real accept_interval;
    real return_interval;
    longint latency_cap;
    longint latency_other;
    longint latency_framing;
    int other_cap;
    real iteration_cycles;
    real lanes;
    source_item item;
    if (!load_set(0, "workload", 1'b1)) return;
    have_cap_set = load_set(1, "cap", 1'b0);
    if (config_cap(0) != 6) fail($sformatf("workload case cap is %0d, the run needs 6", config_cap(0)));
    if (slot_max_iterations[0] > 6) fail($sformatf("workload case has a codeword of %0d iterations, the run needs 6 or fewer", slot_max_iterations[0]));
    capped = find_codeword(0, 7'h0c, 7'h7f);
    if (capped < 0) fail("workload case has no codeword that runs to the cap of 6 without converging");
    configure(0);

    total = (slot_count[0] < 40) ? 40 : slot_count[0];
    accept_first_cycles.delete();
    return_first_cycles.delete();
    wait_cycles(2);
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    send_set(0, total);
    wait_drain(total * 300 + 4000);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    accept_interval = mean_interval(accept_first_cycles, 8);
    return_interval = mean_interval(return_first_cycles, 8);
    note($sformatf("%0d codewords, mean interval after warm-up: %0.2f cycles accepted, %0.2f returned", total, accept_interval, return_interval));
    $display("FIGURE codeword_cycles %0.2f", accept_interval);
    if (accept_interval < 0 || accept_interval > 256.0)
      fail($sformatf("accepted first beats average %0.2f cycles apart, the limit is 256", accept_interval));
    if (return_interval < 0 || return_interval > 256.0)
      fail($sformatf("returned first beats average %0.2f cycles apart, the limit is 256", return_interval));

    // iteration time from the return latency of single codewords in an idle block
    latency_cap = -1;
    if (capped >= 0) begin
      item = send_codeword(0, capped);
      wait_drain(4000);
      if (latency_of_item.exists(item.id)) latency_cap = latency_of_item[item.id];
    end
    item = send_long(0, 0, 1);
    wait_drain(2000);
    latency_framing = latency_of_item.exists(item.id) ? latency_of_item[item.id] : -1;
    latency_other = -1;
    other_cap = 0;
    if (have_cap_set && config_cap(1) != 6) begin
      capped_other = find_codeword(1, 7'(config_cap(1) << 1), 7'h7f);
      if (capped_other >= 0) begin
        disable_block();
        configure(1);
        item = send_codeword(1, capped_other);
        wait_drain(10000);
        if (latency_of_item.exists(item.id)) begin
          latency_other = latency_of_item[item.id];
          other_cap = config_cap(1);
        end
        disable_block();
        configure(0);
      end
    end
    note($sformatf("return latency: %0d cycles at the cap of 6, %0d cycles undecoded (framing), %0d cycles at the cap of %0d",
                   latency_cap, latency_framing, latency_other, other_cap));
    if (latency_cap >= 0 && latency_other >= 0)
      iteration_cycles = real'(latency_cap - latency_other) / real'(6 - other_cap);
    else if (latency_cap >= 0 && latency_framing >= 0)
      iteration_cycles = real'(latency_cap - latency_framing) / 6.0;
    else
      iteration_cycles = -1.0;
    if (latency_cap >= 0 && latency_framing >= 0 && latency_other >= 0)
      note($sformatf("iteration time from the framing codeword: %0.2f cycles", real'(latency_cap - latency_framing) / 6.0));
    if (iteration_cycles <= 0) begin
      fail("iteration time could not be measured");
    end else begin
      lanes = $floor(2048.0 / iteration_cycles * 1000.0) / 1000.0;
      $display("FIGURE iteration_cycles %0.2f", iteration_cycles);
      $display("FIGURE lanes %0.3f", lanes);
    end
    check_counters(1);
  endtask

  task automatic run_mean_six();
    int total;
    real interval;
    longint iteration_sum;
    if (!load_set(0, "mean_six", 1'b1)) return;
    configure(0);
    total = (slot_count[0] < 32) ? 32 : slot_count[0];
    iteration_sum = 0;
    for (int i = 0; i < total; i++) begin
      logic [6:0] status;
      status = case_expected_status(0, i % slot_count[0]);
      iteration_sum += status[5:1];
    end
    note($sformatf("mean iteration count of the %0d codewords sent: %0.2f", total, real'(iteration_sum) / real'(total)));
    accept_first_cycles.delete();
    send_set(0, total);
    wait_drain(total * 800 + 8000);
    interval = mean_interval(accept_first_cycles, 8);
    note($sformatf("mean interval between accepted first beats after warm-up: %0.2f cycles", interval));
    $display("FIGURE mean_six_cycles %0.2f", interval);
    check_counters(1);
  endtask

  task automatic run_stalls();
    int total;
    if (!load_set(0, "stalls", 1'b1)) return;
    configure(0);
    source_stall_percent = 30;
    source_long_stall_permille = 4;
    payload_stall_percent = 40;
    payload_long_stall_permille = 3;
    total = (slot_count[0] < 16) ? 16 : slot_count[0];
    send_set(0, total);
    wait_drain(total * 3000 + 20000);
    source_stall_percent = 0;
    source_long_stall_permille = 0;
    payload_stall_percent = 0;
    payload_long_stall_permille = 0;
    check_counters(1);
  endtask

  // codeword n of a set goes to engine n mod 8 when the set starts on a
  // multiple of eight codewords since the core reset
  function automatic void expect_engine_zero(string set_name);
    if (count_in % 8 != 0)
      fail($sformatf("case set %s starts after %0d codewords, so its codewords miss the engines they were made for",
                     set_name, count_in));
  endfunction

  task automatic run_cap();
    int capped;
    if (!load_set(0, "cap", 1'b1)) return;
    if (!load_set(1, "threshold", 1'b1)) return;
    capped = 0;
    for (int i = 0; i < slot_count[0]; i++)
      if (case_expected_status(0, i) == 7'(config_cap(0) << 1)) capped++;
    if (capped == 0) fail($sformatf("cap case has no codeword that stops at its cap of %0d", config_cap(0)));

    // every fix exactly at T, with a cap of 1
    configure(1);
    expect_engine_zero("threshold");
    send_set(1, slot_count[1]);
    wait_drain(slot_count[1] * 256 * (config_cap(1) + 3) + 4000);

    disable_block();
    configure(0);
    send_set(0, slot_count[0]);
    wait_drain(slot_count[0] * 256 * (config_cap(0) + 3) + 4000);
    check_counters(1);
  endtask

  task automatic run_simple(int repeats);
    configure(0);
    payload_stall_percent = 10;
    send_set(0, slot_count[0] * repeats);
    wait_drain(slot_count[0] * repeats * 256 * (config_cap(0) + 3) + 4000);
    payload_stall_percent = 0;
    check_counters(1);
  endtask

  task automatic run_forward();
    if (!load_set(0, "forward", 1'b1)) return;
    if (!load_set(1, "boundary", 1'b1)) return;
    if (find_codeword(0, 7'h03, 7'h7f) < 0)
      fail("forward case has no codeword that converges in one iteration (status 0x03)");

    // error pairs across every block column boundary, on every engine
    configure(1);
    expect_engine_zero("boundary");
    payload_stall_percent = 10;
    send_set(1, slot_count[1]);
    wait_drain(slot_count[1] * 256 * (config_cap(1) + 3) + 4000);
    payload_stall_percent = 0;

    // two qualified lanes in a row, the loser left wrong by the cap of 1
    disable_block();
    if (load_set(1, "pick", 1'b1)) begin
      for (int i = 0; i < slot_count[1]; i++)
        if (case_expected_status(1, i) != 7'(config_cap(1) << 1))
          fail($sformatf("pick case codeword %0d has status 0x%02h, the run needs every codeword unconverged at its cap",
                         i, case_expected_status(1, i)));
      configure(1);
      expect_engine_zero("pick");
      send_set(1, slot_count[1]);
      wait_drain(slot_count[1] * 256 * (config_cap(1) + 3) + 4000);
      disable_block();
    end
    run_simple(1);
  endtask

  task automatic run_list_zero();
    int zero_bits;
    if (!load_set(0, "list_zero", 1'b1)) return;
    zero_bits = 0;
    for (int i = 0; i < slot_count[0] * BEATS; i++)
      for (int f = 0; f < 32; f++)
        if (case_reads[i][3*f +: 2] == 0) zero_bits++;
    note($sformatf("%0d soft-read bits of magnitude 0", zero_bits));
    if (zero_bits == 0) fail("list_zero case has no bit of magnitude 0");
    run_simple(1);

    // eight codewords in a row that converge at load reach every engine
    for (int i = 0; i < 8; i++) void'(send_codeword(ZERO_SLOT, i));
    wait_drain(8 * 256 * 3 + 4000);
    check_counters(1);
  endtask

  task automatic run_framing();
    source_item item;
    if (!load_set(0, "framing", 1'b1)) return;
    configure(0);
    void'(send_codeword(0, 0));
    void'(send_short(0, 1, 1));
    void'(send_short(0, 2, 1));
    void'(send_codeword(0, 1 % slot_count[0]));
    void'(send_short(0, 3 % slot_count[0], 100));
    void'(send_codeword(0, 2 % slot_count[0]));
    void'(send_short(0, 4 % slot_count[0], 255));
    void'(send_codeword(0, 3 % slot_count[0]));
    void'(send_long(0, 5 % slot_count[0], 1));
    void'(send_codeword(0, 4 % slot_count[0]));
    void'(send_long(0, 6 % slot_count[0], 37));
    void'(send_codeword(0, 5 % slot_count[0]));
    void'(send_long(0, 7 % slot_count[0], 300));
    void'(send_codeword(0, 6 % slot_count[0]));
    void'(send_codeword(0, 7 % slot_count[0]));
    wait_drain(40000);

    // core reset in mid-codeword on both streams
    payload_stall_percent = 20;
    void'(send_codeword(0, 0));
    item = send_codeword(0, 1 % slot_count[0]);
    void'(send_codeword(0, 2 % slot_count[0]));
    void'(send_codeword(0, 3 % slot_count[0]));
    wait_accepted(item.id, 20000);
    wait_cycles(120);
    #(random_phase_ns());
    pulse_reset(1'b1, 1'b0);
    payload_stall_percent = 0;
    void'(send_codeword(0, 4 % slot_count[0]));
    void'(send_codeword(0, 5 % slot_count[0]));
    wait_drain(40000);
    check_counters(1);
  endtask

  task automatic run_gap();
    longint gap;
    if (!load_set(0, "gap", 1'b1)) return;
    configure(0);
    send_set(0, 8);
    wait_drain(20000);
    gap = 256 * (config_cap(0) + 2) + 1024;
    wait_cycles(int'(gap));
    accept_first_cycles.delete();
    send_set(0, 10);
    wait_drain(20000);
    if (accept_first_cycles.size() >= 8 && accept_first_cycles[7] - accept_first_cycles[0] > 7 * 256)
      fail($sformatf("after the gap, eight codewords took %0d cycles to be accepted, expected %0d",
                     accept_first_cycles[7] - accept_first_cycles[0], 7 * 256));

    // long pause inside a codeword
    send_queue.push_back(make_item(0, 1 % slot_count[0], BEATS, BEATS));
    send_queue[send_queue.size() - 1].pause_at = 100;
    send_queue[send_queue.size() - 1].pause_cycles = int'(gap);
    send_set(0, 3);
    wait_drain(int'(gap) + 20000);
    check_counters(1);
  endtask

  task automatic run_reconfig();
    int held;
    if (!load_set(0, "reconfig_a", 1'b1)) return;
    if (!load_set(1, "reconfig_b", 1'b1)) return;
    configure(0);

    // hold the payload so that all eight codewords are still inside during the rewrite
    payload_force_low = 1'b1;
    send_set(0, 8);
    wait_source_idle(20000);
    wait_cycles(300);
    disable_block();
    write_config(1);
    held = 0;
    foreach (pending[i]) if (pending[i].slot == 0) held++;
    note($sformatf("%0d codewords of the first configuration inside during the rewrite", held));
    if (held < 8) fail($sformatf("only %0d codewords inside during the rewrite, expected 8", held));

    // a decoded codeword is offered without waiting for pl_ready
    begin
      longint wait_start;
      wait_start = cycle;
      while (!pl_valid && cycle - wait_start < 20000) @(posedge clk);
      if (!pl_valid) fail("pl_valid stayed low while pl_ready was held low with decoded codewords inside");
    end
    enable_block();
    payload_force_low = 1'b0;
    send_set(1, 8);
    wait_drain(80000);

    // second change while the engines drain freely
    send_set(1, 8);
    wait_source_idle(20000);
    disable_block();
    write_config(0);
    enable_block();
    send_set(0, 8);
    wait_drain(80000);
    check_counters(1);

    // apb reset alone while the engines still decode, then the second
    // configuration written before they have returned their codewords
    payload_force_low = 1'b1;
    send_set(0, 8);
    wait_source_idle(20000);
    forbid_accepts(6, "the apb reset");
    pulse_reset(1'b0, 1'b1);
    write_config(1, 1'b1);
    held = 0;
    foreach (pending[i]) if (pending[i].slot == 0) held++;
    note($sformatf("%0d codewords of the first configuration inside after the apb reset and rewrite", held));
    if (held < 8) fail($sformatf("only %0d codewords inside after the apb reset and rewrite, expected 8", held));
    expect_register(ADDR_CORE_STATUS, 32'h0, 32'h1);
    enable_block();
    payload_force_low = 1'b0;
    send_set(1, 8);
    wait_drain(80000);
    check_counters(1);
  endtask

  task automatic run_apb_errors();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    source_item item;
    if (!load_set(0, "apb_errors", 1'b1)) return;

    // reset values, with a codeword waiting on the stream
    forbid_accepts(0, "reset, before ENABLE was set");
    item = send_codeword(ZERO_SLOT, 0);
    check_config_registers();
    expect_register(ADDR_STATUS, 32'h0, 32'hffff_fff7);
    for (logic [11:0] address = ADDR_CW_IN; address <= ADDR_ITERATIONS; address += 4)
      expect_register(address, 32'h0);
    expect_register(ADDR_CORE_STATUS, 32'h2);

    // unmapped and misaligned addresses
    unmapped = '{12'h028, 12'h02c, 12'h040, 12'h0fc, 12'h200, 12'h204, 12'h400, 12'h7fc, 12'hffc,
                 12'h001, 12'h002, 12'h003, 12'h009, 12'h101, 12'h102, 12'h107, 12'h1ff};
    foreach (unmapped[i]) begin
      expect_refused_read(unmapped[i]);
      write_register(unmapped[i], 32'hffff_ffff);
    end

    // read-only registers
    read_only = '{ADDR_STATUS, ADDR_CW_IN, ADDR_CW_OUT, ADDR_CW_FAILED, ADDR_FRAMING_ERRORS, ADDR_ITERATIONS, ADDR_CORE_STATUS};
    foreach (read_only[i]) write_register(read_only[i], 32'h0000_001f);
    check_config_registers();

    // values out of range
    write_register(ADDR_TABLE + 12'h4, 32'h0000_1230);
    write_register(ADDR_TABLE + 12'h4, 32'h0000_1203);
    write_register(ADDR_TABLE + 12'h4, 32'h0000_1023);
    write_register(ADDR_TABLE + 12'h4, 32'h0000_0123);
    write_register(ADDR_TABLE + 12'h4, 32'hffff_0000);
    write_register(ADDR_THRESHOLD, 32'd0);
    write_register(ADDR_THRESHOLD, 32'd20);
    write_register(ADDR_THRESHOLD, 32'd31);
    write_register(ADDR_CAP, 32'd0);
    write_register(ADDR_CAP, 32'h20);
    write_register(ADDR_THRESHOLD, 32'd1);
    write_register(ADDR_THRESHOLD, 32'd19);
    write_register(ADDR_THRESHOLD, 32'hffff_ffe5);
    write_register(ADDR_CAP, 32'd31);
    write_register(ADDR_CAP, 32'd1);
    check_config_registers();

    // enable before the table is complete (COEF[31] missing, then refused)
    for (int i = 0; i < 63; i++)
      write_register(ADDR_TABLE + 12'(4*i), case_config[i] | ((i % 2 == 1) ? 32'hffff_0000 : 32'hc0c0_c0c0));
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_TABLE + 12'h0fc, case_config[63] & 32'h0000_fff0);
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_0013);
    write_register(ADDR_TABLE + 12'h0fc, case_config[63]);
    write_register(ADDR_THRESHOLD, case_config[64]);
    write_register(ADDR_CAP, case_config[65]);
    expect_register(ADDR_STATUS, 32'h2, 32'h0000_0013);
    check_config_registers();
    write_register(ADDR_CTRL, 32'hffff_fffe);
    enable_block();
    expect_register(ADDR_STATUS, 32'h3, 32'h0000_0013);

    // writes while enabled
    write_register(ADDR_TABLE, 32'h0102_0304);
    write_register(ADDR_TABLE + 12'h4, 32'h0000_1111);
    write_register(ADDR_TABLE + 12'h0f8, 32'h0505_0505);
    write_register(ADDR_THRESHOLD, 32'd5);
    write_register(ADDR_CAP, 32'd7);
    write_register(ADDR_CTRL, 32'h1);
    check_config_registers();

    // the waiting codeword and two real ones decode with the accepted table
    send_set(0, 2);
    wait_drain(10000);
    check_counters(1);

    // writes racing the loader after a short enable
    disable_block();
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h0);
    begin
      logic [31:0] read_data;
      bit refused;
      int waits;
      apb_transfer(1'b1, ADDR_THRESHOLD, 32'd9, read_data, refused, waits);
      if (!refused) mirror_write(ADDR_THRESHOLD, 32'd9);
      if (refused) note("THRESHOLD write right after a short enable was refused");
      else note("THRESHOLD write right after a short enable was accepted");
    end
    disable_block();
    check_config_registers();
    write_register(ADDR_THRESHOLD, case_config[64]);
    enable_block();

    // core register reads with the core in reset
    fork
      pulse_reset(1'b1, 1'b0, 300.0);
      begin
        wait_cycles(40);
        expect_register(ADDR_STATUS, 32'h10, 32'h10);
        expect_refused_read(ADDR_CW_IN);
        expect_refused_read(ADDR_CORE_STATUS);
        write_register(ADDR_CW_OUT, 32'h0);
      end
    join
    wait_cycles(60);
    expect_register(ADDR_STATUS, 32'h0, 32'h10);
    expect_register(ADDR_CW_IN, 32'h0);

    // an access held in its access phase through an apb reset
    wait_cycles(20);
    fork
      pulse_reset(1'b0, 1'b1, 100.0);
      begin
        logic [31:0] read_data;
        bit refused;
        int waits;
        #35.0;
        apb_transfer(1'b1, ADDR_CAP, 32'd11, read_data, refused, waits);
        if (!refused) mirror_write(ADDR_CAP, 32'd11);
        note($sformatf("CAP write held through an apb reset ended after %0d wait states with pslverr %b", waits, refused));
      end
    join
    forbid_accepts(0, "the apb reset");
    check_config_registers();
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_0013);

    // enable before the table is complete (SHIFT[0] missing)
    for (int i = 1; i < 64; i++) write_register(ADDR_TABLE + 12'(4*i), case_config[i]);
    write_register(ADDR_THRESHOLD, case_config[64]);
    write_register(ADDR_CAP, case_config[65]);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_TABLE, case_config[0]);
    enable_block();
    send_set(0, 2);
    wait_drain(10000);
    check_counters(1);
  endtask

  task automatic run_resets();
    int kinds [$];
    int codeword;
    logic [31:0] data;
    bit error;
    if (!load_set(0, "resets", 1'b1)) return;
    configure(0);
    payload_stall_percent = 15;

    // each reset in mid-traffic, then an access in the first cycle after it
    send_set(0, 60);
    kinds = '{0, 1, 2, 0, 1, 2, 3};
    foreach (kinds[i]) begin
      wait_cycles(600 + random_below(0, 900));
      #(random_phase_ns());
      if (kinds[i] != 0) forbid_accepts(6, "the apb reset");

      // the pins bypass both synchronizers while test_mode is high. it is
      // lowered only once the synchronizers are full again, so that the
      // domain resets do not pulse
      if (kinds[i] == 3) test_mode = 1'b1;
      pulse_reset(kinds[i] != 1, kinds[i] != 0);
      if (kinds[i] == 3) begin
        fork
          begin
            #50.0;
            test_mode = 1'b0;
          end
        join_none
      end

      case (kinds[i])
        0: note("core reset in mid-traffic");
        1: note("apb reset in mid-traffic");
        2: note("core and apb reset in mid-traffic");
        default: note("core and apb reset in mid-traffic with test_mode high");
      endcase
      if (kinds[i] == 0) begin
        read_register(ADDR_CW_IN, data, error, 1'b1);
        if (!error && data > count_in) fail($sformatf("CW_IN read right after a core reset: 0x%08h", data));
      end else begin
        write_config(0, 1'b1);
        enable_block();
      end
    end
    wait_drain(60 * 2500);

    // core reset in each cycle of a core register read
    send_set(0, 400);
    for (int step = 0; step < 90; step++) begin
      int low;
      int high;
      int resets_before;
      longint wait_start;
      logic [31:0] read_data;
      bit refused;
      wait_start = cycle;
      while (count_in == 0 && cycle - wait_start < 3000) @(posedge clk);
      if (count_in == 0) fail("no codeword accepted after a core reset");
      @(posedge apb_clk);
      low = count_in;
      resets_before = core_resets;
      fork
        begin
          int waits;
          apb_transfer(1'b0, ADDR_CW_IN, 32'h0, read_data, refused, waits);
          high = (core_resets == resets_before) ? count_in : count_in_at_assert;
        end
        begin
          #(real'(step) * clk_period_ns + random_phase_ns());
          pulse_reset(1'b1, 1'b0);
          if (!apb_busy) begin
            logic [31:0] after;
            bit after_refused;
            read_register((step % 2 == 1) ? ADDR_STATUS : ADDR_CW_IN, after, after_refused, 1'b1);
            if (step % 2 == 0 && !after_refused && after > count_in)
              fail($sformatf("CW_IN read in the first cycle after a core reset returned 0x%08h", after));
            if (step % 2 == 1 && (after_refused || after[1:0] != 2'b11))
              fail($sformatf("STATUS read in the first cycle after a core reset: 0x%08h, pslverr %b", after, after_refused));
          end
        end
      join
      if (refused) begin
        if (read_data != 0) fail($sformatf("refused CW_IN read returned 0x%08h", read_data));
      end else if (read_data < low || read_data > high) begin
        fail($sformatf("CW_IN read that met a core reset %0d cycles in returned %0d, expected pslverr or %0d to %0d",
                       step, read_data, low, high));
      end
    end
    send_queue.delete();
    wait_drain(30000);

    // apb reset in each cycle of a table copy
    payload_stall_percent = 0;
    codeword = find_codeword(0, 7'h03, 7'h7f);
    if (codeword < 0) codeword = 0;
    for (int step = 0; step < 60; step++) begin
      realtime enable_time;
      int loaded_edges;
      disable_block();
      write_config(0);
      if (!source_active && send_queue.size() == 0) void'(send_codeword(0, codeword));
      forbid_accepts(0, "ENABLE was cleared");
      write_register(ADDR_CTRL, 32'h1);
      allow_accepts();
      enable_time = $realtime;
      #(real'(step) * clk_period_ns + random_phase_ns());
      forbid_accepts(6, "the apb reset during the table copy");
      pulse_reset(1'b0, 1'b1);
      if (step % 2 == 0) begin
        expect_register(ADDR_STATUS, 32'h0, 32'h13, 1'b1);
      end else begin
        write_register(ADDR_TABLE, case_config[0], 1'b1);
      end
      read_register(ADDR_CORE_STATUS, data, error);
      if (error || data[0]) fail($sformatf("CORE_STATUS after an apb reset %0d cycles into the table copy: 0x%08h, pslverr %b", step, data, error));
      wait_returned(4000);
    end
    configure(0);
    wait_drain(4000);
    check_config_registers();
    check_counters(1);
  endtask

  // late_stop: busy time of an engine whose codeword converges in the last
  // rows of an iteration (Interface, Throughput; Specification, Decision
  // memory and convergence). Layout of set late_stop/late, written by
  // late_stop() in model/gen_cases.py; set late_stop/full holds one codeword
  // that runs its one iteration (cap 1) without converging.
  localparam int LATE_FLIPS = 0;          // 16 codewords, one flip in iteration 1, lane 7, row late_flip_row(n)
  localparam int LATE_CASE2 = 16;         // last flip in iteration 6, row 255
  localparam int LATE_CLEAN = 17;         // eight codewords converged at load
  localparam int LATE_STREAM = 25;        // to the end of the set: last flip in iteration 6, rows 251 to 255
  localparam int LATE_STREAM_SENDS = 24;
  localparam int ITERATION_CYCLES = 256;  // 2,048 / LANES at LANES = 8

  // soft-read beats as taken, and sr_ready from the first beat of one item
  // to the last beat of another
  longint last_beat_cycle_of_item [int];
  int watch_first_item = -1;
  int watch_last_item = -1;
  bit watch_open = 1'b0;
  int watch_ready_low = 0;
  int watch_valid_low = 0;
  longint watch_first_low = -1;

  always @(posedge clk) begin
    if (sr_valid && sr_ready && sr_row == 0 && sr_item_id == watch_first_item) watch_open = 1'b1;
    if (watch_open) begin
      if (!sr_ready) begin
        if (watch_ready_low == 0) watch_first_low = cycle;
        watch_ready_low++;
      end
      if (!sr_valid) watch_valid_low++;
    end
    if (sr_valid && sr_ready && sr_last) begin
      last_beat_cycle_of_item[sr_item_id] = cycle;
      if (sr_item_id == watch_last_item) watch_open = 1'b0;
    end
  end

  function automatic void watch_items(int first_id, int last_id);
    watch_first_item = first_id;
    watch_last_item = last_id;
    watch_open = 1'b0;
    watch_ready_low = 0;
    watch_valid_low = 0;
    watch_first_low = -1;
  endfunction

  // rows 0 to 7, then 248 to 255
  function automatic int late_flip_row(int n);
    return (n < 8) ? n : 240 + n;
  endfunction

  // the one beat in which the payload differs from the hard decisions, or -1
  // when none or more than one does; lanes gets the differing lanes
  function automatic int changed_beat(int slot, int index, output logic [7:0] lanes);
    logic [31:0] hard;
    logic [31:0] decided;
    int found;
    found = -1;
    lanes = '0;
    for (int r = 0; r < BEATS; r++) begin
      hard = hard_decision(case_reads[(slot*MAX_CODEWORDS + index)*BEATS + r][95:0]);
      decided = case_payload[(slot*MAX_CODEWORDS + index)*BEATS + r];
      if (hard != decided) begin
        if (found >= 0) return -1;
        found = r;
        for (int k = 0; k < 8; k++) lanes[k] = hard[4*k +: 4] != decided[4*k +: 4];
      end
    end
    return found;
  endfunction

  // one codeword alone in an idle block: cycles from its first beat accepted
  // to its last payload beat transferred, and the engine it went to
  task automatic send_alone(int slot, int index, output longint cycles, output int engine);
    source_item item;
    engine = count_in % 8;
    item = send_codeword(slot, index);
    wait_drain(8000);
    cycles = -1;
    if (accept_cycle_of_item.exists(item.id) && return_last_cycle_of_item.exists(item.id))
      cycles = return_last_cycle_of_item[item.id] - accept_cycle_of_item[item.id];
    else
      fail($sformatf("%s[%0d] was not both accepted and returned", slot_set[slot], index));
  endtask

  // the same, to the first payload beat, sent with a 257th beat when framing
  // is set so that it is returned undecoded
  task automatic send_alone_first(int slot, int index, bit framing, output longint cycles, output int engine);
    source_item item;
    engine = count_in % 8;
    item = framing ? send_long(slot, index, 1) : send_codeword(slot, index);
    wait_drain(8000);
    cycles = -1;
    if (latency_of_item.exists(item.id))
      cycles = latency_of_item[item.id];
    else
      fail($sformatf("%s[%0d] was not returned", slot_set[slot], index));
  endtask

  function automatic string_queue test_list(string names);
    string_queue list;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    return list;
  endfunction

  task automatic run_late_stop();
    longint full_cycles [8];
    longint clean_cycles [8];
    longint full_worst;
    longint flip_worst;
    longint cycles;
    longint gap;
    longint case2_cycles;
    longint interval;
    longint accept_worst;
    longint return_worst;
    int over;
    int engine;
    int row;
    int stream_count;
    int first_id;
    int last_id;
    logic [7:0] lanes;

    if (!load_set(0, "late_stop/late", 1'b1)) return;
    if (!load_set(1, "late_stop/full", 1'b1)) return;

    // the cases are what the run needs
    if (config_cap(1) != 1 || case_expected_status(1, 0) != 7'h02)
      fail($sformatf("late_stop/full: cap %0d, status 0x%02h; the run needs a cap of 1 and a codeword that stops there unconverged (0x02)",
                     config_cap(1), case_expected_status(1, 0)));
    if (config_cap(0) <= 6)
      fail($sformatf("late_stop/late: cap %0d; the run needs more than 6, or the cap ends the sixth iteration and hides a late stop", config_cap(0)));
    if (slot_max_iterations[0] > 6)
      fail($sformatf("late_stop/late has a codeword of %0d iterations, the run needs 6 or fewer", slot_max_iterations[0]));
    stream_count = slot_count[0] - LATE_STREAM;
    if (stream_count < 8) begin
      fail($sformatf("late_stop/late has %0d codewords, the run needs at least %0d", slot_count[0], LATE_STREAM + 8));
      return;
    end
    for (int n = 0; n < 16; n++) begin
      row = changed_beat(0, LATE_FLIPS + n, lanes);
      if (case_expected_status(0, LATE_FLIPS + n) != 7'h03 || row != late_flip_row(n) || lanes != 8'h80)
        fail($sformatf("late_stop/late[%0d]: status 0x%02h, changed beat %0d, lanes 0x%02h; expected 0x03 and symbol %0d alone changed",
                       LATE_FLIPS + n, case_expected_status(0, LATE_FLIPS + n), row, lanes, 8*late_flip_row(n) + 7));
    end
    if (case_expected_status(0, LATE_CASE2) != 7'h0d)
      fail($sformatf("late_stop/late[%0d]: status 0x%02h, expected 0x0d", LATE_CASE2, case_expected_status(0, LATE_CASE2)));
    for (int n = 0; n < 8; n++)
      if (case_expected_status(0, LATE_CLEAN + n) != 7'h01)
        fail($sformatf("late_stop/late[%0d]: status 0x%02h, expected 0x01 (converged at load)", LATE_CLEAN + n,
                       case_expected_status(0, LATE_CLEAN + n)));
    for (int n = 0; n < stream_count; n++)
      if (case_expected_status(0, LATE_STREAM + n) != 7'h0d)
        fail($sformatf("late_stop/late[%0d]: status 0x%02h, expected 0x0d", LATE_STREAM + n, case_expected_status(0, LATE_STREAM + n)));

    // a codeword that runs one full iteration, once on each engine. The
    // block is disabled first, since a test before may have enabled it
    disable_block();
    configure(1);
    full_worst = -1;
    for (int e = 0; e < 8; e++) full_cycles[e] = -1;
    for (int n = 0; n < 8; n++) begin
      send_alone(1, 0, cycles, engine);
      full_cycles[engine] = cycles;
      if (cycles > full_worst) full_worst = cycles;
      note($sformatf("full iteration (cap 1), engine %0d: %0d cycles from the first beat accepted to the last payload beat",
                     engine, cycles));
    end

    // one flip in iteration 1 at rows 0 to 7 and 248 to 255, converged
    // there, at the cap of 20
    disable_block();
    configure(0);
    flip_worst = -1;
    for (int n = 0; n < 16; n++) begin
      send_alone(0, LATE_FLIPS + n, cycles, engine);
      if (n >= 8 && cycles > flip_worst) flip_worst = cycles;
      note($sformatf("one flip in iteration 1, row %0d, engine %0d: %0d cycles (full iteration on that engine: %0d)",
                     late_flip_row(n), engine, cycles, full_cycles[engine]));
      if (cycles < 0 || full_cycles[engine] < 0 || cycles > full_cycles[engine])
        fail($sformatf("the codeword whose one flip is in iteration 1, row %0d took %0d cycles, %0d more than one that runs the whole iteration (%0d)",
                       late_flip_row(n), cycles, cycles - full_cycles[engine], full_cycles[engine]));
    end

    // last flip in iteration 6 at row 255, then eight codewords converged at
    // load, back to back; the ninth goes to engine 0 again
    expect_engine_zero("late_stop/late");
    first_id = next_item_id;
    last_id = next_item_id + 8;
    watch_items(first_id, last_id);
    void'(send_codeword(0, LATE_CASE2));
    for (int n = 0; n < 8; n++) void'(send_codeword(0, LATE_CLEAN + n));
    wait_drain(20000);
    gap = -1;
    if (last_beat_cycle_of_item.exists(first_id) && last_beat_cycle_of_item.exists(last_id))
      gap = last_beat_cycle_of_item[last_id] - last_beat_cycle_of_item[first_id];
    case2_cycles = -1;
    if (accept_cycle_of_item.exists(first_id) && return_last_cycle_of_item.exists(first_id))
      case2_cycles = return_last_cycle_of_item[first_id] - accept_cycle_of_item[first_id];
    note($sformatf("last flip in iteration 6, row 255, then eight converged at load: the ninth codeword's last beat taken %0d cycles after the first's (limit %0d), sr_ready low for %0d cycles in between%s",
                   gap, 8 * BEATS, watch_ready_low, watch_ready_low > 0 ? $sformatf(" (first at cycle %0d)", watch_first_low) : ""));
    note($sformatf("the six-iteration codeword alone on engine 0: %0d cycles from the first beat accepted to the last payload beat (full iteration plus five: %0d)",
                   case2_cycles, full_cycles[0] + 5 * ITERATION_CYCLES));
    if (watch_valid_low > 0) fail($sformatf("bench fault: sr_valid low for %0d cycles inside the nine codewords", watch_valid_low));
    if (gap < 0 || gap > 8 * BEATS)
      fail($sformatf("the ninth codeword's last beat was taken %0d cycles after the first codeword's last beat, the limit is %0d", gap, 8 * BEATS));
    if (watch_ready_low > 0)
      fail($sformatf("sr_ready low for %0d cycles between the first beat of the six-iteration codeword and the last beat of the ninth codeword", watch_ready_low));
    if (case2_cycles < 0 || full_cycles[0] < 0 || case2_cycles > full_cycles[0] + 5 * ITERATION_CYCLES)
      fail($sformatf("the codeword whose last flip is in iteration 6, row 255 took %0d cycles, more than the full iteration and five more (%0d)",
                     case2_cycles, full_cycles[0] + 5 * ITERATION_CYCLES));

    // a stream in which every codeword's last flip is in iteration 6, rows 251 to 255
    accept_first_cycles.delete();
    return_first_cycles.delete();
    first_id = next_item_id;
    last_id = next_item_id + LATE_STREAM_SENDS - 1;
    watch_items(first_id, last_id);
    for (int n = 0; n < LATE_STREAM_SENDS; n++) void'(send_codeword(0, LATE_STREAM + n % stream_count));
    wait_drain(LATE_STREAM_SENDS * 300 + 8000);
    accept_worst = -1;
    over = 0;
    for (int i = 1; i < accept_first_cycles.size(); i++) begin
      interval = accept_first_cycles[i] - accept_first_cycles[i - 1];
      if (interval > accept_worst) accept_worst = interval;
      if (interval > BEATS) over++;
    end
    return_worst = -1;
    for (int i = 1; i < return_first_cycles.size(); i++) begin
      interval = return_first_cycles[i] - return_first_cycles[i - 1];
      if (interval > return_worst) return_worst = interval;
    end
    note($sformatf("stream of %0d codewords, each with its last flip in iteration 6, rows 251 to 255: accepted first beats %0d cycles apart at most (%0d of %0d intervals over %0d), %0.2f on average; sr_ready low for %0d cycles%s; returned first beats %0d cycles apart at most",
                   LATE_STREAM_SENDS, accept_worst, over, accept_first_cycles.size() - 1, BEATS,
                   mean_interval(accept_first_cycles, 0), watch_ready_low,
                   watch_ready_low > 0 ? $sformatf(" (first at cycle %0d)", watch_first_low) : "", return_worst));
    if (accept_first_cycles.size() != LATE_STREAM_SENDS)
      fail($sformatf("%0d first beats of the stream accepted, expected %0d", accept_first_cycles.size(), LATE_STREAM_SENDS));
    if (watch_valid_low > 0) fail($sformatf("bench fault: sr_valid low for %0d cycles inside the stream", watch_valid_low));
    if (over > 0)
      fail($sformatf("%0d codewords of the stream were accepted more than %0d cycles after the one before, the worst %0d", over, BEATS, accept_worst));
    if (watch_ready_low > 0)
      fail($sformatf("sr_ready low for %0d cycles inside the stream of codewords with six iterations", watch_ready_low));

    // each codeword converged at load alone, then the same rows returned
    // undecoded, on the same engine
    for (int e = 0; e < 8; e++) clean_cycles[e] = -1;
    for (int n = 0; n < 8; n++) begin
      send_alone_first(0, LATE_CLEAN + n, 1'b0, cycles, engine);
      clean_cycles[engine] = cycles;
    end
    for (int n = 0; n < 8; n++) begin
      send_alone_first(0, LATE_CLEAN + n, 1'b1, cycles, engine);
      note($sformatf("late_stop/late[%0d] on engine %0d: first payload beat %0d cycles after the first beat accepted when converged at load, %0d when undecoded",
                     LATE_CLEAN + n, engine, clean_cycles[engine], cycles));
      if (clean_cycles[engine] > cycles && cycles >= 0)
        fail($sformatf("late_stop/late[%0d], converged at load, reached its first payload beat on engine %0d after %0d cycles, later than undecoded (%0d)",
                       LATE_CLEAN + n, engine, clean_cycles[engine], cycles));
    end

    note($sformatf("late_stop figures (cycles): full iteration %0d, single flips at rows 248 to 255 worst %0d, ninth codeword's last beat %0d after the first's, six-iteration codeword %0d, stream interval worst %0d",
                   full_worst, flip_worst, gap, case2_cycles, accept_worst));
    check_counters(1);
  endtask

  // watchdog
  longint watchdog_cycles = 400000;

  initial begin
    wait (monitors_on);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles || cycle - last_progress_cycle > 60000) begin
        fail($sformatf("watchdog: %0d cycles, last stream transfer at cycle %0d", cycle, last_progress_cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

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
      begin
        #(real'(random_below(3, 10000)) / 1000.0);
        forever begin
          apb_clk = 1'b1;
          #5.0;
          apb_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9e37_79b9 * (32'(seed) + 1) + 32'h85eb_ca6b * (i + 1);
      if (random_state[i] == 0) random_state[i] = 1;
    end
    mirror_reset();
    note($sformatf("clk period %0.3f ns", clk_period_ns));
    run_clocks();
    initial_reset();

    // a comma-separated list runs its tests one after the other, because the
    // sign-off tool takes at most twelve runs
    tests = test_list(test_name);
    foreach (tests[i]) begin
      case (tests[i])
        "workload": run_workload();
        "mean_six": run_mean_six();
        "stalls": run_stalls();
        "resets": run_resets();
        "cap": run_cap();
        "framing": run_framing();
        "reconfig": run_reconfig();
        "apb_errors": run_apb_errors();
        "forward": run_forward();
        "list_zero": run_list_zero();
        "gap": run_gap();
        "order": if (load_set(0, "order", 1'b1)) run_simple(1);
        "late_stop": run_late_stop();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    wait_drain(20000);
    foreach (pending[i])
      if (!pending[i].at_risk) fail($sformatf("%s was never returned", describe(pending[i])));
    note($sformatf("%0d codewords checked, %0d lost to core resets (%0d core, %0d apb resets), %0d errors",
                   codewords_checked, codewords_lost, core_resets, apb_resets, error_count));
    if (error_count == 0 && codewords_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
