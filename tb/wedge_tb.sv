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
  int empty_words;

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
  int seed_aborts_taken;

  typedef struct {
    logic [7:0] number;
    bit aborted;
    bit unpaired;
    int roads;  // road ends since the previous end word
    int drops;  // strip events dropped, as reported
    int empty_seen;  // empty-road words since the run began
  } end_record_t;

  end_record_t end_log[$];
  int roads_since_end;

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
    seed_aborts_taken = 0;
    roads_since_end = 0;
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
      if (fit_data[89:88] == FIT_END) begin
        ends_checked++;
        end_log.push_back('{fit_data[7:0], fit_data[8], fit_data[9], roads_since_end, int'(fit_data[13:10]),
                        empty_words});
        roads_since_end = 0;
      end
      if (fit_data[89:88] == FIT_EMPTY) empty_words++;
      if (fit_last === 1'b1 && fit_data[89:88] != FIT_END) begin
        road_end_edges.push_back(cycle + 1);
        roads_since_end++;
      end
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
      if (seed_data[47:45] == SEED_ABORT) seed_aborts_taken++;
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
    if (span > 16 * 40)
      fail($sformatf("short roads with full slots take %0.2f cycles each, more than 16", span / 40.0));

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

  // LINK RESET PAIRS
  // The top sends a flagged abort word on both streams of every partition for a link reset. Order 0 offers
  // both in the same cycle, orders 1 and 2 the strip or the seed word first, and orders 3 and 4 the same with
  // 300 cycles between them. Each stream's new words follow its own abort word at once.
  localparam int PAIR_ORDERS = 5;
  localparam int PAIR_PATIENCE = 3000;  // cycles without any transfer before a pair scenario is declared stuck

  bit constants_loaded = 0;

  task automatic pair_setup();
    stim.simple_road_params(40);
    if (!constants_loaded) stim.load_constants();
    constants_loaded = 1;
    wait_configured();
  endtask

  function automatic string order_text(int order);
    case (order)
      0: return "both aborts together";
      1: return "strip abort first";
      2: return "seed abort first";
      3: return "strip abort 300 cycles first";
      default: return "seed abort 300 cycles first";
    endcase
  endfunction

  // Moves the words queued since the marks out of the stimulus queues, to be sent behind the aborts.
  function automatic void take_tail(int strip_mark, int seed_mark, ref logic [31:0] strips[$],
                                    ref logic [47:0] seeds[$]);
    strips.delete();
    seeds.delete();
    while (stim.strip_queue.size() > strip_mark) strips.push_front(stim.strip_queue.pop_back());
    while (stim.seed_queue.size() > seed_mark) seeds.push_front(stim.seed_queue.pop_back());
  endfunction

  task automatic send_pair(int order, logic [31:0] strips[$], logic [47:0] seeds[$]);
    int gap;
    gap = (order >= 3) ? 300 : 3;
    if (order == 0 || order == 1 || order == 3) begin
      stim.strip_queue.push_back(stim.strip_link_abort());
      foreach (strips[i]) stim.strip_queue.push_back(strips[i]);
    end
    if (order != 0) wait_cycles(gap);
    stim.seed_queue.push_back(stim.seed_link_abort());
    foreach (seeds[i]) stim.seed_queue.push_back(seeds[i]);
    if (order == 2 || order == 4) begin
      wait_cycles(gap);
      stim.strip_queue.push_back(stim.strip_link_abort());
      foreach (strips[i]) stim.strip_queue.push_back(strips[i]);
    end
  endtask

  // Like wait_drained, but a scenario that stops moving fails with what it still holds.
  task automatic wait_pair_done(string scenario);
    longint progress;
    longint last_move;
    longint moved;
    progress = -1;
    last_move = cycle;
    do begin
      @(negedge core_clk);
      moved = strip_edges.size() + words_checked + last_seed_edge;
      if (moved != progress) begin
        progress = moved;
        last_move = cycle;
      end
      if (cycle - last_move > PAIR_PATIENCE) begin
        fail($sformatf({"%s: no transfer for %0d cycles, with %0d strip and %0d seed words unsent (strip_valid %0b,",
                        " seed_valid %0b), %0d fit-port words and %0d seed-side items expected"},
                       scenario, PAIR_PATIENCE, stim.strip_queue.size(), stim.seed_queue.size(), strip_valid,
                       seed_valid, model.expected.size(), model.waiting()));
        finish_run();
      end
    end while (!inputs_sent() || model.expected.size() != 0 || model.waiting() != 0);
    wait_cycles(50);
  endtask

  task automatic wait_seeds_taken();
    do @(negedge core_clk);
    while (stim.seed_queue.size() != 0 || seed_valid);
  endtask

  task automatic wait_strips_taken();
    do @(negedge core_clk);
    while (stim.strip_queue.size() != 0 || strip_valid);
  endtask

  // A seed event waits in its begin word for a strip event that is begun and never ended. After the pair it
  // closes aborted and unpaired with empty roads, and new events with the same number and the next pair with
  // their own strip events.
  task automatic pair_waiting(int order);
    logic [47:0] seeds[$];
    logic [31:0] strip_tail[$];
    logic [47:0] seed_tail[$];
    logic [7:0] number;
    string scenario;
    int ends_before;
    int strip_mark;
    int seed_mark;
    number = 8'(30 + 16 * order);
    scenario = $sformatf("waiting begin, %s", order_text(order));
    pair_setup();

    stim.random_event(3, 2, 10, seeds);
    stim.plan_send(number);
    stim.send_seed_event(number, seeds);
    wait_pair_done(scenario);

    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(number + 8'd1, 3);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, number + 8'd1));
    foreach (seeds[i]) stim.seed_queue.push_back(seeds[i]);
    wait_seeds_taken();
    wait_strips_taken();
    wait_cycles(100);
    if (model.waiting() == 0) fail($sformatf("%s: the begin word did not wait", scenario));

    strip_mark = stim.strip_queue.size();
    seed_mark = stim.seed_queue.size();
    stim.random_event(3, 2, 10, seeds);
    stim.plan_send(number + 8'd1);
    stim.send_seed_event(number + 8'd1, seeds);
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(number + 8'd2);
    stim.send_seed_event(number + 8'd2, seeds);
    take_tail(strip_mark, seed_mark, strip_tail, seed_tail);
    ends_before = ends_checked;
    send_pair(order, strip_tail, seed_tail);
    wait_pair_done(scenario);
    if (ends_checked - ends_before != 3)
      fail($sformatf("%s: %0d end words after the pair, expected 3", scenario, ends_checked - ends_before));
  endtask

  // Two strip events are stored and no seed event takes them. With stuck set, the begin word of a third waits
  // for a buffer in front of the strip abort. After the pair the stored events are dropped and counted, and
  // new events with the same numbers pair with their own strip events.
  task automatic pair_stored(int order, bit stuck);
    logic [47:0] seeds[$];
    logic [31:0] strip_tail[$];
    logic [47:0] seed_tail[$];
    logic [7:0] number;
    string scenario;
    int strip_mark;
    int seed_mark;
    int drops;
    number = 8'(100 + 16 * order);
    scenario = $sformatf("stored strip events%s, %s", stuck ? " and a begin word waiting" : "", order_text(order));
    pair_setup();

    for (int e = 0; e < 2; e++) begin
      stim.random_event(3, 2, 10, seeds);
      stim.plan_send(number + 8'(e));
    end
    if (stuck) stim.strip_queue.push_back(stim.strip_event_word(STRIP_BEGIN, number + 8'd2));
    wait_strips_taken();
    wait_cycles(100);

    strip_mark = stim.strip_queue.size();
    seed_mark = stim.seed_queue.size();
    for (int e = 0; e < 3; e++) begin
      stim.random_event(3, 2, 10, seeds);
      stim.plan_send(number + 8'(e));
      stim.send_seed_event(number + 8'(e), seeds);
    end
    take_tail(strip_mark, seed_mark, strip_tail, seed_tail);
    drops = model.cluster_drops;
    send_pair(order, strip_tail, seed_tail);
    wait_pair_done(scenario);
    if (model.cluster_drops - drops != 2 + int'(stuck))
      fail($sformatf("%s: the model dropped %0d strip events at the pair, expected %0d", scenario,
                     model.cluster_drops - drops, 2 + int'(stuck)));
  endtask

  // A paired event has twenty seeds queued behind a held fit port when the pair arrives. The roads already
  // taken are finished, the queued seeds return empty roads, the event closes aborted, and the next events
  // are exact.
  task automatic pair_queued(int order);
    logic [47:0] seeds[$];
    logic [31:0] strip_tail[$];
    logic [47:0] seed_tail[$];
    track_t tracks [4];
    int counts [LAYERS];
    logic [7:0] number;
    string scenario;
    int strip_mark;
    int seed_mark;
    int empty_before;
    number = 8'(200 + 8 * order);
    scenario = $sformatf("queued seeds, %s", order_text(order));
    pair_setup();

    stim.plan_clear();
    counts_of(counts, 2, 2, 1, 1, 1);
    for (int t = 0; t < 4; t++) begin
      tracks[t] = stim.centred_track(5 * t + 3);
      stim.plan_road(tracks[t], counts, 1);
    end
    stim.plan_send(number);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, number));
    for (int r = 0; r < 2; r++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[r]));
    wait_idle();

    fit_ready_percent = 0;
    for (int r = 0; r < 20; r++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[r % 4]));
    wait_cycles(150);

    strip_mark = stim.strip_queue.size();
    seed_mark = stim.seed_queue.size();
    for (int e = 0; e < 2; e++) begin
      stim.random_event(3, 2, 10, seeds);
      stim.plan_send(number + 8'(e));
      stim.send_seed_event(number + 8'(e), seeds);
    end
    take_tail(strip_mark, seed_mark, strip_tail, seed_tail);
    empty_before = empty_words;
    send_pair(order, strip_tail, seed_tail);
    wait_cycles(50);
    fit_ready_percent = 100;
    wait_pair_done(scenario);

    // The seed queue holds eight words, so at least eight of the twenty seeds were still queued.
    if (empty_words - empty_before < 8)
      fail($sformatf("%s: %0d of the 20 queued seeds returned empty roads, expected at least 8", scenario,
                     empty_words - empty_before));
  endtask

  // TWO LINK RESETS
  // The second reset's strip abort is taken and flushed while the first reset's seed abort still waits behind
  // seeds queued at a held fit port. Event 60 is paired and open at the first reset, and event 61 is stored.
  // Between the resets, event 62 arrives on both streams and event 63 begins on the seed stream. The new events
  // reuse the numbers 62, 61 and 60, and the old event 62 aims its seeds at the hits of the new one, so a pairing
  // across the resets returns fits where empty roads are due.
  //
  // For the cut events the run checks the aborted flag, one end word for each begin and one road end for each
  // seed inside an event. The model adds what the drain fixes: empty roads for events 62 and 63, which open
  // unpaired, and exact fits for the roads of event 60 that were read. Two things are left free: how many of
  // event 60's queued seeds the road reader had taken before the flush, since those finish with fits and the
  // later ones return empty roads, and which end word reports each dropped strip event, which is held only to
  // cumulative bounds.
  localparam int NEW_EVENT_PATIENCE = 3000;  // cycles from queuing the new events to their last end word

  task automatic link_twice();
    logic [47:0] seeds[$];
    logic [47:0] new_seeds[$];
    logic [31:0] new_strips[$];
    track_t tracks [4];
    track_t new_tracks [3];
    int counts [LAYERS];
    int strip_mark;
    int seed_mark;
    int end_mark;
    int waited;
    int expected_count;
    logic [7:0] expected_number [6];
    bit expected_aborted [6];
    int expected_roads [6];
    end_record_t record;
    int aborts_before;
    pair_setup();
    aborts_before = seed_aborts_taken;

    // PAIRED EVENT 60 AND STORED EVENT 61
    stim.plan_clear();
    counts_of(counts, 2, 2, 1, 1, 1);
    for (int t = 0; t < 4; t++) begin
      tracks[t] = stim.centred_track(5 * t + 3);
      stim.plan_road(tracks[t], counts, 1);
    end
    stim.plan_send(8'd60);
    stim.random_event(3, 2, 10, seeds);
    stim.plan_send(8'd61);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd60));
    for (int r = 0; r < 2; r++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[r]));
    wait_idle();
    wait_strips_taken();
    end_mark = end_log.size();

    fit_ready_percent = 0;
    for (int r = 0; r < 20; r++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[r % 4]));
    wait_cycles(150);

    // new event 62, built first so that the old event 62 can aim at its hits
    stim.plan_clear();
    counts_of(counts, 1, 2, 1, 1, 2);
    for (int t = 0; t < 3; t++) begin
      new_tracks[t] = stim.centred_track(7 * t + 5);
      stim.plan_road(new_tracks[t], counts, 1);
    end
    strip_mark = stim.strip_queue.size();
    seed_mark = stim.seed_queue.size();
    stim.plan_send(8'd62);
    take_tail(strip_mark, seed_mark, new_strips, seeds);

    // FIRST RESET, EVENT 62, SECOND RESET
    stim.strip_queue.push_back(stim.strip_link_abort());
    stim.random_event(2, 2, 10, seeds);
    stim.plan_send(8'd62);
    stim.strip_queue.push_back(stim.strip_link_abort());

    stim.seed_queue.push_back(stim.seed_link_abort());
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd62));
    for (int t = 0; t < 2; t++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), new_tracks[t]));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_END, 8'd62));
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, 8'd63));
    stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), new_tracks[2]));
    stim.seed_queue.push_back(stim.seed_link_abort());

    // The flush of a strip abort follows it through the cluster pipeline, well inside 200 cycles.
    waited = 0;
    while ((stim.strip_queue.size() != 0 || strip_valid) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (stim.strip_queue.size() != 0 || strip_valid) begin
      fail("link_twice: the strip port did not take both aborts while the seed side was held");
      finish_run();
    end
    wait_cycles(200);
    if (seed_aborts_taken != aborts_before)
      fail("link_twice: the first seed abort was taken before the second strip flush");

    // RELEASE OF THE SEED SIDE
    fit_ready_percent = 100;
    waited = 0;
    while (seed_aborts_taken - aborts_before < 2 && waited < NEW_EVENT_PATIENCE) begin
      @(negedge core_clk);
      waited++;
    end
    if (seed_aborts_taken - aborts_before < 2) begin
      fail($sformatf("link_twice: %0d of the 2 seed aborts taken %0d cycles after the seed side was let go",
                     seed_aborts_taken - aborts_before, NEW_EVENT_PATIENCE));
      finish_run();
    end

    // NEW EVENTS 62, 61 AND 60
    foreach (new_strips[i]) stim.strip_queue.push_back(new_strips[i]);
    new_seeds.delete();
    for (int t = 0; t < 3; t++) new_seeds.push_back(stim.seed_word(stim.random_range(0, 39), new_tracks[t]));
    stim.send_seed_event(8'd62, new_seeds);
    stim.random_event(3, 2, 10, seeds);
    stim.plan_send(8'd61);
    stim.send_seed_event(8'd61, seeds);
    stim.random_event(4, 2, 10, seeds);
    stim.plan_send(8'd60);
    stim.send_seed_event(8'd60, seeds);

    expected_number = '{8'd60, 8'd62, 8'd63, 8'd62, 8'd61, 8'd60};
    expected_aborted = '{1, 1, 1, 0, 0, 0};
    expected_roads = '{22, 2, 1, 3, 3, 4};
    expected_count = 6;
    waited = 0;
    while (end_log.size() < end_mark + expected_count && waited < NEW_EVENT_PATIENCE) begin
      @(negedge core_clk);
      waited++;
    end
    if (end_log.size() < end_mark + expected_count) begin
      fail($sformatf({"link_twice: time-out, %0d of the 3 new seed events returned an end word in %0d cycles ",
                      "(%0d end words since the first reset, %0d expected), the road reader still waits"},
                     end_log.size() - end_mark > 3 ? end_log.size() - end_mark - 3 : 0, NEW_EVENT_PATIENCE,
                     end_log.size() - end_mark, expected_count));
      finish_run();
    end
    wait_pair_done("two link resets");

    // END WORDS AND ROAD ENDS
    for (int e = end_mark; e < end_log.size(); e++)
      $display("link_twice: end word of event %0d, aborted %0b, unpaired %0b, after %0d road ends", end_log[e].number,
               end_log[e].aborted, end_log[e].unpaired, end_log[e].roads);
    if (end_log.size() != end_mark + expected_count)
      fail($sformatf("link_twice: %0d end words since the first reset, expected %0d", end_log.size() - end_mark,
                     expected_count));
    for (int e = 0; e < expected_count && end_mark + e < end_log.size(); e++) begin
      record = end_log[end_mark + e];
      if (record.number != expected_number[e] || record.aborted != expected_aborted[e]
          || record.roads != expected_roads[e])
        fail($sformatf({"link_twice: end word %0d is event %0d aborted %0b after %0d road ends, expected event %0d ",
                        "aborted %0b after %0d"}, e, record.number, record.aborted, record.roads, expected_number[e],
                       expected_aborted[e], expected_roads[e]));

      // Events 62 and 63 are drained, and the new events pair.
      if (e > 0 && record.unpaired != expected_aborted[e])
        fail($sformatf("link_twice: end word %0d (event %0d) has unpaired %0b", e, record.number, record.unpaired));
    end
  endtask

  // LINK RESET BURSTS
  // Several link resets reach the partition while its seed side is held. An open paired event of
  // 64-combination roads has seeds queued behind a held fit port, so the seed aborts wait behind them while
  // every strip abort is taken and flushed. A stored strip event stands in front of each strip abort and is freed
  // by it. The first aborts are counted and each has a seed abort. The rest carry the join mark and have none,
  // as when the top's seed abort of an earlier reset is still waiting. With cut_filling set, the last strip
  // abort meets an event that is still filling instead, and drops it. Then the new events follow on both
  // streams, with the numbers of the freed ones, so that a stored event that survives a flush pairs with a new
  // seed event and returns the wrong fits. The counted aborts stay within the port rule (at most ten strip
  // aborts ahead of their seed aborts), which allows more than the top's own sequences.
  //
  // The cut event must close aborted and paired after one road end for each of its seeds, and every new event
  // must pair, not aborted, with exactly the model's fits. A reader that loses count of the resets waits for
  // good in the first new begin word (time-out) or keeps draining (empty roads where fits are due). As in the
  // other reset scenarios, which of the cut event's roads were taken before the first flush is left free. The
  // model holds each end word's drop field to cumulative bounds, and the scenario's sum to a lower bound.
  localparam int BURST_SPACING = 30;  // cycles on either side of each strip abort
  localparam int BURST_EVENTS = 4;    // new events after the burst

  task automatic link_burst(string scenario, int counted, int joined, logic [7:0] number, bit cut_filling = 0);
    logic [47:0] seeds[$];
    track_t tracks [2];
    int counts [LAYERS];
    int aborts;
    bit filling;
    int aborts_before;
    int drops_before;
    int end_mark;
    int waited;
    int reported;
    int empty_before;
    longint resumed;
    end_record_t record;
    pair_setup();
    aborts = counted + joined;
    aborts_before = seed_aborts_taken;

    // CUT EVENT
    stim.plan_clear();
    counts_of(counts, 4, 4, 4, 1, 1);
    for (int t = 0; t < 2; t++) begin
      tracks[t] = stim.centred_track(9 * t + 6);
      stim.plan_road(tracks[t], counts, 1);
    end
    stim.plan_send(number);
    stim.seed_queue.push_back(stim.seed_event_word(SEED_BEGIN, number));
    stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[0]));
    wait_idle();
    wait_strips_taken();
    end_mark = end_log.size();
    empty_before = empty_words;

    fit_ready_percent = 0;
    for (int r = 0; r < 20; r++) stim.seed_queue.push_back(stim.seed_word(stim.random_range(0, 39), tracks[r % 2]));
    wait_cycles(150);

    // STRIP ABORTS, EACH BEHIND A STORED EVENT
    drops_before = model.cluster_drops;
    for (int i = 0; i < aborts; i++) begin
      filling = cut_filling && i == aborts - 1;
      stim.random_event(2, 2, 8, seeds);
      stim.plan_send(number + 8'(1 + i % BURST_EVENTS), filling ? 3 : 0);
      wait_strips_taken();
      wait_cycles(BURST_SPACING);
      if (model.stored() != int'(!filling) || model.strip_open != filling)
        fail($sformatf("%s: %0d strip events stored and %0d filling in front of abort %0d, expected %0d and %0d",
                       scenario, model.stored(), model.strip_open, i, !filling, filling));
      stim.strip_queue.push_back((i < counted) ? stim.strip_link_abort() : stim.strip_join_abort());
      wait_strips_taken();
      wait_cycles(BURST_SPACING);
    end
    if (model.cluster_drops - drops_before != aborts)
      fail($sformatf("%s: the model dropped %0d strip events in the burst, expected %0d", scenario,
                     model.cluster_drops - drops_before, aborts));
    if (stim.seed_queue.size() == 0 || seed_aborts_taken != aborts_before)
      fail($sformatf("%s: the seed side was not held behind the queued seeds", scenario));

    // SEED ABORTS AND NEW EVENTS
    repeat (counted) stim.seed_queue.push_back(stim.seed_link_abort());
    for (int e = 0; e < BURST_EVENTS; e++) begin
      stim.random_event(3, 2, 10, seeds);
      stim.plan_send(number + 8'(1 + e));
      stim.send_seed_event(number + 8'(1 + e), seeds);
    end
    wait_cycles(100);
    if (seed_aborts_taken != aborts_before)
      fail($sformatf("%s: a seed abort was taken while the fit port was held", scenario));

    fit_ready_percent = 100;
    resumed = cycle;
    waited = 0;
    while (end_log.size() < end_mark + 1 + BURST_EVENTS && waited < NEW_EVENT_PATIENCE) begin
      @(negedge core_clk);
      waited++;
    end
    if (end_log.size() < end_mark + 1 + BURST_EVENTS) begin
      fail($sformatf({"%s: time-out, %0d of the %0d new seed events returned an end word in %0d cycles after the ",
                      "fit port was let go, with %0d of %0d seed aborts taken"}, scenario,
                     end_log.size() > end_mark + 1 ? end_log.size() - end_mark - 1 : 0, BURST_EVENTS,
                     NEW_EVENT_PATIENCE, seed_aborts_taken - aborts_before, counted));
      finish_run();
    end
    $display("%s: last new event closed %0d cycles after the fit port was let go", scenario, cycle - resumed);
    wait_pair_done(scenario);

    // END WORDS, ROAD ENDS AND DROPS
    reported = 0;
    for (int e = end_mark; e < end_log.size(); e++) begin
      $display("%s: end word of event %0d, aborted %0b, unpaired %0b, %0d road ends, %0d empty so far, %0d dropped",
               scenario, end_log[e].number, end_log[e].aborted, end_log[e].unpaired, end_log[e].roads,
               end_log[e].empty_seen - empty_before, end_log[e].drops);
      reported += end_log[e].drops;
    end
    if (end_log.size() != end_mark + 1 + BURST_EVENTS)
      fail($sformatf("%s: %0d end words since the burst, expected %0d", scenario, end_log.size() - end_mark,
                     1 + BURST_EVENTS));
    for (int e = 0; e <= BURST_EVENTS && end_mark + e < end_log.size(); e++) begin
      record = end_log[end_mark + e];
      if (record.number != number + 8'(e) || record.aborted != (e == 0) || record.unpaired
          || record.roads != ((e == 0) ? 21 : 3))
        fail($sformatf({"%s: end word %0d is event %0d aborted %0b unpaired %0b after %0d road ends, expected ",
                        "event %0d aborted %0b paired after %0d"}, scenario, e, record.number, record.aborted,
                       record.unpaired, record.roads, number + 8'(e), e == 0, (e == 0) ? 21 : 3));
    end

    // The seed queue holds eight words, so at least eight of the twenty queued seeds were drained.
    if (end_log.size() > end_mark && end_log[end_mark].empty_seen - empty_before < 8)
      fail($sformatf("%s: %0d of the cut event's 20 queued seeds returned empty roads, expected at least 8",
                     scenario, end_log[end_mark].empty_seen - empty_before));

    // Drops left over from the scenario before may add to the count, but none may be missing.
    if (reported < aborts)
      fail($sformatf("%s: %0d strip events reported dropped, at least %0d freed by the aborts", scenario, reported,
                     aborts));
  endtask

  // RUN SELECTION
  initial begin
    model = new();
    errors = 0;
    input_hash = 64'hcbf2_9ce4_8422_2325;
    fits_checked = 0;
    words_checked = 0;
    ends_checked = 0;
    empty_words = 0;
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
      "reset": begin
        test_reset();
        pair_waiting(0);
        pair_stored(0, 1);
        pair_stored(0, 0);
        pair_queued(0);
        for (int order = 1; order < PAIR_ORDERS; order++) begin
          pair_waiting(order);
          pair_stored(order, order % 2);
          pair_queued(order);
        end
        link_twice();
        link_burst("five link resets", 5, 0, 8'd150);
        link_burst("joined strip aborts", 1, 3, 8'd170, 1);
        link_burst("ten link resets", 10, 0, 8'd190);
      end
      "random": test_random(30, 20);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
