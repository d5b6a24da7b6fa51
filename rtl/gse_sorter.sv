module gse_sorter (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            load_middle,
  input  logic            load_output,
  input  logic [7:0][6:0]  in_distance,
  input  logic [7:0][19:0] in_index,
  output logic [7:0][6:0]  out_distance,
  output logic [7:0][19:0] out_index
);

  // Keys are {distance, lane}, so every key is distinct and ties go to the lower lane.
  typedef struct packed {
    logic [6:0]  distance;
    logic [2:0]  lane;
    logic [19:0] index;
  } element_t;

  element_t [7:0] inputs;
  element_t [7:0] first_layer;
  element_t [7:0] second_layer;
  element_t [7:0] third_layer;
  element_t [7:0] middle;
  element_t [7:0] fourth_layer;
  element_t [7:0] fifth_layer;
  element_t [7:0] sixth_layer;

  function automatic element_t [7:0] exchange(input element_t [7:0] elements, input int block, input int span);
    element_t [7:0] result;
    result = elements;
    for (int i = 0; i < 8; i++) begin
      if ((i ^ span) > i) begin
        logic ascending;
        logic greater;
        ascending = (i & block) == 0;
        greater = {elements[i].distance, elements[i].lane} > {elements[i ^ span].distance, elements[i ^ span].lane};
        if (greater == ascending) begin
          result[i] = elements[i ^ span];
          result[i ^ span] = elements[i];
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      inputs[n].distance = in_distance[n];
      inputs[n].lane = 3'(n);
      inputs[n].index = in_index[n];
    end
  end

  // layers one to three
  assign first_layer = exchange(inputs, 2, 1);
  assign second_layer = exchange(first_layer, 4, 2);
  assign third_layer = exchange(second_layer, 4, 1);

  logic middle_clk;
  logic output_clk;

  gse_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (load_middle),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle <= third_layer;
  end

  // layers four to six
  assign fourth_layer = exchange(middle, 8, 4);
  assign fifth_layer = exchange(fourth_layer, 8, 2);
  assign sixth_layer = exchange(fifth_layer, 8, 1);

  gse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int n = 0; n < 8; n++) begin
      out_distance[n] <= sixth_layer[n].distance;
      out_index[n] <= sixth_layer[n].index;
    end
  end

endmodule
