module gse_result_buffer #(
  parameter int WIDTH = 448
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_kept;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  assign head_kept = head_valid && !pop;
  assign head_load = !head_kept && (tail_valid || push);
  assign tail_load = push && (head_kept || tail_valid);
  assign count = {1'b0, head_valid} + {1'b0, tail_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_kept) begin
      tail_valid <= tail_valid || push;
    end else begin
      head_valid <= tail_valid || push;
      tail_valid <= tail_valid && push;
    end
  end

  gse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  gse_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && head_kept && tail_valid));
      assert (!(pop && !head_valid));
    end
  end

endmodule
