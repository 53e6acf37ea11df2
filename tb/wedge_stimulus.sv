// Stimulus generator of the wedge testbench: configuration, strip events and seeds.
package wedge_stimulus_pkg;
  import svt_model_pkg::*;

  typedef struct {
    logic [9:0] addr;
    logic [63:0] data;
  } cfg_item_t;

  typedef struct {
    int layer;
    int s0;
    int strips;
    logic [7:0] charge [8];
  } run_t;

  typedef struct {
    logic [15:0] curvature;
    logic [15:0] azimuth;
  } track_t;

  // Simulators inline module functions at every call, so the generator lives in a class to keep the build small.
  class wedge_stimulus;
    logic [31:0] strip_queue[$];
    logic [47:0] seed_queue[$];
    cfg_item_t cfg_queue[$];

    logic [15:0] param_b [LAYERS];
    logic [15:0] param_k [LAYERS];
    logic [15:0] param_w [LAYERS];

    run_t plan_runs[$];
    bit plan_used [LAYERS][2048];

    // A private generator keeps the stimulus identical in every simulator. Handshake stalls draw from their
    // own generator, so that stimulus does not depend on process order.
    longint unsigned random_state;
    longint unsigned handshake_state;

    function new(longint unsigned seed);
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'd1_000_003);
      handshake_state = 64'h5851_f42d_4c95_7f2d ^ (seed * 64'd7_919);
      repeat (20) void'(random_word());
      foreach (param_b[l]) begin
        param_b[l] = '0;
        param_k[l] = '0;
        param_w[l] = '0;
      end
    endfunction

    // RANDOM NUMBERS

    static function int unsigned next_random(ref longint unsigned state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int unsigned random_word();
      return next_random(random_state);
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function bit stall_chance(int percent);
      return next_random(handshake_state) % 100 >= percent;
    endfunction

    // CONFIGURATION

    function void write_cfg(int addr, logic [63:0] data);
      cfg_item_t item;
      item.addr = addr[9:0];
      item.data = data;
      cfg_queue.push_back(item);
    endfunction

    function void set_road_params(int b [LAYERS], int k [LAYERS], int w [LAYERS]);
      for (int l = 0; l < LAYERS; l++) begin
        param_b[l] = b[l][15:0];
        param_k[l] = k[l][15:0];
        param_w[l] = w[l][15:0];
        write_cfg(512 + 3 * l, {48'b0, param_b[l]});
        write_cfg(513 + 3 * l, {48'b0, param_k[l]});
        write_cfg(514 + 3 * l, {48'b0, param_w[l]});
      end
    endfunction

    function void simple_road_params(int width);
      int b [LAYERS];
      int k [LAYERS];
      int w [LAYERS];
      foreach (b[l]) begin
        b[l] = 0;
        k[l] = 0;
        w[l] = width;
      end
      set_road_params(b, k, w);
    endfunction

    function void random_params();
      int b [LAYERS];
      int k [LAYERS];
      int w [LAYERS];
      foreach (b[l]) begin
        b[l] = random_range(-300, 300);
        k[l] = random_range(-3000, 3000);
        w[l] = random_range(8, 64);
      end
      set_road_params(b, k, w);
    endfunction

    // Mostly moderate coefficients, so that rows saturate only now and then.
    function logic [15:0] coefficient();
      if (chance(8)) return random_word();
      return 16'(random_range(-1024, 1023));
    endfunction

    function logic [63:0] constant_word(int k);
      if (k % 2 == 1) return {16'(random_range(-8192, 8191)), coefficient(), coefficient(), coefficient()};
      return {coefficient(), coefficient(), coefficient(), coefficient()};
    endfunction

    function void load_sector(int sector);
      for (int k = 0; k < SECTOR_WORDS; k++) write_cfg(SECTOR_WORDS * sector + k, constant_word(k));
    endfunction

    function void load_constants();
      for (int s = 0; s < 40; s++) load_sector(s);
    endfunction

    // STRIP EVENT PLAN

    function void plan_clear();
      plan_runs.delete();
      foreach (plan_used[l, s]) plan_used[l][s] = 0;
    endfunction

    // A run keeps one free strip on each side, so that runs never merge whatever their order.
    function bit plan_free(int layer, int s0, int strips);
      if (s0 < 1 || s0 + strips > 2046) return 0;
      for (int s = s0 - 1; s <= s0 + strips; s++)
        if (plan_used[layer][s]) return 0;
      return 1;
    endfunction

    function void plan_add(int layer, int s0, int strips);
      run_t run;
      run.layer = layer;
      run.s0 = s0;
      run.strips = strips;
      foreach (run.charge[i]) run.charge[i] = chance(5) ? 8'd0 : 8'(random_range(1, 255));
      for (int s = s0; s < s0 + strips; s++) plan_used[layer][s] = 1;
      plan_runs.push_back(run);
    endfunction

    // Places single-strip hits in the superstrip of centre p, inside the window or outside it, and returns how
    // many fitted.
    function int plan_window_hits(int layer, logic [13:0] p, int width, int count, bit inner = 1);
      int first;
      int placed;
      int candidates[$];
      int pick;
      int distance;
      first = int'(p[13:9]) * 64;
      for (int s = first; s < first + 64; s++) begin
        distance = 8 * s - int'(p);
        if (distance < 0) distance = -distance;
        if ((distance <= width) == inner) candidates.push_back(s);
      end

      // every other strip from a random start, then whatever is still free
      placed = 0;
      for (int i = random_range(0, 1); i < candidates.size() && placed < count; i += 2)
        if (plan_free(layer, candidates[i], 1)) begin
          plan_add(layer, candidates[i], 1);
          placed++;
        end
      while (placed < count && candidates.size() > 0) begin
        pick = random_range(0, candidates.size() - 1);
        if (plan_free(layer, candidates[pick], 1)) begin
          plan_add(layer, candidates[pick], 1);
          placed++;
        end
        candidates.delete(pick);
      end
      return placed;
    endfunction

    // Places a run of strips whose centroid lies inside the window of centre p, and returns whether it fitted.
    // Half of the runs get charges below 8, so that every strip weight changes the centroid.
    function bit plan_window_run(int layer, logic [13:0] p, int width, int strips);
      int first;
      int candidates[$];
      int last;
      first = int'(p[13:9]) * 64;
      for (int s = first; s + strips <= first + 64; s++)
        if (8 * s >= int'(p) - width && 8 * (s + strips - 1) <= int'(p) + width && plan_free(layer, s, strips))
          candidates.push_back(s);
      if (candidates.size() == 0) return 0;
      plan_add(layer, candidates[random_range(0, candidates.size() - 1)], strips);
      last = plan_runs.size() - 1;
      if (chance(50))
        for (int i = 0; i < strips; i++) plan_runs[last].charge[i] = 8'(random_range(1, 7));
      return 1;
    endfunction

    function void plan_noise(int runs, int longest = 6);
      int tries;
      int layer;
      int s0;
      int strips;
      tries = 0;
      while (runs > 0 && tries < 1000) begin
        layer = random_range(0, LAYERS - 1);
        strips = random_range(1, longest);
        s0 = random_range(1, 2040);
        if (plan_free(layer, s0, strips)) begin
          plan_add(layer, s0, strips);
          runs--;
        end
        tries++;
      end
    endfunction

    // Eight single-strip hits in every superstrip of every layer, 8 strips apart, so that every slot row is
    // full. Slot j of superstrip s holds hit 512 * s + 64 * j + 24.
    function void plan_full_slots();
      plan_clear();
      for (int l = 0; l < LAYERS; l++)
        for (int s = 0; s < SUPERSTRIPS; s++)
          for (int j = 0; j < SLOTS; j++) plan_add(l, 64 * s + 8 * j + 3, 1);
    endfunction

    function logic [31:0] hit_word(int layer, int strip, logic [7:0] charge);
      return {STRIP_HIT, 3'(layer), 11'(strip), 8'h00, charge};
    endfunction

    function logic [31:0] strip_event_word(logic [1:0] kind, logic [7:0] number);
      return {kind, 22'b0, number};
    endfunction

    // Sends the planned runs in random order, or in the order planned. ending: 0 end word, 1 end word with a
    // wrong number, 2 abort in mid-event, 3 no end word.
    function void plan_send(logic [7:0] number, int ending = 0, bit bad_layers = 0, bit in_order = 0);
      run_t run;
      int cut;
      int j;
      if (!in_order)
        for (int i = plan_runs.size() - 1; i > 0; i--) begin
          j = random_range(0, i);
          run = plan_runs[i];
          plan_runs[i] = plan_runs[j];
          plan_runs[j] = run;
        end
      cut = random_range(0, plan_runs.size());
      strip_queue.push_back(strip_event_word(STRIP_BEGIN, number));
      if (bad_layers)
        for (int layer = 5; layer < 8; layer++) strip_queue.push_back(hit_word(layer, random_range(0, 2047), 8'd9));
      foreach (plan_runs[i]) begin
        if (ending == 2 && i == cut) strip_queue.push_back(strip_event_word(STRIP_ABORT, 8'd0));
        for (int s = 0; s < plan_runs[i].strips; s++)
          strip_queue.push_back(hit_word(plan_runs[i].layer, plan_runs[i].s0 + s, plan_runs[i].charge[s]));
      end
      case (ending)
        0: strip_queue.push_back(strip_event_word(STRIP_END, number));
        1: strip_queue.push_back(strip_event_word(STRIP_END, number + 8'd1));
        2: if (cut == plan_runs.size()) strip_queue.push_back(strip_event_word(STRIP_ABORT, 8'd0));
        default: ;
      endcase
    endfunction

    // The top sets bit 0 of both abort words on a link reset.
    function logic [31:0] strip_link_abort();
      return {STRIP_ABORT, 29'b0, 1'b1};
    endfunction

    // A reset that comes while the seed abort of an earlier one still waits at the top also sets bit 1 (join)
    // and adds no seed abort.
    function logic [31:0] strip_join_abort();
      return {STRIP_ABORT, 28'b0, 2'b11};
    endfunction

    function logic [47:0] seed_link_abort();
      return {SEED_ABORT, 44'b0, 1'b1};
    endfunction

    // SEEDS

    // The wedge field is random, since a partition serves whatever the top routes to it.
    function logic [47:0] seed_word(int sector, track_t track);
      return {SEED_SEED, 2'(random_range(0, 3)), 6'(sector), 5'b0, track.curvature, track.azimuth};
    endfunction

    function logic [47:0] seed_event_word(logic [2:0] kind, logic [7:0] number);
      return {kind, 37'b0, number};
    endfunction

    function logic [13:0] centre(int layer, track_t track);
      return window_centre(param_b[layer], param_k[layer], track.curvature, track.azimuth);
    endfunction

    function track_t random_track();
      track_t track;
      track.curvature = 16'(random_range(-4096, 4095));
      track.azimuth = random_word();
      return track;
    endfunction

    // A straight track in the middle of a superstrip, for roads whose combination count must be exact.
    function track_t centred_track(int superstrip);
      track_t track;
      track.curvature = '0;
      track.azimuth = 16'((superstrip * 512 + 256 + random_range(-16, 16)) * 4);
      return track;
    endfunction

    function void plan_road(track_t track, int counts [LAYERS], bit exact = 0);
      int placed;
      for (int l = 0; l < LAYERS; l++) begin
        placed = plan_window_hits(l, centre(l, track), param_w[l], counts[l]);
        if (exact && placed != counts[l])
          $fatal(1, "stimulus: layer %0d took %0d of %0d hits", l, placed, counts[l]);
      end
    endfunction

    function void send_seed_event(logic [7:0] number, logic [47:0] seeds[$], int ending = 0);
      seed_queue.push_back(seed_event_word(SEED_BEGIN, number));
      foreach (seeds[i]) seed_queue.push_back(seeds[i]);
      case (ending)
        0: seed_queue.push_back(seed_event_word(SEED_END, number));
        1: seed_queue.push_back(seed_event_word(SEED_END, number + 8'd1));
        2: seed_queue.push_back(seed_event_word(SEED_ABORT, 8'd0));
        default: ;
      endcase
    endfunction

    // One event of roads aimed at planted hits, a tenth of their layers left empty, plus noise.
    function void random_event(int roads, int largest, int noise, output logic [47:0] seeds[$]);
      int counts [LAYERS];
      track_t track;
      plan_clear();
      seeds.delete();
      for (int r = 0; r < roads; r++) begin
        track = random_track();
        foreach (counts[l]) counts[l] = chance(10) ? 0 : random_range(1, largest);
        plan_road(track, counts);
        seeds.push_back(seed_word(random_range(0, 39), track));
      end
      plan_noise(noise);
    endfunction
  endclass

endpackage
