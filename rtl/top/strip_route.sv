// Strip lane router with a permutation lane map that switches at a common event boundary.
module strip_route (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset_in_core_n,
  input  logic             link_abort,    // first cycle of a link reset seen in the core
  input  logic [3:0]       abort_join,    // the wedge's seed abort of an earlier link reset is still waiting
  input  logic             scan_en,

  // LANES FROM THE CROSSINGS
  input  logic [3:0]       lane_valid,
  input  logic [3:0][31:0] lane_data,
  output logic [3:0]       lane_ready,

  // LANE MAP WRITE
  input  logic             map_write,
  input  logic [7:0]       map_value,   // a permutation, checked by the configuration decoder

  // WEDGE STRIP PORTS
  output logic [3:0]       wedge_valid,
  output logic [3:0][31:0] wedge_data,
  input  logic [3:0]       wedge_ready
);

  import svt_pkg::*;

  logic [7:0]       lane_map;      // lane i goes to wedge lane_map[2i+1:2i]
  logic [7:0]       pending_map;
  logic             pending;
  logic [3:0]       in_event;      // lane has forwarded a begin word and not yet an end word
  logic [3:0]       in_event_next;
  logic [3:0]       stalled;       // lane inside an event whose wedge cannot take its word
  logic             release_hold;
  logic             switch_map;
  logic             link_down;
  logic [3:0][1:0]  source_lane;
  logic [3:0]       lane_hold;
  logic [3:0]       lane_drop;
  logic [3:0]       lane_forward;
  logic [3:0]       lane_begin;
  logic [3:0]       lane_end;
  logic [3:0]       out_free;
  logic [3:0]       load_abort;
  logic [3:0]       load_lane;
  logic             map_clk;
  logic             pending_map_clk;

  assign link_down = !link_reset_in_core_n;

  // WEDGE TO LANE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      source_lane[w] = 2'd0;
      for (int l = 1; l < 4; l++) begin
        if (lane_map[2*l +: 2] == w[1:0]) begin
          source_lane[w] = l[1:0];
        end
      end
    end
  end

  // LANE HANDSHAKE
  // While a map is pending, a lane between events waits for the others at the boundary, unless a lane inside an
  // event is stalled by its wedge. A wedge can wait on the seed stream, and the seed stream on a held lane.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_hold[l] = pending && !in_event[l] && !release_hold;
      lane_drop[l] = (lane_data[l][31:30] == STRIP_ABORT);
      lane_ready[l] = lane_drop[l] || (!lane_hold[l] && out_free[lane_map[2*l +: 2]] && !link_abort);
      lane_forward[l] = lane_valid[l] && lane_ready[l] && !lane_drop[l];
      lane_begin[l] = lane_forward[l] && (lane_data[l][31:30] == STRIP_BEGIN);
      lane_end[l] = lane_forward[l] && (lane_data[l][31:30] == STRIP_END);
      stalled[l] = in_event[l] && lane_valid[l] && !lane_drop[l] && !out_free[lane_map[2*l +: 2]];
    end
    in_event_next = (in_event | lane_begin) & ~lane_end;
  end

  // OUTPUT REGISTERS
  // The abort word replaces a lane word still waiting for its wedge, since the reset drops that word anyway.
  // While the wedge's seed abort of an earlier link reset still waits in seed_split, the reset adds no seed
  // abort, so its strip abort is marked as joined and the road reader does not count it.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      out_free[w] = !wedge_valid[w] || wedge_ready[w];
      load_abort[w] = link_abort;
      load_lane[w] = !link_abort && out_free[w] && lane_forward[source_lane[w]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_valid <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (out_free[w] || load_abort[w]) begin
          wedge_valid[w] <= load_abort[w] || load_lane[w];
        end
      end
    end
  end

  // Each wedge's data register has its own clock gate in place of a load multiplexer on 32 flops.
  for (genvar w = 0; w < 4; w++) begin : g_wedge
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load_abort[w] || load_lane[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= load_abort[w] ? {STRIP_ABORT, 28'd0, abort_join[w], 1'b1} : lane_data[source_lane[w]];
    end

    assign wedge_data[w] = word;
  end

  // MAP SWITCH
  // The map changes after a cycle that leaves every lane between events. A link reset ends every open event, so
  // a pending map is taken at once.
  assign switch_map = pending && ((in_event_next == '0) || link_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      in_event <= '0;
      release_hold <= 1'b0;
    end else begin
      if (switch_map) begin
        pending <= map_write;
      end else if (map_write) begin
        pending <= 1'b1;
      end
      in_event <= link_down ? '0 : in_event_next;
      release_hold <= |stalled;
    end
  end

  clock_gate u_pending_map_gate (
    .clk       (clk),
    .enable    (map_write),
    .scan_en   (scan_en),
    .gated_clk (pending_map_clk)
  );

  always_ff @(posedge pending_map_clk) begin
    pending_map <= map_value;
  end

  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  clock_gate u_map_gate (
    .clk       (clk),
    .enable    (switch_map || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_map <= 8'b11_10_01_00;
    end else begin
      lane_map <= pending_map;
    end
  end

endmodule
