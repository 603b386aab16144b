// One row of the operand network: eight partitions, the AXI4-Stream bridge and the register port.
module opn_row
  import opn_pkg::*;
(
  input  logic                          clk,
  input  logic                          reg_clk,
  input  logic                          rst_n,
  input  logic                          reg_rst_n,
  input  logic [2:0]                    row_id,
  input  logic                          scan_en,
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]                    scan_out,

  input  logic [PARTS*PES*FLIT_W-1:0]   inj_data,
  input  logic [PARTS*PES-1:0]          inj_valid,
  output logic [PARTS*PES-1:0]          inj_ready,
  output logic [PARTS*PES*EJECT_W-1:0]  ej_data,
  output logic [PARTS*PES-1:0]          ej_valid,
  input  logic [PARTS*PES-1:0]          ej_ready,

  input  logic [PARTS*FLIT_W-1:0]       nlink_in_flit,
  input  logic [PARTS-1:0]              nlink_in_valid,
  output logic [PARTS-1:0]              nlink_in_credit,
  output logic [PARTS*FLIT_W-1:0]       nlink_out_flit,
  output logic [PARTS-1:0]              nlink_out_valid,
  input  logic [PARTS-1:0]              nlink_out_credit,
  input  logic [PARTS*FLIT_W-1:0]       slink_in_flit,
  input  logic [PARTS-1:0]              slink_in_valid,
  output logic [PARTS-1:0]              slink_in_credit,
  output logic [PARTS*FLIT_W-1:0]       slink_out_flit,
  output logic [PARTS-1:0]              slink_out_valid,
  input  logic [PARTS-1:0]              slink_out_credit,

  input  logic [127:0]                  s_axis_tdata,
  input  logic [15:0]                   s_axis_tkeep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          s_axis_tlast,     // not used by the bridge
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axis_tvalid,
  output logic                          s_axis_tready,
  output logic [127:0]                  m_axis_tdata,
  output logic [15:0]                   m_axis_tkeep,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,

  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [9:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_ack
);

  localparam int PART_INJ_W = PES * FLIT_W;
  localparam int PART_EJ_W  = PES * EJECT_W;

  logic                              core_rst_n;
  logic                              cfg_head_valid_q;
  logic [1:0]                        split;
  logic                              store_clear;
  logic                              keep_error;

  logic                              front_req;
  logic                              front_we;
  logic [9:0]                        front_addr;
  logic [15:0]                       front_wdata;
  logic                              core_ack;
  logic [31:0]                       core_rdata;

  // Index b of these chains is the boundary on the west side of partition b,
  // so boundary 0 is the west region and boundary PARTS the east region.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS:0]                    rst_chain;
  logic [PARTS:0]                    scan_en_chain;
  logic [PARTS:0]                    test_mode_chain;
  logic [PARTS:0][7:0]               scan_east;
  logic [PARTS:0][7:0]               scan_west;
  logic [PARTS:0][FLIT_W-1:0]        east_flit;
  logic [PARTS:0]                    east_valid;
  logic [PARTS:0]                    east_credit;
  logic [PARTS:0][FLIT_W-1:0]        west_flit;
  logic [PARTS:0]                    west_valid;
  logic [PARTS:0]                    west_credit;
  logic [PARTS:0]                    cfg_valid;
  logic [PARTS:0][2:0]               cfg_row;
  logic [PARTS:0][2:0]               cfg_col;
  logic [PARTS:0][1:0]               cfg_split;
  logic [PARTS:0]                    cfg_clear;
  logic [PARTS:0][ENTRIES_W-1:0]     stat_entries;
  logic [PARTS:0][EVENTS_W-1:0]      stat_noroom;
  logic [PARTS:0][EVENTS_W-1:0]      stat_clash;
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE RESET
  opn_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // REGISTER PORT
  opn_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .row_id     (row_id),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .core_req   (front_req),
    .core_we    (front_we),
    .core_addr  (front_addr),
    .core_wdata (front_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  opn_reg_core u_reg_core (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .row_id     (row_id),
    .req        (front_req),
    .req_we     (front_we),
    .req_addr   (front_addr),
    .req_wdata  (front_wdata),
    .ack        (core_ack),
    .ack_rdata  (core_rdata),
    .entries    (stat_entries[0]),
    .noroom     (stat_noroom[0]),
    .clash      (stat_clash[0]),
    .keep_error (keep_error),
    .split      (split),
    .clear      (store_clear)
  );

  // AXI4-STREAM BRIDGE
  opn_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .link_flit     (east_flit[0]),
    .link_valid    (east_valid[0]),
    .link_credit   (east_credit[0]),
    .keep_error    (keep_error)
  );

  opn_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .link_flit     (west_flit[0]),
    .link_valid    (west_valid[0]),
    .link_credit   (west_credit[0]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // CHAIN HEADS IN THE WEST REGION
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_head_valid_q <= 1'b0;
    end else begin
      cfg_head_valid_q <= 1'b1;
    end
  end

  assign cfg_valid[0] = cfg_head_valid_q;
  assign cfg_row[0] = row_id;
  assign cfg_col[0] = 3'd0;
  assign cfg_split[0] = split;
  assign cfg_clear[0] = store_clear;

  assign rst_chain[0] = rst_n;
  assign scan_en_chain[0] = scan_en;
  assign test_mode_chain[0] = test_mode;
  assign scan_east[0] = scan_in[7:0];

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

  // TIES AND SCAN TURN IN THE EAST REGION
  assign west_flit[PARTS] = '0;
  assign west_valid[PARTS] = 1'b0;
  assign east_credit[PARTS] = 1'b0;
  assign stat_entries[PARTS] = '0;
  assign stat_noroom[PARTS] = '0;
  assign stat_clash[PARTS] = '0;
  assign scan_west[PARTS] = scan_east[PARTS];

  // PARTITIONS
  for (genvar i = 0; i < PARTS; i++) begin : g_part
    opn_part u_part (
      .clk              (clk),
      .rst_n            (rst_chain[i]),
      .rst_n_out        (rst_chain[i+1]),
      .scan_en          (scan_en_chain[i]),
      .test_mode        (test_mode_chain[i]),
      .scan_en_out      (scan_en_chain[i+1]),
      .test_mode_out    (test_mode_chain[i+1]),
      .scan_east_in     (scan_east[i]),
      .scan_east_out    (scan_east[i+1]),
      .scan_west_in     (scan_west[i+1]),
      .scan_west_out    (scan_west[i]),
      .inj_data         (inj_data[i*PART_INJ_W +: PART_INJ_W]),
      .inj_valid        (inj_valid[i*PES +: PES]),
      .inj_ready        (inj_ready[i*PES +: PES]),
      .ej_data          (ej_data[i*PART_EJ_W +: PART_EJ_W]),
      .ej_valid         (ej_valid[i*PES +: PES]),
      .ej_ready         (ej_ready[i*PES +: PES]),
      .nlink_in_flit    (nlink_in_flit[i*FLIT_W +: FLIT_W]),
      .nlink_in_valid   (nlink_in_valid[i]),
      .nlink_in_credit  (nlink_in_credit[i]),
      .nlink_out_flit   (nlink_out_flit[i*FLIT_W +: FLIT_W]),
      .nlink_out_valid  (nlink_out_valid[i]),
      .nlink_out_credit (nlink_out_credit[i]),
      .slink_in_flit    (slink_in_flit[i*FLIT_W +: FLIT_W]),
      .slink_in_valid   (slink_in_valid[i]),
      .slink_in_credit  (slink_in_credit[i]),
      .slink_out_flit   (slink_out_flit[i*FLIT_W +: FLIT_W]),
      .slink_out_valid  (slink_out_valid[i]),
      .slink_out_credit (slink_out_credit[i]),
      .wlink_in_flit    (east_flit[i]),
      .wlink_in_valid   (east_valid[i]),
      .wlink_in_credit  (east_credit[i]),
      .wlink_out_flit   (west_flit[i]),
      .wlink_out_valid  (west_valid[i]),
      .wlink_out_credit (west_credit[i]),
      .elink_in_flit    (west_flit[i+1]),
      .elink_in_valid   (west_valid[i+1]),
      .elink_in_credit  (west_credit[i+1]),
      .elink_out_flit   (east_flit[i+1]),
      .elink_out_valid  (east_valid[i+1]),
      .elink_out_credit (east_credit[i+1]),
      .cfg_in_valid     (cfg_valid[i]),
      .cfg_in_row       (cfg_row[i]),
      .cfg_in_col       (cfg_col[i]),
      .cfg_in_split     (cfg_split[i]),
      .cfg_in_clear     (cfg_clear[i]),
      .cfg_out_valid    (cfg_valid[i+1]),
      .cfg_out_row      (cfg_row[i+1]),
      .cfg_out_col      (cfg_col[i+1]),
      .cfg_out_split    (cfg_split[i+1]),
      .cfg_out_clear    (cfg_clear[i+1]),
      .stat_in_entries  (stat_entries[i+1]),
      .stat_in_noroom   (stat_noroom[i+1]),
      .stat_in_clash    (stat_clash[i+1]),
      .stat_out_entries (stat_entries[i]),
      .stat_out_noroom  (stat_noroom[i]),
      .stat_out_clash   (stat_clash[i])
    );
  end

endmodule
