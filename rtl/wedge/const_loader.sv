// Configuration port, constant memory access and the double-buffered constant bank.
module const_loader
  import svt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [9:0]                    cfg_addr,
  input  logic [63:0]                   cfg_data,
  output logic                          param_write,
  output logic [3:0]                    param_index,
  output logic [15:0]                   param_data,
  output logic                          memory_select,
  output logic                          memory_write,
  output logic [8:0]                    memory_address,
  output logic [63:0]                   memory_write_data,
  input  logic [63:0]                   memory_read_data,
  input  logic                          request,
  input  logic [5:0]                    sector,
  output logic                          grant,
  output logic                          granted_bank,
  input  logic                          release_valid,
  input  logic                          release_bank,
  output logic [1:0]                    bank_ready,
  output logic [1:0][CONST_WORDS-1:0][63:0] bank
);

  // LOAD ORDER
  // Words are loaded in the order in which the lanes use them (rows 3, 4, 5, 0, 1, 2), so a bank can be reloaded
  // from the last issue of its road on. Each word is then written after the last lane has taken it.
  localparam logic [3:0] FIRST_WORD = 4'(CONST_WORDS / 2);
  localparam logic [3:0] LAST_WORD = 4'(CONST_WORDS / 2 - 1);

  // CONFIGURATION REGISTER
  logic        cfg_full;
  logic [9:0]  cfg_address;
  logic [63:0] cfg_word;
  logic        is_const;
  logic        const_pending;
  logic        const_write;
  logic        consume;
  logic        cfg_full_next;
  logic        loading;
  logic [3:0]  load_word;

  assign is_const = ~cfg_address[9];
  assign const_pending = cfg_full & is_const;

  // A constant write waits for the loader to finish, and a new load waits for a pending constant write.
  assign const_write = const_pending & ~loading;
  assign consume = cfg_full & (~is_const | ~loading);
  assign cfg_full_next = (cfg_full & ~consume) | (cfg_valid & cfg_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_full <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_full <= cfg_full_next;
      cfg_ready <= ~cfg_full_next;
    end
  end

  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid && cfg_ready),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_address <= cfg_addr;
    cfg_word <= cfg_data;
  end

  // Writes to 527 and above are taken and ignored.
  assign param_write = cfg_full & cfg_address[9] & (cfg_address[8:0] < 9'(ROAD_PARAMS));
  assign param_index = cfg_address[3:0];
  assign param_data = cfg_word[15:0];

  // BANK STATE
  logic [5:0] bank_sector [2];
  logic [1:0] bank_valid;
  logic [2:0] bank_use [2];
  logic       last_bank;
  logic [1:0] bank_hit;
  logic [1:0] bank_free;
  logic       load_target;
  logic       start_load;
  logic       load_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_hit[b] = bank_valid[b] & (bank_sector[b] == sector);
      bank_free[b] = bank_use[b] == 3'd0;
    end
  end

  assign load_target = bank_free[~last_bank] ? ~last_bank : last_bank;
  // A new load may start in the cycle of the last read of the one before, so loads run back to back.
  assign load_free = ~loading | (load_word == LAST_WORD);
  assign grant = request & ~const_pending & ((|bank_hit) | (load_free & (|bank_free)));
  assign granted_bank = (|bank_hit) ? bank_hit[1] : load_target;
  assign start_load = grant & ~(|bank_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_sector[b] <= '0;
        bank_use[b] <= '0;
      end
      bank_valid <= '0;
      last_bank <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_use[b] <= bank_use[b] + {2'd0, grant && granted_bank == 1'(b)} - {2'd0, release_valid && release_bank == 1'(b)};
      end
      if (const_write) begin
        bank_valid <= '0;
      end
      if (start_load) begin
        bank_valid[load_target] <= 1'b1;
        bank_sector[load_target] <= sector;
      end
      if (grant) begin
        last_bank <= granted_bank;
      end
    end
  end

  // LOAD SEQUENCER
  logic       load_bank;
  logic [8:0] load_address;
  logic       tag1_valid;
  logic       tag1_bank;
  logic [3:0] tag1_word;
  logic       tag2_valid;
  logic       tag2_bank;
  logic [3:0] tag2_word;


  // The bank is marked ready when word 10 is written, with four words still to come. A combination issued after
  // that reads row order i at 2 + i cycles after its issue, which is later than the load writes that row.
  localparam logic [3:0] READY_WORD = 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_bank <= 1'b0;
      load_word <= '0;
      load_address <= '0;
    end else if (start_load) begin
      loading <= 1'b1;
      load_bank <= load_target;
      load_word <= FIRST_WORD;
      load_address <= {sector, 3'd0} + {1'b0, sector, 2'd0} + 9'(FIRST_WORD);
    end else if (loading) begin
      loading <= load_word != LAST_WORD;
      if (load_word == 4'(CONST_WORDS - 1)) begin
        load_word <= '0;
        load_address <= load_address - 9'(CONST_WORDS - 1);
      end else begin
        load_word <= load_word + 4'd1;
        load_address <= load_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_bank <= 1'b0;
      tag1_word <= '0;
      tag2_valid <= 1'b0;
      tag2_bank <= 1'b0;
      tag2_word <= '0;
      bank_ready <= '0;
    end else begin
      tag1_valid <= loading;
      tag1_bank <= load_bank;
      tag1_word <= load_word;
      tag2_valid <= tag1_valid;
      tag2_bank <= tag1_bank;
      tag2_word <= tag1_word;
      if (start_load) begin
        bank_ready[load_target] <= 1'b0;
      end
      if (tag2_valid && tag2_word == READY_WORD) begin
        bank_ready[tag2_bank] <= 1'b1;
      end
    end
  end

  // MEMORY PORT
  assign memory_select = const_write | loading;
  assign memory_write = const_write;
  assign memory_address = const_write ? cfg_address[8:0] : load_address;
  assign memory_write_data = cfg_word;

  // HALF-BANK DATA
  // Each half bank (words 0 to 5 or 6 to 11) sees the read data only while one of its own words is written,
  // and zero otherwise. A flop with its clock off still draws power on every change at its input, and
  // without this every read would reach all 1536 bank flops.
  logic [1:0][1:0][63:0] half_data;

  for (genvar b = 0; b < 2; b++) begin : g_half
    for (genvar h = 0; h < 2; h++) begin : g_data
      logic open;

      assign open = tag2_valid && tag2_bank == 1'(b) && (tag2_word >= FIRST_WORD) == 1'(h);
      assign half_data[b][h] = open ? memory_read_data : '0;
    end
  end

  // CONSTANT BANK
  // Each bank word has its own clock gate in place of a load enable on 64 flops.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < CONST_WORDS; w++) begin : g_word
      logic word_clk;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (tag2_valid && tag2_bank == 1'(b) && tag2_word == 4'(w)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [63:0] value;

      always_ff @(posedge word_clk) begin
        value <= half_data[b][w >= CONST_WORDS / 2];
      end

      assign bank[b][w] = value;
    end
  end

endmodule
