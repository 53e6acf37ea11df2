// Road reader: event pairing, superstrip and window per layer, slot reads and window masks.
module road_reader
  import svt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    queue_valid,
  input  logic [1:0]              queue_kind,
  input  logic [37:0]             queue_word,
  output logic                    queue_pop,
  input  logic                    param_write,
  input  logic [3:0]              param_index,
  input  logic [15:0]             param_data,
  input  logic                    stored_valid,
  input  logic                    stored_buffer,
  input  logic [7:0]              stored_event,
  input  logic [3:0]              stored_hits_dropped,
  input  logic                    strip_reset,
  output logic                    take,
  output logic                    discard,
  output logic                    lookup_buffer,
  output logic [LAYERS-1:0][4:0]  lookup_superstrip,
  input  logic [LAYERS-1:0][3:0]  lookup_count,
  output logic [LAYERS-1:0]       read_enable,
  output logic [LAYERS-1:0][8:0]  read_address,
  input  logic                    read_grant,
  input  logic [LAYERS-1:0][15:0] hit,
  output logic                    bank_request,
  output logic [5:0]              bank_sector,
  input  logic                    bank_grant,
  input  logic                    granted_bank,
  output logic                    head_valid,
  output logic [1:0]              head_kind,
  output logic [LAYERS-1:0][7:0]  head_masks,
  output logic [LAYERS-1:0][13:0] head_centres,
  output logic [15:0]             head_curvature,
  output logic [15:0]             head_azimuth,
  output logic [5:0]              head_road,
  output logic                    head_bank,
  output logic                    head_buffer,
  output logic [7:0]              head_event,
  output logic                    head_aborted,
  output logic                    head_unpaired,
  output logic [3:0]              head_hits_dropped,
  output logic                    head_release,
  input  logic                    pop
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  // ROAD PARAMETERS
  logic [15:0] parameter_word [ROAD_PARAMS];
  logic [15:0] intercept [LAYERS];
  logic [15:0] slope [LAYERS];
  logic [15:0] half_width [LAYERS];

  for (genvar index = 0; index < ROAD_PARAMS; index++) begin : g_parameter
    logic parameter_clk;

    // The gate stays open during reset. A reset that is low from the first cycle
    // has no falling edge, so the registers behind the gate take it on a clock edge.
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((param_write && param_index == 4'(index)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (parameter_clk)
    );

    logic [15:0] value;

    always_ff @(posedge parameter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= param_data;
      end
    end

    assign parameter_word[index] = value;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer_parameter
    assign intercept[l] = parameter_word[3 * l];
    assign slope[l] = parameter_word[3 * l + 1];
    assign half_width[l] = parameter_word[3 * l + 2];
  end

  // ROAD BUFFER
  logic [1:0]                    entry_state [2];
  logic [1:0]                    entry_kind [2];
  logic [LAYERS-1:0][7:0]        entry_masks [2];
  logic [LAYERS-1:0][13:0]       entry_centres [2];
  logic [15:0]                   entry_curvature [2];
  logic [15:0]                   entry_azimuth [2];
  logic [5:0]                    entry_road [2];
  logic [5:0]                    entry_sector [2];
  logic                          entry_granted [2];
  logic                          entry_bank [2];
  logic                          entry_buffer [2];
  logic [7:0]                    entry_event [2];
  logic                          entry_aborted [2];
  logic                          entry_unpaired [2];
  logic [3:0]                    entry_hits_dropped [2];
  logic                          entry_release [2];
  logic                          write_pointer;
  logic                          read_pointer;

  // A road leaves the buffer only with its constant bank granted.
  assign head_valid = (entry_state[read_pointer] == READY) & ((entry_kind[read_pointer] != ENTRY_ROAD) | entry_granted[read_pointer]);
  assign head_kind = entry_kind[read_pointer];
  assign head_masks = entry_masks[read_pointer];
  assign head_centres = entry_centres[read_pointer];
  assign head_curvature = entry_curvature[read_pointer];
  assign head_azimuth = entry_azimuth[read_pointer];
  assign head_road = entry_road[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign head_buffer = entry_buffer[read_pointer];
  assign head_event = entry_event[read_pointer];
  assign head_aborted = entry_aborted[read_pointer];
  assign head_unpaired = entry_unpaired[read_pointer];
  assign head_hits_dropped = entry_hits_dropped[read_pointer];
  assign head_release = entry_release[read_pointer];

  // EVENT STATE
  logic       pairing;
  logic       event_open;
  logic       paired;
  logic [7:0] begin_event;
  logic [5:0] road_count;
  logic       event_buffer;
  logic [3:0] event_hits_dropped;

  // LINK RESET BALANCE
  // The reset reaches the strip side through the hit store's flush and the seed side through the flagged abort
  // word. While more flushes than seed aborts have been seen, the reader drains pre-reset seed words without
  // pairing. While more seed aborts have been seen, a begin word waits for the flush. Joined flushes are not
  // counted, since their reset shares an earlier seed abort.
  // The top adds a seed abort only once the wedge's previous one has left seed_split, so at most ten counted
  // flushes (the seed register, eight queue words and the waiting abort) lead, and a flush trails a seed abort
  // by at most one. Five bits hold -16 to 15.
  logic       seed_reset;
  logic       drain;
  logic [4:0] reset_balance;    // counted flushes less seed aborts, two's complement

  assign drain = ~reset_balance[4] & (reset_balance != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_balance <= '0;
    end else if (strip_reset && !seed_reset) begin
      reset_balance <= reset_balance + 5'd1;
    end else if (seed_reset && !strip_reset) begin
      reset_balance <= reset_balance - 5'd1;
    end
  end

  // WORD HANDLING
  logic       word_valid;
  logic       is_seed;
  logic       is_begin;
  logic       is_end;
  logic       is_abort;
  logic       entry_free;
  logic       road_take;
  logic       empty_token;
  logic       close_token;
  logic       reserve;
  logic       end_aborted;
  logic       start_pairing;
  logic       front_free;

  assign word_valid = queue_valid & ~pairing;
  assign is_seed = word_valid & (queue_kind == QUEUE_SEED);
  assign is_begin = word_valid & (queue_kind == QUEUE_BEGIN);
  assign is_end = word_valid & (queue_kind == QUEUE_END);
  assign is_abort = word_valid & (queue_kind == QUEUE_ABORT);
  // An entry that the combiner pops in this cycle counts as free, so that short roads keep the combiner busy.
  assign entry_free = (entry_state[write_pointer] == FREE) | (pop & (read_pointer == write_pointer));

  assign road_take = is_seed & event_open & paired & ~drain & entry_free & front_free;
  assign empty_token = is_seed & event_open & (~paired | drain) & entry_free;

  // A begin word inside an open event first closes that event as aborted, and is taken on the next cycle.
  assign close_token = (is_begin | is_end | is_abort) & event_open & entry_free;
  assign end_aborted = ~is_end | (queue_word[7:0] != begin_event) | drain;
  assign start_pairing = is_begin & ~event_open;
  assign reserve = road_take | empty_token | close_token;

  assign queue_pop = (is_seed & (~event_open | road_take | empty_token))
                   | start_pairing
                   | ((is_end | is_abort) & (~event_open | close_token));
  assign seed_reset = is_abort & queue_word[LINK_RESET_BIT] & (~event_open | close_token);

  // PAIRING
  logic [7:0] event_gap;
  logic       event_match;
  logic       strip_older;
  logic       pair_enable;
  logic       open_unpaired;

  assign event_gap = begin_event - stored_event;
  assign event_match = event_gap == 8'd0;
  assign strip_older = ~event_match & ~event_gap[7];
  assign pair_enable = pairing & (reset_balance == 5'd0);
  assign take = pair_enable & stored_valid & event_match;
  assign discard = pair_enable & stored_valid & strip_older;
  assign open_unpaired = (pair_enable & stored_valid & ~event_match & ~strip_older) | (pairing & drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing <= 1'b0;
      event_open <= 1'b0;
      paired <= 1'b0;
      begin_event <= '0;
      road_count <= '0;
      event_buffer <= 1'b0;
      event_hits_dropped <= '0;
    end else begin
      if (start_pairing) begin
        pairing <= 1'b1;
        begin_event <= queue_word[7:0];
        road_count <= '0;
      end
      if (take || open_unpaired) begin
        pairing <= 1'b0;
        event_open <= 1'b1;
        paired <= take;
        event_buffer <= stored_buffer;
        event_hits_dropped <= take ? stored_hits_dropped : 4'd0;
      end
      if (close_token) begin
        event_open <= 1'b0;
      end
      if (road_take || empty_token) begin
        road_count <= road_count + 6'd1;
      end
    end
  end

  // CONSTANT BANK REQUEST
  // Roads ask for their banks in buffer order, the older entry first, so that a road is taken from the queue
  // without waiting for a bank to free up.
  logic older_waiting;
  logic younger_waiting;
  logic bank_entry;

  assign older_waiting = (entry_state[read_pointer] != FREE) & (entry_kind[read_pointer] == ENTRY_ROAD) & ~entry_granted[read_pointer];
  assign younger_waiting = (entry_state[~read_pointer] != FREE) & (entry_kind[~read_pointer] == ENTRY_ROAD) & ~entry_granted[~read_pointer];
  assign bank_entry = older_waiting ? read_pointer : ~read_pointer;
  assign bank_request = older_waiting | younger_waiting;
  assign bank_sector = entry_sector[bank_entry];

  // SUPERSTRIP AND WINDOW
  // One multiplier serves the five layers in turn, so a seed takes five cycles here.
  logic        front_active;
  logic [2:0]  front_layer;
  logic        front_entry;
  logic [15:0] front_curvature;
  logic [13:0] front_azimuth;
  logic        product_valid;
  logic [2:0]  product_layer;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [15:0] slope_selected;
  logic [13:0] centre;
  logic        seed_clk;
  logic        product_clk;

  assign front_free = ~front_active & (~product_valid | (product_layer == 3'(LAYERS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_layer <= '0;
      product_valid <= 1'b0;
      product_layer <= '0;
    end else begin
      if (road_take) begin
        front_active <= 1'b1;
        front_layer <= '0;
      end else if (front_active) begin
        front_active <= front_layer != 3'(LAYERS - 1);
        front_layer <= front_layer + 3'd1;
      end
      product_valid <= front_active;
      product_layer <= front_layer;
    end
  end

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (road_take),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    front_entry <= write_pointer;
    front_curvature <= queue_word[31:16];
    front_azimuth <= queue_word[15:2];
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (front_active),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // The product is split on the curvature byte and summed with intercept and azimuth at 2^12, then shifted.
  assign slope_selected = slope[front_layer];

  always_ff @(posedge product_clk) begin
    product_low <= 24'($signed(slope_selected) * $signed({1'b0, front_curvature[7:0]}));
    product_high <= 24'($signed(slope_selected) * $signed(front_curvature[15:8]));
  end

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    logic signed [33:0] position_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [21:0] position;
    position_sum = (34'($signed(product_high)) <<< 8) + 34'($signed(product_low)) + (34'($signed(intercept[product_layer])) <<< 12) + {8'd0, front_azimuth, 12'd0};
    position = position_sum[33:12];
    if (position < 0) begin
      centre = 14'd0;
    end else if (position > 22'sd16383) begin
      centre = 14'd16383;
    end else begin
      centre = position[13:0];
    end
  end

  // READ SEQUENCER
  // Slot 0 of every layer is read in the cycle that the counts are looked up, before they are known. The compare
  // then drops layers whose count is zero.
  logic                   sequence_pointer;
  logic                   reading;
  logic [2:0]             slot;
  logic [LAYERS-1:0][3:0] count;
  logic [LAYERS-1:0]      slot_below;
  logic [LAYERS-1:0]      next_below;
  logic                   sequence_entry;
  logic [1:0]             sequence_state;
  logic                   sequence_start;
  logic                   sequence_wait;
  logic                   early_read;
  logic                   more;
  logic                   issue;
  logic                   finish;
  logic                   read_done [2];

  // An entry stays filling until its last compare, so the sequencer marks it done at its last read.
  assign sequence_entry = sequence_pointer;
  assign sequence_state = entry_state[sequence_entry];
  assign sequence_start = ~reading & (sequence_state == FILLING) & ~read_done[sequence_entry];
  assign sequence_wait = (sequence_state == FREE) | (sequence_state == RESERVED);
  assign lookup_buffer = entry_buffer[sequence_entry];

  // Each count is compared with the slot on its own, which avoids a chain that finds the largest count.
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      lookup_superstrip[l] = entry_centres[sequence_entry][l][13:9];
      slot_below[l] = {1'b0, slot} < count[l];
      next_below[l] = {1'b0, slot} + 4'd1 < count[l];
    end
  end

  assign early_read = sequence_start & read_grant;
  assign more = |slot_below;
  assign issue = reading & more & read_grant;
  assign finish = reading & (~more | (issue & ~(|next_below)));

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      read_enable[l] = early_read | (issue & slot_below[l]);
      read_address[l] = {entry_buffer[sequence_entry], entry_centres[sequence_entry][l][13:9], slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_pointer <= 1'b0;
      reading <= 1'b0;
      slot <= '0;
    end else if (reading) begin
      if (finish) begin
        reading <= 1'b0;
        sequence_pointer <= ~sequence_pointer;
        slot <= '0;
      end else if (issue) begin
        slot <= slot + 3'd1;
      end
    end else if (sequence_start) begin
      reading <= 1'b1;
      slot <= {2'd0, early_read};
    end else if (!sequence_wait) begin
      sequence_pointer <= ~sequence_pointer;
    end
  end

  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (sequence_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= lookup_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done[0] <= 1'b0;
      read_done[1] <= 1'b0;
    end else begin
      if (reserve) begin
        read_done[write_pointer] <= 1'b0;
      end
      if (finish) begin
        read_done[sequence_entry] <= 1'b1;
      end
    end
  end

  // WINDOW COMPARE
  // The last read of an entry, or a cycle with none when nothing is left to read, carries the flag that marks the
  // entry ready once its compare is done. Layers are qualified by their counts in the cycle after the read.
  logic                    r1_valid;
  logic                    r1_entry;
  logic [2:0]              r1_slot;
  logic [LAYERS-1:0]       r1_layers;
  logic                    r1_last;
  logic                    r2_valid;
  logic                    r2_entry;
  logic [2:0]              r2_slot;
  logic [LAYERS-1:0]       r2_layers;
  logic                    r2_last;
  logic [LAYERS-1:0]       in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r1_entry <= 1'b0;
      r1_slot <= '0;
      r1_layers <= '0;
      r1_last <= 1'b0;
      r2_entry <= 1'b0;
      r2_slot <= '0;
      r2_layers <= '0;
      r2_last <= 1'b0;
    end else begin
      r1_valid <= early_read | issue | finish;
      r1_entry <= sequence_entry;
      r1_slot <= slot;
      r1_layers <= read_enable;
      r1_last <= finish;
      r2_valid <= r1_valid;
      r2_entry <= r1_entry;
      r2_slot <= r1_slot;
      for (int l = 0; l < LAYERS; l++) begin
        r2_layers[l] <= r1_layers[l] & ({1'b0, r1_slot} < count[l]);
      end
      r2_last <= r1_last;
    end
  end

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      logic [17:0] upper;
      logic [17:0] lower;
      upper = {4'd0, entry_centres[r2_entry][l]} + {2'd0, half_width[l]};
      lower = {2'd0, hit[l]} + {2'd0, half_width[l]};
      in_window[l] = ({2'd0, hit[l]} <= upper) & ({4'd0, entry_centres[r2_entry][l]} <= lower);
    end
  end

  // ENTRY UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        entry_state[e] <= FREE;
        entry_granted[e] <= 1'b0;
        entry_bank[e] <= 1'b0;
      end
    end else begin
      if (reserve) begin
        entry_granted[write_pointer] <= 1'b0;
      end
      if (bank_request && bank_grant) begin
        entry_granted[bank_entry] <= 1'b1;
        entry_bank[bank_entry] <= granted_bank;
      end
      if (pop) begin
        entry_state[read_pointer] <= FREE;
        read_pointer <= ~read_pointer;
      end
      if (reserve) begin
        entry_state[write_pointer] <= road_take ? RESERVED : READY;
        write_pointer <= ~write_pointer;
      end
      if (product_valid && product_layer == 3'(LAYERS - 1)) begin
        entry_state[front_entry] <= FILLING;
      end
      if (r2_valid && r2_last) begin
        entry_state[r2_entry] <= READY;
      end
    end
  end

  // Seed fields and centres are written through clock gates of their own, which take the place of hold
  // multiplexers on every entry bit.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic seed_field_clk;

    clock_gate u_seed_field_gate (
      .clk       (clk),
      .enable    (reserve && write_pointer == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (seed_field_clk)
    );

    logic [1:0]  kind;
    logic [15:0] curvature;
    logic [15:0] azimuth;
    logic [5:0]  road;
    logic [5:0]  sector;
    logic        buffer;
    logic [7:0]  event_number;
    logic        aborted;
    logic        unpaired;
    logic [3:0]  hits_dropped;
    logic        release_buffer;

    always_ff @(posedge seed_field_clk) begin
      kind <= road_take ? ENTRY_ROAD : (empty_token ? ENTRY_EMPTY : ENTRY_END);
      curvature <= queue_word[31:16];
      azimuth <= queue_word[15:0];
      road <= road_count;
      sector <= queue_word[37:32];
      buffer <= event_buffer;
      event_number <= begin_event;
      aborted <= end_aborted;
      unpaired <= ~paired;
      hits_dropped <= event_hits_dropped;
      release_buffer <= paired;
    end

    assign entry_kind[e] = kind;
    assign entry_curvature[e] = curvature;
    assign entry_azimuth[e] = azimuth;
    assign entry_road[e] = road;
    assign entry_sector[e] = sector;
    assign entry_buffer[e] = buffer;
    assign entry_event[e] = event_number;
    assign entry_aborted[e] = aborted;
    assign entry_unpaired[e] = unpaired;
    assign entry_hits_dropped[e] = hits_dropped;
    assign entry_release[e] = release_buffer;

    for (genvar l = 0; l < LAYERS; l++) begin : g_centre
      logic        centre_clk;
      logic [13:0] value;

      clock_gate u_centre_gate (
        .clk       (clk),
        .enable    (product_valid && front_entry == 1'(e) && product_layer == 3'(l)),
        .scan_en   (scan_en),
        .gated_clk (centre_clk)
      );

      always_ff @(posedge centre_clk) begin
        value <= centre;
      end

      assign entry_centres[e][l] = value;
    end
  end

  // WINDOW MASKS
  // An entry's masks are cleared when its road starts filling, not when the entry is reserved, so that the
  // clear and the compare writes both come from registers and the masks can sit behind a clock gate. Masks
  // are read only from a ready road entry, whose compare has written them since that clear. The clear also
  // acts during reset, which opens the gate.
  for (genvar e = 0; e < 2; e++) begin : g_masks
    logic                   clear;
    logic                   write;
    logic                   masks_clk;
    logic [LAYERS-1:0][7:0] value;

    assign clear = (product_valid && product_layer == 3'(LAYERS - 1) && front_entry == 1'(e)) || !rst_n;
    assign write = r2_valid && r2_entry == 1'(e);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (clear || write),
      .scan_en   (scan_en),
      .gated_clk (masks_clk)
    );

    always_ff @(posedge masks_clk) begin
      if (clear) begin
        value <= '0;
      end
      if (write) begin
        for (int l = 0; l < LAYERS; l++) begin
          if (r2_layers[l]) begin
            value[l][r2_slot] <= in_window[l];
          end
        end
      end
    end

    assign entry_masks[e] = value;
  end

endmodule
