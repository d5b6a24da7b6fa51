module gse_clock_divider (
  input  logic core_clk,
  input  logic scan_mode,
  input  logic early_reset_n,
  input  logic reset_n,
  output logic csr_clk,
  output logic csr_phase
);

  // The phase flop toggles and lets every second core_clk pulse through the
  // gate. early_reset_n leads reset_n by one cycle, so the flop is already
  // high in the first cycle after release, which ends on a csr_clk edge.
  always_ff @(posedge core_clk) begin
    csr_phase <= early_reset_n && (!reset_n || !csr_phase);
  end

  // The gate's output is the source of the generated clock. In shift mode
  // its test enable passes every core_clk pulse.
  gse_clock_gate u_csr_clock_gate (
    .clk         (core_clk),
    .enable      (csr_phase),
    .test_enable (scan_mode),
    .gated_clk   (csr_clk)
  );

endmodule
