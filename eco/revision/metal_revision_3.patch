Metal revision 3, the trial of a metal-only change: the RTL change on top of the revision patch, for the trial's equivalence

diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 84eb2bc..41039d4 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -42,7 +42,7 @@ module apb_registers #(
   // Register map version in ID, and the revisions in REVISION
   localparam logic [3:0] MAP_VERSION = 4'd1;
   localparam logic [7:0] BASE_REVISION = 8'd1;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd3;
 
   logic [FLAGS+2:0] core_state;
   logic [FLAGS+2:0] state_synced;
