// Two-entry eject FIFO of one south PE port, with the port's word sequence count.
module opn_eject_fifo
  import opn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [EJECT_W-1:E_SEQ_HI+1] push_word,
  output logic [1:0]                  used,
  output logic                        ej_valid,
  output logic [EJECT_W-1:0]          ej_data,
  input  logic                        ej_ready
);

  logic                 head_valid;
  logic                 tail_valid;
  logic [EJECT_W-1:0]   head_word;
  logic [EJECT_W-1:0]   tail_word;
  logic [E_SEQ_HI:0]    seq;
  logic                 pop;
  logic                 head_load;
  logic                 tail_load;
  logic [EJECT_W-1:0]   new_word;

  // CONTROL
  assign pop = head_valid && ej_ready;
  assign head_load = (pop && tail_valid) || (push && (!head_valid || pop));
  assign tail_load = push && head_valid && (tail_valid || !pop);
  assign new_word = {push_word, seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      seq <= '0;
    end else begin
      head_valid <= head_valid ? (!pop || tail_valid || push) : push;
      tail_valid <= tail_valid ? (!pop || push) : (push && head_valid && !pop);
      if (push) begin
        seq <= seq + 1'b1;
      end
    end
  end

  // STORAGE
  logic head_clk;
  logic tail_clk;

  opn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  opn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= tail_valid ? tail_word : new_word;
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= new_word;
  end

  assign used = {1'b0, head_valid} + {1'b0, tail_valid};
  assign ej_valid = head_valid;
  assign ej_data = head_word;

  // CHECKS
  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !(head_valid && tail_valid));

  a_tail_behind_head: assert property (@(posedge clk) disable iff (!rst_n)
    tail_valid |-> head_valid);

endmodule
