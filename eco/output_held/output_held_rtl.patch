Metal revision 1, release 1.5: STATUS bit 3 OUTPUT_HELD through four spare flip-flops, and metal revision 1

diff --git a/rtl/aerial_engine.sv b/rtl/aerial_engine.sv
--- a/rtl/aerial_engine.sv
+++ b/rtl/aerial_engine.sv
@@ -41,6 +41,10 @@
   // Error flags: six, and FULL_SCALE as bit 6 where the configuration builds it
   localparam int FLAGS = engine_config::FULL_SCALE ? 7 : 6;
 
+  // Spare groups whose first flops hold the output-held sample: beside the output FIFO, and on the spine
+  localparam int OUTPUT_HELD_GROUP = 20;
+  localparam int OUTPUT_HELD_SPINE_GROUP = 15;
+
   logic                core_reset_synced;
   logic                core_reset_n;
   logic [7:0]          tile_reset_n;
@@ -111,6 +115,10 @@
   logic                row_sent;
   logic [31:0]         rows_done;
   logic [31:0]         jobs_done;
+  logic                output_held_next;
+  logic                output_held;
+  logic [22:0][1:0]    spare_q_n;
+  logic [1:0]          apb_spare_q_n;
 
   // Synchronize the resets
   sync_cell u_core_reset_sync (
@@ -569,17 +577,41 @@
     .clear_ack     (clear_ack),
     .rows_done     (rows_done),
     .jobs_done     (jobs_done),
+    .output_held   (output_held),
     .enable        (enable),
     .clear_request (clear_request),
     .clear_mask    (clear_mask)
   );
 
+  // Sample whether the comparator holds a waiting beat
+  assign output_held_next = m_axis_tvalid & ~m_axis_tready;
+
   // Spare cells for metal changes, on the core clock and one group on the APB clock
+  // Metal revision 1 uses four spare flip-flops, which have no reset: the output FIFO group's first
+  // flop samples the held stream, the spine group's first flop registers it again halfway to the APB
+  // registers, because the wire is too long for the clk to pclk bound in one stretch, and the APB
+  // group's two flops synchronise it to pclk. Each flop's output is inverted, and the four inversions
+  // give the held level at the synchroniser's output.
   for (genvar group = 0; group < 23; group++) begin : g_spare
-    spare_cells u_spare (.clk(clk));
+    spare_cells #(
+      .FLOPS_USED (group == OUTPUT_HELD_GROUP || group == OUTPUT_HELD_SPINE_GROUP ? 2'b01 : 2'b00)
+    ) u_spare (
+      .clk       (clk),
+      .flop_data (group == OUTPUT_HELD_GROUP ? {1'b0, output_held_next} :
+                  group == OUTPUT_HELD_SPINE_GROUP ? {1'b0, spare_q_n[OUTPUT_HELD_GROUP][0]} : 2'b00),
+      .flop_q_n  (spare_q_n[group])
+    );
   end
 
-  spare_cells u_spare_apb (.clk(pclk));
+  spare_cells #(
+    .FLOPS_USED (2'b11)
+  ) u_spare_apb (
+    .clk       (pclk),
+    .flop_data ({apb_spare_q_n[0], spare_q_n[OUTPUT_HELD_SPINE_GROUP][0]}),
+    .flop_q_n  (apb_spare_q_n)
+  );
+
+  assign output_held = apb_spare_q_n[1];
 
   // Scan outputs: each core chain leaves its row's last tile, and the APB chain is tied off until
   // scan insertion, which also puts the top's flops ahead of these outputs
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -24,6 +24,7 @@
   input  logic        clear_ack,
   input  logic [31:0] rows_done,
   input  logic [31:0] jobs_done,
+  input  logic        output_held,
 
   // Control
   output logic        enable,
@@ -42,7 +43,7 @@
   // Register map version in ID, and the revisions in REVISION
   localparam logic [3:0] MAP_VERSION = 4'd1;
   localparam logic [7:0] BASE_REVISION = 8'd1;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   logic [FLAGS+2:0] core_state;
   logic [FLAGS+2:0] state_synced;
@@ -104,7 +105,7 @@
         read_value = {31'd0, enable};
         read_only = 1'b0;
       end
-      STATUS: read_value = {29'd0, state_synced[2:0]};
+      STATUS: read_value = {28'd0, output_held, state_synced[2:0]};
       ERROR: begin
         read_value = 32'(state_synced[FLAGS+2:3]);
         read_only = 1'b0;
diff --git a/rtl/lane_tile.sv b/rtl/lane_tile.sv
--- a/rtl/lane_tile.sv
+++ b/rtl/lane_tile.sv
@@ -202,7 +202,11 @@
 
   // Spare cells for metal changes, on the core clock
   for (genvar group = 0; group < 12; group++) begin : g_spare
-    spare_cells u_spare (.clk(clk));
+    spare_cells u_spare (
+      .clk       (clk),
+      .flop_data (2'b00),
+      .flop_q_n  ()
+    );
   end
 
 endmodule
diff --git a/rtl/spare_cells.sv b/rtl/spare_cells.sv
--- a/rtl/spare_cells.sv
+++ b/rtl/spare_cells.sv
@@ -1,10 +1,15 @@
 // Spare cell group
 
-module spare_cells (
-  input  logic clk
+module spare_cells #(
+  parameter bit [1:0] FLOPS_USED = 2'b00
+) (
+  input  logic       clk,
+  input  logic [1:0] flop_data,
+  output logic [1:0] flop_q_n
 );
 
   logic tie;
+  logic [1:0] flop_d;
 
   // Tie the gate inputs and flip-flop data low
   (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(tie));
@@ -31,8 +36,17 @@
   (* keep *) BUFx2_ASAP7_75t_R u_buffer_0 (.A(tie), .Y());
   (* keep *) BUFx2_ASAP7_75t_R u_buffer_1 (.A(tie), .Y());
 
+  // Take each flip-flop's data from the tie, or from the design once a metal revision uses it
+  for (genvar flop = 0; flop < 2; flop++) begin : g_flop_data
+    if (FLOPS_USED[flop]) begin : g_used
+      assign flop_d[flop] = flop_data[flop];
+    end else begin : g_tied
+      assign flop_d[flop] = tie;
+    end
+  end
+
   // Flip-flops on the group's clock, scanned at layout like every other register
-  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(tie), .QN());
-  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(tie), .QN());
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(flop_d[0]), .QN(flop_q_n[0]));
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(flop_d[1]), .QN(flop_q_n[1]));
 
 endmodule
