module ldpc_engine_score (
  input  logic [3:0]      zero,
  input  logic [2:0][3:0] match,
  input  logic [2:0][4:0] cost_delta,
  input  logic [4:0]      threshold,
  output logic [1:0]      best,
  output logic [5:0]      gain,
  output logic            qualified
);

  logic [2:0]        satisfied_before;
  logic [2:0][2:0]   satisfied_after;
  logic signed [6:0] gain_wide [3];
  logic [2:0][5:0]   gain_each;
  logic [2:0]        qualified_each;
  logic              pick_1;
  logic              pick_2;

  assign satisfied_before = 3'(zero[0]) + 3'(zero[1]) + 3'(zero[2]) + 3'(zero[3]);

  // gains and threshold
  for (genvar k = 0; k < 3; k++) begin : g_gain
    logic signed [6:0] change;
    logic signed [6:0] cost;

    assign satisfied_after[k] = 3'(match[k][0]) + 3'(match[k][1]) + 3'(match[k][2]) + 3'(match[k][3]);
    assign change = signed'({4'd0, satisfied_after[k]}) - signed'({4'd0, satisfied_before});
    assign cost = signed'({{2{cost_delta[k][4]}}, cost_delta[k]});
    assign gain_wide[k] = (change <<< 2) - cost;
    assign gain_each[k] = gain_wide[k][5:0];
    assign qualified_each[k] = gain_wide[k] >= signed'({2'd0, threshold});
  end

  // best of three, ties to the lower index
  assign pick_1 = (signed'(gain_each[1]) > signed'(gain_each[0])) && !(signed'(gain_each[2]) > signed'(gain_each[1]));
  assign pick_2 = (signed'(gain_each[2]) > signed'(gain_each[0])) && (signed'(gain_each[2]) > signed'(gain_each[1]));

  always_comb begin
    if (pick_2) begin
      best = 2'd2;
    end else if (pick_1) begin
      best = 2'd1;
    end else begin
      best = 2'd0;
    end
    gain = gain_each[best];
    qualified = qualified_each[best];
  end

endmodule
