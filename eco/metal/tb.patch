--- a/tb/opn_ref_pkg.sv
+++ b/tb/opn_ref_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [9:0] A_CLEAR      = 10'h00C;
 
   localparam logic [15:0] ID_CODE    = 16'h0C4E;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;   // metal revision
 
   // RANDOM NUMBERS
   // Own generator, so that a seed gives the same traffic in every simulator.
@@ -249,7 +249,7 @@
   class opn_reg_model;
     logic [2:0]  row_id;
     logic [1:0]  split;
-    logic [2:0]  status;
+    logic [3:0]  status;
     logic [5:0]  limit;
     logic [7:0]  class_mask;
     logic [15:0] quota;
@@ -308,8 +308,10 @@
     function logic [31:0] alloc();
       int i;
       i = alloc_index();
-      if (i < 0)
+      if (i < 0) begin
+        status[3] = 1;
         return 32'h8000_0000;
+      end
       live[i] = 1;
       return {24'd0, row_id, i[4:0]};
     endfunction
@@ -319,7 +321,7 @@
       case (addr)
         A_ID:         return {ID_CODE, ID_VERSION, 3'd0, aborted, row_id, core_reset};
         A_SPLIT:      return {30'd0, split};
-        A_STATUS:     return {29'd0, status};
+        A_STATUS:     return {28'd0, status};
         A_LIMIT:      return {26'd0, limit};
         A_CLASS_MASK: return {24'd0, class_mask};
         A_QUOTA:      return {16'd0, quota};
@@ -341,7 +343,7 @@
           else
             status[0] = 1;
         end
-        A_STATUS:     status = status & ~data[2:0];
+        A_STATUS:     status = status & ~data[3:0];
         A_LIMIT:      limit = data[5:0];
         A_CLASS_MASK: class_mask = data[7:0];
         A_QUOTA:      quota = data[15:0];
--- a/tb/opn_row_tb.sv
+++ b/tb/opn_row_tb.sv
@@ -2312,6 +2312,8 @@
 
     address_aliases();
     counter_burst();
+    alloc_failed_flag();
+    alloc_failed_core_reset();
   endtask
 
   // ADDRESSES ABOVE THE MAP
@@ -2390,6 +2392,150 @@
     reg_read_check(A_CLASH, "CLASH");
   endtask
 
+  // ALLOC FAILURE FLAG AND VERSION
+  // STATUS.alloc_failed is checked by name and against the model, which sets it on every refused ALLOC.
+  task automatic flag_check(bit expected, string step);
+    logic [31:0] data;
+    bit done;
+    reg_access(0, A_STATUS, '0, data, done);
+    check(done && data[3] == expected, $sformatf("%s: STATUS.alloc_failed reads %0d, expected %0d", step, data[3],
+                                                 expected));
+    check(regs.status[3] == expected, $sformatf("%s: model holds alloc_failed %0d", step, regs.status[3]));
+    check(data == {28'd0, regs.status}, $sformatf("%s: STATUS read %08h, expected %08h", step, data,
+                                                  {28'd0, regs.status}));
+  endtask
+
+  task automatic id_check(bit core_reset, string step);
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit done;
+    reg_access(0, A_ID, '0, data, done);
+    expected = {16'h0C4E, 8'h02, 3'd0, regs.aborted, ROW, core_reset};
+    check(done && data[15:8] == 8'h02, $sformatf("%s: ID.version reads %02h, expected 02", step, data[15:8]));
+    check(done && data == expected, $sformatf("%s: ID read %08h, expected %08h", step, data, expected));
+  endtask
+
+  task automatic alloc_once(bit refused, string step);
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit done;
+    check((regs.alloc_index() < 0) == refused, $sformatf("%s: model disagrees on the ALLOC outcome", step));
+    reg_access(0, A_ALLOC, '0, data, done);
+    expected = regs.alloc();
+    check(done && data == expected && data[31] == refused,
+          $sformatf("%s: ALLOC returned %08h, expected %08h", step, data, expected));
+  endtask
+
+  task automatic set_other_flags();
+    beat_t beat;
+    reg_write(A_SPLIT, 1);
+    reg_write(A_FREE, {24'd0, ROW + 3'd1, 5'd0});
+    beat.data = '0;
+    beat.keep = 16'h7FFE;
+    beat.last = 1;
+    axis_queue.push_back(beat);
+    drain(200, "keep error for the flag checks");
+    regs.status[2] = 1;
+    check(regs.status[2:0] == 3'b111, "model did not set the other three flags");
+  endtask
+
+  // Refused by quota, limit and mask, with every other flag set and clear around it. Split is still 0 here,
+  // so class 0 alone takes IDs.
+  task automatic alloc_failed_flag();
+    for (int k = 0; k < 32; k++)
+      if (regs.live[k])
+        reg_write(A_FREE, {24'd0, ROW, 5'(k)});
+    reg_write(A_STATUS, 32'h7);
+    reg_read_check(A_SPLIT, "SPLIT");
+    check(regs.split == 0, "split is not 0 for the flag checks");
+    reg_write(A_QUOTA, 32'hAAAA);
+    reg_write(A_LIMIT, 32);
+    reg_write(A_CLASS_MASK, 32'hFF);
+    id_check(0, "metal revision");
+    flag_check(0, "after successful ALLOCs only");
+
+    // set by a refused ALLOC, untouched by successful ones
+    alloc_once(0, "first of quota 2");
+    alloc_once(0, "second of quota 2");
+    flag_check(0, "two successful ALLOCs");
+    alloc_once(1, "third of quota 2");
+    flag_check(1, "ALLOC refused by the quota");
+    reg_read_check(A_LIVE, "LIVE");
+    reg_write(A_LIMIT, 20);
+    reg_read_check(A_LIMIT, "LIMIT");
+    reg_write(A_FREE, {24'd0, ROW, 5'd1});
+    reg_read_check(A_ID, "ID");
+    flag_check(1, "other accesses after the refused ALLOC");
+    alloc_once(0, "ALLOC with the flag set");
+    flag_check(1, "successful ALLOC with the flag set");
+
+    // written 0 it stays, written 1 it clears alone
+    set_other_flags();
+    flag_check(1, "other flags set");
+    reg_write(A_STATUS, 32'h7);
+    flag_check(1, "STATUS written 0000_0007");
+    set_other_flags();
+    reg_write(A_STATUS, 32'hFFFF_FFF7);
+    flag_check(1, "STATUS written FFFF_FFF7");
+    set_other_flags();
+    reg_write(A_STATUS, 32'h8);
+    flag_check(0, "STATUS written 0000_0008");
+    reg_write(A_STATUS, 32'h8);
+    flag_check(0, "STATUS written 0000_0008 with the flag clear");
+    reg_write(A_STATUS, 32'h7);
+    flag_check(0, "other flags cleared");
+
+    // refused by the limit, then by the mask
+    reg_write(A_LIMIT, 2);
+    alloc_once(1, "ALLOC at the limit");
+    flag_check(1, "ALLOC refused by the limit");
+    reg_write(A_STATUS, 32'hF);
+    flag_check(0, "STATUS written 0000_000F");
+    reg_write(A_LIMIT, 32);
+    reg_write(A_QUOTA, 32'hFFFF);
+    reg_write(A_CLASS_MASK, 32'hFE);
+    alloc_once(1, "ALLOC with class 0 masked");
+    flag_check(1, "ALLOC refused by the mask");
+    reg_write(A_CLASS_MASK, 32'hFF);
+    alloc_once(0, "ALLOC with class 0 permitted again");
+    flag_check(1, "successful ALLOC after the mask refusal");
+    reg_write(A_STATUS, 32'hFFFF_FFFF);
+    flag_check(0, "STATUS written FFFF_FFFF");
+  endtask
+
+  // Every flag set when the core reset comes; a STATUS read raised during the reset is served on the reset state.
+  task automatic alloc_failed_core_reset();
+    logic [31:0] data;
+    bit done;
+    reg_write(A_LIMIT, 0);
+    alloc_once(1, "ALLOC at limit 0");
+    set_other_flags();
+    flag_check(1, "before the core reset");
+    @(posedge clk);
+    #0.3;
+    rst_n = 0;
+    flush_core_side();
+    queue_start_probes();
+    cycles(12);
+    id_check(1, "during the core reset");
+    fork
+      begin
+        reg_access(0, A_STATUS, '0, data, done);
+        check(done && data == 0, $sformatf("STATUS raised during the core reset read %08h, expected 0", data));
+      end
+      begin
+        cycles(20);
+        #0.17;
+        rst_n = 1;
+      end
+    join
+    wait_ready();
+    flag_check(0, "after the core reset");
+    id_check(0, "after the core reset");
+    alloc_once(0, "first ALLOC after the core reset");
+    flag_check(0, "successful ALLOC after the core reset");
+  endtask
+
   // CORE RESET ALONE (R4, R5, R6)
   // core reset trials: clk cycles from the request to the reset, and reset length (the short ones end
   // before the register front end has seen the reset through its synchronizer)
@@ -2794,6 +2940,7 @@
     reg_write(A_FREE, id);
     reg_read_check(A_LIVE, "LIVE");
     check_credits_home("store clear");
+    alloc_failed_sweep();
   endtask
 
   // ABANDONED ACCESSES
@@ -2946,6 +3093,7 @@
     generate_on = 1;
     for (int k = 0; k < 3; k++)
       reg_read_check(A_ALLOC, "ALLOC");
+    flag_check(1, "third ALLOC refused at quota 2");
 
     for (int trial = 0; trial < 6; trial++) begin
       logic [31:0] after;
@@ -3014,6 +3162,7 @@
     reg_read_check(A_LIVE, "LIVE");
     reg_read_check(A_ALLOC, "ALLOC");
     reg_read_check(A_ID, "ID");
+    alloc_failed_reg_reset();
     generate_on = 0;
     axis_flush_half();
     drain(2000, "traffic across register resets");
@@ -3103,6 +3252,171 @@
     end
   endtask
 
+  task automatic idle_reg_reset();
+    @(posedge reg_clk);
+    #1.3;
+    reg_rst_n = 0;
+    regs.aborted = 0;
+    repeat (5) @(posedge reg_clk);
+    #0.9;
+    reg_rst_n = 1;
+  endtask
+
+  // The flag lives in the clk domain, so no register port reset clears it. An ALLOC aborted by that reset never
+  // reaches the core and leaves it as it is; one that the core took before the reset completes and sets it.
+  task automatic alloc_failed_reg_reset();
+    logic [31:0] data;
+    bit done;
+    // the refused ALLOCs among the trials above may or may not have reached the core, but the flag was set before
+    reg_access(0, A_STATUS, '0, data, done);
+    check(done && data[3], $sformatf("STATUS.alloc_failed clear after six register port resets, STATUS %08h", data));
+    reg_write(A_STATUS, 32'h7);
+    flag_check(1, "after six register port resets");
+    idle_reg_reset();
+    flag_check(1, "register port reset with no access");
+    id_check(0, "after a register port reset");
+
+    // every ALLOC refused from here, so any that reached the core would set the flag
+    reg_write(A_STATUS, 32'h8);
+    flag_check(0, "STATUS written 0000_0008");
+    reg_write(A_LIMIT, 0);
+    held_request(-1, 0);
+    flag_check(0, "ALLOC raised during a register port reset");
+    reg_write(A_ID, 32'h10);
+    id_check(0, "ID.aborted cleared");
+    held_request(0, 0);
+    flag_check(0, "ALLOC held through a register port reset");
+    reg_write(A_ID, 32'h10);
+    alloc_once(1, "ALLOC at limit 0");
+    flag_check(1, "ALLOC at limit 0 served by the core");
+    reg_write(A_STATUS, 32'h8);
+    flag_check(0, "STATUS written 0000_0008");
+    // Four edges after the request the core has executed the ALLOC, as the orphaned ID above shows.
+    held_request(4, 0);
+    regs.status[3] = 1;
+    flag_check(1, "ALLOC taken by the core before a register port reset");
+    reg_write(A_ID, 32'h10);
+    idle_reg_reset();
+    flag_check(1, "second register port reset with no access");
+    reg_write(A_LIMIT, 32);
+    id_check(0, "end of the register reset run");
+  endtask
+
+  // ALLOC HELD THROUGH A REGISTER PORT RESET NEAR ITS EXECUTION
+  // The reset falls at one of SWEEP_MOMENTS moments 250 ps apart after reg_req rises, across the core's capture,
+  // execute and allocator edges. With LIMIT 32, LIVE shows at which moments the core executed the ALLOC. With
+  // LIMIT 0 the core refuses it, and STATUS.alloc_failed must be set at exactly those moments, although the host
+  // reads all ones. reg_clk runs at six clk periods meanwhile, so that both trials of a moment meet the same clk
+  // edges.
+  localparam int SWEEP_MOMENTS = 51;
+  localparam real SWEEP_FIRST_NS = 7.0;
+
+  task automatic alloc_reset_trial(real moment, output bit acted);
+    logic [31:0] data;
+    string step;
+    int index;
+    int waited;
+    bit done;
+    step = $sformatf("ALLOC with LIMIT %0d, register port reset %0.2f ns after the request", regs.limit, moment);
+    index = regs.alloc_index();
+    acted = 0;
+    @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    reg_we = 0;
+    reg_addr = A_ALLOC;
+    reg_req = 1;
+    #(moment);
+    check(!reg_ack, $sformatf("%s: acknowledged before the reset", step));
+    reg_rst_n = 0;
+    regs.aborted = 0;
+    repeat (2) @(posedge reg_clk);
+    #0.9;
+    reg_rst_n = 1;
+    waited = 0;
+    while (!reg_ack && waited < 8) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    check(reg_ack && reg_rdata == 32'hFFFF_FFFF, $sformatf("%s: acknowledge %0d, rdata %08h", step, reg_ack,
+                                                           reg_rdata));
+    #(DRIVE_DELAY);
+    reg_req = 0;
+    waited = 0;
+    while (reg_ack && waited < 4) begin
+      @(posedge reg_clk);
+      waited++;
+    end
+    regs.aborted = 1;
+
+    // LIMIT 32 shows the execution in LIVE, LIMIT 0 in the flag
+    if (index >= 0) begin
+      reg_access(0, A_LIVE, '0, data, done);
+      check(done && (data == regs.live || data == (regs.live | (32'h1 << index))),
+            $sformatf("%s: LIVE %08h, before %08h", step, data, regs.live));
+      acted = data != regs.live;
+      regs.live = data;
+      for (int k = 0; k < 32 && regs.alloc_index() < 0; k++)
+        if (regs.live[k])
+          reg_write(A_FREE, {24'd0, ROW, 5'(k)});
+    end else begin
+      reg_access(0, A_STATUS, '0, data, done);
+      check(done && data[2:0] == regs.status[2:0], $sformatf("%s: STATUS %08h, other flags %0b", step, data,
+                                                             regs.status[2:0]));
+      acted = data[3];
+      if (acted) begin
+        regs.status[3] = 1;
+        reg_write(A_STATUS, 32'h8);
+      end
+    end
+  endtask
+
+  task automatic alloc_failed_sweep();
+    bit executed[SWEEP_MOMENTS];
+    bit flagged;
+    int count;
+    for (int k = 0; k < 32; k++)
+      if (regs.live[k])
+        reg_write(A_FREE, {24'd0, ROW, 5'(k)});
+    reg_write(A_STATUS, 32'h8);
+    reg_write(A_LIMIT, 32);
+    reg_half_ns = 3.0 * period_ns;
+    repeat (2) @(posedge reg_clk);
+    for (int m = 0; m < SWEEP_MOMENTS; m++) begin
+      alloc_reset_trial(SWEEP_FIRST_NS + 0.25 * m, executed[m]);
+      if (m > 0)
+        check(executed[m] || !executed[m - 1],
+              $sformatf("ALLOC at LIMIT 32 executed with the reset %0.2f ns after the request, but not at %0.2f ns",
+                        SWEEP_FIRST_NS + 0.25 * (m - 1), SWEEP_FIRST_NS + 0.25 * m));
+    end
+
+    reg_write(A_LIMIT, 0);
+    count = 0;
+    for (int m = 0; m < SWEEP_MOMENTS; m++) begin
+      real moment;
+      string outcome;
+      moment = SWEEP_FIRST_NS + 0.25 * m;
+      alloc_reset_trial(moment, flagged);
+      if (executed[m])
+        outcome = "STATUS.alloc_failed 0, but the core executed it";
+      else
+        outcome = "STATUS.alloc_failed 1, but the core never executed it";
+      check(flagged == executed[m], $sformatf("ALLOC at LIMIT 0, register port reset %0.2f ns after the request: %s",
+                                              moment, outcome));
+      count += executed[m];
+    end
+    $display("ALLOC held through a register port reset: executed by the core at %0d of %0d moments", count,
+             SWEEP_MOMENTS);
+    // from a clk cycle before the core takes the ALLOC to after its allocator is done, three cycles after execution
+    check(SWEEP_MOMENTS - count >= 4 && 0.25 * count >= 5.0 * period_ns,
+          $sformatf("register port reset sweep from %0.2f ns misses the ALLOC's execution (executed at %0d moments)",
+                    SWEEP_FIRST_NS, count));
+    reg_half_ns = 2.5;
+    reg_write(A_LIMIT, 32);
+    reg_write(A_ID, 32'h10);
+    flag_check(0, "after the register port reset sweep");
+    id_check(0, "after the register port reset sweep");
+  endtask
+
   // TOP
   initial begin
     errors = 0;
