// Two-stage level synchronizer into the clk domain.
module opn_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,     // asynchronous, active low
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      sync_q  <= '0;
    end else begin
      stage_q <= d;
      sync_q  <= stage_q;
    end
  end

  assign q = sync_q;

endmodule
