// XY route of a token, taken when it is written into a buffer.
module opn_router_route
  import opn_pkg::*;
(
  input  logic             host,
  input  logic [2:0]       dst_row,
  input  logic [2:0]       dst_col,
  input  logic [2:0]       row,
  input  logic [2:0]       col,
  output logic [PORTS-1:0] route      // one-hot output port
);

  always_comb begin
    route = '0;
    if (host) begin
      route[P_WEST] = 1'b1;
    end else if (dst_col > col) begin
      route[P_EAST] = 1'b1;
    end else if (dst_col < col) begin
      route[P_WEST] = 1'b1;
    end else if (dst_row > row) begin
      route[P_SOUTH] = 1'b1;
    end else if (dst_row < row) begin
      route[P_NORTH] = 1'b1;
    end else begin
      route[P_LOCAL] = 1'b1;
    end
  end

endmodule
