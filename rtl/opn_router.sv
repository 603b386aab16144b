// Five-port input-buffered mesh router with inject FIFOs and a separable allocator.
module opn_router
  import opn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_valid,
  input  logic [2:0]              row,
  input  logic [2:0]              col,

  // INJECT PORTS
  input  logic [PES-1:0][FLIT_W-1:0] inj_data,
  input  logic [PES-1:0]             inj_valid,
  output logic [PES-1:0]             inj_ready,

  // MESH LINKS, INDEX = PORT - 1 (NORTH, SOUTH, EAST, WEST)
  input  logic [3:0][FLIT_W-1:0]  link_in_flit,
  input  logic [3:0]              link_in_valid,
  output logic [3:0]              link_in_credit,
  output logic [3:0][FLIT_W-1:0]  link_out_flit,
  output logic [3:0]              link_out_valid,
  input  logic [3:0]              link_out_credit,

  // LOCAL OUTPUT TO THE MATCHING UNIT
  output logic [FLIT_W-1:0]       local_flit,
  output logic                    local_valid,
  input  logic                    local_credit
);

  localparam int WAIT_W = $clog2(CREDIT_START - 1);
  localparam int WAIT_LAST = CREDIT_START - 2;

  logic [PES-1:0][PORTS-1:0]    inj_route;
  logic [PES-1:0][FLIT_W-1:0]   inj_head;
  logic [PES-1:0][PORTS-1:0]    inj_request;
  logic [PES-1:0]               inj_pending;
  logic [PES-1:0]               inj_pick;
  logic [PES-1:0]               inj_dequeue;
  logic [3:0][PORTS-1:0]        link_route;
  logic [PORTS-1:0][FLIT_W-1:0] in_flit;
  logic [PORTS-1:0][PORTS-1:0]  in_request;     // [input][output]
  logic [PORTS-1:0][PORTS-1:0]  out_request;    // [output][input]
  logic [PORTS-1:0][PORTS-1:0]  grant;          // [output][input]
  logic [PORTS-1:0]             send_ok;
  logic [PORTS-1:0][PORTS-1:0]  taken;          // [output][input]
  logic [PES-1:0][PORTS-1:0]    inj_grant;      // [queue][output]
  logic [PORTS-1:0]             dequeue;
  logic [PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [PORTS-1:0]             out_valid;
  logic [PORTS-1:0]             out_credit;
  logic [WAIT_W-1:0]            wait_q;
  logic                         start_q;

  // INJECT FIFOS
  for (genvar q = 0; q < PES; q++) begin : g_inject
    opn_router_route u_route (
      .host    (inj_data[q][T_HOST]),
      .dst_row (inj_data[q][T_ROW_HI:T_ROW_LO]),
      .dst_col (inj_data[q][T_COL_HI:T_COL_LO]),
      .row     (row),
      .col     (col),
      .route   (inj_route[q])
    );

    opn_inject_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .cfg_valid (cfg_valid),
      .inj_data  (inj_data[q]),
      .inj_route (inj_route[q]),
      .inj_valid (inj_valid[q]),
      .inj_ready (inj_ready[q]),
      .dequeue   (inj_dequeue[q]),
      .head_flit (inj_head[q]),
      .request   (inj_request[q])
    );

    assign inj_pending[q] = inj_request[q] != '0;
    // The late credit comes last, after the grants and the pick are combined.
    for (genvar o = 0; o < PORTS; o++) begin : g_grant
      assign inj_grant[q][o] = grant[o][P_LOCAL] & inj_pick[q];
    end
    assign inj_dequeue[q] = (inj_grant[q] & send_ok) != '0;
  end

  // LOCAL INPUT STAGE
  opn_rr_arbiter #(
    .N (PES)
  ) u_inject_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (inj_pending),
    .advance (dequeue[P_LOCAL]),
    .grant   (inj_pick)
  );

  always_comb begin
    in_flit[P_LOCAL] = '0;
    in_request[P_LOCAL] = '0;
    for (int q = 0; q < PES; q++) begin
      in_flit[P_LOCAL] = in_flit[P_LOCAL] | (inj_head[q] & {FLIT_W{inj_pick[q]}});
      in_request[P_LOCAL] = in_request[P_LOCAL] | (inj_request[q] & {PORTS{inj_pick[q]}});
    end
  end

  // START CREDITS
  // Mesh inputs return their DEPTH credits from cycle CREDIT_START after
  // reset release, so a neighbour whose reset released a cycle later misses
  // none. The start register and the credit register take the last two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q  <= '0;
      start_q <= 1'b0;
    end else begin
      if (wait_q != WAIT_W'(WAIT_LAST)) begin
        wait_q <= wait_q + 1'b1;
      end
      start_q <= (wait_q == WAIT_W'(WAIT_LAST)) && cfg_valid;
    end
  end

  // MESH INPUT BUFFERS
  for (genvar m = 0; m < 4; m++) begin : g_link
    opn_router_route u_route (
      .host    (link_in_flit[m][T_HOST]),
      .dst_row (link_in_flit[m][T_ROW_HI:T_ROW_LO]),
      .dst_col (link_in_flit[m][T_COL_HI:T_COL_LO]),
      .row     (row),
      .col     (col),
      .route   (link_route[m])
    );

    opn_input_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (link_in_valid[m]),
      .write_flit  (link_in_flit[m]),
      .write_route (link_route[m]),
      .dequeue     (dequeue[m+1]),
      .head_flit   (in_flit[m+1]),
      .request     (in_request[m+1]),
      .count       ()
    );

    opn_router_credit u_credit (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   (start_q),
      .dequeue (dequeue[m+1]),
      .credit  (link_in_credit[m])
    );
  end

  // OUTPUT PORTS
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        out_request[o][i] = in_request[i][o];
      end
    end
  end

  assign out_credit = {link_out_credit, local_credit};

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    opn_router_output u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .request   (out_request[o]),
      .in_flit   (in_flit),
      .credit_in (out_credit[o]),
      .grant     (grant[o]),
      .send_ok   (send_ok[o]),
      .out_flit  (out_flit[o]),
      .out_valid (out_valid[o])
    );
  end

  always_comb begin
    dequeue = '0;
    for (int o = 0; o < PORTS; o++) begin
      taken[o] = grant[o] & {PORTS{send_ok[o]}};
      dequeue = dequeue | taken[o];
    end
  end

  assign local_flit = out_flit[P_LOCAL];
  assign local_valid = out_valid[P_LOCAL];
  for (genvar m = 0; m < 4; m++) begin : g_link_out
    assign link_out_flit[m] = out_flit[m+1];
    assign link_out_valid[m] = out_valid[m+1];
  end

  // ASSERTIONS
  for (genvar i = 0; i < PORTS; i++) begin : g_check
    logic [PORTS-1:0] taken_by;
    always_comb begin
      for (int o = 0; o < PORTS; o++) begin
        taken_by[o] = taken[o][i];
      end
    end
    a_one_output : assert property (@(posedge clk) disable iff (!rst_n)
      (taken_by & (taken_by - 1'b1)) == '0);
  end

endmodule
