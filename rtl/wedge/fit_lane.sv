// One fit lane: seven multipliers and an adder tree, one output row per cycle.
module fit_lane
  import svt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic                              start_bank,
  input  logic [8:0]                        start_tag,
  input  logic [6:0][15:0]                  inputs,
  input  logic [1:0][CONST_WORDS-1:0][63:0] bank,
  output logic                              done,
  output logic [8:0]                        tag,
  output logic [15:0]                       impact,
  output logic [15:0]                       azimuth,
  output logic [15:0]                       curvature,
  output logic                              residual_valid,
  output logic                              residual_first,
  output logic                              residual_last,
  output logic [15:0]                       residual
);

  // CONTROL
  logic       lane_clk;
  logic       input_clk;
  logic       armed;
  logic [2:0] step;           // next step to load, 0 when idle
  logic       coefficient_valid;
  logic [2:0] coefficient_step;
  logic       product_valid;
  logic [2:0] product_step;
  logic       final_row;      // last row left the adder in the cycle before
  logic       load;
  logic [2:0] load_step;
  logic       busy;

  assign load = armed | (step != 3'd0);
  assign load_step = armed ? 3'd0 : step;
  assign busy = armed | load | coefficient_valid | product_valid | final_row | residual_valid | done;

  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((start | busy) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (armed),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // ROW ORDER
  // Residual rows go first so that chi-square is complete when the last row leaves the tree.
  logic [2:0] load_row;

  always_comb begin
    case (load_step)
      3'd0: load_row = 3'd3;
      3'd1: load_row = 3'd4;
      3'd2: load_row = 3'd5;
      3'd3: load_row = 3'd0;
      3'd4: load_row = 3'd1;
      default: load_row = 3'd2;
    endcase
  end

  // SEQUENCE
  logic       lane_bank;
  logic [8:0] start_tag_held;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      step <= '0;
      coefficient_valid <= 1'b0;
      coefficient_step <= '0;
      product_valid <= 1'b0;
      product_step <= '0;
      final_row <= 1'b0;
      residual_valid <= 1'b0;
      residual_first <= 1'b0;
      residual_last <= 1'b0;
      done <= 1'b0;
    end else begin
      armed <= start;
      if (load) begin
        step <= (load_step == 3'd5) ? 3'd0 : load_step + 3'd1;
      end
      coefficient_valid <= load;
      coefficient_step <= load_step;
      product_valid <= coefficient_valid;
      product_step <= coefficient_step;
      final_row <= product_valid & (product_step == 3'd5);
      residual_valid <= product_valid & (product_step < 3'd3);
      residual_first <= product_step == 3'd0;
      residual_last <= product_step == 3'd2;
      done <= final_row;
    end
  end

  // The start fields and the tag load once per combination, so they have clock gates of their own rather
  // than the lane clock. These gates also stay open during reset.
  logic start_clk;
  logic tag_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    ((product_valid && product_step == 3'd3) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bank <= 1'b0;
      start_tag_held <= '0;
    end else begin
      lane_bank <= start_bank;
      start_tag_held <= start_tag;
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= start_tag_held;
    end
  end

  // INPUTS
  // Hits and window centres are never negative, so bit 15 of inputs 0 to 4 is not kept.
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0][15:0] input_words;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0][14:0] hit_operand;
  logic [1:0][15:0] seed_operand;

  assign input_words = inputs;

  always_ff @(posedge input_clk) begin
    for (int k = 0; k < 5; k++) begin
      hit_operand[k] <= input_words[k][14:0];
    end
    seed_operand[0] <= input_words[5];
    seed_operand[1] <= input_words[6];
  end

  // COEFFICIENTS
  logic [127:0] row_words;
  logic [6:0][15:0] coefficient;
  logic [15:0] offset;

  assign row_words = {bank[lane_bank][2 * load_row + 1], bank[lane_bank][2 * load_row]};

  always_ff @(posedge lane_clk) begin
    coefficient <= row_words[111:0];
    offset <= row_words[127:112];
  end

  // PARTIAL PRODUCTS
  // Each operand is recoded in radix 4 into eight digits from -2 to 2, and each digit selects a row of
  // plus or minus one or two times the coefficient. A negative row is inverted here, and its +1 goes into
  // a free bit of the next row of the product. Every row has its sign bit inverted, and the weight that
  // this removes is gathered into one constant row, so that no row needs sign extension. The offset enters
  // as one more row at 2^12. Sums are kept modulo 2^36, which holds every row sum exactly.
  // Inputs 0 to 4 are never negative, so their top digit is never negative either.
  localparam int DIGITS = 8;
  localparam int ROWS = 7 * DIGITS + 2 + 2;

  function automatic logic [35:0] constant_row();
    logic [35:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (36'd7 << (16 + 2 * i));
    end
    total = total - (36'd1 << 27);
    return total;
  endfunction

  logic [6:0][15:0] multiplier;
  logic [35:0]      rows [ROWS];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      multiplier[k] = {1'b0, hit_operand[k]};
    end
    multiplier[5] = seed_operand[0];
    multiplier[6] = seed_operand[1];

    for (int k = 0; k < 7; k++) begin
      logic [16:0] extended;
      logic [DIGITS-1:0] negative;
      extended = {coefficient[k][15], coefficient[k]};
      for (int i = 0; i < DIGITS; i++) begin
        logic [2:0]  window;
        logic        one;
        logic        two;
        logic [16:0] selected;
        logic [35:0] row;
        window = {multiplier[k][2 * i + 1], multiplier[k][2 * i], (i == 0) ? 1'b0 : multiplier[k][2 * i - 1]};
        one = window[1] ^ window[0];
        two = (window == 3'b100) | (window == 3'b011);
        negative[i] = window[2];
        selected = ({17{one}} & extended) | ({17{two}} & {extended[15:0], 1'b0});
        selected = selected ^ {17{negative[i]}};
        row = 36'({~selected[16], selected[15:0]}) << (2 * i);
        if (i > 0) begin
          row[2 * i - 2] = negative[i - 1];
        end
        rows[DIGITS * k + i] = row;
      end
      if (k >= 5) begin
        rows[7 * DIGITS + k - 5] = 36'(negative[DIGITS - 1]) << (2 * DIGITS - 2);
      end
    end
    rows[7 * DIGITS + 2] = 36'({~offset[15], offset[14:0]}) << 12;
    rows[7 * DIGITS + 3] = constant_row();
  end

  // CARRY-SAVE TREE
  // Rows are added three at a time into a sum and a carry row, level by level, until two rows are left.
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int v = 0; v < level; v++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (level_rows(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] tree [LEVELS + 1][ROWS] /* verilator split_var */;
  // verilator lint_on UNUSEDSIGNAL

  assign tree[0] = rows;

  for (genvar v = 0; v < LEVELS; v++) begin : g_level
    localparam int COUNT = level_rows(v);
    localparam int ADDERS = COUNT / 3;

    for (genvar i = 0; i < ADDERS; i++) begin : g_adder
      logic [35:0] a;
      logic [35:0] b;
      logic [35:0] c;

      assign a = tree[v][3 * i];
      assign b = tree[v][3 * i + 1];
      assign c = tree[v][3 * i + 2];
      assign tree[v + 1][2 * i] = a ^ b ^ c;
      assign tree[v + 1][2 * i + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar i = 2 * ADDERS; i < ROWS; i++) begin : g_pass
      if (i + ADDERS < COUNT) begin : g_row
        assign tree[v + 1][i] = tree[v][i + ADDERS];
      end else begin : g_none
        assign tree[v + 1][i] = '0;
      end
    end
  end

  logic [35:0] sum_row;
  logic [35:1] carry_row;

  always_ff @(posedge lane_clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1][35:1];
  end

  // ROW SUM AND SATURATION
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0]        row_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [23:0] row_shifted;
  logic [15:0]        row_value;

  assign row_sum = sum_row + {carry_row, 1'b0};
  assign row_shifted = row_sum[35:12];

  always_comb begin
    if (row_shifted > 24'sd32767) begin
      row_value = 16'h7fff;
    end else if (row_shifted < -24'sd32768) begin
      row_value = 16'h8000;
    end else begin
      row_value = row_shifted[15:0];
    end
  end

  // OUTPUT REGISTERS
  // Each output has its own clock gate in place of a load enable.
  logic [3:0] output_enable;
  logic [3:0] output_clk;

  assign output_enable[0] = product_valid && product_step < 3'd3;
  assign output_enable[1] = product_valid && product_step == 3'd3;
  assign output_enable[2] = product_valid && product_step == 3'd4;
  assign output_enable[3] = product_valid && product_step == 3'd5;

  for (genvar n = 0; n < 4; n++) begin : g_output
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (output_enable[n]),
      .scan_en   (scan_en),
      .gated_clk (output_clk[n])
    );
  end

  always_ff @(posedge output_clk[0]) begin
    residual <= row_value;
  end

  always_ff @(posedge output_clk[1]) begin
    impact <= row_value;
  end

  always_ff @(posedge output_clk[2]) begin
    azimuth <= row_value;
  end

  always_ff @(posedge output_clk[3]) begin
    curvature <= row_value;
  end

endmodule
