module ldpc_engine_place (
  input  logic [5:0]       base,
  input  logic [7:0][3:0]  value,
  output logic [63:0][3:0] update
);

  logic [2:0]      offset;
  logic [2:0]      group;
  logic [2:0]      group_after;
  logic [7:0][3:0] rotated;

  assign offset = base[2:0];
  assign group = base[5:3];
  assign group_after = base[5:3] + 3'd1;

  // lane values in check order within a group of eight
  for (genvar p = 0; p < 8; p++) begin : g_rotated
    assign rotated[p] = value[3'(p) - offset];
  end

  // lanes that wrap past the group boundary land in the next group
  for (genvar c = 0; c < 64; c++) begin : g_check
    logic hit;

    assign hit = (3'(c % 8) >= offset) ? (3'(c / 8) == group) : (3'(c / 8) == group_after);
    assign update[c] = hit ? rotated[c % 8] : 4'd0;
  end

endmodule
