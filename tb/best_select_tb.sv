// Directed testbench of the best-fit selector at the steps of the chi-square code.
module best_select_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import svt_pkg::*;

  localparam realtime PERIOD = 7.8125;
  localparam realtime TIME_LIMIT = 200_000.0;
  localparam int MAX_ERRORS = 20;

  // Chi-square points, with 15, 2,047, 4,079 and 4,080 that no fit lane can give but the fit port can carry.
  localparam int POINTS = 11;
  localparam logic [31:0] CHI_POINTS [POINTS] = '{
    32'd0, 32'd15, 32'd16, 32'd2047, 32'd2048, 32'd4079, 32'd4080, 32'd4095, 32'd4096, 32'd3221225472,
    32'hffff_ffff
  };

  // DEVICE UNDER TEST
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fit_valid = 1'b0;
  logic fit_last = 1'b0;
  logic [89:0] fit_data = '0;
  wire fit_ready;
  wire out_valid;
  wire out_end;
  wire [59:0] out_fields;
  logic out_take = 1'b0;
  wire road_empty;

  best_select dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fit_valid  (fit_valid),
    .fit_last   (fit_last),
    .fit_data   (fit_data),
    .fit_ready  (fit_ready),
    .out_valid  (out_valid),
    .out_end    (out_end),
    .out_fields (out_fields),
    .out_take   (out_take),
    .road_empty (road_empty)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ERRORS
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_failed(string reason);
    if (finished) return;
    finished = 1;
    $display("%0d errors, %s", errors, reason);
    $display("BENCH FAIL");
    $fatal(1, "testbench failed");
  endtask

  initial begin : watchdog
    #(TIME_LIMIT);
    finish_failed("watchdog: the run is over its time limit");
  end

  // OUTPUT PORT
  // out_take follows a fixed pattern with two low cycles in seven, so that fits also wait at the port.
  typedef struct {
    logic [59:0] fields;
    logic [31:0] chi2;
  } expect_t;

  expect_t expected [$];
  int checked = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_take <= (cycle % 7 != 2) && (cycle % 7 != 5);
  end

  always @(posedge clk) begin : observe
    expect_t head;
    logic [7:0] code;
    if (rst_n && out_valid === 1'b1 && out_take) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output, end %0b fields %h", out_end, out_fields));
      end else begin
        head = expected.pop_front();
        code = out_fields[7:0];
        $display("chi-square %0d: code %0d, expected %0d", head.chi2, code, head.fields[7:0]);
        if (out_end !== 1'b0) fail($sformatf("chi-square %0d: the track came out as an end word", head.chi2));
        if (code !== head.fields[7:0])
          fail($sformatf("chi-square %0d gave code %0d, expected %0d", head.chi2, code, head.fields[7:0]));
        if (out_fields[59:8] !== head.fields[59:8])
          fail($sformatf("chi-square %0d: fields %h, expected %h (another fit of the road was kept)", head.chi2,
                         out_fields[59:8], head.fields[59:8]));
        checked++;
      end
    end
  end

  // FIT PORT
  int fit_count = 0;

  function automatic logic [7:0] chi_code(logic [31:0] chi2);
    longint steps;
    steps = longint'(chi2) >> 4;
    return (steps > 255) ? 8'd255 : 8'(steps);
  endfunction

  // Each fit carries its own d0, phi and curvature, so the fields show which fit was kept.
  function automatic logic [89:0] fit_word(int road, logic [31:0] chi2);
    logic [15:0] d0;
    logic [15:0] phi;
    logic [15:0] curvature;
    fit_count++;
    d0 = 16'(fit_count * 977);
    phi = 16'(fit_count * 40503);
    curvature = 16'(fit_count * 1103);
    return {FIT_FIT, 6'(road), 1'b0, 1'b0, d0, phi, curvature, chi2};
  endfunction

  task automatic send(logic [89:0] data, bit last);
    fit_data <= data;
    fit_last <= last;
    fit_valid <= 1'b1;
    do @(posedge clk); while (fit_ready !== 1'b1);
    fit_valid <= 1'b0;
  endtask

  // The last fit of the road carries its capped and four-layer flags. A later fit is kept only when its
  // chi-square is strictly lower.
  task automatic send_road(int road, logic [31:0] chi2 [$], bit capped, bit four_layer);
    logic [89:0] words [$];
    logic [89:0] kept;
    expect_t item;
    foreach (chi2[i]) words.push_back(fit_word(road, chi2[i]));
    words[$][81] = capped;
    words[$][80] = four_layer;
    kept = words[0];
    foreach (words[i]) if (words[i][31:0] < kept[31:0]) kept = words[i];
    item.chi2 = kept[31:0];
    item.fields = {6'(road), capped, four_layer, kept[79:64], kept[63:48], kept[47:36], chi_code(kept[31:0])};
    expected.push_back(item);
    foreach (words[i]) send(words[i], i == words.size() - 1);
  endtask

  // MAIN
  initial begin : main
    logic [31:0] chi2;
    logic [31:0] worse;
    int road;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Each point stands alone, then ahead of a worse fit, then behind it. The worse fit is 16 higher, one
    // code step where the code does not saturate. The largest value has no worse fit, so its equal
    // second fit must lose the tie.
    road = 0;
    for (int p = 0; p < POINTS; p++) begin
      chi2 = CHI_POINTS[p];
      worse = (chi2 > 32'hffff_ffef) ? chi2 : chi2 + 32'd16;
      send_road(road % 64, '{chi2}, 0, 0);
      send_road((road + 1) % 64, '{chi2, worse}, 1, 0);
      send_road((road + 2) % 64, '{worse, chi2}, 0, 1);
      road += 3;
    end

    for (int i = 0; i < 200 && expected.size() > 0; i++) @(posedge clk);
    repeat (10) @(posedge clk);
    if (expected.size() > 0) fail($sformatf("%0d tracks never came", expected.size()));
    $display("tracks checked %0d of %0d", checked, 3 * POINTS);
    if (checked != 3 * POINTS) fail("not every road gave its track");
    if (errors > 0) finish_failed("run failed");
    finished = 1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
