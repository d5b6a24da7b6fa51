module gse_cluster_tb;
  import gse_bench_pkg::*;

  localparam int WINDOW_CYCLES = 20000;

  // clock and resets
  logic core_clk;
  logic core_rst_n;
  logic csr_rst_n;
  logic csr_phase;

  // A synchronizer may take a pin change one edge late. A test models that
  // by passing the change on to the design one cycle after the pin, while the
  // graph memories and the reset windows follow the pin.
  bit core_late_fall;
  bit core_late_rise;
  logic dut_core_rst_n;

  assign dut_core_rst_n = core_late_fall ? 1'b1 : core_late_rise ? 1'b0 : core_rst_n;

  always @(posedge core_clk) begin
    core_late_fall <= 1'b0;
    core_late_rise <= 1'b0;
  end

  // query and result
  logic query_valid;
  logic query_ready;
  logic [63:0] query_code;
  logic [19:0] query_entry;
  logic [15:0] query_id;
  logic result_valid;
  logic result_ready;
  logic [15:0] result_id;
  logic [319:0] result_index;
  logic [111:0] result_distance;

  // control registers
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  // row ports
  logic [ENGINES-1:0] row_req_valid;
  logic [ENGINES-1:0] row_req_ready;
  logic [26*ENGINES-1:0] row_req_data;
  logic [ENGINES-1:0] row_valid;
  logic [ENGINES-1:0] row_ready;
  logic [ROW_BITS*ENGINES-1:0] row_data;

  // scan
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gse_cluster dut (
    .core_clk        (core_clk),
    .core_rst_n      (dut_core_rst_n),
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
    .scan_mode       (scan_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bench models
  bit source_restart;
  bit source_enable;
  int source_stop;
  int source_gap;
  int source_index;
  logic [103:0] source_word;
  logic [103:0] source_next_word;

  gse_query_source u_source (
    .core_clk    (core_clk),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_code  (query_code),
    .query_entry (query_entry),
    .query_id    (query_id),
    .restart     (source_restart),
    .enable      (source_enable),
    .stop_index  (source_stop),
    .gap_percent (source_gap),
    .query_word  (source_word),
    .next_word   (source_next_word),
    .index       (source_index)
  );

  bit sink_hold;
  int sink_stall;
  int sink_period;

  gse_result_sink u_sink (
    .core_clk      (core_clk),
    .result_ready  (result_ready),
    .hold_low      (sink_hold),
    .stall_percent (sink_stall),
    .ready_period  (sink_period)
  );

  bit axil_abandon;
  bit axil_response_hold;
  bit axil_ready_from_start;

  gse_axil_master u_axil (
    .core_clk          (core_clk),
    .csr_phase         (csr_phase),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .abandon             (axil_abandon),
    .response_hold_low   (axil_response_hold),
    .response_ready_high (axil_ready_from_start)
  );

  int memory_latency_min [ENGINES];
  int memory_latency_max [ENGINES];
  bit memory_out_of_order [ENGINES];
  int memory_request_stall [ENGINES];
  int memory_row_gap [ENGINES];
  bit memory_request_hold [ENGINES];
  bit memory_keep [ENGINES];
  bit memory_inject [ENGINES];
  logic [5:0] memory_inject_tag [ENGINES];
  int memory_pending [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_memory
    gse_graph_memory u_memory (
      .core_clk              (core_clk),
      .core_rst_n            (core_rst_n),
      .row_req_valid         (row_req_valid[e]),
      .row_req_ready         (row_req_ready[e]),
      .row_req_data          (row_req_data[26*e +: 26]),
      .row_valid             (row_valid[e]),
      .row_ready             (row_ready[e]),
      .row_data              (row_data[ROW_BITS*e +: ROW_BITS]),
      .latency_min           (memory_latency_min[e]),
      .latency_max           (memory_latency_max[e]),
      .out_of_order          (memory_out_of_order[e]),
      .request_stall_percent (memory_request_stall[e]),
      .row_gap_percent       (memory_row_gap[e]),
      .request_hold_low      (memory_request_hold[e]),
      .keep_through_reset    (memory_keep[e]),
      .inject                (memory_inject[e]),
      .inject_tag            (memory_inject_tag[e]),
      .pending               (memory_pending[e])
    );
  end

  // case data
  logic [103:0] queries [MAX_QUERIES];
  logic [511:0] expected_32 [MAX_QUERIES];
  logic [511:0] expected_3 [MAX_QUERIES];
  logic [511:0] expected_1 [MAX_QUERIES];
  logic [255:0] graph_lines [1024];
  int query_count;
  int index_of_id [int];
  int index_of_entry [int];

  assign source_word = queries[source_index % MAX_QUERIES];
  assign source_next_word = queries[(source_index + 1) % MAX_QUERIES];

  // query state
  typedef enum int {IDLE, ACCEPTED, STARTED, DONE, LOST} query_state_t;

  query_state_t state [MAX_QUERIES];
  int query_engine [MAX_QUERIES];
  int query_tag [MAX_QUERIES];
  int query_requests [MAX_QUERIES];
  int query_rows [MAX_QUERIES];
  int query_choice [MAX_QUERIES];
  longint query_accept_cycle [MAX_QUERIES];

  int tag_query [ENGINES][SLOTS];
  bit tag_outstanding [ENGINES][SLOTS];
  longint tag_row_cycle [ENGINES][SLOTS];

  int active [ENGINES];
  longint last_row_cycle [ENGINES];
  int results_of_engine [ENGINES];
  int rows_accepted [ENGINES];
  int starts_of_engine [ENGINES];
  longint total_expansions [ENGINES];
  longint total_queries [ENGINES];
  longint total_hits [ENGINES];
  longint total_overflows [ENGINES];
  longint total_stale [ENGINES];
  longint run_expansions;
  longint run_overflows;
  longint run_overflow_expansions;

  int accepted_count;
  int done_count;
  int lost_count;
  int current_choice;
  longint latency_bound;
  longint query_latency_max;

  // bench state
  string test_name;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  bit judging;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  always @(posedge core_clk)
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end

  // expected fields
  function automatic logic [511:0] expected_line(input int index, input int choice);
    if (choice == 0)
      return expected_32[index];
    if (choice == 1)
      return expected_3[index];
    return expected_1[index];
  endfunction

  // Queries sent under the largest limit have no expected result and must be
  // removed by a reset before they finish.
  localparam int NO_REFERENCE = 3;

  function automatic int expected_expansions(input int index);
    logic [511:0] line;
    if (query_choice[index] == NO_REFERENCE)
      return 255;
    line = expected_line(index, query_choice[index]);
    return int'(line[63:48]);
  endfunction

  function automatic int limit_choice(input int limit);
    if (limit == 32)
      return 0;
    if (limit == 3)
      return 1;
    if (limit <= 1)
      return 2;
    if (limit == 255)
      return NO_REFERENCE;
    $fatal(1, "no expected results for expansion limit %0d", limit);
    return 0;
  endfunction

  function automatic logic [19:0] entry_of(input int index);
    return queries[index][35:16];
  endfunction

  // clock
  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    core_clk = 1'b0;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s, queries accepted %0d returned %0d removed %0d, rows pending %0d",
               cycle, test_name, accepted_count, done_count, lost_count, memory_rows_pending());
      $finish;
    end
  end

  // progress with +verbose
  bit verbose;

  always @(posedge core_clk)
    if (verbose && cycle % 1000 == 0)
      $display("cycle %0d: accepted %0d returned %0d active %0d %0d %0d %0d %0d %0d rows %0d pending %0d csr_phase %b query %b%b ar %b%b r %b%b source %b %0d %0d",
               cycle, accepted_count, done_count, active[0], active[1], active[2], active[3], active[4], active[5],
               rows_seen(), memory_rows_pending(), csr_phase, query_valid, query_ready, axil_arvalid, axil_arready, axil_rvalid, axil_rready, source_enable, source_index, source_stop);

  // Reset windows. Edges are counted in the domain's own clock from a pin
  // change, edge 1 being the first that sees the new level. Part 0 is the
  // top's own ports and part e + 1 the row ports of engine e. Every part
  // takes the core reset from the synchronizer at the same edge, and the
  // engines register it once more, so the top's ports are low from edge 4
  // after the pin falls to edge 3 after it rises, and the row ports of every
  // engine from edge 5 to edge 4. Each bound moves one edge later where the
  // synchronizer takes that change late.
  localparam int PARTS = ENGINES + 1;

  int core_since_fall;
  int core_since_rise;
  int csr_since_fall;
  int csr_since_rise;
  int csr_low_edges;
  bit csr_window_reached;
  bit core_fall_late;
  bit core_rise_late;
  bit last_csr_phase;

  function automatic void count_edges(input logic pin, inout int since_fall, inout int since_rise);
    if (!pin) begin
      if (since_rise != 0 || since_fall == 0)
        since_fall = 1;
      else if (since_fall < 1000000)
        since_fall++;
      since_rise = 0;
    end else if (since_fall != 0) begin
      if (since_fall < 1000000)
        since_fall++;
      if (since_rise < 1000000)
        since_rise++;
    end
  endfunction

  function automatic int part_delay(input int part);
    return part == 0 ? 0 : 1;
  endfunction

  // first edge after the fall with the part's ports held low
  function automatic int core_quiet_first(input int part);
    return 4 + part_delay(part) + int'(core_fall_late);
  endfunction

  // first edge after the rise at which the part's ports may be high
  function automatic int core_open_first(input int part);
    return 4 + part_delay(part) + int'(core_rise_late);
  endfunction

  function automatic bit core_quiet(input int part);
    return core_since_fall >= core_quiet_first(part)
           && (core_since_rise == 0 || core_since_rise < core_open_first(part));
  endfunction

  // The csr ports are low from csr_clk edge 4 after the pin falls through
  // edge 3 after it rises. The bench counts the csr_clk edges that csr_phase
  // shows, and it shows none inside a core reset, although csr_clk runs on
  // there while the csr reset is asserted. Such a clock has passed its edge
  // 4, or edge 3 where the csr reset started it, by core_clk edge 7 after the
  // pin fell, so the window also starts there.
  function automatic bit csr_quiet();
    return csr_window_reached && (csr_since_rise == 0 || csr_since_rise <= 3);
  endfunction

  // A query held through a release must be accepted at the first edge at
  // which the top's ports may be high again. A row may wait one edge more,
  // because an engine opens row_ready from a register that its reset clears
  // and accepts a row at most every second cycle.
  localparam int PORT_QUERY = 0;
  localparam int PORT_ROW = 1;
  localparam int PORT_CSR_EDGE = 2;

  bit release_held [PARTS];
  int release_checked [3];

  function automatic bit part_valid(input int part);
    return part == 0 ? query_valid : row_valid[part-1];
  endfunction

  function automatic bit part_transfer(input int part);
    return part == 0 ? query_valid && query_ready : row_valid[part-1] && row_ready[part-1];
  endfunction

  function automatic void check_releases();
    string what;
    int first;
    if (core_since_rise == 1)
      release_checked = '{default: 0};
    for (int part = 0; part < PARTS; part++) begin
      what = part == 0 ? "query" : $sformatf("row of engine %0d", part - 1);
      first = core_open_first(part);
      if (core_since_rise == first - 1)
        release_held[part] = part_valid(part);
      if (release_held[part] && core_since_rise >= first && part_transfer(part)) begin
        release_checked[part == 0 ? PORT_QUERY : PORT_ROW]++;
        release_held[part] = 1'b0;
      end
      if (release_held[part] && core_since_rise == first + int'(part != 0)) begin
        fail($sformatf("%s held through a core reset not accepted by edge %0d after the pin rose", what,
                       first + int'(part != 0)));
        release_held[part] = 1'b0;
      end
    end

    // the first edge after the top's release is a csr_clk rising edge
    first = core_open_first(0);
    if (core_since_rise == first) begin
      if (csr_phase)
        release_checked[PORT_CSR_EDGE] = first;
      else
        fail($sformatf("no csr_clk rising edge at edge %0d after the core reset pin rose", first));
    end
    if (core_since_rise > first && csr_phase == last_csr_phase)
      fail($sformatf("csr_phase %b in two consecutive cycles", csr_phase));
  endfunction

  // A valid that the design raises is held with its payload until the
  // transfer. The rule is not applied at an edge at which the port is held
  // low by its reset, which is also the first edge at which the source may
  // be in reset. The row request ports of the cluster are those of the
  // engines.
  localparam int HOLD_RESULT = 0;
  localparam int HOLD_REQUEST = 1;
  localparam int HOLD_WRITE_RESPONSE = 1 + ENGINES;
  localparam int HOLD_READ_RESPONSE = 2 + ENGINES;
  localparam int HOLD_PORTS = 3 + ENGINES;

  bit hold_waiting [HOLD_PORTS];
  logic [447:0] hold_payload [HOLD_PORTS];
  longint hold_checked [HOLD_PORTS];

  function automatic void check_hold(input int port, input string name, input bit valid, input bit ready,
                                     input logic [447:0] payload, input bit excused);
    if (hold_waiting[port] && !excused) begin
      hold_checked[port]++;
      if (!valid)
        fail($sformatf("%s valid fell before its transfer", name));
      else if (payload !== hold_payload[port])
        fail($sformatf("%s payload changed while valid waited:\n  before %h\n  after  %h", name, hold_payload[port],
                       payload));
    end
    hold_waiting[port] = valid && !ready && !excused;
    hold_payload[port] = payload;
  endfunction

  function automatic void check_core_holds();
    check_hold(HOLD_RESULT, "result port", result_valid, result_ready, {result_id, result_index, result_distance},
               core_quiet(0));
    for (int e = 0; e < ENGINES; e++)
      check_hold(HOLD_REQUEST + e, $sformatf("row request port of engine %0d", e), row_req_valid[e], row_req_ready[e],
                 448'(row_req_data[26*e +: 26]), core_quiet(e + 1));
  endfunction

  // at csr_clk edges
  function automatic void check_csr_holds();
    check_hold(HOLD_WRITE_RESPONSE, "axi4-lite write response", axil_bvalid, axil_bready, 448'(axil_bresp),
               csr_quiet());
    check_hold(HOLD_READ_RESPONSE, "axi4-lite read response", axil_rvalid, axil_rready, 448'({axil_rresp, axil_rdata}),
               csr_quiet());
  endfunction

  function automatic longint holds_checked();
    longint total;
    total = 0;
    foreach (hold_checked[port])
      total += hold_checked[port];
    return total;
  endfunction

  // workload window
  bit window_open;
  bit window_done;
  longint window_start;
  longint window_rows;
  longint window_starved [ENGINES];
  longint window_refused [ENGINES];
  bit reached_active [ENGINES];
  longint settled_cycle;
  longint hop_max;

  function automatic bit in_window(input longint at);
    return window_open && at > window_start && at <= window_start + WINDOW_CYCLES;
  endfunction

  // port monitor
  always @(posedge core_clk) begin
    count_edges(core_rst_n, core_since_fall, core_since_rise);
    if (core_since_fall == 1)
      core_fall_late = core_late_fall;
    if (core_since_rise == 1)
      core_rise_late = core_late_rise;
    csr_low_edges = csr_rst_n ? 0 : csr_low_edges + 1;
    if (csr_low_edges == 1) begin
      csr_since_fall = 0;
      csr_since_rise = 0;
      csr_window_reached = 1'b0;
    end
    if (csr_phase && !csr_rst_n)
      csr_since_fall++;
    if (csr_phase && csr_rst_n && csr_since_rise < 1000000)
      csr_since_rise++;
    if (csr_low_edges >= 7 || csr_since_fall >= 4)
      csr_window_reached = 1'b1;

    // Bench state follows each part into reset at the first edge at which its
    // ports are low. Queries that an engine has started are lost with it, and
    // so are those still on their way to an engine.
    if (core_since_fall == core_quiet_first(0) && core_quiet(0))
      clear_results();
    if (core_since_fall == core_quiet_first(1) && core_quiet(1)) begin
      for (int e = 0; e < ENGINES; e++)
        clear_engine(e);
      clear_waiting();
    end

    if (judging) begin
      if (csr_phase) begin
        check_csr_holds();
        watch_csr_ports();
      end
      check_core_quiet();
      check_releases();
      check_core_holds();
      watch_core_ports();
    end
    last_csr_phase = csr_phase;
  end

  function automatic void check_core_quiet();
    string edge_name;
    edge_name = core_since_rise == 0 ? $sformatf("edge %0d with core_rst_n low", core_since_fall)
                                     : $sformatf("edge %0d after core_rst_n rose", core_since_rise);
    if (core_quiet(0) && (query_ready || result_valid || csr_phase))
      fail($sformatf("top port high in reset at %s: query_ready %b result_valid %b csr_phase %b", edge_name,
                     query_ready, result_valid, csr_phase));
    for (int e = 0; e < ENGINES; e++)
      if (core_quiet(e + 1) && (row_req_valid[e] || row_ready[e]))
        fail($sformatf("row port of engine %0d high in reset at %s: row_req_valid %b row_ready %b", e, edge_name,
                       row_req_valid[e], row_ready[e]));
  endfunction

  // axi4-lite responses owed by the slave
  int writes_owed;
  int reads_owed;

  function automatic void watch_csr_ports();
    if (csr_quiet() && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
      fail($sformatf("axi4-lite ready or valid high in reset at csr_clk edge %0d %s: awready %b wready %b bvalid %b arready %b rvalid %b",
                     csr_since_rise == 0 ? csr_since_fall : csr_since_rise,
                     csr_since_rise == 0 ? string'("with csr_rst_n low") : string'("after csr_rst_n rose"),
                     axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    if (csr_quiet()) begin
      writes_owed = 0;
      reads_owed = 0;
    end
    if (verbose && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_bvalid && axil_bready)
                    || (axil_arvalid && axil_arready) || (axil_rvalid && axil_rready)))
      $display("cycle %0d axi4-lite aw %b w %b b %b ar %b r %b addr %03h/%03h data %08h/%08h", cycle,
               axil_awvalid && axil_awready, axil_wvalid && axil_wready, axil_bvalid && axil_bready,
               axil_arvalid && axil_arready, axil_rvalid && axil_rready, axil_awaddr, axil_araddr, axil_wdata,
               axil_rdata);
    if (axil_awvalid && axil_awready)
      writes_owed++;
    if (axil_bvalid && axil_bready) begin
      if (writes_owed == 0)
        fail("write response without an accepted write");
      else
        writes_owed--;
    end
    if (axil_arvalid && axil_arready)
      reads_owed++;
    if (axil_rvalid && axil_rready) begin
      if (reads_owed == 0)
        fail("read response without an accepted read");
      else
        reads_owed--;
    end
  endfunction

  function automatic void clear_results();
    for (int e = 0; e < ENGINES; e++) begin
      total_expansions[e] = 0;
      total_queries[e] = 0;
      total_hits[e] = 0;
      total_overflows[e] = 0;
    end
  endfunction

  function automatic void clear_engine(input int e);
    for (int index = 0; index < MAX_QUERIES; index++)
      if (state[index] == STARTED && query_engine[index] == e) begin
        state[index] = LOST;
        lost_count++;
      end
    active[e] = 0;
    total_stale[e] = 0;
    for (int tag = 0; tag < SLOTS; tag++) begin
      tag_query[e][tag] = -1;
      tag_outstanding[e][tag] = 1'b0;
      tag_row_cycle[e][tag] = -1;
    end
  endfunction

  function automatic void clear_waiting();
    for (int index = 0; index < MAX_QUERIES; index++)
      if (state[index] == ACCEPTED) begin
        state[index] = LOST;
        lost_count++;
      end
  endfunction

  function automatic void watch_core_ports();
    int index;
    int tag;
    logic [19:0] node;
    logic [511:0] line;
    longint hop;

    // queries
    if (query_valid && query_ready) begin
      index = source_index;
      if (state[index] != IDLE)
        fail($sformatf("query %0d accepted twice", index));
      state[index] = ACCEPTED;
      query_choice[index] = current_choice;
      query_accept_cycle[index] = cycle;
      query_requests[index] = 0;
      query_rows[index] = 0;
      accepted_count++;
    end

    for (int e = 0; e < ENGINES; e++) begin
      // row requests
      if (row_req_valid[e] && row_req_ready[e]) begin
        tag = int'(row_req_data[26*e+20 +: 6]);
        node = row_req_data[26*e +: 20];
        index = tag_query[e][tag];
        if (tag_outstanding[e][tag])
          fail($sformatf("engine %0d requests slot %0d again before its row", e, tag));
        if (index < 0 || query_requests[index] >= expected_expansions(index)) begin
          if (!index_of_entry.exists(int'(node))) begin
            fail($sformatf("engine %0d slot %0d requests node %05h, which is neither an expansion the model makes nor an entry node",
                           e, tag, node));
            index = -1;
          end else begin
            index = index_of_entry[int'(node)];
            if (state[index] != ACCEPTED) begin
              fail($sformatf("engine %0d slot %0d starts query %0d, which is not waiting", e, tag, index));
              index = -1;
            end
          end
          if (index >= 0) begin
            state[index] = STARTED;
            query_engine[index] = e;
            query_tag[index] = tag;
            query_requests[index] = 1;
            active[e]++;
            if (active[e] >= 32)
              reached_active[e] = 1'b1;
            starts_of_engine[e]++;
          end
          tag_query[e][tag] = index;
          tag_row_cycle[e][tag] = -1;
        end else begin
          query_requests[index]++;
          if (node == entry_of(index))
            fail($sformatf("query %0d requests its entry node %05h again", index, node));
          if (tag_row_cycle[e][tag] >= 0 && in_window(tag_row_cycle[e][tag]) && in_window(cycle)) begin
            hop = cycle - tag_row_cycle[e][tag];
            if (hop > hop_max)
              hop_max = hop;
          end
        end
        tag_outstanding[e][tag] = 1'b1;
      end

      // cycles in the window where the engine could take a row and did not
      if (in_window(cycle) && last_row_cycle[e] != cycle - 1 && !(row_valid[e] && row_ready[e])) begin
        if (row_valid[e]) begin
          window_refused[e]++;
          if (verbose)
            $display("cycle %0d: engine %0d does not take the row offered in the window, %0d active slots", cycle, e,
                     active[e]);
        end else begin
          window_starved[e]++;
        end
      end

      // rows
      if (row_valid[e] && row_ready[e]) begin
        tag = int'(row_data[ROW_BITS*e+672 +: 6]);
        if (last_row_cycle[e] == cycle - 1)
          fail($sformatf("engine %0d accepts rows in two consecutive cycles", e));
        last_row_cycle[e] = cycle;
        if (tag_outstanding[e][tag]) begin
          tag_outstanding[e][tag] = 1'b0;
          tag_row_cycle[e][tag] = cycle;
          rows_accepted[e]++;
          index = tag_query[e][tag];
          if (index >= 0)
            query_rows[index]++;
          if (in_window(cycle))
            window_rows++;
        end else begin
          total_stale[e]++;
        end
      end
    end

    // results
    if (result_valid && result_ready) begin
      if (!index_of_id.exists(int'(result_id))) begin
        fail($sformatf("result with unknown query ID %04h", result_id));
      end else begin
        index = index_of_id[int'(result_id)];
        line = expected_line(index, query_choice[index]);
        if (state[index] == DONE)
          fail($sformatf("second result for query %0d (ID %04h)", index, result_id));
        else if (state[index] == LOST)
          fail($sformatf("result for query %0d (ID %04h), which a core reset removed", index, result_id));
        else if (state[index] != STARTED)
          fail($sformatf("result for query %0d (ID %04h) before its first row request", index, result_id));
        else if (query_choice[index] == NO_REFERENCE)
          fail($sformatf("result for query %0d (ID %04h), which has no expected result", index, result_id));
        else begin
          if (query_requests[index] != expected_expansions(index) || query_rows[index] != expected_expansions(index))
            fail($sformatf("query %0d finished after %0d requests and %0d rows, the model expands %0d",
                           index, query_requests[index], query_rows[index], expected_expansions(index)));
          if (result_index != line[495:176] || result_distance != line[175:64])
            fail($sformatf("query %0d (ID %04h) result differs from the model:\n  index    %h\n  expected %h\n  distance %h\n  expected %h",
                           index, result_id, result_index, line[495:176], result_distance, line[175:64]));
          state[index] = DONE;
          done_count++;
          if (cycle - query_accept_cycle[index] > query_latency_max)
            query_latency_max = cycle - query_accept_cycle[index];
          if (latency_bound > 0 && cycle - query_accept_cycle[index] > latency_bound)
            fail($sformatf("query %0d returned %0d cycles after it was accepted, the bound is %0d",
                           index, cycle - query_accept_cycle[index], latency_bound));
          active[query_engine[index]]--;
          results_of_engine[query_engine[index]]++;
          total_queries[query_engine[index]]++;
          total_expansions[query_engine[index]] += longint'(line[63:48]);
          total_hits[query_engine[index]] += longint'(line[47:32]);
          total_overflows[query_engine[index]] += longint'(line[31:16]);
          run_expansions += longint'(line[63:48]);
          run_overflows += longint'(line[31:16]);
          run_overflow_expansions += longint'(line[15:0]);
        end
      end
    end

    // workload window
    // An engine that has just reached 32 active slots may still hold row_ready
    // low for up to 16 code writes, until 48 of its slots hold codes, so the
    // window starts 1,000 cycles after the last engine got there.
    if (settled_cycle < 0 && all_reached_active())
      settled_cycle = cycle + 1000;
    if (!window_open && !window_done && settled_cycle >= 0 && cycle >= settled_cycle) begin
      window_open = 1'b1;
      window_start = cycle;
    end
    if (window_open && cycle >= window_start + WINDOW_CYCLES) begin
      window_open = 1'b0;
      window_done = 1'b1;
    end
  endfunction

  function automatic bit all_reached_active();
    for (int e = 0; e < ENGINES; e++)
      if (!reached_active[e])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_active(input int slots);
    for (int e = 0; e < ENGINES; e++)
      if (active[e] < slots)
        return 1'b0;
    return 1'b1;
  endfunction

  // case loading
  task automatic load_case(input string name, input bit with_graph);
    string directory;
    directory = {"tests/cases/", name, "/"};
    for (int index = 0; index < MAX_QUERIES; index++) begin
      queries[index] = '0;
      expected_32[index] = '0;
      expected_3[index] = '0;
      expected_1[index] = '0;
    end
    $readmemh({directory, "queries.hex"}, queries);
    $readmemh({directory, "expected_32.hex"}, expected_32);
    $readmemh({directory, "expected_1.hex"}, expected_1);
    if (name == "workload")
      $readmemh({directory, "expected_3.hex"}, expected_3);
    query_count = 0;
    while (query_count < MAX_QUERIES && queries[query_count][100])
      query_count++;
    if (query_count == 0)
      fail({"no queries read from ", directory});
    index_of_id.delete();
    index_of_entry.delete();
    for (int index = 0; index < query_count; index++) begin
      if (expected_32[index][511:496] != queries[index][15:0] || expected_1[index][511:496] != queries[index][15:0])
        fail($sformatf("expected result %0d of %s does not match its query", index, name));
      index_of_id[int'(queries[index][15:0])] = index;
      index_of_entry[int'(entry_of(index))] = index;
    end
    override_code.delete();
    override_row.delete();
    if (with_graph) begin
      for (int line = 0; line < 1024; line++)
        graph_lines[line] = '0;
      $readmemh({directory, "graph.hex"}, graph_lines);
      if (!graph_lines[0][244])
        fail({"no rows read from ", directory, "graph.hex"});
      for (int line = 0; line < 1024 && graph_lines[line][244]; line++) begin
        override_code[int'(graph_lines[line][243:224])] = graph_lines[line][223:160];
        override_row[int'(graph_lines[line][243:224])] = graph_lines[line][159:0];
      end
    end
  endtask

  // A round sends each query of the case again, so its state starts over.
  task automatic new_round(input int limit);
    for (int index = 0; index < MAX_QUERIES; index++)
      state[index] = IDLE;
    accepted_count = 0;
    done_count = 0;
    lost_count = 0;
    current_choice = limit_choice(limit);
    for (int e = 0; e < ENGINES; e++)
      for (int tag = 0; tag < SLOTS; tag++)
        tag_query[e][tag] = -1;
    source_enable <= 1'b0;
    source_restart <= 1'b1;
    cycles(1);
    source_restart <= 1'b0;
    cycles(1);
  endtask

  // stimulus settings
  task automatic memories(input int latency_min, input int latency_max, input bit out_of_order,
                          input int request_stall, input int row_gap);
    for (int e = 0; e < ENGINES; e++) begin
      memory_latency_min[e] <= latency_min;
      memory_latency_max[e] <= latency_max;
      memory_out_of_order[e] <= out_of_order;
      memory_request_stall[e] <= request_stall;
      memory_row_gap[e] <= row_gap;
    end
  endtask

  task automatic hold_requests(input bit hold);
    for (int e = 0; e < ENGINES; e++)
      memory_request_hold[e] <= hold;
  endtask

  task automatic keep_rows(input bit keep);
    for (int e = 0; e < ENGINES; e++)
      memory_keep[e] <= keep;
  endtask

  task automatic send(input int stop, input int gap);
    source_stop <= stop;
    source_gap <= gap;
    source_enable <= 1'b1;
  endtask

  task automatic stop_sending();
    source_enable <= 1'b0;
    @(negedge core_clk);
    while (query_valid)
      @(negedge core_clk);
  endtask

  // Tasks drive between edges, so that the next edge sees the new value.
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      @(negedge core_clk);
    end
  endtask

  function automatic int memory_rows_pending();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += memory_pending[e];
    return total;
  endfunction

  // every accepted query has returned and the graph memory holds no row
  task automatic wait_idle();
    do
      @(negedge core_clk);
    while (accepted_count != done_count + lost_count || query_valid || memory_rows_pending() != 0);
    cycles(4);
  endtask

  // resets
  task automatic reset_both(input int core_cycles, input int csr_cycles_after, input int csr_delay = 0);
    core_rst_n <= 1'b0;
    cycles(csr_delay);
    csr_rst_n <= 1'b0;
    cycles(core_cycles - csr_delay);
    core_rst_n <= 1'b1;
    cycles(csr_cycles_after);
    csr_rst_n <= 1'b1;
    cycles(4);
    $asserton;
  endtask

  task automatic reset_core(input int core_cycles);
    core_rst_n <= 1'b0;
    cycles(core_cycles);
    core_rst_n <= 1'b1;
  endtask

  task automatic reset_csr(input int csr_edges);
    csr_rst_n <= 1'b0;
    repeat (csr_edges)
      u_axil.csr_edge();
    csr_rst_n <= 1'b1;
  endtask

  // register access
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] EXPANSION_LIMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  function automatic logic [11:0] counter_address(input int engine, input int counter);
    return 12'h100 + 12'(32 * engine) + 12'(4 * counter);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [1:0] seen;
    bit done;
    u_axil.write(address, data, 4'hf, seen, done);
    if (!done || seen !== response)
      fail($sformatf("write of %08h to %03h gave response %b, expected %b", data, address, seen, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] seen;
    bit done;
    u_axil.read(address, data, seen, done);
    if (!done || seen !== response || data !== value)
      fail($sformatf("read of %03h gave %08h response %b, expected %08h response %b", address, data, seen, value, response));
  endtask

  task automatic set_limit(input int limit);
    write_register(EXPANSION_LIMIT, 32'(limit), 2'b00);
    current_choice = limit_choice(limit);
  endtask

  // Counters are compared with the model once every query has returned.
  task automatic check_counters();
    check_register(STATUS, 32'h3f, 2'b00);
    for (int e = 0; e < ENGINES; e++) begin
      check_register(counter_address(e, 0), 32'(total_expansions[e]), 2'b00);
      check_register(counter_address(e, 1), 32'(total_queries[e]), 2'b00);
      check_register(counter_address(e, 2), 32'(total_hits[e]), 2'b00);
      check_register(counter_address(e, 3), 32'(total_overflows[e]), 2'b00);
      check_register(counter_address(e, 4), 32'(total_stale[e]), 2'b00);
    end
  endtask

  task automatic finish_run();
    if (accepted_count != done_count + lost_count)
      fail($sformatf("%0d queries accepted, %0d returned, %0d removed by reset", accepted_count, done_count, lost_count));
    $display("held valids checked %0d", holds_checked());
    $display("queries accepted %0d returned %0d removed by reset %0d, cycles %0d", accepted_count, done_count,
             lost_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // run helpers
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [11:0] UNMAPPED [7] = '{12'h00c, 12'h0fc, 12'h114, 12'h11c, 12'h1c0, 12'h200, 12'hffc};
  localparam int SINGLE_ENGINES [7] = '{0, 1, 3, 0, 4, 3, 3};

  function automatic int tag_of(input int index);
    return query_tag[index];
  endfunction

  task automatic start(input string name, input bit with_graph, input longint watchdog);
    watchdog_cycles = watchdog;
    load_case(name, with_graph);
    if (verbose)
      $display("case %s: %0d queries", name, query_count);
    reset_both(16, 12);
    judging = 1'b1;
    new_round(32);
    if (verbose)
      $display("cycle %0d: reset done", cycle);
  endtask

  task automatic wait_active(input int slots, input int timeout);
    longint deadline;
    deadline = cycle + longint'(timeout);
    while (!all_active(slots) && cycle < deadline)
      @(negedge core_clk);
    if (!all_active(slots))
      fail($sformatf("engines do not reach %0d active slots: %0d %0d %0d %0d %0d %0d", slots,
                     active[0], active[1], active[2], active[3], active[4], active[5]));
  endtask

  task automatic wait_sent(input int count);
    while (source_index < count)
      @(negedge core_clk);
    stop_sending();
  endtask

  // Called just after a core reset pin rose. The monitor checks every
  // transfer held through the release; this makes sure that one was.
  task automatic check_first_cycle(input string what, input int port);
    cycles(8);
    if (release_checked[port] == 0)
      fail($sformatf("%s: nothing was held through the release of the core reset", what));
  endtask

  // workload
  task automatic run_workload();
    real rate;
    int fixed_latency;
    start("workload", 1'b0, 80000);
    // +latency=L gives every graph memory one fixed latency (run latency-1)
    if ($value$plusargs("latency=%d", fixed_latency))
      memories(fixed_latency, fixed_latency, 1'b1, 0, 0);
    else
      memories(20, 28, 1'b1, 0, 0);
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);
    send(query_count, 0);
    while (!window_done) begin
      @(negedge core_clk);
      if (!window_open && !window_done && cycle > 10000) begin
        fail($sformatf("the window never opened: active slots %0d %0d %0d %0d %0d %0d",
                       active[0], active[1], active[2], active[3], active[4], active[5]));
        break;
      end
      if (window_open && source_index >= query_count - 1) begin
        fail("the case ran out of queries inside the window");
        break;
      end
    end
    stop_sending();
    wait_idle();
    check_counters();
    rate = real'(window_rows) * 1000.0 / real'(WINDOW_CYCLES);
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d in the window: no row offered in %0d cycles, row offered and not taken in %0d", e,
               window_starved[e], window_refused[e]);
    $display("FIGURE expansions_per_kcycle %0.2f", rate);
    $display("FIGURE hop_max_cycles %0d", hop_max);
    $display("FIGURE filter_overflow_pct %0.2f", 100.0 * real'(run_overflows) / (8.0 * real'(run_expansions)));
    $display("FIGURE expansions_with_overflow_pct %0.2f", 100.0 * real'(run_overflow_expansions) / real'(run_expansions));
    $display("FIGURE cycles %0d", cycle);
    if (rate < 3000.0)
      fail($sformatf("expansions_per_kcycle %0.2f is below 3000", rate));
    if (hop_max == 0 || hop_max > 12)
      fail($sformatf("hop_max_cycles %0d is outside 1 to 12", hop_max));
  endtask

  // directed rows, limits and stale rows after a finish
  task automatic run_directed();
    int engine;
    int tag;
    int injected;
    start("directed", 1'b1, 60000);
    memories(1, 40, 1'b1, 30, 20);
    sink_stall <= 30;
    send(query_count, 50);
    wait_sent(query_count);
    wait_idle();
    check_counters();

    // one query at a time, so that a stale row meets a slot that has just finished
    memories(1, 12, 1'b1, 0, 0);
    sink_stall <= 0;
    set_limit(1);
    new_round(1);
    injected = 0;
    for (int index = 0; index < query_count; index++) begin
      send(index + 1, 0);
      while (state[index] != STARTED || query_rows[index] != expected_expansions(index))
        @(negedge core_clk);
      engine = query_engine[index];
      tag = int'(tag_of(index));
      memory_inject_tag[engine] <= 6'(tag);
      memory_inject[engine] <= 1'b1;
      cycles(1);
      memory_inject[engine] <= 1'b0;
      injected++;
      if (index % 4 == 0) begin
        cycles(1);
        memory_inject_tag[engine] <= 6'(tag + 17);
        memory_inject[engine] <= 1'b1;
        cycles(1);
        memory_inject[engine] <= 1'b0;
        injected++;
      end
      wait_idle();
    end
    check_counters();
    if (total_stale[0] + total_stale[1] + total_stale[2] + total_stale[3] + total_stale[4] + total_stale[5]
        != longint'(injected))
      fail($sformatf("%0d stale rows sent, the ports show a different count", injected));

    // limit 0 acts as 1
    memories(1, 40, 1'b1, 30, 20);
    sink_stall <= 30;
    write_register(EXPANSION_LIMIT, 32'h0, OKAY);
    check_register(EXPANSION_LIMIT, 32'h0, OKAY);
    new_round(0);
    send(query_count, 0);
    wait_sent(query_count);
    wait_idle();
    check_counters();
  endtask

  // result port held for 1000 cycles under load
  task automatic run_drain();
    start("workload", 1'b0, 60000);
    memories(20, 28, 1'b1, 0, 0);
    send(1100, 0);
    wait_active(32, 5000);
    latency_bound = 6000;
    sink_hold <= 1'b1;
    cycles(1000);
    sink_hold <= 1'b0;
    wait_sent(1100);
    wait_idle();
    check_counters();
    $display("FIGURE drain_latency_max_cycles %0d", query_latency_max);
  endtask

  // result port ready one cycle in four
  task automatic run_fairness();
    int first [ENGINES];
    int total;
    real share;
    start("workload", 1'b0, 60000);
    set_limit(1);
    new_round(1);
    memories(20, 28, 1'b1, 0, 0);
    sink_period <= 4;
    send(2800, 0);
    while (done_count < 300)
      @(negedge core_clk);
    first = results_of_engine;
    while (done_count < 2700)
      @(negedge core_clk);
    total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += results_of_engine[e] - first[e];
    for (int e = 0; e < ENGINES; e++) begin
      share = real'(results_of_engine[e] - first[e]) / real'(total);
      $display("engine %0d share of results %0.4f", e, share);
      if (share < 0.9 / 6.0 || share > 1.1 / 6.0)
        fail($sformatf("engine %0d got %0.4f of the results, outside 10%% of one sixth", e, share));
    end
    wait_sent(2800);
    sink_period <= 1;
    wait_idle();
    check_counters();
  endtask

  // row requests held back with every slot outstanding
  task automatic run_deadlock();
    longint rows_before;
    longint rows_after;
    int outstanding;
    start("workload", 1'b0, 60000);
    memories(20, 28, 1'b1, 0, 0);
    send(800, 0);
    wait_active(32, 5000);
    hold_requests(1'b1);
    cycles(1);
    outstanding = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int tag = 0; tag < SLOTS; tag++)
        outstanding += int'(tag_outstanding[e][tag]);
    rows_before = rows_seen();
    cycles(400);
    rows_after = rows_seen();
    $display("requests outstanding %0d, rows accepted while requests were held %0d", outstanding,
             rows_after - rows_before);
    if (memory_rows_pending() != 0)
      fail($sformatf("%0d rows still wait at the row port while row requests are held", memory_rows_pending()));
    if (rows_after - rows_before < longint'(outstanding))
      fail("rows were not accepted while row requests were held");
    hold_requests(1'b0);
    wait_sent(800);
    wait_idle();
    check_counters();
  endtask

  function automatic longint rows_seen();
    longint total;
    total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += longint'(rows_accepted[e]);
    return total;
  endfunction

  // register map
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    bit done;
    bit write_done;
    longint disabled_cycle;
    start("directed", 1'b1, 60000);

    check_register(CONTROL, 32'h3f, OKAY);
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);
    check_register(STATUS, 32'h3f, OKAY);
    for (int e = 0; e < ENGINES; e++)
      for (int counter = 0; counter < 5; counter++)
        check_register(counter_address(e, counter), 32'h0, OKAY);

    // unmapped addresses
    foreach (UNMAPPED[k])
      check_register(UNMAPPED[k], 32'h0, SLVERR);
    write_register(12'h00c, 32'h1, SLVERR);
    write_register(12'h1c0, 32'h1, SLVERR);
    write_register(12'hffc, 32'h1, SLVERR);
    check_register(CONTROL, 32'h3f, OKAY);
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);

    // read-only registers ignore writes
    write_register(STATUS, 32'h0, OKAY);
    write_register(counter_address(3, 1), 32'h1234, OKAY);
    check_register(STATUS, 32'h3f, OKAY);
    check_register(counter_address(3, 1), 32'h0, OKAY);

    // byte strobes and the ignored low address bits
    u_axil.write(EXPANSION_LIMIT, 32'h11, 4'h0, response, done);
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);
    u_axil.write(EXPANSION_LIMIT, 32'hffff_ff03, 4'h1, response, done);
    check_register(EXPANSION_LIMIT, 32'h03, OKAY);
    check_register(12'h006, 32'h03, OKAY);
    u_axil.write(EXPANSION_LIMIT, 32'h5a5a_5a5a, 4'he, response, done);
    check_register(EXPANSION_LIMIT, 32'h03, OKAY);
    write_register(12'h003, 32'h15, OKAY);
    check_register(CONTROL, 32'h15, OKAY);

    // bits outside the fields read 0 and ignore writes
    write_register(CONTROL, 32'hffff_ffea, OKAY);
    check_register(CONTROL, 32'h2a, OKAY);
    write_register(EXPANSION_LIMIT, 32'ha5a5_a5fc, OKAY);
    check_register(EXPANSION_LIMIT, 32'hfc, OKAY);
    write_register(EXPANSION_LIMIT, 32'hffff_ff03, OKAY);
    check_register(EXPANSION_LIMIT, 32'h03, OKAY);
    write_register(CONTROL, 32'h8000_0015, OKAY);
    check_register(CONTROL, 32'h15, OKAY);

    // a read and a write of one register at the same edge
    fork
      u_axil.write(EXPANSION_LIMIT, 32'h07, 4'hf, write_response, write_done);
      u_axil.read(EXPANSION_LIMIT, data, response, done);
    join
    if (u_axil.write_start_edge != u_axil.read_start_edge)
      fail("the same-edge read and write did not start together");
    if (data !== 32'h03 || response !== OKAY || !done || write_response !== OKAY || !write_done)
      fail($sformatf("read beside a write returned %08h (%b), expected the old value 00000003", data, response));
    check_register(EXPANSION_LIMIT, 32'h07, OKAY);
    set_limit(32);

    // disabled engines get no queries
    write_register(CONTROL, 32'h05, OKAY);
    send(20, 0);
    cycles(40);
    u_axil.read(STATUS, data, response, done);
    if ((data & 32'h3a) != 32'h3a)
      fail($sformatf("STATUS %08h shows a disabled engine busy", data));
    wait_sent(20);
    wait_idle();
    for (int index = 0; index < 20; index++)
      if (query_engine[index] != 0 && query_engine[index] != 2)
        fail($sformatf("query %0d went to disabled engine %0d", index, query_engine[index]));

    // engines disabled while busy finish their queries
    write_register(CONTROL, 32'h3f, OKAY);
    send(40, 0);
    cycles(30);
    write_register(CONTROL, 32'h01, OKAY);
    wait_sent(40);
    wait_idle();

    // no enabled engine, no query
    write_register(CONTROL, 32'h00, OKAY);
    disabled_cycle = cycle;
    cycles(8);
    send(41, 0);
    cycles(100);
    if (state[40] != IDLE)
      fail($sformatf("query 40 was accepted at cycle %0d with every engine disabled since cycle %0d", query_accept_cycle[40],
                     disabled_cycle));
    write_register(CONTROL, 32'h3f, OKAY);
    wait_sent(41);
    wait_idle();

    // One engine enabled at a time, in an order whose steps from one engine to
    // the next are 1 to 6 positions, so every query has a single place to go.
    new_round(32);
    foreach (SINGLE_ENGINES[k]) begin
      write_register(CONTROL, 32'(1) << SINGLE_ENGINES[k], OKAY);
      send(k + 1, 0);
      wait_sent(k + 1);
      wait_idle();
      if (query_engine[k] != SINGLE_ENGINES[k])
        fail($sformatf("query %0d went to engine %0d with only engine %0d enabled", k, query_engine[k],
                       SINGLE_ENGINES[k]));
    end
    write_register(CONTROL, 32'h3f, OKAY);
    check_register(CONTROL, 32'h3f, OKAY);
    check_counters();
  endtask

  // core reset: mid-traffic, stale rows, every cycle of each handshake
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint normal_read;
    start("workload", 1'b0, 80000);
    memories(10, 20, 1'b1, 10, 10);
    sink_stall <= 10;
    u_axil.read(CONTROL, data, response, done);
    normal_read = u_axil.read_accept_edge - u_axil.read_start_edge;
    set_limit(3);
    new_round(3);

    // in mid-traffic, with a register read under way and a query waiting at the release
    send(query_count, 0);
    cycles(600);
    fork
      begin
        cycles(1);
        u_axil.read(EXPANSION_LIMIT, data, response, done);
      end
      begin
        reset_core(8);
        check_first_cycle("query accepted", PORT_QUERY);
      end
    join
    if (!done || data !== 32'h03 || response !== OKAY)
      fail($sformatf("register read across a core reset returned %08h (%b)", data, response));
    check_register(EXPANSION_LIMIT, 32'h03, OKAY);
    cycles(400);

    // a register access during the reset waits for csr_clk
    core_rst_n <= 1'b0;
    cycles(6);
    fork
      u_axil.read(CONTROL, data, response, done);
      begin
        cycles(4);
        core_rst_n <= 1'b1;
        check_first_cycle("csr_clk rising edge", PORT_CSR_EDGE);
      end
    join
    if (!done || data !== 32'h3f || response !== OKAY)
      fail($sformatf("register read started in a core reset returned %08h (%b)", data, response));
    if (u_axil.read_accept_edge - u_axil.read_start_edge != normal_read)
      fail("the first register read after a core reset was not accepted normally");
    cycles(300);
    stop_sending();
    wait_idle();
    check_counters();

    // rows outstanding at a core reset arrive afterwards and are stale
    send(query_count, 0);
    cycles(400);
    stop_sending();
    keep_rows(1'b1);
    cycles(1);
    reset_core(8);
    check_first_cycle("stale row accepted", PORT_ROW);
    while (memory_rows_pending() != 0)
      @(negedge core_clk);
    keep_rows(1'b0);
    wait_idle();
    check_counters();

    // every cycle of a handshake
    set_limit(1);
    new_round(1);
    memories(8, 8, 1'b0, 0, 0);
    sink_stall <= 0;
    for (int offset = 0; offset < 6; offset++) begin
      // query port, the query is held through the reset
      core_rst_n <= 1'b0;
      cycles(offset);
      send(source_index + 1, 0);
      cycles(8 - offset);
      core_rst_n <= 1'b1;
      if (query_valid && state[source_index] == IDLE)
        check_first_cycle("query held through a reset accepted", PORT_QUERY);
      wait_idle();

      // row request port, ready rises as the reset takes effect at the engines
      keep_rows(1'b1);
      hold_requests(1'b1);
      send(source_index + 1, 0);
      while (row_req_valid == '0)
        @(negedge core_clk);
      for (int step = 0; step < 20; step++) begin
        if (step == offset)
          core_rst_n <= 1'b0;
        if (step == 5)
          hold_requests(1'b0);
        if (step == offset + 8)
          core_rst_n <= 1'b1;
        cycles(1);
      end
      wait_stale_rows();

      // row port, the row is offered in each cycle around the reset taking effect
      keep_rows(1'b1);
      memories(8, 8, 1'b0, 0, 100);
      send(source_index + 1, 0);
      while (memory_rows_pending() == 0)
        @(negedge core_clk);
      cycles(10);
      core_rst_n <= 1'b0;
      cycles(offset);
      memories(8, 8, 1'b0, 0, 0);
      cycles(8 - offset);
      core_rst_n <= 1'b1;
      if (row_valid != '0 || memory_rows_pending() != 0)
        check_first_cycle("row held through a reset accepted", PORT_ROW);
      wait_stale_rows();

      // result port, ready rises as the reset takes effect
      sink_hold <= 1'b1;
      send(source_index + 1, 0);
      while (!result_valid)
        @(negedge core_clk);
      for (int step = 0; step < 16; step++) begin
        if (step == offset)
          core_rst_n <= 1'b0;
        if (step == 4)
          sink_hold <= 1'b0;
        if (step == offset + 8)
          core_rst_n <= 1'b1;
        cycles(1);
      end
      wait_idle();
    end
    check_counters();
  endtask

  task automatic wait_stale_rows();
    while (memory_rows_pending() != 0)
      @(negedge core_clk);
    keep_rows(1'b0);
    wait_idle();
  endtask

  // csr reset: mid-traffic, every cycle of each handshake, first access after it
  task automatic run_csr_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint normal_read;
    longint normal_write;
    longint started;
    longint release_edge;
    longint accepted_after;
    start("workload", 1'b0, 80000);
    memories(10, 20, 1'b1, 10, 10);
    sink_stall <= 10;

    u_axil.read(EXPANSION_LIMIT, data, response, done);
    normal_read = u_axil.read_accept_edge - u_axil.read_start_edge;
    u_axil.write(CONTROL, 32'h1b, 4'hf, response, done);
    normal_write = u_axil.write_accept_edge - u_axil.write_start_edge;
    for (int e = 0; e < ENGINES; e++)
      starts_of_engine[e] = 0;

    // alone in mid-traffic, with a read under way
    send(query_count, 0);
    cycles(500);
    fork
      u_axil.read(STATUS, data, response, done);
      begin
        reset_csr(4);
        cycles(40);
        axil_abandon <= 1'b1;
      end
    join
    axil_abandon <= 1'b0;
    cycles(2);
    check_register(CONTROL, 32'h3f, OKAY);
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);
    started = starts_of_engine[2] + starts_of_engine[5];
    cycles(600);
    if (starts_of_engine[2] + starts_of_engine[5] == started)
      fail("engines 2 and 5 got no query after CONTROL returned to its reset value");

    // The reset takes effect in each cycle of each channel's handshake. An
    // address is sent four csr_clk edges after the pin falls at offset 0, and
    // a held response is released five edges after it is first seen.
    for (int channel = 0; channel < 4; channel++) begin
      for (int offset = 0; offset < 6; offset++) begin
        axil_response_hold <= (channel >= 2);
        fork
          begin
            if (channel < 2)
              repeat (4)
                u_axil.csr_edge();
            if (channel == 0 || channel == 2)
              u_axil.write(CONTROL, 32'h3f, 4'hf, response, done);
            else if (channel == 1)
              u_axil.read(EXPANSION_LIMIT, data, response, done);
            else
              u_axil.read(counter_address(offset, 1), data, response, done);
          end
          begin
            if (channel >= 2) begin
              while (!(axil_bvalid || axil_rvalid))
                @(negedge core_clk);
            end
            for (int step = 0; step < 24; step++) begin
              u_axil.csr_edge();
              if (step == offset)
                csr_rst_n <= 1'b0;
              if (step == 5)
                axil_response_hold <= 1'b0;
              if (step == offset + 4)
                csr_rst_n <= 1'b1;
            end
            axil_abandon <= 1'b1;
          end
        join
        axil_abandon <= 1'b0;
        u_axil.csr_edge();
        check_register(CONTROL, 32'h3f, OKAY);
      end
    end

    // an access held through the release is taken in the first cycle after it
    for (int channel = 0; channel < 2; channel++) begin
      csr_rst_n <= 1'b0;
      repeat (3)
        u_axil.csr_edge();
      fork
        begin
          if (channel == 0)
            u_axil.write(EXPANSION_LIMIT, 32'h20, 4'hf, response, done);
          else
            u_axil.read(EXPANSION_LIMIT, data, response, done);
        end
        begin
          repeat (2)
            u_axil.csr_edge();
          csr_rst_n <= 1'b1;
          release_edge = u_axil.csr_edges;
        end
      join
      if (!done || response !== OKAY)
        fail("register access held through a csr reset got no response");
      accepted_after = (channel == 0 ? u_axil.write_accept_edge : u_axil.read_accept_edge) + 1 - release_edge;
      if (accepted_after < 4 || accepted_after > 4 + (channel == 0 ? normal_write : normal_read))
        fail($sformatf("a %s held through a csr reset was accepted %0d csr_clk edges after the pin rose", channel == 0 ? "write" : "read",
                       accepted_after));
    end

    stop_sending();
    wait_idle();
    check_counters();
  endtask

  // minimum lengths, alone and together, and across transfers between the clocks
  task automatic run_reset_length();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [31:0] counter_before;
    longint normal_read;
    longint normal_write;
    watchdog_cycles = 80000;
    load_case("directed", 1'b1);
    memories(1, 30, 1'b1, 20, 20);

    // both together from the start state
    reset_both(8, 12);
    judging = 1'b1;
    new_round(32);
    check_register(CONTROL, 32'h3f, OKAY);
    check_register(counter_address(0, 0), 32'h0, OKAY);
    normal_read = u_axil.read_accept_edge - u_axil.read_start_edge;
    write_register(EXPANSION_LIMIT, 32'h20, OKAY);
    normal_write = u_axil.write_accept_edge - u_axil.write_start_edge;
    check_register(EXPANSION_LIMIT, 32'h20, OKAY);
    check_counters();
    send(query_count, 20);
    wait_sent(query_count);
    wait_idle();
    check_counters();

    // Core alone, csr alone and both, in mid-traffic. In the last, the csr pin
    // falls after csr_clk has stopped for the core reset and starts it again,
    // and the core reset ends on the phase at which csr_clk passes two
    // consecutive core_clk pulses. With both, a write response waits behind
    // bready, so that the AXI4-Lite port shows whether the csr reset took
    // effect inside the core reset.
    for (int kind = 0; kind < 4; kind++) begin
      new_round(32);
      send(query_count, 0);
      cycles(60);
      if (kind == 0) begin
        reset_core(8);
      end else if (kind == 1) begin
        reset_csr(4);
      end else begin
        axil_response_hold <= 1'b1;
        fork
          u_axil.write(EXPANSION_LIMIT, 32'h20, 4'hf, response, done);
          begin
            while (!axil_bvalid)
              @(negedge core_clk);
            if (kind == 2)
              reset_both(8, 12);
            else
              reset_both(9, 12, 4);
            axil_abandon <= 1'b1;
          end
        join
        axil_abandon <= 1'b0;
        axil_response_hold <= 1'b0;
        if (done)
          fail("a write response held through both resets was given");
      end
      wait_sent(query_count);
      wait_idle();
      check_register(EXPANSION_LIMIT, 32'h20, OKAY);
      check_counters();
    end

    // an EXPANSION_LIMIT write and a counter read with a reset in each cycle
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        fork
          u_axil.write(EXPANSION_LIMIT, 32'h1, 4'hf, response, done);
          begin
            cycles(offset);
            if (kind == 0) begin
              reset_core(8);
            end else begin
              // the master leaves its access with the reset, as one in the csr domain would
              csr_rst_n <= 1'b0;
              repeat (4)
                u_axil.csr_edge();
              axil_abandon <= 1'b1;
              csr_rst_n <= 1'b1;
              cycles(24);
            end
          end
        join
        axil_abandon <= 1'b0;
        cycles(4);
        if (kind == 0) begin
          if (!done || response !== OKAY)
            fail("a write across a core reset got no response");
          if (u_axil.write_accept_edge - u_axil.write_start_edge != normal_write)
            fail($sformatf("a write across a core reset was accepted after %0d csr_clk edges, normally after %0d",
                           u_axil.write_accept_edge - u_axil.write_start_edge, normal_write));
          check_register(EXPANSION_LIMIT, 32'h1, OKAY);
          new_round(1);
        end else begin
          check_register(EXPANSION_LIMIT, 32'h20, OKAY);
          new_round(32);
        end
        send(6, 0);
        wait_sent(6);
        wait_idle();
        set_limit(32);

        counter_before = 32'(total_expansions[0]);
        fork
          u_axil.read(counter_address(0, 0), data, response, done);
          begin
            cycles(offset);
            if (kind == 0) begin
              reset_core(8);
            end else begin
              // the master leaves its access with the reset, as one in the csr domain would
              csr_rst_n <= 1'b0;
              repeat (4)
                u_axil.csr_edge();
              axil_abandon <= 1'b1;
              csr_rst_n <= 1'b1;
              cycles(24);
            end
          end
        join
        axil_abandon <= 1'b0;
        cycles(4);
        if (kind == 0 && (!done || response !== OKAY || (data !== counter_before && data !== 32'h0)))
          fail($sformatf("counter read across a core reset returned %08h (%b), expected %08h or 0", data, response, counter_before));
        if (kind == 0 && u_axil.read_accept_edge - u_axil.read_start_edge != normal_read)
          fail($sformatf("a read across a core reset was accepted after %0d csr_clk edges, normally after %0d",
                         u_axil.read_accept_edge - u_axil.read_start_edge, normal_read));
        if (kind == 1 && done && (response !== OKAY || data !== counter_before))
          fail($sformatf("counter read beside a csr reset returned %08h (%b), expected %08h", data, response, counter_before));
        check_counters();
      end
    end
  endtask

  // Core reset of the minimum length while row requests wait inside engine 5,
  // whose graph memory answers after 150 cycles and is reset by the same pin.
  // A request of a cleared query that the memory took after its reset would
  // come back as the row of a new query in the same slot, or as a stale row.
  bit cleared_watch;
  int cleared_watch_rise;

  always @(posedge core_clk) begin
    cleared_watch_rise = core_rst_n ? cleared_watch_rise + 1 : 0;
    if (cleared_watch && core_rst_n)
      for (int e = 0; e < ENGINES; e++)
        if (row_req_valid[e] && row_req_ready[e] && index_of_entry.exists(int'(row_req_data[26*e +: 20]))
            && state[index_of_entry[int'(row_req_data[26*e +: 20])]] == LOST)
          fail($sformatf("engine %0d sends a request of a query that the core reset cleared (slot %0d, node %05h) at edge %0d after the pin rose, and the graph memory, out of its reset, takes it",
                         e, row_req_data[26*e+20 +: 6], row_req_data[26*e +: 20], cleared_watch_rise));
  end

  task automatic run_min_reset();
    int stop;
    int lost_before;
    int done_before;
    start("workload", 1'b0, 80000);
    write_register(CONTROL, 32'h20, OKAY);
    memory_latency_min[5] <= 150;
    memory_latency_max[5] <= 150;
    memory_out_of_order[5] <= 1'b0;
    cleared_watch = 1'b1;

    // the synchronizer takes the fall late in rounds 1 and 3, the rise in rounds 2 and 3
    for (int round = 0; round < 4; round++) begin
      write_register(EXPANSION_LIMIT, 32'd255, OKAY);
      current_choice = limit_choice(255);
      lost_before = lost_count;
      done_before = done_count;
      memory_request_hold[5] <= 1'b1;
      stop = source_index + 16;
      send(stop, 0);
      wait_sent(stop);
      cycles(40 + int'($urandom_range(3)));
      if (!row_req_valid[5])
        fail($sformatf("round %0d: no row request waits in engine 5", round));

      // pin low at edges 1 to 8, row_req_ready[5] high from edge 6 on
      core_rst_n <= 1'b0;
      core_late_fall <= round[0];
      cycles(4);
      memory_request_hold[5] <= 1'b0;
      cycles(4);
      core_rst_n <= 1'b1;
      core_late_rise <= round[1];

      // new queries from edge 12, under a limit with expected results
      cycles(3);
      current_choice = limit_choice(32);
      stop = source_index + 16;
      send(stop, 0);
      write_register(EXPANSION_LIMIT, 32'd32, OKAY);
      wait_sent(stop);
      wait_idle();
      if (lost_count - lost_before != 16 || done_count - done_before != 16)
        fail($sformatf("round %0d: the reset removed %0d queries and %0d returned after it, expected 16 and 16", round,
                       lost_count - lost_before, done_count - done_before));
      if (total_stale[5] != 0)
        fail($sformatf("round %0d: engine 5 took %0d stale rows after the reset", round, total_stale[5]));
      check_register(counter_address(5, 4), 32'h0, OKAY);
    end
    cleared_watch = 1'b0;
    check_counters();
  endtask

  // Power-up: both pins low from time zero, the core pin for 8 cycles and the
  // csr pin for 12 to 15 more, with every valid of the master low and bready
  // and rready high from the start. At no csr_clk rising edge that csr_phase
  // shows before the first access after the csr reset is accepted may a
  // response be given, nor a ready be high before the csr reset ends. The
  // master sees csr_clk only through the csr_phase port, which is low inside
  // the core reset and, like the handshakes, undefined before core_clk edge
  // 4, so edges 1 to 3 are only reported. power_up_strict judges them too, as
  // a record of what the port does there, where registers that no reset has
  // reached yet drive csr_phase and the handshakes.
  bit power_watch;
  bit power_strict;
  int power_edge;
  int power_csr_open;

  always @(posedge core_clk)
    if (power_watch) begin
      power_edge++;
      if (csr_phase)
        power_csr_open = csr_rst_n ? power_csr_open + 1 : 0;
      if (power_edge <= 3 && !power_strict) begin
        if (csr_phase || axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)
          $display("power-up: core_clk edge %0d, where csr_phase and the axi4-lite port are undefined: csr_phase %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   power_edge, csr_phase, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
      end
      else if (csr_phase && (axil_bvalid || axil_rvalid
                             || (power_csr_open < 4 && (axil_awready || axil_wready || axil_arready))))
        fail($sformatf("axi4-lite port at the csr_clk rising edge of core_clk edge %0d after power-up%s: awready %b wready %b bvalid %b arready %b rvalid %b",
                       power_edge, power_edge <= 3 ? string'(", where csr_phase and the port are undefined") : string'(""),
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      else if (!csr_phase && power_csr_open < 4
               && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
        $display("power-up: axi4-lite port at core_clk edge %0d, where csr_phase shows no csr_clk edge: awready %b wready %b bvalid %b arready %b rvalid %b",
                 power_edge, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
      if (csr_phase && axil_arvalid && axil_arready)
        power_watch = 1'b0;
    end

  task automatic run_power_up();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint release_edge;
    longint accepted_after;
    longint normal_read;
    int csr_extra;
    watchdog_cycles = 40000;
    load_case("directed", 1'b1);
    memories(1, 30, 1'b1, 20, 20);
    csr_extra = int'($urandom_range(3));

    // Both pins have been low since time zero. The core domain's rules hold
    // from the edge at which the top is in reset.
    while (power_edge < 3)
      @(negedge core_clk);
    judging = 1'b1;
    while (power_edge < 8)
      @(negedge core_clk);
    core_rst_n <= 1'b1;
    cycles(12 + csr_extra);

    // a read waits through the release
    csr_rst_n <= 1'b1;
    release_edge = u_axil.csr_edges;
    u_axil.read(CONTROL, data, response, done);
    accepted_after = u_axil.read_accept_edge + 1 - release_edge;
    if (!done || data !== 32'h3f || response !== OKAY)
      fail($sformatf("first read after power-up returned %08h (%b)", data, response));
    if (power_watch)
      fail("the first read after power-up was not seen accepted");
    $asserton;
    u_axil.read(EXPANSION_LIMIT, data, response, done);
    normal_read = u_axil.read_accept_edge - u_axil.read_start_edge;
    if (!done || data !== 32'h20 || response !== OKAY)
      fail($sformatf("read of EXPANSION_LIMIT after power-up returned %08h (%b)", data, response));
    if (accepted_after < 4 || accepted_after > 4 + normal_read)
      fail($sformatf("the read held through the power-up release was accepted %0d csr_clk edges after the pin rose",
                     accepted_after));
    $display("power-up: csr_rst_n rose %0d cycles after core_rst_n, first read accepted at csr_clk edge %0d after it",
             12 + csr_extra, accepted_after);

    new_round(32);
    check_counters();
    send(query_count, 20);
    wait_sent(query_count);
    wait_idle();
    check_counters();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "directed": run_directed();
      "drain": run_drain();
      "fairness": run_fairness();
      "deadlock": run_deadlock();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "csr_reset": run_csr_reset();
      "reset_length": run_reset_length();
      "min_reset": run_min_reset();
      "power_up": run_power_up();
      "power_up_strict": run_power_up();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // The design's assertions hold from the first reset on. A netlist starts
  // from random register values, and the engines' resets arrive through a
  // chain of registers, so assertions wait until the first reset is done.
  initial begin
    $assertoff;
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    judging = 1'b0;
    watchdog_cycles = 100000;
    core_since_fall = 0;
    core_since_rise = 0;
    csr_since_fall = 0;
    csr_since_rise = 0;
    csr_low_edges = 0;
    csr_window_reached = 1'b0;
    last_csr_phase = 1'b0;
    release_held = '{default: 1'b0};
    release_checked = '{default: 0};
    hold_waiting = '{default: 1'b0};
    hold_checked = '{default: 0};
    source_enable = 1'b0;
    source_restart = 1'b0;
    source_stop = 0;
    source_gap = 0;
    sink_hold = 1'b0;
    sink_stall = 0;
    sink_period = 1;
    axil_abandon = 1'b0;
    axil_response_hold = 1'b0;
    core_late_fall = 1'b0;
    core_late_rise = 1'b0;
    core_fall_late = 1'b0;
    core_rise_late = 1'b0;
    cleared_watch = 1'b0;
    cleared_watch_rise = 0;
    power_edge = 0;
    power_csr_open = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    axil_ready_from_start = test_name == "power_up" || test_name == "power_up_strict";
    power_watch = axil_ready_from_start;
    power_strict = test_name == "power_up_strict";
    window_open = 1'b0;
    window_done = 1'b0;
    window_rows = 0;
    hop_max = 0;
    latency_bound = 0;
    query_latency_max = 0;
    writes_owed = 0;
    reads_owed = 0;
    run_expansions = 0;
    run_overflows = 0;
    run_overflow_expansions = 0;
    current_choice = 0;
    for (int e = 0; e < ENGINES; e++) begin
      last_row_cycle[e] = -2;
      window_starved[e] = 0;
      window_refused[e] = 0;
      reached_active[e] = 1'b0;
      settled_cycle = -1;
      results_of_engine[e] = 0;
      rows_accepted[e] = 0;
      starts_of_engine[e] = 0;
      memory_request_hold[e] = 1'b0;
      memory_keep[e] = 1'b0;
      memory_inject[e] = 1'b0;
      memory_inject_tag[e] = '0;
    end
    memories(20, 28, 1'b1, 0, 0);
    clear_results();
    for (int e = 0; e < ENGINES; e++)
      clear_engine(e);
    new_round(32);
    run_test(test_name);
    finish_run();
  end

endmodule
