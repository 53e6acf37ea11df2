// Track FIFO of two SRAMs, written on the core clock and read on the link clock into the track port.
module track_fifo (
  input  logic        scan_en,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_reset_in_core_n,
  input  logic        write_valid,
  input  logic [62:0] write_data,   // the top bit of a track word is always zero
  output logic        full,

  // LINK SIDE
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        core_reset_in_link_n,
  output logic        track_valid,
  output logic [63:0] track_data,
  input  logic        track_ready
);

  logic        write;
  logic [8:0]  write_bin;
  logic [8:0]  write_gray;
  logic [7:0]  write_gray_low;
  logic [8:0]  write_bin_next;
  logic [8:0]  write_gray_synced;
  logic [8:0]  read_bin;
  logic [8:0]  read_gray;
  logic [7:0]  read_gray_low;
  logic [8:0]  read_bin_next;
  logic [8:0]  read_gray_synced;
  logic        link_flush;
  logic        read;
  logic [63:0] read_data;
  logic        dequeue;
  logic        out_free;
  logic [2:0]  held;           // words read but not yet taken from the port
  logic        sram_valid;     // word on the SRAM output not yet in the output register
  logic        dout_load;
  logic        dout_clk;
  logic        dout_valid;
  logic [63:0] dout_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        dout_move;
  logic        track_load;
  logic        track_clk;
  logic        write_pointer_clk;
  logic        skid_clk;

  // WRITE POINTER
  // The FIFO reads as full while the link side is in reset, so that tracks wait in beam correction.
  assign full = (write_gray == {~read_gray_synced[8:7], read_gray_synced[6:0]}) || !link_reset_in_core_n;
  assign write = write_valid && !full;
  assign write_bin_next = write_bin + 9'd1;

  // The gate stays open during reset. A reset that is low from the first cycle
  // has no falling edge, so the registers behind the gate take it on a clock edge.
  clock_gate u_write_pointer_gate (
    .clk       (core_clk),
    .enable    (write || !link_reset_in_core_n || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin <= '0;
      write_gray_low <= '0;
    end else if (!link_reset_in_core_n) begin
      write_bin <= '0;
      write_gray_low <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray_low <= write_bin_next[7:0] ^ write_bin_next[8:1];
    end
  end

  assign write_gray = {write_bin[8], write_gray_low};

  // STORAGE
  sram_fifo u_sram_fifo_lo (
    .write_clk     (core_clk),
    .write_enable  (write),
    .write_address (write_bin[7:0]),
    .write_data    (write_data[31:0]),
    .read_clk      (link_clk),
    .read_enable   (read),
    .read_address  (read_bin[7:0]),
    .read_data     (read_data[31:0])
  );

  sram_fifo u_sram_fifo_hi (
    .write_clk     (core_clk),
    .write_enable  (write),
    .write_address (write_bin[7:0]),
    .write_data    ({1'b0, write_data[62:32]}),
    .read_clk      (link_clk),
    .read_enable   (read),
    .read_address  (read_bin[7:0]),
    .read_data     (read_data[63:32])
  );

  // POINTER CROSSINGS
  sync_2ff #(.WIDTH(9)) u_sync_write_gray (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_2ff #(.WIDTH(9)) u_sync_read_gray (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ POINTER
  // Reads are issued against four holding places (SRAM output, output register, skid and port register) from
  // registers alone, so that track_ready loads nothing but the port stage. A word taken at the port reaches this
  // count one cycle late, and the fourth place keeps one read per cycle through that delay.
  assign link_flush = !core_reset_in_link_n;
  assign held = 3'(sram_valid) + 3'(dout_valid) + 3'(skid_valid) + 3'(track_valid);
  assign read = (read_gray != write_gray_synced) && !link_flush && (held < 3'd4);
  assign read_bin_next = read_bin + 9'd1;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_bin <= '0;
      read_gray_low <= '0;
    end else if (link_flush) begin
      read_bin <= '0;
      read_gray_low <= '0;
    end else if (read) begin
      read_bin <= read_bin_next;
      read_gray_low <= read_bin_next[7:0] ^ read_bin_next[8:1];
    end
  end

  assign read_gray = {read_bin[8], read_gray_low};

  // OUTPUT STAGES
  // The SRAM holds its output until the next read. The output register has its own clock gate in place of a load
  // multiplexer, so that DOUT still goes straight into a flop while a word waits there.
  assign dout_move = dout_valid && !skid_valid;
  assign dout_load = sram_valid && (!dout_valid || dout_move);

  clock_gate u_dout_gate (
    .clk       (link_clk),
    .enable    (dout_load),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_data <= read_data;
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sram_valid <= 1'b0;
      dout_valid <= 1'b0;
    end else if (link_flush) begin
      sram_valid <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      sram_valid <= read || (sram_valid && !dout_load);
      dout_valid <= dout_load || (dout_valid && !dout_move);
    end
  end

  // The skid copies every word that leaves the output register, so that its load does not wait for track_ready.
  // Its valid flag alone says whether the port took the word instead.
  clock_gate u_skid_gate (
    .clk       (link_clk),
    .enable    (dout_move),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= dout_data;
  end

  // TRACK PORT
  // track_ready loads only track_valid, the skid's valid flag and the clock gate of track_data. The 64 data flops
  // spread over the width of the stream, so their load goes through the gate, which can stand by the ready pin.
  // A core reset seen here flushes the stages behind the port register but leaves an offered track in place.
  assign dequeue = track_valid && track_ready;
  assign out_free = !track_valid || dequeue;
  assign track_load = out_free && (skid_valid || dout_valid);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !link_flush && !out_free && (skid_valid || dout_valid);
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      track_valid <= 1'b0;
    end else if (out_free) begin
      track_valid <= !link_flush && (skid_valid || dout_valid);
    end
  end

  clock_gate u_track_gate (
    .clk       (link_clk),
    .enable    (track_load),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_data <= skid_valid ? skid_data : dout_data;
  end

endmodule
