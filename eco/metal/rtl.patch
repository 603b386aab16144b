--- a/rtl/opn_reg_core.sv
+++ b/rtl/opn_reg_core.sv
@@ -57,7 +57,7 @@
   logic [15:0] cmd_wdata_q;
 
   logic [1:0]  split_q;
-  logic [2:0]  status_q;
+  logic [3:0]  status_q;
   logic [5:0]  limit_q;
   logic [7:0]  mask_q;
   logic [15:0] quota_q;
@@ -66,8 +66,8 @@
   logic        read_exec;
   logic        split_idle;
   logic        split_refused;
-  logic [2:0]  status_clear;
-  logic [2:0]  status_set;
+  logic [3:0]  status_clear;
+  logic [3:0]  status_set;
 
   logic        clear_start;
   logic        clear_q;
@@ -78,6 +78,7 @@
   logic        alloc_busy;
   logic        alloc_done;
   logic        alloc_fail;
+  logic        alloc_refused;
   logic [7:0]  alloc_id;
   logic        free_error;
   logic [5:0]  live_count;
@@ -123,7 +124,7 @@
   always_comb begin
     case (cmd_addr_q)
       A_SPLIT:  read_word = {30'd0, split_q};
-      A_STATUS: read_word = {29'd0, status_q};
+      A_STATUS: read_word = {28'd0, status_q};
       A_LIMIT:  read_word = {26'd0, limit_q};
       A_MASK:   read_word = {24'd0, mask_q};
       A_QUOTA:  read_word = {16'd0, quota_q};
@@ -194,13 +195,18 @@
 
   // CONTROL REGISTERS
   // A new event sets its STATUS bit even in the cycle of a clear.
-  assign status_clear = (write_exec && cmd_addr_q == A_STATUS) ? cmd_wdata_q[2:0] : 3'd0;
-  assign status_set = {keep_error, free_error, split_refused};
+  assign status_clear = (write_exec && cmd_addr_q == A_STATUS) ? cmd_wdata_q[3:0] : 4'd0;
+  assign status_set = {alloc_refused, keep_error, free_error, split_refused};
+
+  // Only an ALLOC starts the allocator with a read, and no command is
+  // captured while it is busy, so the captured command still names the
+  // ALLOC when it is done, even after a register port reset.
+  assign alloc_refused = alloc_done & ~cmd_we_q & alloc_fail;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       split_q  <= 2'd0;
-      status_q <= 3'd0;
+      status_q <= 4'd0;
       limit_q  <= 6'd32;
       mask_q   <= 8'hFF;
       quota_q  <= 16'hAAAA;
--- a/rtl/opn_reg_front.sv
+++ b/rtl/opn_reg_front.sv
@@ -22,7 +22,7 @@
 );
 
   localparam logic [15:0] ID_CODE = 16'h0C4E;
-  localparam logic [7:0]  VERSION = 8'h01;
+  localparam logic [7:0]  VERSION = 8'h02;
 
   typedef enum logic [1:0] {
     IDLE,
