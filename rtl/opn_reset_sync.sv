// Reset synchronizer with asynchronous assertion and synchronous release.
module opn_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw, asynchronous
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_q;
  logic sync_q;
  logic test_mode_n;
  logic bypass_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q  <= stage_q;
    end
  end

  // TEST BYPASS
  // In test mode the reset pin also clears the synchronized reset directly,
  // so the tester controls the reset of the scan flops. The gate is built
  // from kit cells so that a constant test_mode of 0 turns the OR into a
  // constant and leaves no path from the raw reset to the logic behind it.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OR2x2_ASAP7_75t_R u_bypass_or (
    .A (rst_n),
    .B (test_mode_n),
    .Y (bypass_n)
  );

  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (sync_q),
    .B (bypass_n),
    .Y (rst_n_sync)
  );

endmodule
