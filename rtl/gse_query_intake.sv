module gse_query_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        query_valid,
  output logic        query_ready,
  input  logic [63:0] query_code,
  input  logic [19:0] query_entry,
  input  logic [15:0] query_id,
  output logic        head_valid,
  output logic [99:0] head_query,
  input  logic        pop,
  input  logic        one_slot_free,
  input  logic        two_slots_free
);

  logic        tail_valid;
  logic [99:0] tail_query;
  logic [99:0] port_query;
  logic        slot_room;
  logic        push;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign port_query = {query_id, query_entry, query_code};

  // A query in the intake has been accepted, so it must find a slot: the
  // enabled engines need one free slot more than the intake holds. Two
  // entries keep the full rate without a path from pop to query_ready.
  assign slot_room = head_valid ? two_slots_free : one_slot_free;
  assign query_ready = !tail_valid && slot_room && reset_n;
  assign push = query_valid && query_ready;
  assign head_load = (!head_valid && push) || (pop && (tail_valid || push));
  assign tail_load = push && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= pop ? (tail_valid || push) : (head_valid || push);
      tail_valid <= tail_valid ? !pop : tail_load;
    end
  end

  // payload
  gse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  gse_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_query <= tail_valid ? tail_query : port_query;
  end

  always_ff @(posedge tail_clk) begin
    tail_query <= port_query;
  end

endmodule
