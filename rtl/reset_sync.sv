// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_first,
  output logic rst_n_out
);

  // Keep the flop's RTL name, which the core instance's output net would
  // otherwise take over in synthesis.
  (* keep *) logic stage1_q;
  logic stage2_q;

  // assert and release on clock edges
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Pass the pin through in test mode, so that a 0 shifted into the
  // synchronizer never resets the domain during scan shift.
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

  // The first stage also feeds the AXI slave's view of the core reset, on
  // the related axi_clk, so that both views come from one sampler of the pin.
  assign rst_n_first = stage1_q;

endmodule
