package gse_bench_pkg;

  localparam int ENGINES = 6;
  localparam int SLOTS = 64;
  localparam int LANES = 8;
  localparam int MAX_QUERIES = 4096;
  localparam int ROW_BITS = 678;

  // hash graph, as in model/gse_model.py
  localparam logic [63:0] CODE_KEY = 64'h5A5A_0000_0000_0000;
  localparam logic [63:0] DEGREE_KEY = 64'hA5A5_0000_0000_0000;

  logic [63:0] override_code [int];
  logic [159:0] override_row [int];

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [63:0] node_code(input logic [19:0] node);
    if (override_code.exists(int'(node)))
      return override_code[int'(node)];
    return mix64(CODE_KEY | 64'(node));
  endfunction

  function automatic logic [159:0] node_row(input logic [19:0] node);
    logic [159:0] row;
    int degree;
    if (override_row.exists(int'(node)))
      return override_row[int'(node)];
    degree = 5 + int'(mix64(DEGREE_KEY | 64'(node)) & 64'd3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < degree)
        row[20*lane +: 20] = mix64({41'd0, node, lane[2:0]}) & 64'hF_FFFF;
      else
        row[20*lane +: 20] = row[20*(lane-degree) +: 20];
    end
    return row;
  endfunction

  function automatic logic [ROW_BITS-1:0] row_word(input logic [19:0] node, input logic [5:0] tag);
    logic [ROW_BITS-1:0] word;
    logic [159:0] row;
    row = node_row(node);
    word = '0;
    word[677:672] = tag;
    for (int lane = 0; lane < LANES; lane++) begin
      word[84*lane +: 20] = row[20*lane +: 20];
      word[84*lane+20 +: 64] = node_code(row[20*lane +: 20]);
    end
    return word;
  endfunction

endpackage
