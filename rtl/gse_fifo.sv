module gse_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  output logic                  full,
  output logic [ADDRESS_BITS:0] count
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [ADDRESS_BITS-1:0]     write_pointer;
  logic [ADDRESS_BITS-1:0]     read_pointer;

  assign head = entries[read_pointer];
  assign empty = count == '0;
  assign full = count == (ADDRESS_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == ADDRESS_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
