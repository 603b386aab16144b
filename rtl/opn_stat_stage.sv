// Status chain stage of a partition, running east to west.
module opn_stat_stage
  import opn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [ENTRIES_W-1:0] in_entries,
  input  logic [EVENTS_W-1:0]  in_noroom,
  input  logic [EVENTS_W-1:0]  in_clash,
  input  logic [10:0]          entries,       // own valid entries, 0 to 1,024
  input  logic [EVENTS_W-1:0]  noroom,
  input  logic [EVENTS_W-1:0]  clash,
  output logic [ENTRIES_W-1:0] out_entries,
  output logic [EVENTS_W-1:0]  out_noroom,
  output logic [EVENTS_W-1:0]  out_clash
);

  logic [ENTRIES_W-1:0] entries_q;
  logic [EVENTS_W-1:0]  noroom_q;
  logic [EVENTS_W-1:0]  clash_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_q <= '0;
      noroom_q  <= '0;
      clash_q   <= '0;
    end else begin
      entries_q <= in_entries + ENTRIES_W'(entries);
      noroom_q  <= in_noroom + noroom;
      clash_q   <= in_clash + clash;
    end
  end

  assign out_entries = entries_q;
  assign out_noroom = noroom_q;
  assign out_clash = clash_q;

endmodule
