module ldpc_bus_tap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   load_in,
  input  logic [255:0] row_in,
  input  logic         last_in,
  input  logic         framing_in,
  input  logic         cfg_write_in,
  input  logic [4:0]   cfg_column_in,
  input  logic [39:0]  cfg_entry_in,
  input  logic [4:0]   cfg_threshold_in,
  input  logic [4:0]   cfg_cap_in,
  input  logic [1:0]   credit_in,

  output logic [1:0]   load,
  output logic [255:0] row,
  output logic         last,
  output logic         framing,
  output logic         cfg_write,
  output logic [4:0]   cfg_column,
  output logic [39:0]  cfg_entry,
  output logic [4:0]   cfg_threshold,
  output logic [4:0]   cfg_cap,
  output logic [1:0]   credit,
  output logic         engine_rst_n
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 2'b00;
      last <= 1'b0;
      framing <= 1'b0;
      cfg_write <= 1'b0;
      credit <= 2'b00;
    end else begin
      load <= load_in;
      last <= last_in;
      framing <= framing_in;
      cfg_write <= cfg_write_in;
      credit <= credit_in;
    end
  end

  // the centre registers hold between transfers, so the wide fields are
  // copied every cycle without an enable
  always_ff @(posedge clk) begin
    row <= row_in;
    cfg_column <= cfg_column_in;
    cfg_entry <= cfg_entry_in;
    cfg_threshold <= cfg_threshold_in;
    cfg_cap <= cfg_cap_in;
    engine_rst_n <= rst_n;
  end

endmodule
