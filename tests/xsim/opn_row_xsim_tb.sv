`timescale 1ns/1ps

// Checks in four states that no control output of the row is unknown once both resets have acted.
module opn_row_xsim_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 300;
  localparam int SETTLE       = 4;        // edges of the slower clock for the resets to reach every register

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic [31:0]  inj_ready;
  logic [31:0]  ej_valid;
  logic [7:0]   nlink_in_credit;
  logic [7:0]   nlink_out_valid;
  logic [7:0]   slink_in_credit;
  logic [7:0]   slink_out_valid;
  logic         s_axis_tready;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         reg_ack;

  opn_row dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .row_id           (3'd2),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .inj_data         ('0),
    .inj_valid        ('0),
    .inj_ready        (inj_ready),
    .ej_data          (),
    .ej_valid         (ej_valid),
    .ej_ready         ('1),
    .nlink_in_flit    ('0),
    .nlink_in_valid   ('0),
    .nlink_in_credit  (nlink_in_credit),
    .nlink_out_flit   (),
    .nlink_out_valid  (nlink_out_valid),
    .nlink_out_credit ('0),
    .slink_in_flit    ('0),
    .slink_in_valid   ('0),
    .slink_in_credit  (slink_in_credit),
    .slink_out_flit   (),
    .slink_out_valid  (slink_out_valid),
    .slink_out_credit ('0),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         ('0),
    .reg_wdata        ('0),
    .reg_rdata        (),
    .reg_ack          (reg_ack)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.4685 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CHECK
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  task automatic check(string name, logic [63:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        errors++;
        if (errors <= 20) begin
          $display("XSIM %0.3f ns %s[%0d] is %b", $realtime, name, i, value[i]);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("inj_ready", 64'(inj_ready), 32);
      check("ej_valid", 64'(ej_valid), 32);
      check("nlink_in_credit", 64'(nlink_in_credit), 8);
      check("nlink_out_valid", 64'(nlink_out_valid), 8);
      check("slink_in_credit", 64'(slink_in_credit), 8);
      check("slink_out_valid", 64'(slink_out_valid), 8);
      check("s_axis_tready", 64'(s_axis_tready), 1);
      check("m_axis_tkeep", 64'(m_axis_tkeep), 16);
      check("m_axis_tlast", 64'(m_axis_tlast), 1);
      check("m_axis_tvalid", 64'(m_axis_tvalid), 1);
      check("reg_ack", 64'(reg_ack), 1);
`ifndef NETLIST
      check("cfg_valid", 64'(dut.cfg_valid), 9);
`endif
      checked++;
    end
  end

  // RESETS
  // Both resets are asserted together from the start and released apart,
  // then the inputs stay idle.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (SETTLE) @(posedge reg_clk);
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (errors != 0) begin
      $error("XSIM FAIL: %0d unknown control output bits over %0d cycles", errors, checked);
    end else begin
      $display("XSIM PASS: no unknown control output over %0d cycles (inj_ready %h, s_axis_tready %b)",
               checked, inj_ready, s_axis_tready);
    end
    $finish;
  end

endmodule
