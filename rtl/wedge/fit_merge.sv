// Fit port: chi-square, lane results and road and event words in combination order.
module fit_merge
  import svt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [FIT_LANES-1:0]        lane_done,
  input  logic [FIT_LANES-1:0][8:0]   lane_tag,
  input  logic [FIT_LANES-1:0][15:0]  lane_impact,
  input  logic [FIT_LANES-1:0][15:0]  lane_azimuth,
  input  logic [FIT_LANES-1:0][15:0]  lane_curvature,
  input  logic [FIT_LANES-1:0]        residual_valid,
  input  logic [FIT_LANES-1:0]        residual_first,
  input  logic [FIT_LANES-1:0]        residual_last,
  input  logic [FIT_LANES-1:0][15:0]  residual,
  input  logic                        token_valid,
  input  logic                        token_end,
  input  logic [5:0]                  token_road,
  input  logic [7:0]                  token_event,
  input  logic                        token_aborted,
  input  logic                        token_unpaired,
  input  logic [3:0]                  token_hits_dropped,
  input  logic                        cluster_dropped,
  input  logic                        reader_dropped,
  input  logic [1:0]                  flush_dropped,
  output logic [2:0]                  occupancy,
  output logic [89:0]                 fit_data,
  output logic                        fit_last,
  output logic                        fit_valid,
  input  logic                        fit_ready
);

  localparam int QUEUE_DEPTH = FIT_CREDITS - 1;

  // CHI-SQUARE
  // Issues are at least three cycles apart, so the residual rows of two lanes never overlap and one squarer serves all lanes.
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [15:0] residual_selected;
  logic [15:0] high_square;
  logic [16:0] cross_product;
  logic [15:0] low_square;
  logic [31:0] square;
  logic [31:0] partial_sum;
  logic [31:0] chi_square;
  logic [31:0] sum;

  always_comb begin
    residual_selected = '0;
    for (int n = 0; n < FIT_LANES; n++) begin
      if (residual_valid[n]) begin
        residual_selected = residual[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= |residual_valid;
      square_first <= |(residual_valid & residual_first);
      square_last <= |(residual_valid & residual_last);
    end
  end

  // The square is taken in byte parts, which are added into the running sum one cycle later. The parts are
  // clocked only for a residual row and hold otherwise, since the sum takes them only then.
  logic square_clk;

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (|residual_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    high_square <= $signed(residual_selected[15:8]) * $signed(residual_selected[15:8]);
    cross_product <= $signed(residual_selected[15:8]) * $signed({1'b0, residual_selected[7:0]});
    low_square <= residual_selected[7:0] * residual_selected[7:0];
  end

  assign square = ({16'd0, high_square} << 16) + (32'($signed(cross_product)) << 9) + {16'd0, low_square};
  assign sum = (square_first ? 32'd0 : partial_sum) + square;

  logic partial_clk;
  logic chi_square_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  clock_gate u_chi_square_gate (
    .clk       (clk),
    .enable    (square_valid && square_last),
    .scan_en   (scan_en),
    .gated_clk (chi_square_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= sum;
  end

  always_ff @(posedge chi_square_clk) begin
    chi_square <= sum;
  end

  // STRIP EVENTS DROPPED
  logic [3:0] strip_dropped;
  logic [4:0] strip_dropped_sum;
  logic       cluster_dropped_held;
  logic       reader_dropped_held;
  logic [1:0] flush_dropped_held;
  logic [2:0] dropped_now;

  assign dropped_now = {2'd0, cluster_dropped_held} + {2'd0, reader_dropped_held} + {1'd0, flush_dropped_held};
  assign strip_dropped_sum = {1'b0, strip_dropped} + {2'd0, dropped_now};

  // Drops are counted one cycle late, and those in the cycle of an end word are reported in the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_dropped_held <= 1'b0;
      reader_dropped_held <= 1'b0;
      flush_dropped_held <= '0;
      strip_dropped <= '0;
    end else begin
      cluster_dropped_held <= cluster_dropped;
      reader_dropped_held <= reader_dropped;
      flush_dropped_held <= flush_dropped;
      if (token_valid && token_end) begin
        strip_dropped <= {1'b0, dropped_now};
      end else begin
        strip_dropped <= (strip_dropped_sum > 5'd15) ? 4'd15 : strip_dropped_sum[3:0];
      end
    end
  end

  // WORD BUILD
  logic        write;
  logic [90:0] word;

  always_comb begin
    write = token_valid;
    word = '0;
    if (token_valid && token_end) begin
      word[89:88] = FIT_END;
      word[7:0] = token_event;
      word[8] = token_aborted;
      word[9] = token_unpaired;
      word[13:10] = strip_dropped;
      word[17:14] = token_hits_dropped;
      word[90] = 1'b1;
    end else if (token_valid) begin
      word[89:88] = FIT_EMPTY;
      word[87:82] = token_road;
      word[90] = 1'b1;
    end
    for (int n = 0; n < FIT_LANES; n++) begin
      if (lane_done[n]) begin
        write = 1'b1;
        word = {lane_tag[n][0], FIT_FIT, lane_tag[n][8:3], lane_tag[n][2], lane_tag[n][1], lane_impact[n], lane_azimuth[n], lane_curvature[n], chi_square};
      end
    end
  end

  // PORT REGISTER AND QUEUE
  logic [90:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  stored;
  logic        port_valid;
  logic [90:0] port_word;
  logic        port_load;
  logic        bypass;
  logic        enqueue;
  logic        dequeue;

  assign port_load = ~port_valid | fit_ready;
  assign bypass = write & port_load & (stored == 3'd0);
  assign enqueue = write & ~bypass;
  assign dequeue = port_load & (stored != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + {2'd0, enqueue} - {2'd0, dequeue};
    end
  end

  // The port register is clocked only when a load can change it. A free port register holds zero, and with
  // nothing written and the queue empty it would load zero again. The gate stays open during reset, so
  // that a reset low from the first cycle reaches the register on a clock edge.
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    ((port_load && (port_valid || write || stored != 3'd0)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_word <= '0;
    end else begin
      port_valid <= dequeue | bypass;
      port_word <= dequeue ? queue[read_pointer] : word;
    end
  end

  // Queue entries see the word only while one of them can be written, which takes a held port register or
  // a word already queued. While the fit port takes every word the queue stays empty, and without this
  // the 364 entry flops would see every word at their inputs with their clocks off.
  logic [90:0] queue_word;

  assign queue_word = (!port_load || stored != 3'd0) ? word : '0;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic queue_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enqueue && write_pointer == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    logic [90:0] value;

    always_ff @(posedge queue_clk) begin
      value <= queue_word;
    end

    assign queue[index] = value;
  end

  assign occupancy = stored + {2'd0, port_valid};
  assign fit_valid = port_valid;
  assign fit_data = port_word[89:0];
  assign fit_last = port_word[90];

endmodule
