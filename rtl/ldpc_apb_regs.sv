module ldpc_apb_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  output logic          enable,
  output logic [1279:0] table_entries,
  output logic [4:0]    threshold,
  output logic [4:0]    cap,

  input  logic          loader_busy,
  input  logic          core_idle,
  input  logic          core_in_reset,

  output logic          status_request,
  input  logic          status_acknowledge,
  input  logic [191:0]  status_hold
);

  localparam logic [4:0] THRESHOLD_RESET = 5'd8;
  localparam logic [4:0] CAP_RESET = 5'd20;

  // address decode
  logic       word_aligned;
  logic       select_ctrl;
  logic       select_status;
  logic       select_threshold;
  logic       select_cap;
  logic       select_core;
  logic       select_table;
  logic       select_shift;
  logic [4:0] column;
  logic [2:0] core_index;

  assign word_aligned = paddr[1:0] == 2'b00;
  assign select_ctrl = paddr == 12'h000;
  assign select_status = paddr == 12'h004;
  assign select_threshold = paddr == 12'h008;
  assign select_cap = paddr == 12'h00C;
  assign select_core = word_aligned && paddr >= 12'h010 && paddr <= 12'h024;
  assign select_table = word_aligned && paddr[11:8] == 4'h1;
  assign select_shift = !paddr[2];
  assign column = paddr[7:3];
  assign core_index = 3'(paddr[5:2] - 4'd4);

  // access checks
  logic [31:0] shift_written;
  logic [31:0] coef_written;
  logic        table_complete;
  logic        config_locked;
  logic        mapped;
  logic        coefficient_zero;
  logic        refuse;

  assign table_complete = &(shift_written & coef_written);
  assign config_locked = enable || loader_busy;
  assign mapped = select_ctrl || select_status || select_threshold || select_cap || select_core || select_table;
  assign coefficient_zero = pwdata[3:0] == 4'd0 || pwdata[7:4] == 4'd0 || pwdata[11:8] == 4'd0 || pwdata[15:12] == 4'd0;

  always_comb begin
    refuse = !mapped;
    if (pwrite) begin
      if (select_status || select_core) begin
        refuse = 1'b1;
      end
      if ((select_table || select_threshold || select_cap) && config_locked) begin
        refuse = 1'b1;
      end
      if (select_table && !select_shift && coefficient_zero) begin
        refuse = 1'b1;
      end
      if (select_threshold && (pwdata[4:0] == 5'd0 || pwdata[4:0] > 5'd19)) begin
        refuse = 1'b1;
      end
      if (select_cap && pwdata[4:0] == 5'd0) begin
        refuse = 1'b1;
      end
      if (select_ctrl && pwdata[0] && !table_complete) begin
        refuse = 1'b1;
      end
    end else if (select_core && core_in_reset) begin
      refuse = 1'b1;
    end
  end

  // Each access is decided in its first cycle with psel (the setup phase, or
  // the first cycle out of reset). A write takes effect there, and the
  // response is registered for the access phase.
  logic core_wait;
  logic decide;
  logic write_accepted;

  assign decide = psel && !pready && !core_wait;
  assign write_accepted = decide && pwrite && !refuse;

  logic [31:0] read_value;
  logic [31:0] table_read;
  logic [39:0] table_word;

  assign table_word = table_entries[40*column +: 40];

  always_comb begin
    if (select_shift) begin
      table_read = {2'b00, table_word[23:18], 2'b00, table_word[17:12], 2'b00, table_word[11:6], 2'b00, table_word[5:0]};
    end else begin
      table_read = {16'd0, table_word[39:24]};
    end

    read_value = 32'd0;
    if (select_ctrl) begin
      read_value = {31'd0, enable};
    end
    if (select_status) begin
      read_value = {27'd0, core_in_reset, core_idle, loader_busy, table_complete, enable};
    end
    if (select_threshold) begin
      read_value = {27'd0, threshold};
    end
    if (select_cap) begin
      read_value = {27'd0, cap};
    end
    if (select_table) begin
      read_value = table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      core_wait <= 1'b0;
      status_request <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (core_wait) begin
      if (core_in_reset) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        core_wait <= 1'b0;
        status_request <= 1'b0;
      end else if (status_request && status_acknowledge) begin
        pready <= 1'b1;
        prdata <= status_hold[32*core_index +: 32];
        core_wait <= 1'b0;
        status_request <= 1'b0;
      end else if (!status_request && !status_acknowledge) begin
        status_request <= 1'b1;
      end
    end else if (decide) begin
      if (refuse) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (select_core) begin
        core_wait <= 1'b1;
      end else begin
        pready <= 1'b1;
        prdata <= pwrite ? 32'd0 : read_value;
      end
    end
  end

  // control and limits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= THRESHOLD_RESET;
      cap <= CAP_RESET;
      shift_written <= 32'd0;
      coef_written <= 32'd0;
    end else if (write_accepted) begin
      if (select_ctrl) begin
        enable <= pwdata[0];
      end
      if (select_threshold) begin
        threshold <= pwdata[4:0];
      end
      if (select_cap) begin
        cap <= pwdata[4:0];
      end
      if (select_table && select_shift) begin
        shift_written[column] <= 1'b1;
      end
      if (select_table && !select_shift) begin
        coef_written[column] <= 1'b1;
      end
    end
  end

  // code table master copy, one clock gate a register
  logic [23:0] shift_data;
  logic [15:0] coefficient_data;
  logic        table_write;

  assign table_write = write_accepted && select_table;
  assign shift_data = {pwdata[29:24], pwdata[21:16], pwdata[13:8], pwdata[5:0]} & {24{rst_n}};
  assign coefficient_data = pwdata[15:0] & {16{rst_n}};

  for (genvar b = 0; b < 32; b++) begin : gen_entry
    logic        shift_clk;
    logic        coefficient_clk;
    logic [23:0] shift;
    logic [15:0] coefficient;

    ldpc_clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (!rst_n || (table_write && select_shift && column == 5'(b))),
      .test_enable (scan_en),
      .gated_clk   (shift_clk)
    );

    ldpc_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (!rst_n || (table_write && !select_shift && column == 5'(b))),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    // reset is folded into the shared write data, so the entry flops carry
    // no logic of their own
    always_ff @(posedge shift_clk) begin
      shift <= shift_data;
    end

    always_ff @(posedge coefficient_clk) begin
      coefficient <= coefficient_data;
    end

    assign table_entries[40*b +: 40] = {coefficient, shift};
  end

endmodule
