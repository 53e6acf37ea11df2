// Reference model of the chip at its pins, built around one partition model per wedge.
package top_model_pkg;

  import svt_model_pkg::*;

  typedef struct {
    bit          is_end;
    logic [63:0] word;
    realtime     seed_time;  // pin time of the seed that made the track
  } track_expect_t;

  typedef struct {
    logic [63:0] word;
    expect_t     ends [4];
  } end_expect_t;

  class top_model;

    wedge_model wedge [4];

    // TOP CONFIGURATION
    logic [31:0] sincos [256];
    logic [31:0] beam;
    logic [7:0] lane_map;

    // LANE MAP CHANGE
    bit map_pending;
    logic [7:0] next_map;
    bit in_event [4];  // the lane has forwarded a begin word and not yet an end word
    logic [31:0] held [4][$];

    // SEED STREAM
    logic [47:0] stream [$];
    realtime stream_time [$];
    bit event_open;
    int closures;
    bit rejected [int];
    bit packet_open;
    int packet_target;
    int packet_wedge;
    int packet_start;
    int packet_count;
    int packet_length;
    logic [31:0] payload [$];

    // ROADS AND RESULTS
    realtime road_time [4][$];
    bit have_best [4];
    logic [89:0] best [4];
    expect_t end_items [4][$];
    track_expect_t expected [4][$];
    end_expect_t expected_end [$];
    int end_count;
    longint fits_in_event [4];
    longint event_fits [4][$];

    function new();
      for (int w = 0; w < 4; w++) begin
        wedge[w] = new();
        have_best[w] = 0;
        in_event[w] = 0;
        fits_in_event[w] = 0;
      end
      foreach (sincos[i]) sincos[i] = 'x;
      beam = '0;
      lane_map = 8'b11_10_01_00;
      map_pending = 0;
      event_open = 0;
      closures = 0;
      packet_open = 0;
      end_count = 0;
    endfunction

    // A core reset returns the configuration registers to their reset values. SRAM contents survive
    // either reset, and a link reset alone keeps the registers as well.
    function top_model restart(bit core_reset);
      top_model fresh;
      fresh = new();
      fresh.sincos = sincos;
      for (int w = 0; w < 4; w++) begin
        fresh.wedge[w].const_memory = wedge[w].const_memory;
        if (!core_reset) begin
          fresh.wedge[w].intercept = wedge[w].intercept;
          fresh.wedge[w].slope = wedge[w].slope;
          fresh.wedge[w].half_width = wedge[w].half_width;
        end
      end
      if (!core_reset) begin
        fresh.beam = beam;
        fresh.lane_map = map_pending ? next_map : lane_map;
      end
      return fresh;
    endfunction

    // A link reset seen in the core, on a chip whose crossings are empty. Every wedge gets the flagged abort
    // word on its strip and seed paths, an open packet is cut, every lane is between events and a pending lane
    // map is applied.
    function void link_abort();
      for (int w = 0; w < 4; w++) begin
        wedge[w].strip_word({STRIP_ABORT, 29'b0, 1'b1});
        collect(w);
      end
      cut_packet();
      if (event_open) closures++;
      event_open = 0;
      broadcast({SEED_ABORT, 44'b0, 1'b1});
      for (int lane = 0; lane < 4; lane++) in_event[lane] = 0;
      if (map_pending) switch_map();
    endfunction

    // STRIP LANES

    function void strip_word(int lane, logic [31:0] word);
      if (word[31:30] == STRIP_ABORT) return;
      held[lane].push_back(word);
      forward_lanes();
    endfunction

    function bit between_events();
      return !in_event[0] && !in_event[1] && !in_event[2] && !in_event[3];
    endfunction

    // A lane inside an event whose wedge has no hit buffer for it. The model counts buffers from its own road
    // reader, which runs ahead of the chip's, so a run that depends on the stall must make it last until the
    // lanes have gone on.
    function bit lane_stalled();
      for (int lane = 0; lane < 4; lane++)
        if (in_event[lane] && wedge[int'(lane_map[2*lane +: 2])].buffers_short()) return 1;
      return 0;
    endfunction

    // While a map is pending, a lane between events holds its words unless a lane inside an event is stalled
    // by its wedge. The map changes once every lane is between events.
    function void forward_lanes();
      bit moved;
      logic [31:0] word;
      int target;
      do begin
        moved = 0;
        for (int lane = 0; lane < 4; lane++)
          while (held[lane].size() > 0 && !(map_pending && !in_event[lane] && !lane_stalled())) begin
            word = held[lane].pop_front();
            target = int'(lane_map[2*lane +: 2]);
            if (word[31:30] == STRIP_BEGIN) in_event[lane] = 1;
            if (word[31:30] == STRIP_END) in_event[lane] = 0;
            if (map_pending && between_events()) switch_map();
            moved = 1;

            // routing can apply a waiting packet, which calls this function again
            route(target, word);
          end
      end while (moved);
    endfunction

    function void switch_map();
      lane_map = next_map;
      map_pending = 0;
    endfunction

    function void route(int target, logic [31:0] word);
      wedge[target].strip_word(word);
      collect(target);
      process_stream();
    endfunction

    // SEED STREAM

    function void seed_word(logic [47:0] word, realtime when);
      stream.push_back(word);
      stream_time.push_back(when);
      process_stream();
    endfunction

    function int roads_in_flight();
      int count;
      count = 0;
      for (int w = 0; w < 4; w++) count += road_time[w].size();
      return count;
    endfunction

    // A complete packet waits until every earlier seed has left beam correction, and the stream waits behind it.
    function void process_stream();
      logic [47:0] word;
      realtime when;
      while (stream.size() > 0) begin
        word = stream[0];
        if (word[47:45] == 3'b100 && packet_open && payload.size() + 1 == packet_length && roads_in_flight() > 0)
          return;
        void'(stream.pop_front());
        when = stream_time.pop_front();
        decode(word, when);
      end
    endfunction

    function void reject();
      rejected[closures] = 1;
    endfunction

    function void cut_packet();
      if (!packet_open) return;
      packet_open = 0;
      payload.delete();
      reject();
    endfunction

    function void broadcast(logic [47:0] word);
      for (int w = 0; w < 4; w++) begin
        wedge[w].seed_word(word);
        collect(w);
      end
    endfunction

    function void decode(logic [47:0] word, realtime when);
      int target;
      case (word[47:45])
        3'b000: begin
          cut_packet();
          target = int'(word[44:43]);
          if (event_open) road_time[target].push_back(when);
          wedge[target].seed_word(word);
          collect(target);
        end
        3'b001: begin
          cut_packet();
          if (event_open) closures++;
          event_open = 1;
          broadcast(word);
        end
        3'b010: begin
          cut_packet();
          if (event_open) closures++;
          event_open = 0;
          broadcast(word);
        end
        3'b011: begin
          cut_packet();
          open_packet(word);
        end
        3'b100: begin
          if (!packet_open) begin
            reject();
          end else begin
            payload.push_back(word[31:0]);
            if (payload.size() == packet_length) begin
              apply_packet();
              packet_open = 0;
              payload.delete();
            end
          end
        end
        default: ;
      endcase
    endfunction

    // CONFIGURATION

    function void open_packet(logic [47:0] header);
      int size;
      packet_target = int'(header[44:42]);
      packet_wedge = int'(header[41:40]);
      packet_start = int'(header[39:31]);
      packet_count = int'(header[30:22]) + 1;
      case (packet_target)
        0: size = 512;
        1: size = 15;
        2: size = 256;
        3: size = 1;
        4: size = 1;
        default: begin
          reject();
          return;
        end
      endcase
      packet_length = (packet_target == 0) ? 2 * packet_count : packet_count;
      if (packet_length > 24 || packet_start + packet_count > size) begin
        reject();
        return;
      end
      packet_open = 1;
      payload.delete();
    endfunction

    function bit permutation(logic [7:0] map);
      bit [3:0] seen;
      seen = '0;
      for (int lane = 0; lane < 4; lane++) seen[map[2*lane +: 2]] = 1'b1;
      return seen == 4'hf;
    endfunction

    function void apply_packet();
      logic [9:0] address;
      case (packet_target)
        0: for (int k = 0; k < packet_count; k++) begin
          address = 10'(packet_start + k);
          wedge[packet_wedge].cfg_write(address, {payload[2*k+1], payload[2*k]});
          collect(packet_wedge);
        end
        1: for (int k = 0; k < packet_count; k++) begin
          address = 10'(512 + packet_start + k);
          wedge[packet_wedge].cfg_write(address, {48'b0, payload[k][15:0]});
          collect(packet_wedge);
        end
        2: for (int k = 0; k < packet_count; k++) sincos[packet_start + k] = payload[k];
        3: beam = payload[0];
        default: begin
          if (permutation(payload[0][7:0])) begin
            next_map = payload[0][7:0];
            map_pending = 1;
            if (between_events()) switch_map();
            forward_lanes();
          end else begin
            reject();
          end
        end
      endcase
    endfunction

    // BEST SELECTION, BEAM CORRECTION AND END WORDS

    function void collect(int w);
      expect_t item;
      track_expect_t track;
      while (wedge[w].expected.size() > 0) begin
        item = wedge[w].expected.pop_front();
        case (item.data[89:88])
          FIT_FIT: begin
            fits_in_event[w]++;
            if (!have_best[w] || better_fit(item.data, best[w])) best[w] = item.data;
            have_best[w] = 1;
            if (item.last) begin
              track.is_end = 0;
              track.word = track_word(2'(w), best[w], item.data, sincos[best[w][63:56]], beam);
              track.seed_time = road_time[w].size() > 0 ? road_time[w].pop_front() : 0;
              expected[w].push_back(track);
              have_best[w] = 0;
            end
          end
          FIT_EMPTY: begin
            have_best[w] = 0;
            if (road_time[w].size() > 0) void'(road_time[w].pop_front());
          end
          FIT_END: begin
            end_items[w].push_back(item);
            event_fits[w].push_back(fits_in_event[w]);
            fits_in_event[w] = 0;
            track.is_end = 1;
            track.word = '0;
            track.seed_time = 0;
            expected[w].push_back(track);
            merge_ends();
          end
          default: ;
        endcase
      end
    endfunction

    function void merge_ends();
      logic [89:0] words [4];
      end_expect_t item;
      while (end_items[0].size() > 0 && end_items[1].size() > 0 && end_items[2].size() > 0
             && end_items[3].size() > 0) begin
        for (int w = 0; w < 4; w++) begin
          item.ends[w] = end_items[w].pop_front();
          words[w] = item.ends[w].data;
        end
        item.word = end_track_word(words, rejected.exists(end_count));
        expected_end.push_back(item);
        end_count++;
      end
    endfunction

    // Fits of the chip's end word with the given index, over all wedges.
    function longint fits_of_event(int index);
      longint total;
      total = 0;
      for (int w = 0; w < 4; w++) if (index < event_fits[w].size()) total += event_fits[w][index];
      return total;
    endfunction

    function int outstanding();
      int count;
      count = expected_end.size() + stream.size() + roads_in_flight();
      for (int w = 0; w < 4; w++) count += expected[w].size() + held[w].size() + wedge[w].waiting();
      return count;
    endfunction

  endclass

endpackage
