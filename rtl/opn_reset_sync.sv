// Reset synchronizer with asynchronous assertion and synchronous release.
module opn_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw, asynchronous
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q  <= stage_q;
    end
  end

  // The reset pin drives the synchronized reset directly in test mode, so the
  // scan flops behind it see a reset that the tester controls.
  assign rst_n_sync = test_mode ? rst_n : sync_q;

endmodule
