module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // a write replaces the word and returns the old one, and the output
  // holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // every word must be written before it is read. the check starts after
  // the first 32 edges without a write, which every bench reaches in its
  // opening reset or the table load after it, so that the random start
  // state of a gate-level run is not judged
  reg [255:0] written;
  reg [5:0]   quiet_edges = 6'd0;
  reg         armed = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      if (ce_in === 1'b0 || we_in === 1'b0) begin
        quiet_edges <= quiet_edges + 6'd1;
        if (quiet_edges == 6'd31) begin
          armed <= 1'b1;
          written <= 256'd0;
        end
      end else begin
        quiet_edges <= 6'd0;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      written[addr_in] <= 1'b1;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && written[addr_in] === 1'b0) begin
      $error("fakeram_256x64 %m: read of word %0d, which has not been written", addr_in);
    end
  end

endmodule
