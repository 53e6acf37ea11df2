// Bit-exact reference model of the track processor's arithmetic and of one wedge partition.
package svt_model_pkg;

  // WORD CODES
  localparam logic [1:0] STRIP_HIT = 2'b00;
  localparam logic [1:0] STRIP_BEGIN = 2'b01;
  localparam logic [1:0] STRIP_END = 2'b10;
  localparam logic [1:0] STRIP_ABORT = 2'b11;
  localparam logic [2:0] SEED_SEED = 3'b000;
  localparam logic [2:0] SEED_BEGIN = 3'b001;
  localparam logic [2:0] SEED_END = 3'b010;
  localparam logic [2:0] SEED_ABORT = 3'b101;
  localparam logic [1:0] FIT_FIT = 2'b00;
  localparam logic [1:0] FIT_END = 2'b01;
  localparam logic [1:0] FIT_EMPTY = 2'b10;

  // SIZES
  localparam int LAYERS = 5;
  localparam int SUPERSTRIPS = 32;
  localparam int SLOTS = 8;
  localparam int MAX_COMBINATIONS = 64;
  localparam int CONST_WORDS = 512;
  localparam int SECTOR_WORDS = 12;
  localparam int ROAD_PARAM_BASE = 512;
  localparam int ROAD_PARAM_END = 527;

  typedef struct {
    logic [15:0] row [6];  // d0, phi, curvature, r0, r1, r2
    logic [31:0] chi2;
  } fit_result_t;

  typedef struct {
    logic [89:0] data;
    logic        last;
    logic [89:0] care;
    bit          is_end;
    int          drops_min;   // cumulative strip events dropped that must be reported by this end word
    int          road_words;  // words of the road that this word opens, 0 inside a road or on an end word
    bit          may_be_empty;
    int          event_serial;
  } expect_t;

  // ARITHMETIC

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] centroid(logic [10:0] s0, int strips, logic [7:0] charge [4]);
    longint weighted;
    longint total;
    longint c;
    weighted = 0;
    total = 0;
    for (int i = 0; i < strips; i++) begin
      weighted += longint'(i) * longint'(charge[i]);
      total += longint'(charge[i]);
    end
    c = 8 * longint'(s0);
    if (total != 0) c += (8 * weighted) / total;
    return {1'b0, c[14:0]};
  endfunction

  function automatic logic [4:0] hit_superstrip(logic [10:0] s0);
    return s0[10:6];
  endfunction

  function automatic logic [13:0] window_centre(logic [15:0] b, logic [15:0] k, logic [15:0] curvature,
                                                logic [15:0] azimuth);
    longint product;
    longint centre;
    product = longint'($signed(k)) * longint'($signed(curvature));
    centre = longint'($signed(b)) + longint'(azimuth[15:2]) + (product >>> 12);
    if (centre < 0) centre = 0;
    if (centre > 16383) centre = 16383;
    return centre[13:0];
  endfunction

  function automatic logic [4:0] road_superstrip(logic [13:0] p);
    return p[13:9];
  endfunction

  function automatic bit in_window(logic [15:0] hit, logic [13:0] p, logic [15:0] w);
    longint distance;
    distance = longint'(hit) - longint'(p);
    if (distance < 0) distance = -distance;
    return distance <= longint'(w);
  endfunction

  function automatic void fit_inputs(logic [15:0] x_layers [5], logic [15:0] curvature, logic [15:0] azimuth,
                                     output logic [15:0] x [7]);
    for (int i = 0; i < LAYERS; i++) x[i] = x_layers[i];
    x[5] = curvature;
    x[6] = {~azimuth[15], azimuth[14:0]};
  endfunction

  // Row j takes coefficients c0..c3 from word 2j and c4..c6 and the offset from word 2j+1.
  function automatic logic [15:0] fit_row(logic [63:0] coef_word, logic [63:0] offset_word, logic [15:0] x [7]);
    longint sum;
    sum = 0;
    for (int i = 0; i < 4; i++) sum += longint'($signed(coef_word[16*i +: 16])) * longint'($signed(x[i]));
    for (int i = 0; i < 3; i++) sum += longint'($signed(offset_word[16*i +: 16])) * longint'($signed(x[4+i]));
    return sat16(longint'($signed(offset_word[63:48])) + (sum >>> 12));
  endfunction

  function automatic logic [31:0] chi_square(logic [15:0] r0, logic [15:0] r1, logic [15:0] r2);
    longint sum;
    sum = longint'($signed(r0)) * longint'($signed(r0)) + longint'($signed(r1)) * longint'($signed(r1))
        + longint'($signed(r2)) * longint'($signed(r2));
    return sum[31:0];
  endfunction

  function automatic fit_result_t fit(logic [63:0] sector_words [12], logic [15:0] x_layers [5],
                                      logic [15:0] curvature, logic [15:0] azimuth);
    fit_result_t result;
    logic [15:0] x [7];
    fit_inputs(x_layers, curvature, azimuth, x);
    for (int j = 0; j < 6; j++) result.row[j] = fit_row(sector_words[2*j], sector_words[2*j+1], x);
    result.chi2 = chi_square(result.row[3], result.row[4], result.row[5]);
    return result;
  endfunction

  function automatic logic [15:0] beam_correct(logic [15:0] d0, logic [31:0] sincos, logic [31:0] beam);
    longint shift;
    shift = longint'($signed(beam[31:16])) * longint'($signed(sincos[31:16]))
          - longint'($signed(beam[15:0])) * longint'($signed(sincos[15:0]));
    return sat16(longint'($signed(d0)) - (shift >>> 15));
  endfunction

  // FIT PORT WORDS

  function automatic logic [89:0] fit_word(logic [5:0] road, bit capped, bit four_layer, fit_result_t result);
    return {FIT_FIT, road, capped, four_layer, result.row[0], result.row[1], result.row[2], result.chi2};
  endfunction

  function automatic logic [89:0] empty_road_word(logic [5:0] road);
    return {FIT_EMPTY, road, 82'b0};
  endfunction

  function automatic logic [89:0] end_word(logic [7:0] event_number, bit aborted, bit unpaired, int strip_drops,
                                           int hit_drops);
    logic [3:0] strip_field;
    logic [3:0] hit_field;
    strip_field = (strip_drops > 15) ? 4'd15 : strip_drops[3:0];
    hit_field = (hit_drops > 15) ? 4'd15 : hit_drops[3:0];
    return {FIT_END, 70'b0, hit_field, strip_field, unpaired, aborted, event_number};
  endfunction

  // TOP FUNCTIONS

  // A tie keeps the earlier fit.
  function automatic bit better_fit(logic [89:0] candidate, logic [89:0] best);
    return candidate[31:0] < best[31:0];
  endfunction

  // The road's flags come from its last fit, which carries their final values.
  function automatic logic [63:0] track_word(logic [1:0] wedge, logic [89:0] best, logic [89:0] last,
                                             logic [31:0] sincos, logic [31:0] beam);
    logic [15:0] corrected;
    logic [7:0] chi;
    corrected = beam_correct(best[79:64], sincos, beam);
    chi = (best[31:4] > 28'd255) ? 8'd255 : best[11:4];
    return {2'b00, wedge, best[87:82], last[81], last[80], corrected, best[63:48], best[47:36], chi};
  endfunction

  function automatic logic [63:0] end_track_word(logic [89:0] ends [4], bit config_rejected);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[61] = ends[0][8] | ends[1][8] | ends[2][8] | ends[3][8];
    word[60] = config_rejected;
    for (int w = 0; w < 4; w++) begin
      word[56+w] = ends[w][9];
      word[40+4*w +: 4] = ends[w][17:14];
      word[24+4*w +: 4] = ends[w][13:10];
    end
    word[7:0] = ends[0][7:0];
    return word;
  endfunction

  function automatic string describe(logic [89:0] word, logic last);
    case (word[89:88])
      FIT_FIT: return $sformatf("fit road %0d capped %0b four %0b d0 %h phi %h curv %h chi2 %h last %0b",
                                word[87:82], word[81], word[80], word[79:64], word[63:48], word[47:32],
                                word[31:0], last);
      FIT_END: return $sformatf("end event %0d aborted %0b unpaired %0b strip drops %0d hit drops %0d last %0b%s",
                                word[7:0], word[8], word[9], word[13:10], word[17:14], last,
                                (word[87:18] != 0) ? " (nonzero reserved bits)" : "");
      FIT_EMPTY: return $sformatf("empty road %0d last %0b%s", word[87:82], last,
                                  (word[81:0] != 0) ? " (nonzero reserved bits)" : "");
      default: return $sformatf("unused kind %h last %0b", word, last);
    endcase
  endfunction

  // STRIP EVENT

  class strip_event;
    logic [7:0] number;
    logic [15:0] hit [LAYERS][SUPERSTRIPS][SLOTS];
    int fill [LAYERS][SUPERSTRIPS];
    int hit_drops;
    int drops_before;  // cluster-unit drops counted when this event closed

    function new(logic [7:0] event_number);
      number = event_number;
      hit_drops = 0;
      drops_before = 0;
      foreach (fill[l, s]) fill[l][s] = 0;
    endfunction

    function void add(int layer, logic [10:0] s0, logic [15:0] value);
      int superstrip;
      superstrip = hit_superstrip(s0);
      if (fill[layer][superstrip] == SLOTS) begin
        hit_drops++;
        return;
      end
      hit[layer][superstrip][fill[layer][superstrip]] = value;
      fill[layer][superstrip]++;
    endfunction
  endclass

  // WEDGE PARTITION

  class wedge_model;
    expect_t expected[$];

    // configuration
    logic [63:0] const_memory [CONST_WORDS];
    logic [15:0] intercept [LAYERS];
    logic [15:0] slope [LAYERS];
    logic [15:0] half_width [LAYERS];

    // cluster unit
    bit strip_open;
    strip_event filling;
    bit cluster_valid;
    int cluster_layer;
    logic [10:0] cluster_s0;
    int cluster_strips;
    logic [7:0] cluster_charge [4];
    int cluster_drops;
    strip_event stored_events[$];

    // road reader
    typedef struct {
      bit is_cfg;
      logic [47:0] word;
      logic [9:0] addr;
      logic [63:0] data;
    } seed_item_t;
    seed_item_t pending[$];
    bit seed_open;
    bit pairing;
    bit paired;
    logic [7:0] seed_number;
    int road_count;
    strip_event current;
    int reader_drops;
    int known_cluster_drops;
    int event_serial;

    // link reset
    int reset_balance;         // counted flagged strip aborts less flagged seed aborts
    int reset_cluster_drops;   // cluster-unit drops up to the last flagged strip abort
    int drained_serial;        // event in which a road left open by a reset came back empty
    int roads_drained;

    // reported drop count, as an interval
    longint reported_low;
    longint reported_high;

    function new();
      foreach (const_memory[i]) const_memory[i] = 'x;
      reset();
    endfunction

    function void reset();
      expected.delete();
      foreach (intercept[l]) begin
        intercept[l] = '0;
        slope[l] = '0;
        half_width[l] = '0;
      end
      strip_open = 0;
      filling = null;
      cluster_valid = 0;
      cluster_drops = 0;
      stored_events.delete();
      pending.delete();
      seed_open = 0;
      pairing = 0;
      paired = 0;
      seed_number = '0;
      road_count = 0;
      current = null;
      reader_drops = 0;
      known_cluster_drops = 0;
      event_serial = 0;
      reset_balance = 0;
      reset_cluster_drops = 0;
      drained_serial = -1;
      roads_drained = 0;
      reported_low = 0;
      reported_high = 0;
    endfunction

    function int waiting();
      return pending.size() + int'(pairing);
    endfunction

    function int stored();
      return stored_events.size();
    endfunction

    // CLUSTER UNIT

    function void flush_cluster();
      if (!cluster_valid) return;
      filling.add(cluster_layer, cluster_s0, centroid(cluster_s0, cluster_strips, cluster_charge));
      cluster_valid = 0;
    endfunction

    function void drop_strip_event();
      cluster_drops++;
      cluster_valid = 0;
      strip_open = 0;
      filling = null;
    endfunction

    function void strip_word(logic [31:0] word);
      int layer;
      logic [10:0] strip;
      case (word[31:30])
        STRIP_HIT: begin
          layer = word[29:27];
          strip = word[26:16];
          if (strip_open && layer < LAYERS) begin
            if (cluster_valid && layer == cluster_layer && int'(strip) == int'(cluster_s0) + cluster_strips) begin
              cluster_charge[cluster_strips] = word[7:0];
              cluster_strips++;
            end else begin
              flush_cluster();
              cluster_valid = 1;
              cluster_layer = layer;
              cluster_s0 = strip;
              cluster_strips = 1;
              cluster_charge[0] = word[7:0];
            end
            if (cluster_strips == 4) flush_cluster();
          end
        end
        STRIP_BEGIN: begin
          if (strip_open) drop_strip_event();
          strip_open = 1;
          filling = new(word[7:0]);
          cluster_valid = 0;
        end
        STRIP_END: begin
          if (strip_open) begin
            flush_cluster();
            if (word[7:0] == filling.number) begin
              filling.drops_before = cluster_drops;
              stored_events.push_back(filling);
              strip_open = 0;
              filling = null;
            end else begin
              drop_strip_event();
            end
          end
        end
        STRIP_ABORT: begin
          if (strip_open) drop_strip_event();
          if (word[0]) strip_link_reset(word[1]);
        end
      endcase
      evaluate();
    endfunction

    // LINK RESET

    // Stored strip events that the road reader has not taken are freed and counted. The roads of the open seed
    // event that have not come out yet may have been taken by the road reader before the reset reached it, or
    // may still wait in the seed queue and return empty, so each of them may come back either way.
    // A joined abort (bit 1) shares the seed abort of an earlier reset, so it frees the stored events but is
    // left out of the balance and starts no drain of its own.
    function void strip_link_reset(bit joined);
      while (stored_events.size() > 0) begin
        void'(stored_events.pop_front());
        cluster_drops++;
      end
      reset_cluster_drops = cluster_drops;
      if (joined) return;
      reset_balance++;
      if (seed_open)
        foreach (expected[i])
          if (expected[i].event_serial == event_serial && expected[i].road_words > 0) expected[i].may_be_empty = 1;
      if (reset_balance == 0) link_reset_done();
    endfunction

    function void link_reset_done();
      if (reset_cluster_drops > known_cluster_drops) known_cluster_drops = reset_cluster_drops;
    endfunction

    // The strip side has seen more link resets than the seed side, whose words from before them are still
    // being read.
    function bit draining();
      return reset_balance > 0;
    endfunction

    // Occupied hit buffers, counted from the model's own road reader, which runs ahead of the partition's.
    function bit buffers_short();
      return stored_events.size() + int'(current != null) + int'(strip_open) > 2;
    endfunction

    // ROAD READER AND COMBINER

    function void seed_word(logic [47:0] word);
      seed_item_t item;
      item.is_cfg = 0;
      item.word = word;
      item.addr = '0;
      item.data = '0;
      pending.push_back(item);
      evaluate();
    endfunction

    function void cfg_write(logic [9:0] addr, logic [63:0] data);
      seed_item_t item;
      item.is_cfg = 1;
      item.word = '0;
      item.addr = addr;
      item.data = data;
      pending.push_back(item);
      evaluate();
    endfunction

    function void apply_cfg(logic [9:0] addr, logic [63:0] data);
      int index;
      if (addr < ROAD_PARAM_BASE) begin
        const_memory[addr[8:0]] = data;
      end else if (addr < ROAD_PARAM_END) begin
        index = int'(addr) - ROAD_PARAM_BASE;
        case (index % 3)
          0: intercept[index / 3] = data[15:0];
          1: slope[index / 3] = data[15:0];
          default: half_width[index / 3] = data[15:0];
        endcase
      end
    endfunction

    function void push_word(logic [89:0] data, logic last, logic [89:0] care);
      expect_t item;
      item.data = data;
      item.last = last;
      item.care = care;
      item.is_end = 0;
      item.drops_min = 0;
      item.road_words = 0;
      item.may_be_empty = 0;
      item.event_serial = event_serial;
      expected.push_back(item);
    endfunction

    function void close_seed_event(bit aborted);
      expect_t item;
      int hit_drops;
      hit_drops = paired ? current.hit_drops : 0;
      item.data = end_word(seed_number, aborted, !paired, 0, hit_drops);
      item.last = 1;
      item.care = '1;
      item.care[13:10] = '0;
      item.is_end = 1;
      item.drops_min = reader_drops + known_cluster_drops;
      item.road_words = 0;
      item.may_be_empty = 0;
      item.event_serial = event_serial;
      expected.push_back(item);
      seed_open = 0;
      paired = 0;
      current = null;
    endfunction

    // Returns 0 while the begin at the head still waits for a strip event.
    function bit try_pairing();
      strip_event oldest;
      logic [7:0] distance;
      while (pairing) begin
        if (draining()) begin
          paired = 0;
          pairing = 0;
          break;
        end
        if (reset_balance < 0) return 0;
        if (stored_events.size() == 0) return 0;
        oldest = stored_events[0];
        if (oldest.drops_before > known_cluster_drops) known_cluster_drops = oldest.drops_before;
        distance = seed_number - oldest.number;
        if (distance == 0) begin
          void'(stored_events.pop_front());
          current = oldest;
          paired = 1;
          pairing = 0;
        end else if (distance <= 127) begin
          void'(stored_events.pop_front());
          reader_drops++;
        end else begin
          paired = 0;
          pairing = 0;
        end
      end
      return 1;
    endfunction

    function void road(logic [47:0] seed);
      logic [5:0] road_number;
      logic [15:0] curvature;
      logic [15:0] azimuth;
      int sector;
      logic [13:0] centre [LAYERS];
      logic [SLOTS-1:0] mask [LAYERS];
      int superstrip;
      int empty_layers;
      int choice [LAYERS][SLOTS];
      int choices [LAYERS];
      int position [LAYERS];
      longint total;
      int count;
      bit capped;
      bit four_layer;
      logic [63:0] sector_words [12];
      logic [15:0] x_layers [LAYERS];
      fit_result_t result;
      logic [89:0] care;
      bit carry;

      int first;

      road_number = road_count[5:0];
      road_count++;
      first = expected.size();
      if (!paired || draining()) begin
        push_word(empty_road_word(road_number), 1, '1);
        expected[first].road_words = 1;
        return;
      end

      curvature = seed[31:16];
      azimuth = seed[15:0];
      sector = seed[42:37];

      // windows and masks
      empty_layers = 0;
      total = 1;
      for (int l = 0; l < LAYERS; l++) begin
        centre[l] = window_centre(intercept[l], slope[l], curvature, azimuth);
        superstrip = road_superstrip(centre[l]);
        mask[l] = '0;
        choices[l] = 0;
        for (int j = 0; j < current.fill[l][superstrip]; j++)
          if (in_window(current.hit[l][superstrip][j], centre[l], half_width[l])) begin
            mask[l][j] = 1'b1;
            choice[l][choices[l]] = j;
            choices[l]++;
          end
        if (mask[l] == 0) begin
          empty_layers++;
          choice[l][0] = -1;
          choices[l] = 1;
        end
        total *= choices[l];
      end
      if (empty_layers >= 2) begin
        push_word(empty_road_word(road_number), 1, '1);
        expected[first].road_words = 1;
        return;
      end

      // combinations, layer 0 fastest
      capped = total > MAX_COMBINATIONS;
      four_layer = empty_layers == 1;
      count = capped ? MAX_COMBINATIONS : int'(total);
      for (int k = 0; k < SECTOR_WORDS; k++) sector_words[k] = const_memory[(SECTOR_WORDS * sector + k) % CONST_WORDS];
      foreach (position[l]) position[l] = 0;
      for (int n = 0; n < count; n++) begin
        for (int l = 0; l < LAYERS; l++) begin
          if (choice[l][position[l]] < 0) x_layers[l] = {2'b00, centre[l]};
          else x_layers[l] = current.hit[l][road_superstrip(centre[l])][choice[l][position[l]]];
        end
        result = fit(sector_words, x_layers, curvature, azimuth);
        care = '1;
        if (n != count - 1) care[81] = 1'b0;
        push_word(fit_word(road_number, capped, four_layer, result), n == count - 1, care);
        carry = 1;
        for (int l = 0; l < LAYERS; l++)
          if (carry) begin
            position[l]++;
            if (position[l] == choices[l]) position[l] = 0;
            else carry = 0;
          end
      end
      expected[first].road_words = count;
    endfunction

    function void seed_event_word(logic [47:0] word);
      case (word[47:45])
        SEED_BEGIN: begin
          if (seed_open) close_seed_event(1);
          event_serial++;
          seed_open = 1;
          seed_number = word[7:0];
          road_count = 0;
          paired = 0;
          pairing = 1;
        end
        SEED_SEED: if (seed_open) road(word);
        SEED_END: if (seed_open) close_seed_event(word[7:0] != seed_number || draining());
        SEED_ABORT: begin
          if (seed_open) close_seed_event(1);
          if (word[0]) begin
            reset_balance--;
            if (reset_balance == 0) link_reset_done();
          end
        end
        default: ;
      endcase
    endfunction

    function void evaluate();
      seed_item_t item;
      forever begin
        if (!try_pairing()) return;
        if (pending.size() == 0) return;
        item = pending.pop_front();
        if (item.is_cfg) apply_cfg(item.addr, item.data);
        else seed_event_word(item.word);
      end
    endfunction

    // CHECK

    // Strip-event drops are reported in whichever end word leaves after them, and both the cluster unit and
    // the road reader may run ahead of the fit port, so the field is held to cumulative bounds. The lower bound
    // counts the drops that precede the event's pairing, the upper one every drop the inputs so far can cause.
    function bit check_drops(int value, int drops_min, output string message);
      longint low;
      longint high;
      low = reported_low + value;
      high = (value == 15) ? 64'sd1 << 40 : reported_high + value;
      if (low < drops_min) low = drops_min;
      if (high > reader_drops + cluster_drops) high = reader_drops + cluster_drops;
      if (low > high) begin
        message = $sformatf("%0d strip events dropped takes the total since reset outside %0d to %0d",
                            value, drops_min, reader_drops + cluster_drops);
        return 0;
      end
      reported_low = low;
      reported_high = high;
      return 1;
    endfunction

    function bit check_fit(logic [89:0] data, logic last, output string message);
      expect_t item;
      if (expected.size() == 0) begin
        message = $sformatf("unexpected word: %s", describe(data, last));
        return 0;
      end
      item = expected.pop_front();
      if (item.may_be_empty && data[89:88] == FIT_EMPTY && last === 1'b1 && data[87:82] == item.data[87:82]
          && data[81:0] == 0) begin
        repeat (item.road_words - 1) void'(expected.pop_front());
        drained_serial = item.event_serial;
        roads_drained++;
        message = $sformatf("%s, in place of a road left open by a link reset", describe(data, last));
        return 1;
      end
      if (item.may_be_empty && item.event_serial == drained_serial && item.data[89:88] == FIT_FIT) begin
        message = $sformatf("got %s after an earlier road of the same event came back empty at a link reset",
                            describe(data, last));
        return 0;
      end
      if ((data & item.care) !== (item.data & item.care) || last !== item.last) begin
        message = $sformatf("got %s, expected %s", describe(data, last), describe(item.data, item.last));
        return 0;
      end
      if (item.is_end && !check_drops(data[13:10], item.drops_min, message)) begin
        message = $sformatf("end of event %0d: %s", data[7:0], message);
        return 0;
      end
      message = describe(data, last);
      return 1;
    endfunction
  endclass

endpackage
