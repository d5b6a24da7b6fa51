module gse_dispatch #(
  parameter int ENGINES = 6,
  parameter int SLOTS = 64,
  parameter int BUFFER_DEPTH = 1
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [ENGINES-1:0] engine_enable,
  input  logic               query_valid,
  output logic               dispatch_valid,
  output logic [2:0]         dispatch_engine,
  input  logic [ENGINES-1:0] buffer_return,
  input  logic [ENGINES-1:0] slot_return,
  output logic [ENGINES-1:0] engine_idle
);

  localparam int CreditWidth = $clog2(SLOTS + 1);
  localparam int SpaceWidth = $clog2(BUFFER_DEPTH + 1);

  logic [CreditWidth-1:0] slot_credit [ENGINES];
  logic [SpaceWidth-1:0]  buffer_space [ENGINES];
  logic [2:0]             last_engine;
  logic [ENGINES-1:0]     candidate;
  logic [2:0]             next_engine;
  logic                   next_found;
  logic [ENGINES-1:0]     dispatch_select;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return (index >= 4'(ENGINES)) ? 3'(index - 4'(ENGINES)) : 3'(index);
  endfunction

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      candidate[e] = engine_enable[e] && (slot_credit[e] != '0);
    end
  end

  // round robin from the engine after the last one served
  always_comb begin
    next_engine = last_engine;
    next_found = 1'b0;
    for (int step = ENGINES; step >= 1; step--) begin
      if (candidate[wrap(4'(last_engine) + 4'(step))]) begin
        next_engine = wrap(4'(last_engine) + 4'(step));
        next_found = 1'b1;
      end
    end
  end

  // the bus never stalls, so an engine is served only while its load buffer
  // has an entry that no query in flight has claimed; otherwise the queue
  // waits for that engine to keep the round-robin order
  assign dispatch_valid = query_valid && next_found && (buffer_space[next_engine] != '0);
  assign dispatch_engine = next_engine;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      dispatch_select[e] = dispatch_valid && (next_engine == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_engine <= 3'(ENGINES - 1);
    end else if (dispatch_valid) begin
      last_engine <= next_engine;
    end
  end

  // slot credits and buffer entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!reset_n) begin
        slot_credit[e] <= CreditWidth'(SLOTS);
        buffer_space[e] <= SpaceWidth'(BUFFER_DEPTH);
      end else begin
        slot_credit[e] <= slot_credit[e] - CreditWidth'(dispatch_select[e]) + CreditWidth'(slot_return[e]);
        buffer_space[e] <= buffer_space[e] - SpaceWidth'(dispatch_select[e]) + SpaceWidth'(buffer_return[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_idle[e] = slot_credit[e] == CreditWidth'(SLOTS);
    end
  end

endmodule
