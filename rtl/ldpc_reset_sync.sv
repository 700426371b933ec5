module ldpc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic in_reset,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;
  logic released;
  logic hold_1;

  // the only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign released = test_mode ? reset_pin_n : stage_2;

  // taken before the plain registers, so the peer domain hears of a reset
  // before the registers of this domain clear
  assign in_reset = !released;

  always_ff @(posedge clk) begin
    hold_1 <= released;
    rst_n <= hold_1;
  end

endmodule
