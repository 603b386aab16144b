// AXI4-Stream output bridge that packs host tokens from partition 0 two to a beat.
module opn_axis_out
  import opn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [FLIT_W-1:0] link_flit,
  input  logic              link_valid,
  output logic              link_credit,
  output logic [127:0]      m_axis_tdata,
  output logic [15:0]       m_axis_tkeep,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready
);

  localparam int TIMER_W = $clog2(CREDIT_START + 1);

  logic [DEPTH-1:0]             write_ptr_q;    // one-hot
  logic [DEPTH-1:0]             read_ptr_q;     // one-hot
  logic [CNT_W-1:0]             count_q;
  logic [CNT_W-1:0]             count_after_keep;
  logic [CNT_W-1:0]             count_after_take;
  logic [DEPTH-1:0]             entry_clk;
  logic [DEPTH-1:0][FLIT_W-1:0] entry_flit;
  logic [FLIT_W-1:0]            head_flit;
  logic                         head_valid;

  logic                         stage_valid_q;
  logic                         stage_clk;
  logic [FLIT_W-1:0]            stage_flit_q;
  logic                         out_free;
  logic                         out_load;
  logic                         spare_load;
  logic                         close_beat;
  logic                         fill_stage;
  logic                         take_second;
  logic                         dequeue;
  logic                         last;
  logic [127:0]                 beat_data;

  logic                         spare_clk;
  logic [127:0]                 spare_data_q;
  logic                         spare_valid_q;
  logic                         spare_pair_q;
  logic                         spare_last_q;

  logic                         out_clk;
  logic [127:0]                 out_data_q;
  logic                         out_valid_q;
  logic                         out_pair_q;
  logic                         out_last_q;

  logic [TIMER_W-1:0]           timer_q;
  logic                         start;
  logic [CNT_W-1:0]             owed_q;
  logic                         start_send;
  logic                         credit_q;

  // RECEIVE BUFFER
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid & write_ptr_q[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [FLIT_W-1:0] flit_q;

    always_ff @(posedge entry_clk[k]) begin
      flit_q <= link_flit;
    end

    assign entry_flit[k] = flit_q;
  end

  always_comb begin
    head_flit = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_flit = head_flit | (entry_flit[k] & {FLIT_W{read_ptr_q[k]}});
    end
  end

  assign head_valid = count_q != '0;

  // BEAT ASSEMBLY
  // A staged token waits one cycle for a partner. The beat closes at the first
  // cycle after that in which the spare register is empty, and takes the buffer
  // head as its second token if there is one.
  assign close_beat = stage_valid_q & ~spare_valid_q;
  assign take_second = close_beat & head_valid;
  assign fill_stage = ~stage_valid_q & head_valid;
  assign dequeue = take_second | fill_stage;
  assign last = (count_q == CNT_W'(take_second)) & ~link_valid;
  assign beat_data = {take_second ? head_flit : {FLIT_W{1'b0}}, stage_flit_q};

  assign count_after_keep = link_valid ? count_q + 1'b1 : count_q;
  assign count_after_take = link_valid ? count_q : count_q - 1'b1;

  opn_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fill_stage),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_flit_q <= head_flit;
  end

  // OUTPUT AND SPARE REGISTERS
  // m_axis_tready arrives late, so it only steers a closed beat between the
  // output register and the spare register and never reaches the buffer.
  assign out_free = ~out_valid_q | m_axis_tready;
  assign out_load = out_free & (spare_valid_q | close_beat);
  assign spare_load = close_beat & ~out_free;

  opn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= beat_data;
    spare_pair_q <= take_second;
    spare_last_q <= last;
  end

  opn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= spare_valid_q ? spare_data_q : beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q   <= DEPTH'(1);
      read_ptr_q    <= DEPTH'(1);
      count_q       <= '0;
      stage_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
      out_pair_q    <= 1'b0;
      out_last_q    <= 1'b0;
    end else begin
      if (link_valid) begin
        write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
      end
      if (dequeue) begin
        read_ptr_q <= {read_ptr_q[DEPTH-2:0], read_ptr_q[DEPTH-1]};
      end
      count_q <= dequeue ? count_after_take : count_after_keep;
      if (fill_stage) begin
        stage_valid_q <= 1'b1;
      end else if (close_beat) begin
        stage_valid_q <= 1'b0;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (out_free) begin
        spare_valid_q <= 1'b0;
      end
      if (out_load) begin
        out_valid_q <= 1'b1;
        out_pair_q  <= spare_valid_q ? spare_pair_q : take_second;
        out_last_q  <= spare_valid_q ? spare_last_q : last;
      end else if (m_axis_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign m_axis_tdata = out_data_q;
  assign m_axis_tkeep = {{8{out_pair_q}}, 8'hFF};
  assign m_axis_tlast = out_last_q;
  assign m_axis_tvalid = out_valid_q;

  // CREDIT RETURN
  // The buffer's DEPTH start credits go out one a cycle from CREDIT_START
  // cycles after reset. A dequeue takes the credit register first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (!start) begin
      timer_q <= timer_q + 1'b1;
    end
  end

  assign start = timer_q == TIMER_W'(CREDIT_START);
  assign start_send = start & (owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q   <= CNT_W'(DEPTH);
      credit_q <= 1'b0;
    end else begin
      credit_q <= dequeue | start_send;
      if (start_send && !dequeue) begin
        owed_q <= owed_q - 1'b1;
      end
    end
  end

  assign link_credit = credit_q;

  // ASSERTIONS
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(link_valid && !dequeue && count_q == CNT_W'(DEPTH)));
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(dequeue && count_q == '0));
  a_beat_held : assert property (@(posedge clk) disable iff (!rst_n)
    (out_valid_q && !m_axis_tready) |=> (out_valid_q && $stable(out_data_q) && $stable(out_pair_q)));

endmodule
