module gse_dispatch #(
  parameter int ENGINES = 6,
  parameter int SLOTS = 64
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [ENGINES-1:0] engine_enable,
  input  logic               query_valid,
  output logic               dispatch_valid,
  output logic [2:0]         dispatch_engine,
  output logic               one_slot_free,
  output logic               two_slots_free,
  input  logic [ENGINES-1:0] load_return,
  input  logic [ENGINES-1:0] slot_return,
  output logic [ENGINES-1:0] engine_idle
);

  localparam int CreditWidth = $clog2(SLOTS + 1);

  logic [ENGINES-1:0][CreditWidth-1:0] slot_credit;
  logic [ENGINES-1:0][CreditWidth-1:0] next_credit;
  logic [ENGINES-1:0]                  slot_free;
  logic [ENGINES-1:0]                  slot_spare;
  logic [ENGINES-1:0]                  load_free;
  logic [2:0]                          last_engine;
  logic [ENGINES-1:0]                  candidate;
  logic [2:0]                          next_engine;
  logic                                next_found;
  logic [ENGINES-1:0]                  dispatch_select;
  logic [ENGINES-1:0]                  open_engine;
  logic                                open_seen;
  logic                                open_pair;

  function automatic logic [2:0] wrap(input logic [3:0] index);
    return (index >= 4'(ENGINES)) ? 3'(index - 4'(ENGINES)) : 3'(index);
  endfunction

  // An engine is a candidate only if it has a free slot and no load on the
  // way, so a busy load buffer never holds up the queries for other engines.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      candidate[e] = engine_enable[e] && slot_free[e] && load_free[e];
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

  assign dispatch_valid = query_valid && next_found;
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

  // slot credits, with flags for one and for two free slots
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      next_credit[e] = slot_credit[e] - CreditWidth'(dispatch_select[e]) + CreditWidth'(slot_return[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!reset_n) begin
        slot_credit[e] <= CreditWidth'(SLOTS);
        slot_free[e] <= 1'b1;
        slot_spare[e] <= 1'b1;
      end else begin
        slot_credit[e] <= next_credit[e];
        slot_free[e] <= next_credit[e] != '0;
        slot_spare[e] <= next_credit[e] > CreditWidth'(1);
      end
    end
  end

  // one load on the way to each engine, until the engine shows room again
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_free <= '1;
    end else begin
      load_free <= (load_free & ~dispatch_select) | load_return;
    end
  end

  // free slots of the enabled engines, for the intake
  always_comb begin
    open_engine = engine_enable & slot_free;
    open_seen = 1'b0;
    open_pair = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      open_pair = open_pair || (open_seen && open_engine[e]);
      open_seen = open_seen || open_engine[e];
    end
  end

  assign one_slot_free = open_seen;
  assign two_slots_free = open_pair || ((engine_enable & slot_spare) != '0);

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_idle[e] = slot_credit[e] == CreditWidth'(SLOTS);
    end
  end

endmodule
