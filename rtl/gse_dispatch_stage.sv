module gse_dispatch_stage #(
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        west_valid,
  input  logic [2:0]  west_engine,
  input  logic [99:0] west_query,
  output logic        east_valid,
  output logic [2:0]  east_engine,
  output logic [99:0] east_query,
  output logic        load_valid,
  input  logic        load_ready,
  output logic [63:0] load_code,
  output logic [19:0] load_entry,
  output logic [15:0] load_id,
  output logic        load_taken
);

  logic        bus_valid;
  logic [2:0]  bus_engine;
  logic [99:0] bus_query;
  logic        bus_clk;
  logic        push;
  logic        head_valid;
  logic        head_clk;
  logic [99:0] head_query;

  // bus register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= west_valid;
    end
  end

  gse_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_engine <= west_engine;
    bus_query <= west_query;
  end

  assign push = bus_valid && (bus_engine == 3'(POSITION));
  assign east_valid = bus_valid && (bus_engine != 3'(POSITION));
  assign east_engine = bus_engine;
  assign east_query = bus_query;

  // one-entry load buffer, always empty at a push because dispatch counts it
  assign load_valid = head_valid && reset_n;
  assign load_taken = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || (head_valid && !load_taken);
    end
  end

  gse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_query <= bus_query;
  end

  assign load_code = head_query[63:0];
  assign load_entry = head_query[83:64];
  assign load_id = head_query[99:84];

endmodule
