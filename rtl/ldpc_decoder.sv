module ldpc_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sr_valid,
  output logic        sr_ready,
  input  logic [95:0] sr_data,
  input  logic        sr_last,

  output logic        pl_valid,
  input  logic        pl_ready,
  output logic [31:0] pl_data,
  output logic        pl_last,
  output logic [7:0]  pl_status,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // resets
  logic core_rst_n;
  logic core_in_reset;
  logic apb_reset_n;
  logic apb_in_reset;

  ldpc_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .in_reset    (core_in_reset),
    .rst_n       (core_rst_n)
  );

  ldpc_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_pin_n (apb_rst_n),
    .test_mode   (test_mode),
    .in_reset    (apb_in_reset),
    .rst_n       (apb_reset_n)
  );

  // crossings into the core
  logic enable;
  logic enable_core;
  logic apb_in_reset_core;
  logic status_request;
  logic status_request_core;

  ldpc_sync u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_core)
  );

  ldpc_sync u_apb_in_reset_sync (
    .clk (clk),
    .d   (apb_in_reset),
    .q   (apb_in_reset_core)
  );

  ldpc_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_core)
  );

  // crossings into the APB domain
  logic loader_busy;
  logic loader_busy_now;
  logic loader_busy_apb;
  logic core_idle;
  logic core_idle_now;
  logic core_idle_apb;
  logic core_in_reset_apb;
  logic status_acknowledge;
  logic status_acknowledge_apb;

  ldpc_sync u_loader_busy_sync (
    .clk (apb_clk),
    .d   (loader_busy),
    .q   (loader_busy_apb)
  );

  ldpc_sync u_core_idle_sync (
    .clk (apb_clk),
    .d   (core_idle),
    .q   (core_idle_apb)
  );

  ldpc_sync u_core_in_reset_sync (
    .clk (apb_clk),
    .d   (core_in_reset),
    .q   (core_in_reset_apb)
  );

  ldpc_sync u_status_acknowledge_sync (
    .clk (apb_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_apb)
  );

  // registers
  logic [1279:0] table_entries;
  logic [4:0]    threshold;
  logic [4:0]    cap;
  logic [191:0]  status_hold;

  ldpc_apb_regs u_apb_regs (
    .clk                (apb_clk),
    .rst_n              (apb_reset_n),
    .scan_en            (scan_en),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .enable             (enable),
    .table_entries      (table_entries),
    .threshold          (threshold),
    .cap                (cap),
    .loader_busy        (loader_busy_apb),
    .core_idle          (core_idle_apb),
    .core_in_reset      (core_in_reset_apb),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge_apb),
    .status_hold        (status_hold)
  );

  // table loader
  logic        table_loaded;
  logic        core_quiet;
  logic        loader_cfg_write;
  logic [4:0]  loader_cfg_column;
  logic [39:0] loader_cfg_entry;
  logic [4:0]  loader_cfg_threshold;
  logic [4:0]  loader_cfg_cap;

  ldpc_table_loader u_table_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable_core),
    .apb_in_reset  (apb_in_reset_core),
    .core_quiet    (core_quiet),
    .table_entries (table_entries),
    .threshold     (threshold),
    .cap           (cap),
    .cfg_write     (loader_cfg_write),
    .cfg_column    (loader_cfg_column),
    .cfg_entry     (loader_cfg_entry),
    .cfg_threshold (loader_cfg_threshold),
    .cfg_cap       (loader_cfg_cap),
    .busy          (loader_busy_now),
    .table_loaded  (table_loaded)
  );

  // soft-read port and list generator
  logic        accept_codeword;
  logic        codeword_started;
  logic        framer_busy;
  logic        framer_accepting;
  logic        soft_valid;
  logic        soft_ready;
  logic [95:0] soft_row;
  logic        soft_last;
  logic        soft_framing;

  assign accept_codeword = table_loaded && enable_core && !apb_in_reset_core;

  ldpc_framer u_framer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sr_valid         (sr_valid),
    .sr_ready         (sr_ready),
    .sr_data          (sr_data),
    .sr_last          (sr_last),
    .accept_codeword  (accept_codeword),
    .codeword_started (codeword_started),
    .busy             (framer_busy),
    .accepting        (framer_accepting),
    .row_valid        (soft_valid),
    .row_ready        (soft_ready),
    .row_soft         (soft_row),
    .row_last         (soft_last),
    .row_framing      (soft_framing)
  );

  logic         list_valid;
  logic         list_ready;
  logic [255:0] list_row;
  logic         list_last;
  logic         list_framing;
  logic         list_busy;

  ldpc_list_gen u_list_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .soft_valid   (soft_valid),
    .soft_ready   (soft_ready),
    .soft_row     (soft_row),
    .soft_last    (soft_last),
    .soft_framing (soft_framing),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_row     (list_row),
    .list_last    (list_last),
    .list_framing (list_framing),
    .busy         (list_busy)
  );

  // dispatcher and centre bus register
  logic [7:0]   engine_busy;
  logic [7:0]   bus_load;
  logic [255:0] bus_row;
  logic         bus_last;
  logic         bus_framing;
  logic         codeword_dispatched;
  logic         engines_idle;

  ldpc_dispatcher u_dispatcher (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .list_valid          (list_valid),
    .list_ready          (list_ready),
    .list_row            (list_row),
    .list_last           (list_last),
    .list_framing        (list_framing),
    .engine_busy         (engine_busy),
    .bus_load            (bus_load),
    .bus_row             (bus_row),
    .bus_last            (bus_last),
    .bus_framing         (bus_framing),
    .codeword_dispatched (codeword_dispatched),
    .engines_idle        (engines_idle)
  );

  assign core_quiet = engines_idle && !framer_busy && !framer_accepting && !list_busy;

  // collector
  logic [7:0]  credit;
  logic [1:0]  return_valid;
  logic [63:0] return_data;
  logic [1:0]  return_first;
  logic [1:0]  return_last;
  logic [13:0] return_status;
  logic        collector_idle;

  ldpc_collector u_collector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .codeword_dispatched (codeword_dispatched),
    .credit              (credit),
    .return_valid        (return_valid),
    .return_data         (return_data),
    .return_first        (return_first),
    .return_last         (return_last),
    .return_status       (return_status),
    .pl_valid            (pl_valid),
    .pl_ready            (pl_ready),
    .pl_data             (pl_data),
    .pl_last             (pl_last),
    .pl_status           (pl_status),
    .idle                (collector_idle)
  );

  // status idle leaves out the boundary accept, which the loader alone needs
  assign core_idle_now = engines_idle && !framer_busy && !list_busy && collector_idle;

  // The idle and busy flags are registered in the clk domain, so that each
  // synchronizer into the APB domain samples one register and no logic. The
  // reset values are those of the logic in reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle <= 1'b1;
      loader_busy <= 1'b0;
    end else begin
      core_idle <= core_idle_now;
      loader_busy <= loader_busy_now;
    end
  end

  // counters and status read
  logic [191:0] core_registers;

  ldpc_core_counters u_core_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .codeword_started (codeword_started),
    .payload_valid    (pl_valid),
    .payload_ready    (pl_ready),
    .payload_last     (pl_last),
    .payload_status   (pl_status),
    .table_loaded     (table_loaded),
    .engines_idle     (engines_idle),
    .engine_busy      (engine_busy),
    .registers        (core_registers)
  );

  ldpc_status_bridge u_status_bridge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .request     (status_request_core),
    .acknowledge (status_acknowledge),
    .registers   (core_registers),
    .hold        (status_hold)
  );

  // column taps, engine k in column k / 2
  logic [7:0]         engine_load;
  logic [3:0][255:0]  engine_row;
  logic [3:0]         engine_last;
  logic [3:0]         engine_framing;
  logic [3:0]         engine_cfg_write;
  logic [3:0][4:0]    engine_cfg_column;
  logic [3:0][39:0]   engine_cfg_entry;
  logic [3:0][4:0]    engine_cfg_threshold;
  logic [3:0][4:0]    engine_cfg_cap;
  logic [7:0]         engine_credit;
  logic [3:0]         engine_rst_n;

  logic [7:0]         engine_out_valid;
  logic [7:0][31:0]   engine_out_data;
  logic [7:0]         engine_out_first;
  logic [7:0]         engine_out_last;
  logic [7:0][6:0]    engine_out_status;
  logic [7:0]         engine_out_busy;

  logic [1:0][3:0]       column_valid;
  logic [1:0][3:0][31:0] column_data;
  logic [1:0][3:0]       column_first;
  logic [1:0][3:0]       column_last;
  logic [1:0][3:0][6:0]  column_status;
  logic [1:0][3:0]       column_busy;
  logic [1:0][3:0]       row_busy;

  for (genvar c = 0; c < 4; c++) begin : gen_column
    ldpc_bus_tap u_bus_tap (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .load_in          (bus_load[2*c +: 2]),
      .row_in           (bus_row),
      .last_in          (bus_last),
      .framing_in       (bus_framing),
      .cfg_write_in     (loader_cfg_write),
      .cfg_column_in    (loader_cfg_column),
      .cfg_entry_in     (loader_cfg_entry),
      .cfg_threshold_in (loader_cfg_threshold),
      .cfg_cap_in       (loader_cfg_cap),
      .credit_in        (credit[2*c +: 2]),
      .load             (engine_load[2*c +: 2]),
      .row              (engine_row[c]),
      .last             (engine_last[c]),
      .framing          (engine_framing[c]),
      .cfg_write        (engine_cfg_write[c]),
      .cfg_column       (engine_cfg_column[c]),
      .cfg_entry        (engine_cfg_entry[c]),
      .cfg_threshold    (engine_cfg_threshold[c]),
      .cfg_cap          (engine_cfg_cap[c]),
      .credit           (engine_credit[2*c +: 2]),
      .engine_rst_n     (engine_rst_n[c])
    );

    // the south (even) and north (odd) engines return on separate paths
    for (genvar r = 0; r < 2; r++) begin : gen_row
      ldpc_return_tap #(
        .WAYS       (1),
        .BUSY_WIDTH (1)
      ) u_return_tap (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .valid_in  (engine_out_valid[2*c+r]),
        .data_in   (engine_out_data[2*c+r]),
        .first_in  (engine_out_first[2*c+r]),
        .last_in   (engine_out_last[2*c+r]),
        .status_in (engine_out_status[2*c+r]),
        .busy_in   (engine_out_busy[2*c+r]),
        .valid     (column_valid[r][c]),
        .data      (column_data[r][c]),
        .first     (column_first[r][c]),
        .last      (column_last[r][c]),
        .status    (column_status[r][c]),
        .busy      (column_busy[r][c])
      );
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_return_centre
    ldpc_return_tap #(
      .WAYS       (4),
      .BUSY_WIDTH (4)
    ) u_return_tap (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .valid_in  (column_valid[r]),
      .data_in   (column_data[r]),
      .first_in  (column_first[r]),
      .last_in   (column_last[r]),
      .status_in (column_status[r]),
      .busy_in   (column_busy[r]),
      .valid     (return_valid[r]),
      .data      (return_data[32*r +: 32]),
      .first     (return_first[r]),
      .last      (return_last[r]),
      .status    (return_status[7*r +: 7]),
      .busy      (row_busy[r])
    );

    for (genvar c = 0; c < 4; c++) begin : gen_busy
      assign engine_busy[2*c+r] = row_busy[r][c];
    end
  end

  // engines
  ldpc_engine u_engine_0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .bus_load      (engine_load[0]),
    .bus_row       (engine_row[0]),
    .bus_last      (engine_last[0]),
    .bus_framing   (engine_framing[0]),
    .cfg_write     (engine_cfg_write[0]),
    .cfg_column    (engine_cfg_column[0]),
    .cfg_entry     (engine_cfg_entry[0]),
    .cfg_threshold (engine_cfg_threshold[0]),
    .cfg_cap       (engine_cfg_cap[0]),
    .out_credit    (engine_credit[0]),
    .out_valid     (engine_out_valid[0]),
    .out_data      (engine_out_data[0]),
    .out_first     (engine_out_first[0]),
    .out_last      (engine_out_last[0]),
    .out_status    (engine_out_status[0]),
    .busy          (engine_out_busy[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  ldpc_engine u_engine_1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .bus_load      (engine_load[1]),
    .bus_row       (engine_row[0]),
    .bus_last      (engine_last[0]),
    .bus_framing   (engine_framing[0]),
    .cfg_write     (engine_cfg_write[0]),
    .cfg_column    (engine_cfg_column[0]),
    .cfg_entry     (engine_cfg_entry[0]),
    .cfg_threshold (engine_cfg_threshold[0]),
    .cfg_cap       (engine_cfg_cap[0]),
    .out_credit    (engine_credit[1]),
    .out_valid     (engine_out_valid[1]),
    .out_data      (engine_out_data[1]),
    .out_first     (engine_out_first[1]),
    .out_last      (engine_out_last[1]),
    .out_status    (engine_out_status[1]),
    .busy          (engine_out_busy[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  ldpc_engine u_engine_2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .bus_load      (engine_load[2]),
    .bus_row       (engine_row[1]),
    .bus_last      (engine_last[1]),
    .bus_framing   (engine_framing[1]),
    .cfg_write     (engine_cfg_write[1]),
    .cfg_column    (engine_cfg_column[1]),
    .cfg_entry     (engine_cfg_entry[1]),
    .cfg_threshold (engine_cfg_threshold[1]),
    .cfg_cap       (engine_cfg_cap[1]),
    .out_credit    (engine_credit[2]),
    .out_valid     (engine_out_valid[2]),
    .out_data      (engine_out_data[2]),
    .out_first     (engine_out_first[2]),
    .out_last      (engine_out_last[2]),
    .out_status    (engine_out_status[2]),
    .busy          (engine_out_busy[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  ldpc_engine u_engine_3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .bus_load      (engine_load[3]),
    .bus_row       (engine_row[1]),
    .bus_last      (engine_last[1]),
    .bus_framing   (engine_framing[1]),
    .cfg_write     (engine_cfg_write[1]),
    .cfg_column    (engine_cfg_column[1]),
    .cfg_entry     (engine_cfg_entry[1]),
    .cfg_threshold (engine_cfg_threshold[1]),
    .cfg_cap       (engine_cfg_cap[1]),
    .out_credit    (engine_credit[3]),
    .out_valid     (engine_out_valid[3]),
    .out_data      (engine_out_data[3]),
    .out_first     (engine_out_first[3]),
    .out_last      (engine_out_last[3]),
    .out_status    (engine_out_status[3]),
    .busy          (engine_out_busy[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  ldpc_engine u_engine_4 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .bus_load      (engine_load[4]),
    .bus_row       (engine_row[2]),
    .bus_last      (engine_last[2]),
    .bus_framing   (engine_framing[2]),
    .cfg_write     (engine_cfg_write[2]),
    .cfg_column    (engine_cfg_column[2]),
    .cfg_entry     (engine_cfg_entry[2]),
    .cfg_threshold (engine_cfg_threshold[2]),
    .cfg_cap       (engine_cfg_cap[2]),
    .out_credit    (engine_credit[4]),
    .out_valid     (engine_out_valid[4]),
    .out_data      (engine_out_data[4]),
    .out_first     (engine_out_first[4]),
    .out_last      (engine_out_last[4]),
    .out_status    (engine_out_status[4]),
    .busy          (engine_out_busy[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  ldpc_engine u_engine_5 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .bus_load      (engine_load[5]),
    .bus_row       (engine_row[2]),
    .bus_last      (engine_last[2]),
    .bus_framing   (engine_framing[2]),
    .cfg_write     (engine_cfg_write[2]),
    .cfg_column    (engine_cfg_column[2]),
    .cfg_entry     (engine_cfg_entry[2]),
    .cfg_threshold (engine_cfg_threshold[2]),
    .cfg_cap       (engine_cfg_cap[2]),
    .out_credit    (engine_credit[5]),
    .out_valid     (engine_out_valid[5]),
    .out_data      (engine_out_data[5]),
    .out_first     (engine_out_first[5]),
    .out_last      (engine_out_last[5]),
    .out_status    (engine_out_status[5]),
    .busy          (engine_out_busy[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  ldpc_engine u_engine_6 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .bus_load      (engine_load[6]),
    .bus_row       (engine_row[3]),
    .bus_last      (engine_last[3]),
    .bus_framing   (engine_framing[3]),
    .cfg_write     (engine_cfg_write[3]),
    .cfg_column    (engine_cfg_column[3]),
    .cfg_entry     (engine_cfg_entry[3]),
    .cfg_threshold (engine_cfg_threshold[3]),
    .cfg_cap       (engine_cfg_cap[3]),
    .out_credit    (engine_credit[6]),
    .out_valid     (engine_out_valid[6]),
    .out_data      (engine_out_data[6]),
    .out_first     (engine_out_first[6]),
    .out_last      (engine_out_last[6]),
    .out_status    (engine_out_status[6]),
    .busy          (engine_out_busy[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  ldpc_engine u_engine_7 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .bus_load      (engine_load[7]),
    .bus_row       (engine_row[3]),
    .bus_last      (engine_last[3]),
    .bus_framing   (engine_framing[3]),
    .cfg_write     (engine_cfg_write[3]),
    .cfg_column    (engine_cfg_column[3]),
    .cfg_entry     (engine_cfg_entry[3]),
    .cfg_threshold (engine_cfg_threshold[3]),
    .cfg_cap       (engine_cfg_cap[3]),
    .out_credit    (engine_credit[7]),
    .out_valid     (engine_out_valid[7]),
    .out_data      (engine_out_data[7]),
    .out_first     (engine_out_first[7]),
    .out_last      (engine_out_last[7]),
    .out_status    (engine_out_status[7]),
    .busy          (engine_out_busy[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // top-level chains are stitched at scan insertion
  assign scan_out[17:16] = 2'b00;

endmodule
