module gse_scorer (
  input  logic [15:0][2:0] nibble_count,
  output logic [6:0]       distance
);

  logic [7:0][3:0]  sum_eights;
  logic [3:0][4:0]  sum_sixteens;
  logic [1:0][5:0]  sum_halves;

  // balanced adder tree over the counts of four bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum_eights[i] = {1'b0, nibble_count[2*i]} + {1'b0, nibble_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_sixteens[i] = {1'b0, sum_eights[2*i]} + {1'b0, sum_eights[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_halves[i] = {1'b0, sum_sixteens[2*i]} + {1'b0, sum_sixteens[2*i+1]};
    end
    distance = {1'b0, sum_halves[0]} + {1'b0, sum_halves[1]};
  end

endmodule
