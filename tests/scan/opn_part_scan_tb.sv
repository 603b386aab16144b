// Shifts a random pattern through the partition's sixteen scan segments.
module opn_part_scan_tb #(
  parameter int CYCLES = 1000,
  parameter int SEED   = 1
);

  logic        clk;
  logic [7:0]  east_in;
  logic [7:0]  west_in;
  logic [7:0]  east_out;
  logic [7:0]  west_out;

  opn_part dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .rst_n_out        (),
    .scan_en          (1'b1),
    .scan_en_out      (),
    .test_mode        (1'b1),
    .test_mode_out    (),
    .scan_east_in     (east_in),
    .scan_east_out    (east_out),
    .scan_west_in     (west_in),
    .scan_west_out    (west_out),
    .inj_data         ('0),
    .inj_valid        ('0),
    .inj_ready        (),
    .ej_data          (),
    .ej_valid         (),
    .ej_ready         ('0),
    .nlink_in_flit    ('0),
    .nlink_in_valid   (1'b0),
    .nlink_in_credit  (),
    .nlink_out_flit   (),
    .nlink_out_valid  (),
    .nlink_out_credit (1'b0),
    .slink_in_flit    ('0),
    .slink_in_valid   (1'b0),
    .slink_in_credit  (),
    .slink_out_flit   (),
    .slink_out_valid  (),
    .slink_out_credit (1'b0),
    .wlink_in_flit    ('0),
    .wlink_in_valid   (1'b0),
    .wlink_in_credit  (),
    .wlink_out_flit   (),
    .wlink_out_valid  (),
    .wlink_out_credit (1'b0),
    .elink_in_flit    ('0),
    .elink_in_valid   (1'b0),
    .elink_in_credit  (),
    .elink_out_flit   (),
    .elink_out_valid  (),
    .elink_out_credit (1'b0),
    .cfg_in_valid     (1'b0),
    .cfg_in_row       ('0),
    .cfg_in_col       ('0),
    .cfg_in_split     ('0),
    .cfg_out_valid    (),
    .cfg_out_row      (),
    .cfg_out_col      (),
    .cfg_out_split    (),
    .stat_in_entries  ('0),
    .stat_in_noroom   ('0),
    .stat_in_clash    ('0),
    .stat_out_entries (),
    .stat_out_noroom  (),
    .stat_out_clash   ()
  );

  // SHIFT
  // Outputs are read and new inputs driven at each falling edge, so a bit
  // driven at cycle t appears at a segment's output at cycle t plus its
  // length.
  initial begin
    logic [15:0] seen;
    logic [15:0] driven;
    void'($urandom(SEED));
    clk = 1'b0;
    east_in = '0;
    west_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      seen = {west_out, east_out};
      driven = 16'($urandom());
      east_in = driven[7:0];
      west_in = driven[15:8];
      for (int k = 0; k < 16; k++) begin
        $display("SHIFT %0d %b %b", k, driven[k], seen[k]);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $finish;
  end

endmodule
