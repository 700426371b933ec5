module ldpc_list_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic [95:0]  soft_row,
  input  logic         soft_last,
  input  logic         soft_framing,

  output logic         list_valid,
  input  logic         list_ready,
  output logic [255:0] list_row,
  output logic         list_last,
  output logic         list_framing,

  output logic         busy
);

  logic [2:0] stage_valid;
  logic [2:0] stage_ready;
  logic [2:0] stage_load;
  logic [1:0] cost_tag;
  logic [1:0] pick_tag;
  logic [1:0] list_tag;

  // elastic stages: cost, pick, list
  assign stage_ready[2] = !stage_valid[2] || list_ready;
  assign stage_ready[1] = !stage_valid[1] || stage_ready[2];
  assign stage_ready[0] = !stage_valid[0] || stage_ready[1];
  assign soft_ready = stage_ready[0];

  assign stage_load[0] = soft_valid && stage_ready[0];
  assign stage_load[1] = stage_valid[0] && stage_ready[1];
  assign stage_load[2] = stage_valid[1] && stage_ready[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      if (stage_ready[0]) begin
        stage_valid[0] <= soft_valid;
      end
      if (stage_ready[1]) begin
        stage_valid[1] <= stage_valid[0];
      end
      if (stage_ready[2]) begin
        stage_valid[2] <= stage_valid[1];
      end
    end
  end

  // one clock gate a stage, shared by the eight symbols
  logic [2:0] stage_clk;

  for (genvar i = 0; i < 3; i++) begin : gen_stage_gate
    ldpc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    cost_tag <= {soft_framing, soft_last};
  end

  always_ff @(posedge stage_clk[1]) begin
    pick_tag <= cost_tag;
  end

  always_ff @(posedge stage_clk[2]) begin
    list_tag <= pick_tag;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_symbol
    ldpc_list_symbol u_symbol (
      .cost_clk    (stage_clk[0]),
      .pick_clk    (stage_clk[1]),
      .list_clk    (stage_clk[2]),
      .soft_read   (soft_row[12*k +: 12]),
      .list        (list_row[32*k +: 32])
    );
  end

  assign list_valid = stage_valid[2];
  assign {list_framing, list_last} = list_tag;
  assign busy = |stage_valid;

endmodule
