module ldpc_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_load,
  input  logic [255:0] bus_row,
  input  logic         bus_last,
  input  logic         bus_framing,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_column,
  input  logic [39:0]  cfg_entry,
  input  logic [4:0]   cfg_threshold,
  input  logic [4:0]   cfg_cap,
  input  logic         out_credit,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [6:0]   out_status,
  output logic         busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_ITERATE,
    PHASE_UNLOAD
  } phase_t;

  // only the eight-lane memory map is implemented. any other LANES value
  // instantiates a module that does not exist, because verilator reports an
  // elaboration $error only as a warning
  if (LANES != 8) begin : g_lanes_check
    ldpc_engine_lanes_must_be_8 u_lanes_check ();
  end

  assign scan_out = 2'b00;

  // input registers
  logic         reset_n_q;
  logic         load_q;
  logic [255:0] load_row_q;
  logic         load_last_q;
  logic         load_framing_q;
  logic         cfg_write_q;
  logic [4:0]   cfg_column_q;
  logic [39:0]  cfg_entry_q;
  logic [4:0]   cfg_threshold_q;
  logic [4:0]   cfg_cap_q;
  logic         credit_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      load_q <= 1'b0;
      cfg_write_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      load_q <= bus_load;
      cfg_write_q <= cfg_write;
      credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    load_row_q <= bus_row;
    load_last_q <= bus_last;
    load_framing_q <= bus_framing;
    cfg_column_q <= cfg_column;
    cfg_entry_q <= cfg_entry;
    cfg_threshold_q <= cfg_threshold;
    cfg_cap_q <= cfg_cap;
  end

  // code table, threshold and cap
  logic [4:0]  threshold;
  logic [4:0]  cap;
  logic [4:0]  prefetch_column;
  logic [39:0] table_entry;
  logic [39:0] first_entry;

  ldpc_engine_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (cfg_write_q),
    .column      (cfg_column_q),
    .entry       (cfg_entry_q),
    .read_column (prefetch_column),
    .read_entry  (table_entry),
    .first_entry (first_entry)
  );

  always_ff @(posedge clk) begin
    if (cfg_write_q) begin
      threshold <= cfg_threshold_q;
      cap <= cfg_cap_q;
    end
  end

  // control state
  phase_t      phase;
  logic        read_q;
  logic        iterate_a;
  logic        unload_a;
  logic [7:0]  row_a;
  logic [4:0]  iteration_a;
  logic [39:0] entry_a;
  logic [39:0] prefetch_entry;
  logic [8:0]  unload_count;
  logic [6:0]  credits;
  logic        settled;
  logic        speculating;
  logic        zero_q;
  logic        framing_flag;
  logic [4:0]  last_flip_iteration;
  logic [6:0]  status_hold;

  phase_t      phase_next;
  logic        read_next;
  logic        iterate_next;
  logic [7:0]  row_next;
  logic [4:0]  iteration_next;
  logic [39:0] entry_next;
  logic        unload_start;
  logic        unload_resume;
  logic        speculate;
  logic        squash;
  logic        unload_active;
  logic [8:0]  unload_issued;
  logic        unload_issue;
  logic [8:0]  unload_count_next;
  logic [6:0]  credits_next;
  logic        stop_seen;
  logic        busy_fall;

  // zero_q shows the last load update from the second iteration cycle on
  assign stop_seen = zero_q && settled;

  // Convergence by the last load row or by a flip in the last five rows of
  // an iteration is seen only after rows 0 to 4 have been read again. Those
  // reads are therefore also issued as unload reads, while credits allow, and
  // their beats wait in the output delay line. Convergence seen by the time
  // row 4 is in stage A keeps them, and the unload goes on from there. Else
  // they are squashed, their credits are given back and the iteration goes
  // on. A flip of row 0 or later is seen only after that point, and it makes
  // the unload start again from row 0.

  // next bank access
  always_comb begin
    phase_next = phase;
    read_next = 1'b0;
    iterate_next = 1'b0;
    row_next = row_a;
    iteration_next = iteration_a;
    unload_start = 1'b0;
    unload_resume = 1'b0;
    speculate = 1'b0;
    squash = 1'b0;

    case (phase)
      PHASE_IDLE, PHASE_LOAD: begin
        if (load_q) begin
          phase_next = PHASE_LOAD;
          row_next = row_a + 8'd1;
          if (load_last_q) begin
            if (load_framing_q) begin
              unload_start = 1'b1;
            end else begin
              phase_next = PHASE_ITERATE;
              read_next = 1'b1;
              iterate_next = 1'b1;
              row_next = 8'd0;
              iteration_next = 5'd1;
              speculate = 1'b1;
            end
          end
        end else if (phase == PHASE_IDLE) begin
          row_next = 8'd0;
        end
      end

      PHASE_ITERATE: begin
        if (stop_seen && speculating) begin
          unload_resume = 1'b1;
        end else if (stop_seen || (row_a == 8'd255 && iteration_a == cap)) begin
          unload_start = 1'b1;
        end else begin
          read_next = 1'b1;
          iterate_next = 1'b1;
          row_next = row_a + 8'd1;
          if (row_a == 8'd255) begin
            iteration_next = iteration_a + 5'd1;
            speculate = 1'b1;
          end else if (speculating && row_a != 8'd4) begin
            speculate = 1'b1;
          end else if (speculating) begin
            squash = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase

    // unload reads against credits. A speculative read is an unload read
    // only while every row before it was one
    unload_active = unload_start || unload_resume || phase == PHASE_UNLOAD;
    unload_issued = (unload_start || (speculate && !speculating)) ? 9'd0 : unload_count;
    if (speculate) begin
      unload_issue = unload_issued == {1'b0, row_next} && credits != 7'd0;
    end else begin
      unload_issue = unload_active && !unload_issued[8] && credits != 7'd0;
    end
    unload_count_next = squash ? 9'd0 : unload_issued + 9'(unload_issue);
    credits_next = credits + 7'(credit_q) - 7'(unload_issue) + (squash ? 7'(unload_count) : 7'd0);

    if (unload_active && unload_count_next[8]) begin
      phase_next = PHASE_IDLE;
    end else if (unload_active) begin
      phase_next = PHASE_UNLOAD;
    end

    if (unload_issue) begin
      read_next = 1'b1;
      row_next = unload_issued[7:0];
    end

    // busy falls once the reads still to come are at most five and
    // covered by credits, so the next first row follows the last read
    busy_fall = unload_active && unload_issued >= 9'd251 && (9'd256 - unload_count_next) <= 9'(credits_next);
  end

  // code table entry of the row in stage A
  assign prefetch_column = row_a[7:3] + 5'd1;

  always_comb begin
    if (row_next == 8'd0) begin
      entry_next = first_entry;
    end else if (row_next[2:0] == 3'd0 && row_next != row_a) begin
      entry_next = prefetch_entry;
    end else begin
      entry_next = entry_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      phase <= PHASE_IDLE;
      read_q <= 1'b0;
      iterate_a <= 1'b0;
      unload_a <= 1'b0;
      unload_count <= 9'd0;
      credits <= 7'd0;
      settled <= 1'b0;
      speculating <= 1'b0;
      busy <= 1'b0;
    end else begin
      phase <= phase_next;
      read_q <= read_next;
      iterate_a <= iterate_next;
      unload_a <= unload_issue;
      unload_count <= unload_count_next;
      credits <= credits_next;
      settled <= phase == PHASE_ITERATE;
      speculating <= speculate;
      busy <= load_q || (busy && !busy_fall);
    end
  end

  always_ff @(posedge clk) begin
    row_a <= row_next;
    iteration_a <= iteration_next;
    entry_a <= entry_next;
    prefetch_entry <= table_entry;
  end

  // first check of the row in each block row
  logic [3:0][5:0] base_a;

  for (genvar j = 0; j < 4; j++) begin : g_base_a
    assign base_a[j] = {row_a[2:0], 3'b000} + entry_a[6 * j +: 6];
  end

  // candidate banks and decision memory
  logic [3:0][63:0] candidate_data;
  logic [63:0]      decision_data;
  logic             decision_write;
  logic [5:0]       decision_write_address;
  logic [63:0]      decision_write_mask;
  logic [63:0]      decision_write_data;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    ldpc_cand_ram u_bank (
      .clk        (clk),
      .enable     (load_q || read_q),
      .write      (load_q),
      .address    (row_a),
      .write_data (load_row_q[64 * k +: 64]),
      .read_data  (candidate_data[k])
    );
  end

  ldpc_dec_rf u_decision (
    .clk           (clk),
    .read_enable   (read_q),
    .read_address  (row_a[7:2]),
    .read_data     (decision_data),
    .write_enable  (decision_write),
    .write_address (decision_write_address),
    .write_mask    (decision_write_mask),
    .write_data    (decision_write_data)
  );

  // load products h * c0
  logic [7:0][3:0][3:0] load_product;

  for (genvar l = 0; l < 8; l++) begin : g_load_lane
    for (genvar j = 0; j < 4; j++) begin : g_load_row
      ldpc_gf16_mul u_mul (
        .a       (entry_a[24 + 4 * j +: 4]),
        .b       (load_row_q[32 * l +: 4]),
        .product (load_product[l][j])
      );
    end
  end

  // stage M
  logic            valid_m;
  logic            unload_m;
  logic [7:0]      row_m;
  logic [4:0]      iteration_m;
  logic [3:0][5:0] base_m;
  logic [3:0][3:0] coefficient_m;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_m <= 1'b0;
      unload_m <= 1'b0;
    end else begin
      valid_m <= read_q && iterate_a;
      unload_m <= read_q && unload_a && !squash;
    end
  end

  always_ff @(posedge clk) begin
    row_m <= row_a;
    iteration_m <= iteration_a;
    base_m <= base_a;
    coefficient_m <= entry_a[39:24];
  end

  logic [7:0][31:0] list_m;
  logic [7:0][1:0]  decision_m;

  for (genvar l = 0; l < 8; l++) begin : g_list
    assign list_m[l] = candidate_data[l / 2][32 * (l % 2) +: 32];
    assign decision_m[l] = decision_data[16 * row_m[1:0] + 2 * l +: 2];
  end

  // syndrome flops
  logic [3:0][63:0][3:0] syndrome;
  logic [3:0][63:0][3:0] syndrome_update;
  logic                  zero_now;

  assign zero_now = syndrome == '0;

  // stage D, S and F registers
  logic                 valid_d;
  logic [7:0]           row_d;
  logic [4:0]           iteration_d;
  logic [3:0][5:0]      base_d;
  logic [7:0][1:0]      current_d;
  logic [7:0][2:0][4:0] cost_delta_d;
  logic [7:0][2:0][3:0][3:0] product_d;
  logic [7:0][3:0][3:0] syndrome_d;
  logic [7:0][3:0]      partner_valid_d;
  logic [7:0][3:0][2:0] partner_lane_d;

  logic                 valid_s;
  logic [7:0]           row_s;
  logic [4:0]           iteration_s;
  logic [3:0][5:0]      base_s;
  logic [7:0][1:0]      current_s;
  logic [7:0][4:0][1:0] best_s;
  logic [7:0][4:0][5:0] score_s;
  logic [7:0][4:0]      variant_s;
  logic [7:0][2:0][3:0][3:0] product_s;
  logic [7:0][3:0][3:0] best_product_s;

  logic                 commit;
  logic [7:0]           winner;
  logic [7:0]           flip_lane;
  logic [3:0][7:0][3:0] chosen_product_by_row;
  logic [3:0][7:0][3:0] best_product_by_row;

  // stage D: rotate the syndromes to the row's checks
  logic [3:0][7:0][3:0] rotated_m;

  for (genvar j = 0; j < 4; j++) begin : g_rotate
    ldpc_engine_rotate u_rotate (
      .syndrome (syndrome[j]),
      .base     (base_m[j]),
      .lane     (rotated_m[j])
    );
  end

  for (genvar l = 0; l < 8; l++) begin : g_stage_d
    logic [3:0][3:0]      symbol;
    logic [3:0][3:0]      cost;
    logic [3:0]           current_symbol;
    logic [3:0]           current_cost;
    logic [2:0][3:0]      delta;
    logic [2:0][4:0]      cost_delta;
    logic [2:0][3:0][3:0] product;
    logic [3:0][3:0]      lane_syndrome;
    logic [3:0]           partner_valid;
    logic [3:0][2:0]      partner_lane;

    for (genvar c = 0; c < 4; c++) begin : g_entry
      assign symbol[c] = list_m[l][8 * c +: 4];
      assign cost[c] = list_m[l][8 * c + 4 +: 4];
    end

    assign current_symbol = symbol[decision_m[l]];
    assign current_cost = cost[decision_m[l]];

    // the three other candidates in index order
    for (genvar k = 0; k < 3; k++) begin : g_alternative
      logic [1:0] index;

      assign index = (2'(k) < decision_m[l]) ? 2'(k) : 2'(k + 1);
      assign delta[k] = symbol[index] ^ current_symbol;
      assign cost_delta[k] = {1'b0, cost[index]} - {1'b0, current_cost};

      for (genvar j = 0; j < 4; j++) begin : g_product
        ldpc_gf16_mul u_mul (
          .a       (coefficient_m[j]),
          .b       (delta[k]),
          .product (product[k][j])
        );
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_check
      logic [5:0]      forward_offset;
      logic [7:0]      forward_select;
      logic [7:0][3:0] forward_term;
      logic [3:0]      forward_product;
      logic            forward_hit;
      logic [5:0]      partner_offset;

      // flip that F decides in this cycle, two rows ahead. the lane is
      // decoded first so that the flip itself passes only an AND-OR
      assign forward_offset = base_m[j] - base_s[j] + 6'(l);

      for (genvar k = 0; k < 8; k++) begin : g_forward_lane
        assign forward_select[k] = forward_offset == 6'(k);
        assign forward_term[k] = forward_select[k] ? chosen_product_by_row[j][k] : 4'd0;
      end

      assign forward_product = forward_term[0] | forward_term[1] | forward_term[2] | forward_term[3] | forward_term[4] | forward_term[5] | forward_term[6] | forward_term[7];
      assign forward_hit = |(forward_select & flip_lane);
      assign lane_syndrome[j] = rotated_m[j][l] ^ (forward_hit ? forward_product : 4'd0);

      // lane of the row ahead that shares this check
      assign partner_offset = base_m[j] - base_d[j] + 6'(l);
      assign partner_valid[j] = partner_offset < 6'd8;
      assign partner_lane[j] = partner_offset[2:0];
    end

    always_ff @(posedge clk) begin
      current_d[l] <= decision_m[l];
      cost_delta_d[l] <= cost_delta;
      product_d[l] <= product;
      syndrome_d[l] <= lane_syndrome;
      partner_valid_d[l] <= partner_valid;
      partner_lane_d[l] <= partner_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= valid_m;
    end
  end

  always_ff @(posedge clk) begin
    row_d <= row_m;
    iteration_d <= iteration_m;
    base_d <= base_m;
  end

  // icarus cannot select by a variable ahead of a constant index, so the
  // row ahead's products are also kept lane-minor
  for (genvar j = 0; j < 4; j++) begin : g_ahead_row
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign best_product_by_row[j][l] = best_product_s[l][j];
    end
  end

  // stage S: score each lane on the syndromes as read and with each
  // partner flip of the row ahead
  for (genvar l = 0; l < 8; l++) begin : g_stage_s
    logic [3:0]           zero_read;
    logic [3:0]           zero_flipped;
    logic [2:0][3:0]      match_read;
    logic [2:0][3:0]      match_flipped;
    logic [4:0][3:0]      zero;
    logic [4:0][2:0][3:0] match;
    logic [4:0][1:0]      best;
    logic [4:0][5:0]      gain;
    logic [4:0]           qualified;
    logic [4:0][5:0]      score;

    // checks as read, and with the partner's flip applied
    for (genvar j = 0; j < 4; j++) begin : g_check
      logic [3:0] partner_product;
      logic [3:0] flipped;

      assign partner_product = best_product_by_row[j][partner_lane_d[l][j]];
      assign flipped = syndrome_d[l][j] ^ partner_product;
      assign zero_read[j] = syndrome_d[l][j] == 4'd0;
      assign zero_flipped[j] = flipped == 4'd0;

      for (genvar k = 0; k < 3; k++) begin : g_alternative
        assign match_read[k][j] = syndrome_d[l][j] == product_d[l][k][j];
        assign match_flipped[k][j] = flipped == product_d[l][k][j];
      end
    end

    assign zero[0] = zero_read;
    assign match[0] = match_read;

    // variant v assumes the flip of the partner in block row v - 1, which
    // also reaches every other block row where the same lane is the partner
    for (genvar v = 1; v < 5; v++) begin : g_variant
      for (genvar j = 0; j < 4; j++) begin : g_check
        logic same_partner;

        assign same_partner = partner_valid_d[l][v - 1] && partner_valid_d[l][j] && partner_lane_d[l][v - 1] == partner_lane_d[l][j];
        assign zero[v][j] = same_partner ? zero_flipped[j] : zero_read[j];

        for (genvar k = 0; k < 3; k++) begin : g_alternative
          assign match[v][k][j] = same_partner ? match_flipped[k][j] : match_read[k][j];
        end
      end
    end

    for (genvar v = 0; v < 5; v++) begin : g_score
      ldpc_engine_score u_score (
        .zero       (zero[v]),
        .match      (match[v]),
        .cost_delta (cost_delta_d[l]),
        .threshold  (threshold),
        .best       (best[v]),
        .gain       (gain[v]),
        .qualified  (qualified[v])
      );
    end

    // a qualified gain lies in 0 to 31, so {qualified, gain[4:0]} ranks
    // the lanes as the signed gain does and puts every unqualified lane last
    for (genvar v = 0; v < 5; v++) begin : g_score_s
      assign score[v] = {qualified[v], gain[v][4:0]};
    end

    always_ff @(posedge clk) begin
      current_s[l] <= current_d[l];
      best_s[l] <= best;
      score_s[l] <= score;
      product_s[l] <= product_d[l];
      best_product_s[l] <= product_d[l][best[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_s <= 1'b0;
    end else begin
      valid_s <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    row_s <= row_d;
    iteration_s <= iteration_d;
    base_s <= base_d;
  end

  // stage F: each lane's variant is already chosen by the flip of the row
  // ahead, then the eight-lane maximum
  logic [7:0][5:0]      chosen_score;
  logic [7:0][1:0]      chosen_index;
  logic [7:0][3:0][3:0] chosen_product;

  for (genvar l = 0; l < 8; l++) begin : g_stage_f
    logic [4:0][5:0] score_term;
    logic [4:0][1:0] best_term;
    logic [1:0]      best;

    for (genvar v = 0; v < 5; v++) begin : g_variant
      assign score_term[v] = variant_s[l][v] ? score_s[l][v] : 6'd0;
      assign best_term[v] = variant_s[l][v] ? best_s[l][v] : 2'd0;
    end

    assign chosen_score[l] = score_term[0] | score_term[1] | score_term[2] | score_term[3] | score_term[4];
    assign best = best_term[0] | best_term[1] | best_term[2] | best_term[3] | best_term[4];
    assign chosen_product[l] = product_s[l][best];
    assign chosen_index[l] = (best < current_s[l]) ? best : best + 2'd1;

    for (genvar j = 0; j < 4; j++) begin : g_row
      assign chosen_product_by_row[j][l] = chosen_product[l][j];
    end
  end

  ldpc_engine_pick u_pick (
    .score  (chosen_score),
    .winner (winner)
  );

  // rows behind a flip that cleared every syndrome commit nothing
  assign commit = valid_s && !zero_now;
  assign flip_lane = commit ? winner : 8'd0;

  // variant of the row in S, from the flip decided now. a partner hit in
  // block row j selects variant j + 1, the lowest block row first. no reset
  // is needed, because commit is low while valid_s is held in reset
  for (genvar l = 0; l < 8; l++) begin : g_variant_next
    logic [3:0] hit;

    for (genvar j = 0; j < 4; j++) begin : g_hit
      logic [7:0] partner_select;

      for (genvar k = 0; k < 8; k++) begin : g_lane
        assign partner_select[k] = partner_valid_d[l][j] && partner_lane_d[l][j] == 3'(k);
      end

      assign hit[j] = |(partner_select & flip_lane);
    end

    always_ff @(posedge clk) begin
      variant_s[l][0] <= hit == 4'd0;
      variant_s[l][1] <= hit[0];
      variant_s[l][2] <= hit[1] && !hit[0];
      variant_s[l][3] <= hit[2] && hit[1:0] == 2'd0;
      variant_s[l][4] <= hit[3] && hit[2:0] == 3'd0;
    end
  end

  // syndrome update from the load or from the flip
  for (genvar j = 0; j < 4; j++) begin : g_place
    logic [5:0]      place_base;
    logic [7:0][3:0] place_value;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign place_value[l] = load_q ? load_product[l][j] : chosen_product[l][j];
    end

    assign place_base = load_q ? base_a[j] : base_s[j];

    ldpc_engine_place u_place (
      .base   (place_base),
      .value  (place_value),
      .select (flip_lane | {8{load_q}}),
      .update (syndrome_update[j])
    );
  end

  // syndromes restart from zero with the first row of a codeword
  always_ff @(posedge clk) begin
    if (load_q && phase == PHASE_IDLE) begin
      syndrome <= syndrome_update;
    end else begin
      syndrome <= syndrome ^ syndrome_update;
    end
    zero_q <= zero_now;
  end

  // stage W: decision write, or the clear of a loaded row
  logic [63:0] flip_mask;
  logic [63:0] flip_data;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign flip_mask[16 * i + 2 * l +: 2] = {2{winner[l] && row_s[1:0] == 2'(i)}};
      assign flip_data[16 * i + 2 * l +: 2] = chosen_index[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      decision_write <= 1'b0;
    end else begin
      decision_write <= load_q || flip_lane != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      decision_write_address <= row_a[7:2];
      decision_write_mask <= 64'hffff << (16 * row_a[1:0]);
      decision_write_data <= 64'd0;
    end else begin
      decision_write_address <= row_s[7:2];
      decision_write_mask <= flip_mask;
      decision_write_data <= flip_data;
    end
  end

  // codeword status
  logic       converged;
  logic [4:0] iteration_count;

  always_ff @(posedge clk) begin
    if (load_q && phase == PHASE_IDLE) begin
      last_flip_iteration <= 5'd0;
    end else if (flip_lane != 8'd0) begin
      last_flip_iteration <= iteration_s;
    end
    if (load_q && load_last_q) begin
      framing_flag <= load_framing_q;
    end
  end

  assign converged = !framing_flag && zero_q;

  always_comb begin
    if (converged) begin
      iteration_count = last_flip_iteration;
    end else if (framing_flag) begin
      iteration_count = 5'd0;
    end else begin
      iteration_count = cap;
    end
  end

  // the last flips of a capped codeword commit after unload has started
  always_ff @(posedge clk) begin
    if (phase == PHASE_UNLOAD) begin
      status_hold <= {framing_flag, iteration_count, converged};
    end
  end

  // unload output, three cycles behind stage M so that a speculative beat
  // is squashed before it leaves
  localparam int DELAY = 3;

  logic [31:0]            unload_symbols;
  logic [DELAY-1:0]       beat_valid;
  logic [DELAY-1:0]       beat_first;
  logic [DELAY-1:0]       beat_last;
  logic [DELAY-1:0][31:0] beat_data;

  for (genvar l = 0; l < 8; l++) begin : g_unload
    assign unload_symbols[4 * l +: 4] = list_m[l][8 * decision_m[l] +: 4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[DELAY-2:0], unload_m} & {DELAY{!squash}};
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= {beat_first[DELAY-2:0], row_m == 8'd0};
    beat_last <= {beat_last[DELAY-2:0], row_m == 8'd255};
  end

  always_ff @(posedge clk) begin
    if (unload_m) begin
      beat_data[0] <= unload_symbols;
    end
  end

  for (genvar i = 1; i < DELAY; i++) begin : g_beat
    always_ff @(posedge clk) begin
      if (beat_valid[i - 1]) begin
        beat_data[i] <= beat_data[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_status <= 7'd0;
    end else begin
      out_valid <= beat_valid[DELAY-1] && !squash;
      out_first <= beat_valid[DELAY-1] && beat_first[DELAY-1] && !squash;
      out_last <= beat_valid[DELAY-1] && beat_last[DELAY-1];
      out_status <= (beat_valid[DELAY-1] && beat_last[DELAY-1]) ? status_hold : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid[DELAY-1]) begin
      out_data <= beat_data[DELAY-1];
    end
  end

endmodule
