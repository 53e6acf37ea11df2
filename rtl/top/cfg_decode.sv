// Configuration packet decoder that buffers a packet and applies it once earlier seeds have ended.
module cfg_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_reset_in_core_n,
  input  logic        scan_en,

  // SEED STREAM
  input  logic        stream_take,
  input  logic [47:0] stream_word,
  input  logic        seeds_idle,
  output logic        busy,

  // WEDGE CONFIGURATION PORTS
  output logic [3:0]  wedge_valid,
  output logic [9:0]  wedge_addr,
  output logic [63:0] wedge_data,
  input  logic [3:0]  wedge_ready,

  // TOP TARGETS
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,
  output logic [31:0] beam_position,
  output logic        map_write,
  output logic [7:0]  map_value,
  output logic        reject         // one cycle per refused header, cut packet, stray payload or refused map
);

  import svt_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    APPLY
  } state_t;

  localparam logic [2:0] TARGET_CONST = 3'd0;
  localparam logic [2:0] TARGET_ROAD = 3'd1;
  localparam logic [2:0] TARGET_TABLE = 3'd2;
  localparam logic [2:0] TARGET_BEAM = 3'd3;
  localparam logic [2:0] TARGET_MAP = 3'd4;
  localparam int MAX_PAYLOAD = 24;

  state_t       state;
  logic         collecting;
  logic [2:0]   target;
  logic [1:0]   wedge;
  logic [8:0]   start;
  logic [8:0]   count_m1;      // word count minus one
  logic [4:0]   length;        // payload words expected
  logic         header_new;    // header taken in the last cycle
  logic [4:0]   received;
  logic [9:0]   apply_address;
  logic [4:0]   apply_left;
  logic [4:0]   read_index;
  logic [31:0]  payload [32];   // words past the longest packet read as zero

  logic [2:0]   word_type;
  logic         take_header;
  logic         take_payload;
  logic         take_other;
  logic [9:0]   header_end;    // start plus count minus one
  logic         header_refused;
  logic         packet_open;
  logic         packet_cut;
  logic         stray_payload;
  logic         packet_done;
  logic         slot_free;
  logic         issue;
  logic         map_refused;
  logic [31:0]  read_low;
  logic [31:0]  read_high;
  logic         out_clk;
  logic         header_clk;
  logic         apply_clk;
  logic         beam_clk;
  logic [MAX_PAYLOAD-1:0] payload_clk;

  // WORD DECODE
  assign word_type = stream_word[47:45];
  assign take_header = stream_take && (word_type == SEED_CFG_HEADER);
  assign take_payload = stream_take && (word_type == SEED_CFG_PAYLOAD);
  assign take_other = stream_take && (word_type != SEED_CFG_HEADER) && (word_type != SEED_CFG_PAYLOAD);

  // HEADER CHECK
  // The header is checked from its registered fields in the cycles after it is taken, to keep the check off the crossing's read path.
  assign header_end = {1'b0, start} + {1'b0, count_m1};

  always_comb begin
    header_refused = 1'b0;
    length = count_m1[4:0] + 5'd1;
    case (target)
      TARGET_CONST: begin
        header_refused = (count_m1 >= 9'd12) || header_end[9];
        length = {count_m1[3:0], 1'b0} + 5'd2;
      end
      TARGET_ROAD: begin
        header_refused = (header_end >= 10'd15);
      end
      TARGET_TABLE: begin
        header_refused = (count_m1 >= 9'd24) || (header_end >= 10'd256);
      end
      TARGET_BEAM, TARGET_MAP: begin
        header_refused = (header_end != 10'd0);
      end
      default: begin
        header_refused = 1'b1;
      end
    endcase
  end

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    target <= stream_word[44:42];
    wedge <= stream_word[41:40];
    start <= stream_word[39:31];
    count_m1 <= stream_word[30:22];
  end

  // PACKET COLLECTION
  assign packet_open = collecting && !header_refused;
  assign packet_cut = packet_open && (take_header || take_other || !link_reset_in_core_n);
  assign stray_payload = take_payload && !packet_open;
  assign packet_done = take_payload && packet_open && (received == length - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      header_new <= 1'b0;
      received <= '0;
    end else begin
      if (take_header) begin
        collecting <= 1'b1;
      end else if (packet_cut || packet_done) begin
        collecting <= 1'b0;
      end
      header_new <= take_header;
      if (take_header) begin
        received <= '0;
      end else if (take_payload && packet_open) begin
        received <= received + 5'd1;
      end
    end
  end

  // PAYLOAD BUFFER
  // Each word has its own clock gate in place of a load multiplexer at every one of its flops.
  for (genvar i = 0; i < MAX_PAYLOAD; i++) begin : g_payload
    clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (take_payload && packet_open && (received == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (payload_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge payload_clk[i]) begin
      word <= stream_word[31:0];
    end

    assign payload[i] = word;
  end

  for (genvar i = MAX_PAYLOAD; i < 32; i++) begin : g_unused
    assign payload[i] = '0;
  end

  // APPLY SEQUENCE
  assign slot_free = !(|(wedge_valid & ~wedge_ready));
  assign issue = (state == APPLY) && (apply_left != '0) && slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      apply_left <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (seeds_idle) begin
            state <= APPLY;
          end
        end
        default: begin
          if ((apply_left == '0) && slot_free) begin
            state <= IDLE;
          end
        end
      endcase
      if (packet_done) begin
        apply_left <= (target == TARGET_CONST) ? length >> 1 : length;
      end else if (issue) begin
        apply_left <= apply_left - 5'd1;
      end
    end
  end

  assign busy = (state != IDLE);

  clock_gate u_apply_gate (
    .clk       (clk),
    .enable    (packet_done || issue),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (packet_done) begin
      read_index <= '0;
      apply_address <= {(target == TARGET_ROAD), start};
    end else begin
      read_index <= read_index + ((target == TARGET_CONST) ? 5'd2 : 5'd1);
      apply_address <= apply_address + 10'd1;
    end
  end

  // OUTPUT SLOT
  assign read_low = payload[read_index];
  assign read_high = payload[read_index | 5'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_valid <= '0;
      table_write <= 1'b0;
      map_write <= 1'b0;
      reject <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (issue && (target <= TARGET_ROAD) && (wedge == w[1:0])) begin
          wedge_valid[w] <= 1'b1;
        end else if (wedge_ready[w]) begin
          wedge_valid[w] <= 1'b0;
        end
      end
      table_write <= issue && (target == TARGET_TABLE);
      map_write <= issue && (target == TARGET_MAP) && !map_refused;
      reject <= (header_new && header_refused) || packet_cut || stray_payload || (issue && (target == TARGET_MAP) && map_refused);
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    wedge_addr <= apply_address;
    wedge_data <= (target == TARGET_CONST) ? {read_high, read_low} : {32'd0, read_low};
  end

  assign table_address = wedge_addr[7:0];
  assign table_data = wedge_data[31:0];

  // BEAM POSITION
  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  clock_gate u_beam_gate (
    .clk       (clk),
    .enable    ((issue && (target == TARGET_BEAM)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_position <= '0;
    end else begin
      beam_position <= payload[0];
    end
  end

  // LANE MAP CHECK
  assign map_value = payload[0][7:0];
  assign map_refused = (map_value[1:0] == map_value[3:2]) || (map_value[1:0] == map_value[5:4]) || (map_value[1:0] == map_value[7:6])
                       || (map_value[3:2] == map_value[5:4]) || (map_value[3:2] == map_value[7:6]) || (map_value[5:4] == map_value[7:6]);

endmodule
