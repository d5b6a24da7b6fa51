module gse_graph_memory
  import gse_bench_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // row request in
  input  logic                row_req_valid,
  output logic                row_req_ready,
  input  logic [25:0]         row_req_data,

  // row out
  output logic                row_valid,
  input  logic                row_ready,
  output logic [ROW_BITS-1:0] row_data,

  // behaviour
  input  int                  latency_min,
  input  int                  latency_max,
  input  bit                  out_of_order,
  input  int                  request_stall_percent,
  input  int                  row_gap_percent,
  input  bit                  request_hold_low,
  input  bit                  keep_through_reset,
  input  bit                  inject,
  input  logic [5:0]          inject_tag,

  output int                  pending
);

  logic [25:0] queue_request [$];
  longint queue_due [$];
  longint cycle;
  logic ready_q;

  assign pending = queue_request.size() + int'(row_valid);

  // request side
  // The pin gates ready, so no request is taken while it is low, and the
  // first edge that sees it high again may take one.
  assign row_req_ready = ready_q && (core_rst_n || keep_through_reset);

  always @(posedge core_clk) begin
    if (request_hold_low)
      ready_q <= 1'b0;
    else if (!core_rst_n && !keep_through_reset)
      ready_q <= 1'b1;
    else
      ready_q <= ($urandom_range(99) >= request_stall_percent);
  end

  // row side
  always @(posedge core_clk) begin
    int latency;
    int choice;
    int eligible [$];

    cycle <= cycle + 1;

    if (!core_rst_n && !keep_through_reset) begin
      queue_request.delete();
      queue_due.delete();
      row_valid <= 1'b0;
    end else begin
      if (row_valid && row_ready)
        row_valid <= 1'b0;

      if (row_req_valid && row_req_ready) begin
        latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
        queue_request.push_back(row_req_data);
        queue_due.push_back(cycle + longint'(latency));
      end

      if (inject) begin
        queue_request.push_back({inject_tag, 20'($urandom)});
        queue_due.push_back(cycle);
      end

      // a row is held until its transfer
      if (!row_valid || row_ready) begin
        eligible.delete();
        foreach (queue_due[index])
          if (queue_due[index] <= cycle)
            eligible.push_back(index);
        if (eligible.size() > 0 && $urandom_range(99) >= row_gap_percent) begin
          choice = out_of_order ? eligible[$urandom_range(eligible.size() - 1)] : eligible[0];
          row_valid <= 1'b1;
          row_data <= row_word(queue_request[choice][19:0], queue_request[choice][25:20]);
          queue_request.delete(choice);
          queue_due.delete(choice);
        end
      end
    end
  end

  initial begin
    cycle = 0;
    row_valid = 1'b0;
    ready_q = 1'b0;
    row_data = '0;
  end

endmodule
