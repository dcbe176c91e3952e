Revision register (release 1.4): the testbench change that make applies to a copy of tb/ for the variant 1g25sp, after the full-scale patch

diff --git a/tb/aerial_engine_tb.sv b/tb/aerial_engine_tb.sv
index 2f53864..e1ac662 100644
--- a/tb/aerial_engine_tb.sv
+++ b/tb/aerial_engine_tb.sv
@@ -15,6 +15,7 @@ module aerial_engine_tb;
   localparam logic [11:0] ADDR_ERROR = 12'h00C;
   localparam logic [11:0] ADDR_ROWS_DONE = 12'h010;
   localparam logic [11:0] ADDR_JOBS_DONE = 12'h014;
+  localparam logic [11:0] ADDR_REVISION = 12'h018;
 
   localparam logic [31:0] JOB_ACTIVE = 32'h1;
   localparam logic [31:0] KERNEL_VALID = 32'h2;
@@ -79,6 +80,7 @@ module aerial_engine_tb;
   // Run options
   string test_name;
   string case_root;
+  string register_file;
   int seed;
   real period_ns;
   realtime clock_half;
@@ -97,6 +99,8 @@ module aerial_engine_tb;
   int flag_count;
   int job_count;
   int row_beats;
+  logic [31:0] expect_id;
+  logic [31:0] expect_revision;
 
   // Monitor state
   longint cycle;
@@ -429,6 +433,26 @@ module aerial_engine_tb;
                    name, stream_count, expect_count, row_beats, row_beats / 2, expect_regs[0], expect_regs[1], expect_regs[2], job_count));
   endtask
 
+  // Expected ID and REVISION, as the model gives them
+  task automatic load_registers();
+    logic [31:0] words [3];
+    foreach (words[index]) begin
+      words[index] = '1;
+    end
+    if (!$value$plusargs("registers=%s", register_file)) begin
+      fail("no +registers file with the expected ID and REVISION");
+      return;
+    end
+    $readmemh(register_file, words);
+    if (words[0][31:8] !== SIGNATURE || words[1] === '1 || words[2] !== '1) begin
+      fail($sformatf("register file %s missing or malformed", register_file));
+      return;
+    end
+    expect_id = words[0];
+    expect_revision = words[1];
+    note($sformatf("expecting ID %h and REVISION %h from %s", expect_id, expect_revision, register_file));
+  endtask
+
   // Flag bookkeeping
   function automatic bit full_scale_beat(input logic [127:0] data);
     for (int word = 0; word < 4; word++) begin
@@ -591,6 +615,25 @@ module aerial_engine_tb;
     end
   endtask
 
+  // Read ID and REVISION, the first access allowed the wait states that end an APB reset
+  task automatic check_identity(input string when, input int wait_limit);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    if (int'(expect_id[3:0]) != row_beats / 2) begin
+      fail($sformatf("register file gives LANES %0d, the case files %0d", expect_id[3:0], row_beats / 2));
+      return;
+    end
+    apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, waits);
+    if (error || waits > wait_limit || data !== expect_id) begin
+      fail($sformatf("ID %s reads %h with pslverr %b after %0d wait states, expected %h within %0d",
+                     when, data, error, waits, expect_id, wait_limit));
+      return;
+    end
+    expect_read(ADDR_REVISION, '1, expect_revision, {"REVISION ", when});
+    note($sformatf("ID and REVISION correct %s, ID after %0d wait states", when, waits));
+  endtask
+
   // Clear flags that the bench has counted already
   task automatic clear_flags(input logic [31:0] mask);
     apb_write(ADDR_ERROR, mask);
@@ -678,6 +721,7 @@ module aerial_engine_tb;
     rst_n = 1'b1;
     checking = 1'b1;
     note($sformatf("resets released, clk period %0.4f ns", period_ns));
+    check_identity("in the first cycle after both resets", APB_RESET_WAITS);
     repeat (6) @(posedge pclk);
 
     // Enable header parsing
@@ -840,8 +884,8 @@ module aerial_engine_tb;
 
   task automatic run_apb();
     logic [31:0] status;
-    logic [11:0] refused [10];
-    logic [11:0] read_only [4];
+    logic [11:0] refused [11];
+    logic [11:0] read_only [5];
     bit seen_active;
     bit seen_kernel_invalid;
     bit seen_kernel_valid;
@@ -855,8 +899,8 @@ module aerial_engine_tb;
     expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after reset");
     expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after reset");
     expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE after reset");
-    expect_read(ADDR_ID, '1, {SIGNATURE, 8'(row_beats / 2)}, "ID");
-    note("reset values and ID correct");
+    check_identity("after reset", 0);
+    note("reset values, ID and REVISION correct");
 
     // Check CONTROL
     apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
