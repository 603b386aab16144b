// Inject FIFO of one north PE with a registered ready.
module opn_inject_fifo
  import opn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_valid,
  input  logic [FLIT_W-1:0] inj_data,
  input  logic [PORTS-1:0]  inj_route,
  input  logic              inj_valid,
  output logic              inj_ready,
  input  logic              dequeue,
  output logic [FLIT_W-1:0] head_flit,
  output logic [PORTS-1:0]  request
);

  logic             ready_q;
  logic             push;
  logic [CNT_W-1:0] count;
  logic             room;

  assign push = inj_valid & ready_q;

  opn_input_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (push),
    .write_flit  (inj_data),
    .write_route (inj_route),
    .dequeue     (dequeue),
    .head_flit   (head_flit),
    .request     (request),
    .count       (count)
  );

  // READY FOR THE NEXT CYCLE
  // A dequeue always leaves room, so the late dequeue only overrides the
  // room check made from the registered count.
  assign room = (count + CNT_W'(push)) < CNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid & (room | dequeue);
    end
  end

  // The synchronized reset asserts asynchronously, so gating with it keeps
  // ready low from the moment reset asserts, before the next clock edge.
  assign inj_ready = ready_q & rst_n;

endmodule
