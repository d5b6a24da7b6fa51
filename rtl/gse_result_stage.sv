module gse_result_stage #(
  parameter int POSITION = 0,
  parameter int LAST_POSITION = 5
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         engine_valid,
  output logic         engine_ready,
  input  logic [15:0]  engine_id,
  input  logic [319:0] engine_index,
  input  logic [111:0] engine_distance,
  input  logic         east_valid,
  input  logic [447:0] east_result,
  output logic         east_taken,
  output logic         west_valid,
  output logic [447:0] west_result,
  input  logic         west_taken,
  output logic         engine_taken
);

  localparam int EastShare = LAST_POSITION - POSITION;

  logic [2:0] east_turns;
  logic       local_turn;
  logic       load;
  logic       result_clk;

  // a stage loads only while empty, so no ready path runs along the chain
  // and each stage passes at most one result every two cycles
  assign local_turn = east_turns == 3'(EastShare);
  assign engine_ready = !west_valid && (!east_valid || local_turn) && reset_n;
  assign engine_taken = engine_ready && engine_valid;
  assign east_taken = !west_valid && east_valid && !engine_taken;
  assign load = engine_taken || east_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= west_valid ? !west_taken : load;
    end
  end

  // east share, counted only while both inputs wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_turns <= '0;
    end else if (engine_taken) begin
      east_turns <= '0;
    end else if (east_taken && engine_valid) begin
      east_turns <= east_turns + 3'd1;
    end
  end

  gse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    west_result <= ({448{engine_taken}} & {engine_id, engine_index, engine_distance}) | ({448{east_taken}} & east_result);
  end

endmodule
