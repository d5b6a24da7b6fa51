module gse_request_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        push,
  input  logic [25:0] push_data,
  input  logic        transfer,
  output logic        request_valid,
  output logic [25:0] request_data
);

  logic        output_free;
  logic        queue_pop;
  logic        queue_push;
  logic [25:0] queue_head;
  logic        queue_empty;
  logic        queue_full;

  // The output register is loaded directly while the queue is empty, which adds no cycle to the hop.
  assign output_free = !request_valid || transfer;
  assign queue_pop = output_free && !queue_empty;
  assign queue_push = push && !(output_free && queue_empty);

  gse_fifo #(
    .WIDTH        (26),
    .ADDRESS_BITS (5)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_data   (push_data),
    .pop         (queue_pop),
    .head        (queue_head),
    .empty       (queue_empty),
    .full        (queue_full),
    // verilator lint_off PINCONNECTEMPTY
    .count       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (output_free) begin
      request_valid <= !queue_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      request_data <= queue_head;
    end else if (output_free && push) begin
      request_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && queue_full));
    end
  end

endmodule
