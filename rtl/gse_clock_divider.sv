module gse_clock_divider (
  input  logic core_clk,
  input  logic scan_mode,
  input  logic early_reset_n,
  input  logic reset_n,
  input  logic csr_early_reset_n,
  output logic csr_clk,
  output logic csr_phase
);

  logic gate_phase;

  // The phase flop toggles and lets every second core_clk pulse through the
  // gate. early_reset_n leads reset_n by one cycle, so the flop is already
  // high in the first cycle after release, which ends on a csr_clk edge.
  // During a core reset the flop stops low after a complete high phase,
  // unless the csr pin's synchronizer (csr_early_reset_n) holds the csr reset
  // as well: then it toggles on, so that csr_clk clears the csr domain's reset
  // stages and registers inside the core reset, and at power-up the csr
  // domain is in reset before its first edge after the core reset.
  always_ff @(posedge core_clk) begin
    gate_phase <= early_reset_n ? (!reset_n || !gate_phase) : (!csr_early_reset_n && !gate_phase);
  end

  // The port shows the phase only while the core domain runs, so a master
  // sees no csr_clk edge inside a core reset.
  assign csr_phase = gate_phase && reset_n;

  // The gate's output is the source of the generated clock. In shift mode
  // its test enable passes every core_clk pulse.
  gse_clock_gate u_csr_clock_gate (
    .clk         (core_clk),
    .enable      (gate_phase),
    .test_enable (scan_mode),
    .gated_clk   (csr_clk)
  );

endmodule
