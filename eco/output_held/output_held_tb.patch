Output held, STATUS bit 3 (release 1.5): the testbench change that make applies to a copy of tb/ for the variant 1g25m1, after the revision patch

diff --git a/tb/aerial_engine_tb.sv b/tb/aerial_engine_tb.sv
--- a/tb/aerial_engine_tb.sv
+++ b/tb/aerial_engine_tb.sv
@@ -53,6 +53,18 @@
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_MANUAL = 3;
+  localparam int READY_AT_SAMPLE = 4;
+  localparam int READY_AFTER_SAMPLE = 5;
+  localparam int READY_TOGGLE = 6;
+
+  // OUTPUT_HELD passes the core register, its copy in a spine spare flop and then two pclk stages. A read
+  // captured at pclk edge n shows the copy as edge n - 2 sampled it, and the bench accepts the samples of
+  // edges n - 4 to n - 2. HELD_CORE_STAGES counts the clk registers ahead of the synchroniser.
+  localparam int HELD_CORE_STAGES = 2;
+  localparam int HELD_SYNC_EDGES = 2;
+  localparam int HELD_HISTORY = 16;
+  localparam int HELD_POLLS = 12;
+  localparam int PATTERN_READS = 3;
 
   // Ports
   logic clk;
@@ -116,9 +128,21 @@
   int core_reset_edges;
   int apb_reset_edges;
 
+  // Model of OUTPUT_HELD, with what each pclk edge sees of it
+  logic [HELD_CORE_STAGES-1:0] held_core;
+  logic [HELD_CORE_STAGES-1:0] offered_core;
+  logic held_at_edge [HELD_HISTORY];
+  logic offered_at_edge [HELD_HISTORY];
+  int pclk_edges;
+  int status_edge;
+  int offered_reads;
+  realtime pclk_rise;
+  realtime pclk_period;
+
   // Stimulus state
   bit stream_stop;
   int ready_mode;
+  bit ready_after;
   int stall_left;
   int stream_hold;
   bit ready_hold;
@@ -290,11 +314,84 @@
     end
   end
 
+  // Sample the core registers of OUTPUT_HELD, and whether a beat was offered
+  always @(posedge clk) begin
+    held_core[0] <= m_axis_tvalid & ~m_axis_tready;
+    offered_core[0] <= m_axis_tvalid;
+    for (int stage = 1; stage < HELD_CORE_STAGES; stage++) begin
+      held_core[stage] <= held_core[stage - 1];
+      offered_core[stage] <= offered_core[stage - 1];
+    end
+  end
+
+  // Check bit 3 of every STATUS read against the samples that the synchroniser may have carried
+  function automatic void check_held_read(input logic value);
+    logic sample;
+    bit allowed;
+    if (value !== 1'b0 && value !== 1'b1) begin
+      fail($sformatf("STATUS bit 3 reads %b at pclk edge %0d", value, status_edge));
+      return;
+    end
+    if (status_edge - FLAG_SYNC_EDGES < 1) begin
+      fail($sformatf("STATUS read at pclk edge %0d, before the bench has a model of OUTPUT_HELD", status_edge));
+      return;
+    end
+    allowed = 1'b0;
+    for (int back = HELD_SYNC_EDGES; back <= FLAG_SYNC_EDGES; back++) begin
+      sample = held_at_edge[(status_edge - back) % HELD_HISTORY];
+      if (sample !== 1'b0 && sample !== 1'b1) begin
+        fail($sformatf("OUTPUT_HELD model unknown at pclk edge %0d", status_edge - back));
+        return;
+      end
+      allowed = allowed | (value == sample);
+    end
+    if (!allowed) begin
+      fail($sformatf("STATUS bit 3 reads %b at pclk edge %0d, but the core sample of m_axis_tvalid & ~m_axis_tready was %b at edges %0d to %0d",
+                     value, status_edge, !value, status_edge - FLAG_SYNC_EDGES, status_edge - HELD_SYNC_EDGES));
+      return;
+    end
+    if (!value && offered_at_edge[(status_edge - HELD_SYNC_EDGES) % HELD_HISTORY]) begin
+      offered_reads = offered_reads + 1;
+    end
+  endfunction
+
+  // Keep what each pclk edge sees, and check the STATUS read that completes at it
+  always @(posedge pclk) begin
+    pclk_edges = pclk_edges + 1;
+    pclk_period = $realtime - pclk_rise;
+    pclk_rise = $realtime;
+    held_at_edge[pclk_edges % HELD_HISTORY] = held_core[HELD_CORE_STAGES - 1];
+    offered_at_edge[pclk_edges % HELD_HISTORY] = offered_core[HELD_CORE_STAGES - 1];
+    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == ADDR_STATUS) begin
+      status_edge = pclk_edges - 1;
+      check_held_read(apb_prdata[3]);
+    end
+  end
+
+  // Tell whether the next clk edge sets the sample that the synchroniser takes at the next pclk edge
+  function automatic bit sampled_cycle();
+    realtime next_edge;
+    realtime next_rise;
+    next_edge = $realtime + clock_half;
+    next_rise = pclk_rise + pclk_period;
+    return next_edge + (HELD_CORE_STAGES - 1) * period_ns < next_rise && next_edge + HELD_CORE_STAGES * period_ns > next_rise;
+  endfunction
+
   // Output ready
   always @(negedge clk) begin
     case (ready_hold ? READY_LOW : ready_mode)
       READY_MANUAL: begin
       end
+      READY_AT_SAMPLE: begin
+        m_axis_tready = sampled_cycle();
+      end
+      READY_AFTER_SAMPLE: begin
+        m_axis_tready = ready_after;
+        ready_after = sampled_cycle() && pclk_edges % 2 == 0;
+      end
+      READY_TOGGLE: begin
+        m_axis_tready = !m_axis_tready;
+      end
       READY_LOW: begin
         m_axis_tready = 1'b0;
       end
@@ -968,9 +1065,10 @@
         stream_done = 1'b1;
       end
       begin
+        // Bit 3 is left to the STATUS monitor, since the per-job check holds the output while it reads ERROR
         while (!stream_done && !failed) begin
           apb_read(ADDR_STATUS, status);
-          if (!status[2] || status[31:3] != 0) begin
+          if (!status[2] || status[31:4] != 0) begin
             fail($sformatf("STATUS reads %h in normal operation", status));
           end
           seen_active = seen_active | status[0];
@@ -1049,6 +1147,7 @@
     fork
       begin
         // Read the registers while the core is held
+        // OUTPUT_HELD reads 0 here too, since the held beat was dropped more than four pclk cycles before.
         repeat (60) @(posedge clk);
         expect_read(ADDR_STATUS, '1, 32'd0, "STATUS in core reset");
         expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE in core reset");
@@ -1409,6 +1508,232 @@
     note("FULL_SCALE cleared by a core reset");
   endtask
 
+  // Read STATUS and check OUTPUT_HELD, captured at pclk edge capture_edge where that is above 0
+  task automatic expect_held(input logic expected, input int capture_edge, input int wait_limit, input string what);
+    logic [31:0] status;
+    logic error;
+    int waits;
+    if (capture_edge > 0) begin
+      if (pclk_edges > capture_edge - 2) begin
+        fail($sformatf("%s: pclk edge %0d already passed %0d, too late to time the read", what, pclk_edges, capture_edge - 2));
+        return;
+      end
+      while (pclk_edges < capture_edge - 2) begin
+        @(negedge pclk);
+      end
+      @(posedge pclk);
+    end
+    apb_transfer(1'b0, ADDR_STATUS, 32'd0, status, error, waits);
+    if (capture_edge > 0 && status_edge != capture_edge) begin
+      fail($sformatf("%s: STATUS captured at pclk edge %0d, not at edge %0d as timed", what, status_edge, capture_edge));
+      return;
+    end
+    if (error || waits > wait_limit || status[3] !== expected || status[31:4] !== '0) begin
+      fail($sformatf("%s: STATUS reads %h with pslverr %b after %0d wait states, expected bit 3 %b and bits 31:4 0",
+                     what, status, error, waits, expected));
+      return;
+    end
+    note($sformatf("%s: STATUS %h at pclk edge %0d", what, status, status_edge));
+  endtask
+
+  // Hold the output until the next row's first beat waits, then poll STATUS while that row leaves with the output
+  // ready in one pattern
+  task automatic poll_row(input int mode, input string name, output int ones);
+    logic [31:0] status;
+    int rows_before;
+    int polls;
+    wait (row_beat == 0);
+    ready_mode = READY_LOW;
+    rows_before = rows_out;
+    do begin
+      @(posedge clk);
+    end while (!(m_axis_tvalid && row_beat == 0));
+    ready_mode = mode;
+    polls = 0;
+    ones = 0;
+    while ((rows_out == rows_before || polls < HELD_POLLS) && !failed) begin
+      apb_read(ADDR_STATUS, status);
+      if (status[31:4] != 0) begin
+        fail($sformatf("STATUS reads %h with m_axis_tready %s", status, name));
+        return;
+      end
+      polls = polls + 1;
+      ones = ones + int'(status[3]);
+    end
+    note($sformatf("OUTPUT_HELD read 1 in %0d of %0d polls with m_axis_tready %s, row %0d out", ones, polls, name, rows_out - 1));
+  endtask
+
+  task automatic run_output_held();
+    int change_edge;
+    int offered_before;
+    int ones;
+    int first_end;
+    start_run("stall", 1'b1);
+    if (failed) begin
+      return;
+    end
+
+    // Require the register file of release 1.5, metal revision 1 with map version 1
+    if (expect_revision !== 32'h0000_0101 || expect_id[7:4] !== 4'd1) begin
+      fail($sformatf("register file %s gives ID %h and REVISION %h, not map version 1 and REVISION 00000101",
+                     register_file, expect_id, expect_revision));
+      return;
+    end
+
+    // Check idle, with the output ready and then held low
+    expect_held(1'b0, 0, 0, "OUTPUT_HELD at idle");
+    ready_mode = READY_LOW;
+    repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+    expect_held(1'b0, 0, 0, "OUTPUT_HELD at idle with m_axis_tready low");
+
+    // Hold the first output beat, and time reads around the edge at which the core register sets
+    fork
+      begin
+        drive_stream(0, stream_count - 1, 0);
+        idle_stream();
+        note($sformatf("all %0d input beats sent", stream_count));
+      end
+    join_none
+    do begin
+      @(posedge clk);
+    end while (!(m_axis_tvalid && !m_axis_tready));
+    change_edge = pclk_edges;
+    note($sformatf("output beat waiting from the clk edge after pclk edge %0d", change_edge));
+    expect_held(1'b0, change_edge + HELD_SYNC_EDGES, 0, "OUTPUT_HELD not yet set");
+    expect_held(1'b1, change_edge + 1 + FLAG_SYNC_EDGES, 0, "OUTPUT_HELD set with a beat waiting");
+
+    // Reset the APB domain alone while the beat waits
+    apb_acquire();
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (2 * APB_RESET_ENTRY) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1'b1;
+    apb_release();
+    expect_held(1'b1, 0, APB_RESET_WAITS, "OUTPUT_HELD in the first access after an APB reset");
+    check_identity("after an APB reset with the output held", 0);
+
+    // Set ENABLE again, which the APB reset cleared
+    apb_write(ADDR_CONTROL, 32'd1);
+
+    // Release the output, and time reads around the edge at which the core register clears
+    ready_mode = READY_HIGH;
+    do begin
+      @(posedge clk);
+    end while (!m_axis_tready);
+    change_edge = pclk_edges;
+    note($sformatf("output released from the clk edge after pclk edge %0d", change_edge));
+    expect_held(1'b1, change_edge + HELD_SYNC_EDGES, 0, "OUTPUT_HELD not yet cleared");
+    expect_held(1'b0, change_edge + 1 + FLAG_SYNC_EDGES, 0, "OUTPUT_HELD cleared after the output is released");
+
+    // Take one beat in each pclk cycle, in the clk cycle that the synchroniser samples, so that OUTPUT_HELD
+    // reads 0 though a beat is on offer. Then take one in every other pclk cycle, in the cycle after the sampled
+    // one, which is slower than the rows come, so that it reads 1 while beats leave.
+    offered_before = offered_reads;
+    for (int row = 0; row < 2; row++) begin
+      poll_row(READY_AT_SAMPLE, "high only in the sampled cycles", ones);
+    end
+    note($sformatf("%0d polls read 0 with a beat offered and taken in the sampled cycle", offered_reads - offered_before));
+    if (offered_reads - offered_before < PATTERN_READS) begin
+      fail($sformatf("%0d STATUS reads showed a beat offered and taken in the sampled cycle, expected %0d or more",
+                     offered_reads - offered_before, PATTERN_READS));
+      return;
+    end
+    poll_row(READY_AFTER_SAMPLE, "high only in every other cycle after a sampled one", ones);
+    if (ones < PATTERN_READS) begin
+      fail($sformatf("%0d STATUS reads showed OUTPUT_HELD with beats taken between samples, expected %0d or more",
+                     ones, PATTERN_READS));
+      return;
+    end
+
+    // Toggle the output ready every cycle for the last row
+    poll_row(READY_TOGGLE, "toggling every cycle", ones);
+    finish_case();
+    ready_mode = READY_HIGH;
+    repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+    expect_held(1'b0, 0, 0, "OUTPUT_HELD after the stream drains");
+
+    // Hold a beat in the first job of the next case
+    load_case("workload");
+    if (failed) begin
+      return;
+    end
+    out_index = 0;
+    rows_out = 0;
+    row_beat = 0;
+    beats_taken = 0;
+    first_end = int'(job_ends[0][63:32]);
+    fork
+      drive_stream(0, stream_count - 1, 0);
+    join_none
+    ready_mode = READY_TOGGLE;
+    wait (out_index >= 2);
+    ready_mode = READY_LOW;
+    @(negedge clk);
+    stream_stop = 1'b1;
+    do begin
+      @(posedge clk);
+    end while (!(m_axis_tvalid && !m_axis_tready));
+    repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+    if (job_due || out_index >= first_end || out_index % row_beats == 0) begin
+      fail($sformatf("held beat %0d is not in the middle of the first job's rows", out_index));
+      return;
+    end
+    expect_held(1'b1, 0, 0, "OUTPUT_HELD with a beat waiting before a core reset");
+
+    // Assert the core reset between clk edges, and find the fourth edge after the one that samples it
+    @(posedge clk);
+    #(clock_half * 0.6);
+    rst_n = 1'b0;
+    note($sformatf("core reset asserted with output beat %0d waiting", out_index));
+    @(posedge clk);
+    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+      if (!(m_axis_tvalid && !m_axis_tready)) begin
+        fail($sformatf("output beat not waiting before clk edge %0d of the core reset, so the bench cannot time the check", edge_count - 1));
+        return;
+      end
+      @(posedge clk);
+    end
+    change_edge = pclk_edges;
+    note($sformatf("core register may clear from the clk edge after pclk edge %0d", change_edge));
+    expect_held(1'b1, change_edge + HELD_SYNC_EDGES, 0, "OUTPUT_HELD not yet cleared by the core reset");
+    expect_held(1'b0, change_edge + 1 + FLAG_SYNC_EDGES, 0, "OUTPUT_HELD cleared by the core reset");
+
+    // Release the core reset, and run the next case whole from a held beat
+    repeat (2 * CORE_RESET_ENTRY) @(posedge clk);
+    idle_stream();
+    stream_stop = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    expect_held(1'b0, 0, 0, "OUTPUT_HELD in the first access after a core reset");
+    check_identity("after a core reset with the output held", 0);
+    load_case("reset_after");
+    if (failed) begin
+      return;
+    end
+    out_index = 0;
+    rows_out = 0;
+    row_beat = 0;
+    beats_taken = 0;
+    fork
+      begin
+        drive_stream(0, stream_count - 1, 0);
+        idle_stream();
+        note($sformatf("all %0d input beats sent", stream_count));
+      end
+    join_none
+    do begin
+      @(posedge clk);
+    end while (!(m_axis_tvalid && !m_axis_tready));
+    repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+    expect_held(1'b1, 0, 0, "OUTPUT_HELD set again after the core reset");
+    poll_row(READY_RANDOM, "random after the core reset", ones);
+    finish_case();
+    ready_mode = READY_HIGH;
+    repeat (FLAG_SYNC_EDGES) @(posedge pclk);
+    expect_held(1'b0, 0, 0, "OUTPUT_HELD at idle after the last case");
+  endtask
+
   // Both resets between the tests of one run
   task automatic restart();
     idle_stream();
@@ -1438,6 +1763,7 @@
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "full_scale": run_full_scale();
+      "output_held": run_output_held();
       default: run_plain(name, 0);
     endcase
   endtask
@@ -1485,9 +1811,15 @@
     beats_taken = 0;
     core_reset_edges = 0;
     apb_reset_edges = 0;
+    pclk_edges = 0;
+    status_edge = 0;
+    offered_reads = 0;
+    pclk_rise = 0.0;
+    pclk_period = 0.0;
     stream_stop = 1'b0;
     ready_mode = READY_HIGH;
     stall_left = 0;
+    ready_after = 1'b0;
     row_beats = 2;
     stream_count = 0;
     expect_count = 0;
