module gse_result_sink (
  input  logic core_clk,
  output logic result_ready,

  // back-pressure pattern
  input  bit   hold_low,
  input  int   stall_percent,
  input  int   ready_period
);

  int phase;

  always @(posedge core_clk) begin
    phase <= (phase + 1) % ready_period;
    if (hold_low)
      result_ready <= 1'b0;
    else if (ready_period > 1)
      result_ready <= (phase == 0);
    else
      result_ready <= ($urandom_range(99) >= stall_percent);
  end

  initial begin
    phase = 0;
    result_ready = 1'b0;
  end

endmodule
