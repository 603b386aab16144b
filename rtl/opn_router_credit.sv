// Credit return register of one mesh input buffer.
module opn_router_credit
  import opn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,       // start credits may be sent
  input  logic dequeue,
  output logic credit
);

  logic             credit_q;
  logic [CNT_W-1:0] owed_q;        // start credits not yet sent
  logic             start_send;

  // A dequeue takes the cycle, and a start credit due then waits one cycle.
  assign start_send = start && (owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      owed_q   <= CNT_W'(DEPTH);
    end else begin
      credit_q <= dequeue | start_send;
      if (start_send && !dequeue) begin
        owed_q <= owed_q - 1'b1;
      end
    end
  end

  assign credit = credit_q;

endmodule
