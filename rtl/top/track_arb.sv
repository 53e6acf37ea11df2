// Track arbiter that serves the wedges round robin and closes each event with one end-of-event word.
module track_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FROM THE BEST SELECTORS
  input  logic [3:0]       in_valid,
  input  logic [3:0]       in_end,
  input  logic [3:0][59:0] in_fields,
  output logic [3:0]       in_take,

  input  logic             reject,      // configuration rejected, from the decoder

  // TO BEAM CORRECTION
  output logic             out_valid,
  output logic [62:0]      out_word,    // track word below its top bit, which is zero for both kinds
  input  logic             out_ready
);

  import svt_pkg::*;

  logic [1:0]  last;               // wedge served last
  logic        rejected;
  logic        out_free;
  logic [3:0]  track_request;
  logic        all_ended;
  logic        grant_valid;
  logic [1:0]  grant;
  logic        emit_end;
  logic [62:0] end_word;
  logic        out_load;
  logic        out_clk;

  assign out_free = !out_valid || out_ready;

  // REQUESTS
  assign track_request = in_valid & ~in_end;
  assign all_ended = &(in_valid & in_end);

  // ROUND ROBIN
  always_comb begin
    grant_valid = 1'b0;
    grant = last;
    for (int i = 4; i >= 1; i--) begin
      if (track_request[2'(last + i[1:0])]) begin
        grant_valid = 1'b1;
        grant = 2'(last + i[1:0]);
      end
    end
  end

  assign emit_end = out_free && !grant_valid && all_ended;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      in_take[w] = emit_end || (out_free && grant_valid && (grant == w[1:0]));
    end
  end

  // END-OF-EVENT WORD
  always_comb begin
    end_word = '0;
    end_word[62] = TRACK_END[0];
    end_word[61] = in_fields[0][8] || in_fields[1][8] || in_fields[2][8] || in_fields[3][8];
    end_word[60] = rejected || reject;
    end_word[7:0] = in_fields[0][7:0];
    for (int w = 0; w < 4; w++) begin
      end_word[56 + w] = in_fields[w][9];
      end_word[40 + 4*w +: 4] = in_fields[w][17:14];
      end_word[24 + 4*w +: 4] = in_fields[w][13:10];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last <= 2'd3;
      rejected <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= grant_valid || all_ended;
      end
      if (out_free && grant_valid) begin
        last <= grant;
      end
      if (emit_end) begin
        rejected <= 1'b0;
      end else if (reject) begin
        rejected <= 1'b1;
      end
    end
  end

  // The output word has its own clock gate in place of a load multiplexer on 63 flops.
  assign out_load = out_free && (grant_valid || all_ended);

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= grant_valid ? {TRACK_TRACK[0], grant, in_fields[grant]} : end_word;
  end

endmodule
