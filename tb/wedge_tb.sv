// Self-checking testbench of the wedge partition, scored against the reference model.
`timescale 1ns/1ps

module wedge_tb;
  import svt_model_pkg::*;
  import wedge_stimulus_pkg::*;

  // CLOCK AND PLUSARGS
  real period_ns;
  string test_name;
  longint unsigned seed;
  logic core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic rst_n;
  logic [31:0] strip_data;
  logic strip_valid;
  logic strip_ready;
  logic [47:0] seed_data;
  logic seed_valid;
  logic seed_ready;
  logic cfg_valid;
  logic cfg_ready;
  logic [9:0] cfg_addr;
  logic [63:0] cfg_data;
  logic [89:0] fit_data;
  logic fit_last;
  logic fit_valid;
  logic fit_ready;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  wedge dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .strip_data (strip_data),
    .strip_valid(strip_valid),
    .strip_ready(strip_ready),
    .seed_data  (seed_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .fit_data   (fit_data),
    .fit_last   (fit_last),
    .fit_valid  (fit_valid),
    .fit_ready  (fit_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SCOREBOARD AND STIMULUS
  wedge_model model;
  wedge_stimulus stim;
  int errors;
  longint unsigned input_hash;  // every word taken at the input ports, to compare runs across simulators
  int fits_checked;
  int words_checked;
  int ends_checked;

  function automatic void hash_input(logic [63:0] word);
    input_hash = (input_hash ^ word) * 64'h0000_0100_0000_01b3;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 20) finish_run();
  endtask

  // HANDSHAKE RATES
  int strip_percent;
  int seed_percent;
  int fit_ready_percent;

  // MEASUREMENTS
  longint strip_edges[$];
  longint fit_edges[$];
  longint road_end_edges[$];
  longint last_seed_edge;
  longint first_last_cycle;
  bit watch_latency;
  longint release_cycle;
  longint first_strip_edge;
  longint first_seed_edge;
  longint first_cfg_edge;

  // DRIVERS AND MONITOR
  localparam int RESET_CYCLES = 25;  // 16 link cycles, the shortest reset the top can apply

  // Everything runs on the falling edge: DUT outputs and bench inputs are then stable, and a handshake seen
  // here completes on the next rising edge.
  int reset_hold;
  bit flush_request;
  bit strip_taken;
  bit seed_taken;
  bit cfg_taken;
  bit edge_in_reset;
  bit held_valid;
  logic [89:0] held_data;
  logic held_last;
  string message;

  initial begin
    rst_n = 1'b0;
    strip_valid = 1'b0;
    strip_data = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    fit_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_hold = RESET_CYCLES;
    flush_request = 0;
    strip_percent = 100;
    seed_percent = 100;
    fit_ready_percent = 100;
    strip_taken = 0;
    seed_taken = 0;
    cfg_taken = 0;
    held_valid = 0;
    watch_latency = 0;
    release_cycle = -1;
  end

  always @(negedge core_clk) begin
    // handshakes completed at the last rising edge
    if (strip_taken) strip_valid = 1'b0;
    if (seed_taken) seed_valid = 1'b0;
    if (cfg_taken) cfg_valid = 1'b0;
    strip_taken = 0;
    seed_taken = 0;
    cfg_taken = 0;

    // reset seen at the last rising edge
    edge_in_reset = !rst_n;
    if (edge_in_reset) begin
      model.reset();
      if (strip_ready !== 1'b0) fail("strip_ready is not low in reset");
      if (seed_ready !== 1'b0) fail("seed_ready is not low in reset");
      if (cfg_ready !== 1'b0) fail("cfg_ready is not low in reset");
      if (fit_valid !== 1'b0) fail("fit_valid is not low in reset");
    end else begin
      if ($isunknown({strip_ready, seed_ready, cfg_ready, fit_valid})) fail("control output unknown after reset");
    end

    // Queued words are dropped at a reset, but a word already offered stays offered through it.
    if (flush_request) begin
      stim.strip_queue.delete();
      stim.seed_queue.delete();
      stim.cfg_queue.delete();
      flush_request = 0;
    end

    // reset for the next rising edge
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n = 1'b0;
    end else begin
      if (!rst_n) begin
        release_cycle = cycle + 1;
        first_strip_edge = -1;
        first_seed_edge = -1;
        first_cfg_edge = -1;
      end
      rst_n = 1'b1;
    end

    // fit port, which must hold a word until it is taken
    if (!edge_in_reset && held_valid && (fit_valid !== 1'b1 || fit_data !== held_data || fit_last !== held_last))
      fail("fit port changed a word before it was taken");
    fit_ready = !stim.stall_chance(fit_ready_percent);
    held_valid = rst_n && fit_valid === 1'b1 && !fit_ready;
    held_data = fit_data;
    held_last = fit_last;
    if (rst_n && fit_valid === 1'b1 && fit_last === 1'b1 && watch_latency) begin
      first_last_cycle = cycle;
      watch_latency = 0;
    end
    if (fit_valid === 1'b1 && fit_ready) begin
      if (!model.check_fit(fit_data, fit_last, message)) fail(message);
      words_checked++;
      if (fit_data[89:88] == FIT_FIT) begin
        fits_checked++;
        fit_edges.push_back(cycle + 1);
      end
      if (fit_data[89:88] == FIT_END) ends_checked++;
      if (fit_last === 1'b1 && fit_data[89:88] != FIT_END) road_end_edges.push_back(cycle + 1);
    end

    // strip port
    if (!strip_valid && stim.strip_queue.size() > 0 && !stim.stall_chance(strip_percent)) begin
      strip_data = stim.strip_queue.pop_front();
      strip_valid = 1'b1;
    end
    if (strip_valid && strip_ready === 1'b1) begin
      hash_input({32'd1, strip_data});
      model.strip_word(strip_data);
      strip_taken = 1;
      strip_edges.push_back(cycle + 1);
      if (rst_n && first_strip_edge < 0) first_strip_edge = cycle + 1;
    end

    // seed port
    if (!seed_valid && stim.seed_queue.size() > 0 && !stim.stall_chance(seed_percent)) begin
      seed_data = stim.seed_queue.pop_front();
      seed_valid = 1'b1;
    end
    if (seed_valid && seed_ready === 1'b1) begin
      hash_input({16'd2, seed_data});
      model.seed_word(seed_data);
      seed_taken = 1;
      last_seed_edge = cycle + 1;
      if (rst_n && first_seed_edge < 0) first_seed_edge = cycle + 1;
    end

    // configuration port
    if (!cfg_valid && stim.cfg_queue.size() > 0) begin
      cfg_addr = stim.cfg_queue[0].addr;
      cfg_data = stim.cfg_queue[0].data;
      void'(stim.cfg_queue.pop_front());
      cfg_valid = 1'b1;
    end
    if (cfg_valid && cfg_ready === 1'b1) begin
      hash_input({54'd3, cfg_addr});
      hash_input(cfg_data);
      model.cfg_write(cfg_addr, cfg_data);
      cfg_taken = 1;
      if (rst_n && first_cfg_edge < 0) first_cfg_edge = cycle + 1;
    end
  end

  // WATCHDOG
  longint cycle_limit;
  longint last_progress;
  int last_words;

  initial begin
    cycle_limit = 200000;
    last_progress = 0;
    last_words = 0;
  end

  always @(negedge core_clk) begin
    if (words_checked != last_words || model.expected.size() == 0) begin
      last_words = words_checked;
      last_progress = cycle;
    end
    if (cycle - last_progress > 5000) begin
      fail($sformatf("no fit-port word for 5000 cycles with %0d expected, next %s", model.expected.size(),
                     describe(model.expected[0].data, model.expected[0].last)));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
  end

  // BASIC TASKS

  task automatic finish_run();
    $display("%s: %0d words checked (%0d fits, %0d end words), %0d strip words sent, %0d cycles",
             test_name, words_checked, fits_checked, ends_checked, strip_edges.size(), cycle);
    $display("input words hash to %h", input_hash);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit inputs_sent();
    return stim.strip_queue.size() == 0 && stim.seed_queue.size() == 0 && stim.cfg_queue.size() == 0
           && !strip_valid && !seed_valid && !cfg_valid;
  endfunction

  // Waits until every seed-side word is answered. A trailing begin may still wait for its strip event.
  task automatic wait_idle();
    do @(negedge core_clk);
    while (stim.seed_queue.size() != 0 || stim.cfg_queue.size() != 0 || seed_valid || cfg_valid
           || model.expected.size() != 0 || model.pending.size() != 0);
    wait_cycles(4);
  endtask

  // Configuration goes ahead of the seeds that follow it, as the top's decoder guarantees.
  task automatic wait_configured();
    do @(negedge core_clk);
    while (stim.cfg_queue.size() != 0 || cfg_valid);
  endtask

  task automatic wait_drained();
    do @(negedge core_clk);
    while (!inputs_sent() || model.expected.size() != 0 || model.waiting() != 0);
    wait_cycles(200);
  endtask

  // Asserts reset and drops the queued stimulus. Words queued after this are offered from inside the reset.
  task automatic start_reset(int length);
    reset_hold = length;
    flush_request = 1;
    wait_cycles(2);
  endtask

  task automatic wait_reset_done();
    do @(negedge core_clk);
    while (reset_hold > 0 || !rst_n);
  endtask

  // TESTS

  function automatic void counts_of(output int counts [LAYERS], input int c0, int c1, int c2, int c3, int c4);
    counts[0] = c0;
    counts[1] = c1;
    counts[2] = c2;
    counts[3] = c3;
    counts[4] = c4;
  endfunction

  task automatic test_smoke();
    logic [47:0] seeds[$];
    int counts [LAYERS];
    track_t track;
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    for (int e = 0; e < 3; e++) begin
      stim.plan_clear();
      seeds.delete();
      for (int r = 0; r < 4; r++) begin
        track = stim.centred_track(4 * r + e);
        foreach (counts[l]) counts[l] = stim.random_range(1, 2);
        stim.plan_road(track, counts, 1);
        seeds.push_back(stim.seed_word(stim.random_range(0, 39), track));
      end
      stim.plan_noise(10);
      stim.plan_send(8'(e + 1));
      stim.send_seed_event(8'(e + 1), seeds);
    end

    // roads over clusters of two to four strips, some with a second hit
    stim.plan_clear();
    seeds.delete();
    for (int r = 0; r < 6; r++) begin
      track = stim.centred_track(4 * r + 2);
      for (int l = 0; l < LAYERS; l++) begin
        if (!stim.plan_window_run(l, stim.centre(l, track), stim.param_w[l], stim.random_range(2, 4)))
          fail("stimulus: no room for a cluster in the window");
        if (stim.chance(25)) void'(stim.plan_window_hits(l, stim.centre(l, track), stim.param_w[l], 1));
      end
      seeds.push_back(stim.seed_word(stim.random_range(0, 39), track));
    end
    stim.plan_noise(10);
    stim.plan_send(8'd4);
    stim.send_seed_event(8'd4, seeds);
    wait_drained();
    if (fits_checked == 0) fail("no fits seen");
  endtask

  task automatic test_fit_rate();
    int pattern [8][LAYERS] = '{'{2, 2, 1, 1, 1}, '{2, 1, 2, 1, 2}, '{1, 2, 2, 2, 2}, '{3, 1, 1, 2, 1},
                                '{2, 2, 2, 1, 1}, '{4, 2, 1, 1, 1}, '{1, 1, 1, 1, 4}, '{2, 3, 1, 1, 2}};
    track_t tracks [8];
    int counts [LAYERS];
    logic [47:0] seeds[$];
    int sector;
    int pick;
    longint span;
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    stim.plan_clear();
    for (int t = 0; t < 8; t++) begin
      tracks[t] = stim.centred_track(3 * t + 2);
      foreach (counts[l]) counts[l] = pattern[t][l];
      stim.plan_road(tracks[t], counts, 1);
    end
    stim.plan_send(8'd1);

    // roads of 4 to 16 combinations, each in a new sector
    sector = 0;
    for (int r = 0; r < 240; r++) begin
      pick = stim.random_range(0, 7);
      sector = (sector + stim.random_range(1, 39)) % 40;
      seeds.push_back(stim.seed_word(sector, tracks[pick]));
    end
    stim.send_seed_event(8'd1, seeds);
    wait_drained();
    if (fit_edges.size() < 1300) begin
      fail($sformatf("only %0d fits", fit_edges.size()));
    end else begin
      span = fit_edges[1200] - fit_edges[200];
      $display("FIGURE cycles_per_1000_fits %0d", span);
      if (span > 3000) fail($sformatf("%0d cycles per 1000 fits, more than 3000", span));
    end
  endtask

  task automatic test_strip_rate();
    logic [47:0] none[$];
    longint span;
    stim.simple_road_params(40);
    for (int e = 0; e < 8; e++) begin
      stim.plan_clear();
      stim.plan_noise(100, 3);
      stim.plan_send(8'(e + 10));
      stim.send_seed_event(8'(e + 10), none);
    end
    wait_drained();
    if (strip_edges.size() < 1400) begin
      fail($sformatf("only %0d strip words", strip_edges.size()));
    end else begin
      span = strip_edges[1300] - strip_edges[300];
      $display("FIGURE cycles_per_1000_strips %0d", span);
      if (span > 1000) fail($sformatf("%0d cycles per 1000 strip words, more than 1000", span));
    end
  endtask

  task automatic test_short_road();
    track_t tracks [16];
    int counts [LAYERS];
    logic [47:0] seeds[$];
    int pick;
    int first;
    longint span;
    longint latency;
    string sector_kind;
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    stim.plan_clear();
    counts_of(counts, 1, 1, 1, 1, 1);
    for (int t = 0; t < 16; t++) begin
      tracks[t] = stim.centred_track(2 * t);
      stim.plan_road(tracks[t], counts, 1);
    end
    stim.plan_send(8'd7);

    // one-combination roads, each in a sector that neither constant bank holds
    for (int r = 0; r < 70; r++) begin
      pick = stim.random_range(0, 15);
      seeds.push_back(stim.seed_word((7 * r) % 40, tracks[pick]));
    end
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd7));
    foreach (seeds[i]) stim.seed_queue.push_back(seeds[i]);
    wait_idle();
    if (road_end_edges.size() < 70) begin
      fail($sformatf("only %0d roads ended", road_end_edges.size()));
    end else begin
      span = road_end_edges[60] - road_end_edges[20];
      $display("short roads: %0d cycles for 40 roads (%0.2f per road)", span, span / 40.0);
      if (span > 16 * 40) fail($sformatf("short roads take %0.2f cycles each, more than 16", span / 40.0));
    end

    // one-combination roads in two sectors, two roads each, so that both banks hold their sectors
    first = road_end_edges.size();
    for (int r = 0; r < 40; r++) begin
      pick = stim.random_range(0, 15);
      stim.seed_queue.push_back(stim.seed_word(20 + (r / 2) % 2, tracks[pick]));
    end
    wait_idle();
    span = road_end_edges[first + 35] - road_end_edges[first + 5];
    $display("short roads in held sectors: %0d cycles for 30 roads (%0.2f per road)", span, span / 30.0);

    // Without a load a road costs at most its 8 cycles of hit reads. A load alone takes 12.
    if (span > 8 * 30) fail($sformatf("roads in held sectors take %0.2f cycles each, more than 8", span / 30.0));

    // latency of a lone road, new sector and then the same sector again
    for (int n = 0; n < 2; n++) begin
      wait_cycles(40);
      watch_latency = 1;
      stim.seed_queue.push_back(stim.seed_word(33, tracks[5]));
      wait_idle();
      latency = first_last_cycle - last_seed_edge;
      sector_kind = (n == 0) ? "new" : "same";
      $display("latency of a one-combination road (%s sector): %0d cycles", sector_kind, latency);

      // The design takes 24 of the partition's 34 cycles. Holding it to 24 catches a single lost cycle.
      if (watch_latency || latency > 24) fail($sformatf("latency %0d cycles, more than 24", latency));
    end
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd7));
    wait_drained();
  endtask

  task automatic test_pairing();
    logic [47:0] seeds[$];
    logic [47:0] none[$];
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    seed_percent = 60;
    strip_percent = 70;

    // equal numbers
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(8'd5);
    stim.send_seed_event(8'd5, seeds);

    // older strip event dropped
    stim.random_event(1, 2, 10, seeds);
    stim.plan_send(8'd6);
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(8'd7);
    stim.send_seed_event(8'd7, seeds);

    // strip event newer than the seed event: unpaired, then paired by the next seed event
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(8'd9);
    stim.send_seed_event(8'd8, seeds);
    stim.send_seed_event(8'd9, seeds);

    // words outside an event
    stim.seed_queue.push_back(stim.seed_word(1, stim.centred_track(3)));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd3));
    stim.strip_queue.push_back(stim.hit_word(0, 100, 8'd20));
    stim.strip_queue.push_back(stim.strip_event_word(STRIP_END, 8'd3));

    // end number differs, and begin while open
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(8'd10);
    stim.send_seed_event(8'd10, seeds, 1);
    stim.random_event(1, 2, 5, seeds);
    stim.plan_send(8'd11);
    stim.send_seed_event(8'd11, seeds, 3);
    stim.random_event(2, 2, 5, seeds);
    stim.plan_send(8'd12);
    stim.send_seed_event(8'd12, seeds);

    // strip events dropped by the cluster unit
    stim.random_event(2, 2, 5, seeds);
    stim.plan_send(8'd13, 1);
    stim.plan_send(8'd13, 3);
    stim.plan_send(8'd13);
    stim.send_seed_event(8'd13, seeds);

    // event numbers across the wrap
    stim.random_event(1, 2, 5, seeds);
    stim.plan_send(8'd255);
    stim.plan_send(8'd0);
    stim.random_event(2, 2, 5, seeds);
    stim.plan_send(8'd1);
    stim.send_seed_event(8'd1, seeds);
    stim.random_event(2, 2, 5, seeds);
    stim.plan_send(8'd50);
    stim.send_seed_event(8'd200, seeds);
    stim.send_seed_event(8'd50, seeds);
    stim.send_seed_event(8'd51, none);
    stim.random_event(0, 1, 5, seeds);
    stim.plan_send(8'd51);

    // distances of exactly 128 (strip event newer) and 127 (strip event older)
    stim.random_event(2, 2, 5, seeds);
    stim.plan_send(8'd60);
    stim.plan_send(8'd61);
    stim.send_seed_event(8'd188, seeds);
    stim.plan_send(8'd187);
    stim.send_seed_event(8'd187, seeds);
    wait_drained();
  endtask

  task automatic test_abort();
    logic [47:0] seeds[$];
    logic [47:0] none[$];
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    seed_percent = 70;
    strip_percent = 80;

    // abort on both streams with nothing open
    stim.strip_queue.push_back(stim.strip_event_word(STRIP_ABORT, 8'd0));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_ABORT, 8'd0));

    // strip abort in mid-event and the event again, seed abort after two roads
    stim.random_event(4, 2, 15, seeds);
    stim.plan_send(8'd20, 2);
    stim.plan_send(8'd20);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd20));
    stim.seed_queue.push_back(seeds[0]);
    stim.seed_queue.push_back(seeds[1]);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_ABORT, 8'd0));
    stim.seed_queue.push_back(seeds[2]);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd20));

    // seed event waiting while its strip event is aborted and sent again
    stim.random_event(3, 2, 15, seeds);
    stim.send_seed_event(8'd21, seeds);
    stim.plan_send(8'd21, 2);
    stim.plan_send(8'd21);

    // both streams aborted in mid-event: the seed event finds only the next strip event
    stim.random_event(3, 2, 15, seeds);
    stim.plan_send(8'd22, 2);
    stim.send_seed_event(8'd22, seeds, 2);
    stim.random_event(3, 2, 15, seeds);
    stim.plan_send(8'd23);
    stim.send_seed_event(8'd23, seeds);
    wait_drained();
  endtask

  task automatic test_limits();
    logic [47:0] seeds[$];
    int counts [LAYERS];
    track_t track;
    int superstrip;
    stim.simple_road_params(72);
    stim.load_constants();
    wait_configured();
    stim.plan_clear();
    superstrip = 1;

    // ninth hits dropped, and a road over the eight kept
    track = stim.centred_track(superstrip);
    counts_of(counts, 8, 1, 8, 1, 1);
    stim.plan_road(track, counts, 1);
    void'(stim.plan_window_hits(0, stim.centre(0, track), stim.param_w[0], 3, 0));
    void'(stim.plan_window_hits(2, stim.centre(2, track), stim.param_w[2], 1, 0));
    seeds.push_back(stim.seed_word(3, track));
    superstrip += 2;

    // 64 combinations exactly, then capped ones
    counts_of(counts, 4, 4, 4, 1, 1);
    track = stim.centred_track(superstrip);
    stim.plan_road(track, counts, 1);
    seeds.push_back(stim.seed_word(4, track));
    superstrip += 2;
    counts_of(counts, 4, 4, 4, 2, 1);
    track = stim.centred_track(superstrip);
    stim.plan_road(track, counts, 1);
    seeds.push_back(stim.seed_word(5, track));
    superstrip += 2;
    counts_of(counts, 8, 8, 8, 8, 8);
    track = stim.centred_track(superstrip);
    stim.plan_road(track, counts, 1);
    seeds.push_back(stim.seed_word(6, track));
    superstrip += 2;

    // four of five layers, with hits outside the window of the empty layer
    for (int empty = 0; empty < LAYERS; empty++) begin
      counts_of(counts, 2, 1, 2, 1, 2);
      counts[empty] = 0;
      track = stim.centred_track(superstrip);
      stim.plan_road(track, counts, 1);
      void'(stim.plan_window_hits(empty, stim.centre(empty, track), stim.param_w[empty], 3, 0));
      seeds.push_back(stim.seed_word(7 + empty, track));
      superstrip += 2;
    end

    // two empty layers and no hits at all
    counts_of(counts, 1, 0, 2, 0, 1);
    track = stim.centred_track(superstrip);
    stim.plan_road(track, counts, 1);
    seeds.push_back(stim.seed_word(12, track));
    superstrip += 2;
    track = stim.centred_track(superstrip);
    seeds.push_back(stim.seed_word(13, track));

    // long runs split after four strips, and hit words of layers 5 to 7
    for (int l = 0; l < LAYERS; l++) begin
      int s0;
      s0 = 64 * 31 + 4 + 10 * l;
      if (stim.plan_free(l, s0, 7)) stim.plan_add(l, s0, 5 + l % 3);
    end
    stim.plan_send(8'd30, 0, 1);
    stim.send_seed_event(8'd30, seeds);

    // a random event with large windows to reach the cap from noise
    stim.random_event(6, 8, 40, seeds);
    stim.plan_send(8'd31);
    stim.send_seed_event(8'd31, seeds);
    wait_drained();

    // Every superstrip of both buffers is filled to eight hits, sent in strip order, and a road per superstrip
    // keeps only the last hit. The second strip event fills while the first is read.
    stim.simple_road_params(16);
    wait_configured();
    for (int e = 0; e < 2; e++) begin
      stim.plan_full_slots();
      stim.plan_send(8'(32 + e), 0, 0, 1);
    end
    for (int e = 0; e < 2; e++) begin
      seeds.delete();
      for (int s = 0; s < SUPERSTRIPS; s++) begin
        track.curvature = '0;
        track.azimuth = 16'(32 * (64 * s + 59));
        seeds.push_back(stim.seed_word(stim.random_range(0, 39), track));
      end
      stim.send_seed_event(8'(32 + e), seeds);
    end
    wait_drained();
  endtask

  // A seed whose window centre is on slot j of the superstrip, or half-way to slot j + 1.
  function automatic logic [47:0] slot_seed(int sector, int superstrip, int slot, bit between);
    track_t track;
    track.curvature = '0;
    track.azimuth = 16'(4 * (512 * superstrip + 64 * slot + 24 + 32 * int'(between)));
    return stim.seed_word(sector, track);
  endfunction

  // Strip and fit rates with every slot row full, so that each road reads eight slots on every layer.
  task automatic test_full_slots();
    int b [LAYERS] = '{32, 32, 0, 0, 0};
    int k [LAYERS] = '{0, 0, 0, 0, 0};
    int w [LAYERS] = '{40, 40, 40, 40, 40};
    logic [47:0] none[$];
    logic [47:0] seeds[$];
    int first;
    int sector;
    int superstrip;
    int slot;
    int fits_before;
    longint span;
    stim.set_road_params(b, k, w);
    stim.load_constants();
    wait_configured();

    // strip rate: four full events, each with an empty seed event
    first = strip_edges.size();
    for (int e = 0; e < 4; e++) begin
      stim.plan_full_slots();
      stim.plan_send(8'(80 + e));
      stim.send_seed_event(8'(80 + e), none);
    end
    wait_drained();
    span = (strip_edges[first + 4000] - strip_edges[first]) / 4;
    $display("FIGURE cycles_per_1000_strips %0d", span);
    if (span > 1000) fail($sformatf("%0d cycles per 1000 strip words with full slots, more than 1000", span));

    // Fit rate over roads of 4 and 8 combinations, each in a new sector. A centre on a slot keeps 2, 2, 1, 1
    // and 1 hits on the five layers, and a centre half-way keeps 1, 1, 2, 2 and 2. With four combinations the
    // combiner's hit reads and the eight slot reads fill hit port B.
    stim.plan_full_slots();
    stim.plan_send(8'd84);
    sector = 0;
    for (int r = 0; r < 240; r++) begin
      sector = (sector + stim.random_range(1, 39)) % 40;
      superstrip = stim.random_range(0, 31);
      slot = stim.random_range(1, 6);
      seeds.push_back(slot_seed(sector, superstrip, slot, stim.chance(50)));
    end
    fits_before = fit_edges.size();
    stim.send_seed_event(8'd84, seeds);
    wait_drained();
    if (fit_edges.size() - fits_before < 1300) begin
      fail($sformatf("only %0d fits with full slots", fit_edges.size() - fits_before));
    end else begin
      span = fit_edges[fits_before + 1200] - fit_edges[fits_before + 200];
      $display("FIGURE cycles_per_1000_fits %0d", span);
      if (span > 3000) fail($sformatf("%0d cycles per 1000 fits with full slots, more than 3000", span));
    end

    // one-combination roads: the window keeps only the hit under its centre, and the reader still reads all
    // eight slots
    foreach (b[l]) begin
      b[l] = 0;
      w[l] = 8;
    end
    stim.set_road_params(b, k, w);
    wait_configured();
    stim.plan_full_slots();
    stim.plan_send(8'd85);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd85));
    first = road_end_edges.size();
    for (int r = 0; r < 70; r++) begin
      superstrip = stim.random_range(0, 31);
      slot = stim.random_range(0, 7);
      stim.seed_queue.push_back(slot_seed((7 * r) % 40, superstrip, slot, 0));
    end
    wait_idle();
    span = road_end_edges[first + 60] - road_end_edges[first + 20];
    $display("short roads with full slots: %0d cycles for 40 roads (%0.2f per road)", span, span / 40.0);
    if (span > 16 * 40) fail($sformatf("short roads with full slots take %0.2f cycles each, more than 16", span / 40.0));

    // the same in two held sectors, where only the slot reads remain
    first = road_end_edges.size();
    for (int r = 0; r < 40; r++) begin
      superstrip = stim.random_range(0, 31);
      slot = stim.random_range(0, 7);
      stim.seed_queue.push_back(slot_seed(20 + (r / 2) % 2, superstrip, slot, 0));
    end
    wait_idle();
    span = road_end_edges[first + 35] - road_end_edges[first + 5];
    $display("short roads with full slots in held sectors: %0d cycles for 30 roads (%0.2f per road)", span,
             span / 30.0);
    if (span > 16 * 30) fail($sformatf("short roads in held sectors take %0.2f cycles each, more than 16",
                                       span / 30.0));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd85));
    wait_drained();
  endtask

  task automatic test_const_rewrite();
    logic [47:0] seeds[$];
    int counts [LAYERS];
    track_t track_a;
    track_t track_b;
    string order = "arbabrab";
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();
    stim.plan_clear();
    counts_of(counts, 2, 1, 2, 1, 1);
    track_a = stim.centred_track(4);
    stim.plan_road(track_a, counts, 1);
    track_b = stim.centred_track(9);
    stim.plan_road(track_b, counts, 1);
    stim.plan_send(8'd40);

    // banks hold sectors 3 and 17
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd40));
    stim.seed_queue.push_back(stim.seed_word(3, track_a));
    stim.seed_queue.push_back(stim.seed_word(17, track_b));
    wait_idle();

    // both sectors rewritten between seeds of one event
    stim.load_sector(3);
    stim.load_sector(17);
    wait_idle();
    stim.seed_queue.push_back(stim.seed_word(17, track_b));
    stim.seed_queue.push_back(stim.seed_word(3, track_a));
    wait_idle();

    // one word of the sector just used, and the same seed again
    stim.write_cfg(12 * 3 + 7, stim.constant_word(7));
    wait_idle();
    stim.seed_queue.push_back(stim.seed_word(3, track_a));
    wait_idle();

    // Single roads with both sectors rewritten twice. In this order some road asks for a rewritten sector after
    // a load into the other bank, whichever banks the two sectors start in.
    for (int i = 0; i < order.len(); i++) begin
      case (order[i])
        "a": stim.seed_queue.push_back(stim.seed_word(3, track_a));
        "b": stim.seed_queue.push_back(stim.seed_word(17, track_b));
        default: begin
          stim.load_sector(3);
          stim.load_sector(17);
        end
      endcase
      wait_idle();
    end

    // a write past the road parameters is ignored, then the window narrows
    stim.write_cfg(527, 64'hffff_ffff_ffff_0000);
    stim.write_cfg(1023, 64'h0000_0000_0000_7fff);
    wait_idle();
    stim.seed_queue.push_back(stim.seed_word(3, track_a));
    wait_idle();
    stim.write_cfg(514, 64'd4);
    wait_idle();
    stim.seed_queue.push_back(stim.seed_word(3, track_a));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd40));
    wait_drained();
  endtask

  task automatic test_random(int events, int stalls);
    logic [47:0] seeds[$];
    int roads;
    int largest;
    int noise;
    int ending;
    logic [7:0] number;
    stim.random_params();
    stim.load_constants();
    wait_configured();
    strip_percent = 100 - stalls / 2;
    seed_percent = 100 - stalls;
    fit_ready_percent = 100 - stalls;
    number = 8'(stim.random_range(0, 255));
    for (int e = 0; e < events; e++) begin
      // One draw per statement, because simulators evaluate call arguments in different orders.
      noise = stim.random_range(0, 60);
      largest = stim.random_range(1, 4);
      roads = stim.random_range(0, 10);
      stim.random_event(roads, largest, noise, seeds);
      ending = stim.chance(85) ? 0 : stim.random_range(1, 3);
      stim.plan_send(number, ending, stim.chance(20));
      if (ending != 0) stim.plan_send(number);
      ending = stim.chance(85) ? 0 : stim.random_range(1, 3);
      if (stim.chance(5)) stim.send_seed_event(number - 8'd1, seeds);
      stim.send_seed_event(number, seeds, ending);
      if (stim.chance(10)) begin
        wait_idle();
        if (stim.chance(50)) stim.random_params();
        else stim.load_sector(stim.random_range(0, 39));
        wait_configured();
      end
      number++;
    end
    wait_drained();
  endtask

  task automatic test_reset();
    logic [47:0] seeds[$];
    int counts [LAYERS];
    track_t track;
    stim.simple_road_params(40);
    stim.load_constants();
    wait_configured();

    // traffic cut by a reset
    for (int e = 0; e < 4; e++) begin
      stim.random_event(6, 3, 30, seeds);
      stim.plan_send(8'(60 + e));
      stim.send_seed_event(8'(60 + e), seeds);
    end
    do @(negedge core_clk);
    while (fits_checked < 40);
    wait_cycles(stim.random_range(0, 20));
    start_reset(RESET_CYCLES);

    // Traffic is offered from inside the reset. Road parameters are zero after it, so only hits exactly at
    // the window stim.centre count, except in layer 0, whose half-width is written first.
    foreach (stim.param_b[l]) begin
      stim.param_b[l] = '0;
      stim.param_k[l] = '0;
      stim.param_w[l] = '0;
    end
    stim.write_cfg(514, 64'd16);
    stim.param_w[0] = 16'd16;
    stim.plan_clear();
    seeds.delete();
    for (int r = 0; r < 4; r++) begin
      track.curvature = 16'(stim.random_range(-4096, 4095));
      track.azimuth = 16'((r * 4 + 1) * 2048 + 32 * stim.random_range(4, 15));
      counts_of(counts, 2, 1, 1, 1, 1);
      stim.plan_road(track, counts, 1);
      for (int l = 0; l < LAYERS; l++) void'(stim.plan_window_hits(l, stim.centre(l, track), 40, 1));
      seeds.push_back(stim.seed_word(stim.random_range(0, 39), track));
    end
    stim.plan_send(8'd70);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd70));
    wait_reset_done();
    wait_configured();
    foreach (seeds[i]) stim.seed_queue.push_back(seeds[i]);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd70));
    wait_cycles(4);
    $display("reset released at cycle %0d, first transfers at %0d (strip), %0d (seed), %0d (configuration)",
             release_cycle, first_strip_edge, first_seed_edge, first_cfg_edge);
    if (first_strip_edge < 0 || first_seed_edge < 0 || first_cfg_edge < 0)
      fail("a port took nothing in the first cycles after reset");
    wait_drained();
    if (fits_checked < 45) fail("no fits after the reset");

    // a reset while the fit port is held
    stim.simple_road_params(40);
    wait_configured();
    stim.random_event(10, 3, 30, seeds);
    stim.plan_send(8'd71);
    stim.send_seed_event(8'd71, seeds);
    fit_ready_percent = 0;
    do @(negedge core_clk);
    while (model.expected.size() < 10 && !inputs_sent());
    wait_cycles(30);
    start_reset(RESET_CYCLES);
    fit_ready_percent = 100;
    stim.simple_road_params(40);
    stim.random_event(4, 2, 20, seeds);
    stim.plan_send(8'd72);
    wait_reset_done();
    wait_configured();
    stim.send_seed_event(8'd72, seeds);
    wait_drained();

    sram_reset_sweep(40);
  endtask

  // Road parameters are zero after a reset, and the stimulus must know it.
  function automatic void forget_road_params();
    foreach (stim.param_b[l]) begin
      stim.param_b[l] = '0;
      stim.param_k[l] = '0;
      stim.param_w[l] = '0;
    end
  endfunction

  // SRAM words after a reset in mid-access. On each step the reset lands one cycle later in the same kind of
  // traffic: roads of a stored event loading constants and reading hits, the next strip event being written,
  // and a rewrite of one of the roads' sectors with its own words. A constant write that the reset meets may
  // take place or not, but no other word may change, so the sector and sector 0 (address 0) are used again
  // after the reset, by roads over a new event that also fills superstrip 0 (hit address 0).
  task automatic sram_reset_sweep(int steps);
    logic [47:0] seeds[$];
    logic [47:0] next_seeds[$];
    int counts [LAYERS];
    track_t track;
    int sector;
    for (int step = 0; step < steps; step++) begin
      stim.simple_road_params(40);
      wait_configured();
      stim.random_event(6, 3, 30, seeds);
      stim.plan_send(8'(100 + 2 * step));
      do @(negedge core_clk);
      while (stim.strip_queue.size() != 0 || strip_valid);
      wait_cycles(20);

      // the rewrite follows the first road's constant load
      sector = int'(seeds[1][42:37]);
      stim.send_seed_event(8'(100 + 2 * step), seeds);
      stim.random_event(4, 3, 40, next_seeds);
      stim.plan_send(8'(101 + 2 * step));
      wait_cycles(12);
      for (int k = 0; k < SECTOR_WORDS; k++)
        stim.write_cfg(SECTOR_WORDS * sector + k, model.const_memory[SECTOR_WORDS * sector + k]);
      wait_cycles(step);
      start_reset(RESET_CYCLES);
      forget_road_params();
      wait_reset_done();

      stim.simple_road_params(40);
      wait_configured();
      stim.random_event(3, 3, 20, seeds);
      counts_of(counts, 2, 1, 1, 1, 1);
      track = stim.centred_track(0);
      stim.plan_road(track, counts);
      seeds.push_back(stim.seed_word(0, track));
      track = stim.centred_track(stim.random_range(8, 31));
      stim.plan_road(track, counts);
      seeds.push_back(stim.seed_word(sector, track));
      stim.plan_send(8'(200 + step));
      stim.send_seed_event(8'(200 + step), seeds);
      wait_idle();
    end
    wait_drained();
  endtask

  // RUN SELECTION
  initial begin
    model = new();
    errors = 0;
    input_hash = 64'hcbf2_9ce4_8422_2325;
    fits_checked = 0;
    words_checked = 0;
    ends_checked = 0;
    stim = new(seed);
    @(negedge core_clk);
    while (reset_hold > 0) @(negedge core_clk);
    case (test_name)
      "smoke": test_smoke();
      "fit_rate": test_fit_rate();
      "strip_rate": test_strip_rate();
      "full_slots": test_full_slots();
      "short_road": test_short_road();
      "events": begin
        test_pairing();
        test_abort();
      end
      "limits": test_limits();
      "const_rewrite": test_const_rewrite();
      "backpressure": test_random(12, 50);
      "reset": test_reset();
      "random": test_random(30, 20);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
