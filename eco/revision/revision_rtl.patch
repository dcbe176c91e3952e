Spare cells and the revision register (release 1.4): the RTL change that make applies to a copy of rtl/ for the variant 1g25sp, after the full-scale patch

diff --git a/rtl/aerial_engine.sv b/rtl/aerial_engine.sv
index 6a53d2d..ab87648 100644
--- a/rtl/aerial_engine.sv
+++ b/rtl/aerial_engine.sv
@@ -574,6 +574,13 @@ module aerial_engine (
     .clear_mask    (clear_mask)
   );
 
+  // Spare cells for metal changes, on the core clock and one group on the APB clock
+  for (genvar group = 0; group < 23; group++) begin : g_spare
+    spare_cells u_spare (.clk(clk));
+  end
+
+  spare_cells u_spare_apb (.clk(pclk));
+
   // Scan outputs: each core chain leaves its row's last tile, and the APB chain is tied off until
   // scan insertion, which also puts the top's flops ahead of these outputs
   assign scan_out = {1'b0, tile_scan_out[7], tile_scan_out[3]};
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 3e96210..84eb2bc 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -37,6 +37,12 @@ module apb_registers #(
   localparam logic [11:0] ERROR = 12'h00C;
   localparam logic [11:0] ROWS_DONE = 12'h010;
   localparam logic [11:0] JOBS_DONE = 12'h014;
+  localparam logic [11:0] REVISION = 12'h018;
+
+  // Register map version in ID, and the revisions in REVISION
+  localparam logic [3:0] MAP_VERSION = 4'd1;
+  localparam logic [7:0] BASE_REVISION = 8'd1;
+  localparam logic [7:0] METAL_REVISION = 8'd0;
 
   logic [FLAGS+2:0] core_state;
   logic [FLAGS+2:0] state_synced;
@@ -52,6 +58,17 @@ module apb_registers #(
   logic        clear_launch;
   logic        clear_done;
   logic        complete;
+  logic [7:0]  metal_revision;
+
+  // Take each metal revision bit from a pair of tie cells
+  // A metal-only change moves the bit's wire to the other tie of its pair.
+  for (genvar position = 0; position < 8; position++) begin : g_metal
+    revision_tie #(
+      .VALUE(METAL_REVISION[position])
+    ) u_tie (
+      .q(metal_revision[position])
+    );
+  end
 
   // Synchronize the core status and flags
   assign core_state = {error_flags, core_ready, kernel_valid, job_active};
@@ -82,7 +99,7 @@ module apb_registers #(
     known = 1'b1;
     read_only = 1'b1;
     case (apb_paddr)
-      ID: read_value = {24'h414947, 8'(LANES)};
+      ID: read_value = {24'h414947, MAP_VERSION, 4'(LANES)};
       CONTROL: begin
         read_value = {31'd0, enable};
         read_only = 1'b0;
@@ -94,6 +111,7 @@ module apb_registers #(
       end
       ROWS_DONE: read_value = rows_done;
       JOBS_DONE: read_value = jobs_done;
+      REVISION: read_value = {16'd0, BASE_REVISION, metal_revision};
       default: begin
         read_value = 32'd0;
         known = 1'b0;
diff --git a/rtl/lane_tile.sv b/rtl/lane_tile.sv
index 248fc09..fc12f20 100644
--- a/rtl/lane_tile.sv
+++ b/rtl/lane_tile.sv
@@ -200,4 +200,9 @@ module lane_tile #(
   // Leave the scan chains to the flow
   assign scan_out = 4'd0;
 
+  // Spare cells for metal changes, on the core clock
+  for (genvar group = 0; group < 12; group++) begin : g_spare
+    spare_cells u_spare (.clk(clk));
+  end
+
 endmodule
diff --git a/rtl/revision_tie.sv b/rtl/revision_tie.sv
new file mode 100644
index 0000000..0cb6ed8
--- /dev/null
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,23 @@
+// Revision bit tie pair
+
+module revision_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic q
+);
+
+  logic high;
+  logic low;
+
+  // Keep both ties, so that a metal change can move the bit to the other one
+  (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
+  (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));
+
+  // Wire the bit to the tie of its value
+  if (VALUE) begin : g_high
+    assign q = high;
+  end else begin : g_low
+    assign q = low;
+  end
+
+endmodule
diff --git a/rtl/spare_cells.sv b/rtl/spare_cells.sv
new file mode 100644
index 0000000..77911fd
--- /dev/null
+++ b/rtl/spare_cells.sv
@@ -0,0 +1,38 @@
+// Spare cell group
+
+module spare_cells (
+  input  logic clk
+);
+
+  logic tie;
+
+  // Tie the gate inputs and flip-flop data low
+  (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(tie));
+
+  // Inverters
+  (* keep *) INVx1_ASAP7_75t_R u_inverter_0 (.A(tie), .Y());
+  (* keep *) INVx1_ASAP7_75t_R u_inverter_1 (.A(tie), .Y());
+  (* keep *) INVx1_ASAP7_75t_R u_inverter_2 (.A(tie), .Y());
+  (* keep *) INVx1_ASAP7_75t_R u_inverter_3 (.A(tie), .Y());
+
+  // Two-input gates
+  (* keep *) NAND2x1_ASAP7_75t_R u_nand_0 (.A(tie), .B(tie), .Y());
+  (* keep *) NAND2x1_ASAP7_75t_R u_nand_1 (.A(tie), .B(tie), .Y());
+  (* keep *) NOR2x1_ASAP7_75t_R u_nor_0 (.A(tie), .B(tie), .Y());
+  (* keep *) NOR2x1_ASAP7_75t_R u_nor_1 (.A(tie), .B(tie), .Y());
+  (* keep *) XOR2x1_ASAP7_75t_R u_xor (.A(tie), .B(tie), .Y());
+
+  // Complex gates, the AO22 standing in for a multiplexer
+  (* keep *) AOI22x1_ASAP7_75t_R u_aoi22 (.A1(tie), .A2(tie), .B1(tie), .B2(tie), .Y());
+  (* keep *) OAI22x1_ASAP7_75t_R u_oai22 (.A1(tie), .A2(tie), .B1(tie), .B2(tie), .Y());
+  (* keep *) AO22x1_ASAP7_75t_R u_ao22 (.A1(tie), .A2(tie), .B1(tie), .B2(tie), .Y());
+
+  // Buffers
+  (* keep *) BUFx2_ASAP7_75t_R u_buffer_0 (.A(tie), .Y());
+  (* keep *) BUFx2_ASAP7_75t_R u_buffer_1 (.A(tie), .Y());
+
+  // Flip-flops on the group's clock, scanned at layout like every other register
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(tie), .QN());
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(tie), .QN());
+
+endmodule
