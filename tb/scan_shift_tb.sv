// Scan test of a routed netlist: a flush of every chain, then load, capture and unload under the tester's protocol.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
  localparam int PINS = 4;  // partition scan_en pins
  localparam int CLOCKS = 2;  // core_clk, link_clk
  localparam int RESETS = 6;  // both reset pins and the partitions' rst_n
`else
  localparam int CHAINS = 4;
  localparam int PINS = 1;
  localparam int CLOCKS = 1;
  localparam int RESETS = 1;
`endif
  localparam real PERIOD = 40.0;  // shift clock, 25 MHz
  localparam real CORE_PERIOD = 7.8125;
  localparam real SETUP_WINDOW = 5 * CORE_PERIOD;  // multicycle of scan_en into the partitions
  // The hold multicycle leaves the hold check at the edge before the change,
  // so the clocks count as stopped only one core cycle after their last edge.
  localparam real HOLD_WINDOW = CORE_PERIOD;
  localparam real SAMPLE_LEAD = 1.0;  // flop pins sampled before the capture edge
  localparam int RESET_CYCLES = 4;
  localparam int MARGIN = 64;
  localparam int REPORT_LIMIT = 5;  // mismatches printed per chain

  logic core_clock = 1'b0;
  logic link_clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at zero and functional outputs are left open.
`ifdef SCAN_TOP
  spitfire dut (
    .core_clk     (core_clock),
    .link_clk     (link_clock),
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
    .core_clk    (core_clock),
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

  // FLOP PINS
  // The include file lists every chain's flops from scan input to scan
  // output, with tasks that sample their pins.
  logic flop_d [];
  logic flop_q [];
  logic flop_clock_before [];
  logic flop_clock_pulse [];
  logic expected [];
  bit clock_unknown [];
  bit ever_clocked [];  // D taken in at least one capture
  bit ever_changed [];  // and there differing from Q

`include "scan_flops.svh"

  // SCAN ENABLE PROTOCOL
  // The setup multicycle applies from the scan_en port to each partition's
  // scan_en pin, so the check watches those pins against the partition's
  // core_clk pin.
`ifdef SCAN_TOP
  wire [PINS-1:0] pin_scan_en = {dut.u_wedge3.scan_en, dut.u_wedge2.scan_en, dut.u_wedge1.scan_en, dut.u_wedge0.scan_en};
  wire [PINS-1:0] pin_clock = {dut.u_wedge3.core_clk, dut.u_wedge2.core_clk, dut.u_wedge1.core_clk, dut.u_wedge0.core_clk};
  wire other_clock = dut.link_clk;
`else
  wire [PINS-1:0] pin_scan_en = dut.scan_en;
  wire [PINS-1:0] pin_clock = dut.core_clk;
  wire other_clock = 1'b0;
`endif

  real lead = PERIOD / 2;  // last falling edge to the scan_en change
  real gap = PERIOD;  // scan_en change to the next rising edge
  real reset_gap = PERIOD;  // reset release to the next rising edge
  int captures = 32;
  int capture_pulses = 1;
  int capture_clocks = 1;  // clocks pulsed together
  int capture_reset = 1;  // reset pin level in capture
  int protocol_errors = 0;
  int changes [PINS];
  real closest_setup = 1.0e9;
  real closest_hold = 1.0e9;

  function automatic string pin_name(int pin);
`ifdef SCAN_TOP
    return $sformatf("u_wedge%0d.scan_en", pin);
