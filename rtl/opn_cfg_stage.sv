// Configuration chain stage of a partition, running west to east.
module opn_cfg_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [2:0] in_row,
  input  logic [2:0] in_col,
  input  logic [1:0] in_split,
  input  logic       in_clear,
  output logic       out_valid,
  output logic [2:0] out_row,
  output logic [2:0] out_col,
  output logic [1:0] out_split,
  output logic       out_clear,
  output logic       valid,       // own word
  output logic [2:0] row,
  output logic [2:0] col,
  output logic [1:0] split,
  output logic       clear        // store clear pulse
);

  logic       valid_q;
  logic [2:0] row_q;
  logic [2:0] col_q;
  logic [2:0] next_col_q;   // column of the east neighbour
  logic [1:0] split_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      row_q      <= '0;
      col_q      <= '0;
      next_col_q <= '0;
      split_q    <= '0;
      clear_q    <= 1'b0;
    end else begin
      valid_q    <= in_valid;
      row_q      <= in_row;
      col_q      <= in_col;
      next_col_q <= in_col + 3'd1;
      split_q    <= in_split;
      clear_q    <= in_clear;
    end
  end

  assign out_valid = valid_q;
  assign out_row = row_q;
  assign out_col = next_col_q;
  assign out_split = split_q;
  assign out_clear = clear_q;

  assign valid = valid_q;
  assign row = row_q;
  assign col = col_q;
  assign split = split_q;
  assign clear = clear_q;

endmodule
