module ldpc_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         list_valid,
  output logic         list_ready,
  input  logic [255:0] list_row,
  input  logic         list_last,
  input  logic         list_framing,

  input  logic [7:0]   engine_busy,

  output logic [7:0]   bus_load,
  output logic [255:0] bus_row,
  output logic         bus_last,
  output logic         bus_framing,

  output logic         codeword_dispatched,
  output logic         engines_idle
);

  logic [2:0] next_engine;
  logic [2:0] current_engine;
  logic [7:0] pending;
  logic [7:0] available;
  logic       start;
  logic       take;
  logic [2:0] target;
  logic       dispatching;

  // an engine that was given a codeword counts as taken until its busy
  // has come back through the return registers
  assign available = ~engine_busy & ~pending;

  assign start = list_valid && !dispatching && available[next_engine];
  assign take = (list_valid && dispatching) || start;
  assign list_ready = take;
  assign target = dispatching ? current_engine : next_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_engine <= 3'd0;
      current_engine <= 3'd0;
      dispatching <= 1'b0;
      pending <= 8'd0;
      codeword_dispatched <= 1'b0;
    end else begin
      if (start) begin
        current_engine <= next_engine;
        next_engine <= next_engine + 3'd1;
      end
      if (take) begin
        dispatching <= !list_last;
      end
      pending <= (pending | (8'(start) << next_engine)) & ~engine_busy;
      codeword_dispatched <= start;
    end
  end

  // centre register of the broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_load <= 8'd0;
      bus_last <= 1'b0;
      bus_framing <= 1'b0;
    end else begin
      bus_load <= 8'(take) << target;
      bus_last <= take && list_last;
      bus_framing <= take && list_framing;
    end
  end

  logic row_clk;

  ldpc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    bus_row <= list_row;
  end

  assign engines_idle = !dispatching && pending == 8'd0 && engine_busy == 8'd0;

endmodule
