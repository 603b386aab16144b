// AXI4-Stream input bridge that sends host tokens into the west link of partition 0.
module opn_axis_in
  import opn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [127:0]      s_axis_tdata,
  input  logic [15:0]       s_axis_tkeep,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  output logic [FLIT_W-1:0] link_flit,
  output logic              link_valid,
  input  logic              link_credit,    // late, from partition 0
  output logic              keep_error
);

  localparam int BEATS = 2;

  logic [1:0]                   lane_full;
  logic [1:0]                   lane_partial;
  logic                         accept;
  logic                         store;
  logic                         send_ok;
  logic                         send;
  logic                         retire;

  logic                         write_ptr_q;
  logic                         read_ptr_q;
  logic [1:0]                   count_q;        // beats held
  logic [1:0]                   count_d;
  logic                         ready_q;
  logic                         keep_error_q;
  logic [BEATS-1:0]             beat_clk;
  logic [BEATS-1:0][127:0]      beat_data;
  logic [BEATS-1:0][1:0]        pending_q;      // lanes not yet sent
  logic [1:0]                   head_pending;
  logic [FLIT_W-1:0]            head_flit;

  logic [CNT_W-1:0]             credit_q;
  logic                         out_clk;
  logic [FLIT_W-1:0]            out_flit_q;
  logic                         out_valid_q;

  // LANES OF THE BEAT
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_full[l] = &s_axis_tkeep[8*l +: 8];
      lane_partial[l] = |s_axis_tkeep[8*l +: 8] & ~lane_full[l];
    end
  end

  assign accept = s_axis_tvalid & ready_q;
  assign store = accept & (|lane_full);

  // BEAT SLOTS
  // A beat is stored whole, each lane straight from its own pins, so the keep
  // bits only decide the pending flags and never steer the data.
  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic [127:0] data_q;

    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_ptr_q == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[k])
    );

    always_ff @(posedge beat_clk[k]) begin
      data_q <= s_axis_tdata;
    end

    assign beat_data[k] = data_q;
  end

  // HEAD TOKEN
  assign head_pending = pending_q[read_ptr_q];
  assign head_flit = head_pending[0] ? beat_data[read_ptr_q][63:0] : beat_data[read_ptr_q][127:64];

  // SEND UNDER CREDITS
  assign send_ok = (credit_q != '0) | link_credit;
  assign send = (count_q != '0) & send_ok;
  assign retire = send & ~(head_pending[0] & head_pending[1]);

  opn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit_q <= head_flit;
  end

  // POINTERS, COUNT AND READY
  // The ready for the next cycle needs a free beat slot after this cycle.
  assign count_d = count_q + 2'(store) - 2'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= 1'b0;
      read_ptr_q   <= 1'b0;
      count_q      <= '0;
      pending_q    <= '0;
      ready_q      <= 1'b0;
      out_valid_q  <= 1'b0;
      credit_q     <= '0;
      keep_error_q <= 1'b0;
    end else begin
      count_q      <= count_d;
      ready_q      <= count_d < 2'(BEATS);
      out_valid_q  <= send;
      keep_error_q <= accept & (|lane_partial);
      if (store) begin
        write_ptr_q <= ~write_ptr_q;
        pending_q[write_ptr_q] <= lane_full;
      end
      if (send) begin
        pending_q[read_ptr_q] <= head_pending & (head_pending[0] ? 2'b10 : 2'b00);
      end
      if (retire) begin
        read_ptr_q <= ~read_ptr_q;
      end
      if (link_credit && !send) begin
        credit_q <= credit_q + 1'b1;
      end else if (send && !link_credit) begin
        credit_q <= credit_q - 1'b1;
      end
    end
  end

  // Ready is low from the moment reset asserts, before the next clock edge.
  assign s_axis_tready = ready_q & rst_n;
  assign link_flit = out_flit_q;
  assign link_valid = out_valid_q;
  assign keep_error = keep_error_q;

  // ASSERTIONS
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    count_q <= 2'(BEATS));
  a_head_pending : assert property (@(posedge clk) disable iff (!rst_n)
    (count_q != '0) |-> (head_pending != 2'b00));
  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
    credit_q <= CNT_W'(DEPTH));
  a_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(link_credit && !send && credit_q == CNT_W'(DEPTH)));

endmodule
