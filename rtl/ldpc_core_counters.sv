module ldpc_core_counters (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         codeword_started,
  input  logic         payload_valid,
  input  logic         payload_ready,
  input  logic         payload_last,
  input  logic [7:0]   payload_status,

  input  logic         table_loaded,
  input  logic         engines_idle,
  input  logic [7:0]   engine_busy,

  output logic [191:0] registers
);

  logic        started_q;
  logic        returned_q;
  logic [6:0]  status_q;
  logic [31:0] codewords_in;
  logic [31:0] codewords_out;
  logic [31:0] codewords_failed;
  logic [31:0] framing_errors;
  logic [31:0] iterations;
  logic [31:0] core_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      returned_q <= 1'b0;
      status_q <= 7'd0;
      codewords_in <= 32'd0;
      codewords_out <= 32'd0;
      codewords_failed <= 32'd0;
      framing_errors <= 32'd0;
      iterations <= 32'd0;
      core_status <= 32'd0;
    end else begin
      started_q <= codeword_started;
      returned_q <= payload_valid && payload_ready && payload_last;
      status_q <= payload_status[6:0];

      if (started_q) begin
        codewords_in <= codewords_in + 32'd1;
      end
      if (returned_q) begin
        codewords_out <= codewords_out + 32'd1;
        codewords_failed <= codewords_failed + 32'(!status_q[0]);
        framing_errors <= framing_errors + 32'(status_q[6]);
        iterations <= iterations + 32'(status_q[5:1]);
      end

      core_status <= {16'd0, engine_busy, 6'd0, engines_idle, table_loaded};
    end
  end

  assign registers = {core_status, iterations, framing_errors, codewords_failed, codewords_out, codewords_in};

endmodule
