Low-power build of release 1.2 (release 1.6): the tile's clock gates, which make applies to a copy of rtl/ after the
full-scale patch for the variant l6lp

--- a/rtl/lane_tile.sv
+++ b/rtl/lane_tile.sv
@@ -155,6 +155,7 @@
   ) magnitude (
     .clk        (clk),
     .reset_n    (reset_n),
+    .scan_en    (scan_en),
     .start      (snapshot_load),
     .snapshot_re(snapshot_re),
     .snapshot_im(snapshot_im),
@@ -170,6 +171,7 @@
   ) results (
     .clk        (clk),
     .reset_n    (reset_n),
+    .scan_en    (scan_en),
     .accumulate (accumulate),
     .point_first(point_first),
     .point_final(point_final),

--- a/rtl/tile_accumulator.sv
+++ b/rtl/tile_accumulator.sv
@@ -2,6 +2,7 @@
 
 module tile_accumulator (
   input  logic        clk,
+  input  logic        snapshot_clk,
   input  logic        first,
   input  logic [23:0] product,
   input  logic        snapshot_load,
@@ -26,7 +27,10 @@
       field <= sum[27:0];
 
   // Snapshot the finished field
-  always_ff @(posedge clk)
+  // The snapshot's clock runs only in cycles of snapshot_load, whose enable it
+  // keeps, so the load at the end of a source point never depends on the
+  // lane's next term.
+  always_ff @(posedge snapshot_clk)
     if (snapshot_load)
       snapshot <= field;
 

--- a/rtl/tile_lane.sv
+++ b/rtl/tile_lane.sv
@@ -14,6 +14,7 @@
 );
 
   logic        lane_clk;
+  logic        snapshot_clk;
   logic [15:0] copy_re;
   logic [15:0] copy_im;
   logic [23:0] product_re;
@@ -27,6 +28,14 @@
     .gated_clk  (lane_clk)
   );
 
+  // Gate the snapshots' clock, open only when they load
+  clock_gate snapshot_gate (
+    .clk        (clk),
+    .enable     (snapshot_load),
+    .test_enable(scan_en),
+    .gated_clk  (snapshot_clk)
+  );
+
   // Copy the tap
   always_ff @(posedge lane_clk) begin
     copy_re <= tap_re;
@@ -51,6 +60,7 @@
   // Accumulate the field
   tile_accumulator accumulator_re (
     .clk          (lane_clk),
+    .snapshot_clk (snapshot_clk),
     .first        (first),
     .product      (product_re),
     .snapshot_load(snapshot_load),
@@ -59,6 +69,7 @@
 
   tile_accumulator accumulator_im (
     .clk          (lane_clk),
+    .snapshot_clk (snapshot_clk),
     .first        (first),
     .product      (product_im),
     .snapshot_load(snapshot_load),

--- a/rtl/tile_magnitude.sv
+++ b/rtl/tile_magnitude.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_en,
   input  logic                start,
   input  logic [LANES*28-1:0] snapshot_re,
   input  logic [LANES*28-1:0] snapshot_im,
@@ -34,6 +35,8 @@
   logic [127:0]           scale_terms;
   logic                   scale_round;
   logic [47:0]            scale_sum;
+  logic [DEPTH:1]         stage_enable;
+  logic [DEPTH:1]         stage_clk;
 
   function automatic int pair(int high, int low);
     return high * (high + 1) / 2 + low;
@@ -61,6 +64,23 @@
 
   assign accumulate = step[LANES+DEPTH-1:DEPTH];
 
+  // Gate each stage's clock
+  // Stage s takes lane data while step[s+LANES-2:s-1] holds the lanes, and
+  // zeros in the cycle after, while step[s+LANES-1] is set. Outside those
+  // cycles its input is zero and it already holds zero, so the gate closes
+  // only where the register would load the value it holds. The gates stay
+  // open in reset, which clears the stages as the free clock did.
+  for (genvar s = 1; s <= DEPTH; s++) begin : gen_stage
+    assign stage_enable[s] = ~reset_n | (|step[s+LANES-1:s-1]);
+
+    clock_gate stage_gate (
+      .clk        (clk),
+      .enable     (stage_enable[s]),
+      .test_enable(scan_en),
+      .gated_clk  (stage_clk[s])
+    );
+  end
+
   // Take the next lane
   always_comb begin
     field_re = '0;
@@ -73,13 +93,13 @@
 
   // Drop the signs
   // The value -2^27 becomes 2^27, which still fits 28 unsigned bits.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[1]) begin
     absolute_re <= field_re[27] ? -field_re : field_re;
     absolute_im <= field_im[27] ? -field_im : field_im;
   end
 
   // Multiply 7-bit digits pairwise
-  always_ff @(posedge clk)
+  always_ff @(posedge stage_clk[2])
     for (int high = 0; high < 4; high++)
       for (int low = 0; low <= high; low++) begin
         square_terms_re[pair(high, low)*14 +: 14] <= 14'(absolute_re[high*7 +: 7]) * 14'(absolute_re[low*7 +: 7]);
@@ -101,13 +121,13 @@
       end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[3]) begin
     square_re <= square_sum_re;
     square_im <= square_sum_im;
   end
 
   // Add the squares
-  always_ff @(posedge clk)
+  always_ff @(posedge stage_clk[4])
     power <= 56'(square_re[0]) + 56'(square_re[1]) + 56'(square_im[0]) + 56'(square_im[1]);
 
   // Round off 24 bits
@@ -117,7 +137,7 @@
   assign round_up = power[23] & (power[24] | (|power[22:0]));
 
   // Multiply by the weight bytewise
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[5]) begin
     for (int high = 0; high < 4; high++)
       for (int low = 0; low < 2; low++)
         scale_terms[(high*2+low)*16 +: 16] <= 16'(power_rounded[high*8 +: 8]) * 16'(weight[low*8 +: 8]);
