module gse_merge #(
  parameter int BEAM_DEPTH = 16
) (
  input  logic [BEAM_DEPTH-1:0][27:0] beam,
  input  logic [BEAM_DEPTH-1:0]       beam_mark,
  input  logic [BEAM_DEPTH-1:0][7:0]  nearer,
  input  logic [7:0][6:0]             new_distance,
  input  logic [7:0][19:0]            new_index,
  input  logic                        new_mark,
  output logic [BEAM_DEPTH-1:0][27:0] merged
);

  // Bit c + 1 of new_ahead[i] is set when at least c + 1 new entries are strictly nearer than beam entry i
  // (bit c of nearer), and bit c + 1 of beam_ahead[j] when at least c + 1 beam entries are not farther than
  // new entry j. Both are thermometer codes with a guard bit at each end.
  logic [9:0]                    new_ahead [BEAM_DEPTH];
  logic [BEAM_DEPTH+1:0]         beam_ahead [8];
  logic [27:0]                   beam_entry [BEAM_DEPTH];
  logic [27:0]                   new_entry [8];

  always_comb begin
    for (int i = 0; i < BEAM_DEPTH; i++) begin
      new_ahead[i][0] = 1'b1;
      new_ahead[i][9] = 1'b0;
    end
    for (int j = 0; j < 8; j++) begin
      beam_ahead[j][0] = 1'b1;
      beam_ahead[j][BEAM_DEPTH+1] = 1'b0;
    end
    for (int i = 0; i < BEAM_DEPTH; i++) begin
      for (int j = 0; j < 8; j++) begin
        new_ahead[i][j+1] = nearer[i][j];
        beam_ahead[j][i+1] = !new_ahead[i][j+1];
      end
    end
  end

  // the issued entry is marked expanded on its way in
  always_comb begin
    for (int i = 0; i < BEAM_DEPTH; i++) begin
      beam_entry[i] = beam[i];
      beam_entry[i][27] = beam_entry[i][27] || beam_mark[i];
    end
    for (int j = 0; j < 8; j++) begin
      new_entry[j] = {j == 0 && new_mark, new_distance[j], new_index[j]};
    end
  end

  // Beam entry i lands at i plus the new entries ahead of it, and new entry j at j plus the beam entries ahead of it.
  always_comb begin
    for (int k = 0; k < BEAM_DEPTH; k++) begin
      merged[k] = '0;
      for (int i = 0; i < BEAM_DEPTH; i++) begin
        if (i <= k && k - i <= 8) begin
          if (new_ahead[i][k-i] && !new_ahead[i][k-i+1]) begin
            merged[k] = merged[k] | beam_entry[i];
          end
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (j <= k) begin
          if (beam_ahead[j][k-j] && !beam_ahead[j][k-j+1]) begin
            merged[k] = merged[k] | new_entry[j];
          end
        end
      end
    end
  end

endmodule
