// Checks inside the chip on the link-reset bookkeeping, bound into the top bench by runs that compile this file.
module spitfire_probes;

  import spitfire_tb_pkg::*;

  initial probes_attached = 1;

  // ROAD READER BALANCE
  // Counted flushes less seed aborts. The top lets at most ten counted flushes lead and one trail, so a value
  // outside -1 to 10 means that a reset was counted twice or lost.
  function automatic bit balance_legal(logic signed [15:0] balance);
    return $isunknown(balance) || (balance >= -1 && balance <= 10);
  endfunction

  function automatic void balance_failed(int wedge, logic signed [15:0] balance);
    spitfire_tb.fail($sformatf("wedge %0d road reader reset_balance is %0d, outside -1 to 10", wedge, balance));
  endfunction

  a_balance0: assert property (@(posedge spitfire_tb.core_clk)
                               balance_legal($signed(spitfire_tb.dut.u_wedge0.u_road_reader.reset_balance)))
    else balance_failed(0, $sampled($signed(spitfire_tb.dut.u_wedge0.u_road_reader.reset_balance)));
  a_balance1: assert property (@(posedge spitfire_tb.core_clk)
                               balance_legal($signed(spitfire_tb.dut.u_wedge1.u_road_reader.reset_balance)))
    else balance_failed(1, $sampled($signed(spitfire_tb.dut.u_wedge1.u_road_reader.reset_balance)));
  a_balance2: assert property (@(posedge spitfire_tb.core_clk)
                               balance_legal($signed(spitfire_tb.dut.u_wedge2.u_road_reader.reset_balance)))
    else balance_failed(2, $sampled($signed(spitfire_tb.dut.u_wedge2.u_road_reader.reset_balance)));
  a_balance3: assert property (@(posedge spitfire_tb.core_clk)
                               balance_legal($signed(spitfire_tb.dut.u_wedge3.u_road_reader.reset_balance)))
    else balance_failed(3, $sampled($signed(spitfire_tb.dut.u_wedge3.u_road_reader.reset_balance)));

  // ABORT WORDS AT A LINK RESET
  // strip_route overwrites its output registers on link_abort, so a flagged strip abort still waiting there would
  // be lost. The seed abort that waits in seed_split is taken from its own flags and the output handshake, so
  // that the record does not rest on the join logic under test.
  logic       link_abort;
  logic [3:0] strip_valid;
  logic [3:0] strip_flagged;
  logic [3:0] seed_waiting;

  assign link_abort = spitfire_tb.dut.link_abort;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      strip_valid[w] = spitfire_tb.dut.u_strip_route.wedge_valid[w];
      strip_flagged[w] = spitfire_tb.dut.u_strip_route.wedge_data[w][31:30] == 2'b11
                         && spitfire_tb.dut.u_strip_route.wedge_data[w][0];
      seed_waiting[w] = spitfire_tb.dut.u_seed_split.abort_pending[w] && spitfire_tb.dut.u_seed_split.wedge_valid[w]
                        && !spitfire_tb.dut.u_seed_split.wedge_ready[w];
    end
  end

  a_strip_abort_taken: assert property (@(posedge spitfire_tb.core_clk)
                                        link_abort === 1'b1 |-> (strip_valid & strip_flagged) == 4'b0000)
    else spitfire_tb.fail($sformatf("link_abort while strip_route still holds a flagged abort for wedges %b",
                                    $sampled(strip_valid & strip_flagged)));

  always @(posedge spitfire_tb.core_clk) begin
    if (link_abort === 1'b1) seed_aborts_waiting.push_back(seed_waiting);
  end

endmodule

bind spitfire_tb spitfire_probes u_probes ();
