// Token, eject word and sizing definitions shared by every unit of the row.
package opn_pkg;

  // SIZING
  localparam int DEPTH = 6;                 // input buffer, inject FIFO and match queue depth (3 to 6)
  localparam int CNT_W = $clog2(DEPTH + 1); // credit counter width
  localparam int CREDIT_START = 16;         // cycles from reset release to the first returned credit
  localparam int EJECT_DEPTH = 4;           // eject FIFO entries, one word a cycle to one PE
  localparam int EJECT_CNT_W = $clog2(EJECT_DEPTH + 1);

  localparam int FLIT_W  = 64;
  localparam int EJECT_W = 96;
  localparam int PARTS   = 8;
  localparam int PES     = 4;               // inject and eject ports per partition

  // TOKEN FIELDS
  localparam int T_DATA_HI  = 63;
  localparam int T_DATA_LO  = 32;
  localparam int T_DTYPE_HI = 31;
  localparam int T_DTYPE_LO = 29;
  localparam int T_HOST     = 28;
  localparam int T_CTX_HI   = 27;
  localparam int T_CTX_LO   = 20;
  localparam int T_INSTR_HI = 19;
  localparam int T_INSTR_LO = 10;
  localparam int T_SIDE     = 9;
  localparam int T_MATCH    = 8;
  localparam int T_ROW_HI   = 7;
  localparam int T_ROW_LO   = 5;
  localparam int T_COL_HI   = 4;
  localparam int T_COL_LO   = 2;
  localparam int T_PE_HI    = 1;
  localparam int T_PE_LO    = 0;

  // EJECT WORD FIELDS
  localparam int E_LDATA_HI  = 95;
  localparam int E_LDATA_LO  = 64;
  localparam int E_LDTYPE_HI = 63;
  localparam int E_LDTYPE_LO = 61;
  localparam int E_RDATA_HI  = 60;
  localparam int E_RDATA_LO  = 29;
  localparam int E_RDTYPE_HI = 28;
  localparam int E_RDTYPE_LO = 26;
  localparam int E_CTX_HI    = 25;
  localparam int E_CTX_LO    = 18;
  localparam int E_INSTR_HI  = 17;
  localparam int E_INSTR_LO  = 8;
  localparam int E_KIND_HI   = 7;
  localparam int E_KIND_LO   = 6;
  localparam int E_SIDE      = 5;
  localparam int E_SEQ_HI    = 4;
  localparam int E_SEQ_LO    = 0;

  // EJECT KINDS
  localparam logic [1:0] KIND_PAIR   = 2'd0;
  localparam logic [1:0] KIND_SINGLE = 2'd1;
  localparam logic [1:0] KIND_CLASH  = 2'd2;
  localparam logic [1:0] KIND_NOROOM = 2'd3;

  // STORED WORD FIELDS (matching store)
  localparam int S_VALID    = 54;
  localparam int S_CTX_HI   = 53;
  localparam int S_CTX_LO   = 46;
  localparam int S_INSTR_HI = 45;
  localparam int S_INSTR_LO = 36;
  localparam int S_SIDE     = 35;
  localparam int S_DTYPE_HI = 34;
  localparam int S_DTYPE_LO = 32;
  localparam int S_DATA_HI  = 31;
  localparam int S_DATA_LO  = 0;

  // ROUTER PORTS
  localparam int P_LOCAL = 0;
  localparam int P_NORTH = 1;
  localparam int P_SOUTH = 2;
  localparam int P_EAST  = 3;
  localparam int P_WEST  = 4;
  localparam int PORTS   = 5;

  // STATUS CHAIN WIDTHS
  localparam int ENTRIES_W = 14;            // valid entries over the row (8 x 1,024)
  localparam int EVENTS_W  = 16;            // wrapping event counts

endpackage
