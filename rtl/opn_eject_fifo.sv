// Four-entry eject FIFO of one south PE port, with the port's word sequence count.
module opn_eject_fifo
  import opn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [EJECT_W-1:E_SEQ_HI+1] push_word,
  output logic [EJECT_CNT_W-1:0]      used,
  output logic                        ej_valid,
  output logic [EJECT_W-1:0]          ej_data,
  input  logic                        ej_ready
);

  logic [EJECT_DEPTH-1:0] valid;        // filled from entry 0, the head
  logic [EJECT_DEPTH-1:0] valid_above;  // entry i+1 holds a word
  logic [EJECT_DEPTH-1:0] valid_below;  // entry i-1 holds a word, or i is the head
  logic [EJECT_W-1:0]     entry [EJECT_DEPTH + 1];
  logic [E_SEQ_HI:0]      seq;
  logic                   pop;

  // CONTROL
  assign pop = valid[0] && ej_ready;
  assign entry[EJECT_DEPTH] = {push_word, seq};
  assign valid_above = {1'b0, valid[EJECT_DEPTH-1:1]};
  assign valid_below = {valid[EJECT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (push) begin
      seq <= seq + 1'b1;
    end
  end

  // ENTRIES
  // The entries shift towards the head on a pop, so the port is driven straight from the head registers.
  for (genvar i = 0; i < EJECT_DEPTH; i++) begin : g_entry
    logic               occupied;
    logic               write_here;
    logic               load;
    logic               entry_clk;
    logic [EJECT_W-1:0] word;

    assign write_here = push && (pop ? (valid[i] && !valid_above[i]) : (!valid[i] && valid_below[i]));
    assign load = (pop && valid_above[i]) || write_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= 1'b0;
      end else if (push && !pop) begin
        occupied <= valid_below[i];
      end else if (pop && !push) begin
        occupied <= valid_above[i];
      end
    end

    assign valid[i] = occupied;

    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_here ? entry[EJECT_DEPTH] : entry[i + 1];
    end

    assign entry[i] = word;
  end

  // OCCUPANCY
  always_comb begin
    used = '0;
    for (int i = 0; i < EJECT_DEPTH; i++) begin
      used = used + EJECT_CNT_W'(valid[i]);
    end
  end

  assign ej_valid = valid[0];
  assign ej_data = entry[0];

  // CHECKS
  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !valid[EJECT_DEPTH-1]);

  for (genvar i = 1; i < EJECT_DEPTH; i++) begin : g_check
    a_filled_from_head: assert property (@(posedge clk) disable iff (!rst_n)
      valid[i] |-> valid[i-1]);
  end

endmodule