@@ -870,7 +914,7 @@ module aerial_engine_tb;
     note("CONTROL read and write correct");
 
     // Refuse unaligned and unmapped addresses
-    refused = '{12'h005, 12'h006, 12'h007, 12'h001, 12'h00E, 12'h018, 12'h01C, 12'h404, 12'h804, 12'hFFC};
+    refused = '{12'h005, 12'h006, 12'h007, 12'h001, 12'h00E, 12'h01A, 12'h01C, 12'h418, 12'h404, 12'h804, 12'hFFC};
     foreach (refused[index]) begin
       expect_refused(1'b1, refused[index], 32'd0);
       expect_refused(1'b0, refused[index], 32'd0);
@@ -879,11 +923,12 @@ module aerial_engine_tb;
     note("unaligned and unmapped addresses refused");
 
     // Refuse writes to read-only registers
-    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS_DONE, ADDR_JOBS_DONE};
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS_DONE, ADDR_JOBS_DONE, ADDR_REVISION};
     foreach (read_only[index]) begin
       expect_refused(1'b1, read_only[index], 32'hFFFF_FFFF);
     end
-    expect_read(ADDR_ID, '1, {SIGNATURE, 8'(row_beats / 2)}, "ID after a refused write");
+    expect_read(ADDR_ID, '1, expect_id, "ID after a refused write");
+    expect_read(ADDR_REVISION, '1, expect_revision, "REVISION after a refused write");
     expect_read(ADDR_STATUS, '1, CORE_READY, "STATUS after a refused write");
     expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after a refused write");
     expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE after a refused write");
@@ -933,6 +978,10 @@ module aerial_engine_tb;
           seen_kernel_valid = seen_kernel_valid | (seen_kernel_invalid & status[1]);
         end
       end
+      begin
+        wait (out_index >= 1);
+        check_identity("with output flowing", 0);
+      end
     join
     if (!seen_active || !seen_kernel_invalid || !seen_kernel_valid) begin
       fail($sformatf("STATUS bits not seen: JOB_ACTIVE %b, KERNEL_VALID low %b then high %b",
@@ -1007,6 +1056,7 @@ module aerial_engine_tb;
         expect_read(ADDR_ERROR, '1, 32'd0, "ERROR in core reset");
         expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL in core reset");
         note("STATUS, counts and flags 0, ENABLE 1 in core reset");
+        check_identity("in core reset", 0);
       end
       begin
         // Switch to the next case once the ports are quiet
@@ -1026,9 +1076,12 @@ module aerial_engine_tb;
       return;
     end
 
-    // Release the core reset with a header on offer
+    // Release the core reset with a header on offer, and read ID and REVISION as it ends
     @(negedge clk);
     rst_n = 1'b1;
+    fork
+      check_identity("in the first cycle after a core reset", 0);
+    join_none
     stream_stop = 1'b0;
     s_axis_tvalid = 1'b1;
     s_axis_tdata = stream_beats[0][127:0];
@@ -1196,13 +1249,14 @@ module aerial_engine_tb;
         // Release, and access in the first cycle after
         @(negedge pclk);
         presetn = 1'b1;
+        check_identity("in the first cycle after an APB reset", APB_RESET_WAITS);
         apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
-        note($sformatf("first access after APB reset took %0d wait states", waits));
+        note($sformatf("CONTROL read after APB reset took %0d wait states", waits));
         if (error || data !== 32'd0) begin
           fail($sformatf("CONTROL after APB reset reads %h with pslverr %b, expected 0", data, error));
         end
         if (waits > APB_RESET_WAITS) begin
-          fail($sformatf("first access after APB reset took %0d wait states, above %0d", waits, APB_RESET_WAITS));
+          fail($sformatf("CONTROL read after APB reset took %0d wait states, above %0d", waits, APB_RESET_WAITS));
         end
       end
     join
@@ -1448,6 +1502,7 @@ module aerial_engine_tb;
     job_next = 0;
     job_due = 1'b0;
     note($sformatf("run %s, seed %0d", test_name, seed));
+    load_registers();
     fork
       check_jobs();
     join_none
