module ldpc_engine_place (
  input  logic [5:0]       base,
  input  logic [7:0][3:0]  value,
  input  logic [7:0]       select,
  output logic [63:0][3:0] update
);

  logic [2:0]      offset;
  logic [2:0]      group;
  logic [2:0]      group_after;
  logic [7:0][3:0] rotated;
  logic [7:0]      rotated_select;

  assign offset = base[2:0];
  assign group = base[5:3];
  assign group_after = base[5:3] + 3'd1;

  // lane values and lane selects in check order within a group of eight.
  // select arrives last, so it passes only one-hot AND-OR terms
  for (genvar p = 0; p < 8; p++) begin : g_rotated
    logic [7:0] lane_here;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign lane_here[l] = offset == 3'((p - l + 8) % 8);
    end

    assign rotated[p] = value[3'(p) - offset];
    assign rotated_select[p] = |(select & lane_here);
  end

  // lanes that wrap past the group boundary land in the next group
  for (genvar c = 0; c < 64; c++) begin : g_check
    logic       hit;
    logic [3:0] placed;

    assign hit = (3'(c % 8) >= offset) ? (3'(c / 8) == group) : (3'(c / 8) == group_after);
    assign placed = hit ? rotated[c % 8] : 4'd0;
    assign update[c] = rotated_select[c % 8] ? placed : 4'd0;
  end

endmodule
