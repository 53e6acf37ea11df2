// Constant memory of one wedge on a single port.
module sram_const (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (select & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  // DOUT changes only after a read, so the register is clocked only in the cycle after one. The enable
  // comes from a flop, which keeps it clear of the macro's late output.
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= select & ~write;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Clock to DOUT leaves no room for logic, so the read data goes straight into this register.
  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
