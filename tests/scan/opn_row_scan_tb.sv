// Shifts a random pattern through the row's chains, each on its own clock alone.
module opn_row_scan_tb #(
  parameter int CYCLES = 1000,
  parameter int SEED   = 1
);

  logic        clk;
  logic        reg_clk;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  opn_row dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (1'b1),
    .reg_rst_n        (1'b1),
    .row_id           (3'd0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .inj_data         ('0),
    .inj_valid        ('0),
    .inj_ready        (),
    .ej_data          (),
    .ej_valid         (),
    .ej_ready         ('0),
    .nlink_in_flit    ('0),
    .nlink_in_valid   ('0),
    .nlink_in_credit  (),
    .nlink_out_flit   (),
    .nlink_out_valid  (),
    .nlink_out_credit ('0),
    .slink_in_flit    ('0),
    .slink_in_valid   ('0),
    .slink_in_credit  (),
    .slink_out_flit   (),
    .slink_out_valid  (),
    .slink_out_credit ('0),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tvalid    (),
    .m_axis_tready    (1'b0),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_rdata        (),
    .reg_ack          ()
  );

  // SHIFT
  // Chains 0 to 7 shift on clk with reg_clk stopped, then chain 8 on
  // reg_clk with clk stopped, so a chain that mixes the clocks loses its
  // pattern. Outputs are read and inputs driven at each falling edge.
  initial begin
    logic [8:0] driven;
    void'($urandom(SEED));
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      driven = 9'($urandom());
      for (int k = 0; k < 8; k++) begin
        $display("SHIFT %0d %b %b", k, driven[k], scan_out[k]);
      end
      scan_in = driven;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (int t = 0; t < CYCLES; t++) begin
      driven = 9'($urandom());
      $display("SHIFT 8 %b %b", driven[8], scan_out[8]);
      scan_in = driven;
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end
    $finish;
  end

endmodule
