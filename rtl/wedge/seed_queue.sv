// Eight-word queue of seeds and event words at the partition's seed port.
module seed_queue
  import svt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] seed_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        seed_valid,
  output logic        seed_ready,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [37:0] head_word,
  input  logic        pop
);

  // The oldest word sits in a register of its own, so the road reader decodes it without a read multiplexer.
  localparam int STORE_DEPTH = SEED_QUEUE_DEPTH - 1;

  // WORD DECODE
  logic [2:0]  word_type;
  logic        known;
  logic [1:0]  kind;
  logic [39:0] word;
  logic        accept;
  logic        push;

  assign word_type = seed_data[47:45];

  always_comb begin
    known = 1'b1;
    kind = QUEUE_SEED;
    case (word_type)
      SEED_SEED: kind = QUEUE_SEED;
      SEED_BEGIN: kind = QUEUE_BEGIN;
      SEED_END: kind = QUEUE_END;
      SEED_ABORT: kind = QUEUE_ABORT;
      default: known = 1'b0;
    endcase
  end

  assign word = {kind, seed_data[42:37], seed_data[31:0]};

  // Other word types are taken from the port and dropped.
  assign accept = seed_valid & seed_ready;
  assign push = accept & known;

  // POINTERS
  // The word type only decides whether a pointer moves, so the 5 ns port budget sees no decode in front of the data
  // registers. A dropped word may land in the head or in a free entry, where nothing reads it.
  logic [STORE_DEPTH-1:0][39:0] entry;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [2:0]                   stored;
  logic [3:0]                   count_next;
  logic                         head_open;
  logic                         bypass;
  logic                         enqueue;
  logic                         dequeue;
  logic [39:0]                  head;

  assign head_open = ~head_valid | (pop & (stored == 3'd0));
  assign bypass = push & head_open;
  assign enqueue = push & ~head_open;
  assign dequeue = pop & (stored != 3'd0);
  assign count_next = {1'b0, stored} + {3'd0, head_valid} + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
      seed_ready <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, enqueue} - {2'd0, dequeue};
      if (pop || !head_valid) begin
        head_valid <= dequeue | bypass;
      end
      seed_ready <= count_next != 4'(SEED_QUEUE_DEPTH);
    end
  end

  // STORAGE
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [39:0] value;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (accept && !head_open && write_pointer == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign entry[index] = value;
  end

  // HEAD
  // The head has its own clock gate in place of a load enable. The gate stays open during reset, so that a
  // reset low from the first cycle reaches the register on a clock edge.
  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (dequeue || (accept && head_open) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= dequeue ? entry[read_pointer] : word;
    end
  end

  assign head_kind = head[39:38];
  assign head_word = head[37:0];

endmodule
