`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int PATTERN = 2000;
  parameter int LONGEST = 2000;

  localparam int CYCLES = LONGEST + PATTERN;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  initial begin
    clock = 1'b0;
    forever begin
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
  end

  // random bits, from a seed of each chain's own
  logic [CHAINS-1:0] pattern [PATTERN];
  logic [31:0]       state [CHAINS];
  logic [31:0]       word;

  initial begin
    for (int source = 0; source < CHAINS; source++) begin
      state[source] = 32'h1234_5678 ^ (32'h9E37_79B9 * (source + 1));
    end
    for (int position = 0; position < PATTERN; position++) begin
      for (int source = 0; source < CHAINS; source++) begin
        word = state[source];
        word = word ^ (word << 13);
        word = word ^ (word >> 17);
        word = word ^ (word << 5);
        state[source] = word;
        pattern[position][source] = word[0];
      end
    end
  end

  // The simulation has no X, so what a chain held before the pattern cannot
  // be told from the pattern, and the length is not taken from a first edge.
  // Every length up to LONGEST is tried against the whole pattern instead,
  // inverted at odd lengths since each SDFH inverts from SI to QN. A sound
  // chain matches at exactly one length.
  logic [CHAINS-1:0] seen [CYCLES];
  logic              invert;
  integer            length;
  integer            step;
  integer            mismatches;
  integer            best_length;
  integer            best_mismatches;
  integer            matching_lengths;

  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in = cycle < PATTERN ? pattern[cycle] : '0;
    end
    $display("CYCLES %0d", CYCLES);

    // scan_in set after sample t reaches scan_out by sample t + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      best_length = 0;
      best_mismatches = PATTERN + 1;
      matching_lengths = 0;
      for (length = 1; length <= LONGEST; length++) begin
        invert = length[0];
        mismatches = 0;
        for (step = 0; step < PATTERN && mismatches <= best_mismatches; step++) begin
          if (seen[step + length][chain] != (pattern[step][chain] ^ invert)) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          matching_lengths++;
        end
        if (mismatches < best_mismatches) begin
          best_mismatches = mismatches;
          best_length = length;
        end
      end
      $display("CHAIN %0d length %0d inverted %0d mismatches %0d matches %0d", chain, best_length, best_length % 2,
               best_mismatches, matching_lengths);
    end
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule
