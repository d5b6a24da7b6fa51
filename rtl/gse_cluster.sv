module gse_cluster (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          csr_rst_n,
  output logic          csr_phase,
  input  logic          query_valid,
  output logic          query_ready,
  input  logic [63:0]   query_code,
  input  logic [19:0]   query_entry,
  input  logic [15:0]   query_id,
  output logic          result_valid,
  input  logic          result_ready,
  output logic [15:0]   result_id,
  output logic [319:0]  result_index,
  output logic [111:0]  result_distance,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic [5:0]    row_req_valid,
  input  logic [5:0]    row_req_ready,
  output logic [155:0]  row_req_data,
  input  logic [5:0]    row_valid,
  output logic [5:0]    row_ready,
  input  logic [4067:0] row_data,
  input  logic          scan_mode,
  input  logic          scan_enable,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int Engines = 6;

  logic               core_sync_reset_n;
  // the reset copies carry keep, since synthesis merges equal registers
  (* keep *) logic               core_reset_n;
  (* keep *) logic [Engines-1:1] strip_reset_n;
  logic [Engines-1:0] position_reset_n;
  (* keep *) logic [Engines-1:0] engine_reset_n;
  logic               csr_clk;
  logic               csr_sync_reset_n;
  logic               csr_stage_reset_n;
  logic               csr_reset_n;

  logic               intake_valid;
  logic [99:0]        intake_query;
  logic               dispatch_valid;
  logic [2:0]         dispatch_engine;
  logic               one_slot_free;
  logic               two_slots_free;
  logic [Engines-1:0] load_return;
  logic [Engines-1:0] slot_return;
  logic [Engines-1:0] engine_idle;
  logic [Engines-1:0] engine_enable;
  logic [7:0]         expansion_limit;
  logic [7:0]         position_limit [Engines];

  logic               bus_valid [Engines+1];
  logic [2:0]         bus_engine [Engines+1];
  logic [99:0]        bus_query [Engines+1];
  logic [Engines-1:0] load_valid;
  logic [Engines-1:0] load_ready;
  logic [63:0]        load_code [Engines];
  logic [19:0]        load_entry [Engines];
  logic [15:0]        load_id [Engines];
  logic [Engines-1:0] engine_load_return;

  logic [Engines-1:0] engine_result_valid;
  logic [Engines-1:0] engine_result_more;
  logic [Engines-1:0] engine_result_ready;
  logic [15:0]        engine_result_id [Engines];
  logic [319:0]       engine_result_index [Engines];
  logic [111:0]       engine_result_distance [Engines];
  logic [Engines-1:0] engine_taken;
  logic               chain_valid [Engines+1];
  logic [447:0]       chain_result [Engines+1];
  logic               chain_taken [Engines+1];

  logic [Engines-1:0] event_expansion;
  logic [3:0]         event_filter_hits [Engines];
  logic [3:0]         event_filter_overflows [Engines];
  logic [Engines-1:0] event_stale_row;
  logic [2:0]         read_position;
  logic [2:0]         read_counter;
  logic [5:0]         position_select [Engines];
  logic [31:0]        read_chain [Engines+1];

  logic [7:0]         scan_chain [Engines+1];

  // core reset
  gse_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .reset_n       (core_sync_reset_n)
  );

  // The domain reset is the synchronizer output registered once more, so the
  // divider can see its release one cycle ahead. Every engine position gets
  // a copy of that register, loaded from the synchronizer at the same edge,
  // so that the whole domain enters and leaves its reset together: the row
  // ports of every engine are then quiet from the fifth edge after the pin
  // falls, within the pin's minimum length (Plan, "Resets").
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_reset_n;
  end

  // one register a copy
  for (genvar p = 1; p < Engines; p++) begin : g_strip_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      strip_reset_n[p] <= core_sync_reset_n;
    end
  end

  assign position_reset_n = {strip_reset_n, core_reset_n};

  // engine boundary resets
  // One more copy for each engine, loaded from the synchronizer as well,
  // drives only that engine's core_rst_n and the gates of the load and result
  // handshakes at its ports.
  for (genvar p = 0; p < Engines; p++) begin : g_engine_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      engine_reset_n[p] <= core_sync_reset_n;
    end
  end

  // csr clock and reset
  gse_clock_divider u_clock_divider (
    .core_clk          (core_clk),
    .scan_mode         (scan_mode),
    .early_reset_n     (core_sync_reset_n),
    .reset_n           (core_reset_n),
    .csr_early_reset_n (csr_sync_reset_n),
    .csr_clk           (csr_clk),
    .csr_phase         (csr_phase)
  );

  // The csr reset pin is synchronized on core_clk, which runs through a core
  // reset, so that the core domain sees the control registers' reset values
  // from power-up on (gse_csr). Two csr_clk stages follow, which put the csr
  // domain's reset three csr_clk edges after the pin. While the synchronizer
  // holds the csr reset, csr_clk runs through a core reset too
  // (gse_clock_divider), so that the stages and the AXI4-Lite port's
  // registers are cleared before the first csr_clk edge after a power-up.
  gse_reset_sync u_csr_reset_sync (
    .clk           (core_clk),
    .async_reset_n (csr_rst_n),
    .reset_n       (csr_sync_reset_n)
  );

  always_ff @(posedge csr_clk) begin
    csr_stage_reset_n <= csr_sync_reset_n;
    csr_reset_n <= csr_stage_reset_n;
  end

  // query intake and dispatch
  gse_query_intake u_query_intake (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_code     (query_code),
    .query_entry    (query_entry),
    .query_id       (query_id),
    .head_valid     (intake_valid),
    .head_query     (intake_query),
    .pop            (dispatch_valid),
    .one_slot_free  (one_slot_free),
    .two_slots_free (two_slots_free)
  );

  gse_dispatch #(
    .ENGINES (Engines)
  ) u_dispatch (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .engine_enable   (engine_enable),
    .query_valid     (intake_valid),
    .dispatch_valid  (dispatch_valid),
    .dispatch_engine (dispatch_engine),
    .one_slot_free   (one_slot_free),
    .two_slots_free  (two_slots_free),
    .load_return     (load_return),
    .slot_return     (slot_return),
    .engine_idle     (engine_idle)
  );

  assign bus_valid[0] = dispatch_valid;
  assign bus_engine[0] = dispatch_engine;
  assign bus_query[0] = intake_query;

  // result port
  assign result_valid = chain_valid[0] && core_reset_n;
  assign chain_taken[0] = result_valid && result_ready;
  assign result_id = chain_result[0][447:432];
  assign result_index = chain_result[0][431:112];
  assign result_distance = chain_result[0][111:0];
  assign chain_valid[Engines] = 1'b0;
  assign chain_result[Engines] = '0;

  // control registers
  gse_csr #(
    .ENGINES (Engines)
  ) u_csr (
    .csr_clk         (csr_clk),
    .csr_reset_n     (csr_reset_n),
    .early_reset_n   (csr_sync_reset_n),
    .core_clk        (core_clk),
    .csr_phase       (csr_phase),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .engine_enable   (engine_enable),
    .expansion_limit (expansion_limit),
    .engine_idle     (engine_idle),
    .read_position   (read_position),
    .read_counter    (read_counter),
    .counter_read    (read_chain[0])
  );

  assign read_chain[Engines] = '0;

  // Expansion limit and counter address travel east one position a cycle.
  // Neither has a reset: both follow their csr register within six cycles.
  always_ff @(posedge core_clk) begin
    position_limit[0] <= expansion_limit;
    position_select[0] <= {read_position, read_counter};
    for (int p = 1; p < Engines; p++) begin
      position_limit[p] <= position_limit[p - 1];
      position_select[p] <= position_select[p - 1];
    end
  end

  // one slice of the strip for each engine position
  for (genvar p = 0; p < Engines; p++) begin : g_position

    gse_dispatch_stage #(
      .POSITION (p)
    ) u_dispatch_stage (
      .clk          (core_clk),
      .reset_n      (position_reset_n[p]),
      .port_reset_n (engine_reset_n[p]),
      .scan_enable  (scan_enable),
      .west_valid   (bus_valid[p]),
      .west_engine  (bus_engine[p]),
      .west_query   (bus_query[p]),
      .east_valid   (bus_valid[p + 1]),
      .east_engine  (bus_engine[p + 1]),
      .east_query   (bus_query[p + 1]),
      .load_valid   (load_valid[p]),
      .load_ready   (load_ready[p]),
      .load_code    (load_code[p]),
      .load_entry   (load_entry[p]),
      .load_id      (load_id[p]),
      .load_return  (engine_load_return[p])
    );

    gse_result_stage #(
      .POSITION      (p),
      .LAST_POSITION (Engines - 1)
    ) u_result_stage (
      .clk             (core_clk),
      .reset_n         (position_reset_n[p]),
      .port_reset_n    (engine_reset_n[p]),
      .scan_enable     (scan_enable),
      .engine_valid    (engine_result_valid[p]),
      .engine_more     (engine_result_more[p]),
      .engine_ready    (engine_result_ready[p]),
      .engine_id       (engine_result_id[p]),
      .engine_index    (engine_result_index[p]),
      .engine_distance (engine_result_distance[p]),
      .east_valid      (chain_valid[p + 1]),
      .east_result     (chain_result[p + 1]),
      .east_taken      (chain_taken[p + 1]),
      .west_valid      (chain_valid[p]),
      .west_result     (chain_result[p]),
      .west_taken      (chain_taken[p]),
      .engine_taken    (engine_taken[p])
    );

    gse_stat_counters #(
      .POSITION (p)
    ) u_stat_counters (
      .clk                    (core_clk),
      .reset_n                (position_reset_n[p]),
      .event_expansion        (event_expansion[p]),
      .event_filter_hits      (event_filter_hits[p]),
      .event_filter_overflows (event_filter_overflows[p]),
      .event_stale_row        (event_stale_row[p]),
      .result_taken           (engine_taken[p]),
      .read_position          (position_select[p][5:3]),
      .read_counter           (position_select[p][2:0]),
      .east_read              (read_chain[p + 1]),
      .west_read              (read_chain[p])
    );

    // Load and slot returns go back west one position a cycle. Each return
    // register is cleared by the reset of its own position; every position
    // is reset at the same edges, so no return survives a reset.
    if (p == 0) begin : g_return
      logic load_pipe;
      logic slot_pipe;

      always_ff @(posedge core_clk) begin
        load_pipe <= engine_load_return[0] && position_reset_n[0];
        slot_pipe <= engine_taken[0] && position_reset_n[0];
      end

      assign load_return[0] = load_pipe;
      assign slot_return[0] = slot_pipe;
    end else begin : g_return
      logic [p:0] load_pipe;
      logic [p:0] slot_pipe;

      always_ff @(posedge core_clk) begin
        load_pipe <= {engine_load_return[p], load_pipe[p:1]} & position_reset_n[p:0];
        slot_pipe <= {engine_taken[p], slot_pipe[p:1]} & position_reset_n[p:0];
      end

      assign load_return[p] = load_pipe[0];
      assign slot_return[p] = slot_pipe[0];
    end

  end

  // engines
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[Engines];

  gse_engine u_engine_0 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[0]),
    .load_valid             (load_valid[0]),
    .load_ready             (load_ready[0]),
    .load_code              (load_code[0]),
    .load_entry             (load_entry[0]),
    .load_id                (load_id[0]),
    .result_valid           (engine_result_valid[0]),
    .result_more            (engine_result_more[0]),
    .result_ready           (engine_result_ready[0]),
    .result_id              (engine_result_id[0]),
    .result_index           (engine_result_index[0]),
    .result_distance        (engine_result_distance[0]),
    .row_req_valid          (row_req_valid[0]),
    .row_req_ready          (row_req_ready[0]),
    .row_req_data           (row_req_data[25:0]),
    .row_valid              (row_valid[0]),
    .row_ready              (row_ready[0]),
    .row_data               (row_data[677:0]),
    .cfg_expansion_limit    (position_limit[0]),
    .event_expansion        (event_expansion[0]),
    .event_filter_hits      (event_filter_hits[0]),
    .event_filter_overflows (event_filter_overflows[0]),
    .event_stale_row        (event_stale_row[0]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1])
  );

  gse_engine u_engine_1 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[1]),
    .load_valid             (load_valid[1]),
    .load_ready             (load_ready[1]),
    .load_code              (load_code[1]),
    .load_entry             (load_entry[1]),
    .load_id                (load_id[1]),
    .result_valid           (engine_result_valid[1]),
    .result_more            (engine_result_more[1]),
    .result_ready           (engine_result_ready[1]),
    .result_id              (engine_result_id[1]),
    .result_index           (engine_result_index[1]),
    .result_distance        (engine_result_distance[1]),
    .row_req_valid          (row_req_valid[1]),
    .row_req_ready          (row_req_ready[1]),
    .row_req_data           (row_req_data[51:26]),
    .row_valid              (row_valid[1]),
    .row_ready              (row_ready[1]),
    .row_data               (row_data[1355:678]),
    .cfg_expansion_limit    (position_limit[1]),
    .event_expansion        (event_expansion[1]),
    .event_filter_hits      (event_filter_hits[1]),
    .event_filter_overflows (event_filter_overflows[1]),
    .event_stale_row        (event_stale_row[1]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2])
  );

  gse_engine u_engine_2 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[2]),
    .load_valid             (load_valid[2]),
    .load_ready             (load_ready[2]),
    .load_code              (load_code[2]),
    .load_entry             (load_entry[2]),
    .load_id                (load_id[2]),
    .result_valid           (engine_result_valid[2]),
    .result_more            (engine_result_more[2]),
    .result_ready           (engine_result_ready[2]),
    .result_id              (engine_result_id[2]),
    .result_index           (engine_result_index[2]),
    .result_distance        (engine_result_distance[2]),
    .row_req_valid          (row_req_valid[2]),
    .row_req_ready          (row_req_ready[2]),
    .row_req_data           (row_req_data[77:52]),
    .row_valid              (row_valid[2]),
    .row_ready              (row_ready[2]),
    .row_data               (row_data[2033:1356]),
    .cfg_expansion_limit    (position_limit[2]),
    .event_expansion        (event_expansion[2]),
    .event_filter_hits      (event_filter_hits[2]),
    .event_filter_overflows (event_filter_overflows[2]),
    .event_stale_row        (event_stale_row[2]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_chain[3])
  );

  gse_engine u_engine_3 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[3]),
    .load_valid             (load_valid[3]),
    .load_ready             (load_ready[3]),
    .load_code              (load_code[3]),
    .load_entry             (load_entry[3]),
    .load_id                (load_id[3]),
    .result_valid           (engine_result_valid[3]),
    .result_more            (engine_result_more[3]),
    .result_ready           (engine_result_ready[3]),
    .result_id              (engine_result_id[3]),
    .result_index           (engine_result_index[3]),
    .result_distance        (engine_result_distance[3]),
    .row_req_valid          (row_req_valid[3]),
    .row_req_ready          (row_req_ready[3]),
    .row_req_data           (row_req_data[103:78]),
    .row_valid              (row_valid[3]),
    .row_ready              (row_ready[3]),
    .row_data               (row_data[2711:2034]),
    .cfg_expansion_limit    (position_limit[3]),
    .event_expansion        (event_expansion[3]),
    .event_filter_hits      (event_filter_hits[3]),
    .event_filter_overflows (event_filter_overflows[3]),
    .event_stale_row        (event_stale_row[3]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[3]),
    .scan_out               (scan_chain[4])
  );

  gse_engine u_engine_4 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[4]),
    .load_valid             (load_valid[4]),
    .load_ready             (load_ready[4]),
    .load_code              (load_code[4]),
    .load_entry             (load_entry[4]),
    .load_id                (load_id[4]),
    .result_valid           (engine_result_valid[4]),
    .result_more            (engine_result_more[4]),
    .result_ready           (engine_result_ready[4]),
    .result_id              (engine_result_id[4]),
    .result_index           (engine_result_index[4]),
    .result_distance        (engine_result_distance[4]),
    .row_req_valid          (row_req_valid[4]),
    .row_req_ready          (row_req_ready[4]),
    .row_req_data           (row_req_data[129:104]),
    .row_valid              (row_valid[4]),
    .row_ready              (row_ready[4]),
    .row_data               (row_data[3389:2712]),
    .cfg_expansion_limit    (position_limit[4]),
    .event_expansion        (event_expansion[4]),
    .event_filter_hits      (event_filter_hits[4]),
    .event_filter_overflows (event_filter_overflows[4]),
    .event_stale_row        (event_stale_row[4]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[4]),
    .scan_out               (scan_chain[5])
  );

  gse_engine u_engine_5 (
    .core_clk               (core_clk),
    .core_rst_n             (engine_reset_n[5]),
    .load_valid             (load_valid[5]),
    .load_ready             (load_ready[5]),
    .load_code              (load_code[5]),
    .load_entry             (load_entry[5]),
    .load_id                (load_id[5]),
    .result_valid           (engine_result_valid[5]),
    .result_more            (engine_result_more[5]),
    .result_ready           (engine_result_ready[5]),
    .result_id              (engine_result_id[5]),
    .result_index           (engine_result_index[5]),
    .result_distance        (engine_result_distance[5]),
    .row_req_valid          (row_req_valid[5]),
    .row_req_ready          (row_req_ready[5]),
    .row_req_data           (row_req_data[155:130]),
    .row_valid              (row_valid[5]),
    .row_ready              (row_ready[5]),
    .row_data               (row_data[4067:3390]),
    .cfg_expansion_limit    (position_limit[5]),
    .event_expansion        (event_expansion[5]),
    .event_filter_hits      (event_filter_hits[5]),
    .event_filter_overflows (event_filter_overflows[5]),
    .event_stale_row        (event_stale_row[5]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_chain[5]),
    .scan_out               (scan_chain[6])
  );

endmodule
