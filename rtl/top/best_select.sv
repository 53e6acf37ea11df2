// Best-fit selector that keeps the lowest chi-square of each road and passes end words in order.
module best_select (
  input  logic        clk,
  input  logic        rst_n,

  // WEDGE FIT PORT
  input  logic        fit_valid,
  input  logic        fit_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [89:0] fit_data,     // curvature bits [35:32] do not reach the track word
  // verilator lint_on UNUSEDSIGNAL
  output logic        fit_ready,

  // TO THE ARBITER
  output logic        out_valid,
  output logic        out_end,      // end word, with its fields in out_fields[17:0]
  output logic [59:0] out_fields,   // track word below the wedge field
  input  logic        out_take,

  output logic        road_empty    // one cycle per empty-road word
);

  import svt_pkg::*;

  logic        in_road;             // a fit of the current road is held
  logic [31:0] best_chi2;
  logic [15:0] best_d0;
  logic [15:0] best_phi;
  logic [11:0] best_curvature;
  logic        take;
  logic [1:0]  kind;
  logic        better;
  logic [31:4] pick_chi2;
  logic [15:0] pick_d0;
  logic [15:0] pick_phi;
  logic [11:0] pick_curvature;
  logic [7:0]  pick_chi8;
  logic        emit_track;
  logic        emit_end;

  assign fit_ready = !out_valid || out_take;
  assign take = fit_valid && fit_ready;
  assign kind = fit_data[89:88];

  // COMPARE
  // A later fit wins only when strictly lower, so the first of equal fits is kept.
  assign better = !in_road || (fit_data[31:0] < best_chi2);
  assign pick_chi2 = better ? fit_data[31:4] : best_chi2[31:4];
  assign pick_d0 = better ? fit_data[79:64] : best_d0;
  assign pick_phi = better ? fit_data[63:48] : best_phi;
  assign pick_curvature = better ? fit_data[47:36] : best_curvature;
  // Chi-square in steps of 16, saturating at code 255 from 4,080 up.
  assign pick_chi8 = (|pick_chi2[31:12]) ? 8'hff : pick_chi2[11:4];

  assign emit_track = take && (kind == FIT_FIT) && fit_last;
  assign emit_end = take && (kind == FIT_END);

  // ROAD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_road <= 1'b0;
      out_valid <= 1'b0;
      road_empty <= 1'b0;
    end else begin
      if (take && (kind == FIT_FIT)) begin
        in_road <= !fit_last;
      end
      if (emit_track || emit_end) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
      road_empty <= take && (kind == FIT_EMPTY);
    end
  end

  always_ff @(posedge clk) begin
    if (take && (kind == FIT_FIT) && better) begin
      best_chi2 <= fit_data[31:0];
      best_d0 <= fit_data[79:64];
      best_phi <= fit_data[63:48];
      best_curvature <= fit_data[47:36];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (emit_track) begin
      out_end <= 1'b0;
      out_fields <= {fit_data[87:82], fit_data[81], fit_data[80], pick_d0, pick_phi, pick_curvature, pick_chi8};
    end else if (emit_end) begin
      out_end <= 1'b1;
      out_fields <= {42'd0, fit_data[17:0]};
    end
  end

endmodule
