module gse_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_stage_n;

  // no asynchronous clear, since no ASAP7 scan flip-flop has one
  always_ff @(posedge clk) begin
    first_stage_n <= async_reset_n;
    reset_n <= first_stage_n;
  end

endmodule
