// Input queue of the matching unit on the router's local output.
module opn_match_queue
  import opn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [FLIT_W-1:0] push_flit,
  input  logic              pop,
  output logic              not_empty,
  output logic [FLIT_W-1:0] head_flit
);

  logic [CNT_W-1:0]  count;
  logic [CNT_W-1:0]  write_slot;
  logic [FLIT_W-1:0] entry [DEPTH + 1];

  // ENTRIES
  // The queue shifts towards entry 0 on a pop, so the head comes straight from a register and the SRAM
  // address needs no read multiplexer.
  assign write_slot = pop ? count - 1'b1 : count;
  assign entry[DEPTH] = push_flit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              load;
    logic              entry_clk;
    logic [FLIT_W-1:0] flit;

    assign load = pop || (push && (count == CNT_W'(i)));

    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= (push && (write_slot == CNT_W'(i))) ? push_flit : entry[i + 1];
    end

    assign entry[i] = flit;
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign not_empty = (count != '0);
  assign head_flit = entry[0];

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count < CNT_W'(DEPTH));

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> not_empty);

endmodule
