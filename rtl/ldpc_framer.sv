module ldpc_framer #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sr_valid,
  output logic        sr_ready,
  input  logic [95:0] sr_data,
  input  logic        sr_last,

  input  logic        accept_codeword,
  output logic        codeword_started,
  output logic        busy,
  output logic        accepting,

  output logic        row_valid,
  input  logic        row_ready,
  output logic [95:0] row_soft,
  output logic        row_last,
  output logic        row_framing
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [7:0] beat;
  logic       dropping;
  logic       filling;
  logic       room;

  logic       take;
  logic       inject;
  logic       inject_fill;
  logic       at_boundary;
  logic       final_beat;

  logic [7:0] beat_next;
  logic       dropping_next;
  logic       filling_next;
  logic       first_next;
  logic       last_next;
  logic       framing_next;

  // Codeword framing runs on the pin handshake so that sr_ready can close at
  // a boundary. Missing rows are injected as all-zero soft reads through the
  // port register, so everything behind it sees 256 rows a codeword.
  assign take = sr_valid & sr_ready;
  assign inject_fill = filling & room;
  assign inject = (take & !dropping) | inject_fill;
  assign at_boundary = beat == 8'd0 && !dropping && !filling;
  assign final_beat = beat == 8'd255;

  always_comb begin
    beat_next = beat;
    dropping_next = dropping;
    filling_next = filling;
    first_next = at_boundary;
    last_next = 1'b0;
    framing_next = 1'b0;

    if (dropping) begin
      if (take && sr_last) begin
        dropping_next = 1'b0;
      end
    end else if (inject) begin
      beat_next = beat + 8'd1;
      if (final_beat) begin
        last_next = 1'b1;
        framing_next = filling || !sr_last;
        dropping_next = !filling && !sr_last;
        filling_next = 1'b0;
      end else if (take && sr_last) begin
        filling_next = 1'b1;
      end
    end
  end

  // port register
  logic        port_valid;
  logic        port_zero;
  logic        port_first;
  logic        port_last;
  logic        port_framing;
  logic [95:0] port_data;

  logic port_clk;

  ldpc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= sr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 8'd0;
      dropping <= 1'b0;
      filling <= 1'b0;
      port_valid <= 1'b0;
      port_zero <= 1'b0;
      port_first <= 1'b0;
      port_last <= 1'b0;
      port_framing <= 1'b0;
    end else begin
      beat <= beat_next;
      dropping <= dropping_next;
      filling <= filling_next;
      port_valid <= inject;
      port_zero <= inject_fill;
      port_first <= first_next;
      port_last <= last_next;
      port_framing <= framing_next;
    end
  end

  assign codeword_started = port_valid & port_first;

  // row buffer
  logic [97:0]              buffer [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic [POINTER_WIDTH+1:0] reserved_next;
  logic                     pop;

  assign pop = row_valid & row_ready;
  assign count_next = count + (POINTER_WIDTH+1)'(port_valid) - (POINTER_WIDTH+1)'(pop);
  assign reserved_next = {1'b0, count_next} + (POINTER_WIDTH+2)'(inject);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    ldpc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [97:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {port_framing, port_last, port_zero ? 96'd0 : port_data};
    end

    assign buffer[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  assign row_valid = count != '0;
  assign {row_framing, row_last, row_soft} = buffer[read_pointer];

  // a beat granted now is written two edges later, so the grant looks at
  // the count after this cycle plus the beat on its way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      sr_ready <= 1'b0;
    end else begin
      room <= reserved_next < (POINTER_WIDTH+2)'(DEPTH);
      if (filling_next) begin
        sr_ready <= 1'b0;
      end else if (dropping_next) begin
        sr_ready <= 1'b1;
      end else if (beat_next == 8'd0) begin
        sr_ready <= reserved_next < (POINTER_WIDTH+2)'(DEPTH) && accept_codeword;
      end else begin
        sr_ready <= reserved_next < (POINTER_WIDTH+2)'(DEPTH);
      end
    end
  end

  assign accepting = sr_ready && at_boundary;
  assign busy = filling || (beat != 8'd0 && !dropping) || port_valid || row_valid;

endmodule
