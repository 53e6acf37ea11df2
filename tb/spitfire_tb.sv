// Self-checking testbench of the chip, driven and observed at its pins.
package spitfire_tb_pkg;

  // Own generator, so that a seed gives the same stimulus in every simulator.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // LINK RESET PROBES
  // Filled by tb/spitfire_probes.sv where a run compiles it in. The sign-off bench may not look inside the chip,
  // so it runs without them.
  bit probes_attached = 0;
  logic [3:0] seed_aborts_waiting [$];  // at each link_abort pulse, one bit per wedge

endpackage

module spitfire_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import svt_model_pkg::*;
  import top_model_pkg::*;
  import spitfire_tb_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam logic [7:0] IDENTITY_MAP = 8'b11_10_01_00;
  localparam realtime TIME_LIMIT = 2_000_000.0;  // 2 ms of simulated time
  localparam realtime STALL_LIMIT = 30_000.0;    // no transfer on any port for 30 us

  // RUN SELECTION
  string test_name;
  int unsigned seed = 1;
  random_source stimulus;
  random_source lane_source [4];  // idle cycles of each strip lane
  random_source seed_source;      // idle cycles of the seed stream
  random_source ready_source;     // track_ready
  int errors = 0;
  bit started = 0;
  bit checking = 0;

  // CLOCKS
  real core_period = 7.8125;
  real link_period = 12.50375;  // 0.03% off nominal, so that the phase to core_clk keeps moving
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int unsigned phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    #(1.1 + 0.73 * (phase % 9));
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // DEVICE UNDER TEST
  logic [31:0] strip_data [4];
  logic [3:0] strip_valid;
  wire [3:0] strip_ready;
  logic [47:0] seed_data;
  logic seed_valid;
  wire seed_ready;
  wire [63:0] track_data;
  wire track_valid;
  logic track_ready;
  logic core_rst_n;
  logic link_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  spitfire dut (
    .strip0_data  (strip_data[0]),
    .strip0_valid (strip_valid[0]),
    .strip0_ready (strip_ready[0]),
    .strip1_data  (strip_data[1]),
    .strip1_valid (strip_valid[1]),
    .strip1_ready (strip_ready[1]),
    .strip2_data  (strip_data[2]),
    .strip2_valid (strip_valid[2]),
    .strip2_ready (strip_ready[2]),
    .strip3_data  (strip_data[3]),
    .strip3_valid (strip_valid[3]),
    .strip3_ready (strip_ready[3]),
    .seed_data    (seed_data),
    .seed_valid   (seed_valid),
    .seed_ready   (seed_ready),
    .track_data   (track_data),
    .track_valid  (track_valid),
    .track_ready  (track_ready),
    .core_clk     (core_clk),
    .link_clk     (link_clk),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ERRORS
  // Only the first caller of a finish task reports, because processes still run in the time step after $finish.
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

  task automatic finish_passed();
    if (finished) return;
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : error_limit
    wait (errors >= MAX_ERRORS);
    finish_failed("run stopped at the error limit");
  end

  // RESET SHADOW
  // A port may take a word on the first 3 link edges after link_rst_n falls and on the first 4 after core_rst_n
  // falls. Both figures include one edge for a synchronizer whose first stage resolves late. Without delays every
  // synchronizer resolves at its first edge, so the bench allows one edge less. Ready must then stay low until
  // 3 edges after the pin rises. Ready is judged only once a reset of full length has acted (power_on): before
  // it, as in the reset_both run's arbitrary start, the registers hold whatever they started with.
  localparam int LINK_WINDOW = 2;
  localparam int CORE_WINDOW = 3;
  localparam int RELEASE_EDGES = 3;
  logic [5:0] core_samples = '1;
  logic [5:0] link_samples = '1;
  int core_low_edges = 0;   // link edges with core_rst_n low, this one included
  int core_high_edges = 0;  // link edges with core_rst_n high since it rose
  int link_low_edges = 0;
  int link_high_edges = 0;
  int window_words [8];     // words taken on each link edge of a core reset, edge 0 being the last before it
  int edge_words = 0;

  function automatic bit shadowed(int low_edges, int high_edges, int window);
    return low_edges > window || (high_edges > 0 && high_edges <= RELEASE_EDGES);
  endfunction

  function automatic bit inputs_blocked();
    return shadowed(core_low_edges, core_high_edges, CORE_WINDOW)
        || shadowed(link_low_edges, link_high_edges, LINK_WINDOW);
  endfunction

  function automatic string reset_edge_text();
    if (core_rst_n === 1'b0) return $sformatf("on link edge %0d of a core reset", core_low_edges);
    if (link_rst_n === 1'b0) return $sformatf("on link edge %0d of a link reset", link_low_edges);
    return $sformatf("on link edge %0d after a reset pin rose",
                     (core_high_edges < link_high_edges) ? core_high_edges : link_high_edges);
  endfunction

  function automatic string taken_text(logic valid);
    if (valid === 1'b1) return ", word taken";
    return "";
  endfunction

  function automatic void count_reset_edges();
    if (core_rst_n === 1'b0) begin
      if (core_low_edges == 0) window_words[0] = edge_words;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (link_rst_n === 1'b0) begin
      link_low_edges++;
      link_high_edges = 0;
    end else begin
      link_low_edges = 0;
      link_high_edges++;
    end
    edge_words = 0;
  endfunction

  // A taken word counts at its link edge of a core reset.
  function automatic void count_window_word();
    edge_words++;
    if (core_rst_n === 1'b0 && core_low_edges < 8) window_words[core_low_edges]++;
  endfunction

  // INPUT STREAMS
  logic [31:0] strip_queue [4][$];
  logic [47:0] seed_queue [$];
  int idle_percent = 0;
  longint seed_count = 0;
  longint lane_words [4] = '{default: 0};  // words taken on each strip lane since the last reset
  realtime port_taken [5] = '{default: 0};  // last transfer on each strip lane and on the seed stream
  longint unsigned input_hash = 64'hcbf2_9ce4_8422_2325;  // every word taken at the pins
  realtime last_transfer = 0;
  bit flood = 0;             // every port offers a fresh word outside any event after every transfer
  int flood_words = 0;

  top_model model;

  function automatic void hash_input(logic [63:0] word);
    input_hash = (input_hash ^ word) * 64'h0000_0100_0000_01b3;
  endfunction

  // Hit words and seeds outside any event, which the wedges drop.
  function automatic logic [31:0] flood_strip();
    flood_words++;
    return strip_hit(flood_words % 5, 16 + (flood_words * 7) % 2000, 1 + flood_words % 255);
  endfunction

  function automatic logic [47:0] flood_seed();
    flood_words++;
    return seed_word(flood_words % 4, 0, 0, flood_words * 13);
  endfunction

  always @(posedge link_clk) begin : drive_inputs
    count_reset_edges();
    if (started) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (checking && inputs_blocked() && strip_ready[lane] === 1'b1)
          fail($sformatf("strip%0d_ready high %s%s", lane, reset_edge_text(), taken_text(strip_valid[lane])));
        if (strip_valid[lane] && strip_ready[lane] === 1'b1) begin
          count_window_word();
          lane_words[lane]++;
          port_taken[lane] = $realtime;
          hash_input({24'd0, 8'(lane), strip_data[lane]});
          last_transfer = $realtime;
          model.strip_word(lane, strip_data[lane]);
        end
        if (!strip_valid[lane] || strip_ready[lane] === 1'b1) begin
          if (strip_queue[lane].size() > 0 && !lane_source[lane].chance(idle_percent)) begin
            strip_data[lane] <= strip_queue[lane].pop_front();
            strip_valid[lane] <= 1'b1;
          end else if (flood) begin
            strip_data[lane] <= flood_strip();
            strip_valid[lane] <= 1'b1;
          end else begin
            strip_valid[lane] <= 1'b0;
          end
        end
      end

      if (checking && inputs_blocked() && seed_ready === 1'b1)
        fail($sformatf("seed_ready high %s%s", reset_edge_text(), taken_text(seed_valid)));
      if (seed_valid && seed_ready === 1'b1) begin
        count_window_word();
        seed_count++;
        port_taken[4] = $realtime;
        hash_input({16'd4, seed_data});
        last_transfer = $realtime;
        model.seed_word(seed_data, $realtime);
      end
      if (!seed_valid || seed_ready === 1'b1) begin
        if (seed_queue.size() > 0 && !seed_source.chance(idle_percent)) begin
          seed_data <= seed_queue.pop_front();
          seed_valid <= 1'b1;
        end else if (flood) begin
          seed_data <= flood_seed();
          seed_valid <= 1'b1;
        end else begin
          seed_valid <= 1'b0;
        end
      end
    end

    core_samples <= {core_samples[4:0], core_rst_n};
    link_samples <= {link_samples[4:0], link_rst_n};
  end

  function automatic bit inputs_idle();
    if (seed_queue.size() > 0 || seed_valid) return 0;
    for (int lane = 0; lane < 4; lane++) if (strip_queue[lane].size() > 0 || strip_valid[lane]) return 0;
    return 1;
  endfunction

  // SCOREBOARD
  bit discard = 0;          // output dropped until the chip is quiet after a link reset
  bit discard_to_end = 0;   // or up to and including the next end-of-event word
  bit tolerate_stale = 0;   // end words of events cut by a one-domain reset may come first
  bit mask_first_end = 0;   // and the first end word's drop counts and rejected flag are not predicted
  bit held_pending = 0;
  logic [63:0] held_word = '0;
  int held_tracks = 0;
  longint observed_tracks = 0;
  longint observed_ends = 0;
  longint discarded = 0;
  logic [63:0] discarded_words [$];
  realtime end_times [$];
  logic [63:0] end_seen [$];
  logic [63:0] tracks_seen [4][$];
  realtime last_output = 0;
  realtime max_latency = 0;
  realtime last_latency = 0;
  longint reported_low [4] = '{default: 0};
  longint reported_high [4] = '{default: 0};

  function automatic string track_text(logic [63:0] word);
    if (word[63:62] == 2'b00)
      return $sformatf("track wedge %0d road %0d capped %0b four %0b d0 %h phi %h curv %h chi %h", word[61:60],
                       word[59:54], word[53], word[52], word[51:36], word[35:20], word[19:8], word[7:0]);
    if (word[63:62] == 2'b01)
      return $sformatf("end event %0d aborted %0b rejected %0b unpaired %b hits dropped %h strip drops %h%s",
                       word[7:0], word[61], word[60], word[59:56], word[55:40], word[39:24],
                       (word[23:8] != 0) ? " (nonzero zero field)" : "");
    return $sformatf("word of unused kind %h", word);
  endfunction

  function automatic void check_drops(logic [63:0] word, end_expect_t expected);
    longint value;
    longint low;
    longint high;
    longint cap;
    for (int w = 0; w < 4; w++) begin
      value = word[24 + 4*w +: 4];
      if (mask_first_end) begin
        reported_high[w] += 15;
        continue;
      end
      low = reported_low[w] + value;
      high = (value == 15) ? 64'sd1 << 40 : reported_high[w] + value;
      cap = model.wedge[w].reader_drops + model.wedge[w].cluster_drops;
      if (low < expected.ends[w].drops_min) low = expected.ends[w].drops_min;
      if (high > cap) high = cap;
      if (low > high)
        fail($sformatf("end of event %0d: wedge %0d reports %0d strip events dropped, expected %0d to %0d in all",
                       word[7:0], w, value, expected.ends[w].drops_min, cap));
      reported_low[w] = low;
      reported_high[w] = high;
    end
  endfunction

  // An event whose strip events a reset cut short ends aborted or unpaired, and may still be reported once
  // the new events have begun.
  function automatic void check_end(logic [63:0] word);
    end_expect_t expected;
    logic [63:0] care;
    bit stale;
    stale = tolerate_stale && word[63:62] == 2'b01 && (word[61] || word[59:56] != 0);
    if (model.expected_end.size() == 0) begin
      if (stale) begin
        discarded++;
        return;
      end
      fail($sformatf("unexpected %s", track_text(word)));
      return;
    end
    expected = model.expected_end[0];
    care = '1;
    care[39:24] = '0;
    if (mask_first_end) care[60] = 1'b0;
    if ((word & care) !== (expected.word & care)) begin
      if (stale && word[7:0] != expected.word[7:0]) begin
        discarded++;
        return;
      end
      fail($sformatf("got %s, expected %s", track_text(word), track_text(expected.word)));
    end
    void'(model.expected_end.pop_front());
    check_drops(word, expected);
    for (int w = 0; w < 4; w++) begin
      if (model.expected[w].size() > 0 && model.expected[w][0].is_end) begin
        void'(model.expected[w].pop_front());
      end else begin
        fail($sformatf("end of event %0d came ahead of %0d expected tracks of wedge %0d", word[7:0],
                       model.expected[w].size(), w));
        for (int i = 0; i < model.expected[w].size(); i++)
          if (model.expected[w][i].is_end) begin
            model.expected[w].delete(i);
            break;
          end
      end
    end
    tolerate_stale = 0;
    mask_first_end = 0;
    observed_ends++;
    end_times.push_back($realtime);
    end_seen.push_back(word);
  endfunction

  // The rise time is the link edge at which track_valid went high.
  function automatic void observe(logic [63:0] word, realtime rise);
    track_expect_t head;
    int w;
    last_output = $realtime;
    if (held_pending && word === held_word) begin
      held_pending = 0;
      return;
    end
    if (discard) begin
      discarded++;
      discarded_words.push_back(word);
      if (discard_to_end && word[63:62] == 2'b01) begin
        discard = 0;
        discard_to_end = 0;
      end
      return;
    end
    case (word[63:62])
      2'b00: begin
        w = int'(word[61:60]);
        if (model.expected[w].size() == 0) begin
          fail($sformatf("unexpected %s", track_text(word)));
          return;
        end
        head = model.expected[w][0];
        if (head.is_end) begin
          fail($sformatf("%s came ahead of the end word of its wedge's event", track_text(word)));
          return;
        end
        void'(model.expected[w].pop_front());
        if (word !== head.word) fail($sformatf("got %s, expected %s", track_text(word), track_text(head.word)));
        last_latency = rise - head.seed_time;
        if (last_latency > max_latency) max_latency = last_latency;
        observed_tracks++;
        tracks_seen[w].push_back(word);
      end
      2'b01: check_end(word);
      default: fail($sformatf("unexpected %s", track_text(word)));
    endcase
  endfunction

  // TRACK PORT
  int ready_percent = 100;
  bit ready_low = 0;
  bit ready_alternate = 0;
  bit offered = 0;
  logic [63:0] offered_word = '0;
  realtime offer_rise = 0;
  longint seed_blocked_cycles = 0;
  int drain_words = 0;       // words still to leave, one on every link cycle
  int drain_cycles = 0;
  int drain_gaps = 0;

  always @(posedge link_clk) begin : observe_tracks
    bit link_reset_recent;
    link_reset_recent = !link_rst_n || link_samples[3:0] != 4'hf;
    if (started && checking) begin
      if (offered && !link_reset_recent) begin
        if (track_valid !== 1'b1) fail("track_valid fell before the offered word was taken");
        else if (track_data !== offered_word) fail("track_data changed while its word was offered");
      end
      if (drain_words > 0 && track_ready) begin
        drain_cycles++;
        if (track_valid === 1'b1) drain_words--;
        else if (drain_gaps++ == 0)
          fail($sformatf("track_valid low on link cycle %0d of the drain, with %0d words still to leave",
                         drain_cycles, drain_words));
      end
      if (track_valid === 1'b1 && !offered) offer_rise = $realtime - link_period;
      if (track_valid === 1'b1 && track_ready) observe(track_data, offer_rise);
      offered = track_valid === 1'b1 && !track_ready;
      offered_word = track_data;

      if (core_samples[3:0] == 4'hf && link_samples[3:0] == 4'hf && core_rst_n && link_rst_n) begin
        if ($isunknown(track_valid) || $isunknown(seed_ready) || $isunknown(strip_ready))
          fail("a valid or ready output is unknown after reset");
        else if (track_valid && $isunknown(track_data)) fail("track_data is unknown while track_valid is high");
      end
    end
    seed_blocked_cycles = (seed_valid && seed_ready !== 1'b1) ? seed_blocked_cycles + 1 : 0;
    if (!started) track_ready <= 1'b0;
    else if (ready_low) track_ready <= 1'b0;
    else if (ready_alternate) track_ready <= !track_ready;
    else track_ready <= ready_source.chance(ready_percent);
  end

  // WATCHDOG
  initial begin : watchdog
    wait (started);
    forever begin
      #1000.0;
      if ($realtime > TIME_LIMIT) finish_failed("watchdog: the run is over its time limit");
      if ($realtime - last_transfer > STALL_LIMIT && $realtime - last_output > STALL_LIMIT)
        finish_failed($sformatf("watchdog: no transfer on any port for 30 us, %0d expected words outstanding",
                                model.outstanding()));
    end
  end

  // WORDS

  function automatic logic [31:0] strip_begin(int number);
    return {2'b01, 22'b0, 8'(number)};
  endfunction

  function automatic logic [31:0] strip_end(int number);
    return {2'b10, 22'b0, 8'(number)};
  endfunction

  function automatic logic [31:0] strip_hit(int layer, int strip, int charge);
    return {2'b00, 3'(layer), 11'(strip), 8'b0, 8'(charge)};
  endfunction

  function automatic logic [47:0] seed_begin(int number);
    return {3'b001, 37'b0, 8'(number)};
  endfunction

  function automatic logic [47:0] seed_end(int number);
    return {3'b010, 37'b0, 8'(number)};
  endfunction

  function automatic logic [47:0] seed_word(int wedge, int sector, int curvature, int azimuth);
    return {3'b000, 2'(wedge), 6'(sector), 5'b0, 16'(curvature), 16'(azimuth)};
  endfunction

  function automatic logic [47:0] header_word(int target, int wedge, int start, int count);
    return {3'b011, 3'(target), 2'(wedge), 9'(start), 9'(count - 1), 22'b0};
  endfunction

  function automatic logic [47:0] payload_word(logic [31:0] data);
    return {3'b100, 13'b0, data};
  endfunction

  // CONFIGURATION
  int road_b [4][5];
  int road_k [4][5];
  int road_w [4][5];
  logic [7:0] bench_map = IDENTITY_MAP;

  function automatic void send_packet(int target, int wedge, int start, logic [31:0] data [$]);
    int count;
    count = (target == 0) ? data.size() / 2 : data.size();
    seed_queue.push_back(header_word(target, wedge, start, count));
    foreach (data[i]) seed_queue.push_back(payload_word(data[i]));
  endfunction

  function automatic logic [31:0] sincos_entry(int address, bit inverted);
    real angle;
    int sine;
    int cosine;
    angle = 2.0 * 3.14159265358979 * (real'(address) + 0.5) / 256.0;
    sine = $rtoi(32767.0 * $sin(angle) + 32768.5) - 32768;
    cosine = $rtoi(32767.0 * $cos(angle) + 32768.5) - 32768;
    if (inverted) begin
      sine = -sine;
      cosine = -cosine;
    end
    return {16'(sine), 16'(cosine)};
  endfunction

  function automatic void configure_table(bit inverted);
    logic [31:0] data [$];
    for (int start = 0; start < 256; start += 24) begin
      data.delete();
      for (int address = start; address < start + 24 && address < 256; address++)
        data.push_back(sincos_entry(address, inverted));
      send_packet(2, 0, start, data);
    end
  endfunction

  function automatic void configure_beam(int x, int y);
    logic [31:0] data [$];
    data.push_back({16'(x), 16'(y)});
    send_packet(3, 0, 0, data);
  endfunction

  // One draw per statement, because simulators evaluate call arguments in different orders.
  function automatic void random_beam(int x_low, int x_high, int y_low, int y_high);
    int x;
    int y;
    y = stimulus.range(y_low, y_high);
    x = stimulus.range(x_low, x_high);
    configure_beam(x, y);
  endfunction

  function automatic void configure_map(logic [7:0] map);
    logic [31:0] data [$];
    data.push_back({24'b0, map});
    send_packet(4, 0, 0, data);
  endfunction

  function automatic void configure_roads(int wedge, int width_low, int width_high);
    logic [31:0] data [$];
    for (int layer = 0; layer < 5; layer++) begin
      road_b[wedge][layer] = stimulus.range(-40, 40);
      road_k[wedge][layer] = stimulus.range(-200, 200);
      road_w[wedge][layer] = stimulus.range(width_low, width_high);
      data.push_back({16'b0, 16'(road_b[wedge][layer])});
      data.push_back({16'b0, 16'(road_k[wedge][layer])});
      data.push_back({16'b0, 16'(road_w[wedge][layer])});
    end
    send_packet(1, wedge, 0, data);
  endfunction

  function automatic void default_roads();
    foreach (road_b[w, l]) begin
      road_b[w][l] = 0;
      road_k[w][l] = 0;
      road_w[w][l] = 0;
    end
  endfunction

  // Rows are d0, phi, curvature and three residuals. Residual coefficients on the hits sum to zero, as in a
  // linearized fit, so that chi-square stays small and tells combinations apart. A tied sector gives every
  // combination the same saturated chi-square. An exact azimuth row passes the seed azimuth to phi unchanged, so
  // that a seed chooses the table word of its track.
  function automatic void configure_sector(int wedge, int sector, bit tied, bit exact_azimuth = 0);
    logic [15:0] coefficient [7];
    logic [15:0] offset;
    logic [31:0] data [$];
    int sum;
    for (int row = 0; row < 6; row++) begin
      for (int i = 0; i < 7; i++) coefficient[i] = 16'(stimulus.range(-60, 60));
      offset = 16'(stimulus.range(-200, 200));
      case (row)
        0: for (int i = 0; i < 5; i++) coefficient[i] = 16'(stimulus.range(-300, 300));
        1: begin
          if (exact_azimuth) for (int i = 0; i < 6; i++) coefficient[i] = '0;
          coefficient[6] = 16'd4096;
          offset = '0;
        end
        2: coefficient[5] = 16'(stimulus.range(3000, 5000));
        default: begin
          sum = 0;
          for (int i = 0; i < 4; i++) begin
            coefficient[i] = 16'(stimulus.range(-400, 400));
            sum += int'($signed(coefficient[i]));
          end
          coefficient[4] = 16'(-sum);
          coefficient[5] = 16'(stimulus.range(-20, 20));
          coefficient[6] = '0;
          offset = 16'(stimulus.range(-20, 20));
          if (tied) begin
            foreach (coefficient[i]) coefficient[i] = '0;
            offset = 16'h7fff;
          end
        end
      endcase
      data.push_back({coefficient[1], coefficient[0]});
      data.push_back({coefficient[3], coefficient[2]});
      data.push_back({coefficient[5], coefficient[4]});
      data.push_back({offset, coefficient[6]});
    end
    send_packet(0, wedge, 12 * sector, data);
  endfunction

  function automatic void configure_all(int sectors, int width_low, int width_high);
    configure_table(0);
    random_beam(-3000, 3000, -3000, 3000);
    for (int w = 0; w < 4; w++) configure_roads(w, width_low, width_high);
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < sectors; s++) configure_sector(w, s, 0);
  endfunction

  // EVENT BUILDING
  logic [31:0] event_hits [4][$];
  logic [47:0] event_seeds [$];
  bit occupied [4][5][2048];
  int event_number = 0;

  function automatic int take_event();
    event_number = (event_number + 1) % 256;
    return event_number;
  endfunction

  // Traffic after a reset starts at a random event number, as a link partner that restarts may.
  function automatic void restart_numbering();
    event_number = stimulus.range(0, 255);
  endfunction

  function automatic void new_event();
    for (int w = 0; w < 4; w++) event_hits[w].delete();
    event_seeds.delete();
    foreach (occupied[w, l, s]) occupied[w][l][s] = 0;
  endfunction

  function automatic int centre_of(int wedge, int layer, int curvature, int azimuth);
    return int'(window_centre(16'(road_b[wedge][layer]), 16'(road_k[wedge][layer]), 16'(curvature),
                              16'(azimuth)));
  endfunction

  function automatic void add_strips(int wedge, int layer, int first, logic [7:0] charge [4], int strips);
    for (int i = 0; i < strips; i++) begin
      occupied[wedge][layer][first + i] = 1;
      event_hits[wedge].push_back(strip_hit(layer, first + i, int'(charge[i])));
    end
  endfunction

  // Places one cluster inside the window, clear of other clusters so that the cluster unit keeps them apart.
  function automatic bit place_hit(int wedge, int layer, int centre, int strips);
    int half;
    int candidates [$];
    int chosen;
    bit free;
    logic [7:0] charge [4];
    logic [15:0] hit;
    half = road_w[wedge][layer];
    for (int i = 0; i < 4; i++) charge[i] = 8'(stimulus.range(1, 255));
    for (int s = (centre - half) / 8 - 4; s <= (centre + half) / 8 + 1; s++) begin
      if (s < 1 || s + strips > 2046) continue;
      free = 1;
      for (int t = s - 1; t <= s + strips; t++) if (occupied[wedge][layer][t]) free = 0;
      if (!free || (s >> 6) != (centre >> 9)) continue;
      hit = centroid(11'(s), strips, charge);
      if (in_window(hit, 14'(centre), 16'(half))) candidates.push_back(s);
    end
    if (candidates.size() == 0) return 0;
    chosen = candidates[stimulus.range(0, candidates.size() - 1)];
    add_strips(wedge, layer, chosen, charge, strips);
    return 1;
  endfunction

  // Fills the seed's superstrip on every layer up to eight clusters with single strips outside its window, so
  // that the road reads all eight slots of every layer and still has one combination.
  function automatic void fill_superstrips(int wedge, logic [47:0] seed);
    int centre;
    int filled;
    bit free;
    logic [7:0] charge [4];
    logic [15:0] hit;
    for (int l = 0; l < 5; l++) begin
      centre = centre_of(wedge, l, int'($signed(seed[31:16])), int'(seed[15:0]));
      filled = 0;
      for (int s = (centre >> 9) << 6; s < ((centre >> 9) + 1) << 6; s++)
        if (occupied[wedge][l][s]) filled++;
      for (int s = (centre >> 9) << 6; s < ((centre >> 9) + 1) << 6 && filled < 8; s++) begin
        if (s < 1 || s > 2046) continue;
        free = !occupied[wedge][l][s - 1] && !occupied[wedge][l][s] && !occupied[wedge][l][s + 1];
        charge[0] = 8'(stimulus.range(1, 255));
        hit = centroid(11'(s), 1, charge);
        if (!free || in_window(hit, 14'(centre), 16'(road_w[wedge][l]))) continue;
        add_strips(wedge, l, s, charge, 1);
        filled++;
      end
      if (filled != 8) fail($sformatf("bench filled %0d slots of layer %0d for wedge %0d", filled, l, wedge));
    end
  endfunction

  // Adds a road whose windows lie inside one superstrip on every layer, with the given number of hits per
  // layer, and returns its seed.
  function automatic logic [47:0] add_road(int wedge, int sector, int shape [5], int azimuth_low,
                                           int azimuth_high, int cluster_percent);
    int curvature;
    int azimuth;
    int centre [5];
    int strips;
    bit central;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      azimuth = stimulus.range(azimuth_low, azimuth_high);
      curvature = stimulus.range(-2000, 2000);
      central = 1;
      for (int l = 0; l < 5; l++) begin
        centre[l] = centre_of(wedge, l, curvature, azimuth);
        if (centre[l] % 512 < road_w[wedge][l] + 48 || centre[l] % 512 > 463 - road_w[wedge][l]) central = 0;
        if (road_w[wedge][l] == 0 && centre[l] % 8 != 0) central = 0;
      end
      if (!central) continue;
      for (int l = 0; l < 5; l++)
        for (int h = 0; h < shape[l]; h++) begin
          strips = (road_w[wedge][l] > 0 && stimulus.chance(cluster_percent)) ? stimulus.range(2, 3) : 1;
          if (!place_hit(wedge, l, centre[l], strips)) void'(place_hit(wedge, l, centre[l], 1));
        end
      event_seeds.push_back(seed_word(wedge, sector, curvature, azimuth));
      return event_seeds[$];
    end
    fail($sformatf("bench found no azimuth in %0d to %0d for a road of wedge %0d", azimuth_low, azimuth_high,
                   wedge));
    return '0;
  endfunction

  function automatic void push_strip_begins(int number);
    for (int lane = 0; lane < 4; lane++) strip_queue[lane].push_back(strip_begin(number));
  endfunction

  function automatic void push_strip_body(int number);
    int w;
    for (int lane = 0; lane < 4; lane++) begin
      w = int'(bench_map[2*lane +: 2]);
      event_hits[w].sort();
      for (int i = 0; i < event_hits[w].size(); i++) strip_queue[lane].push_back(event_hits[w][i]);
      strip_queue[lane].push_back(strip_end(number));
    end
  endfunction

  // Seeds go out in azimuth order. Seeds of equal azimuth are ordered by the rest of the word, because the
  // order of equal keys differs between simulators.
  function automatic void sort_seeds();
    event_seeds.sort(x) with ({x[15:0], x[47:16]});
  endfunction

  function automatic void push_seed_body(int number);
    sort_seeds();
    foreach (event_seeds[i]) seed_queue.push_back(event_seeds[i]);
    seed_queue.push_back(seed_end(number));
  endfunction

  function automatic void send_event(int number);
    push_strip_begins(number);
    push_strip_body(number);
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);
  endfunction

  function automatic void random_shape(output int shape [5]);
    for (int l = 0; l < 5; l++) shape[l] = stimulus.range(1, 2);
    if (stimulus.chance(15)) shape[stimulus.range(0, 4)] = 0;
  endfunction

  // Builds and sends an event with a few roads in every wedge.
  function automatic void light_event(int roads, int sectors);
    int shape [5];
    int number;
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++)
      for (int r = 0; r < roads; r++) begin
        random_shape(shape);
        void'(add_road(w, stimulus.range(0, sectors - 1), shape, 0, 65535, 15));
      end
    send_event(number);
  endfunction

  // One road of one combination in each of the first wedges.
  function automatic void single_roads(int wedges);
    new_event();
    for (int w = 0; w < wedges; w++) void'(add_road(w, 0, '{1, 1, 1, 1, 1}, 0, 65535, 0));
  endfunction

  // WAITING

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_inputs_idle();
    while (!inputs_idle()) @(posedge link_clk);
  endtask

  task automatic wait_drained();
    wait_inputs_idle();
    while (model.outstanding() > 0) @(posedge link_clk);
    wait_link(4);
  endtask

  task automatic wait_quiet(int core_cycles_quiet);
    while ($realtime - last_output < core_cycles_quiet * core_period) @(posedge link_clk);
  endtask

  // RESETS

  task automatic power_on();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(16 * link_period);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    lane_words = '{default: 0};
    wait_link(6);
    checking = 1;
  endtask

  function automatic void reset_asserted(bit core, bit link);
    if (link) discard = 1;
    if (core && !link && track_valid === 1'b1 && track_ready === 1'b0 && !discard) begin
      held_tracks++;
      observe(track_data, offer_rise);
      held_pending = 1;
      held_word = track_data;
    end
  endfunction

  function automatic void reset_released(bit core, bit link);
    model = model.restart(core);
    lane_words = '{default: 0};
    for (int w = 0; w < 4; w++) begin
      reported_low[w] = 0;
      reported_high[w] = 0;
    end
    tolerate_stale = !(core && link);
    mask_first_end = !(core && link);
    if (core) discard = 0;
  endfunction

  // Resets in mid-traffic. The old traffic is abandoned, except for words already offered, and the next
  // event's begin words are offered from inside the reset, so that they meet the first cycles after it.
  // After a link reset alone the events that it cuts end aborted, but which of their roads were taken before
  // the reset and finish, and how their end words share out the strip events dropped, depends on timing. The
  // bench leaves that free: it drops the chip's output until the chip is quiet, and checks the event begun
  // after the reset, and every later one, in full against a model that starts afresh.
  task automatic reset_and_restart(bit core, bit link, real delay);
    int number;
    realtime asserted;
    realtime released;

    #(delay);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    asserted = $realtime;
    reset_asserted(core, link);
    for (int lane = 0; lane < 4; lane++) strip_queue[lane].delete();
    seed_queue.delete();
    if (core) begin
      default_roads();
      bench_map = IDENTITY_MAP;
    end

    // offer the begin words once the ports may no longer take them
    wait_link(4);
    restart_numbering();
    number = take_event();
    push_strip_begins(number);
    seed_queue.push_back(seed_begin(number));

    #(asserted + 16 * link_period - $realtime);
    if (core) core_rst_n = 1'b1;
    if (link) link_rst_n = 1'b1;
    reset_released(core, link);
    released = $realtime;

    // first access after the reset
    wait_inputs_idle();
    if ($realtime - released > 16 * link_period)
      fail($sformatf("begin words offered through the reset were taken only %0.1f ns after its release",
                     $realtime - released));
    if (link && !core) begin
      wait_quiet(400);
      discard = 0;
    end

    new_event();
    if (core) single_roads(4);
    else for (int w = 0; w < 4; w++) void'(add_road(w, 0, '{1, 2, 1, 1, 1}, 0, 65535, 0));
    push_strip_body(number);
    push_seed_body(number);
    wait_drained();
    if (end_seen.size() == 0 || end_seen[$][7:0] != 8'(number))
      fail($sformatf("the event begun in the first cycles after the reset (%0d) gave no end-of-event word", number));
  endtask

  // Sweeps the reset across the crossing of a seed from the pins into the core, in steps of about one
  // core cycle, with a fresh event before each reset.
  task automatic sweep_input_crossing(bit core, bit link, int steps);
    int number;
    longint target;
    real span;
    span = 3 * link_period + 4 * core_period;
    for (int i = 0; i < steps; i++) begin
      number = take_event();
      single_roads(4);
      send_event(number);
      target = seed_count + 2;
      while (seed_count < target) @(posedge link_clk);
      reset_and_restart(core, link, 0.37 + span * i / steps);
    end
  endtask

  // Sweeps the reset across the crossing of a track from the core to the pins, backwards from the time at
  // which the track was seen in a clean pass.
  task automatic sweep_output_crossing(bit core, bit link, int steps);
    int number;
    longint target;
    realtime latency;
    real span;
    span = 5 * link_period + 2 * core_period;

    number = take_event();
    single_roads(1);
    send_event(number);
    wait_drained();
    latency = last_latency + link_period;

    for (int i = 0; i < steps; i++) begin
      number = take_event();
      single_roads(1);
      send_event(number);
      target = seed_count + 2;
      while (seed_count < target) @(posedge link_clk);
      reset_and_restart(core, link, latency - span * i / steps + 0.29);
    end
  endtask

  // Pads lane 0 with hit words outside any event, so that once the given words have followed, the lane's
  // crossing stands eight words past its reset pointers. Call it while the inputs are idle.
  function automatic void pad_lane_zero(int words_after);
    longint total;
    total = lane_words[0] + strip_queue[0].size() + words_after;
    repeat ((24 - total % 16) % 16) strip_queue[0].push_back(strip_hit(0, 2000, 1));
  endfunction

  // A core reset on a quiet chip, so that the first event after it is checked in full. Lane 0 ends on a
  // whole strip event eight words past its crossing's reset pointers, so a crossing that replays old words
  // stores a second copy of that event.
  task automatic quiet_core_reset();
    int number;
    wait_drained();
    number = take_event();
    single_roads(4);
    pad_lane_zero(event_hits[int'(bench_map[1:0])].size() + 2);
    send_event(number);
    wait_drained();
    wait_link(50);

    core_rst_n = 1'b0;
    default_roads();
    bench_map = IDENTITY_MAP;
    #(16 * link_period);
    core_rst_n = 1'b1;
    model = model.restart(1);
    lane_words = '{default: 0};
    tolerate_stale = 0;
    mask_first_end = 0;

    wait_link(20);
    restart_numbering();
    single_roads(4);
    send_event(take_event());
    wait_drained();
  endtask

  // Every port offers a fresh word after every transfer, from well before a core reset until its release, and the
  // reset falls at a different point of the link period in each step. The reset shadow fails any word taken
  // past the window, and each step prints the words taken on the link edges around the fall.
  task automatic core_reset_window(int steps);
    int number;
    string counts;
    longint seeds_before;
    bit held_words_taken;
    wait_drained();
    for (int step = 0; step < steps; step++) begin
      flood = 1;
      wait_link(12);
      #(link_period * (0.05 + 0.9 * real'(step) / real'(steps)));
      core_rst_n = 1'b0;
      window_words = '{default: 0};
      reset_asserted(1, 0);
      default_roads();
      bench_map = IDENTITY_MAP;
      #(16 * link_period);
      core_rst_n = 1'b1;
      flood = 0;
      restart_numbering();
      number = take_event();
      push_strip_begins(number);
      seed_queue.push_back(seed_begin(number));
      reset_released(1, 0);
      seeds_before = seed_count;

      counts = "";
      foreach (window_words[i]) counts = {counts, $sformatf(" %0d", window_words[i])};
      $display("core reset window step %0d: words taken on link edges 0 to 7 of the reset:%s", step, counts);
      expect_case(window_words[0] == 5, "all five ports taking a word on the last link edge before a core reset");

      // the words held through the reset are taken within 16 link cycles
      wait_link(16);
      @(negedge link_clk);
      held_words_taken = seed_count > seeds_before;
      for (int lane = 0; lane < 4; lane++) if (lane_words[lane] == 0) held_words_taken = 0;
      if (!held_words_taken)
        fail($sformatf("a word held through core reset window step %0d was not taken within 16 link cycles", step));

      // first event after the reset
      new_event();
      single_roads(4);
      push_strip_body(number);
      push_seed_body(number);
      wait_drained();
      if (end_seen.size() == 0 || end_seen[$][7:0] != 8'(number))
        fail($sformatf("the event begun after core reset window step %0d (%0d) gave no end-of-event word", step,
                       number));
    end
  endtask

  // A link reset on a quiet chip while a seed event is open and its tracks are delivered. The wedges must
  // close the event, aborted, with no further input, and a seed sent after the reset lies outside any event.
  task automatic quiet_link_reset();
    int number;
    longint ends_before;
    wait_drained();
    number = take_event();
    single_roads(4);
    pad_lane_zero(event_hits[int'(bench_map[1:0])].size() + 2);
    push_strip_begins(number);
    push_strip_body(number);
    seed_queue.push_back(seed_begin(number));
    sort_seeds();
    foreach (event_seeds[i]) seed_queue.push_back(event_seeds[i]);
    wait_drained();
    wait_link(50);

    ends_before = observed_ends;
    link_rst_n = 1'b0;
    model.link_abort();
    #(16 * link_period);
    link_rst_n = 1'b1;
    lane_words = '{default: 0};
    tolerate_stale = 0;
    mask_first_end = 0;

    // the end-of-event word follows with no input at all
    for (int i = 0; i < 200 && observed_ends == ends_before; i++) @(posedge link_clk);
    if (observed_ends == ends_before)
      fail($sformatf("event %0d, open at the link reset, gave no end-of-event word within 200 link cycles",
                     number));

    seed_queue.push_back(seed_word(0, 0, 0, 1000));
    restart_numbering();
    light_event(2, 2);
    wait_drained();
  endtask

  // RUNS

  task automatic run_smoke();
    idle_percent = 20;
    ready_percent = 80;
    power_on();
    configure_all(4, 24, 40);
    repeat (3) light_event(3, 4);
  endtask

  task automatic run_workload();
    int events;
    int number;
    int first;
    int last;
    longint fits;
    real cycles;
    events = 16;
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    configure_all(4, 32, 40);
    wait_drained();

    // 16 roads of 12 combinations per wedge and event, seeds in azimuth order. The sector alternates from
    // road to road and the pair changes halfway, so both constant banks are loaded and reused.
    for (int e = 0; e < events; e++) begin
      number = take_event();
      new_event();
      for (int w = 0; w < 4; w++)
        for (int j = 0; j < 16; j++)
          void'(add_road(w, j % 2 + 2 * (j / 8), '{3, 2, 2, 1, 1}, j * 4096 + 256, j * 4096 + 3840, 10));
      send_event(number);
    end
    wait_drained();

    // steady state between the second and the second-to-last end words
    first = 1;
    last = events - 2;
    fits = 0;
    for (int k = first + 1; k <= last; k++) fits += model.fits_of_event(k);
    cycles = (end_times[last] - end_times[first]) / core_period;
    $display("FIGURE workload_start_ns %0d", longint'(end_times[first]));
    $display("FIGURE workload_end_ns %0d", longint'(end_times[last]));
    $display("FIGURE workload_fits %0d", fits);
    if (fits == 0) begin
      fail("workload produced no fits");
      return;
    end
    $display("FIGURE chip_cycles_per_1000_fits %0d", longint'(cycles * 1000.0 / real'(fits)));

    // The wedges carry equal loads, so the chip must keep up a quarter of the partition's 3,000 cycles per
    // 1,000 fits. A tenth is added for the event boundaries, where every wedge waits for the others' end words.
    if (cycles * 1000.0 / real'(fits) > 825.0)
      fail($sformatf("the workload took %0.0f core cycles per 1000 fits, at most 825 allowed",
                     cycles * 1000.0 / real'(fits)));
  endtask

  task automatic expect_rejected(bit flag);
    if (end_seen.size() == 0) fail("no end-of-event word seen");
    else if (end_seen[$][60] !== flag)
      fail($sformatf("end of event %0d: configuration rejected is %0b, expected %0b", end_seen[$][7:0],
                     end_seen[$][60], flag));
  endtask

  // A run must also show that its scenario produced the case it is meant to test.
  function automatic void expect_case(bit seen, string what);
    if (!seen) fail($sformatf("the scenario never produced %s", what));
  endfunction

  function automatic bit track_with(int wedge, int index);
    for (int i = 0; i < tracks_seen[wedge].size(); i++) if (tracks_seen[wedge][i][index]) return 1;
    return 0;
  endfunction

  function automatic bit end_with(int index);
    for (int i = 0; i < end_seen.size(); i++) if (end_seen[i][index]) return 1;
    return 0;
  endfunction

  // One small event after a refused or cut configuration, which must be flagged in its end word.
  task automatic flagged_event(bit flag);
    light_event(1, 4);
    wait_drained();
    expect_rejected(flag);
  endtask

  task automatic run_config();
    int number;
    logic [47:0] probe;
    logic [31:0] data [$];
    logic [63:0] seen [$];
    idle_percent = 10;
    ready_percent = 90;
    power_on();
    configure_all(4, 32, 40);

    // one four-layer road of wedge 1, sector 2, repeated with a configuration write before each repeat
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 0, '{1, 1, 1, 1, 1}, 0, 30000, 0));
    probe = add_road(1, 2, '{2, 1, 1, 1, 0}, 40000, 60000, 0);
    void'(event_seeds.pop_back());
    push_strip_begins(number);
    push_strip_body(number);
    seed_queue.push_back(seed_begin(number));
    sort_seeds();
    foreach (event_seeds[i]) seed_queue.push_back(event_seeds[i]);
    seed_queue.push_back(probe);
    random_beam(5000, 9000, -9000, -5000);
    seed_queue.push_back(probe);
    configure_table(1);
    seed_queue.push_back(probe);
    configure_sector(1, 2, 0);
    seed_queue.push_back(probe);
    road_b[1][4] += 256;
    data.push_back({16'b0, 16'(road_b[1][4])});
    send_packet(1, 1, 12, data);
    seed_queue.push_back(probe);
    seed_queue.push_back(seed_end(number));
    tracks_seen[1].delete();
    wait_drained();
    seen = tracks_seen[1];
    if (seen.size() != 6) fail($sformatf("wedge 1 gave %0d tracks, expected 6", seen.size()));
    else
      for (int i = 1; i < 5; i++)
        if (seen[i][51:0] == seen[i+1][51:0])
          fail($sformatf("configuration write %0d left the next track of the same seed unchanged", i));

    // refused header: target 5
    seed_queue.push_back(header_word(5, 0, 0, 1));
    flagged_event(1);

    // payload longer than 24 words, then its payload outside a packet
    data.delete();
    for (int i = 0; i < 26; i++) data.push_back(stimulus.next());
    send_packet(0, 2, 0, data);
    flagged_event(1);

    // beam packet cut by the begin word of the next event
    seed_queue.push_back(header_word(3, 0, 0, 1));
    flagged_event(1);

    // stray payload word
    seed_queue.push_back(payload_word(32'h1234_5678));
    flagged_event(1);

    // road parameters past the end of the block, and table words past its end
    seed_queue.push_back(header_word(1, 0, 14, 2));
    flagged_event(1);
    data.delete();
    for (int i = 0; i < 8; i++) data.push_back(stimulus.next());
    send_packet(2, 0, 250, data);
    flagged_event(1);

    // beam packet cut by a second one, which is then applied
    seed_queue.push_back(header_word(3, 0, 0, 1));
    random_beam(-3000, 3000, -3000, 3000);
    flagged_event(1);

    // nothing refused
    flagged_event(0);

    // beam packet cut by a seed inside an event
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 0, '{1, 1, 1, 1, 1}, 0, 65535, 0));
    push_strip_begins(number);
    push_strip_body(number);
    seed_queue.push_back(seed_begin(number));
    seed_queue.push_back(event_seeds.pop_front());
    seed_queue.push_back(header_word(3, 0, 0, 1));
    push_seed_body(number);
    wait_drained();
    expect_rejected(1);
  endtask

  // Sends an event whose strip lanes stop at different points before their end words.
  task automatic staggered_map_change(logic [7:0] map);
    int number;
    int cut [4];
    int w;
    logic [31:0] rest [4][$];

    // the previous event is complete at the pins before the packet
    wait_drained();
    configure_map(map);

    number = take_event();
    new_event();
    for (int v = 0; v < 4; v++)
      for (int r = 0; r < 3; r++) void'(add_road(v, stimulus.range(0, 3), '{1, 2, 1, 1, 1}, 0, 65535, 10));
    for (int lane = 0; lane < 4; lane++) begin
      w = int'(bench_map[2*lane +: 2]);
      event_hits[w].sort();
      cut[lane] = event_hits[w].size() * lane / 4;
      strip_queue[lane].push_back(strip_begin(number));
      for (int i = 0; i < event_hits[w].size(); i++)
        if (i < cut[lane]) strip_queue[lane].push_back(event_hits[w][i]);
        else rest[lane].push_back(event_hits[w][i]);
      rest[lane].push_back(strip_end(number));
    end
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);

    // the packet is applied within a few cycles, as no seed is in flight, so the lanes are still inside
    // this event when it takes effect
    for (int i = 0; i < 400 && seed_queue.size() > 0; i++) @(posedge link_clk);
    wait_link(100);
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < rest[lane].size(); i++) strip_queue[lane].push_back(rest[lane][i]);
    bench_map = map;
    for (int v = 0; v < 4; v++) tracks_seen[v].delete();
    light_event(3, 4);
    light_event(2, 4);
    wait_drained();
    for (int v = 0; v < 4; v++)
      expect_case(tracks_seen[v].size() > 0, $sformatf("tracks of wedge %0d under the new map", v));
  endtask

  task automatic run_lanemap();
    idle_percent = 15;
    ready_percent = 85;
    power_on();
    configure_all(4, 24, 40);
    light_event(3, 4);
    staggered_map_change(8'b01_11_00_10);
    staggered_map_change(8'b00_01_10_11);

    // a map that is not a permutation is refused and flagged
    wait_drained();
    configure_map(8'b10_01_00_00);
    light_event(3, 4);
    wait_drained();
    expect_rejected(1);
    light_event(2, 4);
    wait_drained();
    expect_rejected(0);
  endtask

  task automatic mid_traffic_reset(bit core, bit link);
    longint target;
    light_event(4, 2);
    light_event(4, 2);
    target = seed_count + stimulus.range(3, 20);
    while (seed_count < target) @(posedge link_clk);
    reset_and_restart(core, link, stimulus.range(0, 12000) / 1000.0);
  endtask

  // A new lane map takes effect after the next end word on every lane, so an empty event sent after the
  // packet has been applied carries the switch.
  task automatic restore_configuration(logic [7:0] map);
    int number;
    random_beam(-3000, 3000, -3000, 3000);
    for (int w = 0; w < 4; w++) configure_roads(w, 24, 40);
    configure_map(map);
    wait_inputs_idle();
    wait_link(50);
    number = take_event();
    new_event();
    send_event(number);
    bench_map = map;
    wait_drained();
  endtask

  // TABLE WORDS AFTER A CORE RESET
  // Each step sends a small event and, right behind it, a table packet that rewrites 24 words with their own
  // values. The packet waits until the event's tracks have left beam correction, so a core reset swept across
  // the step meets table reads first and then the writes. A write that the reset meets may take place or not,
  // but no word may change. After the reset every word of the packet and word 0 are read again by seeds of a
  // sector with an exact azimuth row, with the beam position set again (it is zero after a core reset).
  localparam int PROBE_SECTOR = 3;

  function automatic void add_table_probe(int address);
    int azimuth;
    azimuth = (address ^ 128) << 8;
    void'(add_road(address % 4, PROBE_SECTOR, '{1, 1, 1, 1, 1}, azimuth, azimuth + 255, 0));
  endfunction

  task automatic table_reset_sweep(int steps, real first_ns, real step_ns);
    logic [31:0] data [$];
    int start;
    longint target;
    for (int w = 0; w < 4; w++) configure_sector(w, PROBE_SECTOR, 0, 1);
    for (int step = 0; step < steps; step++) begin
      wait_drained();
      random_beam(-3000, 3000, -3000, 3000);
      light_event(3, 2);
      start = stimulus.range(1, 232);
      data.delete();
      for (int address = start; address < start + 24; address++) data.push_back(model.sincos[address]);
      send_packet(2, 0, start, data);

      // the reset time counts from the header's transfer at the pins
      target = seed_count + seed_queue.size() + int'(seed_valid) - 24;
      while (seed_count < target) @(negedge link_clk);
      #(first_ns + step * step_ns);
      core_rst_n = 1'b0;
      reset_asserted(1, 0);
      for (int lane = 0; lane < 4; lane++) strip_queue[lane].delete();
      seed_queue.delete();
      default_roads();
      bench_map = IDENTITY_MAP;
      #(16 * link_period);
      core_rst_n = 1'b1;
      reset_released(1, 0);

      wait_link(20);
      random_beam(-3000, 3000, -3000, 3000);
      new_event();
      add_table_probe(0);
      for (int address = start; address < start + 24; address++) add_table_probe(address);
      restart_numbering();
      send_event(take_event());
    end
    wait_drained();
  endtask

  task automatic run_reset_core();
    logic [63:0] word;
    idle_percent = 10;
    ready_percent = 100;
    power_on();
    configure_all(2, 24, 40);
    restore_configuration(8'b10_00_11_01);
    light_event(3, 2);
    repeat (3) mid_traffic_reset(1, 0);

    // the configuration registers were reset, the constants were not
    restore_configuration(8'b00_10_01_11);
    light_event(3, 2);
    wait_drained();

    // a track offered with track_ready low stays offered through a core reset
    ready_low = 1;
    light_event(3, 2);
    while (track_valid !== 1'b1) @(posedge link_clk);
    wait_link(3);
    word = track_data;
    fork
      reset_and_restart(1, 0, 0.41);
      begin
        wait_link(40 + 16 + 10);
        if (track_valid !== 1'b1 || track_data !== word)
          fail("the track offered before the core reset was not held");
        ready_low = 0;
      end
    join
    expect_case(held_tracks > 0, "a track offered when the core reset");

    quiet_core_reset();
    core_reset_window(8);
    sweep_input_crossing(1, 0, 8);
    sweep_output_crossing(1, 0, 6);
    table_reset_sweep(40, 200.0, 12.0);
  endtask

  task automatic run_reset_link();
    logic [31:0] data [$];
    idle_percent = 10;
    ready_percent = 100;
    power_on();
    configure_all(2, 24, 40);
    restore_configuration(8'b10_00_11_01);
    light_event(3, 2);
    repeat (3) mid_traffic_reset(0, 1);

    // road parameters, beam position and lane map survive, and a packet cut by the reset is not applied
    wait_drained();
    for (int i = 0; i < 7; i++) data.push_back({16'b0, 16'(stimulus.range(0, 200))});
    seed_queue.push_back(header_word(1, 2, 0, 15));
    foreach (data[i]) seed_queue.push_back(payload_word(data[i]));
    wait_inputs_idle();
    wait_link(3);
    reset_and_restart(0, 1, 1.3);
    light_event(3, 2);
    wait_drained();

    quiet_link_reset();
    sweep_input_crossing(0, 1, 8);
    sweep_output_crossing(0, 1, 6);
  endtask

  task automatic run_reset_both();
    idle_percent = 0;
    ready_percent = 100;

    // from an arbitrary state: clocks running, reset pins high, then both at the minimum length
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_link(stimulus.range(5, 20));
    #(stimulus.range(0, 12000) / 1000.0);
    power_on();
    default_roads();
    configure_table(0);
    for (int w = 0; w < 4; w++) configure_sector(w, 0, 0);
    wait_drained();
    single_roads(4);
    send_event(take_event());
    wait_drained();

    sweep_input_crossing(1, 1, 16);
    sweep_output_crossing(1, 1, 14);
  endtask

  task automatic run_backpressure();
    idle_percent = 10;
    ready_percent = 40;
    power_on();
    configure_all(2, 24, 32);
    repeat (3) light_event(3, 2);
    wait_drained();

    // hold the track port until the seed stream is blocked at its pins
    ready_low = 1;
    for (int e = 0; e < 8; e++) begin
      int number;
      number = take_event();
      new_event();
      for (int w = 0; w < 4; w++)
        for (int j = 0; j < 16; j++) void'(add_road(w, j / 8, '{1, 1, 1, 1, 1}, j * 4096, j * 4096 + 4095, 0));
      send_event(number);
    end
    while (seed_blocked_cycles < 200) begin
      @(posedge link_clk);
      if (inputs_idle()) begin
        fail("the seed stream was never held back while the track port was stalled");
        break;
      end
    end
    if (track_valid !== 1'b1) fail("no track offered while the track port was stalled");
    ready_low = 0;
    ready_percent = 100;
    wait_drained();

    // track_ready every other cycle
    ready_alternate = 1;
    repeat (2) light_event(4, 2);
    wait_drained();
    ready_alternate = 0;

    full_rate_drain();
  endtask

  // Words that the model still expects at the track port, end words included.
  function automatic int port_words();
    int count;
    count = model.expected_end.size();
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < model.expected[w].size(); i++) if (!model.expected[w][i].is_end) count++;
    return count;
  endfunction

  // One event of 63 one-combination roads per wedge, in one sector each, fills the track FIFO while track_ready
  // is held low. The raise waits until every track has been written, at least 120 link cycles after the last
  // seed, so the whole event stands in the FIFO and its holding places and must leave on consecutive link cycles.
  task automatic full_rate_drain();
    int number;
    int words;
    realtime lowered;
    realtime last_seed;
    wait_drained();
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 63; j++) void'(add_road(w, w % 2, '{1, 1, 1, 1, 1}, j * 1040, j * 1040 + 1000, 0));
    push_strip_begins(number);
    push_strip_body(number);
    wait_inputs_idle();

    ready_low = 1;
    lowered = $realtime;
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);
    wait_inputs_idle();
    last_seed = $realtime;
    while ($realtime - lowered < 300 * link_period || $realtime - last_seed < 120 * link_period) @(posedge link_clk);

    words = port_words();
    $display("drain: track_ready low for %0.0f link cycles, %0d words waiting", ($realtime - lowered) / link_period,
             words);
    if (words != 4 * 63 + 1 || model.outstanding() != words + 4)
      fail($sformatf("the model expects %0d words at the track port and %0d in all, the drain %0d", words,
                     model.outstanding(), 4 * 63 + 1));
    drain_words = words;
    drain_cycles = 0;
    drain_gaps = 0;
    ready_low = 0;
    wait_drained();
    if (drain_words > 0) fail($sformatf("%0d words of the drain never left", drain_words));
    $display("drain: %0d words left on %0d link cycles", words - drain_words, drain_cycles);
    drain_words = 0;
  endtask

  // Hits placed at given strips, outside the usual placement.
  function automatic void raw_hits(int wedge, int layer, int first, int strips, bit charged);
    for (int i = 0; i < strips; i++) begin
      occupied[wedge][layer][first + i] = 1;
      event_hits[wedge].push_back(strip_hit(layer, first + i, charged ? stimulus.range(1, 255) : 0));
    end
  endfunction

  task automatic run_limits();
    int number;
    logic [47:0] seed;
    int centre;
    int superstrip;
    int placed;
    logic [31:0] lane_words [$];
    idle_percent = 10;
    ready_percent = 90;
    power_on();
    configure_all(4, 72, 80);
    configure_sector(3, 5, 1);

    // overflow, cap, four-of-five, empty roads, ties and clusters
    number = take_event();
    new_event();
    seed = add_road(0, 0, '{3, 1, 1, 1, 1}, 8192, 12000, 0);
    centre = centre_of(0, 0, int'($signed(seed[31:16])), int'(seed[15:0]));
    superstrip = centre >> 9;
    placed = 0;
    for (int s = superstrip * 64 + 1; s < superstrip * 64 + 63 && placed < 9; s += 2)
      if (!occupied[0][0][s - 1] && !occupied[0][0][s] && !occupied[0][0][s + 1]) begin
        raw_hits(0, 0, s, 1, 1);
        placed++;
      end
    void'(add_road(1, 1, '{4, 4, 4, 2, 1}, 0, 12000, 0));
    void'(add_road(1, 1, '{4, 4, 4, 1, 1}, 20000, 32000, 0));
    void'(add_road(1, 2, '{7, 5, 2, 1, 1}, 40000, 60000, 0));
    void'(add_road(2, 0, '{2, 2, 1, 0, 1}, 0, 12000, 0));
    void'(add_road(2, 0, '{2, 0, 1, 0, 1}, 16000, 28000, 0));
    void'(add_road(2, 0, '{0, 0, 0, 0, 0}, 32000, 44000, 0));
    void'(add_road(2, 3, '{1, 1, 2, 1, 1}, 48000, 60000, 0));
    void'(add_road(3, 5, '{2, 2, 1, 1, 1}, 0, 12000, 0));
    seed = add_road(3, 1, '{1, 1, 0, 0, 1}, 20000, 40000, 0);
    centre = centre_of(3, 2, int'($signed(seed[31:16])), int'(seed[15:0]));
    raw_hits(3, 2, centre / 8 - 2, 5, 1);
    centre = centre_of(3, 3, int'($signed(seed[31:16])), int'(seed[15:0]));
    raw_hits(3, 3, centre / 8 - 1, 3, 0);
    send_event(number);

    // more than 15 hits dropped in one event
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 0, '{1, 1, 1, 1, 1}, 0, 20000, 0));
    for (int superstrip_index = 20; superstrip_index < 25; superstrip_index++)
      for (int i = 0; i < 12; i++) raw_hits(0, 1, superstrip_index * 64 + 4 * i + 1, 1, 1);
    send_event(number);
    wait_drained();
    expect_case(track_with(1, 53), "a capped road");
    expect_case(track_with(2, 52), "a four-layer road");
    expect_case(tracks_seen[3].size() > 0 && tracks_seen[3][0][7:0] == 8'hff, "a road of tied chi-square");
    expect_case(end_seen.size() == 2 && end_seen[0][43:40] != 0 && end_seen[1][43:40] == 4'hf,
                "dropped hits, saturated in the second event");

    // strip-side framing faults on wedge 2: hit before begin, wrong end number, stray end, begin while
    // open, a reserved kind and a layer above 4 inside the event
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 1, '{1, 2, 1, 1, 1}, 0, 65535, 0));
    lane_words.push_back(strip_hit(1, 100, 50));
    lane_words.push_back(strip_begin(number));
    lane_words.push_back(strip_hit(2, 300, 60));
    lane_words.push_back(strip_end(number + 77));
    lane_words.push_back(strip_end(number));
    lane_words.push_back(strip_begin(number));
    lane_words.push_back(strip_hit(0, 500, 70));
    lane_words.push_back(strip_begin(number));
    lane_words.push_back({2'b11, 30'h0000_1234});
    lane_words.push_back(strip_hit(6, 40, 90));
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 2) foreach (lane_words[i]) strip_queue[lane].push_back(lane_words[i]);
      else strip_queue[lane].push_back(strip_begin(number));
    end
    push_strip_body(number);
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);

    // seed-side faults: a seed outside any event followed by a packet, reserved types, a wrong end number,
    // and a begin while an event is open
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 1, '{1, 1, 1, 1, 1}, 0, 65535, 0));
    seed_queue.push_back(seed_word(1, 1, 0, 1000));
    random_beam(-3000, 3000, -3000, 3000);
    seed_queue.push_back({3'b101, 45'h0});
    seed_queue.push_back({3'b110, 45'h1});
    seed_queue.push_back(seed_begin(number));
    seed_queue.push_back({3'b111, 45'h2});
    sort_seeds();
    foreach (event_seeds[i]) seed_queue.push_back(event_seeds[i]);
    seed_queue.push_back(seed_end(number + 1));
    send_event_strips_only(number);
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 1, '{1, 1, 1, 1, 1}, 0, 65535, 0));
    seed_queue.push_back(seed_begin(number));
    sort_seeds();
    foreach (event_seeds[i]) seed_queue.push_back(event_seeds[i]);
    send_event_strips_only(number);
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 1, '{1, 1, 1, 1, 1}, 0, 65535, 0));
    send_event(number);
    wait_drained();

    // unpaired and stale strip events: wedge 2 misses event m, wedge 3 holds an old event first
    number = take_event();
    new_event();
    for (int w = 0; w < 4; w++) void'(add_road(w, 1, '{1, 1, 1, 1, 1}, 0, 65535, 0));
    strip_queue[3].push_back(strip_begin(number - 5));
    strip_queue[3].push_back(strip_hit(0, 800, 20));
    strip_queue[3].push_back(strip_end(number - 5));
    for (int lane = 0; lane < 4; lane++)
      if (lane != 2) begin
        event_hits[lane].sort();
        strip_queue[lane].push_back(strip_begin(number));
        for (int i = 0; i < event_hits[lane].size(); i++) strip_queue[lane].push_back(event_hits[lane][i]);
        strip_queue[lane].push_back(strip_end(number));
      end
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);
    single_roads(4);
    send_event(take_event());
    wait_drained();
    expect_case(end_with(61), "an aborted event");
    expect_case(end_with(58), "an unpaired event of wedge 2");
    expect_case(end_with(32) || end_with(33) || end_with(34) || end_with(35), "strip events dropped in wedge 2");
    expect_case(end_with(36) || end_with(37) || end_with(38) || end_with(39), "strip events dropped in wedge 3");

    full_superstrips();
    chi_square_steps();
  endtask

  // Every fill counter of every wedge counts up to eight, in both buffers. Each road reads one superstrip
  // on all layers through a window as wide as the superstrip, with eight hits on one layer. That layer
  // moves on every second event, and events follow each other closely enough to alternate the buffers.
  task automatic full_superstrips();
    logic [31:0] data [$];
    int number;
    int dense;
    int curvature;
    int sector;
    wait_drained();
    for (int w = 0; w < 4; w++) begin
      data.delete();
      for (int l = 0; l < 5; l++) begin
        road_b[w][l] = 0;
        road_k[w][l] = 0;
        road_w[w][l] = 255;
        data.push_back(32'd0);
        data.push_back(32'd0);
        data.push_back(32'd255);
      end
      send_packet(1, w, 0, data);
    end

    for (int e = 0; e < 10; e++) begin
      number = take_event();
      new_event();
      for (int w = 0; w < 4; w++)
        for (int superstrip = 0; superstrip < 32; superstrip++) begin
          dense = (superstrip + e / 2) % 5;
          for (int l = 0; l < 5; l++)
            if (l == dense) for (int i = 0; i < 8; i++) raw_hits(w, l, 64 * superstrip + 4 + 7 * i, 1, 1);
            else raw_hits(w, l, 64 * superstrip + 30, 1, 1);
          curvature = stimulus.range(-2000, 2000);
          sector = stimulus.range(0, 3);
          event_seeds.push_back(seed_word(w, sector, curvature, 2048 * superstrip + 1024));
        end
      send_event(number);
    end
    wait_drained();
  endtask

  // CHI-SQUARE STEPS
  // A residual row with no coefficients equals its offset, so every combination of such a sector has the
  // chi-square of the three offsets. No sum of three squares is 15, 2,047, 4,079 or 4,080 (each has the form
  // 4^a(8b+7)), so the points stand on either side of those values. Each wedge's points follow in azimuth.
  localparam int CHI_POINTS = 10;
  localparam int CHI_FIRST_SECTOR = 6;
  int chi_residuals [CHI_POINTS][3] = '{
    '{0, 0, 0},            // 0
    '{3, 2, 1},            // 14
    '{4, 0, 0},            // 16
    '{43, 14, 1},          // 2,046
    '{32, -32, 0},         // 2,048
    '{63, 10, 3},          // 4,078
    '{61, 18, -6},         // 4,081
    '{63, 11, 2},          // 4,094
    '{-64, 0, 0},          // 4,096
    '{-32768, -32768, -32768}  // 3,221,225,472
  };

  function automatic void configure_residual_sector(int wedge, int sector, int residual [3]);
    logic [15:0] coefficient [7];
    logic [15:0] offset;
    logic [31:0] data [$];
    for (int row = 0; row < 6; row++) begin
      foreach (coefficient[i]) coefficient[i] = '0;
      offset = '0;
      case (row)
        0: for (int i = 0; i < 5; i++) coefficient[i] = 16'(stimulus.range(-300, 300));
        1: coefficient[6] = 16'd4096;
        2: coefficient[5] = 16'(stimulus.range(3000, 5000));
        default: offset = 16'(residual[row - 3]);
      endcase
      data.push_back({coefficient[1], coefficient[0]});
      data.push_back({coefficient[3], coefficient[2]});
      data.push_back({coefficient[5], coefficient[4]});
      data.push_back({offset, coefficient[6]});
    end
    send_packet(0, wedge, 12 * sector, data);
  endfunction

  task automatic chi_square_steps();
    int number;
    int wedge;
    int position;
    longint chi2;
    logic [7:0] code;
    logic [7:0] expected;
    // The full superstrips leave every window a superstrip wide, which no road of add_road fits.
    wait_drained();
    for (int w = 0; w < 4; w++) configure_roads(w, 24, 40);
    for (int i = 0; i < CHI_POINTS; i++)
      configure_residual_sector(i % 4, CHI_FIRST_SECTOR + i, chi_residuals[i]);
    number = take_event();
    new_event();
    for (int i = 0; i < CHI_POINTS; i++)
      void'(add_road(i % 4, CHI_FIRST_SECTOR + i, '{1, 1, 1, 1, 1}, 6000 * i + 500, 6000 * i + 5500, 0));
    for (int w = 0; w < 4; w++) tracks_seen[w].delete();
    send_event(number);
    wait_drained();

    for (int i = 0; i < CHI_POINTS; i++) begin
      wedge = i % 4;
      position = i / 4;
      chi2 = 0;
      for (int r = 0; r < 3; r++) chi2 += longint'(chi_residuals[i][r]) * longint'(chi_residuals[i][r]);
      expected = ((chi2 >> 4) > 255) ? 8'd255 : 8'(chi2 >> 4);
      if (tracks_seen[wedge].size() <= position) begin
        fail($sformatf("no track for chi-square %0d in wedge %0d", chi2, wedge));
        continue;
      end
      code = tracks_seen[wedge][position][7:0];
      $display("chi-square %0d: code %0d, expected %0d", chi2, code, expected);
      if (code !== expected)
        fail($sformatf("chi-square %0d gave code %0d in wedge %0d, expected %0d", chi2, code, wedge, expected));
    end
    for (int w = 0; w < 4; w++)
      if (tracks_seen[w].size() != (CHI_POINTS + 3 - w) / 4)
        fail($sformatf("wedge %0d gave %0d tracks in the chi-square event, expected %0d", w,
                       tracks_seen[w].size(), (CHI_POINTS + 3 - w) / 4));
  endtask

  function automatic void send_event_strips_only(int number);
    push_strip_begins(number);
    push_strip_body(number);
  endfunction

  // Places the hits of an earlier seed's road again, so that the road reads the same windows.
  function automatic void repeat_road(logic [47:0] seed, int shape [5]);
    int wedge;
    int centre;
    wedge = int'(seed[44:43]);
    for (int l = 0; l < 5; l++) begin
      centre = centre_of(wedge, l, int'($signed(seed[31:16])), int'(seed[15:0]));
      for (int h = 0; h < shape[l]; h++) void'(place_hit(wedge, l, centre, 1));
    end
    event_seeds.push_back(seed);
  endfunction

  // Strips run one event ahead of the seeds at full rate, so a stored event is read only after the next one
  // has filled the other buffer. Every event repeats one road per wedge, and the first two have more hits,
  // so both buffers keep older hits inside the windows beyond their fill counts.
  task automatic repeated_windows();
    logic [47:0] seeds [4];
    logic [47:0] event_words [6][$];
    int numbers [6];
    longint ends_before;
    wait_drained();
    idle_percent = 0;
    for (int e = 0; e < 6; e++) begin
      numbers[e] = take_event();
      new_event();
      for (int w = 0; w < 4; w++)
        if (e == 0) seeds[w] = add_road(w, w % 2, '{4, 3, 2, 1, 1}, 0, 65535, 0);
        else if (e == 1) repeat_road(seeds[w], '{4, 3, 2, 1, 1});
        else repeat_road(seeds[w], '{1, 1, 1, 1, 1});
      push_strip_begins(numbers[e]);
      push_strip_body(numbers[e]);
      sort_seeds();
      event_words[e] = event_seeds;
    end

    for (int e = 0; e < 6; e++) begin
      ends_before = observed_ends;
      seed_queue.push_back(seed_begin(numbers[e]));
      foreach (event_words[e][i]) seed_queue.push_back(event_words[e][i]);
      seed_queue.push_back(seed_end(numbers[e]));
      while (observed_ends == ends_before) @(posedge link_clk);
      wait_link(40);
    end
  endtask

  task automatic run_uneven();
    int number;
    idle_percent = 0;
    ready_percent = 70;
    power_on();
    configure_all(2, 72, 80);
    for (int e = 0; e < 5; e++) begin
      number = take_event();
      new_event();
      for (int j = 0; j < 6; j++) void'(add_road(0, j % 2, '{4, 4, 4, 2, 1}, j * 10000, j * 10000 + 9000, 0));
      for (int w = 1; w < 4; w++)
        for (int j = 0; j < 16; j++) void'(add_road(w, j / 8, '{1, 1, 1, 1, 1}, j * 4096, j * 4096 + 4095, 0));
      send_event(number);
    end
    wait_drained();
    expect_case(track_with(0, 53), "capped roads in wedge 0");
    repeated_windows();
  endtask

  task automatic run_latency();
    int number;
    logic [47:0] probes [$];
    realtime pin_bound;
    realtime write_bound;
    realtime written;
    realtime worst;
    realtime worst_written;
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    configure_all(4, 32, 40);
    wait_drained();
    pin_bound = 50 * core_period + 5 * link_period;
    write_bound = 48 * core_period;
    worst = 0;
    worst_written = 0;

    // One road of one combination at a time on an idle chip: new sector, same sector and new sector with one
    // slot read a layer, then new sector and same sector with all eight slots read.
    for (int w = 0; w < 4; w++) begin
      number = take_event();
      new_event();
      probes.delete();
      probes.push_back(add_road(w, 1, '{1, 1, 1, 1, 1}, 0, 12000, 0));
      probes.push_back(add_road(w, 1, '{1, 1, 1, 1, 1}, 13000, 25000, 0));
      probes.push_back(add_road(w, 2, '{1, 1, 1, 1, 1}, 26000, 38000, 0));
      probes.push_back(add_road(w, 3, '{1, 1, 1, 1, 1}, 39000, 51000, 0));
      fill_superstrips(w, probes[$]);
      probes.push_back(add_road(w, 3, '{1, 1, 1, 1, 1}, 52000, 65535, 0));
      fill_superstrips(w, probes[$]);
      push_strip_begins(number);
      push_strip_body(number);
      seed_queue.push_back(seed_begin(number));
      wait_inputs_idle();
      wait_link(300);
      foreach (probes[i]) begin
        seed_queue.push_back(probes[i]);
        wait_drained();
        wait_link(40);

        // The FIFO write is not seen at the pins. The output crossing takes at least 4 link cycles, so the write is
        // placed 4 link cycles before the track_valid edge, which can only overstate its latency.
        written = last_latency - 4 * link_period;
        $display("latency wedge %0d road %0d: track_valid %0.2f ns (%0.1f core cycles), FIFO write %0.2f ns (%0.1f)",
                 w, i, last_latency, last_latency / core_period, written, written / core_period);
        if (last_latency > pin_bound)
          fail($sformatf("wedge %0d road %0d took %0.2f ns from the seed pins to track_valid, bound %0.2f ns",
                         w, i, last_latency, pin_bound));
        if (written > write_bound)
          fail($sformatf("wedge %0d road %0d took up to %0.2f ns from the seed pins to the FIFO write, bound %0.2f ns",
                         w, i, written, write_bound));
        if (last_latency > worst) worst = last_latency;
        if (written > worst_written) worst_written = written;
      end
      seed_queue.push_back(seed_end(number));
      wait_drained();
    end
    $display("FIGURE latency_core_cycles %0d", longint'($ceil(worst / core_period)));
    $display("FIGURE latency_bound_core_cycles %0d", longint'($floor(pin_bound / core_period)));
    $display("FIGURE latency_write_core_cycles %0d", longint'($ceil(worst_written / core_period)));
  endtask

  task automatic run_random();
    int shape [5];
    int number;
    int wedge;
    int sector;
    logic [31:0] data [$];
    power_on();
    configure_all(4, 24, 48);
    for (int e = 0; e < 8; e++) begin
      idle_percent = stimulus.range(0, 40);
      ready_percent = stimulus.range(50, 100);
      number = take_event();
      new_event();
      for (int w = 0; w < 4; w++)
        for (int r = stimulus.range(0, 6); r > 0; r--) begin
          random_shape(shape);
          void'(add_road(w, stimulus.range(0, 3), shape, 0, 65535, 25));
        end
      send_event(number);
      case (stimulus.range(0, 5))
        0: random_beam(-3000, 3000, -3000, 3000);
        1: begin
          sector = stimulus.range(0, 3);
          wedge = stimulus.range(0, 3);
          configure_sector(wedge, sector, 0);
        end
        2: configure_roads(stimulus.range(0, 3), 24, 48);
        3: begin
          data.delete();
          for (int i = 0; i < 24; i++) data.push_back(sincos_entry(i + 96, stimulus.chance(50)));
          send_packet(2, 0, 96, data);
        end
        default: ;
      endcase
    end
  endtask

  // FIXED-POSITION EVENTS
  // Road parameters are zero after a core reset, so every window is the single position A[15:2] of the seed
  // azimuth. A single strip s gives the hit 8 * s, so a seed of azimuth 4 * h reads exactly the hits at h.
  localparam int HIT_STRIP = 660;             // superstrip 10
  localparam int HIT_POSITION = 8 * HIT_STRIP;
  localparam int PROGRESS_LIMIT = 2000;       // link cycles without a transfer before a run is declared stuck

  // One hit per layer, or several strips apart per layer, starting at the given strip.
  function automatic void lane_event(int lane, int number, int first_strip, int hits_per_layer = 1);
    strip_queue[lane].push_back(strip_begin(number));
    for (int layer = 0; layer < 5; layer++)
      for (int i = 0; i < hits_per_layer; i++)
        strip_queue[lane].push_back(strip_hit(layer, first_strip + 2 * i, stimulus.range(1, 255)));
    strip_queue[lane].push_back(strip_end(number));
  endfunction

  function automatic logic [47:0] position_seed(int wedge);
    int curvature;
    int offset;
    curvature = stimulus.range(-2000, 2000);
    offset = stimulus.range(0, 3);
    return seed_word(wedge, 0, curvature, 4 * HIT_POSITION + offset);
  endfunction

  function automatic void fixed_position_setup();
    default_roads();
    configure_table(0);
    for (int w = 0; w < 4; w++) configure_sector(w, 0, 0);
  endfunction

  function automatic string input_text();
    return $sformatf("%0d/%0d/%0d/%0d strip words and %0d seed words unsent",
                     strip_queue[0].size() + int'(strip_valid[0]), strip_queue[1].size() + int'(strip_valid[1]),
                     strip_queue[2].size() + int'(strip_valid[2]), strip_queue[3].size() + int'(strip_valid[3]),
                     seed_queue.size() + int'(seed_valid));
  endfunction

  // Waits until every word is taken and every expected word has come. Where seed events are meant to stay
  // waiting, only the words that the model can already place at the track port are awaited. A run that stops
  // moving ends at once with what it still holds.
  task automatic wait_settled(string step, bit waiting_allowed = 0);
    longint progress;
    longint moved;
    realtime last_move;
    bit done;
    progress = -1;
    last_move = $realtime;
    forever begin
      @(posedge link_clk);
      moved = seed_count + lane_words[0] + lane_words[1] + lane_words[2] + lane_words[3] + observed_tracks
              + observed_ends;
      if (moved != progress) begin
        progress = moved;
        last_move = $realtime;
      end
      done = inputs_idle() && (waiting_allowed ? port_words() == 0 : model.outstanding() == 0);
      if (done) break;
      if ($realtime - last_move > PROGRESS_LIMIT * link_period) begin
        fail($sformatf("%s %s: no word moved for %0d link cycles, %s, %0d expected words outstanding", test_name,
                       step, PROGRESS_LIMIT, input_text(), model.outstanding()));
        finish_failed("run stuck");
      end
    end
    wait_link(20);
  endtask

  // Both resets at minimum length on a quiet chip, so that the next scenario starts from a fresh state.
  task automatic fresh_start();
    wait_link(20);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reset_asserted(1, 1);
    default_roads();
    bench_map = IDENTITY_MAP;
    #(16 * link_period);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reset_released(1, 1);
    wait_link(20);
  endtask

  // A link reset alone on a quiet chip. The model takes the abort words at once, as the crossings are empty.
  task automatic quiet_link_abort();
    link_rst_n = 1'b0;
    model.link_abort();
    #(16 * link_period);
    link_rst_n = 1'b1;
    lane_words = '{default: 0};
    wait_link(20);
  endtask

  // A scenario appended to a run starts from a drained chip and a fresh model, and powers the chip on again.
  task automatic next_scenario();
    wait_drained();
    wait_link(50);
    if (model.outstanding() != 0)
      fail($sformatf("%0d expected words never came before the next scenario", model.outstanding()));
    model = new();
    bench_map = IDENTITY_MAP;
    default_roads();
    for (int w = 0; w < 4; w++) begin
      reported_low[w] = 0;
      reported_high[w] = 0;
    end
    tolerate_stale = 0;
    mask_first_end = 0;
    discard = 0;
    discard_to_end = 0;
  endtask

  // LANE MAP WITH THE SEED QUEUE FULL
  // Lane 1 fills both hit buffers of wedge 1 and begins event 14, whose begin word then waits for a buffer,
  // before the map that swaps lanes 0 and 1 is written. Lanes 0, 2 and 3 then send events 10 and 11. Wedge 0
  // needs event 11 for the seed stream to go on, and wedge 1 frees a buffer only when the seed stream reaches
  // event 12. The lanes must go on under the old map, and the map changes after lane 1's end word. Wedge 0
  // is then fed by lane 1. With packet_trigger set, a beam packet that waits for event 11's seed holds the
  // seed stream, in place of twelve seeds that overfill wedge 0's seed queue.
  task automatic run_lane_map(bit packet_trigger);
    logic [7:0] swapped;
    int first_end;
    int numbers [$];
    bit in_order;
    idle_percent = 0;
    ready_percent = 100;
    swapped = 8'hE1;
    power_on();
    fixed_position_setup();
    wait_settled("configuration");

    lane_event(1, 12, HIT_STRIP);
    lane_event(1, 13, HIT_STRIP);
    wait_settled("strip events 12 and 13 on lane 1");
    lane_event(1, 14, HIT_STRIP, 7);
    wait_link(40);
    expect_case(strip_valid[1] && strip_ready[1] !== 1'b1, "lane 1 held back by wedge 1");
    configure_map(swapped);
    while (seed_queue.size() > 0 || seed_valid) @(posedge link_clk);
    wait_link(30);

    first_end = end_seen.size();
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1) begin
        lane_event(lane, 10, HIT_STRIP);
        lane_event(lane, 11, HIT_STRIP);
      end
    seed_queue.push_back(seed_begin(10));
    repeat (3) seed_queue.push_back(position_seed(0));
    seed_queue.push_back(seed_end(10));
    seed_queue.push_back(seed_begin(11));
    if (packet_trigger) begin
      seed_queue.push_back(position_seed(0));
      random_beam(-3000, 3000, -3000, 3000);
    end else begin
      repeat (12) seed_queue.push_back(position_seed(0));
    end
    seed_queue.push_back(seed_end(11));
    for (int number = 12; number <= 14; number++) begin
      seed_queue.push_back(seed_begin(number));
      seed_queue.push_back(seed_end(number));
    end
    wait_settled("events 10 to 14 with the map pending", 1);

    // under the new map lane 1 feeds wedge 0, which waits in event 12 with wedges 2 and 3
    bench_map = swapped;
    for (int number = 12; number <= 14; number++)
      for (int lane = 1; lane < 4; lane++) lane_event(lane, number, HIT_STRIP);
    wait_settled("strip events 12 to 14 under the new map");
    single_roads(4);
    send_event(15);
    wait_settled("event 15 under the new map");

    for (int i = first_end; i < end_seen.size(); i++) numbers.push_back(int'(end_seen[i][7:0]));
    in_order = numbers.size() == 6;
    foreach (numbers[i]) if (numbers[i] != 10 + i) in_order = 0;
    if (!in_order) fail($sformatf("end words of events %p, expected 10 to 15", numbers));
    for (int i = first_end + 2; i < first_end + 5 && i < end_seen.size(); i++)
      if (end_seen[i][57]) fail($sformatf("event %0d is unpaired in wedge 1", end_seen[i][7:0]));
    expect_case(tracks_seen[0].size() >= (packet_trigger ? 4 : 15) + 1, "tracks of wedge 0 in events 10, 11 and 15");
    expect_case(tracks_seen[1].size() > 0, "a track of wedge 1, fed by lane 0, in event 15");
  endtask

  // LINK RESET WHILE SEED EVENTS WAIT
  // Every wedge waits in begin(100) with one seed queued when the link resets. Event 100 ends once, aborted
  // and unpaired with no track, and the partner's new events pair with their own strip events.
  task automatic link_reset_waiting(int first);
    int ends_before;
    longint tracks_before;
    int number;
    fresh_start();
    for (int lane = 0; lane < 4; lane++) lane_event(lane, 99, HIT_STRIP);
    seed_queue.push_back(seed_begin(99));
    for (int w = 0; w < 4; w++) seed_queue.push_back(position_seed(w));
    seed_queue.push_back(seed_end(99));
    seed_queue.push_back(seed_begin(100));
    for (int w = 0; w < 4; w++) seed_queue.push_back(position_seed(w));
    tracks_before = observed_tracks;
    wait_settled("event 99", 1);
    if (observed_tracks - tracks_before != 4 || end_seen.size() == 0 || end_seen[$][7:0] != 99)
      fail($sformatf("event 99 gave %0d tracks and no end word", observed_tracks - tracks_before));
    wait_link(50);

    ends_before = end_seen.size();
    tracks_before = observed_tracks;
    quiet_link_abort();
    for (int e = 0; e < 4; e++) begin
      number = (first + e) % 256;
      for (int lane = 0; lane < 4; lane++) lane_event(lane, number, HIT_STRIP);
      seed_queue.push_back(seed_begin(number));
      for (int w = 0; w < 4; w++) seed_queue.push_back(position_seed(w));
      seed_queue.push_back(seed_end(number));
    end
    wait_settled($sformatf("new events %0d to %0d after the link reset", first, first + 3));

    if (end_seen.size() - ends_before != 5) begin
      fail($sformatf("restart at %0d: %0d end words after the link reset, expected 5", first,
                     end_seen.size() - ends_before));
    end else begin
      if (end_seen[ends_before][7:0] != 100 || !end_seen[ends_before][61] || end_seen[ends_before][59:56] != 4'hf)
        fail($sformatf("restart at %0d: got %s first after the link reset, expected event 100 aborted and unpaired",
                       first, track_text(end_seen[ends_before])));
      for (int e = 1; e < 5; e++)
        if (end_seen[ends_before + e][61] || end_seen[ends_before + e][59:56] != 0)
          fail($sformatf("restart at %0d: %s", first, track_text(end_seen[ends_before + e])));
    end
    if (observed_tracks - tracks_before != 16)
      fail($sformatf("restart at %0d: %0d tracks after the link reset, expected 16", first,
                     observed_tracks - tracks_before));
  endtask

  task automatic run_link_reset_waiting();
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    fixed_position_setup();
    wait_settled("configuration");
    link_reset_waiting(100);
    link_reset_waiting(97);
    link_reset_waiting(10);
  endtask

  // LINK RESET WITH STORED STRIP EVENTS
  // Both hit buffers of every wedge hold strip events 100 and 101, with hits one strip away from the later
  // windows, when the link resets. They are dropped and counted, and events 97 to 102 pair with their own.
  task automatic run_link_reset_stored();
    int ends_before;
    longint tracks_before;
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    fixed_position_setup();
    wait_settled("configuration");
    for (int lane = 0; lane < 4; lane++) begin
      lane_event(lane, 100, HIT_STRIP + 1);
      lane_event(lane, 101, HIT_STRIP + 1);
    end
    wait_settled("strip events 100 and 101");
    wait_link(50);

    ends_before = end_seen.size();
    tracks_before = observed_tracks;
    quiet_link_abort();
    for (int number = 97; number <= 102; number++) begin
      for (int lane = 0; lane < 4; lane++) lane_event(lane, number, HIT_STRIP);
      seed_queue.push_back(seed_begin(number));
      for (int w = 0; w < 4; w++) seed_queue.push_back(position_seed(w));
      seed_queue.push_back(seed_end(number));
    end
    wait_settled("events 97 to 102 after the link reset");

    if (observed_tracks - tracks_before != 24)
      fail($sformatf("%0d tracks after the link reset, expected 24", observed_tracks - tracks_before));
    if (end_seen.size() - ends_before != 6) begin
      fail($sformatf("%0d end words after the link reset, expected 6", end_seen.size() - ends_before));
    end else begin
      if (end_seen[ends_before][39:24] != 16'h2222)
        fail($sformatf("first end word after the link reset reports strip events dropped %h, expected 2222",
                       end_seen[ends_before][39:24]));
      for (int e = 0; e < 6; e++)
        if (end_seen[ends_before + e][61] || end_seen[ends_before + e][59:56] != 0
            || end_seen[ends_before + e][7:0] != 97 + e)
          fail($sformatf("end word %0d after the link reset: %s", e, track_text(end_seen[ends_before + e])));
    end
  endtask

  // LINK RESET WITH ONE WEDGE BEHIND
  // Event m gives wedge 0 eight roads of 64 combinations, about 120 link cycles of fitting each, and the other
  // wedges none. Wedges 1 to 3 close m at once, while wedge 0 still holds most of its seeds in its seed queue
  // when the link resets 40 link cycles after end(m) has been taken at the pins. The queued seeds return empty
  // roads, the roads already read finish with their own tracks, and m ends aborted in wedge 0 alone. Output is
  // dropped from the start of m until the chip is quiet, and m's words are checked here against the
  // prediction made before the reset. The events after it are checked in full against a fresh model.
  localparam int HEAVY_ROADS = 8;

  function automatic void heavy_roads(int roads, int light_roads);
    new_event();
    for (int j = 0; j < roads; j++)
      void'(add_road(0, j % 2, '{4, 4, 4, 1, 1}, j * 8192 + 1024, j * 8192 + 7168, 0));
    for (int w = 1; w < 4; w++)
      for (int j = 0; j < light_roads; j++)
        void'(add_road(w, 0, '{1, 1, 1, 1, 1}, j * 16384, j * 16384 + 16000, 0));
  endfunction

  task automatic run_link_reset_one_wedge();
    int number;
    longint target;
    int released_at;
    int tracks_before;
    int tracks_after;
    int ends;
    int next;
    top_model prediction;
    track_expect_t roads [$];
    logic [63:0] word;
    logic [63:0] expected;
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    configure_all(2, 72, 80);
    light_event(3, 2);
    wait_drained();

    // event m, its strip events stored before its seeds are sent
    discard = 1;
    discarded_words.delete();
    number = take_event();
    heavy_roads(HEAVY_ROADS, 0);
    push_strip_begins(number);
    push_strip_body(number);
    wait_inputs_idle();
    wait_link(100);
    seed_queue.push_back(seed_begin(number));
    push_seed_body(number);
    target = seed_count + seed_queue.size();
    while (seed_count < target) @(posedge link_clk);
    wait_link(40);

    // set-up check
    tracks_before = 0;
    foreach (discarded_words[i]) begin
      if (discarded_words[i][63:62] == 2'b01)
        fail($sformatf("set-up: %s came before the link reset", track_text(discarded_words[i])));
      else tracks_before++;
    end
    if (tracks_before > 1)
      fail($sformatf("set-up: wedge 0 delivered %0d of its %0d roads before the link reset, at most 1 intended",
                     tracks_before, HEAVY_ROADS));

    // link reset alone
    prediction = model;
    link_rst_n = 1'b0;
    #(16 * link_period);
    link_rst_n = 1'b1;
    released_at = discarded_words.size();
    model = model.restart(0);
    lane_words = '{default: 0};
    reported_low = '{default: 0};
    reported_high = '{default: 0};

    // wait for the end word of m, then for a quiet track port
    ends = 0;
    for (int i = 0; i < 4000 && ends == 0; i++) begin
      @(posedge link_clk);
      foreach (discarded_words[k]) if (discarded_words[k][63:62] == 2'b01) ends++;
    end
    if (ends == 0) fail($sformatf("event %0d gave no end-of-event word within 4000 link cycles of the link reset",
                                  number));
    wait_quiet(400);
    discard = 0;

    // end word: aborted, with every per-wedge field clear
    expected = {2'b01, 1'b1, 1'b0, 4'b0000, 16'h0000, 16'h0000, 16'h0000, 8'(number)};
    ends = 0;
    foreach (discarded_words[i]) begin
      word = discarded_words[i];
      if (word[63:62] != 2'b01) continue;
      ends++;
      if (word !== expected)
        fail($sformatf("event %0d cut in wedge 0 alone: got %s, expected %s", number, track_text(word),
                       track_text(expected)));
    end
    if (ends > 1) fail($sformatf("event %0d gave %0d end-of-event words", number, ends));

    // Tracks are those of the prediction, in order, with gaps for the queued seeds that returned empty roads
    // and for tracks lost in the flush of the track FIFO.
    for (int i = 0; i < prediction.expected[0].size(); i++)
      if (!prediction.expected[0][i].is_end) roads.push_back(prediction.expected[0][i]);
    if (roads.size() != HEAVY_ROADS)
      fail($sformatf("the model predicted %0d tracks of wedge 0 in event %0d, expected %0d", roads.size(), number,
                     HEAVY_ROADS));
    next = 0;
    tracks_after = 0;
    foreach (discarded_words[i]) begin
      word = discarded_words[i];
      if (word[63:62] != 2'b00) continue;
      if (i >= released_at) tracks_after++;
      while (next < roads.size() && roads[next].word !== word) next++;
      if (next == roads.size()) fail($sformatf("event %0d: %s is none of the roads' tracks, or out of order",
                                               number, track_text(word)));
      else next++;
    end
    $display("event %0d: %0d tracks before the link reset, %0d after it, of %0d roads", number, tracks_before,
             tracks_after, HEAVY_ROADS);
    expect_case(tracks_after > 0, "a road of wedge 0 finished after the link reset");
    expect_case(tracks_before + tracks_after < HEAVY_ROADS - 1, "queued seeds of wedge 0 cut by the link reset");

    // new events, checked in full
    ends = end_seen.size();
    heavy_roads(HEAVY_ROADS, 2);
    send_event(take_event());
    light_event(3, 2);
    light_event(2, 2);
    wait_drained();
    if (end_seen.size() - ends != 3)
      fail($sformatf("%0d end-of-event words for the 3 events after the link reset", end_seen.size() - ends));
  endtask

  // LINK RESETS IN QUICK SUCCESSION
  // Event m gives wedge 0 roads of 64 combinations, about 192 core cycles of fitting each, until its road entries,
  // its seed queue and its seed register in seed_split are full and the seed pin stalls. The link then resets
  // several times within one road, so that wedge 0's seed abort of the first reset still waits in seed_split at
  // every later one. Event m must end aborted, and the new events must pair in every wedge exactly as after a
  // single link reset. Output is dropped from the start of m up to its end word, which is checked here together
  // with m's tracks against the prediction made before the resets. The new events are checked in full against a
  // model restarted after the last reset.
  localparam int BURST_STRIP = 660;                  // superstrip 10
  localparam int BURST_CENTRE = 8 * BURST_STRIP + 12;
  localparam int BURST_SEEDS = 32;
  localparam int BURST_WIDTH = 20;
  localparam int FLOW_LIMIT = 1000;                  // link cycles a port may hold a word without a transfer

  function automatic void centred_roads(int half_width);
    logic [31:0] data [$];
    for (int w = 0; w < 4; w++) begin
      data.delete();
      for (int l = 0; l < 5; l++) begin
        road_b[w][l] = 0;
        road_k[w][l] = 0;
        road_w[w][l] = half_width;
        data.push_back(32'd0);
        data.push_back(32'd0);
        data.push_back(32'(half_width));
      end
      send_packet(1, w, 0, data);
    end
  endfunction

  // Four single-strip clusters on layers 0 to 2 and one on layers 3 and 4, all inside the window of BURST_CENTRE.
  // The strips fall by one from word to word, so that neighbouring strips stay clusters of their own.
  function automatic void crowded_lane_event(int lane, int number);
    strip_queue[lane].push_back(strip_begin(number));
    for (int layer = 0; layer < 5; layer++)
      for (int strip = BURST_STRIP + ((layer < 3) ? 3 : 1); strip >= BURST_STRIP + ((layer < 3) ? 0 : 1); strip--)
        strip_queue[lane].push_back(strip_hit(layer, strip, stimulus.range(1, 255)));
    strip_queue[lane].push_back(strip_end(number));
  endfunction

  function automatic logic [47:0] crowded_seed();
    int curvature;
    int offset;
    curvature = stimulus.range(-2000, 2000);
    offset = stimulus.range(0, 3);
    return seed_word(0, 2, curvature, 4 * BURST_CENTRE + offset);
  endfunction

  function automatic string port_name(int port);
    if (port == 4) return "the seed stream";
    return $sformatf("strip lane %0d", port);
  endfunction

  // Waits until every word offered at the pins is taken. A port that holds a word for FLOW_LIMIT link cycles
  // without a transfer ends the run.
  task automatic wait_inputs_flowing(string step);
    realtime since;
    realtime moved;
    bit offered;
    since = $realtime;
    while (!inputs_idle()) begin
      @(posedge link_clk);
      for (int port = 0; port < 5; port++) begin
        offered = (port == 4) ? seed_valid : strip_valid[port];
        moved = (port_taken[port] > since) ? port_taken[port] : since;
        if (offered && $realtime - moved > FLOW_LIMIT * link_period) begin
          fail($sformatf("%s: %s took no word for %0d link cycles, %s", step, port_name(port), FLOW_LIMIT,
                         input_text()));
          finish_failed("run stuck");
        end
      end
    end
  endtask

  task automatic link_reset_burst(int gaps [$]);
    int resets;
    int number;
    int numbers [4];
    int ends;
    int next;
    longint seeds_before;
    longint target;
    longint tracks_before;
    int ends_before;
    int tracks_of_m;
    realtime released;
    top_model prediction;
    track_expect_t roads [$];
    logic [63:0] word;
    logic [63:0] expected;
    string text;
    resets = gaps.size() + 1;
    wait_drained();
    wait_link(50);

    // event m, its strip events stored before its seeds are sent
    discard = 1;
    discard_to_end = 1;
    discarded_words.delete();
    number = take_event();
    for (int lane = 0; lane < 4; lane++) crowded_lane_event(lane, number);
    wait_inputs_idle();
    wait_link(100);
    seeds_before = seed_count;
    seed_queue.push_back(seed_begin(number));
    repeat (BURST_SEEDS) seed_queue.push_back(crowded_seed());

    // set-up: the seed pin stalls, and the first reset follows a seed taken in the stall, which marks a road
    // starting in wedge 0, so that the later resets come before the next road frees a word of its seed queue
    for (int i = 0; i < 1000 && seed_blocked_cycles < 20; i++) @(posedge link_clk);
    if (seed_blocked_cycles < 20)
      fail($sformatf("set-up: the seed pin never stalled in event %0d, %0d seed words unsent", number,
                     seed_queue.size() + int'(seed_valid)));
    wait_link(150);
    target = seed_count + 1;
    for (int i = 0; i < 400 && seed_count < target; i++) @(posedge link_clk);
    if (seed_count < target) fail("set-up: the seed pin took no word in the 400 link cycles after the first 150");
    wait_link(4);
    if (seed_blocked_cycles == 0) fail("set-up: the seed pin was not stalled at the first link reset");
    foreach (discarded_words[i])
      if (discarded_words[i][63:62] == 2'b01)
        fail($sformatf("set-up: %s came before the link resets", track_text(discarded_words[i])));
    text = "";
    foreach (gaps[r]) text = {text, $sformatf(" %0d", gaps[r])};
    $display("event %0d: %0d of %0d seeds taken and %0d tracks out before %0d link resets, gaps of%s link cycles",
             number, seed_count - seeds_before - 1, BURST_SEEDS, discarded_words.size(), resets, text);

    // link resets, the words still offered withdrawn at the first, half a link cycle from the bench's own edges
    prediction = model;
    seed_aborts_waiting.delete();
    tracks_before = observed_tracks;
    @(negedge link_clk);
    for (int r = 0; r < resets; r++) begin
      link_rst_n = 1'b0;
      if (r == 0) begin
        for (int lane = 0; lane < 4; lane++) strip_queue[lane].delete();
        seed_queue.delete();
        strip_valid = '0;
        seed_valid = 1'b0;
      end
      #(16 * link_period);
      link_rst_n = 1'b1;
      if (r < resets - 1) #(gaps[r] * link_period);
    end
    released = $realtime;
    model = model.restart(0);
    lane_words = '{default: 0};
    reported_low = '{default: 0};
    reported_high = '{default: 0};
    tolerate_stale = 0;
    mask_first_end = 0;

    // set-up inside the top, where the probes are compiled in
    if (!probes_attached) begin
      $display("event %0d: seed_split not probed, the bench runs without tb/spitfire_probes.sv", number);
    end else if (seed_aborts_waiting.size() != resets) begin
      fail($sformatf("set-up: %0d link_abort pulses for %0d link resets", seed_aborts_waiting.size(), resets));
    end else begin
      text = "";
      foreach (seed_aborts_waiting[r]) text = {text, $sformatf(" %b", seed_aborts_waiting[r])};
      $display("event %0d: wedges whose seed abort waited at each link_abort pulse:%s", number, text);
      if (seed_aborts_waiting[0][0])
        fail("set-up: wedge 0 had a seed abort waiting in seed_split at the first link reset");
      for (int r = 1; r < resets; r++)
        if (!seed_aborts_waiting[r][0])
          fail($sformatf("set-up: wedge 0's seed abort no longer waited in seed_split at link reset %0d of %0d",
                         r + 1, resets));
    end

    // new events as soon as every port is ready again
    while (!(seed_ready === 1'b1 && strip_ready === 4'hf) && $realtime - released <= 16 * link_period)
      @(posedge link_clk);
    if (!(seed_ready === 1'b1 && strip_ready === 4'hf))
      fail($sformatf("ready still low 16 link cycles after the last of %0d link resets", resets));
    ends_before = end_seen.size();
    restart_numbering();
    for (int e = 0; e < 4; e++) begin
      numbers[e] = take_event();
      single_roads(4);
      send_event(numbers[e]);
    end
    text = $sformatf("events %0d to %0d after %0d link resets", numbers[0], numbers[3], resets);
    wait_inputs_flowing(text);
    wait_settled(text);

    // m: one end word, aborted, with every per-wedge field clear
    expected = {2'b01, 1'b1, 1'b0, 4'b0000, 16'h0000, 16'h0000, 16'h0000, 8'(number)};
    ends = 0;
    foreach (discarded_words[i]) begin
      word = discarded_words[i];
      if (word[63:62] != 2'b01) continue;
      ends++;
      if (word !== expected)
        fail($sformatf("event %0d cut by %0d link resets: got %s, expected %s", number, resets, track_text(word),
                       track_text(expected)));
    end
    if (ends != 1) fail($sformatf("event %0d gave %0d end-of-event words ahead of the new events", number, ends));

    // m's tracks are wedge 0's of the prediction, in order, with gaps for the queued seeds that returned empty
    // roads and for tracks lost in the flushes of the track FIFO
    for (int i = 0; i < prediction.expected[0].size(); i++)
      if (!prediction.expected[0][i].is_end) roads.push_back(prediction.expected[0][i]);
    next = 0;
    tracks_of_m = 0;
    foreach (discarded_words[i]) begin
      word = discarded_words[i];
      if (word[63:62] != 2'b00) continue;
      tracks_of_m++;
      while (next < roads.size() && roads[next].word !== word) next++;
      if (next == roads.size()) fail($sformatf("event %0d: %s is none of the roads' tracks, or out of order",
                                               number, track_text(word)));
      else next++;
    end
    $display("event %0d: %0d tracks of %0d seeds taken, then the end word; %0d link resets", number, tracks_of_m,
             roads.size(), resets);

    // the new events, each paired in every wedge
    if (end_seen.size() - ends_before != 4) begin
      fail($sformatf("%0d end-of-event words for the 4 events after %0d link resets", end_seen.size() - ends_before,
                     resets));
    end else begin
      for (int e = 0; e < 4; e++) begin
        word = end_seen[ends_before + e];
        if (word[7:0] != 8'(numbers[e]) || word[61] || word[59:56] != 0)
          fail($sformatf("after %0d link resets: %s, expected event %0d paired in every wedge", resets,
                         track_text(word), numbers[e]));
      end
    end
    if (observed_tracks - tracks_before != 16)
      fail($sformatf("%0d tracks of the 4 events after %0d link resets, expected 16", observed_tracks - tracks_before,
                     resets));
  endtask

  task automatic run_link_reset_burst();
    idle_percent = 0;
    ready_percent = 100;
    power_on();
    configure_table(0);
    centred_roads(BURST_WIDTH);
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 4; s++) configure_sector(w, s, 0);
    wait_drained();
    link_reset_burst('{3, 12});
    link_reset_burst('{12, 6, 3});
    link_reset_burst('{4, 12, 3, 8});
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(longint'(seed));
    // Each port draws from its own generator, because the port processes run in no fixed order on one edge.
    for (int lane = 0; lane < 4; lane++) lane_source[lane] = new(longint'(seed) + 1000 + lane);
    seed_source = new(longint'(seed) + 1004);
    ready_source = new(longint'(seed) + 1005);
    model = new();
    bench_map = IDENTITY_MAP;
    default_roads();
    event_number = stimulus.range(0, 255);
    for (int lane = 0; lane < 4; lane++) strip_data[lane] = '0;
    strip_valid = '0;
    seed_data = '0;
    seed_valid = 1'b0;
    track_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    last_output = 0;
    last_transfer = 0;
    started = 1;
    $display("test %s seed %0d core period %0.4f ns link period %0.4f ns", test_name, seed, core_period,
             link_period);

    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "config": run_config();
      "lanemap": begin
        run_lanemap();
        next_scenario();
        run_lane_map(0);
        next_scenario();
        run_lane_map(1);
      end
      "reset_core": run_reset_core();
      "reset_link": begin
        run_reset_link();
        next_scenario();
        run_link_reset_waiting();
        next_scenario();
        run_link_reset_stored();
        next_scenario();
        run_link_reset_one_wedge();
        next_scenario();
        run_link_reset_burst();
      end
      "reset_both": run_reset_both();
      "backpressure": run_backpressure();
      "limits": run_limits();
      "uneven": run_uneven();
      "latency": run_latency();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    wait_link(50);
    if (model.outstanding() != 0) fail($sformatf("%0d expected words never came", model.outstanding()));
    if (held_pending) fail("the track held through the core reset was never taken");
    $display("tracks %0d, end words %0d, words dropped after resets %0d, worst seed-to-track %0.1f ns",
             observed_tracks, observed_ends, discarded, max_latency);
    $display("input words hash to %h", input_hash);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors > 0) finish_failed("run failed");
    else finish_passed();
  end

endmodule
