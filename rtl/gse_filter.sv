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

  for (genvar n = 0; n < 8; n++) begin : g_hash
    assign mixed[n] = row_index[n] ^ {row_index[n][12:0], row_index[n][19:13]} ^ {row_index[n][6:0], row_index[n][19:7]};
    assign lane_bank[n] = mixed[n][2:0];
    assign lane_word[n] = mixed[n][4:3];
    assign lane_bit_a[n] = mixed[n][10:5];
    assign lane_bit_b[n] = mixed[n][10:5] ^ {mixed[n][15:11], 1'b1};
  end

  // first word claims, the first lane of each bank in lane order
  logic [7:0]      in_bank [8];
  logic [7:0][1:0] first_word;
  logic [7:0]      has_first;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int n = 0; n < 8; n++) begin
        in_bank[b][n] = lane_bank[n] == 3'(b);
      end
      has_first[b] = |in_bank[b];
      first_word[b] = '0;
      for (int n = 7; n >= 0; n--) begin
        if (in_bank[b][n]) begin
          first_word[b] = lane_word[n];
        end
      end
    end
  end

  // word valid bits, one a filter word, looked up for the row's filter at stage 0
  logic [31:0] word_valid [32];
  logic [31:0] filter_valid;

  assign filter_valid = word_valid[row_filter];

  // lanes off their bank's first word
  logic [7:0] row_second;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      row_second[n] = lane_word[n] != first_word[lane_bank[n]];
    end
  end

  // stage 1
  logic [7:0][2:0] stage1_bank;
  logic [7:0][1:0] stage1_word;
  logic [7:0][5:0] stage1_bit_a;
  logic [7:0][5:0] stage1_bit_b;
  logic [7:0][1:0] stage1_first_word;
  logic [7:0][7:0] stage1_in_bank;
  logic [4:0]      stage1_filter;
  logic [31:0]     stage1_filter_valid;
  logic [7:0]      stage1_second;
  logic [7:0][7:0] stage1_lane_bank;
  logic            stage1_read;
  logic            stage1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_read <= 1'b0;
    end else begin
      stage1_read <= row_valid;
    end
  end

  gse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_bank <= lane_bank;
    stage1_word <= lane_word;
    stage1_bit_a <= lane_bit_a;
    stage1_bit_b <= lane_bit_b;
    stage1_first_word <= first_word;
    for (int b = 0; b < 8; b++) begin
      stage1_in_bank[b] <= in_bank[b];
    end
    stage1_filter <= row_filter;
    stage1_filter_valid <= filter_valid;
    stage1_second <= row_second;
    for (int n = 0; n < 8; n++) begin
      for (int b = 0; b < 8; b++) begin
        stage1_lane_bank[n][b] <= in_bank[b][n];
      end
    end
  end

  // second word claims and lane classes
  // A lane on its bank's first word or on the second one is tested, any other lane overflows.
  logic [7:0][1:0] second_word;
  logic [7:0]      has_second;
  logic [7:0]      lane_second;
  logic [7:0]      lane_tested;
  logic [7:0]      valid_first;
  logic [7:0]      valid_second;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      second_word[b] = '0;
      has_second[b] = 1'b0;
      for (int n = 7; n >= 0; n--) begin
        if (stage1_in_bank[b][n] && stage1_word[n] != stage1_first_word[b]) begin
          second_word[b] = stage1_word[n];
          has_second[b] = 1'b1;
        end
      end
      valid_first[b] = stage1_filter_valid[{3'(b), stage1_first_word[b]}];
      valid_second[b] = stage1_filter_valid[{3'(b), second_word[b]}];
    end
    for (int n = 0; n < 8; n++) begin
      lane_second[n] = stage1_second[n];
      lane_tested[n] = !lane_second[n] || stage1_word[n] == second_word[stage1_bank[n]];
    end
  end

  // bank ports
  // Each bank reads its first word at the edge after stage 0 and its second word one edge later,
  // and writes each of them two edges after its read. Reads need no stale check, since they change nothing.
  logic [7:0]       read_enable;
  logic [7:0][6:0]  read_address;
  logic [7:0][63:0] read_data;
  logic [7:0]       write_enable;
  logic [7:0][1:0]  write_word;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (row_valid) begin
        read_enable[b] = has_first[b];
        read_address[b] = {row_filter, first_word[b]};
      end else begin
        read_enable[b] = stage1_read && has_second[b];
        read_address[b] = {stage1_filter, second_word[b]};
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    gse_filter_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // stage 2
  logic [7:0][5:0] stage2_bit_a;
  logic [7:0][5:0] stage2_bit_b;
  logic [7:0]      stage2_second;
  logic [7:0]      stage2_tested;
  logic [4:0]      stage2_filter;
  logic [7:0][1:0] stage2_second_word;
  logic [7:0]      stage2_has_second;
  logic [7:0]      stage2_valid_second;
  logic [7:0][7:0] stage2_high_a;
  logic [7:0][7:0] stage2_low_a;
  logic [7:0][7:0] stage2_high_b;
  logic [7:0][7:0] stage2_low_b;
  logic [7:0][7:0] stage2_second_lanes;
  logic [7:0][7:0] stage2_same_word;
  logic            stage2_live;
  logic            stage3_live;
  logic            stage2_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_live <= 1'b0;
      stage3_live <= 1'b0;
    end else begin
      stage2_live <= live;
      stage3_live <= stage2_live;
    end
  end

  gse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (live),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_bit_a <= stage1_bit_a;
    stage2_bit_b <= stage1_bit_b;
    stage2_second <= lane_second;
    stage2_tested <= lane_tested;
    stage2_filter <= stage1_filter;
    stage2_second_word <= second_word;
    stage2_has_second <= has_second;
    stage2_valid_second <= valid_second;
    for (int n = 0; n < 8; n++) begin
      stage2_high_a[n] <= 8'd1 << stage1_bit_a[n][5:3];
      stage2_low_a[n] <= 8'd1 << stage1_bit_a[n][2:0];
      stage2_high_b[n] <= 8'd1 << stage1_bit_b[n][5:3];
      stage2_low_b[n] <= 8'd1 << stage1_bit_b[n][2:0];
      for (int m = 0; m < 8; m++) begin
        stage2_same_word[n][m] <= stage1_bank[m] == stage1_bank[n] && stage1_second[m] == stage1_second[n];
      end
    end
    for (int b = 0; b < 8; b++) begin
      stage2_second_lanes[b] <= stage1_in_bank[b] & stage1_second & lane_tested;
    end
  end

  // lane words
  // Each tested lane keeps the word of its claim and that word's valid bit; a clear valid bit reads as zero.
  // The bank select is a copy of the stage 1 lane bank, which holds over both read cycles of the row.
  logic [63:0] lane_word_data [8];
  logic [7:0]  lane_word_valid;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic        lane_clk;
    logic        lane_load;
    logic [63:0] lane_data;
    logic        lane_valid;
    logic [63:0] stored_word;
    logic        stored_valid;

    assign lane_load = (live && !lane_second[n]) || (stage2_live && stage2_tested[n] && stage2_second[n]);

    always_comb begin
      lane_data = '0;
      lane_valid = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (stage1_lane_bank[n][b]) begin
          lane_data = lane_data | read_data[b];
          lane_valid = lane_valid | (live ? valid_first[b] : stage2_valid_second[b]);
        end
      end
    end

    gse_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored_word <= lane_data;
      stored_valid <= lane_valid;
    end

    assign lane_word_data[n] = stored_word;
    assign lane_word_valid[n] = stored_valid;
  end

  // stage 3, bits set by lower tested lanes of the row on the same word
  logic [7:0] prior_a;
  logic [7:0] prior_b;
  logic [7:0] stage3_prior_a;
  logic [7:0] stage3_prior_b;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      prior_a[n] = 1'b0;
      prior_b[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        if (stage2_tested[m] && stage2_same_word[n][m]) begin
          prior_a[n] = prior_a[n] | (stage2_bit_a[m] == stage2_bit_a[n]) | (stage2_bit_b[m] == stage2_bit_a[n]);
          prior_b[n] = prior_b[n] | (stage2_bit_a[m] == stage2_bit_b[n]) | (stage2_bit_b[m] == stage2_bit_b[n]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_live) begin
      stage3_prior_a <= prior_a;
      stage3_prior_b <= prior_b;
    end
  end

  // writes, the first words at stage 3 and the second words one edge later
  // The port controls are registered for each write, so no phase select reaches the bank pins.
  logic [7:0][63:0] set_bits;
  logic [7:0]       port_enable;
  logic [7:0][1:0]  port_word;
  logic [7:0]       port_valid;
  logic [7:0][7:0]  port_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (live) begin
          port_enable[b] <= |stage1_in_bank[b];
        end else if (stage2_live) begin
          port_enable[b] <= stage2_has_second[b];
        end else begin
          port_enable[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (live) begin
        port_word[b] <= stage1_first_word[b];
        port_valid[b] <= valid_first[b];
        port_lanes[b] <= stage1_in_bank[b] & ~stage1_second;
      end else if (stage2_live) begin
        port_word[b] <= stage2_second_word[b];
        port_valid[b] <= stage2_valid_second[b];
        port_lanes[b] <= stage2_second_lanes[b];
      end
    end
  end

  logic [7:0][63:0] lane_bits;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int j = 0; j < 64; j++) begin
        lane_bits[n][j] = (stage2_high_a[n][j/8] && stage2_low_a[n][j%8]) || (stage2_high_b[n][j/8] && stage2_low_b[n][j%8]);
      end
    end
    for (int b = 0; b < 8; b++) begin
      set_bits[b] = '0;
      for (int n = 0; n < 8; n++) begin
        if (port_lanes[b][n]) begin
          set_bits[b] = set_bits[b] | lane_bits[n];
        end
      end
      write_enable[b] = port_enable[b];
      write_word[b] = port_word[b];
      write_mask[b] = port_valid[b] ? set_bits[b] : '1;
      write_data[b] = port_valid[b] ? '1 : set_bits[b];
      write_address[b] = {stage2_filter, write_word[b]};
    end
  end

  // A word with its valid bit clear is written whole, so contents left by an earlier query never show.
  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid[clear_filter] <= '0;
    end
    for (int b = 0; b < 8; b++) begin
      if (write_enable[b]) begin
        word_valid[stage2_filter][{3'(b), write_word[b]}] <= 1'b1;
      end
    end
  end

  // stage 4, lane tests, bit selects in two one-hot levels
  logic [7:0] word_bit_a;
  logic [7:0] word_bit_b;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      word_bit_a[n] = 1'b0;
      word_bit_b[n] = 1'b0;
      for (int j = 0; j < 64; j++) begin
        word_bit_a[n] = word_bit_a[n] | (stage2_high_a[n][j/8] && stage2_low_a[n][j%8] && lane_word_data[n][j]);
        word_bit_b[n] = word_bit_b[n] | (stage2_high_b[n][j/8] && stage2_low_b[n][j%8] && lane_word_data[n][j]);
      end
      hit[n] = stage2_tested[n] && (lane_word_valid[n] && word_bit_a[n] || stage3_prior_a[n]) && (lane_word_valid[n] && word_bit_b[n] || stage3_prior_b[n]);
      overflow[n] = !stage2_tested[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(clear && stage2_live && clear_filter == stage2_filter));
      assert (!(clear && stage3_live && clear_filter == stage2_filter));
      assert (!(row_valid && stage1_read));
    end
  end

endmodule
