Full-scale flag, ERROR bit 6 (release 1.2): the RTL change that make applies to a copy of rtl/ for the variant l6eco

diff --git a/rtl/aerial_engine.sv b/rtl/aerial_engine.sv
index 1989b90..6a53d2d 100644
--- a/rtl/aerial_engine.sv
+++ b/rtl/aerial_engine.sv
@@ -38,6 +38,9 @@ module aerial_engine (
 
   localparam int ROOM = (LANES + 3) / 4;
 
+  // Error flags: six, and FULL_SCALE as bit 6 where the configuration builds it
+  localparam int FLAGS = engine_config::FULL_SCALE ? 7 : 6;
+
   logic                core_reset_synced;
   logic                core_reset_n;
   logic [7:0]          tile_reset_n;
@@ -46,10 +49,10 @@ module aerial_engine (
   logic                enable_synced;
   logic                job_active;
   logic                kernel_valid;
-  logic [5:0]          error_set;
-  logic [5:0]          error_flags;
+  logic [FLAGS-1:0]    error_set;
+  logic [FLAGS-1:0]    error_flags;
   logic                clear_request;
-  logic [5:0]          clear_mask;
+  logic [FLAGS-1:0]    clear_mask;
   logic                clear_ack;
   logic [7:0]          free_row;
   logic [7:0]          receive_row;
@@ -147,7 +150,7 @@ module aerial_engine (
     .job_done      (job_done),
     .job_active    (job_active),
     .kernel_valid  (kernel_valid),
-    .error_set     (error_set),
+    .error_set     (error_set[5:0]),
     .free_row      (free_row),
     .receive_row   (receive_row),
     .written_row   (written_row),
@@ -171,8 +174,21 @@ module aerial_engine (
     .head_end   (queue_end)
   );
 
+  // Full scale: an output beat taken with any intensity at 2^32 - 1
+  if (engine_config::FULL_SCALE) begin : g_full_scale
+    logic [3:0] word_full;
+
+    for (genvar word = 0; word < 4; word++) begin : g_word
+      assign word_full[word] = &m_axis_tdata[32 * word +: 32];
+    end
+
+    assign error_set[6] = m_axis_tvalid & m_axis_tready & (|word_full);
+  end
+
   // Error flags
-  error_flags u_error_flags (
+  error_flags #(
+    .FLAGS(FLAGS)
+  ) u_error_flags (
     .clk           (clk),
     .reset_n       (core_reset_n),
     .set           (error_set),
@@ -534,7 +550,8 @@ module aerial_engine (
 
   // APB registers
   apb_registers #(
-    .LANES(LANES)
+    .LANES(LANES),
+    .FLAGS(FLAGS)
   ) u_apb_registers (
     .pclk          (pclk),
     .reset_n       (apb_reset_n),
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 0f0f649..3e96210 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -1,7 +1,8 @@
 // APB registers
 
 module apb_registers #(
-  parameter int LANES = 6
+  parameter int LANES = 6,
+  parameter int FLAGS = 6
 ) (
   input  logic        pclk,
   input  logic        reset_n,
@@ -19,7 +20,7 @@ module apb_registers #(
   input  logic        core_ready,
   input  logic        kernel_valid,
   input  logic        job_active,
-  input  logic [5:0]  error_flags,
+  input  logic [FLAGS-1:0] error_flags,
   input  logic        clear_ack,
   input  logic [31:0] rows_done,
   input  logic [31:0] jobs_done,
@@ -27,7 +28,7 @@ module apb_registers #(
   // Control
   output logic        enable,
   output logic        clear_request,
-  output logic [5:0]  clear_mask
+  output logic [FLAGS-1:0] clear_mask
 );
 
   localparam logic [11:0] ID = 12'h000;
@@ -37,8 +38,8 @@ module apb_registers #(
   localparam logic [11:0] ROWS_DONE = 12'h010;
   localparam logic [11:0] JOBS_DONE = 12'h014;
 
-  logic [8:0]  core_state;
-  logic [8:0]  state_synced;
+  logic [FLAGS+2:0] core_state;
+  logic [FLAGS+2:0] state_synced;
   logic        ack_synced;
   logic        core_ready_synced;
   logic [31:0] read_value;
@@ -55,7 +56,7 @@ module apb_registers #(
   // Synchronize the core status and flags
   assign core_state = {error_flags, core_ready, kernel_valid, job_active};
 
-  for (genvar position = 0; position < 9; position++) begin : g_state
+  for (genvar position = 0; position < FLAGS + 3; position++) begin : g_state
     sync_cell u_sync (
       .clk (pclk),
       .d   (core_state[position]),
@@ -88,7 +89,7 @@ module apb_registers #(
       end
       STATUS: read_value = {29'd0, state_synced[2:0]};
       ERROR: begin
-        read_value = {26'd0, state_synced[8:3]};
+        read_value = 32'(state_synced[FLAGS+2:3]);
         read_only = 1'b0;
       end
       ROWS_DONE: read_value = rows_done;
@@ -138,12 +139,12 @@ module apb_registers #(
   always_ff @(posedge pclk) begin
     if (!reset_n) begin
       clear_request <= 1'b0;
-      clear_mask <= 6'd0;
+      clear_mask <= '0;
       clear_issued <= 1'b0;
     end else begin
       if (clear_launch) begin
         clear_request <= ~clear_request;
-        clear_mask <= apb_pwdata[5:0];
+        clear_mask <= apb_pwdata[FLAGS-1:0];
       end
       if (clear_launch) begin
         clear_issued <= 1'b1;
diff --git a/rtl/error_flags.sv b/rtl/error_flags.sv
index 8a881c3..b2fa850 100644
--- a/rtl/error_flags.sv
+++ b/rtl/error_flags.sv
@@ -1,21 +1,23 @@
 // Error flags
 
-module error_flags (
+module error_flags #(
+  parameter int FLAGS = 6
+) (
   input  logic       clk,
   input  logic       reset_n,
-  input  logic [5:0] set,
+  input  logic [FLAGS-1:0] set,
 
   // Clear handshake from the APB domain
   input  logic       clear_request,
-  input  logic [5:0] clear_mask,
+  input  logic [FLAGS-1:0] clear_mask,
   output logic       clear_ack,
 
-  output logic [5:0] flags
+  output logic [FLAGS-1:0] flags
 );
 
   logic       request_synced;
   logic       clear_strobe;
-  logic [5:0] clear;
+  logic [FLAGS-1:0] clear;
 
   // Synchronize the clear toggle
   sync_cell u_request_sync (
@@ -28,7 +30,7 @@ module error_flags (
   // The acknowledge follows the request in reset too, so no clear is left
   // pending across a core reset. The mask is held by the APB side until then.
   assign clear_strobe = request_synced ^ clear_ack;
-  assign clear = clear_strobe ? clear_mask : 6'd0;
+  assign clear = clear_strobe ? clear_mask : '0;
 
   always_ff @(posedge clk) begin
     clear_ack <= request_synced;
@@ -37,7 +39,7 @@ module error_flags (
   // Keep the flags sticky, a set winning over a clear
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      flags <= 6'd0;
+      flags <= '0;
     end else begin
       flags <= (flags & ~clear) | set;
     end
