// Mesh node partition: router, matching unit, eject ports and chain stages.
module opn_part
  import opn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     rst_n_out,
  input  logic                     scan_en,
  input  logic                     test_mode,
  output logic                     scan_en_out,
  output logic                     test_mode_out,
  input  logic [7:0]               scan_east_in,
  output logic [7:0]               scan_east_out,
  input  logic [7:0]               scan_west_in,
  output logic [7:0]               scan_west_out,

  // INJECT AND EJECT
  input  logic [PES*FLIT_W-1:0]    inj_data,
  input  logic [PES-1:0]           inj_valid,
  output logic [PES-1:0]           inj_ready,
  output logic [PES*EJECT_W-1:0]   ej_data,
  output logic [PES-1:0]           ej_valid,
  input  logic [PES-1:0]           ej_ready,

  // MESH LINKS
  input  logic [FLIT_W-1:0]        nlink_in_flit,
  input  logic                     nlink_in_valid,
  output logic                     nlink_in_credit,
  output logic [FLIT_W-1:0]        nlink_out_flit,
  output logic                     nlink_out_valid,
  input  logic                     nlink_out_credit,
  input  logic [FLIT_W-1:0]        slink_in_flit,
  input  logic                     slink_in_valid,
  output logic                     slink_in_credit,
  output logic [FLIT_W-1:0]        slink_out_flit,
  output logic                     slink_out_valid,
  input  logic                     slink_out_credit,
  input  logic [FLIT_W-1:0]        elink_in_flit,
  input  logic                     elink_in_valid,
  output logic                     elink_in_credit,
  output logic [FLIT_W-1:0]        elink_out_flit,
  output logic                     elink_out_valid,
  input  logic                     elink_out_credit,
  input  logic [FLIT_W-1:0]        wlink_in_flit,
  input  logic                     wlink_in_valid,
  output logic                     wlink_in_credit,
  output logic [FLIT_W-1:0]        wlink_out_flit,
  output logic                     wlink_out_valid,
  input  logic                     wlink_out_credit,

  // CONFIGURATION CHAIN
  input  logic                     cfg_in_valid,
  input  logic [2:0]               cfg_in_row,
  input  logic [2:0]               cfg_in_col,
  input  logic [1:0]               cfg_in_split,
  input  logic                     cfg_in_clear,
  output logic                     cfg_out_valid,
  output logic [2:0]               cfg_out_row,
  output logic [2:0]               cfg_out_col,
  output logic [1:0]               cfg_out_split,
  output logic                     cfg_out_clear,

  // STATUS CHAIN
  input  logic [ENTRIES_W-1:0]     stat_in_entries,
  input  logic [EVENTS_W-1:0]      stat_in_noroom,
  input  logic [EVENTS_W-1:0]      stat_in_clash,
  output logic [ENTRIES_W-1:0]     stat_out_entries,
  output logic [EVENTS_W-1:0]      stat_out_noroom,
  output logic [EVENTS_W-1:0]      stat_out_clash
);

  logic              rst_n_sync;
  logic              cfg_valid;
  logic [2:0]        row;
  logic [2:0]        col;
  logic [1:0]        split;
  logic              clear;
  logic [FLIT_W-1:0] match_flit;
  logic              match_valid;
  logic              match_credit;
  logic [10:0]       entries;
  logic [EVENTS_W-1:0] noroom_count;
  logic [EVENTS_W-1:0] clash_count;

  // FEED-THROUGHS
  assign rst_n_out = rst_n;
  assign scan_en_out = scan_en;
  assign test_mode_out = test_mode;

  // Scan chains are stitched after synthesis.
  assign scan_east_out = '0;
  assign scan_west_out = '0;

  // RESET
  opn_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // CHAIN STAGES
  opn_cfg_stage u_cfg (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .in_valid  (cfg_in_valid),
    .in_row    (cfg_in_row),
    .in_col    (cfg_in_col),
    .in_split  (cfg_in_split),
    .in_clear  (cfg_in_clear),
    .out_valid (cfg_out_valid),
    .out_row   (cfg_out_row),
    .out_col   (cfg_out_col),
    .out_split (cfg_out_split),
    .out_clear (cfg_out_clear),
    .valid     (cfg_valid),
    .row       (row),
    .col       (col),
    .split     (split),
    .clear     (clear)
  );

  opn_stat_stage u_stat (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .in_entries  (stat_in_entries),
    .in_noroom   (stat_in_noroom),
    .in_clash    (stat_in_clash),
    .entries     (entries),
    .noroom      (noroom_count),
    .clash       (clash_count),
    .out_entries (stat_out_entries),
    .out_noroom  (stat_out_noroom),
    .out_clash   (stat_out_clash)
  );

  // ROUTER
  opn_router u_router (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .row             (row),
    .col             (col),
    .inj_data        (inj_data),
    .inj_valid       (inj_valid),
    .inj_ready       (inj_ready),
    .link_in_flit    ({wlink_in_flit, elink_in_flit, slink_in_flit, nlink_in_flit}),
    .link_in_valid   ({wlink_in_valid, elink_in_valid, slink_in_valid, nlink_in_valid}),
    .link_in_credit  ({wlink_in_credit, elink_in_credit, slink_in_credit, nlink_in_credit}),
    .link_out_flit   ({wlink_out_flit, elink_out_flit, slink_out_flit, nlink_out_flit}),
    .link_out_valid  ({wlink_out_valid, elink_out_valid, slink_out_valid, nlink_out_valid}),
    .link_out_credit ({wlink_out_credit, elink_out_credit, slink_out_credit, nlink_out_credit}),
    .local_flit      (match_flit),
    .local_valid     (match_valid),
    .local_credit    (match_credit)
  );

  // MATCHING UNIT AND EJECT
  opn_match u_match (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .split        (split),
    .clear        (clear),
    .in_flit      (match_flit),
    .in_valid     (match_valid),
    .in_credit    (match_credit),
    .ej_data      (ej_data),
    .ej_valid     (ej_valid),
    .ej_ready     (ej_ready),
    .entries      (entries),
    .noroom_count (noroom_count),
    .clash_count  (clash_count)
  );

endmodule
