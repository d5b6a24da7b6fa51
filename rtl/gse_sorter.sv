module gse_sorter (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           load_first,
  input  logic           load_second,
  input  logic           load_output,
  input  logic [7:0][6:0] in_distance,
  output logic [6:0]      best_distance,
  output logic [2:0]      best_lane,
  output logic [7:0][6:0] out_distance,
  output logic [7:0][2:0] out_lane
);

  // Keys are {distance, lane}, so every key is distinct and ties go to the lower lane.
  // Only keys move through the network, and the lane selects the index after it.
  logic [7:0][9:0] inputs;
  logic [7:0][9:0] first_layer;
  logic [7:0][9:0] second_layer;
  logic [7:0][9:0] after_first;
  logic [7:0][9:0] third_layer;
  logic [7:0][9:0] fourth_layer;
  logic [7:0][9:0] after_second;
  logic [7:0][9:0] fifth_layer;
  logic [7:0][9:0] sixth_layer;
  logic            first_clk;
  logic            second_clk;
  logic            output_clk;
  logic [7:0][6:0] sorted_distance;
  logic [7:0][2:0] sorted_lane;

  function automatic logic [7:0][9:0] exchange(input logic [7:0][9:0] keys, input int block, input int span);
    logic [7:0][9:0] result;
    result = keys;
    for (int i = 0; i < 8; i++) begin
      if ((i ^ span) > i) begin
        if ((keys[i] > keys[i ^ span]) == ((i & block) == 0)) begin
          result[i] = keys[i ^ span];
          result[i ^ span] = keys[i];
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      inputs[n] = {in_distance[n], 3'(n)};
    end
  end

  // layers one and two
  assign first_layer = exchange(inputs, 2, 1);
  assign second_layer = exchange(first_layer, 4, 2);

  gse_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    after_first <= second_layer;
  end

  // After layer two the least key of each half is in positions 0 and 1 or 6 and 7,
  // which gives the best survivor one stage before the sort ends.
  logic [9:0] best_low;
  logic [9:0] best_high;
  logic [9:0] best_key;

  assign best_low = after_first[0] < after_first[1] ? after_first[0] : after_first[1];
  assign best_high = after_first[6] < after_first[7] ? after_first[6] : after_first[7];
  assign best_key = best_low < best_high ? best_low : best_high;

  // layers three and four
  assign third_layer = exchange(after_first, 4, 1);
  assign fourth_layer = exchange(third_layer, 8, 4);

  gse_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    after_second <= fourth_layer;
    best_distance <= best_key[9:3];
    best_lane <= best_key[2:0];
  end

  // layers five and six
  assign fifth_layer = exchange(after_second, 8, 2);
  assign sixth_layer = exchange(fifth_layer, 8, 1);

  for (genvar n = 0; n < 8; n++) begin : g_output
    assign sorted_distance[n] = sixth_layer[n][9:3];
    assign sorted_lane[n] = sixth_layer[n][2:0];
  end

  gse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_distance <= sorted_distance;
    out_lane <= sorted_lane;
  end

endmodule
