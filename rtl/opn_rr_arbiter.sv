// Round-robin arbiter whose priority moves past the winner when a grant is taken.
module opn_rr_arbiter #(
  parameter int N = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,   // grant taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] mask_q;           // requesters above the last winner
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  // LOWEST REQUEST ABOVE THE LAST WINNER, ELSE LOWEST REQUEST
  assign masked = request & mask_q;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (|masked) ? masked_grant : plain_grant;

  // PRIORITY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (advance) begin
      mask_q <= ~(grant | (grant - 1'b1));
    end
  end

  // ASSERTIONS
  a_grant_onehot : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (grant - 1'b1)) == '0);
  a_grant_requested : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~request) == '0);
  a_advance_granted : assert property (@(posedge clk) disable iff (!rst_n)
    !advance || (grant != '0));

endmodule
