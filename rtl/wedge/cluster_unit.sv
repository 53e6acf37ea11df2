// Strip clustering, centroid division and event framing for the hit store.
module cluster_unit
  import svt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] strip_data,
  input  logic        strip_valid,
  output logic        strip_ready,
  input  logic        empty_valid,
  input  logic        empty_buffer,
  output logic        allocate,
  output logic        next_valid,
  output logic [2:0]  next_layer,
  output logic [4:0]  next_superstrip,
  output logic        next_buffer,
  output logic        write_valid,
  output logic [2:0]  write_layer,
  output logic [4:0]  write_superstrip,
  output logic [15:0] write_hit,
  output logic        write_buffer,
  output logic [1:0]  command,
  output logic [7:0]  command_event,
  output logic        flush,
  output logic        flush_joined,
  output logic        event_dropped
);

  // PORT BUFFER
  logic [1:0][31:0] port_word;
  logic [1:0]       port_count;
  logic [1:0]       port_count_next;
  logic             push;
  logic             pop;

  assign push = strip_valid & strip_ready;
  assign port_count_next = port_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
      strip_ready <= 1'b0;
    end else begin
      port_count <= port_count_next;
      strip_ready <= port_count_next != 2'd2;
    end
  end

  logic       shift;
  logic [1:0] port_load;
  logic [1:0] port_clk;

  assign shift = pop & (port_count == 2'd2);
  assign port_load[0] = shift | (push & (pop | (port_count == 2'd0)));
  assign port_load[1] = push & (pop ? (port_count == 2'd2) : (port_count == 2'd1));

  for (genvar n = 0; n < 2; n++) begin : g_port
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (port_load[n]),
      .scan_en   (scan_en),
      .gated_clk (port_clk[n])
    );
  end

  always_ff @(posedge port_clk[0]) begin
    port_word[0] <= shift ? port_word[1] : strip_data;
  end

  always_ff @(posedge port_clk[1]) begin
    port_word[1] <= strip_data;
  end

  // RESET ABORT AT THE PORT
  // The abort word of a link reset is caught while it is offered, whether or not the port is ready. Until it
  // is taken, a begin word that finds no empty buffer is dropped, so the abort does not wait behind it.
  logic reset_waiting;
  logic reset_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_waiting <= 1'b0;
    end else begin
      reset_waiting <= (reset_waiting & ~reset_taken) | (strip_valid & (strip_data[31:30] == STRIP_ABORT) & strip_data[LINK_RESET_BIT]);
    end
  end

  // CLOCK GATE
  logic unit_clk;
  logic word_valid;
  logic p0_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;

  assign word_valid = port_count != 2'd0;

  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((word_valid | p0_valid | p1_valid | p2_valid | p3_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // FRONT STATE
  logic        event_open;
  logic        fill_buffer;
  logic [7:0]  begin_event;
  logic        cluster_active;
  logic [2:0]  cluster_layer;
  logic [10:0] cluster_first;
  logic [1:0]  cluster_size;     // strips so far, 1 to 3
  logic [9:0]  charge_sum;
  logic [10:0] moment;           // sum of strip index times charge

  // WORD DECODE
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] word;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  kind;
  logic [2:0]  layer;
  logic [10:0] strip;
  logic [7:0]  charge;
  logic        is_hit;
  logic        is_begin;
  logic        is_end;
  logic        is_abort;
  logic        event_hit;
  logic        good_hit;
  logic        continues;
  logic        completes;
  logic        end_match;
  logic        no_buffer;
  logic        refuse;
  logic        stall;
  logic        emit;

  assign word = port_word[0];
  assign kind = word[31:30];
  assign layer = word[29:27];
  assign strip = word[26:16];
  assign charge = word[7:0];

  assign is_hit = word_valid & (kind == STRIP_HIT);
  assign is_begin = word_valid & (kind == STRIP_BEGIN);
  assign is_end = word_valid & (kind == STRIP_END);
  assign is_abort = word_valid & (kind == STRIP_ABORT);

  assign event_hit = is_hit & event_open;
  assign good_hit = event_hit & (layer < 3'(LAYERS));
  assign continues = cluster_active & good_hit & (layer == cluster_layer) & ({1'b0, strip} == {1'b0, cluster_first} + {10'd0, cluster_size});
  assign completes = continues & (cluster_size == 2'd3);
  assign end_match = is_end & event_open & (word[7:0] == begin_event);

  assign no_buffer = is_begin & ~event_open & ~empty_valid;
  assign refuse = no_buffer & reset_waiting;
  assign stall = no_buffer & ~reset_waiting;
  assign pop = word_valid & ~stall;
  assign reset_taken = pop & is_abort & word[LINK_RESET_BIT];

  // A hit of layer 5 to 7 ends the open cluster like any word that does not continue it.
  assign emit = cluster_active & ((event_hit & ~continues) | completes | end_match);

  assign allocate = pop & is_begin & ~event_open & empty_valid;
  assign event_dropped = pop & ((event_open & (is_begin | is_abort | (is_end & ~end_match))) | refuse);

  // CLUSTER SUMS
  logic [9:0]  charge_merged;
  logic [10:0] moment_merged;
  logic [10:0] weighted_charge;

  assign weighted_charge = (cluster_size[0] ? {3'd0, charge} : 11'd0) + (cluster_size[1] ? {2'd0, charge, 1'b0} : 11'd0);
  assign charge_merged = charge_sum + {2'd0, charge};
  assign moment_merged = moment + weighted_charge;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      fill_buffer <= 1'b0;
      begin_event <= '0;
      cluster_active <= 1'b0;
      cluster_layer <= '0;
      cluster_first <= '0;
      cluster_size <= '0;
      charge_sum <= '0;
      moment <= '0;
    end else if (pop) begin
      if (good_hit && continues) begin
        cluster_active <= ~completes;
        cluster_size <= cluster_size + 2'd1;
        charge_sum <= charge_merged;
        moment <= moment_merged;
      end else if (good_hit) begin
        cluster_active <= 1'b1;
        cluster_layer <= layer;
        cluster_first <= strip;
        cluster_size <= 2'd1;
        charge_sum <= {2'd0, charge};
        moment <= '0;
      end else if (event_hit) begin
        cluster_active <= 1'b0;
      end else if (is_begin && !refuse) begin
        cluster_active <= 1'b0;
        event_open <= 1'b1;
        begin_event <= word[7:0];
        if (!event_open) begin
          fill_buffer <= empty_buffer;
        end
      end else if (is_end || is_abort) begin
        cluster_active <= 1'b0;
        event_open <= 1'b0;
      end
    end
  end

  // EMISSION
  logic [1:0]  word_command;
  logic        word_buffer;

  always_comb begin
    word_command = STORE_NONE;
    word_buffer = fill_buffer;
    if (is_begin && !refuse) begin
      word_command = STORE_CLEAR;
      word_buffer = event_open ? fill_buffer : empty_buffer;
    end else if (end_match) begin
      word_command = STORE_COMMIT;
    end else if ((is_end || is_abort) && event_open) begin
      word_command = STORE_DROP;
    end
  end

  logic        p0_hit;
  logic [2:0]  p0_layer;
  logic [10:0] p0_first;
  logic [13:0] p0_remainder;
  logic [9:0]  p0_divisor;
  logic        p0_buffer;
  logic [1:0]  p0_command;
  logic        p0_flush;
  logic        p0_joined;
  logic [7:0]  p0_event;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_hit <= 1'b0;
      p0_command <= STORE_NONE;
      p0_flush <= 1'b0;
    end else begin
      p0_hit <= pop & emit;
      p0_command <= pop ? word_command : STORE_NONE;
      p0_flush <= reset_taken;
    end
  end

  always_ff @(posedge unit_clk) begin
    p0_layer <= cluster_layer;
    p0_first <= cluster_first;
    p0_remainder <= {completes ? moment_merged : moment, 3'd0};
    p0_divisor <= completes ? charge_merged : charge_sum;
    p0_buffer <= word_buffer;
    p0_event <= begin_event;
    p0_joined <= word[LINK_JOIN_BIT];
  end

  assign p0_valid = p0_hit | (p0_command != STORE_NONE) | p0_flush;

  // DIVIDER STEPS
  // Two quotient bits per stage, with the three trial subtractions side by side instead of in a chain.
  function automatic logic [15:0] divide_pair(input logic [13:0] remainder, input logic [13:0] upper, input logic [13:0] lower);
    logic [14:0] trial_upper;
    logic [14:0] trial_lower;
    logic [14:0] trial_both;
    logic        bit_upper;
    logic        bit_lower;
    logic [13:0] result;
    trial_upper = {1'b0, remainder} - {1'b0, upper};
    trial_lower = {1'b0, remainder} - {1'b0, lower};
    trial_both = {1'b0, remainder} - {1'b0, upper} - {1'b0, lower};
    bit_upper = ~trial_upper[14];
    bit_lower = bit_upper ? ~trial_both[14] : ~trial_lower[14];
    case ({bit_upper, bit_lower})
      2'b11: result = trial_both[13:0];
      2'b10: result = trial_upper[13:0];
      2'b01: result = trial_lower[13:0];
      default: result = remainder;
    endcase
    return {bit_upper, bit_lower, result};
  endfunction

  // STAGE 1, QUOTIENT BITS 4 AND 3
  logic [15:0] step43;

  assign step43 = divide_pair(p0_remainder, {p0_divisor, 4'd0}, {1'b0, p0_divisor, 3'd0});

  logic        p1_hit;
  logic [2:0]  p1_layer;
  logic [10:0] p1_first;
  logic [13:0] p1_remainder;
  logic [9:0]  p1_divisor;
  logic [1:0]  p1_quotient;
  logic        p1_buffer;
  logic [1:0]  p1_command;
  logic        p1_flush;
  logic        p1_joined;
  logic [7:0]  p1_event;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_hit <= 1'b0;
      p1_command <= STORE_NONE;
      p1_flush <= 1'b0;
    end else begin
      p1_hit <= p0_hit;
      p1_command <= p0_command;
      p1_flush <= p0_flush;
    end
  end

  always_ff @(posedge unit_clk) begin
    p1_layer <= p0_layer;
    p1_first <= p0_first;
    p1_remainder <= step43[13:0];
    p1_divisor <= p0_divisor;
    p1_quotient <= step43[15:14];
    p1_buffer <= p0_buffer;
    p1_event <= p0_event;
    p1_joined <= p0_joined;
  end

  assign p1_valid = p1_hit | (p1_command != STORE_NONE) | p1_flush;

  // STAGE 2, QUOTIENT BITS 2 AND 1
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] step21;
  // verilator lint_on UNUSEDSIGNAL

  assign step21 = divide_pair(p1_remainder, {2'd0, p1_divisor, 2'd0}, {3'd0, p1_divisor, 1'd0});

  logic        p2_hit;
  logic [2:0]  p2_layer;
  logic [10:0] p2_first;
  logic [10:0] p2_remainder;
  logic [9:0]  p2_divisor;
  logic [3:0]  p2_quotient;
  logic        p2_buffer;
  logic [1:0]  p2_command;
  logic        p2_flush;
  logic        p2_joined;
  logic [7:0]  p2_event;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_hit <= 1'b0;
      p2_command <= STORE_NONE;
      p2_flush <= 1'b0;
    end else begin
      p2_hit <= p1_hit;
      p2_command <= p1_command;
      p2_flush <= p1_flush;
    end
  end

  // The remainder is now below twice the divisor, so 11 bits hold it.
  always_ff @(posedge unit_clk) begin
    p2_layer <= p1_layer;
    p2_first <= p1_first;
    p2_remainder <= step21[10:0];
    p2_divisor <= p1_divisor;
    p2_quotient <= {p1_quotient, step21[15:14]};
    p2_buffer <= p1_buffer;
    p2_event <= p1_event;
    p2_joined <= p1_joined;
  end

  assign p2_valid = p2_hit | (p2_command != STORE_NONE) | p2_flush;

  // STAGE 3, QUOTIENT BIT 0 AND CENTROID
  logic [4:0]  quotient;
  logic [14:0] centroid;

  // A zero charge sum would give an all-ones quotient, and the centroid is then the first strip.
  assign quotient = (p2_divisor == 10'd0) ? 5'd0 : {p2_quotient, p2_remainder >= {1'b0, p2_divisor}};
  assign centroid = {1'b0, p2_first, 3'd0} + {10'd0, quotient};

  logic p3_hit;
  logic [1:0] p3_command;
  logic p3_flush;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_hit <= 1'b0;
      p3_command <= STORE_NONE;
      p3_flush <= 1'b0;
    end else begin
      p3_hit <= p2_hit;
      p3_command <= p2_command;
      p3_flush <= p2_flush;
    end
  end

  always_ff @(posedge unit_clk) begin
    write_layer <= p2_layer;
    write_superstrip <= p2_first[10:6];
    write_hit <= {1'b0, centroid};
    write_buffer <= p2_buffer;
    command_event <= p2_event;
    flush_joined <= p2_joined;
  end

  assign next_valid = p2_hit;
  assign next_layer = p2_layer;
  assign next_superstrip = p2_first[10:6];
  assign next_buffer = p2_buffer;
  assign p3_valid = p3_hit | (p3_command != STORE_NONE) | p3_flush;
  assign write_valid = p3_hit;
  assign command = p3_command;
  assign flush = p3_flush;

endmodule
