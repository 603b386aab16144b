// Flit buffer of DEPTH entries with a registered request for its head entry.
module opn_input_buffer
  import opn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [FLIT_W-1:0] write_flit,
  input  logic [PORTS-1:0]  write_route,
  input  logic              dequeue,
  output logic [FLIT_W-1:0] head_flit,
  output logic [PORTS-1:0]  request,      // route of the head entry, zero when empty
  output logic [CNT_W-1:0]  count
);

  logic [DEPTH-1:0]             write_ptr_q;   // one-hot
  logic [DEPTH-1:0]             read_ptr_q;    // one-hot
  logic [DEPTH-1:0]             read_next;
  logic [CNT_W-1:0]             count_q;
  logic [PORTS-1:0]             request_q;
  logic [DEPTH-1:0]             entry_clk;
  logic [DEPTH-1:0][FLIT_W-1:0] entry_flit;
  logic [DEPTH-1:0][PORTS-1:0]  entry_route;
  logic [PORTS-1:0]             second_route;
  logic [PORTS-1:0]             stay_request;
  logic [PORTS-1:0]             next_request;
  logic [CNT_W-1:0]             count_stay;
  logic [CNT_W-1:0]             count_take;

  // ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_ptr_q[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [FLIT_W-1:0] flit_q;
    logic [PORTS-1:0]  route_q;

    always_ff @(posedge entry_clk[k]) begin
      flit_q  <= write_flit;
      route_q <= write_route;
    end

    assign entry_flit[k] = flit_q;
    assign entry_route[k] = route_q;
  end

  // HEAD AND SECOND ENTRY
  assign read_next = {read_ptr_q[DEPTH-2:0], read_ptr_q[DEPTH-1]};

  always_comb begin
    head_flit = '0;
    second_route = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_flit = head_flit | (entry_flit[k] & {FLIT_W{read_ptr_q[k]}});
      second_route = second_route | (entry_route[k] & {PORTS{read_next[k]}});
    end
  end

  // STATE FOR THE NEXT CYCLE
  // The dequeue carries the late credit, so it only selects between two
  // values prepared from the registered state.
  assign count_stay = write ? count_q + 1'b1 : count_q;
  assign count_take = write ? count_q : count_q - 1'b1;

  always_comb begin
    if (count_q != '0) begin
      stay_request = request_q;
    end else if (write) begin
      stay_request = write_route;
    end else begin
      stay_request = '0;
    end

    if (count_q > CNT_W'(1)) begin
      next_request = second_route;
    end else if (write) begin
      next_request = write_route;
    end else begin
      next_request = '0;
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= DEPTH'(1);
      read_ptr_q  <= DEPTH'(1);
      count_q     <= '0;
      request_q   <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
      end
      if (dequeue) begin
        read_ptr_q <= read_next;
      end
      count_q <= dequeue ? count_take : count_stay;
      request_q <= dequeue ? next_request : stay_request;
    end
  end

  assign request = request_q;
  assign count = count_q;

  // ASSERTIONS
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(write && count_q == CNT_W'(DEPTH)));
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(dequeue && count_q == '0));
  a_count_range : assert property (@(posedge clk) disable iff (!rst_n)
    count_q <= CNT_W'(DEPTH));
  a_request_valid : assert property (@(posedge clk) disable iff (!rst_n)
    (request_q != '0) == (count_q != '0));
  a_request_onehot : assert property (@(posedge clk) disable iff (!rst_n)
    (request_q & (request_q - 1'b1)) == '0);

endmodule
