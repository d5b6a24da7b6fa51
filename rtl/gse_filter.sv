module gse_filter (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             row_valid,
  input  logic [7:0][19:0] row_index,
  input  logic [4:0]       row_filter,

  input  logic             live,

  input  logic             clear,
  input  logic [4:0]       clear_filter,

  output logic [7:0]       hit,
  output logic [7:0]       overflow
);

  // lane hash
  logic [7:0][19:0] mixed;
  logic [7:0][2:0]  lane_bank;
  logic [7:0][1:0]  lane_word;
  logic [7:0][5:0]  lane_bit_a;
  logic [7:0][5:0]  lane_bit_b;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      mixed[n] = row_index[n] ^ {row_index[n][12:0], row_index[n][19:13]} ^ {row_index[n][6:0], row_index[n][19:7]};
      lane_bank[n] = mixed[n][2:0];
      lane_word[n] = mixed[n][4:3];
      lane_bit_a[n] = mixed[n][10:5];
      lane_bit_b[n] = mixed[n][10:5] ^ {mixed[n][15:11], 1'b1};
    end
  end

  // word claims, two a bank, in lane order
  logic [7:0][1:0] first_word;
  logic [7:0]      has_first;
  logic [7:0][1:0] second_word;
  logic [7:0]      has_second;
  logic [7:0]      lane_second;
  logic [7:0]      lane_tested;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      first_word[b] = '0;
      has_first[b] = 1'b0;
      for (int n = 7; n >= 0; n--) begin
        if (lane_bank[n] == 3'(b)) begin
          first_word[b] = lane_word[n];
          has_first[b] = 1'b1;
        end
      end
      second_word[b] = '0;
      has_second[b] = 1'b0;
      for (int n = 7; n >= 0; n--) begin
        if (lane_bank[n] == 3'(b) && lane_word[n] != first_word[b]) begin
          second_word[b] = lane_word[n];
          has_second[b] = 1'b1;
        end
      end
    end
    for (int n = 0; n < 8; n++) begin
      lane_second[n] = lane_word[n] != first_word[lane_bank[n]];
      lane_tested[n] = !lane_second[n] || lane_word[n] == second_word[lane_bank[n]];
    end
  end

  // stage 1
  logic [7:0][2:0] stage1_bank;
  logic [7:0][5:0] stage1_bit_a;
  logic [7:0][5:0] stage1_bit_b;
  logic [7:0]      stage1_second;
  logic [7:0]      stage1_tested;
  logic [7:0][1:0] stage1_first_word;
  logic [7:0]      stage1_has_first;
  logic [7:0][1:0] stage1_second_word;
  logic [7:0]      stage1_has_second;
  logic [4:0]      stage1_filter;

  logic stage1_clk;

  gse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_bank <= lane_bank;
    stage1_bit_a <= lane_bit_a;
    stage1_bit_b <= lane_bit_b;
    stage1_second <= lane_second;
    stage1_tested <= lane_tested;
    stage1_first_word <= first_word;
    stage1_has_first <= has_first;
    stage1_second_word <= second_word;
    stage1_has_second <= has_second;
    stage1_filter <= row_filter;
  end

  // bits set by lower tested lanes of the row on the same word
  logic [7:0] prior_a;
  logic [7:0] prior_b;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      prior_a[n] = 1'b0;
      prior_b[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        if (stage1_tested[m] && stage1_bank[m] == stage1_bank[n] && stage1_second[m] == stage1_second[n]) begin
          prior_a[n] = prior_a[n] | (stage1_bit_a[m] == stage1_bit_a[n]) | (stage1_bit_b[m] == stage1_bit_a[n]);
          prior_b[n] = prior_b[n] | (stage1_bit_a[m] == stage1_bit_b[n]) | (stage1_bit_b[m] == stage1_bit_b[n]);
        end
      end
    end
  end

  // word valid bits, one a filter word
  logic [31:0][31:0] word_valid;
  logic [7:0]        valid_first;
  logic [7:0]        valid_second;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      valid_first[b] = word_valid[stage1_filter][{3'(b), stage1_first_word[b]}];
      valid_second[b] = word_valid[stage1_filter][{3'(b), stage1_second_word[b]}];
    end
  end

  // stage 2
  logic            stage2_live;
  logic [7:0][2:0] stage2_bank;
  logic [7:0][5:0] stage2_bit_a;
  logic [7:0][5:0] stage2_bit_b;
  logic [7:0]      stage2_second;
  logic [7:0]      stage2_tested;
  logic [7:0][1:0] stage2_second_word;
  logic [7:0]      stage2_has_second;
  logic [4:0]      stage2_filter;
  logic [7:0]      stage2_valid_first;
  logic [7:0]      stage2_valid_second;
  logic [7:0]      stage2_prior_a;
  logic [7:0]      stage2_prior_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_live <= 1'b0;
    end else begin
      stage2_live <= live;
    end
  end

  logic stage2_clk;

  gse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (live),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_bank <= stage1_bank;
    stage2_bit_a <= stage1_bit_a;
    stage2_bit_b <= stage1_bit_b;
    stage2_second <= stage1_second;
    stage2_tested <= stage1_tested;
    stage2_second_word <= stage1_second_word;
    stage2_has_second <= stage1_has_second;
    stage2_filter <= stage1_filter;
    stage2_valid_first <= valid_first;
    stage2_valid_second <= valid_second;
    stage2_prior_a <= prior_a;
    stage2_prior_b <= prior_b;
  end

  // bank ports
  // The first word of each bank is read and set in the cycle after stage 1, and the second word one cycle later.
  logic [7:0][2:0]  port_bank;
  logic [7:0][5:0]  port_bit_a;
  logic [7:0][5:0]  port_bit_b;
  logic [7:0]       port_lane_second;
  logic             port_claim_second;
  logic [7:0]       port_tested;
  logic [4:0]       port_filter;
  logic [7:0][1:0]  port_word;
  logic [7:0]       port_enable;
  logic [7:0]       port_word_valid;
  logic [7:0][63:0] set_bits;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;
  logic [7:0][63:0] read_data;

  always_comb begin
    if (live) begin
      port_bank = stage1_bank;
      port_bit_a = stage1_bit_a;
      port_bit_b = stage1_bit_b;
      port_lane_second = stage1_second;
      port_claim_second = 1'b0;
      port_tested = stage1_tested;
      port_filter = stage1_filter;
      port_word = stage1_first_word;
      port_enable = stage1_has_first;
      port_word_valid = valid_first;
    end else begin
      port_bank = stage2_bank;
      port_bit_a = stage2_bit_a;
      port_bit_b = stage2_bit_b;
      port_lane_second = stage2_second;
      port_claim_second = 1'b1;
      port_tested = stage2_tested;
      port_filter = stage2_filter;
      port_word = stage2_second_word;
      port_enable = stage2_live ? stage2_has_second : '0;
      port_word_valid = stage2_valid_second;
    end
  end

  // A word with its valid bit clear is written whole, so contents left by an earlier query never show.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      set_bits[b] = '0;
      for (int n = 0; n < 8; n++) begin
        if (port_tested[n] && port_lane_second[n] == port_claim_second && port_bank[n] == 3'(b)) begin
          set_bits[b] = set_bits[b] | (64'd1 << port_bit_a[n]) | (64'd1 << port_bit_b[n]);
        end
      end
      write_mask[b] = port_word_valid[b] ? set_bits[b] : '1;
      write_data[b] = port_word_valid[b] ? '1 : set_bits[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    gse_filter_bank u_bank (
      .clk           (clk),
      .read_enable   (port_enable[b]),
      .read_address  ({port_filter, port_word[b]}),
      .read_data     (read_data[b]),
      .write_enable  (port_enable[b]),
      .write_address ({port_filter, port_word[b]}),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid[clear_filter] <= '0;
    end
    for (int b = 0; b < 8; b++) begin
      if (port_enable[b]) begin
        word_valid[port_filter][{3'(b), port_word[b]}] <= 1'b1;
      end
    end
  end

  // lane tests, the same multiplexers for the first word and one cycle later for the second
  logic [7:0] read_bit_a;
  logic [7:0] read_bit_b;
  logic [7:0] stage3_first_a;
  logic [7:0] stage3_first_b;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      read_bit_a[n] = read_data[stage2_bank[n]][stage2_bit_a[n]];
      read_bit_b[n] = read_data[stage2_bank[n]][stage2_bit_b[n]];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_live) begin
      for (int n = 0; n < 8; n++) begin
        stage3_first_a[n] <= read_bit_a[n] && stage2_valid_first[stage2_bank[n]];
        stage3_first_b[n] <= read_bit_b[n] && stage2_valid_first[stage2_bank[n]];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic tested_a;
      logic tested_b;
      if (stage2_second[n]) begin
        tested_a = read_bit_a[n] && stage2_valid_second[stage2_bank[n]];
        tested_b = read_bit_b[n] && stage2_valid_second[stage2_bank[n]];
      end else begin
        tested_a = stage3_first_a[n];
        tested_b = stage3_first_b[n];
      end
      hit[n] = stage2_tested[n] && (tested_a || stage2_prior_a[n]) && (tested_b || stage2_prior_b[n]);
      overflow[n] = !stage2_tested[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(clear && live && clear_filter == stage1_filter));
      assert (!(clear && stage2_live && clear_filter == stage2_filter));
    end
  end

endmodule
