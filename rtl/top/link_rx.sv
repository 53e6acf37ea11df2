// Link receiver for one input stream, with pin registers and a crossing into the core clock.
module link_rx #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  // LINK SIDE
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             core_reset_in_link_n,
  input  logic [WIDTH-1:0] pin_data,
  input  logic             pin_valid,
  output logic             pin_ready,

  // CORE SIDE
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             link_reset_in_core_n,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             flush;
  logic             ready;
  logic             accept;
  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             fifo_full;
  logic             write;
  logic             input_valid_next;
  logic             skid_valid_next;
  logic             skid_load;
  logic             input_clk;
  logic             skid_clk;

  // LOCAL RESET COPY
  // Each receiver takes its own registered copy of the core reset seen in the link domain, so that its ready pin
  // is driven from the receiver's own registers alone. Like the synchronizer stages, the copy has no reset of its own.
  always_ff @(posedge link_clk) begin
    flush <= !core_reset_in_link_n;
  end

  // PIN HANDSHAKE
  // Ready is gated with the flush as well as registered, so that no word is taken in the cycle in which the flush starts.
  assign pin_ready = ready && !flush;
  assign accept = pin_valid && pin_ready;

  // INPUT AND SKID REGISTERS
  assign head_valid = skid_valid || input_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign write = head_valid && !fifo_full;

  always_comb begin
    input_valid_next = input_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (write) begin
        skid_valid_next = input_valid;
        input_valid_next = accept;
      end
    end else if (input_valid && !write) begin
      skid_valid_next = 1'b1;
      input_valid_next = accept;
    end else begin
      input_valid_next = accept;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (flush) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
    end
  end

  // The data register loads on the ready flop alone, so that the valid pin loads only input_valid and the ready pin
  // drives no enables. A word already in it always leaves in a cycle with ready high, because ready is low while the
  // skid is full. In the first cycle of a flush it may take an idle word, which the flush discards.
  // Both data registers have their own clock gate in place of a load multiplexer.
  assign skid_load = skid_valid_next && !(skid_valid && !write);

  clock_gate u_input_gate (
    .clk       (link_clk),
    .enable    (ready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= pin_data;
  end

  clock_gate u_skid_gate (
    .clk       (link_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= input_data;
  end

  // CROSSING
  async_fifo #(.WIDTH(WIDTH), .DEPTH(8)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (link_clk),
    .write_rst_n (link_rst_n),
    .write_flush (flush),
    .write_valid (head_valid),
    .write_data  (head_data),
    .write_full  (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_flush  (!link_reset_in_core_n),
    .read_valid  (out_valid),
    .read_data   (out_data),
    .read_ready  (out_ready)
  );

endmodule
