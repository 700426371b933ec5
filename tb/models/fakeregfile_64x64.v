module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input      [63:0] wdata_in
);

  reg [63:0] mem [0:63];

  // a read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // every bit of a word must be written before the word is read, checked
  // from the first 32 write clock edges without a write, as in fakeram_256x64
  reg [63:0] written [0:63];
  reg [5:0]  quiet_edges = 6'd0;
  reg        armed = 1'b0;
  integer    word;

  always @(posedge wclk) begin
    if (!armed) begin
      if (wen_in === 1'b0) begin
        quiet_edges <= quiet_edges + 6'd1;
        if (quiet_edges == 6'd31) begin
          armed <= 1'b1;
          for (word = 0; word < 64; word = word + 1) begin
            written[word] <= 64'd0;
          end
        end
      end else begin
        quiet_edges <= 6'd0;
      end
    end else if (wen_in === 1'b1) begin
      written[waddr_in] <= written[waddr_in] | wmask_in;
    end
  end

  always @(posedge rclk) begin
    if (armed && ren_in === 1'b1 && (&written[raddr_in]) === 1'b0) begin
      $error("fakeregfile_64x64 %m: read of word %0d, which has not been written in full", raddr_in);
    end
  end

endmodule
