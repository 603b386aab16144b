package opn_ref_pkg;
  import opn_pkg::*;

  typedef logic [FLIT_W-1:0]  flit_t;
  typedef logic [EJECT_W-1:0] word_t;

  // REGISTER ADDRESSES
  localparam logic [9:0] A_ID         = 10'h000;
  localparam logic [9:0] A_SPLIT      = 10'h001;
  localparam logic [9:0] A_STATUS     = 10'h002;
  localparam logic [9:0] A_LIMIT      = 10'h003;
  localparam logic [9:0] A_CLASS_MASK = 10'h004;
  localparam logic [9:0] A_QUOTA      = 10'h005;
  localparam logic [9:0] A_ALLOC      = 10'h006;
  localparam logic [9:0] A_FREE       = 10'h007;
  localparam logic [9:0] A_LIVE       = 10'h008;
  localparam logic [9:0] A_ENTRIES    = 10'h009;
  localparam logic [9:0] A_NOROOM     = 10'h00A;
  localparam logic [9:0] A_CLASH      = 10'h00B;
  localparam logic [9:0] A_CLEAR      = 10'h00C;

  localparam logic [15:0] ID_CODE    = 16'h0C4E;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same traffic in every simulator.
  class opn_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed[31:0]};
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // value in 0 .. n-1
    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // TOKENS
  function automatic flit_t make_token(logic [31:0] data, logic [2:0] dtype, bit host, logic [7:0] ctx,
                                       logic [9:0] instr, bit side, bit match, logic [2:0] row,
                                       logic [2:0] col, logic [1:0] pe);
    flit_t token;
    token = '0;
    token[T_DATA_HI:T_DATA_LO]   = data;
    token[T_DTYPE_HI:T_DTYPE_LO] = dtype;
    token[T_HOST]                = host;
    token[T_CTX_HI:T_CTX_LO]     = ctx;
    token[T_INSTR_HI:T_INSTR_LO] = instr;
    token[T_SIDE]                = side;
    token[T_MATCH]               = match;
    token[T_ROW_HI:T_ROW_LO]     = row;
    token[T_COL_HI:T_COL_LO]     = col;
    token[T_PE_HI:T_PE_LO]       = pe;
    return token;
  endfunction

  function automatic logic [31:0] tok_data(flit_t t);  return t[T_DATA_HI:T_DATA_LO];   endfunction
  function automatic logic [2:0]  tok_dtype(flit_t t); return t[T_DTYPE_HI:T_DTYPE_LO]; endfunction
  function automatic logic [7:0]  tok_ctx(flit_t t);   return t[T_CTX_HI:T_CTX_LO];     endfunction
  function automatic logic [9:0]  tok_instr(flit_t t); return t[T_INSTR_HI:T_INSTR_LO]; endfunction
  function automatic logic [2:0]  tok_row(flit_t t);   return t[T_ROW_HI:T_ROW_LO];     endfunction
  function automatic logic [2:0]  tok_col(flit_t t);   return t[T_COL_HI:T_COL_LO];     endfunction
  function automatic logic [1:0]  tok_pe(flit_t t);    return t[T_PE_HI:T_PE_LO];       endfunction

  // Exit of a token from the row, whatever port it entered by:
  // 0..7 matching unit of that column, 8..15 north link lane, 16..23 south link lane, 24 host.
  function automatic int token_exit(flit_t t, logic [2:0] row_id);
    if (t[T_HOST])
      return 24;
    if (tok_row(t) < row_id)
      return 8 + int'(tok_col(t));
    if (tok_row(t) > row_id)
      return 16 + int'(tok_col(t));
    return int'(tok_col(t));
  endfunction

  // EJECT WORDS
  function automatic word_t make_word(logic [31:0] left_data, logic [2:0] left_dtype, logic [31:0] right_data,
                                      logic [2:0] right_dtype, logic [7:0] ctx, logic [9:0] instr,
                                      logic [1:0] kind, bit side);
    word_t w;
    w = '0;
    w[E_LDATA_HI:E_LDATA_LO]   = left_data;
    w[E_LDTYPE_HI:E_LDTYPE_LO] = left_dtype;
    w[E_RDATA_HI:E_RDATA_LO]   = right_data;
    w[E_RDTYPE_HI:E_RDTYPE_LO] = right_dtype;
    w[E_CTX_HI:E_CTX_LO]       = ctx;
    w[E_INSTR_HI:E_INSTR_LO]   = instr;
    w[E_KIND_HI:E_KIND_LO]     = kind;
    w[E_SIDE]                  = side;
    return w;
  endfunction

  // word carrying one operand in its own side's fields (single, no room)
  function automatic word_t one_operand_word(flit_t t, logic [1:0] kind);
    if (t[T_SIDE])
      return make_word('0, '0, tok_data(t), tok_dtype(t), tok_ctx(t), tok_instr(t), kind, 1'b1);
    return make_word(tok_data(t), tok_dtype(t), '0, '0, tok_ctx(t), tok_instr(t), kind, 1'b0);
  endfunction

  // pair of a stored and an arriving token of opposite sides
  function automatic word_t pair_word(flit_t stored, flit_t arriving);
    flit_t left;
    flit_t right;
    left  = arriving[T_SIDE] ? stored : arriving;
    right = arriving[T_SIDE] ? arriving : stored;
    return make_word(tok_data(left), tok_dtype(left), tok_data(right), tok_dtype(right), tok_ctx(arriving),
                     tok_instr(arriving), KIND_PAIR, arriving[T_SIDE]);
  endfunction

  // clash: stored operand on the left, arriving one on the right
  function automatic word_t clash_word(flit_t stored, flit_t arriving);
    return make_word(tok_data(stored), tok_dtype(stored), tok_data(arriving), tok_dtype(arriving),
                     tok_ctx(arriving), tok_instr(arriving), KIND_CLASH, arriving[T_SIDE]);
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_PAIR:   return "pair";
      KIND_SINGLE: return "single";
      KIND_CLASH:  return "clash";
      default:     return "noroom";
    endcase
  endfunction

  function automatic string word_text(word_t w);
    return $sformatf("%s ctx=%02h instr=%03h side=%0d seq=%0d left=%08h/%0d right=%08h/%0d",
                     kind_name(w[E_KIND_HI:E_KIND_LO]), w[E_CTX_HI:E_CTX_LO], w[E_INSTR_HI:E_INSTR_LO],
                     w[E_SIDE], w[E_SEQ_HI:E_SEQ_LO], w[E_LDATA_HI:E_LDATA_LO], w[E_LDTYPE_HI:E_LDTYPE_LO],
                     w[E_RDATA_HI:E_RDATA_LO], w[E_RDTYPE_HI:E_RDTYPE_LO]);
  endfunction

  function automatic bit in_range(logic [9:0] instr, int split);
    return int'(instr) < (1 << (7 - split));
  endfunction

  // bank and set of a token, as {bank, set}
  function automatic int store_index(flit_t t, int split);
    logic [7:0] set;
    logic [7:0] ctx;
    logic [9:0] instr;
    ctx = tok_ctx(t);
    instr = tok_instr(t);
    case (split)
      0:       set = {tok_pe(t), instr[6:1]};
      1:       set = {tok_pe(t), ctx[0], instr[5:1]};
      2:       set = {tok_pe(t), ctx[1:0], instr[4:1]};
      default: set = {tok_pe(t), ctx[2:0], instr[3:1]};
    endcase
    return {instr[0], set};
  endfunction

  // MATCHING UNIT
  // One partition's store, fed with tokens in arrival order.
  class opn_match_model;
    int    split;
    bit    valid[512][2];
    flit_t held[512][2];
    int    entries;
    int    noroom;
    int    clash;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (valid[i, w])
        valid[i][w] = 0;
      entries = 0;
      noroom = 0;
      clash = 0;
      split = 0;
    endfunction

    // CLEAR register: every waiting operand goes, the event counts stay
    function void clear_store();
      foreach (valid[i, w])
        valid[i][w] = 0;
      entries = 0;
    endfunction

    // returns 1 and the word when the token leaves a word
    function bit accept(flit_t t, output word_t w);
      int index;
      int hit;
      int free_way;
      w = '0;
      if (!t[T_MATCH]) begin
        w = one_operand_word(t, KIND_SINGLE);
        return 1;
      end
      if (!in_range(tok_instr(t), split)) begin
        noroom++;
        w = one_operand_word(t, KIND_NOROOM);
        return 1;
      end
      index = store_index(t, split);
      hit = -1;
      free_way = -1;
      for (int way = 1; way >= 0; way--) begin
        if (valid[index][way] && tok_ctx(held[index][way]) == tok_ctx(t) &&
            tok_instr(held[index][way]) == tok_instr(t))
          hit = way;
        if (!valid[index][way])
          free_way = way;
      end
      if (hit >= 0) begin
        valid[index][hit] = 0;
        entries--;
        if (held[index][hit][T_SIDE] != t[T_SIDE]) begin
          w = pair_word(held[index][hit], t);
        end else begin
          clash++;
          w = clash_word(held[index][hit], t);
        end
        return 1;
      end
      if (free_way >= 0) begin
        valid[index][free_way] = 1;
        held[index][free_way] = t;
        entries++;
        return 0;
      end
      noroom++;
      w = one_operand_word(t, KIND_NOROOM);
      return 1;
    endfunction
  endclass

  // REGISTERS AND CONTEXT ALLOCATOR
  class opn_reg_model;
    logic [2:0]  row_id;
    logic [1:0]  split;
    logic [2:0]  status;
    logic [5:0]  limit;
    logic [7:0]  class_mask;
    logic [15:0] quota;
    logic [31:0] live;
    bit          aborted;    // ID bit 4, in the register port's own domain

    function new(logic [2:0] row);
      row_id = row;
      aborted = 0;
      reset_core();
    endfunction

    function void reset_core();
      split = 0;
      status = 0;
      limit = 6'd32;
      class_mask = 8'hFF;
      quota = 16'hAAAA;
      live = 0;
    endfunction

    function int class_of(int index);
      return index & ((1 << split) - 1);
    endfunction

    function int live_total();
      int n;
      n = 0;
      for (int i = 0; i < 32; i++)
        n += live[i];
      return n;
    endfunction

    function int live_in_class(int c);
      int n;
      n = 0;
      for (int i = 0; i < 32; i++)
        if (live[i] && class_of(i) == c)
          n++;
      return n;
    endfunction

    // index that an allocation would take, or -1
    function int alloc_index();
      if (live_total() >= int'(limit))
        return -1;
      for (int i = 0; i < 32; i++) begin
        int c;
        c = class_of(i);
        if (!live[i] && class_mask[c] && live_in_class(c) < int'(quota[2*c +: 2]))
          return i;
      end
      return -1;
    endfunction

    function logic [31:0] alloc();
      int i;
      i = alloc_index();
      if (i < 0)
        return 32'h8000_0000;
      live[i] = 1;
      return {24'd0, row_id, i[4:0]};
    endfunction

    // core register read with its side effect; address 0 and the chain counts are the caller's
    function logic [31:0] read(logic [9:0] addr, int entries, int noroom, int clash, bit core_reset);
      case (addr)
        A_ID:         return {ID_CODE, ID_VERSION, 3'd0, aborted, row_id, core_reset};
        A_SPLIT:      return {30'd0, split};
        A_STATUS:     return {29'd0, status};
        A_LIMIT:      return {26'd0, limit};
        A_CLASS_MASK: return {24'd0, class_mask};
        A_QUOTA:      return {16'd0, quota};
        A_ALLOC:      return alloc();
        A_LIVE:       return live;
        A_ENTRIES:    return {18'd0, entries[13:0]};
        A_NOROOM:     return {16'd0, noroom[15:0]};
        A_CLASH:      return {16'd0, clash[15:0]};
        default:      return 32'd0;
      endcase
    endfunction

    function void write(logic [9:0] addr, logic [31:0] data, int entries);
      case (addr)
        A_ID:         aborted = aborted & ~data[4];
        A_SPLIT: begin
          if (live == 0 && entries == 0)
            split = data[1:0];
          else
            status[0] = 1;
        end
        A_STATUS:     status = status & ~data[2:0];
        A_LIMIT:      limit = data[5:0];
        A_CLASS_MASK: class_mask = data[7:0];
        A_QUOTA:      quota = data[15:0];
        A_FREE: begin
          if (data[7:5] != row_id || !live[data[4:0]])
            status[1] = 1;
          else
            live[data[4:0]] = 0;
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
