// ==========================================================================
// reset_sync.sv  Reset synchronizer with test bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // The flops sample the raw reset as data because the scan flops of the
  // library have no asynchronous reset pin.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n_sync = test_mode ? raw_rst_n : stage2_q;

endmodule