`else
    return "scan_en";
`endif
  endfunction

  // Values at time zero are the start state, not changes or edges.
  for (genvar pin = 0; pin < PINS; pin++) begin : g_protocol
    realtime last_edge = -1.0e9;
    realtime last_change = -1.0e9;
    bit waiting = 1'b0;

    always @(pin_clock[pin] or other_clock) begin
      if ($realtime > 0) begin
        last_edge = $realtime;
      end
    end

    always @(posedge pin_clock[pin]) begin
      if (waiting) begin
        closest_setup = $realtime - last_change < closest_setup ? $realtime - last_change : closest_setup;
        waiting = 1'b0;
      end
      setup_window: assert ($realtime - last_change >= SETUP_WINDOW) else begin
        protocol_errors++;
        $error("scan_en protocol: %s changed %.4f ns before the core_clk edge at %.4f ns, needs %.4f",
               pin_name(pin), $realtime - last_change, $realtime, SETUP_WINDOW);
      end
    end

    always @(pin_scan_en[pin]) begin
      if ($realtime > 0) begin
        changes[pin]++;
        closest_hold = $realtime - last_edge < closest_hold ? $realtime - last_edge : closest_hold;
        clocks_stopped: assert (pin_clock[pin] === 1'b0 && other_clock === 1'b0 && $realtime - last_edge >= HOLD_WINDOW) else begin
          protocol_errors++;
          $error("scan_en protocol: %s changed at %.4f ns, %.4f ns after a clock edge, needs both clocks low for %.4f",
                 pin_name(pin), $realtime, $realtime - last_edge, HOLD_WINDOW);
        end
        last_change = $realtime;
        waiting = 1'b1;
      end
    end
  end

  // CAPTURE AND RESET PROTOCOL
  // While scan_en is low at the port, exactly one clock pin pulses, once, and
  // the other stays low. The reset pins rise with the clocks stopped, at least
  // one shift period before the next clock edge, and then stay high to the end.
`ifdef SCAN_TOP
  wire [CLOCKS-1:0] clock_pins = {dut.link_clk, dut.core_clk};
  wire [RESETS-1:0] reset_pins = {dut.u_wedge3.rst_n, dut.u_wedge2.rst_n, dut.u_wedge1.rst_n, dut.u_wedge0.rst_n,
                                  dut.link_rst_n, dut.core_rst_n};
`else
  wire [CLOCKS-1:0] clock_pins = dut.core_clk;
  wire [RESETS-1:0] reset_pins = dut.rst_n;
`endif

  bit released = 1'b0;  // reset pins high at a clock edge
  realtime reset_change = -1.0e9;
  real release_lead = 0.0;
  logic [RESETS-1:0] reset_before = '0;
  int window_edges = 0;
  int windows = 0;
  int window_faults = 0;
  int pulses [CLOCKS];

  function automatic string clock_name(int clock);
    return clock == 0 ? "core_clk" : "link_clk";
  endfunction

  function automatic string reset_name(int reset);
`ifdef SCAN_TOP
    return reset == 0 ? "core_rst_n" : reset == 1 ? "link_rst_n" : $sformatf("u_wedge%0d.rst_n", reset - 2);
