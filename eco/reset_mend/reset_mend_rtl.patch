diff --git a/rtl/aerial_engine.sv b/rtl/aerial_engine.sv
index 1989b90..46104f3 100644
--- a/rtl/aerial_engine.sv
+++ b/rtl/aerial_engine.sv
@@ -40,6 +40,7 @@ module aerial_engine (
 
   logic                core_reset_synced;
   logic                core_reset_n;
+  logic [2:0]          core_reset_history;
   logic [7:0]          tile_reset_n;
   logic                apb_reset_n;
   logic                enable;
@@ -122,9 +123,13 @@ module aerial_engine (
     .q   (apb_reset_n)
   );
 
-  // Register the core reset and its copies for the tiles
+  // Register the core reset and its copies for the tiles. The tiles take the reset two cycles after the top's
+  // blocks, and their result ports a cycle later at the collector's spine, so a core reset once low stays low for
+  // at least four cycles: the top's blocks leave it only after the tiles' reset has reached every port between
+  // them, as after a long reset.
   always_ff @(posedge clk) begin
-    core_reset_n <= core_reset_synced;
+    core_reset_history <= {core_reset_history[1:0], core_reset_n};
+    core_reset_n <= core_reset_synced & (core_reset_n | ~|core_reset_history);
     tile_reset_n <= {8{core_reset_n}};
   end
 
