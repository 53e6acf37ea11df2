// Spitfire-SVT top: link crossings, stream routing, configuration, result collection and the track output.
module spitfire (
  // STRIP LANES
  input  logic [31:0] strip0_data,
  input  logic        strip0_valid,
  output logic        strip0_ready,
  input  logic [31:0] strip1_data,
  input  logic        strip1_valid,
  output logic        strip1_ready,
  input  logic [31:0] strip2_data,
  input  logic        strip2_valid,
  output logic        strip2_ready,
  input  logic [31:0] strip3_data,
  input  logic        strip3_valid,
  output logic        strip3_ready,

  // SEEDS AND CONFIGURATION
  input  logic [47:0] seed_data,
  input  logic        seed_valid,
  output logic        seed_ready,

  // TRACKS
  output logic [63:0] track_data,
  output logic        track_valid,
  input  logic        track_ready,

  // CLOCKS, RESETS AND TEST
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  logic             core_reset_n;
  logic             link_reset_n;
  logic             link_reset_in_core_n;
  logic             core_reset_in_link_n;
  logic             link_up_in_core;
  logic             link_abort;
  logic [3:0]       abort_join;

  logic [3:0]       lane_valid;
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_ready;
  logic             head_valid;
  logic [47:0]      head_data;
  logic             head_ready;
  logic             head_take;

  logic [3:0]       strip_valid;
  logic [3:0][31:0] strip_data;
  logic [3:0]       strip_ready;
  logic [3:0]       seed_out_valid;
  logic [3:0][47:0] seed_out_data;
  logic [3:0]       seed_out_ready;
  logic [3:0]       cfg_valid;
  logic [9:0]       cfg_addr;
  logic [63:0]      cfg_data;
  logic [3:0]       cfg_ready;
  logic [3:0]       fit_valid;
  logic [3:0]       fit_last;
  logic [3:0][89:0] fit_data;
  logic [3:0]       fit_ready;

  logic             cfg_busy;
  logic             seeds_idle;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_data;
  logic [31:0]      beam_position;
  logic             map_write;
  logic [7:0]       map_value;
  logic             cfg_reject;

  logic [3:0]       best_valid;
  logic [3:0]       best_end;
  logic [3:0][59:0] best_fields;
  logic [3:0]       best_take;
  logic [3:0]       road_empty;
  logic             arb_valid;
  logic [62:0]      arb_word;
  logic             arb_ready;
  logic             corrected_valid;
  logic [62:0]      corrected_word;
  logic             track_full;
  logic             track_done;
  logic [1:0]       track_done_wedge;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  reset_sync u_link_reset_in_core (
    .clk       (core_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_in_core_n)
  );

  reset_sync u_core_reset_in_link (
    .clk       (link_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_in_link_n)
  );

  // LINK RESET IN THE CORE
  // A link reset ends every open event, so its first cycle sends one abort word into each wedge's streams.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      link_up_in_core <= 1'b0;
    end else begin
      link_up_in_core <= link_reset_in_core_n;
    end
  end

  assign link_abort = link_up_in_core && !link_reset_in_core_n;

  // LINK RECEIVERS
  link_rx #(.WIDTH(32)) u_link_rx_strip0 (
    .scan_en              (scan_en),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .pin_data             (strip0_data),
    .pin_valid            (strip0_valid),
    .pin_ready            (strip0_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .out_valid            (lane_valid[0]),
    .out_data             (lane_data[0]),
    .out_ready            (lane_ready[0])
  );

  link_rx #(.WIDTH(32)) u_link_rx_strip1 (
    .scan_en              (scan_en),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .pin_data             (strip1_data),
    .pin_valid            (strip1_valid),
    .pin_ready            (strip1_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .out_valid            (lane_valid[1]),
    .out_data             (lane_data[1]),
    .out_ready            (lane_ready[1])
  );

  link_rx #(.WIDTH(32)) u_link_rx_strip2 (
    .scan_en              (scan_en),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .pin_data             (strip2_data),
    .pin_valid            (strip2_valid),
    .pin_ready            (strip2_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .out_valid            (lane_valid[2]),
    .out_data             (lane_data[2]),
    .out_ready            (lane_ready[2])
  );

  link_rx #(.WIDTH(32)) u_link_rx_strip3 (
    .scan_en              (scan_en),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .pin_data             (strip3_data),
    .pin_valid            (strip3_valid),
    .pin_ready            (strip3_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .out_valid            (lane_valid[3]),
    .out_data             (lane_data[3]),
    .out_ready            (lane_ready[3])
  );

  link_rx #(.WIDTH(48)) u_link_rx_seed (
    .scan_en              (scan_en),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .pin_data             (seed_data),
    .pin_valid            (seed_valid),
    .pin_ready            (seed_ready),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .out_valid            (head_valid),
    .out_data             (head_data),
    .out_ready            (head_ready)
  );

  // STREAM ROUTING
  strip_route u_strip_route (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .link_abort           (link_abort),
    .abort_join           (abort_join),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .lane_ready           (lane_ready),
    .map_write            (map_write),
    .map_value            (map_value),
    .wedge_valid          (strip_valid),
    .wedge_data           (strip_data),
    .wedge_ready          (strip_ready)
  );

  seed_split u_seed_split (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .link_abort           (link_abort),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_ready           (head_ready),
    .head_take            (head_take),
    .cfg_busy             (cfg_busy),
    .seeds_idle           (seeds_idle),
    .road_empty           (road_empty),
    .track_done           (track_done),
    .track_done_wedge     (track_done_wedge),
    .wedge_valid          (seed_out_valid),
    .wedge_data           (seed_out_data),
    .wedge_ready          (seed_out_ready),
    .abort_join           (abort_join)
  );

  // CONFIGURATION
  cfg_decode u_cfg_decode (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .scan_en              (scan_en),
    .stream_take          (head_take),
    .stream_word          (head_data),
    .seeds_idle           (seeds_idle),
    .busy                 (cfg_busy),
    .wedge_valid          (cfg_valid),
    .wedge_addr           (cfg_addr),
    .wedge_data           (cfg_data),
    .wedge_ready          (cfg_ready),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_data           (table_data),
    .beam_position        (beam_position),
    .map_write            (map_write),
    .map_value            (map_value),
    .reject               (cfg_reject)
  );

  // PARTITIONS
  wedge u_wedge0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .strip_data  (strip_data[0]),
    .strip_valid (strip_valid[0]),
    .strip_ready (strip_ready[0]),
    .seed_data   (seed_out_data[0]),
    .seed_valid  (seed_out_valid[0]),
    .seed_ready  (seed_out_ready[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .fit_data    (fit_data[0]),
    .fit_last    (fit_last[0]),
    .fit_valid   (fit_valid[0]),
    .fit_ready   (fit_ready[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  wedge u_wedge1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .strip_data  (strip_data[1]),
    .strip_valid (strip_valid[1]),
    .strip_ready (strip_ready[1]),
    .seed_data   (seed_out_data[1]),
    .seed_valid  (seed_out_valid[1]),
    .seed_ready  (seed_out_ready[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .fit_data    (fit_data[1]),
    .fit_last    (fit_last[1]),
    .fit_valid   (fit_valid[1]),
    .fit_ready   (fit_ready[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  wedge u_wedge2 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .strip_data  (strip_data[2]),
    .strip_valid (strip_valid[2]),
    .strip_ready (strip_ready[2]),
    .seed_data   (seed_out_data[2]),
    .seed_valid  (seed_out_valid[2]),
    .seed_ready  (seed_out_ready[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .fit_data    (fit_data[2]),
    .fit_last    (fit_last[2]),
    .fit_valid   (fit_valid[2]),
    .fit_ready   (fit_ready[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  wedge u_wedge3 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .strip_data  (strip_data[3]),
    .strip_valid (strip_valid[3]),
    .strip_ready (strip_ready[3]),
    .seed_data   (seed_out_data[3]),
    .seed_valid  (seed_out_valid[3]),
    .seed_ready  (seed_out_ready[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .fit_data    (fit_data[3]),
    .fit_last    (fit_last[3]),
    .fit_valid   (fit_valid[3]),
    .fit_ready   (fit_ready[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Top chains are stitched in layout.
  assign scan_out[19:16] = 4'd0;

  // RESULT COLLECTION
  // Each selector runs on a gated clock that is enabled when it takes a fit, hands a word to the arbiter or clears
  // its road-end pulse, since its registers hold in every other cycle. The gate stays open during reset. A reset
  // that is low from the first cycle has no falling edge, so the registers behind the gate take it on a clock edge.
  logic [3:0] select_enable;
  logic [3:0] select_clk;

  for (genvar w = 0; w < 4; w++) begin : g_select
    assign select_enable[w] = (fit_valid[w] && fit_ready[w]) || best_take[w] || road_empty[w] || !core_reset_n;

    clock_gate u_select_gate (
      .clk       (core_clk),
      .enable    (select_enable[w]),
      .scan_en   (scan_en),
      .gated_clk (select_clk[w])
    );
  end

  best_select u_best_select0 (
    .clk        (select_clk[0]),
    .rst_n      (core_reset_n),
    .fit_valid  (fit_valid[0]),
    .fit_last   (fit_last[0]),
    .fit_data   (fit_data[0]),
    .fit_ready  (fit_ready[0]),
    .out_valid  (best_valid[0]),
    .out_end    (best_end[0]),
    .out_fields (best_fields[0]),
    .out_take   (best_take[0]),
    .road_empty (road_empty[0])
  );

  best_select u_best_select1 (
    .clk        (select_clk[1]),
    .rst_n      (core_reset_n),
    .fit_valid  (fit_valid[1]),
    .fit_last   (fit_last[1]),
    .fit_data   (fit_data[1]),
    .fit_ready  (fit_ready[1]),
    .out_valid  (best_valid[1]),
    .out_end    (best_end[1]),
    .out_fields (best_fields[1]),
    .out_take   (best_take[1]),
    .road_empty (road_empty[1])
  );

  best_select u_best_select2 (
    .clk        (select_clk[2]),
    .rst_n      (core_reset_n),
    .fit_valid  (fit_valid[2]),
    .fit_last   (fit_last[2]),
    .fit_data   (fit_data[2]),
    .fit_ready  (fit_ready[2]),
    .out_valid  (best_valid[2]),
    .out_end    (best_end[2]),
    .out_fields (best_fields[2]),
    .out_take   (best_take[2]),
    .road_empty (road_empty[2])
  );

  best_select u_best_select3 (
    .clk        (select_clk[3]),
    .rst_n      (core_reset_n),
    .fit_valid  (fit_valid[3]),
    .fit_last   (fit_last[3]),
    .fit_data   (fit_data[3]),
    .fit_ready  (fit_ready[3]),
    .out_valid  (best_valid[3]),
    .out_end    (best_end[3]),
    .out_fields (best_fields[3]),
    .out_take   (best_take[3]),
    .road_empty (road_empty[3])
  );

  track_arb u_track_arb (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (best_valid),
    .in_end    (best_end),
    .in_fields (best_fields),
    .in_take   (best_take),
    .reject    (cfg_reject),
    .out_valid (arb_valid),
    .out_word  (arb_word),
    .out_ready (arb_ready)
  );

  beam_correct u_beam_correct (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (arb_valid),
    .in_word          (arb_word),
    .in_ready         (arb_ready),
    .beam_position    (beam_position),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_data       (table_data),
    .out_valid        (corrected_valid),
    .out_word         (corrected_word),
    .out_full         (track_full),
    .track_done       (track_done),
    .track_done_wedge (track_done_wedge)
  );

  // TRACK OUTPUT
  track_fifo u_track_fifo (
    .scan_en              (scan_en),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .link_reset_in_core_n (link_reset_in_core_n),
    .write_valid          (corrected_valid),
    .write_data           (corrected_word),
    .full                 (track_full),
    .link_clk             (link_clk),
    .link_rst_n           (link_reset_n),
    .core_reset_in_link_n (core_reset_in_link_n),
    .track_valid          (track_valid),
    .track_data           (track_data),
    .track_ready          (track_ready)
  );

endmodule
