module ldpc_engine_pick (
  input  logic [7:0][5:0] score,
  output logic [7:0]      winner
);

  // lane l beats lane k on a higher score, or an equal score when l < k
  logic [7:0][7:0] beats;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    for (genvar k = 0; k < 8; k++) begin : g_other
      if (k == l) begin : g_self
        assign beats[l][k] = 1'b1;
      end else if (l < k) begin : g_lower
        assign beats[l][k] = score[l] >= score[k];
      end else begin : g_higher
        assign beats[l][k] = score[l] > score[k];
      end
    end

    assign winner[l] = score[l][5] && &beats[l];
  end

endmodule
