module ldpc_status_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  output logic         acknowledge,
  input  logic [191:0] registers,
  output logic [191:0] hold
);

  logic capture;

  assign capture = rst_n && request && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (request != acknowledge) begin
      acknowledge <= request;
    end
  end

  // no reset, so a read that meets a core reset still sees the values
  // captured before it
  logic hold_clk;

  ldpc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= registers;
  end

endmodule
