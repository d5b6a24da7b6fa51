module gse_cluster_replay;

  // clock and resets
  logic core_clk;
  logic core_rst_n;
  logic csr_rst_n;
  logic csr_phase;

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
  logic [5:0] row_req_valid;
  logic [5:0] row_req_ready;
  logic [155:0] row_req_data;
  logic [5:0] row_valid;
  logic [5:0] row_ready;
  logic [4067:0] row_data;

  // scan
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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
    .scan_mode       (scan_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // stimulus file
  int file;
  int edges;
  longint next_edge;
  int next_port;
  logic [4095:0] next_value;
  bit more;

  function automatic void read_next();
    int count;
    count = $fscanf(file, "%d %d %h\n", next_edge, next_port, next_value);
    more = count == 3;
  endfunction

  // Every value read is the one that the legacy bench's own trace saw at
  // that edge. The port numbers are those of gse_cluster_trace.
  function automatic void drive(input int port, input logic [4095:0] value);
    case (port)
      0: core_rst_n = value[0];
      1: csr_rst_n = value[0];
      3: query_valid = value[0];
      5: query_code = value[63:0];
      6: query_entry = value[19:0];
      7: query_id = value[15:0];
      9: result_ready = value[0];
      13: axil_awvalid = value[0];
      15: axil_awaddr = value[11:0];
      16: axil_wvalid = value[0];
      18: axil_wdata = value[31:0];
      19: axil_wstrb = value[3:0];
      21: axil_bready = value[0];
      23: axil_arvalid = value[0];
      25: axil_araddr = value[11:0];
      27: axil_rready = value[0];
      31: row_req_ready = value[5:0];
      33: row_valid = value[5:0];
      35: row_data = value[4067:0];
      36: scan_mode = value[0];
      37: scan_enable = value[0];
      38: scan_in = value[7:0];
      default: $fatal(1, "stimulus for port %0d, which is not an input", port);
    endcase
  endfunction

  function automatic void drive_edge(input longint at);
    while (more && next_edge == at) begin
      drive(next_port, next_value);
      read_next();
    end
    if (more && next_edge < at)
      $fatal(1, "stimulus out of order at edge %0d", next_edge);
  endfunction

  // The design's assertions hold once its reset is done, as in the
  // testbench. Inputs for each edge are applied at the falling edge before it.
  initial begin
    string path;
    real period_ns;
    realtime high;
    realtime low;
    longint edge_count;
    int assert_from;
    $assertoff;
    if (!$value$plusargs("assert_from=%d", assert_from))
      assert_from = 0;
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus given");
    if (!$value$plusargs("edges=%d", edges))
      $fatal(1, "no +edges given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    read_next();
    core_clk = 1'b0;
    drive_edge(0);
    if (assert_from == 0)
      $asserton;
    for (edge_count = 1; edge_count <= edges; edge_count++) begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
      if (edge_count < edges)
        drive_edge(edge_count);
      if (edge_count == assert_from)
        $asserton;
    end
    if (more)
      $fatal(1, "stimulus left after %0d edges", edges);
    $display("REPLAY DONE %0d edges", edges);
    $finish;
  end

endmodule
