// Hit memory of one layer, written on port A and read on port B.
module sram_hit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  logic [15:0] macro_data;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // READ DATA REGISTER
  // DOUT changes only after a read on port B, so the register is clocked only in the cycle after one.
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= read_enable;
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
