module ldpc_collector #(
  parameter int DEPTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        codeword_dispatched,
  output logic [7:0]  credit,

  input  logic [1:0]  return_valid,
  input  logic [63:0] return_data,
  input  logic [1:0]  return_first,
  input  logic [1:0]  return_last,
  input  logic [13:0] return_status,

  output logic        pl_valid,
  input  logic        pl_ready,
  output logic [31:0] pl_data,
  output logic        pl_last,
  output logic [7:0]  pl_status,

  output logic        idle
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Even and odd engines return on separate paths into their own buffers.
  // Codewords alternate between the two, so the next engine can be given
  // credits before the current one has drained, and an engine that finishes
  // early fills its own buffer instead of meeting the current one.
  logic [1:0]       not_empty;
  logic [1:0]       pop;
  logic [40:0]      head [2];
  logic             head_parity;
  logic             advance;

  for (genvar p = 0; p < 2; p++) begin : gen_buffer
    ldpc_return_buffer #(
      .DEPTH (DEPTH),
      .WIDTH (41)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (return_valid[p]),
      .push_data ({return_first[p], return_status[7*p +: 7], return_last[p], return_data[32*p +: 32]}),
      .pop       (pop[p]),
      .not_empty (not_empty[p]),
      .head      (head[p])
    );
  end

  // credits in dispatch order, 256 a codeword
  logic [2:0]             credit_engine;
  logic [7:0]             credits_given;
  logic [3:0]             codewords_owed;
  logic [COUNT_WIDTH-1:0] reserved [2];
  logic                   issue;
  logic                   codeword_credited;

  // An unloading engine needs five credits in hand when five reads remain,
  // or its busy falls late. A buffer must cover the twelve credits in flight
  // between this register and its own input plus those five, 17 entries with
  // the present engine. The last one is slack for engine latency.
  assign issue = codewords_owed != 4'd0 && reserved[credit_engine[0]] < COUNT_WIDTH'(DEPTH);
  assign codeword_credited = issue && credits_given == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_engine <= 3'd0;
      credits_given <= 8'd0;
      codewords_owed <= 4'd0;
      reserved[0] <= '0;
      reserved[1] <= '0;
      credit <= 8'd0;
    end else begin
      credit <= 8'(issue) << credit_engine;
      for (int p = 0; p < 2; p++) begin
        reserved[p] <= reserved[p] + COUNT_WIDTH'(issue && credit_engine[0] == 1'(p)) - COUNT_WIDTH'(pop[p]);
      end
      if (issue) begin
        credits_given <= credits_given + 8'd1;
      end
      if (codeword_credited) begin
        credit_engine <= credit_engine + 3'd1;
      end
      codewords_owed <= codewords_owed + 4'(codeword_dispatched) - 4'(codeword_credited);
    end
  end

  // payload port registers
  assign advance = !pl_valid || pl_ready;
  assign pop[0] = advance && not_empty[0] && !head_parity;
  assign pop[1] = advance && not_empty[1] && head_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
      head_parity <= 1'b0;
    end else if (advance) begin
      pl_valid <= |pop;
      if (|pop && head[head_parity][32]) begin
        head_parity <= !head_parity;
      end
    end
  end

  logic payload_clk;

  ldpc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (|pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // pl_last and pl_status are cleared so that no control output is unknown
  // after reset, pl_data is left as it is
  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      pl_status <= 8'd0;
      pl_last <= 1'b0;
    end else begin
      pl_status <= head[head_parity][40:33];
      pl_last <= head[head_parity][32];
    end
    pl_data <= head[head_parity][31:0];
  end

  assign idle = codewords_owed == 4'd0 && reserved[0] == '0 && reserved[1] == '0 && !pl_valid;

endmodule
