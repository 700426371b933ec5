// synthesis view of the clock gate wrapper, read in place of rtl/ldpc_clock_gate.sv
module ldpc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule
