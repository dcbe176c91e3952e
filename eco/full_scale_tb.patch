Full-scale flag, ERROR bit 6 (release 1.2): the testbench change that make applies to a copy of tb/ for the variant l6eco

--- a/tb/aerial_engine_tb.sv
+++ b/tb/aerial_engine_tb.sv
@@ -5,6 +5,8 @@
 
   localparam int STREAM_DEPTH = 8192;
   localparam int EXPECT_DEPTH = 2048;
+  localparam int FLAG_DEPTH = 64;
+  localparam int JOB_DEPTH = 64;
   localparam int ROW_LIMIT = 256;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -19,6 +21,7 @@
   localparam logic [31:0] CORE_READY = 32'h4;
   localparam logic [23:0] SIGNATURE = 24'h414947;
   localparam logic [7:0] TYPE_JOB = 8'h4A;
+  localparam logic [31:0] FULL_SCALE = 32'h40;
 
   // Reset latencies in edges of the port's clock, counted from the edge that samples the pin.
   // A port that changes at edge n is seen changed at edge n + 1, so the stream ports, quiet from
@@ -31,6 +34,12 @@
   localparam int APB_RESET_WAITS = 4;
   localparam int APB_WAIT_LIMIT = 32;
 
+  // A flag reaches ERROR within four pclk edges. A clear request toggled at a pclk edge passes
+  // the core's two-stage synchroniser and acts at the third clk edge after it.
+  localparam int FLAG_SYNC_EDGES = 4;
+  localparam int CLEAR_EDGE = 3;
+  localparam int TEST_CYCLES = 60000;
+
   localparam int SKID_DEPTH = 2;
   localparam int RING_ROWS = 128;
   localparam int RING_FILL_CYCLES = 3000;
@@ -42,6 +51,7 @@
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_MANUAL = 3;
 
   // Ports
   logic clk;
@@ -79,9 +89,13 @@
   logic [131:0] stream_beats [STREAM_DEPTH];
   logic [131:0] expect_beats [EXPECT_DEPTH];
   logic [31:0] expect_regs [3];
-  logic [31:0] case_counts [2];
+  logic [31:0] case_counts [4];
+  logic [39:0] flag_events [FLAG_DEPTH];
+  logic [95:0] job_ends [JOB_DEPTH];
   int stream_count;
   int expect_count;
+  int flag_count;
+  int job_count;
   int row_beats;
 
   // Monitor state
@@ -102,6 +116,18 @@
   bit stream_stop;
   int ready_mode;
   int stall_left;
+  int stream_hold;
+  bit ready_hold;
+  int apb_tickets;
+  int apb_turn;
+
+  // Expected ERROR: the bench's view with its own clears, and the model's since the case began
+  logic [31:0] error_expected;
+  logic [31:0] error_model;
+  int flags_counted;
+  int outputs_counted;
+  int job_next;
+  bit job_due;
 
   aerial_engine dut (
     .clk          (clk),
@@ -194,6 +220,10 @@
       return;
     end
     out_index = out_index + 1;
+    if (job_next < job_count && out_index == int'(job_ends[job_next][63:32])) begin
+      ready_hold = 1'b1;
+      job_due = 1'b1;
+    end
     if (m_axis_tlast) begin
       if (rows_out < ROW_LIMIT) begin
         row_end_cycle[rows_out] = cycle;
@@ -258,7 +288,9 @@
 
   // Output ready
   always @(negedge clk) begin
-    case (ready_mode)
+    case (ready_hold ? READY_LOW : ready_mode)
+      READY_MANUAL: begin
+      end
       READY_LOW: begin
         m_axis_tready = 1'b0;
       end
@@ -297,6 +329,12 @@
     foreach (expect_beats[index]) begin
       expect_beats[index] = '1;
     end
+    foreach (flag_events[index]) begin
+      flag_events[index] = '1;
+    end
+    foreach (job_ends[index]) begin
+      job_ends[index] = '1;
+    end
 
     // Read the files
     $readmemh({folder, "/count.hex"}, case_counts);
@@ -336,6 +374,45 @@
       return;
     end
 
+    // Read the stream flags that each beat raises and the end of every job
+    flag_count = int'(case_counts[2]);
+    job_count = int'(case_counts[3]);
+    if (case_counts[2] > FLAG_DEPTH || case_counts[3] > JOB_DEPTH) begin
+      fail($sformatf("case %s has no flag and job counts in count.hex, or they are out of range", name));
+      return;
+    end
+    if (flag_count > 0) begin
+      $readmemh({folder, "/flags.hex"}, flag_events);
+    end
+    if (job_count > 0) begin
+      $readmemh({folder, "/jobs.hex"}, job_ends);
+    end
+    for (int index = 0; index < flag_count; index++) begin
+      if (flag_events[index] === '1 || int'(flag_events[index][39:8]) >= stream_count) begin
+        fail($sformatf("case %s flags.hex line %0d missing or out of range", name, index));
+        return;
+      end
+    end
+    for (int index = 0; index < job_count; index++) begin
+      if (job_ends[index] === '1 || int'(job_ends[index][95:64]) >= stream_count || int'(job_ends[index][63:32]) > expect_count) begin
+        fail($sformatf("case %s jobs.hex line %0d missing or out of range", name, index));
+        return;
+      end
+    end
+    if ((flag_count < FLAG_DEPTH && flag_events[flag_count] !== '1) || (job_count < JOB_DEPTH && job_ends[job_count] !== '1)) begin
+      fail($sformatf("case %s flags.hex or jobs.hex longer than count.hex says", name));
+      return;
+    end
+
+    // Count flags afresh for the case, and hold the stream at the first flag past the first job
+    error_model = '0;
+    flags_counted = 0;
+    outputs_counted = 0;
+    job_next = 0;
+    job_due = 1'b0;
+    ready_hold = 1'b0;
+    stream_hold = next_hold();
+
     // Take the row length from the first TLAST
     row_beats = 0;
     for (int index = 0; index < expect_count; index++) begin
@@ -348,10 +425,49 @@
       fail($sformatf("case %s has no whole output rows", name));
       return;
     end
-    note($sformatf("case %s: %0d input beats, %0d output beats, %0d-beat rows (LANES %0d), ERROR %h ROWS_DONE %0d JOBS_DONE %0d",
-                   name, stream_count, expect_count, row_beats, row_beats / 2, expect_regs[0], expect_regs[1], expect_regs[2]));
+    note($sformatf("case %s: %0d input beats, %0d output beats, %0d-beat rows (LANES %0d), ERROR %h ROWS_DONE %0d JOBS_DONE %0d, %0d jobs",
+                   name, stream_count, expect_count, row_beats, row_beats / 2, expect_regs[0], expect_regs[1], expect_regs[2], job_count));
   endtask
 
+  // Flag bookkeeping
+  function automatic bit full_scale_beat(input logic [127:0] data);
+    for (int word = 0; word < 4; word++) begin
+      if (data[32 * word +: 32] == '1) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Add the flags that stream beats below beat_end and output beats below output_end raise
+  function automatic void count_flags(input int beat_end, input int output_end);
+    while (flags_counted < flag_count && int'(flag_events[flags_counted][39:8]) < beat_end) begin
+      error_expected = error_expected | 32'(flag_events[flags_counted][7:0]);
+      error_model = error_model | 32'(flag_events[flags_counted][7:0]);
+      flags_counted = flags_counted + 1;
+    end
+    while (outputs_counted < output_end) begin
+      if (full_scale_beat(expect_beats[outputs_counted][127:0])) begin
+        error_expected = error_expected | FULL_SCALE;
+        error_model = error_model | FULL_SCALE;
+      end
+      outputs_counted = outputs_counted + 1;
+    end
+  endfunction
+
+  // First beat past the next job's end that raises a stream flag
+  function automatic int next_hold();
+    if (job_next >= job_count) begin
+      return STREAM_DEPTH;
+    end
+    for (int index = 0; index < flag_count; index++) begin
+      if (flag_events[index][39:8] > job_ends[job_next][95:64]) begin
+        return int'(flag_events[index][39:8]);
+      end
+    end
+    return STREAM_DEPTH;
+  endfunction
+
   // Packet layout
   function automatic int packet_start(input int packet);
     int found;
@@ -377,6 +493,8 @@
   // APB master
   task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output logic error, output int waits);
+    apb_acquire();
+
     // Setup phase
     @(negedge pclk);
     apb_psel = 1'b1;
@@ -409,6 +527,19 @@
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
+    apb_release();
+  endtask
+
+  // Take the bus in turn, since the per-job flag check shares it with the test
+  task automatic apb_acquire();
+    int ticket;
+    ticket = apb_tickets;
+    apb_tickets = apb_tickets + 1;
+    wait (apb_turn == ticket);
+  endtask
+
+  task automatic apb_release();
+    apb_turn = apb_turn + 1;
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
@@ -460,6 +591,35 @@
     end
   endtask
 
+  // Clear flags that the bench has counted already
+  task automatic clear_flags(input logic [31:0] mask);
+    apb_write(ADDR_ERROR, mask);
+    error_expected = error_expected & ~mask;
+  endtask
+
+  // Compare ERROR at the end of each job, with the output held until it has been read
+  task automatic check_jobs();
+    logic [31:0] flags;
+    forever begin
+      wait (job_due);
+      repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+      count_flags(int'(job_ends[job_next][95:64]) + 1, int'(job_ends[job_next][63:32]));
+      if (error_model !== job_ends[job_next][31:0]) begin
+        fail($sformatf("case files disagree after job %0d: flags.hex and expect.hex give ERROR %h, jobs.hex %h",
+                       job_next, error_model, job_ends[job_next][31:0]));
+      end
+      apb_read(ADDR_ERROR, flags);
+      if (flags !== error_expected) begin
+        fail($sformatf("ERROR reads %h after job %0d, expected %h", flags, job_next, error_expected));
+      end
+      note($sformatf("ERROR %h after job %0d correct", flags, job_next));
+      job_next = job_next + 1;
+      stream_hold = next_hold();
+      job_due = 1'b0;
+      ready_hold = 1'b0;
+    end
+  endtask
+
   // Input stream driver
   task automatic drive_stream(input int first, input int last, input int gap_percent);
     int index;
@@ -469,6 +629,13 @@
     while (index <= last) begin
       @(negedge clk);
 
+      // Hold a beat that raises a flag until the job before it has been checked
+      if (!offered && index >= stream_hold) begin
+        s_axis_tvalid = 1'b0;
+        wait (index < stream_hold);
+        continue;
+      end
+
       // Insert a gap between beats
       if (!offered && !stream_stop && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
         s_axis_tvalid = 1'b0;
@@ -528,8 +695,12 @@
     apb_read(ADDR_ROWS_DONE, rows_done);
     apb_read(ADDR_JOBS_DONE, jobs_done);
     note($sformatf("registers: ERROR %h ROWS_DONE %0d JOBS_DONE %0d", error_flags, rows_done, jobs_done));
-    if (error_flags !== expect_regs[0]) begin
-      fail($sformatf("ERROR reads %h, expected %h", error_flags, expect_regs[0]));
+    count_flags(stream_count, expect_count);
+    if (error_model !== expect_regs[0]) begin
+      fail($sformatf("case files disagree: flags.hex and expect.hex give ERROR %h, regs.hex %h", error_model, expect_regs[0]));
+    end
+    if (error_flags !== error_expected) begin
+      fail($sformatf("ERROR reads %h, expected %h", error_flags, error_expected));
     end
     if (rows_done !== expect_regs[1]) begin
       fail($sformatf("ROWS_DONE reads %0d, expected %0d", rows_done, expect_regs[1]));
@@ -546,6 +717,8 @@
     // Wait for every expected beat
     wait (out_index >= expect_count);
     note($sformatf("all %0d output beats correct", expect_count));
+    wait (job_next >= job_count);
+    note($sformatf("ERROR correct after each of %0d jobs", job_count));
 
     // Wait for the last job to retire
     polls = 0;
@@ -724,14 +897,15 @@
     idle_stream();
     repeat (6) @(posedge pclk);
     expect_read(ADDR_ERROR, '1, 32'd1, "ERROR after a bad signature");
+    count_flags(first_end + 1, 0);
 
     // Clear it
-    apb_write(ADDR_ERROR, 32'd0);
+    clear_flags(32'd0);
     expect_read(ADDR_ERROR, '1, 32'd1, "ERROR after writing 0");
-    apb_write(ADDR_ERROR, 32'd1);
+    clear_flags(32'd1);
     expect_read(ADDR_ERROR, '1, 32'd0, "ERROR read straight after clearing HEADER");
-    apb_write(ADDR_ERROR, 32'd1);
-    apb_write(ADDR_ERROR, 32'h3F);
+    clear_flags(32'd1);
+    clear_flags(32'h3F);
     expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after two clears back to back");
     note("HEADER set and cleared");
 
@@ -768,9 +942,9 @@
     finish_case();
 
     // Clear one flag, then the rest
-    apb_write(ADDR_ERROR, 32'd1);
-    expect_read(ADDR_ERROR, '1, expect_regs[0] & ~32'd1, "ERROR after clearing HEADER alone");
-    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
+    clear_flags(32'd1);
+    expect_read(ADDR_ERROR, '1, error_expected, "ERROR after clearing HEADER alone");
+    clear_flags(32'hFFFF_FFFF);
     expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after clearing all flags");
     expect_read(ADDR_STATUS, '1, CORE_READY | KERNEL_VALID, "STATUS when idle");
     note("flags cleared one at a time");
@@ -1008,6 +1182,7 @@
 
         // Try an access, which must not complete
         repeat (APB_RESET_ENTRY) @(posedge pclk);
+        apb_acquire();
         @(negedge pclk);
         apb_psel = 1'b1;
         apb_paddr = ADDR_ERROR;
@@ -1016,6 +1191,7 @@
         repeat (4) @(negedge pclk);
         apb_psel = 1'b0;
         apb_penable = 1'b0;
+        apb_release();
 
         // Release, and access in the first cycle after
         @(negedge pclk);
@@ -1064,6 +1240,159 @@
     finish_case();
   endtask
 
+  // Take one held full-scale beat offset cycles from the edge at which a FULL_SCALE clear acts
+  task automatic meet_clear(input int offset);
+    int taken_before;
+    do begin
+      @(posedge clk);
+    end while (!m_axis_tvalid);
+    if (!full_scale_beat(m_axis_tdata)) begin
+      fail("the held output beat is not full scale");
+      return;
+    end
+    taken_before = out_index;
+    fork
+      clear_flags(FULL_SCALE);
+      begin
+        // The write toggles the clear request at the edge of its setup phase
+        do begin
+          @(posedge pclk);
+        end while (!(apb_psel && !apb_penable && apb_pwrite && apb_paddr == ADDR_ERROR));
+        repeat (CLEAR_EDGE - 1 + offset) @(posedge clk);
+        @(negedge clk);
+        m_axis_tready = 1'b1;
+        @(negedge clk);
+        m_axis_tready = 1'b0;
+      end
+    join
+    if (out_index != taken_before + 1) begin
+      fail($sformatf("%0d output beats taken around the clear, expected 1", out_index - taken_before));
+      return;
+    end
+
+    // A set before the clear is lost, a set in its cycle or after it stays
+    count_flags(0, out_index);
+    if (offset < 0) begin
+      error_expected = error_expected & ~FULL_SCALE;
+    end
+    expect_read(ADDR_ERROR, '1, error_expected,
+                $sformatf("ERROR after a FULL_SCALE clear with a full-scale beat taken %0d cycles from it", offset));
+    note($sformatf("full-scale beat taken %0d cycles from the clear: ERROR %h", offset, error_expected));
+  endtask
+
+  task automatic run_full_scale();
+    int first;
+    int last;
+    start_run("full_scale", 1'b1);
+    if (job_count != 5 || flag_count != 0) begin
+      fail("full_scale case does not hold five jobs that raise no stream flag");
+      return;
+    end
+
+    // Run the jobs with one full-scale word in turn, clearing FULL_SCALE after each
+    for (int word = 0; word < 4; word++) begin
+      first = word == 0 ? 0 : packet_start(word + 1);
+      last = packet_start(word + 2) - 1;
+      drive_stream(first, last, 0);
+      idle_stream();
+      wait (job_next > word);
+      if (error_expected !== FULL_SCALE) begin
+        fail($sformatf("job %0d of full_scale leaves ERROR %h in the case files, expected %h", word, error_expected, FULL_SCALE));
+        return;
+      end
+      if (word == 0) begin
+        clear_flags(32'd0);
+        expect_read(ADDR_ERROR, '1, FULL_SCALE, "ERROR after writing 0");
+        clear_flags(32'hFFFF_FFBF);
+        expect_read(ADDR_ERROR, '1, FULL_SCALE, "ERROR after writing 1 to every bit but FULL_SCALE");
+        note("FULL_SCALE kept by writes of 0");
+      end
+      clear_flags(FULL_SCALE);
+      expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after clearing FULL_SCALE");
+      repeat (QUIET_CYCLES) @(posedge clk);
+      expect_read(ADDR_ERROR, '1, 32'd0, "ERROR with the output idle after clearing FULL_SCALE");
+      note($sformatf("FULL_SCALE set by word %0d alone and cleared by writing 1", word));
+    end
+
+    // Hold the last job's output, and meet clears with full-scale beats
+    ready_mode = READY_LOW;
+    drive_stream(packet_start(5), stream_count - 1, 0);
+    idle_stream();
+    ready_mode = READY_MANUAL;
+    for (int offset = -1; offset <= 1; offset++) begin
+      meet_clear(offset);
+    end
+    ready_mode = READY_HIGH;
+    note($sformatf("all %0d input beats sent", stream_count));
+    finish_case();
+    if (!(error_expected & FULL_SCALE)) begin
+      fail("FULL_SCALE clear before the resets");
+      return;
+    end
+
+    // Reset the APB domain, which keeps the flag
+    apb_acquire();
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (2 * APB_RESET_ENTRY) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1'b1;
+    repeat (2 * APB_RESET_WAITS) @(posedge pclk);
+    apb_release();
+    expect_read(ADDR_CONTROL, '1, 32'd0, "CONTROL after the APB reset");
+    expect_read(ADDR_ERROR, '1, error_expected, "ERROR after the APB reset");
+    note("FULL_SCALE kept through an APB reset");
+
+    // Reset the core, which clears it
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (60) @(posedge clk);
+    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR in core reset");
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge pclk);
+    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after the core reset");
+    note("FULL_SCALE cleared by a core reset");
+  endtask
+
+  // Both resets between the tests of one run
+  task automatic restart();
+    idle_stream();
+    ready_mode = READY_HIGH;
+    rst_n = 1'b0;
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (2 * CORE_RESET_ENTRY) @(posedge clk);
+    checking = 1'b0;
+    out_index = 0;
+    rows_out = 0;
+    row_beat = 0;
+    held_valid = 1'b0;
+    beats_taken = 0;
+  endtask
+
+  task automatic run_test(input string name);
+    watchdog_limit = cycle + TEST_CYCLES;
+    note($sformatf("test %s", name));
+    case (name)
+      "workload": run_workload();
+      "backpressure": run_backpressure();
+      "gaps": run_plain("gaps", 35);
+      "impulse": run_impulse();
+      "malformed": run_malformed();
+      "apb": run_apb();
+      "core_reset": run_core_reset();
+      "apb_reset": run_apb_reset();
+      "full_scale": run_full_scale();
+      default: run_plain(name, 0);
+    endcase
+  endtask
+
+  // Flags from a core reset
+  always @(negedge rst_n) begin
+    error_expected = '0;
+  end
+
   // Main
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1080,7 +1409,7 @@
     // Hold every input at rest
     failed = 1'b0;
     cycle = 0;
-    watchdog_limit = 60000;
+    watchdog_limit = TEST_CYCLES;
     rst_n = 1'b0;
     presetn = 1'b0;
     s_axis_tdata = '0;
@@ -1108,19 +1437,35 @@
     row_beats = 2;
     stream_count = 0;
     expect_count = 0;
+    flag_count = 0;
+    job_count = 0;
+    stream_hold = STREAM_DEPTH;
+    ready_hold = 1'b0;
+    apb_tickets = 0;
+    apb_turn = 0;
+    error_expected = '0;
+    error_model = '0;
+    job_next = 0;
+    job_due = 1'b0;
     note($sformatf("run %s, seed %0d", test_name, seed));
+    fork
+      check_jobs();
+    join_none
 
-    case (test_name)
-      "workload": run_workload();
-      "backpressure": run_backpressure();
-      "gaps": run_plain("gaps", 35);
-      "impulse": run_impulse();
-      "malformed": run_malformed();
-      "apb": run_apb();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      default: run_plain(test_name, 0);
-    endcase
+    // Run the tests that +test lists, separated by commas, each from both resets
+    begin
+      int start;
+      start = 0;
+      for (int index = 0; index <= test_name.len() && !failed; index++) begin
+        if (index == test_name.len() || test_name[index] == ",") begin
+          if (start > 0) begin
+            restart();
+          end
+          run_test(test_name.substr(start, index - 1));
+          start = index + 1;
+        end
+      end
+    end
     pass();
   end
 
