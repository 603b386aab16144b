// Output port of the router: arbiter, crossbar column, output register and credit counter.
module opn_router_output
  import opn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PORTS-1:0]              request,     // one bit per input
  input  logic [PORTS-1:0][FLIT_W-1:0]  in_flit,
  input  logic                          credit_in,   // late, straight from the link
  output logic [PORTS-1:0]              grant,       // from registered requests
  output logic                          send_ok,     // credit available, late
  output logic [FLIT_W-1:0]             out_flit,
  output logic                          out_valid
);

  logic              send;
  logic [FLIT_W-1:0] crossbar_flit;
  logic              out_clk;
  logic [FLIT_W-1:0] out_flit_q;
  logic              out_valid_q;
  logic [CNT_W-1:0]  count_q;
  logic              nonzero_q;      // count_q != 0
  logic [CNT_W-1:0]  count_d;
  logic              nonzero_d;
  logic [CNT_W-1:0]  count_credit;   // next count with a credit in
  logic              nonzero_credit;
  logic [CNT_W-1:0]  count_none;     // next count without one
  logic              nonzero_none;

  // ARBITER
  opn_rr_arbiter #(
    .N (PORTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (send),
    .grant   (grant)
  );

  // LATE CREDIT QUALIFIER
  // The incoming credit arrives late in the cycle, so it only qualifies the
  // grant on the output register enable and, in the router, the dequeue.
  assign send_ok = nonzero_q | credit_in;
  assign send = (grant != '0) & send_ok;

  // CROSSBAR COLUMN
  always_comb begin
    crossbar_flit = '0;
    for (int i = 0; i < PORTS; i++) begin
      crossbar_flit = crossbar_flit | (in_flit[i] & {FLIT_W{grant[i]}});
    end
  end

  // OUTPUT REGISTER
  opn_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit_q <= crossbar_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  assign out_flit = out_flit_q;
  assign out_valid = out_valid_q;

  // CREDIT COUNTER
  // Both outcomes of the incoming credit are prepared, so it only selects.
  always_comb begin
    if (grant != '0) begin
      count_credit = count_q;
      nonzero_credit = nonzero_q;
    end else begin
      count_credit = count_q + 1'b1;
      nonzero_credit = 1'b1;
    end

    if ((grant != '0) && nonzero_q) begin
      count_none = count_q - 1'b1;
      nonzero_none = count_q != CNT_W'(1);
    end else begin
      count_none = count_q;
      nonzero_none = nonzero_q;
    end
  end

  assign count_d = credit_in ? count_credit : count_none;
  assign nonzero_d = credit_in ? nonzero_credit : nonzero_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q   <= '0;
      nonzero_q <= 1'b0;
    end else begin
      count_q   <= count_d;
      nonzero_q <= nonzero_d;
    end
  end

  // ASSERTIONS
  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
    count_q <= CNT_W'(DEPTH));
  a_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_in && count_q == CNT_W'(DEPTH)));
  a_credit_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(send && count_q == '0 && !credit_in));
  a_nonzero_copy : assert property (@(posedge clk) disable iff (!rst_n)
    nonzero_q == (count_q != '0));

endmodule
