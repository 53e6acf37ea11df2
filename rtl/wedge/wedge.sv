// One wedge of the track processor, from strip and seed words to fits.
module wedge
  import svt_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] strip_data,
  input  logic        strip_valid,
  output logic        strip_ready,
  input  logic [47:0] seed_data,
  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  output logic [89:0] fit_data,
  output logic        fit_last,
  output logic        fit_valid,
  input  logic        fit_ready,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  // CLUSTER UNIT TO HIT STORE
  logic        empty_valid;
  logic        empty_buffer;
  logic        allocate;
  logic        next_valid;
  logic [2:0]  next_layer;
  logic [4:0]  next_superstrip;
  logic        next_buffer;
  logic        write_valid;
  logic [2:0]  write_layer;
  logic [4:0]  write_superstrip;
  logic [15:0] write_hit;
  logic        write_buffer;
  logic [1:0]  store_command;
  logic [7:0]  command_event;
  logic        flush;
  logic        flush_joined;
  logic        cluster_dropped;

  cluster_unit u_cluster (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .strip_data       (strip_data),
    .strip_valid      (strip_valid),
    .strip_ready      (strip_ready),
    .empty_valid      (empty_valid),
    .empty_buffer     (empty_buffer),
    .allocate         (allocate),
    .next_valid       (next_valid),
    .next_layer       (next_layer),
    .next_superstrip  (next_superstrip),
    .next_buffer      (next_buffer),
    .write_valid      (write_valid),
    .write_layer      (write_layer),
    .write_superstrip (write_superstrip),
    .write_hit        (write_hit),
    .write_buffer     (write_buffer),
    .command          (store_command),
    .command_event    (command_event),
    .flush            (flush),
    .flush_joined     (flush_joined),
    .event_dropped    (cluster_dropped)
  );

  // HIT STORE
  logic                    stored_valid;
  logic                    stored_buffer;
  logic [7:0]              stored_event;
  logic [3:0]              stored_hits_dropped;
  logic                    reset_counted;
  logic [1:0]              flush_dropped;
  logic                    take;
  logic                    discard;
  logic                    release_valid;
  logic                    release_buffer;
  logic                    lookup_buffer;
  logic [LAYERS-1:0][4:0]  lookup_superstrip;
  logic [LAYERS-1:0][3:0]  lookup_count;
  logic [LAYERS-1:0]       combiner_read;
  logic [LAYERS-1:0][8:0]  combiner_address;
  logic [LAYERS-1:0]       reader_read;
  logic [LAYERS-1:0][8:0]  reader_address;
  logic                    reader_grant;
  logic [LAYERS-1:0][15:0] hit;

  hit_store u_hit_store (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .empty_valid         (empty_valid),
    .empty_buffer        (empty_buffer),
    .allocate            (allocate),
    .next_valid          (next_valid),
    .next_layer          (next_layer),
    .next_superstrip     (next_superstrip),
    .next_buffer         (next_buffer),
    .write_valid         (write_valid),
    .write_layer         (write_layer),
    .write_superstrip    (write_superstrip),
    .write_hit           (write_hit),
    .write_buffer        (write_buffer),
    .command             (store_command),
    .command_event       (command_event),
    .flush               (flush),
    .flush_joined        (flush_joined),
    .reset_counted       (reset_counted),
    .flush_dropped       (flush_dropped),
    .stored_valid        (stored_valid),
    .stored_buffer       (stored_buffer),
    .stored_event        (stored_event),
    .stored_hits_dropped (stored_hits_dropped),
    .take                (take),
    .discard             (discard),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .lookup_buffer       (lookup_buffer),
    .lookup_superstrip   (lookup_superstrip),
    .lookup_count        (lookup_count),
    .combiner_read       (combiner_read),
    .combiner_address    (combiner_address),
    .reader_read         (reader_read),
    .reader_address      (reader_address),
    .reader_grant        (reader_grant),
    .hit                 (hit)
  );

  // SEED QUEUE
  logic        queue_valid;
  logic [1:0]  queue_kind;
  logic [37:0] queue_word;
  logic        queue_pop;

  seed_queue u_seed_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .seed_data  (seed_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .head_valid (queue_valid),
    .head_kind  (queue_kind),
    .head_word  (queue_word),
    .pop        (queue_pop)
  );

  // ROAD READER
  logic                    param_write;
  logic [3:0]              param_index;
  logic [15:0]             param_data;
  logic                    bank_request;
  logic [5:0]              bank_sector;
  logic                    bank_grant;
  logic                    granted_bank;
  logic                    reader_dropped;
  logic                    head_valid;
  logic [1:0]              head_kind;
  logic [LAYERS-1:0][7:0]  head_masks;
  logic [LAYERS-1:0][13:0] head_centres;
  logic [15:0]             head_curvature;
  logic [15:0]             head_azimuth;
  logic [5:0]              head_road;
  logic                    head_bank;
  logic                    head_buffer;
  logic [7:0]              head_event;
  logic                    head_aborted;
  logic                    head_unpaired;
  logic [3:0]              head_hits_dropped;
  logic                    head_release;
  logic                    head_pop;

  road_reader u_road_reader (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_kind          (queue_kind),
    .queue_word          (queue_word),
    .queue_pop           (queue_pop),
    .param_write         (param_write),
    .param_index         (param_index),
    .param_data          (param_data),
    .stored_valid        (stored_valid),
    .stored_buffer       (stored_buffer),
    .stored_event        (stored_event),
    .stored_hits_dropped (stored_hits_dropped),
    .strip_reset         (reset_counted),
    .take                (take),
    .discard             (discard),
    .lookup_buffer       (lookup_buffer),
    .lookup_superstrip   (lookup_superstrip),
    .lookup_count        (lookup_count),
    .read_enable         (reader_read),
    .read_address        (reader_address),
    .read_grant          (reader_grant),
    .hit                 (hit),
    .bank_request        (bank_request),
    .bank_sector         (bank_sector),
    .bank_grant          (bank_grant),
    .granted_bank        (granted_bank),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_masks          (head_masks),
    .head_centres        (head_centres),
    .head_curvature      (head_curvature),
    .head_azimuth        (head_azimuth),
    .head_road           (head_road),
    .head_bank           (head_bank),
    .head_buffer         (head_buffer),
    .head_event          (head_event),
    .head_aborted        (head_aborted),
    .head_unpaired       (head_unpaired),
    .head_hits_dropped   (head_hits_dropped),
    .head_release        (head_release),
    .pop                 (head_pop)
  );

  assign reader_dropped = discard;

  // COMBINER
  logic [1:0]               bank_ready;
  logic                     bank_release;
  logic                     release_bank;
  logic [FIT_LANES-1:0]     lane_start;
  logic                     start_bank;
  logic [8:0]               start_tag;
  logic [6:0][15:0]         lane_inputs;
  logic [FIT_LANES-1:0]     lane_done;
  logic [2:0]               occupancy;
  logic                     token_valid;
  logic                     token_end;

  combiner u_combiner (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_masks     (head_masks),
    .head_centres   (head_centres),
    .head_curvature (head_curvature),
    .head_azimuth   (head_azimuth),
    .head_road      (head_road),
    .head_bank      (head_bank),
    .head_buffer    (head_buffer),
    .head_release   (head_release),
    .pop            (head_pop),
    .read_enable    (combiner_read),
    .read_address   (combiner_address),
    .hit            (hit),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .bank_ready     (bank_ready),
    .bank_release   (bank_release),
    .release_bank   (release_bank),
    .lane_start     (lane_start),
    .start_bank     (start_bank),
    .start_tag      (start_tag),
    .lane_inputs    (lane_inputs),
    .lane_done      (lane_done),
    .occupancy      (occupancy),
    .token_valid    (token_valid),
    .token_end      (token_end)
  );

  // CONSTANT LOADER AND MEMORY
  logic                               memory_select;
  logic                               memory_write;
  logic [8:0]                         memory_address;
  logic [63:0]                        memory_write_data;
  logic [63:0]                        memory_read_data;
  logic [1:0][CONST_WORDS-1:0][63:0]  bank;

  const_loader u_const_loader (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .param_write       (param_write),
    .param_index       (param_index),
    .param_data        (param_data),
    .memory_select     (memory_select),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .request           (bank_request),
    .sector            (bank_sector),
    .grant             (bank_grant),
    .granted_bank      (granted_bank),
    .release_valid     (bank_release),
    .release_bank      (release_bank),
    .bank_ready        (bank_ready),
    .bank              (bank)
  );

  sram_const u_sram_const (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // FIT LANES
  logic [FIT_LANES-1:0][8:0]  lane_tag;
  logic [FIT_LANES-1:0][15:0] lane_impact;
  logic [FIT_LANES-1:0][15:0] lane_azimuth;
  logic [FIT_LANES-1:0][15:0] lane_curvature;
  logic [FIT_LANES-1:0]       residual_valid;
  logic [FIT_LANES-1:0]       residual_first;
  logic [FIT_LANES-1:0]       residual_last;
  logic [FIT_LANES-1:0][15:0] residual;

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_fit_lane
    fit_lane u_fit_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (lane_start[lane]),
      .start_bank     (start_bank),
      .start_tag      (start_tag),
      .inputs         (lane_inputs),
      .bank           (bank),
      .done           (lane_done[lane]),
      .tag            (lane_tag[lane]),
      .impact         (lane_impact[lane]),
      .azimuth        (lane_azimuth[lane]),
      .curvature      (lane_curvature[lane]),
      .residual_valid (residual_valid[lane]),
      .residual_first (residual_first[lane]),
      .residual_last  (residual_last[lane]),
      .residual       (residual[lane])
    );
  end

  // FIT MERGE
  fit_merge u_fit_merge (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_done          (lane_done),
    .lane_tag           (lane_tag),
    .lane_impact        (lane_impact),
    .lane_azimuth       (lane_azimuth),
    .lane_curvature     (lane_curvature),
    .residual_valid     (residual_valid),
    .residual_first     (residual_first),
    .residual_last      (residual_last),
    .residual           (residual),
    .token_valid        (token_valid),
    .token_end          (token_end),
    .token_road         (head_road),
    .token_event        (head_event),
    .token_aborted      (head_aborted),
    .token_unpaired     (head_unpaired),
    .token_hits_dropped (head_hits_dropped),
    .cluster_dropped    (cluster_dropped),
    .reader_dropped     (reader_dropped),
    .flush_dropped      (flush_dropped),
    .occupancy          (occupancy),
    .fit_data           (fit_data),
    .fit_last           (fit_last),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready)
  );

endmodule
