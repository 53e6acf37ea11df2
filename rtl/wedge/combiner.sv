// Combiner: odometer over the window masks, hit reads and issue to the fit lanes.
module combiner
  import svt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    head_valid,
  input  logic [1:0]              head_kind,
  input  logic [LAYERS-1:0][7:0]  head_masks,
  input  logic [LAYERS-1:0][13:0] head_centres,
  input  logic [15:0]             head_curvature,
  input  logic [15:0]             head_azimuth,
  input  logic [5:0]              head_road,
  input  logic                    head_bank,
  input  logic                    head_buffer,
  input  logic                    head_release,
  output logic                    pop,
  output logic [LAYERS-1:0]       read_enable,
  output logic [LAYERS-1:0][8:0]  read_address,
  input  logic [LAYERS-1:0][15:0] hit,
  output logic                    release_valid,
  output logic                    release_buffer,
  input  logic [1:0]              bank_ready,
  output logic                    bank_release,
  output logic                    release_bank,
  output logic [FIT_LANES-1:0]    lane_start,
  output logic                    start_bank,
  output logic [8:0]              start_tag,
  output logic [6:0][15:0]        lane_inputs,
  input  logic [FIT_LANES-1:0]    lane_done,
  input  logic [2:0]              occupancy,
  output logic                    token_valid,
  output logic                    token_end
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  // HEAD DECODE
  logic [LAYERS-1:0]      head_empty;
  logic [2:0]             head_empty_count;
  logic [LAYERS-1:0][2:0] head_first;
  logic [13:0]            head_skipped_centre;

  always_comb begin
    head_empty_count = '0;
    head_skipped_centre = '0;
    for (int l = 0; l < LAYERS; l++) begin
      head_empty[l] = head_masks[l] == 8'd0;
      head_empty_count = head_empty_count + {2'd0, head_empty[l]};
      if (head_empty[l]) begin
        head_skipped_centre = head_centres[l];
      end
      head_first[l] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (head_masks[l][s]) begin
          head_first[l] = 3'(s);
        end
      end
    end
  end

  // ROAD REGISTERS
  // The road is copied out of the buffer when it starts, so that the reader can fill that entry while the
  // combinations run.
  logic                   road_clk;
  logic                   load;
  logic [LAYERS-1:0][7:0] road_masks;
  logic [LAYERS-1:0][4:0] road_superstrip;
  logic [13:0]            road_skipped_centre;  // centre of the one empty layer of a four-layer road
  logic [15:0]            road_curvature;
  logic [15:0]            road_azimuth;
  logic [5:0]             road_number;
  logic                   road_bank;
  logic                   road_buffer;

  clock_gate u_road_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (road_clk)
  );

  always_ff @(posedge road_clk) begin
    road_masks <= head_masks;
    for (int l = 0; l < LAYERS; l++) begin
      road_superstrip[l] <= head_centres[l][13:9];
    end
    road_skipped_centre <= head_skipped_centre;
    road_curvature <= head_curvature;
    road_azimuth <= {~head_azimuth[15], head_azimuth[14:0]};
    road_number <= head_road;
    road_bank <= head_bank;
    road_buffer <= head_buffer;
  end

  // MASK DECODE
  logic [LAYERS-1:0]      empty;
  logic [2:0]             empty_count;
  logic [LAYERS-1:0][2:0] first;

  always_comb begin
    empty_count = '0;
    for (int l = 0; l < LAYERS; l++) begin
      empty[l] = road_masks[l] == 8'd0;
      empty_count = empty_count + {2'd0, empty[l]};
      first[l] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (road_masks[l][s]) begin
          first[l] = 3'(s);
        end
      end
    end
  end

  // ODOMETER
  logic [1:0]             phase;
  logic [LAYERS-1:0][2:0] slot;
  logic [5:0]             issued;
  logic [LAYERS-1:0][2:0] slot_next;
  logic                   final_combination;

  // Layer 0 varies fastest, and the set bits of a layer are taken from slot 0 upward.
  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int l = 0; l < LAYERS; l++) begin
      logic [7:0] above;
      logic [2:0] next;
      above = road_masks[l] & (8'hfe << slot[l]);
      next = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (above[s]) begin
          next = 3'(s);
        end
      end
      slot_next[l] = slot[l];
      if (!empty[l] && carry) begin
        if (above != 8'd0) begin
          slot_next[l] = next;
          carry = 1'b0;
        end else begin
          slot_next[l] = first[l];
        end
      end
    end
    final_combination = carry;
  end

  // ISSUE
  logic [FIT_LANES-1:0][2:0] lane_busy;
  logic [2:0]                in_flight;
  logic [1:0]                issue_gap;
  logic [FIT_LANES-1:0]      lane_free;
  logic                      free_lane;
  logic [FIT_LANES-1:0]      chosen;
  logic                      credit;
  logic                      issue;
  logic                      last;
  logic                      capped;
  logic                      four_layer;
  logic                      token_ready;
  logic                      road_start;
  logic                      road_empty;
  logic [2:0]                finished;

  always_comb begin
    chosen = '0;
    for (int n = FIT_LANES - 1; n >= 0; n--) begin
      lane_free[n] = lane_busy[n] == 3'd0;
      if (lane_free[n]) begin
        chosen = '0;
        chosen[n] = 1'b1;
      end
    end
  end

  always_comb begin
    finished = '0;
    for (int n = 0; n < FIT_LANES; n++) begin
      finished = finished + {2'd0, lane_done[n]};
    end
  end

  assign free_lane = |lane_free;
  assign credit = ({1'b0, in_flight} + {1'b0, occupancy}) < 4'(FIT_CREDITS);
  // Issues are kept three cycles apart, which is the lanes' full rate and lets them share one squarer.
  assign issue = (phase == RUN) & bank_ready[road_bank] & free_lane & credit & (issue_gap == 2'd0);
  assign last = final_combination | (issued == 6'(MAX_COMBINATIONS - 1));
  assign capped = (issued == 6'(MAX_COMBINATIONS - 1)) & ~final_combination;
  assign four_layer = empty_count == 3'd1;

  // Empty-road and end words wait until every earlier fit has reached the fit merge.
  assign token_ready = (in_flight == 3'd0) & (occupancy < 3'(FIT_CREDITS));
  assign road_start = head_valid & (head_kind == ENTRY_ROAD) & (head_empty_count < 3'd2);
  assign road_empty = (phase == IDLE) & head_valid & (head_kind == ENTRY_ROAD) & (head_empty_count >= 3'd2);
  assign token_valid = (phase == IDLE) & head_valid & token_ready & ((head_kind != ENTRY_ROAD) | road_empty);
  assign token_end = head_kind == ENTRY_END;

  // The hold cycle is the one in which the lane takes the inputs of the last issue, so the next road may
  // replace the road registers at its end.
  assign load = road_start & ((phase == IDLE) | (phase == HOLD));
  assign pop = load | token_valid;
  assign release_valid = token_valid & token_end & head_release;
  assign release_buffer = head_buffer;
  // The loader may refill the bank from the last issue of its road on, because it writes the words in the order of use.
  assign bank_release = (token_valid & road_empty) | (issue & last);
  assign release_bank = issue ? road_bank : head_bank;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      read_enable[l] = issue & ~empty[l];
      read_address[l] = {road_buffer, road_superstrip[l], slot[l]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot <= '0;
      issued <= '0;
      lane_busy <= '0;
      in_flight <= '0;
      issue_gap <= '0;
    end else begin
      if (issue) begin
        issue_gap <= 2'd2;
      end else if (issue_gap != 2'd0) begin
        issue_gap <= issue_gap - 2'd1;
      end
      case (phase)
        IDLE: begin
          if (load) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (issue) begin
            phase <= last ? DRAIN : RUN;
          end
        end
        DRAIN: begin
          phase <= HOLD;
        end
        default: begin
          phase <= load ? RUN : IDLE;
        end
      endcase
      if (load) begin
        slot <= head_first;
        issued <= '0;
      end else if (issue) begin
        slot <= slot_next;
        issued <= issued + 6'd1;
      end
      for (int n = 0; n < FIT_LANES; n++) begin
        if (issue && chosen[n]) begin
          lane_busy[n] <= 3'd5;
        end else if (!lane_free[n]) begin
          lane_busy[n] <= lane_busy[n] - 3'd1;
        end
      end
      in_flight <= in_flight + {2'd0, issue} - finished;
    end
  end

  // LANE START
  // The lane takes its inputs one cycle after the start, when the hits of this read are in their registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      lane_start <= issue ? chosen : '0;
    end
  end

  // The start fields have a clock gate of their own in place of a load enable. The gate stays open during
  // reset, so that a reset low from the first cycle reaches the registers behind it on a clock edge.
  logic start_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_bank <= 1'b0;
      start_tag <= '0;
    end else begin
      start_bank <= road_bank;
      start_tag <= {road_number, capped, four_layer, last};
    end
  end

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      lane_inputs[l] = empty[l] ? {2'd0, road_skipped_centre} : hit[l];
    end
    lane_inputs[5] = road_curvature;
    lane_inputs[6] = road_azimuth;
  end

endmodule
