// One bank pair of the matching store: two ways of 256 sets with their compare and write logic.
module opn_bank_pair
  import opn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,       // store clear after reset
  input  logic [7:0]  clear_set,
  input  logic        read,           // M0 read of both ways
  input  logic [7:0]  read_set,
  input  logic        lookup,         // M1 compare and write, registered
  input  logic [7:0]  lookup_set,
  input  logic [7:0]  lookup_ctx,
  input  logic [9:0]  lookup_instr,
  input  logic [S_VALID-1:0] lookup_word,  // stored word below the valid bit
  output logic [1:0]  hit,
  output logic [1:0]  held,
  output logic [31:0] found_data,
  output logic [2:0]  found_dtype,
  output logic        found_side
);

  logic [63:0] rdata [2];
  logic [63:0] wdata [2];
  logic [1:0]  we;
  logic [1:0]  store;
  logic        ce;
  logic [7:0]  addr;

  // ADDRESS
  // The M1 write and the M0 read never meet on one pair, so the registered lookup flag picks the address.
  assign ce = clearing || read || lookup;
  assign addr = clearing ? clear_set : (lookup ? lookup_set : read_set);

  // COMPARE
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign held[w] = rdata[w][S_VALID];
    assign hit[w] = held[w]
                    && (rdata[w][S_CTX_HI:S_CTX_LO] == lookup_ctx)
                    && (rdata[w][S_INSTR_HI:S_INSTR_LO] == lookup_instr);
  end

  // WAY SELECT
  assign store[0] = lookup && !hit[1] && !held[0];
  assign store[1] = lookup && !hit[0] && held[0] && !held[1];

  // Write data comes from the M1 register except the valid bit, to keep the read data off the data pins.
  for (genvar w = 0; w < 2; w++) begin : g_write
    assign we[w] = clearing || (lookup && hit[w]) || store[w];
    assign wdata[w] = {(63 - S_VALID)'(0), lookup && !hit[w], lookup_word};

    opn_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we[w]),
      .addr  (addr),
      .wdata (wdata[w]),
      .rdata (rdata[w])
    );
  end

  // STORED OPERAND
  assign found_data = hit[0] ? rdata[0][S_DATA_HI:S_DATA_LO] : rdata[1][S_DATA_HI:S_DATA_LO];
  assign found_dtype = hit[0] ? rdata[0][S_DTYPE_HI:S_DTYPE_LO] : rdata[1][S_DTYPE_HI:S_DTYPE_LO];
  assign found_side = hit[0] ? rdata[0][S_SIDE] : rdata[1][S_SIDE];

  // CHECKS
  a_no_read_after_lookup: assert property (@(posedge clk) disable iff (!rst_n)
    !(read && lookup));

  a_no_access_in_clear: assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !read && !lookup);

  a_one_way_hit: assert property (@(posedge clk) disable iff (!rst_n)
    lookup |-> !(hit[0] && hit[1]));

endmodule
