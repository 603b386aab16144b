// Eject stage: one four-entry FIFO per south PE.
module opn_eject
  import opn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            write,
  input  logic [1:0]                      write_pe,
  input  logic [EJECT_W-1:E_SEQ_HI+1]     write_word,
  output logic [PES-1:0][EJECT_CNT_W-1:0] used,
  output logic [PES*EJECT_W-1:0]          ej_data,
  output logic [PES-1:0]                  ej_valid,
  input  logic [PES-1:0]                  ej_ready
);

  logic [PES-1:0] push;

  for (genvar p = 0; p < PES; p++) begin : g_port
    assign push[p] = write && (write_pe == 2'(p));

    opn_eject_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push[p]),
      .push_word (write_word),
      .used      (used[p]),
      .ej_valid  (ej_valid[p]),
      .ej_data   (ej_data[p*EJECT_W +: EJECT_W]),
      .ej_ready  (ej_ready[p])
    );
  end

  // CHECKS
  a_one_write: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(push));

endmodule
