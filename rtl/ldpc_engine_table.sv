module ldpc_engine_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  column,
  input  logic [39:0] entry,
  input  logic [4:0]  read_column,
  output logic [39:0] read_entry,
  output logic [39:0] first_entry
);

  logic [31:0][39:0] entries;

  for (genvar b = 0; b < 32; b++) begin : g_entry
    logic        gated_clk;
    logic [39:0] stored;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && column == 5'(b)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= entry;
    end

    assign entries[b] = stored;
  end

  assign read_entry = entries[read_column];
  assign first_entry = entries[0];

endmodule
