module gse_stat_counters #(
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        event_expansion,
  input  logic [3:0]  event_filter_hits,
  input  logic [3:0]  event_filter_overflows,
  input  logic        event_stale_row,
  input  logic        result_taken,
  input  logic [2:0]  read_position,
  input  logic [2:0]  read_counter,
  input  logic [31:0] east_read,
  output logic [31:0] west_read
);

  logic        expansion_seen;
  logic [3:0]  hits_seen;
  logic [3:0]  overflows_seen;
  logic        stale_seen;
  logic        result_seen;
  logic [31:0] expansions;
  logic [31:0] queries;
  logic [31:0] filter_hits;
  logic [31:0] filter_overflows;
  logic [31:0] stale_rows;
  logic [31:0] local_read;

  // Events are registered before they are counted, so a counter moves one
  // cycle after its event and its carry chain starts from flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expansion_seen <= 1'b0;
      hits_seen <= '0;
      overflows_seen <= '0;
      stale_seen <= 1'b0;
      result_seen <= 1'b0;
    end else begin
      expansion_seen <= event_expansion;
      hits_seen <= event_expansion ? event_filter_hits : 4'd0;
      overflows_seen <= event_expansion ? event_filter_overflows : 4'd0;
      stale_seen <= event_stale_row;
      result_seen <= result_taken;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expansions <= '0;
      queries <= '0;
      filter_hits <= '0;
      filter_overflows <= '0;
      stale_rows <= '0;
    end else begin
      expansions <= expansions + 32'(expansion_seen);
      queries <= queries + 32'(result_seen);
      filter_hits <= filter_hits + 32'(hits_seen);
      filter_overflows <= filter_overflows + 32'(overflows_seen);
      stale_rows <= stale_rows + 32'(stale_seen);
    end
  end

  // read bus towards the control registers, one register a position
  always_comb begin
    case (read_counter)
      3'd0: local_read = expansions;
      3'd1: local_read = queries;
      3'd2: local_read = filter_hits;
      3'd3: local_read = filter_overflows;
      default: local_read = stale_rows;
    endcase
  end

  always_ff @(posedge clk) begin
    west_read <= (read_position == 3'(POSITION)) ? local_read : east_read;
  end

endmodule
