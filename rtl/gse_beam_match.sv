module gse_beam_match #(
  parameter int BEAM_DEPTH = 16
) (
  input  logic [BEAM_DEPTH-1:0][27:0] beam,
  input  logic [7:0][19:0]            lane_index,
  output logic [7:0]                  match
);

  logic [27:0]           entry [BEAM_DEPTH];
  logic [BEAM_DEPTH-1:0] occupied;

  always_comb begin
    for (int i = 0; i < BEAM_DEPTH; i++) begin
      entry[i] = beam[i];
      occupied[i] = entry[i][26:20] != 7'd127;
    end
    for (int n = 0; n < 8; n++) begin
      match[n] = 1'b0;
      for (int i = 0; i < BEAM_DEPTH; i++) begin
        match[n] = match[n] | (occupied[i] && entry[i][19:0] == lane_index[n]);
      end
    end
  end

endmodule
