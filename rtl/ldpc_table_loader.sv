module ldpc_table_loader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          enable,
  input  logic          apb_in_reset,
  input  logic          core_quiet,

  input  logic [1279:0] table_entries,
  input  logic [4:0]    threshold,
  input  logic [4:0]    cap,

  output logic          cfg_write,
  output logic [4:0]    cfg_column,
  output logic [39:0]   cfg_entry,
  output logic [4:0]    cfg_threshold,
  output logic [4:0]    cfg_cap,

  output logic          busy,
  output logic          table_loaded
);

  logic       copying;
  logic       waiting;
  logic [4:0] column;
  logic [3:0] wait_count;
  logic       allowed;

  assign allowed = enable && !apb_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      waiting <= 1'b0;
      column <= 5'd0;
      wait_count <= 4'd0;
      table_loaded <= 1'b0;
      cfg_write <= 1'b0;
    end else if (!allowed) begin
      copying <= 1'b0;
      waiting <= 1'b0;
      column <= 5'd0;
      wait_count <= 4'd0;
      table_loaded <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= copying;
      if (!table_loaded && !copying && !waiting && core_quiet) begin
        copying <= 1'b1;
        column <= 5'd0;
      end
      if (copying) begin
        column <= column + 5'd1;
        if (column == 5'd31) begin
          copying <= 1'b0;
          waiting <= 1'b1;
          wait_count <= 4'd0;
        end
      end
      if (waiting) begin
        wait_count <= wait_count + 4'd1;
        if (wait_count == 4'd15) begin
          waiting <= 1'b0;
          table_loaded <= 1'b1;
        end
      end
    end
  end

  // the master copy is read through a mux that is forced to zero until the
  // synchronized enable is seen, the APB side refuses writes while it is set
  logic entry_clk;

  ldpc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (copying),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    cfg_column <= column;
    cfg_entry <= table_entries[40*column +: 40] & {40{enable}};
    cfg_threshold <= threshold & {5{enable}};
    cfg_cap <= cap & {5{enable}};
  end

  assign busy = copying || waiting;

endmodule