@@ -132,7 +152,7 @@
         scale_sum = scale_sum + (48'(scale_terms[(high*2+low)*16 +: 16]) << (8*(high+low)));
   end
 
-  always_ff @(posedge clk)
+  always_ff @(posedge stage_clk[6])
     scaled <= scale_sum;
 
 endmodule

--- a/rtl/tile_results.sv
+++ b/rtl/tile_results.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             reset_n,
+  input  logic             scan_en,
   input  logic [LANES-1:0] accumulate,
   input  logic             point_first,
   input  logic             point_final,
@@ -37,6 +38,9 @@
   logic                  send_next;
   logic                  send_end;
   logic [COUNT_BITS-1:0] byte_index;
+  logic [LANES-1:0]      intensity_clk;
+  logic                  shift_enable;
+  logic                  shift_clk;
 
   // Select the accumulating lane
   always_comb begin
@@ -56,10 +60,18 @@
   // Saturate at 2^32 - 1
   assign total_clamped = total[32] ? 32'hffff_ffff : total[31:0];
 
-  always_ff @(posedge clk)
-    for (int lane = 0; lane < LANES; lane++)
-      if (accumulate[lane])
-        intensities[lane*32 +: 32] <= total_clamped;
+  // Each lane's intensity is clocked only when it accumulates
+  for (genvar lane = 0; lane < LANES; lane++) begin : gen_intensity
+    clock_gate intensity_gate (
+      .clk        (clk),
+      .enable     (accumulate[lane]),
+      .test_enable(scan_en),
+      .gated_clk  (intensity_clk[lane])
+    );
+
+    always_ff @(posedge intensity_clk[lane])
+      intensities[lane*32 +: 32] <= total_clamped;
+  end
 
   // Copy a finished pass
   assign complete = accumulate[LANES-1] & point_final;
@@ -89,13 +101,23 @@
   assign send_next = res_valid & ~res_last;
 
   // Shift out a byte a cycle
-  always_ff @(posedge clk)
+  // The buffer and the byte out are clocked only when one of them loads.
+  assign shift_enable = copy | send_start | send_next;
+
+  clock_gate shift_gate (
+    .clk        (clk),
+    .enable     (shift_enable),
+    .test_enable(scan_en),
+    .gated_clk  (shift_clk)
+  );
+
+  always_ff @(posedge shift_clk)
     if (copy)
       buffer <= intensities;
-    else if (send_start | send_next)
+    else
       buffer <= {8'd0, buffer[LANES*32-1:8]};
 
-  always_ff @(posedge clk)
+  always_ff @(posedge shift_clk)
     if (send_start | send_next)
       res_data <= buffer[7:0];
 
