// Seed stream splitter that sends seeds to their wedge, broadcasts event words and counts seeds in flight.
module seed_split (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_abort,    // first cycle of a link reset seen in the core
  input  logic             scan_en,

  // STREAM FROM THE CROSSING
  input  logic             head_valid,
  input  logic [47:0]      head_data,
  output logic             head_ready,
  output logic             head_take,

  // CONFIGURATION DECODER
  input  logic             cfg_busy,
  output logic             seeds_idle,

  // ROAD ENDS
  input  logic [3:0]       road_empty,
  input  logic             track_done,
  input  logic [1:0]       track_done_wedge,

  // WEDGE SEED PORTS
  output logic [3:0]       wedge_valid,
  output logic [3:0][47:0] wedge_data,
  input  logic [3:0]       wedge_ready,
  output logic [3:0]       abort_join     // a link reset now adds no seed abort for the wedge
);

  import svt_pkg::*;

  logic [2:0]      head_type;
  logic [1:0]      head_wedge;
  logic            is_seed;
  logic            is_broadcast;
  logic            event_open;
  logic [3:0]      abort_pending;
  logic [3:0]      out_free;
  logic [3:0]      can_load;
  logic [3:0]      load_head;
  logic [3:0]      load_abort;
  logic [3:0][6:0] in_flight;    // seeds sent while an event is open and not yet ended

  assign head_type = head_data[47:45];
  assign head_wedge = head_data[44:43];
  assign is_seed = (head_type == SEED_SEED);
  assign is_broadcast = (head_type == SEED_BEGIN) || (head_type == SEED_END);


  // HEAD HANDSHAKE
  // A broadcast word is loaded into all four output registers in one cycle, so a link reset can never leave it with some wedges only.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      out_free[w] = !wedge_valid[w] || wedge_ready[w];
      can_load[w] = out_free[w] && !abort_pending[w];
    end
    if (cfg_busy) begin
      head_ready = 1'b0;
    end else if (is_seed) begin
      head_ready = can_load[head_wedge];
    end else if (is_broadcast) begin
      head_ready = &can_load;
    end else begin
      head_ready = 1'b1;
    end
    head_take = head_valid && head_ready;
    for (int w = 0; w < 4; w++) begin
      load_head[w] = head_take && (is_broadcast || (is_seed && (head_wedge == w[1:0])));
      load_abort[w] = abort_pending[w] && out_free[w];
      abort_join[w] = abort_pending[w] && !out_free[w];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_valid <= '0;
      abort_pending <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (out_free[w]) begin
          wedge_valid[w] <= load_abort[w] || load_head[w];
        end
        if (link_abort) begin
          abort_pending[w] <= 1'b1;
        end else if (load_abort[w]) begin
          abort_pending[w] <= 1'b0;
        end
      end
    end
  end

  // Each wedge's data register has its own clock gate in place of a load multiplexer on 48 flops.
  for (genvar w = 0; w < 4; w++) begin : g_wedge
    logic        word_clk;
    logic [47:0] word;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load_abort[w] || load_head[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= load_abort[w] ? {SEED_ABORT, 44'd0, 1'b1} : head_data;  // bit 0: link reset
    end

    assign wedge_data[w] = word;
  end

  // EVENT STATE
  // This follows the road reader's own rules, so that every counted seed returns one road end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
    end else begin
      if (link_abort) begin
        event_open <= 1'b0;
      end else if (head_take && is_broadcast) begin
        event_open <= (head_type == SEED_BEGIN);
      end
    end
  end

  // SEEDS IN FLIGHT
  // The counters change only when a counted seed leaves or a road ends. The gate stays open during reset. A reset
  // that is low from the first cycle has no falling edge, so the registers behind the gate take it on a clock edge.
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((head_take && is_seed && event_open) || (|road_empty) || track_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        in_flight[w] <= in_flight[w]
                        + 7'(load_head[w] && is_seed && event_open)
                        - 7'(road_empty[w])
                        - 7'(track_done && (track_done_wedge == w[1:0]));
      end
    end
  end

  assign seeds_idle = (in_flight == '0);

endmodule
