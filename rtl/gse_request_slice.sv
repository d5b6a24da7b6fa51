module gse_request_slice (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        engine_valid,
  output logic        engine_ready,
  input  logic [25:0] engine_data,
  output logic        port_valid,
  input  logic        port_ready,
  output logic [25:0] port_data
);

  logic        local_reset_n;
  logic        accept;
  logic        skid_valid;
  logic [25:0] skid_data;
  logic        port_free;

  // registered reset, as the engine keeps one, so that both sides of the
  // engine's request port enter and leave reset together
  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // The engine sees a ready from this stage's own flip-flops, so the port's
  // row_req_ready reaches flip-flops only. A request accepted while the port
  // register is held waits in the skid register.
  assign engine_ready = !skid_valid && local_reset_n;
  assign accept = engine_valid && engine_ready;
  assign port_free = !port_valid || port_ready;

  // port register and skid register
  // port_valid is cleared from the unregistered reset, one cycle ahead, so it
  // is already low in every cycle in which local_reset_n is and needs no gate
  // after its flip-flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      port_data <= skid_data;
    end else if (port_free && accept) begin
      port_data <= engine_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && accept) begin
      skid_data <= engine_data;
    end
  end

endmodule
