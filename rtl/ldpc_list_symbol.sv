module ldpc_list_symbol (
  input  logic        cost_clk,
  input  logic        pick_clk,
  input  logic        list_clk,
  input  logic [11:0] soft_read,
  output logic [31:0] list
);

  localparam logic [2:0] NOT_LISTED = 3'd4;

  function automatic logic [15:0] lower_or(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = |(bits & ((16'd1 << i) - 16'd1));
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // cost of every symbol against the hard decision
  logic [3:0]  hard;
  logic [1:0]  magnitude [4];
  logic [2:0]  low_flip_cost [4];
  logic [2:0]  high_flip_cost [4];
  logic [2:0]  low_cost [4];
  logic [2:0]  high_cost [4];
  logic [3:0]  symbol_cost [16];
  logic [15:0][2:0] cost_code;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hard[b] = soft_read[3*b+2];
      magnitude[b] = soft_read[3*b +: 2];
    end

    for (int f = 0; f < 4; f++) begin
      low_flip_cost[f] = (f[0] ? {1'b0, magnitude[0]} : 3'd0) + (f[1] ? {1'b0, magnitude[1]} : 3'd0);
      high_flip_cost[f] = (f[0] ? {1'b0, magnitude[2]} : 3'd0) + (f[1] ? {1'b0, magnitude[3]} : 3'd0);
    end

    for (int y = 0; y < 4; y++) begin
      low_cost[y] = low_flip_cost[2'(y) ^ hard[1:0]];
      high_cost[y] = high_flip_cost[2'(y) ^ hard[3:2]];
    end

    // costs above 3 never reach the list, because the four single-bit
    // flips all cost 3 or less
    for (int v = 0; v < 16; v++) begin
      symbol_cost[v] = {1'b0, low_cost[v % 4]} + {1'b0, high_cost[v / 4]};
      if (4'(v) == hard || symbol_cost[v] > 4'd3) begin
        cost_code[v] = NOT_LISTED;
      end else begin
        cost_code[v] = symbol_cost[v][2:0];
      end
    end
  end

  logic [15:0][2:0] cost_code_q;
  logic [3:0] hard_cost_q;

  always_ff @(posedge cost_clk) begin
    cost_code_q <= cost_code;
    hard_cost_q <= hard;
  end

  // first three symbols of each cost, lowest symbol first
  logic [3:0][1:0]      pick_count;
  logic [3:0][2:0][3:0] pick_symbol;

  for (genvar c = 0; c < 4; c++) begin : gen_bucket
    logic [15:0] bucket;
    logic [15:0] below_0;
    logic [15:0] below_1;
    logic [15:0] below_2;
    logic [15:0] remaining_1;
    logic [15:0] remaining_2;

    always_comb begin
      for (int v = 0; v < 16; v++) begin
        bucket[v] = cost_code_q[v] == 3'(c);
      end
    end

    assign below_0 = lower_or(bucket);
    assign remaining_1 = bucket & below_0;
    assign below_1 = lower_or(remaining_1);
    assign remaining_2 = remaining_1 & below_1;
    assign below_2 = lower_or(remaining_2);

    assign pick_symbol[c][0] = encode(bucket & ~below_0);
    assign pick_symbol[c][1] = encode(remaining_1 & ~below_1);
    assign pick_symbol[c][2] = encode(remaining_2 & ~below_2);

    assign pick_count[c] = |remaining_2 ? 2'd3 : |remaining_1 ? 2'd2 : |bucket ? 2'd1 : 2'd0;
  end

  logic [7:0]  pick_count_q;
  logic [47:0] pick_symbol_q;
  logic [3:0] hard_pick_q;

  always_ff @(posedge pick_clk) begin
    pick_count_q <= pick_count;
    pick_symbol_q <= pick_symbol;
    hard_pick_q <= hard_cost_q;
  end

  // merge the cost buckets into list entries 1 to 3
  logic [1:0] offset [4];
  logic [2:0] offset_sum [4];
  logic [7:0] entry [4];

  always_comb begin
    offset[0] = 2'd0;
    for (int c = 0; c < 3; c++) begin
      offset_sum[c] = {1'b0, offset[c]} + {1'b0, pick_count_q[2*c +: 2]};
      offset[c+1] = offset_sum[c] > 3'd3 ? 2'd3 : offset_sum[c][1:0];
    end
    offset_sum[3] = {1'b0, offset[3]} + {1'b0, pick_count_q[7:6]};

    entry[0] = {4'd0, hard_pick_q};
    for (int slot = 0; slot < 3; slot++) begin
      entry[slot+1] = 8'd0;
      for (int c = 0; c < 4; c++) begin
        if (3'(slot) >= {1'b0, offset[c]} && 3'(slot) < offset_sum[c]) begin
          entry[slot+1] = {2'b00, 2'(c), pick_symbol_q[12*c + 4*(slot - 32'(offset[c])) +: 4]};
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    list <= {entry[3], entry[2], entry[1], entry[0]};
  end

endmodule
