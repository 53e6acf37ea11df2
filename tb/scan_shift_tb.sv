// Scan flush of a routed netlist: a random pattern through every chain at the shift clock.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 40.0;  // shift clock, 25 MHz
  localparam int RESET_CYCLES = 4;
  localparam int MARGIN = 64;
  localparam int REPORT_LIMIT = 5;  // mismatches printed per chain

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // DESIGN
  // Functional inputs are held at zero and functional outputs are left open.
`ifdef SCAN_TOP
  spitfire dut (
    .core_clk     (clock),
    .link_clk     (clock),
    .core_rst_n   (reset_n),
    .link_rst_n   (reset_n),
    .strip0_data  (32'd0),
    .strip0_valid (1'b0),
    .strip0_ready (),
    .strip1_data  (32'd0),
    .strip1_valid (1'b0),
    .strip1_ready (),
    .strip2_data  (32'd0),
    .strip2_valid (1'b0),
    .strip2_ready (),
    .strip3_data  (32'd0),
    .strip3_valid (1'b0),
    .strip3_ready (),
    .seed_data    (48'd0),
    .seed_valid   (1'b0),
    .seed_ready   (),
    .track_data   (),
    .track_valid  (),
    .track_ready  (1'b0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wedge dut (
    .core_clk    (clock),
    .rst_n       (reset_n),
    .strip_data  (32'd0),
    .strip_valid (1'b0),
    .strip_ready (),
    .seed_data   (48'd0),
    .seed_valid  (1'b0),
    .seed_ready  (),
    .cfg_valid   (1'b0),
    .cfg_ready   (),
    .cfg_addr    (10'd0),
    .cfg_data    (64'd0),
    .fit_data    (),
    .fit_last    (),
    .fit_valid   (),
    .fit_ready   (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // CHAINS
  int length [CHAINS];
  int longest = 0;
  int cycles;
  int count;
  logic [CHAINS-1:0] pattern [];
  int matched [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed = 0;

  initial begin
    if (!$value$plusargs("scan_chains=%d", count) || count != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the netlist has %0d chains, the lengths give %0d", CHAINS, count);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // The flush runs a second longest chain beyond the first, so that every
    // chain is filled with the pattern and then emptied of it completely.
    cycles = 2 * longest + MARGIN;
    pattern = new[cycles];

    // RESET
    // Test mode takes the reset pins straight to the flops, past the synchronizers.
    repeat (RESET_CYCLES) @(negedge clock);
    reset_n = 1'b1;

    // FLUSH
    // A bit driven before rising edge n leaves a chain of length L before
    // rising edge n + L. Both ports change only on the falling edge, so the
    // zero-delay netlist sees no race there.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[cycle - length[chain]][chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end else begin
              wrong[chain]++;
            end
            if (wrong[chain] + unknown[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $urandom_range(1, 0);
      end
      scan_in = pattern[cycle];
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && unknown[chain] == 0 && matched[chain] == cycles - length[chain]) begin
        $display("chain %0d length %0d: %0d bits matched", chain, length[chain], matched[chain]);
      end else begin
        failed++;
        $display("chain %0d length %0d: %0d bits matched, %0d wrong, %0d unknown",
                 chain, length[chain], matched[chain], wrong[chain], unknown[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, longest chain %0d", CHAINS, cycles, longest);
    end
    $finish;
  end

endmodule
