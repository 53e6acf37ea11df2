// Reset synchronizer that asserts and releases on the clock, bypassed to the pin in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,   // asynchronous, from a pin
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // The stages carry no reset of their own, so assertion waits for the clock as well.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // The bypass is a kit cell of its own, so that synthesis cannot merge it into logic that reads the reset. A
  // merged bypass lets the pin reach clock-gate enables without the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