`else
    return "rst_n";
`endif
  endfunction

  always @(reset_pins) begin
    if ($realtime > 0) begin
      for (int reset = 0; reset < RESETS; reset++) begin
        if (reset_pins[reset] !== reset_before[reset]) begin
          reset_held: assert (!released) else begin
            protocol_errors++;
            $error("reset protocol: %s changed to %b at %.4f ns, after the chains started", reset_name(reset),
                   reset_pins[reset], $realtime);
          end
          reset_clocks_stopped: assert (clock_pins === '0) else begin
            protocol_errors++;
            $error("reset protocol: %s changed at %.4f ns with a clock high", reset_name(reset), $realtime);
          end
        end
      end
      reset_change = $realtime;
    end
    reset_before = reset_pins;
  end

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_capture_protocol
    always @(posedge clock_pins[clock]) begin
      if (!released && reset_pins === '1) begin
        released = 1'b1;
        release_lead = $realtime - reset_change;
        reset_release: assert (release_lead >= PERIOD) else begin
          protocol_errors++;
          $error("reset protocol: reset pins released %.4f ns before the %s edge at %.4f ns, needs %.4f",
                 release_lead, clock_name(clock), $realtime, PERIOD);
        end
      end
      if (dut.scan_en === 1'b0) begin
        window_edges++;
        pulses[clock]++;
        other_clocks_low: assert ((clock_pins & ~(CLOCKS'(1) << clock)) === '0) else begin
          protocol_errors++;
          $error("capture protocol: %s rose at %.4f ns with another clock pin high", clock_name(clock), $realtime);
        end
        resets_high: assert (reset_pins === '1) else begin
          protocol_errors++;
          $error("capture protocol: %s rose at %.4f ns with reset pins %b", clock_name(clock), $realtime, reset_pins);
        end
      end
    end
  end

  always @(dut.scan_en) begin
    if ($realtime > 0) begin
      if (dut.scan_en === 1'b0) begin
        window_edges = 0;
      end else begin
        windows++;
        one_pulse: assert (window_edges == 1) else begin
          protocol_errors++;
          window_faults++;
          $error("capture protocol: %0d clock edges while scan_en was low, ending at %.4f ns, needs 1",
                 window_edges, $realtime);
        end
      end
    end
  end

  // CLOCKS AND SCAN ENABLE
  // Every cycle starts and ends low, so the clocks are stopped between calls.
  // Both clocks shift together.
  task automatic set_clocks(input bit [CLOCKS-1:0] clocks, input logic value);
    if (clocks[0]) begin
      core_clock = value;
    end
    if (CLOCKS > 1 && clocks[CLOCKS-1]) begin
      link_clock = value;
    end
  endtask

  task automatic clock_cycle();
    #(PERIOD / 2);
    set_clocks('1, 1'b1);
    #(PERIOD / 2);
    set_clocks('1, 1'b0);
  endtask

  // The next clock_cycle call then rises exactly one gap after the change.
  task automatic change_scan_enable(input logic value);
    #(lead);
    scan_en = value;
    #(gap - PERIOD / 2);
  endtask

  // One pulse on the clock pin of one domain, with the other held low and the
  // resets high. The plusargs that break this protocol exist for the selftest.
  task automatic capture_pulse(input int domain);
    bit [CLOCKS-1:0] clocks;
    clocks = capture_clocks > 1 ? '1 : CLOCKS'(1) << domain;
    reset_n = capture_reset != 0;
    repeat (capture_pulses - 1) begin
      #(PERIOD / 2);
      set_clocks(clocks, 1'b1);
      #(PERIOD / 2);
      set_clocks(clocks, 1'b0);
    end
    #(PERIOD / 2 - SAMPLE_LEAD);
    sample_flop_inputs();
    #(SAMPLE_LEAD);
    set_clocks(clocks, 1'b1);
    #(PERIOD / 4);
    sample_flop_clocks();
    #(PERIOD / 4);
    set_clocks(clocks, 1'b0);
    reset_n = 1'b1;
  endtask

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

  // CAPTURE RESULTS
  int captured_matched [CHAINS];
  int captured_wrong [CHAINS];
  int captured_unknown [CHAINS];
  int captured_unclocked [CHAINS];  // unknown clock in the pulse
  int clocked_total = 0;
  int held_total = 0;
  int unknown_clock_total = 0;
  int x_total = 0;
  int clocked_flops = 0;
  int changed_flops = 0;
  int capture_failed = 0;
  int domain_captures [CLOCKS];
  int domain_clocked [CLOCKS];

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
    if (FLOP_CHAINS != CHAINS) begin
      $fatal(1, "SCAN CAPTURE FAIL: the flop list has %0d chains, the netlist %0d", FLOP_CHAINS, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (FLOP_LENGTH[chain] != length[chain]) begin
        $fatal(1, "SCAN CAPTURE FAIL: chain %0d lists %0d flops against length %0d", chain, FLOP_LENGTH[chain], length[chain]);
      end
    end
    void'($value$plusargs("scan_captures=%d", captures));
    void'($value$plusargs("scan_en_lead=%f", lead));
    void'($value$plusargs("scan_en_gap=%f", gap));
    void'($value$plusargs("scan_reset_gap=%f", reset_gap));
    void'($value$plusargs("scan_capture_pulses=%d", capture_pulses));
    void'($value$plusargs("scan_capture_clocks=%d", capture_clocks));
    void'($value$plusargs("scan_capture_reset=%d", capture_reset));
    if (gap < PERIOD / 2 || reset_gap < PERIOD / 2) begin
      $fatal(1, "SCAN PROTOCOL FAIL: the bench cannot stop the clock for a gap of %.4f ns", gap < reset_gap ? gap : reset_gap);
    end
    if (captures < CLOCKS) begin
      $fatal(1, "SCAN CAPTURE FAIL: %0d captures cannot take %0d clocks in turn", captures, CLOCKS);
    end
    flop_d = new[FLOPS];
    flop_q = new[FLOPS];
    flop_clock_before = new[FLOPS];
    flop_clock_pulse = new[FLOPS];
    expected = new[FLOPS];
    clock_unknown = new[FLOPS];
    ever_clocked = new[FLOPS];
    ever_changed = new[FLOPS];

    // The flush runs a second longest chain beyond the first, so that every
    // chain is filled with the pattern and then emptied of it completely.
    cycles = 2 * longest + MARGIN;
    pattern = new[cycles];

    // RESET
    // Test mode takes the reset pins straight to the flops, past the
    // synchronizers, and no mode times that path. The release therefore comes
    // with the clocks stopped and a shift period before the next edge.
    repeat (RESET_CYCLES) clock_cycle();
    reset_n = 1'b1;
    #(reset_gap - PERIOD / 2);

    // FLUSH
    // A bit driven before rising edge n leaves a chain of length L before
    // rising edge n + L. Both ports change only while the clock is low, so the
    // zero-delay netlist sees no race there.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic bit_expected;
          bit_expected = pattern[cycle - length[chain]][chain];
          if (scan_out[chain] === bit_expected) begin
            matched[chain]++;
          end else begin
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end else begin
              wrong[chain]++;
            end
            if (wrong[chain] + unknown[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], bit_expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $urandom_range(1, 0);
      end
      scan_in = pattern[cycle];
      clock_cycle();
    end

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

    // CAPTURE
    // The flush leaves its last random bits in every chain as the first load,
    // and each unload shifts in the next load. The rounds take the clock
    // domains in turn, and every chain is unloaded after each. A flop whose
    // clock pin pulsed must unload its D pin, and one whose clock was gated
    // off or not pulsed its Q pin. A flop whose clock pin is unknown in the
    // pulse fails its chain without a comparison, because the cell model then
    // turns it unknown only if D moves during the pulse.
    for (int round = 0; round < captures; round++) begin
      int domain;
      int clocked;
      int held;
      int unknown_clock;
      int x_bits;

      domain = round % CLOCKS;
      clocked = 0;
      held = 0;
      unknown_clock = 0;
      x_bits = 0;
      change_scan_enable(1'b0);
      capture_pulse(domain);
      for (int flop = 0; flop < FLOPS; flop++) begin
        clock_unknown[flop] = 1'b0;
        if (flop_clock_before[flop] === 1'b0 && flop_clock_pulse[flop] === 1'b1) begin
          expected[flop] = flop_d[flop];
          clocked++;
          ever_clocked[flop] = 1'b1;
          if (flop_d[flop] !== flop_q[flop]) begin
            ever_changed[flop] = 1'b1;
          end
        end else if (flop_clock_pulse[flop] === 1'b0 || flop_clock_before[flop] === 1'b1) begin
          expected[flop] = flop_q[flop];
          held++;
        end else begin
          expected[flop] = 1'bx;
          clock_unknown[flop] = 1'b1;
          unknown_clock++;
        end
        if ($isunknown(expected[flop]) && !clock_unknown[flop]) begin
          x_bits++;
        end
      end
      $display("capture %0d on %s: %0d flops, %0d clocked, %0d gated off or not pulsed, %0d with an unknown clock, %0d X",
               round, clock_name(domain), FLOPS, clocked, held, unknown_clock, x_bits);
      domain_captures[domain]++;
      domain_clocked[domain] += clocked;
      clocked_total += clocked;
      held_total += held;
      unknown_clock_total += unknown_clock;
      x_total += x_bits;

      // UNLOAD
      // Before shift edge n a chain of length L shows its flop at position
      // L - 1 - n, counted from the scan input.
      change_scan_enable(1'b1);
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < length[chain]) begin
            int position;
            int flop;
            position = length[chain] - 1 - cycle;
            flop = FLOP_FIRST[chain] + position;
            if (clock_unknown[flop]) begin
              captured_unclocked[chain]++;
            end else if (scan_out[chain] === expected[flop]) begin
              captured_matched[chain]++;
            end else begin
              if ($isunknown(scan_out[chain])) begin
                captured_unknown[chain]++;
              end else begin
                captured_wrong[chain]++;
              end
              if (captured_wrong[chain] + captured_unknown[chain] <= REPORT_LIMIT) begin
                $display("capture %0d chain %0d position %0d: scan_out %b, expected %b (D %b, Q %b, clock %b then %b)",
                         round, chain, position, scan_out[chain], expected[flop], flop_d[flop], flop_q[flop],
                         flop_clock_before[flop], flop_clock_pulse[flop]);
              end
            end
          end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = $urandom_range(1, 0);
        end
        clock_cycle();
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (captured_matched[chain] == captures * length[chain]) begin
        $display("capture chain %0d length %0d: %0d bits matched", chain, length[chain], captured_matched[chain]);
      end else begin
        capture_failed++;
        $display("capture chain %0d length %0d: %0d bits matched, %0d wrong, %0d unknown, %0d with an unknown clock",
                 chain, length[chain], captured_matched[chain], captured_wrong[chain], captured_unknown[chain],
                 captured_unclocked[chain]);
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      clocked_flops += ever_clocked[flop];
      changed_flops += ever_changed[flop];
    end
    $display("capture: %0d of %0d flops clocked in at least one capture, %0d of them taking a D that differed from Q",
             clocked_flops, FLOPS, changed_flops);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("capture: %0d captures on %s, %0d flops clocked", domain_captures[clock], clock_name(clock),
               domain_clocked[clock]);
    end
    if (capture_failed != 0) begin
      $error("SCAN CAPTURE FAIL: %0d of %0d chains", capture_failed, CHAINS);
    end else begin
      $display("SCAN CAPTURE PASS: %0d captures of %0d flops, %0d clocked, %0d gated off, %0d with an unknown clock, %0d X bits",
               captures, FLOPS, clocked_total, held_total, unknown_clock_total, x_total);
    end

    // Each capture changes scan_en twice, and a pin that saw fewer changes
    // was never checked.
    for (int pin = 0; pin < PINS; pin++) begin
      if (changes[pin] != 2 * captures) begin
        protocol_errors++;
        $display("%s: %0d changes of scan_en, expected %0d", pin_name(pin), changes[pin], 2 * captures);
      end
    end
    // Each capture is one window of scan_en low at the port.
    if (windows != captures) begin
      protocol_errors++;
      $display("scan_en: %0d capture windows, expected %0d", windows, captures);
    end
    $display("capture: %0d windows, %0d without exactly one clock edge, pulses %0d on core_clk%s, reset released %.4f ns before the first edge",
             windows, window_faults, pulses[0], CLOCKS > 1 ? $sformatf(" and %0d on link_clk", pulses[CLOCKS-1]) : "",
             release_lead);
    if (protocol_errors != 0) begin
      $error("SCAN PROTOCOL FAIL: %0d violations at %0d %s", protocol_errors, PINS, PINS == 1 ? "pin" : "pins");
    end else begin
      $display("SCAN PROTOCOL PASS: %0d changes of scan_en at %0d %s, at least %.4f ns before the next core_clk edge and %.4f ns after the last clock edge, each capture one clock pulse with the resets high",
               2 * captures, PINS, PINS == 1 ? "pin" : "pins", closest_setup, closest_hold);
    end
    $finish;
  end

endmodule
