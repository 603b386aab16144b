// Matching pipeline: M0 index and read, M1 compare and write, M2 eject word.
module opn_match_pipe
  import opn_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 split,

  // QUEUE HEAD
  input  logic                       head_valid,
  input  logic [FLIT_W-1:0]          head_flit,
  output logic                       pop,

  // BANK PAIRS
  output logic [1:0]                 read,
  output logic [7:0]                 read_set,
  output logic [1:0]                 lookup,
  output logic [7:0]                 lookup_set,
  output logic [7:0]                 lookup_ctx,
  output logic [9:0]                 lookup_instr,
  output logic [S_VALID-1:0]         lookup_word,
  input  logic [1:0][1:0]            hit,
  input  logic [1:0][1:0]            held,
  input  logic [1:0][31:0]           found_data,
  input  logic [1:0][2:0]            found_dtype,
  input  logic [1:0]                 found_side,

  // EJECT STAGE
  input  logic [PES-1:0][EJECT_CNT_W-1:0] eject_used,
  output logic                       eject_write,
  output logic [1:0]                 eject_pe,
  output logic [EJECT_W-1:E_SEQ_HI+1] eject_word,

  // EVENTS
  output logic                       entry_added,
  output logic                       entry_removed,
  output logic                       noroom_event,
  output logic                       clash_event
);

  // M0 FIELDS
  logic [31:0] head_data;
  logic [2:0]  head_dtype;
  logic [7:0]  head_ctx;
  logic [9:0]  head_instr;
  logic        head_side;
  logic        head_match;
  logic [1:0]  head_pe;
  logic        head_bank;
  logic        head_in_range;
  logic        head_lookup;
  logic [7:0]  head_set;

  assign head_data = head_flit[T_DATA_HI:T_DATA_LO];
  assign head_dtype = head_flit[T_DTYPE_HI:T_DTYPE_LO];
  assign head_ctx = head_flit[T_CTX_HI:T_CTX_LO];
  assign head_instr = head_flit[T_INSTR_HI:T_INSTR_LO];
  assign head_side = head_flit[T_SIDE];
  assign head_match = head_flit[T_MATCH];
  assign head_pe = head_flit[T_PE_HI:T_PE_LO];
  assign head_bank = head_instr[0];

  // INDEX
  always_comb begin
    case (split)
      2'd0: begin
        head_in_range = (head_instr[9:7] == '0);
        head_set = {head_pe, head_instr[6:1]};
      end
      2'd1: begin
        head_in_range = (head_instr[9:6] == '0);
        head_set = {head_pe, head_ctx[0], head_instr[5:1]};
      end
      2'd2: begin
        head_in_range = (head_instr[9:5] == '0);
        head_set = {head_pe, head_ctx[1:0], head_instr[4:1]};
      end
      default: begin
        head_in_range = (head_instr[9:4] == '0);
        head_set = {head_pe, head_ctx[2:0], head_instr[3:1]};
      end
    endcase
  end

  assign head_lookup = head_match && head_in_range;

  // M1 REGISTER
  logic        m1_valid;
  logic [1:0]  m1_lookup;         // one-hot bank pair of a lookup
  logic        m1_out_of_range;
  logic [31:0] m1_data;
  logic [2:0]  m1_dtype;
  logic [7:0]  m1_ctx;
  logic [9:0]  m1_instr;
  logic        m1_side;
  logic [1:0]  m1_pe;
  logic [7:0]  m1_set;

  // M2 REGISTER
  logic        m2_valid;
  logic        m2_store;
  logic        m2_found;
  logic        m2_clash;
  logic        m2_noroom;
  logic [1:0]  m2_pe;
  logic        m2_side;
  logic [7:0]  m2_ctx;
  logic [9:0]  m2_instr;
  logic [31:0] m2_data;
  logic [2:0]  m2_dtype;
  logic [31:0] m2_stored_data;
  logic [2:0]  m2_stored_dtype;

  // EJECT RESERVATION
  // A token leaves the queue only if its eject FIFO has room for it and for every word still in M1 and M2.
  // The room of each port is found from registers alone, ahead of the head's PE select.
  logic [PES-1:0] pe_room;
  logic           room;

  localparam int PENDING_W = $clog2(EJECT_DEPTH + 3);

  for (genvar p = 0; p < PES; p++) begin : g_room
    logic [PENDING_W-1:0] pending;

    assign pending = PENDING_W'(eject_used[p])
                     + PENDING_W'(m1_valid && (m1_pe == 2'(p)))
                     + PENDING_W'(m2_valid && (m2_pe == 2'(p)));
    assign pe_room[p] = (pending < PENDING_W'(EJECT_DEPTH));
  end

  assign room = pe_room[head_pe];

  // SAME-PAIR STALL
  logic stall;

  assign stall = head_lookup && m1_lookup[head_bank];

  assign pop = head_valid && room && !stall;
  assign read[0] = pop && head_lookup && !head_bank;
  assign read[1] = pop && head_lookup && head_bank;
  assign read_set = head_set;

  // M0 TO M1
  logic m1_clk;

  opn_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_lookup <= '0;
      m1_out_of_range <= 1'b0;
    end else begin
      m1_valid <= pop;
      m1_lookup <= read;
      m1_out_of_range <= pop && head_match && !head_in_range;
    end
  end

  always_ff @(posedge m1_clk) begin
    m1_data <= head_data;
    m1_dtype <= head_dtype;
    m1_ctx <= head_ctx;
    m1_instr <= head_instr;
    m1_side <= head_side;
    m1_pe <= head_pe;
    m1_set <= head_set;
  end

  assign lookup = m1_lookup;
  assign lookup_set = m1_set;
  assign lookup_ctx = m1_ctx;
  assign lookup_instr = m1_instr;
  assign lookup_word[S_CTX_HI:S_CTX_LO] = m1_ctx;
  assign lookup_word[S_INSTR_HI:S_INSTR_LO] = m1_instr;
  assign lookup_word[S_SIDE] = m1_side;
  assign lookup_word[S_DTYPE_HI:S_DTYPE_LO] = m1_dtype;
  assign lookup_word[S_DATA_HI:S_DATA_LO] = m1_data;

  // M1 OUTCOME
  logic        m1_any_lookup;
  logic [1:0]  way_hit;
  logic [1:0]  way_held;
  logic [31:0] stored_data;
  logic [2:0]  stored_dtype;
  logic        stored_side;
  logic        found;
  logic        clash;
  logic        full;
  logic        store;
  logic        noroom;

  assign m1_any_lookup = |m1_lookup;
  assign way_hit = m1_lookup[1] ? hit[1] : hit[0];
  assign way_held = m1_lookup[1] ? held[1] : held[0];
  assign stored_data = m1_lookup[1] ? found_data[1] : found_data[0];
  assign stored_dtype = m1_lookup[1] ? found_dtype[1] : found_dtype[0];
  assign stored_side = m1_lookup[1] ? found_side[1] : found_side[0];

  assign found = m1_any_lookup && (|way_hit);
  assign clash = found && (stored_side == m1_side);
  assign full = m1_any_lookup && !(|way_hit) && (&way_held);
  assign store = m1_any_lookup && !(|way_hit) && !(&way_held);
  assign noroom = full || m1_out_of_range;

  // M1 TO M2
  // Only the outcome and both operands are registered here, and the operands are placed in M2, to keep the
  // 70-bit placement muxes off the path from the read data.
  logic m2_clk;

  opn_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_store <= 1'b0;
      m2_found <= 1'b0;
      m2_clash <= 1'b0;
      m2_noroom <= 1'b0;
    end else begin
      m2_valid <= m1_valid && !store;
      m2_store <= store;
      m2_found <= found;
      m2_clash <= clash;
      m2_noroom <= noroom;
    end
  end

  always_ff @(posedge m2_clk) begin
    m2_pe <= m1_pe;
    m2_side <= m1_side;
    m2_ctx <= m1_ctx;
    m2_instr <= m1_instr;
    m2_data <= m1_data;
    m2_dtype <= m1_dtype;
    m2_stored_data <= stored_data;
    m2_stored_dtype <= stored_dtype;
  end

  // EJECT WORD
  logic [1:0] m2_kind;

  always_comb begin
    if (m2_noroom) begin
      m2_kind = KIND_NOROOM;
    end else if (m2_clash) begin
      m2_kind = KIND_CLASH;
    end else if (m2_found) begin
      m2_kind = KIND_PAIR;
    end else begin
      m2_kind = KIND_SINGLE;
    end
  end

  // A clash puts the stored operand left and the arriving one right; otherwise each operand goes to its side.
  logic                        arriving_left;
  logic                        arriving_right;
  logic                        stored_left;
  logic                        stored_right;
  logic [31:0]                 left_data;
  logic [2:0]                  left_dtype;
  logic [31:0]                 right_data;
  logic [2:0]                  right_dtype;
  logic [EJECT_W-1:E_SEQ_HI+1] word;

  assign arriving_left = !m2_side && !m2_clash;
  assign arriving_right = m2_side || m2_clash;
  assign stored_left = m2_found && (m2_side || m2_clash);
  assign stored_right = m2_found && !m2_side && !m2_clash;

  always_comb begin
    left_data = '0;
    left_dtype = '0;
    right_data = '0;
    right_dtype = '0;
    if (arriving_left) begin
      left_data = m2_data;
      left_dtype = m2_dtype;
    end
    if (stored_left) begin
      left_data = m2_stored_data;
      left_dtype = m2_stored_dtype;
    end
    if (arriving_right) begin
      right_data = m2_data;
      right_dtype = m2_dtype;
    end
    if (stored_right) begin
      right_data = m2_stored_data;
      right_dtype = m2_stored_dtype;
    end
  end

  assign word[E_LDATA_HI:E_LDATA_LO] = left_data;
  assign word[E_LDTYPE_HI:E_LDTYPE_LO] = left_dtype;
  assign word[E_RDATA_HI:E_RDATA_LO] = right_data;
  assign word[E_RDTYPE_HI:E_RDTYPE_LO] = right_dtype;
  assign word[E_CTX_HI:E_CTX_LO] = m2_ctx;
  assign word[E_INSTR_HI:E_INSTR_LO] = m2_instr;
  assign word[E_KIND_HI:E_KIND_LO] = m2_kind;
  assign word[E_SIDE] = m2_side;

  // M2 OUTPUTS
  assign eject_write = m2_valid;
  assign eject_pe = m2_pe;
  assign eject_word = word;

  assign entry_added = m2_store;
  assign entry_removed = m2_found;
  assign noroom_event = m2_noroom;
  assign clash_event = m2_clash;

  // CHECKS
  a_fixed_latency: assert property (@(posedge clk) disable iff (!rst_n)
    m2_valid |-> $past(pop, 2));

  a_pair_latency: assert property (@(posedge clk) disable iff (!rst_n)
    (m2_valid && (m2_kind == KIND_PAIR))
      |-> $past(pop && head_lookup, 2)
          && (m2_ctx == $past(head_ctx, 2))
          && (m2_instr == $past(head_instr, 2)));

  a_store_latency: assert property (@(posedge clk) disable iff (!rst_n)
    m2_store |-> $past(pop && head_lookup, 2));

endmodule
