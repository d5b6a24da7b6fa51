module gse_query_source (
  input  logic         core_clk,

  // query out
  output logic         query_valid,
  input  logic         query_ready,
  output logic [63:0]  query_code,
  output logic [19:0]  query_entry,
  output logic [15:0]  query_id,

  // queries from the case
  input  bit           restart,
  input  bit           enable,
  input  int           stop_index,
  input  int           gap_percent,
  input  logic [103:0] query_word,
  input  logic [103:0] next_word,
  output int           index
);

  // a raised valid is held with its payload until the transfer
  always @(posedge core_clk) begin
    if (restart) begin
      index <= 0;
      query_valid <= 1'b0;
    end else if (query_valid && query_ready) begin
      index <= index + 1;
      if (enable && index + 1 < stop_index && $urandom_range(99) >= gap_percent)
        {query_code, query_entry, query_id} <= next_word[99:0];
      else
        query_valid <= 1'b0;
    end else if (!query_valid && enable && index < stop_index && $urandom_range(99) >= gap_percent) begin
      query_valid <= 1'b1;
      {query_code, query_entry, query_id} <= query_word[99:0];
    end
  end

  initial begin
    index = 0;
    query_valid = 1'b0;
    query_code = '0;
    query_entry = '0;
    query_id = '0;
  end

endmodule
