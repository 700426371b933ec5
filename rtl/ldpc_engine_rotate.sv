module ldpc_engine_rotate (
  input  logic [63:0][3:0] syndrome,
  input  logic [5:0]       base,
  output logic [7:0][3:0]  lane
);

  // lane l reads check (base + l) mod 64, so each stage keeps only the
  // entries that a later stage can still select
  logic [38:0][3:0] by_32;
  logic [22:0][3:0] by_16;
  logic [14:0][3:0] by_8;
  logic [10:0][3:0] by_4;
  logic [8:0][3:0]  by_2;

  for (genvar i = 0; i < 39; i++) begin : g_by_32
    assign by_32[i] = base[5] ? syndrome[(i + 32) % 64] : syndrome[i];
  end

  for (genvar i = 0; i < 23; i++) begin : g_by_16
    assign by_16[i] = base[4] ? by_32[i + 16] : by_32[i];
  end

  for (genvar i = 0; i < 15; i++) begin : g_by_8
    assign by_8[i] = base[3] ? by_16[i + 8] : by_16[i];
  end

  for (genvar i = 0; i < 11; i++) begin : g_by_4
    assign by_4[i] = base[2] ? by_8[i + 4] : by_8[i];
  end

  for (genvar i = 0; i < 9; i++) begin : g_by_2
    assign by_2[i] = base[1] ? by_4[i + 2] : by_4[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_by_1
    assign lane[i] = base[0] ? by_2[i + 1] : by_2[i];
  end

endmodule
