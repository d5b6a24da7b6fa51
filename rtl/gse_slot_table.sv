module gse_slot_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        load_accept,
  input  logic [19:0] load_entry,
  input  logic [15:0] load_id,
  output logic [5:0]  load_slot,

  input  logic        code_write,
  input  logic [5:0]  code_slot,
  output logic        codes_below_limit,

  input  logic        activation_enable,
  output logic        activation,
  output logic [5:0]  activation_slot,
  output logic [5:0]  activation_pick,

  input  logic        finish,
  input  logic        finish_drain,
  input  logic [5:0]  finish_slot,

  output logic        drain_waiting,
  output logic [5:0]  drain_slot,
  input  logic        drain_done,
  input  logic [5:0]  drain_done_slot,

  input  logic        writeback,
  input  logic [5:0]  writeback_slot,

  input  logic        request_set,
  input  logic [5:0]  request_slot,
  input  logic        row_clear,
  input  logic [5:0]  row_slot,
  output logic        row_outstanding,

  input  logic [4:0]  count_filter,
  output logic [7:0]  count_value,
  input  logic        count_step,
  input  logic [4:0]  count_step_filter,
  input  logic [7:0]  count_step_value,

  input  logic [5:0]  entry_lookup_slot,
  output logic [19:0] entry_lookup,
  input  logic [5:0]  id_lookup_slot,
  output logic [15:0] id_lookup,
  input  logic [5:0]  empty_lookup_slot,
  output logic        empty_lookup
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    LOADING  = 3'd1,
    WAITING  = 3'd2,
    ACTIVE   = 3'd3,
    DRAINING = 3'd4
  } slot_state_t;

  slot_state_t [63:0] state;
  logic [63:0]        free;
  logic [63:0]        waiting;
  logic [63:0]        active;
  logic [63:0]        draining;
  logic [63:0]        pair_free;
  logic [63:0]        ready_to_activate;
  logic [6:0]         written_count;
  logic               code_fill;
  logic [63:0][19:0]  entry;
  logic [63:0][15:0]  id;
  logic [63:0]        empty;
  logic [63:0]        outstanding;
  logic [63:0]        just_set;
  logic [7:0]         count [32];

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      free[s] = state[s] == FREE;
      waiting[s] = state[s] == WAITING;
      active[s] = state[s] == ACTIVE;
      draining[s] = state[s] == DRAINING;
    end
  end

  // slot choice, a free slot with a free partner first
  logic       pair_found;
  logic [5:0] pair_slot;
  logic       free_found;
  logic [5:0] free_slot;

  assign pair_free = free & {free[31:0], free[63:32]};

  gse_first_one #(
    .WIDTH      (64),
    .INDEX_BITS (6)
  ) u_pair_pick (
    .bits  (pair_free),
    .found (pair_found),
    .index (pair_slot)
  );

  gse_first_one #(
    .WIDTH      (64),
    .INDEX_BITS (6)
  ) u_free_pick (
    .bits  (free),
    .found (free_found),
    .index (free_slot)
  );

  assign load_slot = pair_found ? pair_slot : free_slot;

  // activation
  // A waiting slot takes over its filter once the partner slot is not active. The candidate is picked
  // one cycle early, which is safe because no slot becomes active in that cycle.
  logic       candidate_found;
  logic [5:0] candidate_pick;
  logic       candidate_valid;
  logic [5:0] candidate_slot;

  assign ready_to_activate = waiting & ~{active[31:0], active[63:32]};

  gse_first_one #(
    .WIDTH      (64),
    .INDEX_BITS (6)
  ) u_activation_pick (
    .bits  (ready_to_activate),
    .found (candidate_found),
    .index (candidate_pick)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= !activation_enable && candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= candidate_pick;
  end

  assign activation_pick = candidate_pick;

  assign activation = activation_enable && candidate_valid;
  assign activation_slot = candidate_slot;

  // next draining slot to read out
  gse_first_one #(
    .WIDTH      (64),
    .INDEX_BITS (6)
  ) u_drain_pick (
    .bits  (draining),
    .found (drain_waiting),
    .index (drain_slot)
  );

  // Code writes may take a row cycle only while the slots fill, from fewer
  // than 32 written codes up to 48. In steady state the count steps around
  // 48 at every finish, and a plain threshold would then cost rows.
  always_ff @(posedge clk) begin
    if (reset) begin
      code_fill <= 1'b1;
    end else if (written_count >= 7'd48) begin
      code_fill <= 1'b0;
    end else if (written_count < 7'd32) begin
      code_fill <= 1'b1;
    end
  end

  assign codes_below_limit = code_fill && written_count < 7'd48;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= {64{FREE}};
    end else begin
      if (load_accept) begin
        state[load_slot] <= LOADING;
      end
      if (code_write) begin
        state[code_slot] <= WAITING;
      end
      if (activation) begin
        state[activation_slot] <= ACTIVE;
      end
      if (finish) begin
        state[finish_slot] <= finish_drain ? DRAINING : FREE;
      end
      if (drain_done) begin
        state[drain_done_slot] <= FREE;
      end
    end
  end

  // slots that hold a written query code
  always_ff @(posedge clk) begin
    if (reset) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + 7'(code_write) - 7'(finish && !finish_drain) - 7'(drain_done);
    end
  end

  // entry node and query ID, one clock gate a slot
  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic        slot_clk;
    logic [19:0] slot_entry;
    logic [15:0] slot_id;

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_accept && load_slot == 6'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= load_entry;
      slot_id <= load_id;
    end

    assign entry[s] = slot_entry;
    assign id[s] = slot_id;
  end

  // A new beam reads as empty until its first write-back.
  always_ff @(posedge clk) begin
    if (load_accept) begin
      empty[load_slot] <= 1'b1;
    end
    if (writeback) begin
      empty[writeback_slot] <= 1'b0;
    end
  end

  // A row accepted at the edge that queues its slot's request is stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      just_set <= '0;
    end else begin
      just_set <= '0;
      if (request_set) begin
        just_set[request_slot] <= 1'b1;
      end
      if (row_clear) begin
        outstanding[row_slot] <= 1'b0;
      end
      if (request_set) begin
        outstanding[request_slot] <= 1'b1;
      end
    end
  end

  assign row_outstanding = outstanding[row_slot] && !just_set[row_slot];

  always_ff @(posedge clk) begin
    if (count_step) begin
      count[count_step_filter] <= count_step_value;
    end
    if (activation) begin
      count[activation_slot[4:0]] <= '0;
    end
  end

  assign count_value = count[count_filter];
  assign entry_lookup = entry[entry_lookup_slot];
  assign id_lookup = id[id_lookup_slot];
  assign empty_lookup = empty[empty_lookup_slot];

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(load_accept && !free_found));
      assert (!(activation && !ready_to_activate[activation_slot]));
      assert (!(code_write && state[code_slot] != LOADING));
      assert (!(finish && state[finish_slot] != ACTIVE));
      assert (!(drain_done && state[drain_done_slot] != DRAINING));
      assert (!(count_step && activation && count_step_filter == activation_slot[4:0]));
      assert (!(request_set && outstanding[request_slot]));
    end
  end

endmodule
