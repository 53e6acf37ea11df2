// Five layer memories with their fill counters and the two event buffers.
module hit_store
  import svt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic                    empty_valid,
  output logic                    empty_buffer,
  input  logic                    allocate,
  input  logic                    next_valid,
  input  logic [2:0]              next_layer,
  input  logic [4:0]              next_superstrip,
  input  logic                    next_buffer,
  input  logic                    write_valid,
  input  logic [2:0]              write_layer,
  input  logic [4:0]              write_superstrip,
  input  logic [15:0]             write_hit,
  input  logic                    write_buffer,
  input  logic [1:0]              command,
  input  logic [7:0]              command_event,
  input  logic                    flush,
  input  logic                    flush_joined,
  output logic                    reset_counted,
  output logic [1:0]              flush_dropped,
  output logic                    stored_valid,
  output logic                    stored_buffer,
  output logic [7:0]              stored_event,
  output logic [3:0]              stored_hits_dropped,
  input  logic                    take,
  input  logic                    discard,
  input  logic                    release_valid,
  input  logic                    release_buffer,
  input  logic                    lookup_buffer,
  input  logic [LAYERS-1:0][4:0]  lookup_superstrip,
  output logic [LAYERS-1:0][3:0]  lookup_count,
  input  logic [LAYERS-1:0]       combiner_read,
  input  logic [LAYERS-1:0][8:0]  combiner_address,
  input  logic [LAYERS-1:0]       reader_read,
  input  logic [LAYERS-1:0][8:0]  reader_address,
  output logic                    reader_grant,
  output logic [LAYERS-1:0][15:0] hit
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] STORED = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // BUFFER STATE
  logic [1:0] state [HIT_BUFFERS];
  logic [7:0] buffer_event [HIT_BUFFERS];
  logic [3:0] hits_dropped [HIT_BUFFERS];
  logic       oldest;
  logic       commit_pending;
  logic       commit_buffer;
  logic       flush_pending;
  logic       joined_pending;
  logic [7:0] commit_event;
  logic       stored0;
  logic       stored1;

  assign stored0 = state[0] == STORED;
  assign stored1 = state[1] == STORED;
  assign stored_valid = stored0 | stored1;
  assign stored_buffer = (stored0 & stored1) ? oldest : stored1;
  assign stored_event = buffer_event[stored_buffer];
  assign stored_hits_dropped = hits_dropped[stored_buffer];

  assign empty_valid = (state[0] == EMPTY) | (state[1] == EMPTY);
  assign empty_buffer = state[0] != EMPTY;

  // A commit waits one cycle so that the event's last hit is in the memory before the road reader can see it.
  // A flush waits with it, so that an event committed just ahead of the flush is stored before it is freed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_buffer <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      commit_pending <= command == STORE_COMMIT;
      commit_buffer <= write_buffer;
      flush_pending <= flush;
    end
  end

  always_ff @(posedge clk) begin
    joined_pending <= flush_joined;
  end

  // FLUSH
  // Every stored event is freed except one that the road reader takes or discards in the same cycle. A
  // discarded event is counted by the road reader.
  assign reset_counted = flush_pending & ~joined_pending;
  assign flush_dropped = flush_pending ? {1'b0, stored0} + {1'b0, stored1} - {1'b0, take | discard} : 2'd0;

  // The event number is taken only with a commit, and is read only while the commit is pending.
  // The event gates stay open during reset, so that a reset low from the first cycle reaches the
  // registers behind them on a clock edge.
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk       (clk),
    .enable    ((command == STORE_COMMIT) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_event <= '0;
    end else begin
      commit_event <= command_event;
    end
  end

  for (genvar b = 0; b < HIT_BUFFERS; b++) begin : g_event
    logic       event_clk;
    logic [7:0] value;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    ((commit_pending && commit_buffer == 1'(b)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= commit_event;
      end
    end

    assign buffer_event[b] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < HIT_BUFFERS; b++) begin
        state[b] <= EMPTY;
      end
      oldest <= 1'b0;
    end else begin
      for (int b = 0; b < HIT_BUFFERS; b++) begin
        if (allocate && empty_buffer == 1'(b)) begin
          state[b] <= FILLING;
        end
        if (command == STORE_DROP && write_buffer == 1'(b)) begin
          state[b] <= EMPTY;
        end
        if (commit_pending && commit_buffer == 1'(b)) begin
          state[b] <= STORED;
        end
        if (flush_pending && state[b] == STORED) begin
          state[b] <= EMPTY;
        end
        if ((take || discard) && stored_buffer == 1'(b)) begin
          state[b] <= take ? READING : EMPTY;
        end
        if (release_valid && release_buffer == 1'(b)) begin
          state[b] <= EMPTY;
        end
      end
      if (commit_pending) begin
        oldest <= (state[~commit_buffer] == STORED) ? ~commit_buffer : commit_buffer;
      end
    end
  end

  // FILL COUNTERS
  // The count of a hit is read one cycle ahead, from the stage behind the write, with the write in that cycle forwarded.
  logic [3:0]  fill [HIT_BUFFERS][LAYERS][SUPERSTRIPS];
  logic [2:0]  layer_index;
  logic [2:0]  next_index;
  logic [3:0]  fill_read;
  logic [3:0]  fill_ahead;
  logic [3:0]  fill_now;
  logic        room;
  logic        store;
  logic        clear;
  logic        same_counter;

  // The cluster unit never sends layers 5 to 7.
  assign layer_index = (write_layer < 3'(LAYERS)) ? write_layer : 3'd0;
  assign next_index = (next_layer < 3'(LAYERS)) ? next_layer : 3'd0;
  assign room = ~fill_now[3];
  assign store = write_valid & room;
  assign clear = command == STORE_CLEAR;

  assign same_counter = (next_buffer == write_buffer) & (next_index == layer_index) & (next_superstrip == write_superstrip);

  always_comb begin
    if (clear && next_buffer == write_buffer) begin
      fill_ahead = '0;
    end else if (store && same_counter) begin
      fill_ahead = fill_now + 4'd1;
    end else begin
      fill_ahead = fill_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_now <= '0;
    end else begin
      fill_now <= fill_ahead;
    end
  end

  // Every counter has its own clock gate and all of them take the same data, so no counter holds its value
  // through a multiplexer. Counters are cleared by the begin word of each event, so they need no reset.
  // The shared data is held at zero outside stores and clears. Otherwise it follows the lookups through
  // fill_now, and every toggle reaches the inputs of all 1280 counter flops.
  logic [3:0]              fill_data;
  logic [HIT_BUFFERS-1:0]  buffer_clear;
  logic [HIT_BUFFERS-1:0][LAYERS-1:0] layer_store;
  logic [SUPERSTRIPS-1:0]  superstrip_select;

  assign fill_data = (store && !clear) ? fill_now + 4'd1 : 4'd0;

  always_comb begin
    for (int b = 0; b < HIT_BUFFERS; b++) begin
      buffer_clear[b] = clear & (write_buffer == 1'(b));
      for (int l = 0; l < LAYERS; l++) begin
        layer_store[b][l] = store & (write_buffer == 1'(b)) & (layer_index == 3'(l));
      end
    end
    for (int s = 0; s < SUPERSTRIPS; s++) begin
      superstrip_select[s] = write_superstrip == 5'(s);
    end
  end

  for (genvar b = 0; b < HIT_BUFFERS; b++) begin : g_buffer
    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      for (genvar s = 0; s < SUPERSTRIPS; s++) begin : g_counter
        logic       counter_clk;
        logic [3:0] value;

        clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (buffer_clear[b] | (layer_store[b][l] & superstrip_select[s])),
          .scan_en   (scan_en),
          .gated_clk (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
          value <= fill_data;
        end

        assign fill[b][l][s] = value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < HIT_BUFFERS; b++) begin
        hits_dropped[b] <= '0;
      end
    end else begin
      for (int b = 0; b < HIT_BUFFERS; b++) begin
        if (clear && write_buffer == 1'(b)) begin
          hits_dropped[b] <= '0;
        end else if (write_valid && !room && write_buffer == 1'(b) && hits_dropped[b] != 4'd15) begin
          hits_dropped[b] <= hits_dropped[b] + 4'd1;
        end
      end
    end
  end

  // COUNTER READS
  // One multiplexer per buffer and layer serves both readers. A hit on its way to the store is always for
  // the filling buffer and the road reader reads only a stored one, so the two never ask for the same buffer.
  logic [HIT_BUFFERS-1:0][LAYERS-1:0][3:0] fill_selected;

  always_comb begin
    for (int b = 0; b < HIT_BUFFERS; b++) begin
      for (int l = 0; l < LAYERS; l++) begin
        logic [4:0] superstrip;
        superstrip = (next_valid && next_buffer == 1'(b)) ? next_superstrip : lookup_superstrip[l];
        fill_selected[b][l] = fill[b][l][superstrip];
      end
    end
    for (int l = 0; l < LAYERS; l++) begin
      lookup_count[l] = fill_selected[lookup_buffer][l];
    end
  end

  assign fill_read = fill_selected[next_buffer][next_index];

  // PORT A WRITES
  logic [LAYERS-1:0] write_enable;
  logic [8:0]        write_address;
  logic [15:0]       write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int l = 0; l < LAYERS; l++) begin
        write_enable[l] <= store & (layer_index == 3'(l));
      end
    end
  end

  // Address and data are taken only for a store, since port A ignores them while its enable is low.
  logic write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {write_buffer, write_superstrip, fill_now[2:0]};
    write_data <= write_hit;
  end

  // PORT B READS
  logic                   combiner_active;
  logic [LAYERS-1:0]      read_enable;
  logic [LAYERS-1:0][8:0] read_address;

  assign combiner_active = |combiner_read;
  assign reader_grant = ~combiner_active;
  assign read_enable = combiner_active ? combiner_read : reader_read;
  assign read_address = combiner_active ? combiner_address : reader_address;

  // MEMORIES
  sram_hit u_sram_hit0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (hit[0])
  );

  sram_hit u_sram_hit1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (hit[1])
  );

  sram_hit u_sram_hit2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (hit[2])
  );

  sram_hit u_sram_hit3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (hit[3])
  );

  sram_hit u_sram_hit4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[4]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (hit[4])
  );

endmodule
