`timescale 1ps/1ps

module reset_sim_tb;

  localparam int Engines = 6;
  localparam int Depth = 64;
  localparam int TrafficCycles = 700;
  localparam int MaxCycles = 20000;
  localparam int ReportLimit = 20;
  localparam int RepeatedResets = 20;

  logic           core_clk;
  logic           core_rst_n;
  logic           csr_rst_n;
  wire            csr_phase;
  logic           query_valid;
  wire            query_ready;
  logic [63:0]    query_code;
  logic [19:0]    query_entry;
  logic [15:0]    query_id;
  wire            result_valid;
  logic           result_ready;
  wire  [15:0]    result_id;
  wire  [319:0]   result_index;
  wire  [111:0]   result_distance;
  logic           axil_awvalid;
  wire            axil_awready;
  logic [11:0]    axil_awaddr;
  logic           axil_wvalid;
  wire            axil_wready;
  logic [31:0]    axil_wdata;
  logic [3:0]     axil_wstrb;
  wire            axil_bvalid;
  logic           axil_bready;
  wire  [1:0]     axil_bresp;
  logic           axil_arvalid;
  wire            axil_arready;
  logic [11:0]    axil_araddr;
  wire            axil_rvalid;
  logic           axil_rready;
  wire  [31:0]    axil_rdata;
  wire  [1:0]     axil_rresp;
  wire  [5:0]     row_req_valid;
  logic [5:0]     row_req_ready;
  wire  [155:0]   row_req_data;
  logic [5:0]     row_valid;
  wire  [5:0]     row_ready;
  logic [4067:0]  row_data;
  wire  [7:0]     scan_out;

  gse_cluster dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .csr_rst_n       (csr_rst_n),
    .csr_phase       (csr_phase),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .query_code      (query_code),
    .query_entry     (query_entry),
    .query_id        (query_id),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_id       (result_id),
    .result_index    (result_index),
    .result_distance (result_distance),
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
    .row_req_valid   (row_req_valid),
    .row_req_ready   (row_req_ready),
    .row_req_data    (row_req_data),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .scan_mode       (1'b0),
    .scan_enable     (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // core_clk, 909 ps
  initial begin
    core_clk = 1'b0;
    forever begin
      #455 core_clk = 1'b1;
      #454 core_clk = 1'b0;
    end
  end

  integer seed;
  integer cycle;
  logic   checked;
  integer csr_edges;
  logic   csr_edge_next;

  // control outputs, each as a name and its value
  localparam int Controls = 10 + 2 * Engines;
  logic [1:0] control_value [Controls];
  logic       control_core [Controls];
  integer     control_unknown [Controls];
  integer     control_last_unknown [Controls];
  integer     control_settle [Controls];
  logic       control_wide [Controls];
  logic [1:0] shown;
  string      control_name [Controls];

  // At power-up each output is checked from the first edge at which its
  // reset holds it low: edge 4 after the pin falls for the top's own core
  // ports and edge 5 for the row ports of every engine. The AXI4-Lite
  // handshakes are checked from edge 4 at the csr_clk edges that csr_phase
  // shows, the only ones at which a master samples them, and at every edge
  // after the csr release. The responses' codes are checked from the csr
  // release on.
  logic   armed;
  integer power_fall;
  integer power_rise;
  integer control_known [Controls];

  // from core_clk edge 4 after power-up, no AXI4-Lite response until an
  // access is accepted after the csr reset, and no ready before csr_clk edge
  // 4 after the csr release, with bready and rready high all the while
  logic   power_watch;
  integer power_open;

  always @* begin
    control_value[0] = {1'b0, csr_phase};
    control_value[1] = {1'b0, query_ready};
    control_value[2] = {1'b0, result_valid};
    control_value[3] = {1'b0, axil_awready};
    control_value[4] = {1'b0, axil_wready};
    control_value[5] = {1'b0, axil_bvalid};
    control_value[6] = axil_bresp;
    control_value[7] = {1'b0, axil_arready};
    control_value[8] = {1'b0, axil_rvalid};
    control_value[9] = axil_rresp;
    for (int e = 0; e < Engines; e++) begin
      control_value[10 + e] = {1'b0, row_req_valid[e]};
      control_value[10 + Engines + e] = {1'b0, row_ready[e]};
    end
  end

  initial begin
    control_name[0] = "csr_phase";
    control_name[1] = "query_ready";
    control_name[2] = "result_valid";
    control_name[3] = "axil_awready";
    control_name[4] = "axil_wready";
    control_name[5] = "axil_bvalid";
    control_name[6] = "axil_bresp";
    control_name[7] = "axil_arready";
    control_name[8] = "axil_rvalid";
    control_name[9] = "axil_rresp";
    for (int e = 0; e < Engines; e++) begin
      control_name[10 + e] = $sformatf("row_req_valid[%0d]", e);
      control_name[10 + Engines + e] = $sformatf("row_ready[%0d]", e);
    end
    for (int c = 0; c < Controls; c++) begin
      control_core[c] = !(c >= 3 && c <= 9);
      control_known[c] = c >= 10 ? 5 : c == 6 || c == 9 ? MaxCycles : 4;
      control_wide[c] = c == 6 || c == 9;
      control_unknown[c] = 0;
      control_last_unknown[c] = -1;
      control_settle[c] = -1;
    end
  end

  integer failures;
  integer reports;

  // csr_clk at a core release
  // Where csr_clk runs inside a core reset, it passes two consecutive
  // core_clk pulses at the release. Both csr reset stages must then be a
  // known 0 at both pulses, or csr_clk paths get one core_clk period. A pulse
  // of an unknown csr_clk is not counted.
  integer double_pulses;
  integer csr_release_after;
  logic   pulsed;
  logic   last_pulsed;
  logic   stage_at_pulse;
  logic   reset_at_pulse;
  logic   last_stage_at_pulse;
  logic   last_reset_at_pulse;

  always @(posedge dut.csr_clk) begin
    if (dut.csr_clk === 1'b1) begin
      pulsed = 1'b1;
      stage_at_pulse = dut.csr_stage_reset_n;
      reset_at_pulse = dut.csr_reset_n;
    end
  end

  always @(negedge core_clk) begin
    if (pulsed && last_pulsed) begin
      double_pulses = double_pulses + 1;
      if (last_stage_at_pulse !== 1'b0 || last_reset_at_pulse !== 1'b0 || stage_at_pulse !== 1'b0
          || reset_at_pulse !== 1'b0) begin
        failures = failures + 1;
        if (reports < ReportLimit) begin
          $display("FAIL cycle %0d: csr_clk passed two consecutive core_clk pulses, csr_stage_reset_n %b then %b, csr_reset_n %b then %b",
                   cycle, last_stage_at_pulse, stage_at_pulse, last_reset_at_pulse, reset_at_pulse);
          reports = reports + 1;
        end
      end
    end
    last_pulsed = pulsed;
    last_stage_at_pulse = stage_at_pulse;
    last_reset_at_pulse = reset_at_pulse;
    pulsed = 1'b0;
  end

  // traffic state
  logic   traffic;
  logic   sink_hold;
  integer next_query;
  logic   query_fire;
  logic   result_fire;
  integer queries_accepted;
  integer results_taken;
  integer rows_accepted;
  integer requests_taken;
  integer writes_done;
  integer reads_done;

  logic [19:0] pending_index [Engines][Depth];
  logic [5:0]  pending_tag [Engines][Depth];
  integer      pending_due [Engines][Depth];
  integer      pending_head [Engines];
  integer      pending_count [Engines];
  logic [5:0]  request_fire;
  logic [5:0]  row_fire;

  // AXI4-Lite master: every fourth access writes EXPANSION_LIMIT, the others read
  typedef enum {MasterIdle, MasterWrite, MasterResponse, MasterRead, MasterData} master_state_t;
  master_state_t master_state;
  integer access_turn;
  logic   write_fire;
  logic   bresp_fire;
  logic   read_fire;
  logic   rdata_fire;

  function automatic logic [19:0] neighbor(input logic [19:0] node, input integer lane);
    return 20'((node * 20'd40503 + lane * 20'd9973 + 20'd17) & 20'hFFFFF);
  endfunction

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_csr_edges(input integer count);
    integer start;
    start = csr_edges;
    while (csr_edges < start + count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic segment(input string label, input integer queries_before, input integer results_before,
                         input integer rows_before, input integer writes_before, input integer reads_before);
    $display("SEGMENT %s queries %0d rows %0d results %0d writes %0d reads %0d", label,
             queries_accepted - queries_before, rows_accepted - rows_before, results_taken - results_before,
             writes_done - writes_before, reads_done - reads_before);
    if (queries_accepted == queries_before || rows_accepted == rows_before || results_taken == results_before ||
        writes_done == writes_before || reads_done == reads_before) begin
      $display("FAIL %s: a port saw no transfer after the reset", label);
      failures = failures + 1;
    end
  endtask

  logic   ports_report;
  integer ports_failed [Engines];

  // engine port rules
  engine_port_check #(.Engine(0)) u_port_check_0 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_0.core_rst_n),
    .load_valid     (dut.u_engine_0.load_valid),
    .load_ready     (dut.u_engine_0.load_ready),
    .load_payload   ({dut.u_engine_0.load_id, dut.u_engine_0.load_entry, dut.u_engine_0.load_code}),
    .result_valid   (dut.u_engine_0.result_valid),
    .result_more    (dut.u_engine_0.result_more),
    .result_ready   (dut.u_engine_0.result_ready),
    .result_payload ({dut.u_engine_0.result_id, dut.u_engine_0.result_index, dut.u_engine_0.result_distance}),
    .row_req_valid  (dut.u_engine_0.row_req_valid),
    .row_ready      (dut.u_engine_0.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[0])
  );

  engine_port_check #(.Engine(1)) u_port_check_1 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_1.core_rst_n),
    .load_valid     (dut.u_engine_1.load_valid),
    .load_ready     (dut.u_engine_1.load_ready),
    .load_payload   ({dut.u_engine_1.load_id, dut.u_engine_1.load_entry, dut.u_engine_1.load_code}),
    .result_valid   (dut.u_engine_1.result_valid),
    .result_more    (dut.u_engine_1.result_more),
    .result_ready   (dut.u_engine_1.result_ready),
    .result_payload ({dut.u_engine_1.result_id, dut.u_engine_1.result_index, dut.u_engine_1.result_distance}),
    .row_req_valid  (dut.u_engine_1.row_req_valid),
    .row_ready      (dut.u_engine_1.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[1])
  );

  engine_port_check #(.Engine(2)) u_port_check_2 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_2.core_rst_n),
    .load_valid     (dut.u_engine_2.load_valid),
    .load_ready     (dut.u_engine_2.load_ready),
    .load_payload   ({dut.u_engine_2.load_id, dut.u_engine_2.load_entry, dut.u_engine_2.load_code}),
    .result_valid   (dut.u_engine_2.result_valid),
    .result_more    (dut.u_engine_2.result_more),
    .result_ready   (dut.u_engine_2.result_ready),
    .result_payload ({dut.u_engine_2.result_id, dut.u_engine_2.result_index, dut.u_engine_2.result_distance}),
    .row_req_valid  (dut.u_engine_2.row_req_valid),
    .row_ready      (dut.u_engine_2.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[2])
  );

  engine_port_check #(.Engine(3)) u_port_check_3 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_3.core_rst_n),
    .load_valid     (dut.u_engine_3.load_valid),
    .load_ready     (dut.u_engine_3.load_ready),
    .load_payload   ({dut.u_engine_3.load_id, dut.u_engine_3.load_entry, dut.u_engine_3.load_code}),
    .result_valid   (dut.u_engine_3.result_valid),
    .result_more    (dut.u_engine_3.result_more),
    .result_ready   (dut.u_engine_3.result_ready),
    .result_payload ({dut.u_engine_3.result_id, dut.u_engine_3.result_index, dut.u_engine_3.result_distance}),
    .row_req_valid  (dut.u_engine_3.row_req_valid),
    .row_ready      (dut.u_engine_3.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[3])
  );

  engine_port_check #(.Engine(4)) u_port_check_4 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_4.core_rst_n),
    .load_valid     (dut.u_engine_4.load_valid),
    .load_ready     (dut.u_engine_4.load_ready),
    .load_payload   ({dut.u_engine_4.load_id, dut.u_engine_4.load_entry, dut.u_engine_4.load_code}),
    .result_valid   (dut.u_engine_4.result_valid),
    .result_more    (dut.u_engine_4.result_more),
    .result_ready   (dut.u_engine_4.result_ready),
    .result_payload ({dut.u_engine_4.result_id, dut.u_engine_4.result_index, dut.u_engine_4.result_distance}),
    .row_req_valid  (dut.u_engine_4.row_req_valid),
    .row_ready      (dut.u_engine_4.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[4])
  );

  engine_port_check #(.Engine(5)) u_port_check_5 (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (dut.u_engine_5.core_rst_n),
    .load_valid     (dut.u_engine_5.load_valid),
    .load_ready     (dut.u_engine_5.load_ready),
    .load_payload   ({dut.u_engine_5.load_id, dut.u_engine_5.load_entry, dut.u_engine_5.load_code}),
    .result_valid   (dut.u_engine_5.result_valid),
    .result_more    (dut.u_engine_5.result_more),
    .result_ready   (dut.u_engine_5.result_ready),
    .result_payload ({dut.u_engine_5.result_id, dut.u_engine_5.result_index, dut.u_engine_5.result_distance}),
    .row_req_valid  (dut.u_engine_5.row_req_valid),
    .row_ready      (dut.u_engine_5.row_ready),
    .report         (ports_report),
    .failed         (ports_failed[5])
  );

  // stimulus and checks, all between edges
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > MaxCycles) begin
      $display("FAIL watchdog: %0d cycles", cycle);
      $finish;
    end

    // unknown control outputs
    for (int c = 0; c < Controls; c++) begin
      checked = armed || cycle + 1 >= power_fall + control_known[c] && (control_core[c] || csr_phase === 1'b1);
      if ($isunknown(control_value[c])) begin
        if (checked) begin
          control_unknown[c] = control_unknown[c] + 1;
          control_last_unknown[c] = cycle;
          failures = failures + 1;
          if (reports < ReportLimit) begin
            shown = control_value[c];
            if (control_wide[c]) begin
              $display("FAIL cycle %0d: %s is %b", cycle, control_name[c], shown);
            end else begin
              $display("FAIL cycle %0d: %s is %b", cycle, control_name[c], shown[0]);
            end
            reports = reports + 1;
          end
        end else begin
          control_settle[c] = cycle;
        end
      end
    end

    // transfers of the edge just passed
    if (query_fire) begin
      queries_accepted = queries_accepted + 1;
      query_valid = 1'b0;
    end
    if (result_fire) begin
      results_taken = results_taken + 1;
    end
    for (int e = 0; e < Engines; e++) begin
      if (request_fire[e]) begin
        requests_taken = requests_taken + 1;
      end
      if (row_fire[e]) begin
        rows_accepted = rows_accepted + 1;
        row_valid[e] = 1'b0;
        pending_head[e] = (pending_head[e] + 1) % Depth;
        pending_count[e] = pending_count[e] - 1;
      end
    end

    // query source
    if (traffic && !query_valid && ($random(seed) & 3) != 0) begin
      query_valid = 1'b1;
      query_code = {$random(seed), $random(seed)};
      query_entry = 20'($random(seed));
      query_id = 16'(next_query);
      next_query = next_query + 1;
    end

    // result sink
    result_ready = !sink_hold && ($random(seed) & 3) != 0;

    // graph memories, whose channels are reset with core_rst_n
    for (int e = 0; e < Engines; e++) begin
      if (!core_rst_n) begin
        pending_count[e] = 0;
        row_valid[e] = 1'b0;
      end else if (!row_valid[e] && pending_count[e] > 0 && pending_due[e][pending_head[e]] <= cycle) begin
        row_valid[e] = 1'b1;
        row_data[678*e + 672 +: 6] = pending_tag[e][pending_head[e]];
        for (int n = 0; n < 8; n++) begin
          row_data[678*e + 84*n +: 20] = neighbor(pending_index[e][pending_head[e]], n);
          row_data[678*e + 84*n + 20 +: 64] = {$random(seed), $random(seed)};
        end
      end
      row_req_ready[e] = pending_count[e] < Depth && ($random(seed) & 7) != 0;
    end

    // AXI4-Lite master, which moves only after csr_clk edges
    if (!csr_rst_n) begin
      master_state = MasterIdle;
      access_turn = 0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      axil_bready = 1'b1;
      axil_rready = 1'b1;
    end else if (csr_edge_next) begin
      if (write_fire) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        master_state = MasterResponse;
      end
      if (bresp_fire) begin
        writes_done = writes_done + 1;
        master_state = MasterIdle;
      end
      if (read_fire) begin
        axil_arvalid = 1'b0;
        master_state = MasterData;
      end
      if (rdata_fire) begin
        reads_done = reads_done + 1;
        master_state = MasterIdle;
      end
      if (master_state == MasterIdle && traffic) begin
        if (access_turn % 4 == 0) begin
          axil_awvalid = 1'b1;
          axil_wvalid = 1'b1;
          axil_awaddr = 12'h004;
          axil_wdata = 32'd2;
          axil_wstrb = 4'hf;
          master_state = MasterWrite;
        end else begin
          axil_arvalid = 1'b1;
          axil_araddr = access_turn % 2 == 0 ? 12'h008 : 12'h100 + 12'(access_turn % 6) * 12'h020;
          master_state = MasterRead;
        end
        access_turn = access_turn + 1;
      end
      axil_bready = ($random(seed) & 1) != 0;
      axil_rready = ($random(seed) & 1) != 0;
    end

    // transfers at the coming edge
    query_fire = query_valid && query_ready === 1'b1;
    result_fire = result_ready && result_valid === 1'b1;
    for (int e = 0; e < Engines; e++) begin
      request_fire[e] = row_req_ready[e] && row_req_valid[e] === 1'b1;
      row_fire[e] = row_valid[e] && row_ready[e] === 1'b1;
      if (request_fire[e]) begin
        pending_index[e][(pending_head[e] + pending_count[e]) % Depth] = row_req_data[26*e +: 20];
        pending_tag[e][(pending_head[e] + pending_count[e]) % Depth] = row_req_data[26*e + 20 +: 6];
        pending_due[e][(pending_head[e] + pending_count[e]) % Depth] = cycle + 4 + ($random(seed) & 15);
        pending_count[e] = pending_count[e] + 1;
      end
    end
    csr_edge_next = csr_phase === 1'b1;
    write_fire = csr_edge_next && axil_awvalid && axil_wvalid && axil_awready === 1'b1 && axil_wready === 1'b1;
    bresp_fire = csr_edge_next && axil_bready && axil_bvalid === 1'b1;
    read_fire = csr_edge_next && axil_arvalid && axil_arready === 1'b1;
    rdata_fire = csr_edge_next && axil_rready && axil_rvalid === 1'b1;

    if (power_watch && csr_edge_next && cycle + 1 >= power_fall + 4) begin
      if (csr_rst_n) begin
        power_open = power_open + 1;
      end
      if (axil_bvalid === 1'b1 || axil_rvalid === 1'b1
          || power_open < 4 && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)) begin
        failures = failures + 1;
        if (reports < ReportLimit) begin
          $display("FAIL cycle %0d: AXI4-Lite handshake after power-up before the first access, awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle + 1, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
          reports = reports + 1;
        end
      end
      if (write_fire || read_fire) begin
        power_watch = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (csr_edge_next) begin
      csr_edges = csr_edges + 1;
    end
  end

  // reset sequence
  initial begin
    integer queries_before;
    integer results_before;
    integer rows_before;
    integer writes_before;
    integer reads_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("csr_release_after=%d", csr_release_after)) begin
      csr_release_after = 12;
    end
    double_pulses = 0;
    pulsed = 1'b0;
    last_pulsed = 1'b0;
    cycle = 0;
    ports_report = 1'b0;
    csr_edges = 0;
    csr_edge_next = 1'b0;
    armed = 1'b0;
    power_watch = 1'b1;
    power_open = 0;
    power_fall = MaxCycles;
    power_rise = MaxCycles;
    failures = 0;
    reports = 0;
    traffic = 1'b0;
    sink_hold = 1'b0;
    next_query = 0;
    queries_accepted = 0;
    results_taken = 0;
    rows_accepted = 0;
    requests_taken = 0;
    writes_done = 0;
    reads_done = 0;
    query_fire = 1'b0;
    result_fire = 1'b0;
    request_fire = '0;
    row_fire = '0;
    write_fire = 1'b0;
    bresp_fire = 1'b0;
    read_fire = 1'b0;
    rdata_fire = 1'b0;
    master_state = MasterIdle;
    access_turn = 0;
    for (int e = 0; e < Engines; e++) begin
      pending_head[e] = 0;
      pending_count[e] = 0;
    end

    // inputs are known from the start, every flip-flop and memory word is X
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    query_valid = 1'b0;
    query_code = '0;
    query_entry = '0;
    query_id = '0;
    result_ready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    row_req_ready = '0;
    row_valid = '0;
    row_data = '0;

    // power-up: both resets from the start, at their minimum lengths
    // The core domain's outputs are checked from their part's reset on, also
    // while the csr reset is still waiting for csr_clk after the core release,
    // and the csr domain's from the csr release on.
    power_fall = cycle;
    wait_cycles(8);
    core_rst_n = 1'b1;
    power_rise = cycle;
    wait_cycles(12);
    csr_rst_n = 1'b1;
    armed = 1'b1;
    $display("RESET power-up both, core released at cycle %0d, csr at cycle %0d", power_rise, cycle);
    traffic = 1'b1;
    queries_before = 0;
    results_before = 0;
    rows_before = 0;
    writes_before = 0;
    reads_before = 0;
    wait_cycles(TrafficCycles);
    segment("power-up", queries_before, results_before, rows_before, writes_before, reads_before);

    // core reset alone, in traffic
    queries_before = queries_accepted;
    results_before = results_taken;
    rows_before = rows_accepted;
    writes_before = writes_done;
    reads_before = reads_done;
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    $display("RESET core alone, released at cycle %0d", cycle);
    wait_cycles(TrafficCycles);
    segment("core", queries_before, results_before, rows_before, writes_before, reads_before);

    // csr reset alone, in traffic, counted in csr_clk rising edges
    queries_before = queries_accepted;
    results_before = results_taken;
    rows_before = rows_accepted;
    writes_before = writes_done;
    reads_before = reads_done;
    csr_rst_n = 1'b0;
    wait_csr_edges(4);
    csr_rst_n = 1'b1;
    $display("RESET csr alone, released at cycle %0d", cycle);
    wait_cycles(TrafficCycles);
    segment("csr", queries_before, results_before, rows_before, writes_before, reads_before);

    // both together, in traffic
    queries_before = queries_accepted;
    results_before = results_taken;
    rows_before = rows_accepted;
    writes_before = writes_done;
    reads_before = reads_done;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(12);
    csr_rst_n = 1'b1;
    $display("RESET both, core released at cycle %0d, csr at cycle %0d", cycle - 12, cycle);
    wait_cycles(TrafficCycles);
    segment("both", queries_before, results_before, rows_before, writes_before, reads_before);

    // core resets in quick succession, every second one after result
    // back-pressure that ends up to seven cycles before the pin falls, so
    // the reset meets results, loads and row requests on their way; the
    // first back-pressure is long enough to fill the result chain up to
    // engine 5, whose result waits only then
    queries_before = queries_accepted;
    results_before = results_taken;
    rows_before = rows_accepted;
    writes_before = writes_done;
    reads_before = reads_done;
    for (int r = 0; r < RepeatedResets; r++) begin
      sink_hold = r % 2 == 0;
      wait_cycles(8 + (r * 13) % 60 + 60 * (1 - r % 2) - r / 2 % 8 + (r == 0 ? 200 : 0));
      sink_hold = 1'b0;
      wait_cycles(r / 2 % 8);
      core_rst_n = 1'b0;
      wait_cycles(8);
      core_rst_n = 1'b1;
    end
    $display("RESET core %0d times in succession, last released at cycle %0d", RepeatedResets, cycle);
    wait_cycles(TrafficCycles);
    segment("core repeated", queries_before, results_before, rows_before, writes_before, reads_before);

    // The csr pin falls after csr_clk has stopped for a core reset and starts
    // it again, and the core reset ends on the phase at which csr_clk passes
    // two consecutive core_clk pulses. +csr_release_after=N shortens the csr
    // reset after the core release, below 12 against the integration rule.
    queries_before = queries_accepted;
    results_before = results_taken;
    rows_before = rows_accepted;
    writes_before = writes_done;
    reads_before = reads_done;
    core_rst_n = 1'b0;
    wait_cycles(4);
    csr_rst_n = 1'b0;
    wait_cycles(5);
    core_rst_n = 1'b1;
    wait_cycles(csr_release_after);
    csr_rst_n = 1'b1;
    $display("RESET csr inside core, core released at cycle %0d, csr at cycle %0d", cycle - csr_release_after, cycle);
    wait_cycles(TrafficCycles);
    segment("csr inside core", queries_before, results_before, rows_before, writes_before, reads_before);

    for (int c = 0; c < Controls; c++) begin
      if (control_settle[c] >= 0) begin
        $display("SETTLE %s last unknown before its check at cycle %0d", control_name[c], control_settle[c]);
      end
      if (control_unknown[c] != 0) begin
        $display("UNKNOWN %s in %0d cycles, last at cycle %0d", control_name[c], control_unknown[c], control_last_unknown[c]);
      end
    end
    ports_report = 1'b1;
    #1;
    for (int e = 0; e < Engines; e++) begin
      failures = failures + ports_failed[e];
    end
    $display("TOTALS cycles %0d queries %0d row_requests %0d rows %0d results %0d writes %0d reads %0d double_csr_pulses %0d",
             cycle, queries_accepted, requests_taken, rows_accepted, results_taken, writes_done, reads_done,
             double_pulses);
    if (double_pulses == 0) begin
      $display("FAIL no double csr_clk pulse was checked");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL %0d", failures);
    end
    $finish;
  end

endmodule

module engine_port_check #(
  parameter int Engine = 0
) (
  input logic         core_clk,
  input integer       cycle,
  input logic         core_rst_n,
  input logic         load_valid,
  input logic         load_ready,
  input logic [99:0]  load_payload,
  input logic         result_valid,
  input logic         result_more,
  input logic         result_ready,
  input logic [447:0] result_payload,
  input logic         row_req_valid,
  input logic         row_ready,
  input logic         report,
  output integer      failed
);

  localparam int Checks = 5;
  localparam int ReportLimit = 4;

  string  check_name [Checks];
  integer failures [Checks];
  integer exercised [Checks];
  logic   holds [Checks];
  logic   exercise [Checks];

  // copies of the previous edge
  logic         checking;
  logic         last_reset_n;
  logic         before_last_reset_n;
  logic         last_engine_port;
  logic         last_load_valid;
  logic         last_load_ready;
  logic [99:0]  last_load_payload;
  logic         last_result_valid;
  logic         last_result_more;
  logic         last_result_ready;
  logic [447:0] last_result_payload;
  logic         result_waited;
  logic         load_waited;
  logic         result_running;

  initial begin
    check_name[0] = "engine_quiet";
    check_name[1] = "top_quiet";
    check_name[2] = "result_held";
    check_name[3] = "load_held";
    check_name[4] = "result_predicted";
    for (int c = 0; c < Checks; c++) begin
      failures[c] = 0;
      exercised[c] = 0;
    end
    checking = 1'b0;
    failed = 0;
  end

  // Each rule must evaluate to a known 1, so an unknown operand fails it.
  always @(posedge core_clk) begin
    result_waited = last_reset_n && core_rst_n && last_result_valid && !last_result_ready;
    load_waited = last_reset_n && core_rst_n && last_load_valid && !last_load_ready;
    result_running = before_last_reset_n && last_reset_n && core_rst_n;

    // the engine's handshakes at the edge after one with core_rst_n low
    holds[0] = last_reset_n || !(load_ready || result_valid || row_req_valid || row_ready);
    exercise[0] = !last_reset_n && last_engine_port;

    // the top's handshakes at every edge with core_rst_n low
    holds[1] = core_rst_n || !(load_valid || result_ready);
    exercise[1] = !core_rst_n && last_reset_n && (last_load_valid || last_result_ready);

    // waiting result and load keep valid and payload
    holds[2] = !result_waited || result_valid && result_payload === last_result_payload;
    exercise[2] = result_waited;
    holds[3] = !load_waited || load_valid && load_payload === last_load_payload;
    exercise[3] = load_waited;

    // result_valid follows result_more
    holds[4] = !result_running || result_valid == (last_result_valid && last_result_ready ? last_result_more
                                                                                         : last_result_valid || last_result_more);
    exercise[4] = result_running && last_result_more;

    if (checking) begin
      for (int c = 0; c < Checks; c++) begin
        if (holds[c] !== 1'b1) begin
          if (failures[c] < ReportLimit) begin
            $display("FAIL cycle %0d: engine %0d %s, core_rst_n %b then %b, load valid %b ready %b, result valid %b ready %b more %b, row_req_valid %b, row_ready %b",
                     cycle, Engine, check_name[c], last_reset_n, core_rst_n, load_valid, load_ready,
                     result_valid, result_ready, result_more, row_req_valid, row_ready);
          end
          failures[c] = failures[c] + 1;
          failed = failed + 1;
        end
        if (exercise[c] === 1'b1) begin
          exercised[c] = exercised[c] + 1;
        end
      end
    end

    if (core_rst_n === 1'b0) begin
      checking = 1'b1;
    end
    before_last_reset_n = last_reset_n;
    last_reset_n = core_rst_n;
    last_engine_port = load_ready || result_valid || row_req_valid || row_ready;
    last_load_valid = load_valid;
    last_load_ready = load_ready;
    last_load_payload = load_payload;
    last_result_valid = result_valid;
    last_result_more = result_more;
    last_result_ready = result_ready;
    last_result_payload = result_payload;
  end

  // load_held is not required here, because the top offers a load only
  // while the engine has room and load_ready never falls under it
  always @(posedge report) begin
    $display("PORTS engine %0d %s %0d %s %0d %s %0d %s %0d %s %0d", Engine,
             check_name[0], exercised[0], check_name[1], exercised[1], check_name[2], exercised[2],
             check_name[3], exercised[3], check_name[4], exercised[4]);
    for (int c = 0; c < Checks; c++) begin
      if (exercised[c] == 0 && c != 3) begin
        $display("FAIL engine %0d %s never exercised", Engine, check_name[c]);
        failed = failed + 1;
      end
    end
  end

endmodule
