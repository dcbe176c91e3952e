--- a/rtl/aerial_engine.sv
+++ b/rtl/aerial_engine.sv
@@ -62,20 +62,20 @@
   logic                queue_valid;
   logic [7:0]          queue_end;
   logic                queue_pop;
-  logic [127:0]        write_data;
+  logic [255:0]        write_data;
   logic [7:0]          write_address;
-  logic [3:0]          ring_write;
-  logic [3:0]          kernel_write;
+  logic                ring_write;
+  logic [1:0]          kernel_write;
   logic [1:0]          weight_write;
-  logic [3:0]          kernel_read;
+  logic [1:0]          kernel_read;
   logic [7:0]          kernel_address;
-  logic [3:0][127:0]   kernel_data;
+  logic [1:0][255:0]   kernel_data;
   logic [15:0][15:0]   weights;
   logic                ring_request;
-  logic [2:0]          ring_word;
+  logic                ring_half;
   logic [6:0]          ring_slot;
   logic                ring_grant;
-  logic [3:0][63:0]    ring_data;
+  logic [255:0]        ring_data;
   logic                token_valid;
   logic                token_retire;
   logic                token_last;
@@ -218,7 +218,7 @@
     .write_address (write_address),
     .write_data    (write_data),
     .read_request  (ring_request),
-    .read_word     (ring_word),
+    .read_half     (ring_half),
     .read_slot     (ring_slot),
     .read_grant    (ring_grant),
     .read_data     (ring_data)
@@ -280,7 +280,7 @@
     .token_last    (token_last),
     .token_counted (token_counted),
     .read_request  (ring_request),
-    .read_word     (ring_word),
+    .read_half     (ring_half),
     .read_slot     (ring_slot),
     .read_grant    (ring_grant),
     .ring_data     (ring_data),
--- a/rtl/kernel_store.sv
+++ b/rtl/kernel_store.sv
@@ -2,23 +2,24 @@
 
 module kernel_store (
   input  logic              clk,
-  input  logic [3:0]        write_enable,
+  input  logic [1:0]        write_enable,
   input  logic [1:0]        weight_write,
   input  logic [7:0]        write_address,
-  input  logic [127:0]      write_data,
-  input  logic [3:0]        read_enable,
+  input  logic [255:0]      write_data,
+  input  logic [1:0]        read_enable,
   input  logic [7:0]        read_address,
-  output logic [3:0][127:0] read_data,
+  output logic [1:0][255:0] read_data,
   output logic [15:0][15:0] weights
 );
 
   // Write from the stream or read for the taps, never both
-  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
+  // Points 0 to 7 are in the first SRAM and 8 to 15 in the second. A word holds eight taps.
+  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     logic [7:0] address;
 
     assign address = write_enable[bank] ? write_address : read_address;
 
-    sram_256x128 u_sram (
+    sram_256x256 u_sram (
       .clk          (clk),
       .chip_enable  (write_enable[bank] | read_enable[bank]),
       .write_enable (write_enable[bank]),
@@ -28,13 +29,13 @@
     );
   end
 
-  // Load the weights
+  // Load the weights from the beat in the upper half of the write word
   always_ff @(posedge clk) begin
     if (weight_write[0]) begin
-      weights[7:0] <= write_data;
+      weights[7:0] <= write_data[255:128];
     end
     if (weight_write[1]) begin
-      weights[15:8] <= write_data;
+      weights[15:8] <= write_data[255:128];
     end
   end
 
--- a/rtl/mask_ring.sv
+++ b/rtl/mask_ring.sv
@@ -1,44 +1,32 @@
 // Mask ring
 
 module mask_ring (
-  input  logic             clk,
-  input  logic [3:0]       write_enable,
-  input  logic [7:0]       write_address,
-  input  logic [127:0]     write_data,
-  input  logic             read_request,
-  input  logic [2:0]       read_word,
-  input  logic [6:0]       read_slot,
-  output logic             read_grant,
-  output logic [3:0][63:0] read_data
+  input  logic         clk,
+  input  logic         write_enable,
+  input  logic [7:0]   write_address,
+  input  logic [255:0] write_data,
+  input  logic         read_request,
+  input  logic         read_half,
+  input  logic [6:0]   read_slot,
+  output logic         read_grant,
+  output logic [255:0] read_data
 );
 
-  logic [3:0] first_bank;
-  logic [3:0] read_bank;
-
-  // Select the banks of the word and the next one
-  assign first_bank = 4'b0001 << read_word[1:0];
-  assign read_bank = first_bank | {first_bank[2:0], first_bank[3]};
+  logic [7:0] address;
 
   // Let a stream write go first
-  assign read_grant = read_request & ~|(read_bank & write_enable);
+  assign read_grant = read_request & ~write_enable;
+
+  // A row slot holds samples 0 to 31 at its even address and 32 to 63 at its odd one
+  assign address = write_enable ? write_address : {read_slot, read_half};
 
-  // Address each bank
-  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    logic       read_high;
-    logic [7:0] address;
-
-    // Take the next address for a bank below the first word
-    assign read_high = read_word[2] ^ (bank < read_word[1:0]);
-    assign address = write_enable[bank] ? write_address : {read_slot, read_high};
-
-    sram_256x64 u_sram (
-      .clk          (clk),
-      .chip_enable  (write_enable[bank] | (read_grant & read_bank[bank])),
-      .write_enable (write_enable[bank]),
-      .address      (address),
-      .write_data   (write_data[64*(bank%2) +: 64]),
-      .read_data    (read_data[bank])
-    );
-  end
+  sram_256x256 u_sram (
+    .clk          (clk),
+    .chip_enable  (write_enable | read_grant),
+    .write_enable (write_enable),
+    .address      (address),
+    .write_data   (write_data),
+    .read_data    (read_data)
+  );
 
 endmodule
--- a/rtl/sram_256x128.sv
+++ /dev/null
@@ -1,36 +0,0 @@
-// Kernel SRAM wrapper
-
-module sram_256x128 (
-  input  logic         clk,
-  input  logic         chip_enable,
-  input  logic         write_enable,
-  input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
-);
-
-  logic [127:0] macro_data;
-  logic         read_done;
-
-  fakeram_256x128 u_macro (
-    .rd_out  (macro_data),
-    .addr_in (address),
-    .we_in   (write_enable),
-    .wd_in   (write_data),
-    .clk     (clk),
-    .ce_in   (chip_enable)
-  );
-
-  // Mark a read in flight
-  always_ff @(posedge clk) begin
-    read_done <= chip_enable & ~write_enable;
-  end
-
-  // Register the word beside the macro
-  always_ff @(posedge clk) begin
-    if (read_done) begin
-      read_data <= macro_data;
-    end
-  end
-
-endmodule
--- /dev/null
+++ b/rtl/sram_256x256.sv
@@ -0,0 +1,36 @@
+// Kernel and mask SRAM wrapper
+
+module sram_256x256 (
+  input  logic         clk,
+  input  logic         chip_enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [255:0] write_data,
+  output logic [255:0] read_data
+);
+
+  logic [255:0] macro_data;
+  logic         read_done;
+
+  fakeram7_256x256 u_macro (
+    .rd_out  (macro_data),
+    .addr_in (address),
+    .we_in   (write_enable),
+    .wd_in   (write_data),
+    .clk     (clk),
+    .ce_in   (chip_enable)
+  );
+
+  // Mark a read in flight
+  always_ff @(posedge clk) begin
+    read_done <= chip_enable & ~write_enable;
+  end
+
+  // Register the word beside the macro
+  always_ff @(posedge clk) begin
+    if (read_done) begin
+      read_data <= macro_data;
+    end
+  end
+
+endmodule
--- a/rtl/sram_256x64.sv
+++ /dev/null
@@ -1,36 +0,0 @@
-// Mask SRAM wrapper
-
-module sram_256x64 (
-  input  logic        clk,
-  input  logic        chip_enable,
-  input  logic        write_enable,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
-);
-
-  logic [63:0] macro_data;
-  logic        read_done;
-
-  fakeram_256x64 u_macro (
-    .rd_out  (macro_data),
-    .addr_in (address),
-    .we_in   (write_enable),
-    .wd_in   (write_data),
-    .clk     (clk),
-    .ce_in   (chip_enable)
-  );
-
-  // Mark a read in flight
-  always_ff @(posedge clk) begin
-    read_done <= chip_enable & ~write_enable;
-  end
-
-  // Register the word beside the macro
-  always_ff @(posedge clk) begin
-    if (read_done) begin
-      read_data <= macro_data;
-    end
-  end
-
-endmodule
--- a/rtl/stream_input.sv
+++ b/rtl/stream_input.sv
@@ -25,10 +25,10 @@
   output logic         job_push,
 
   // Write port
-  output logic [127:0] write_data,
+  output logic [255:0] write_data,
   output logic [7:0]   write_address,
-  output logic [3:0]   ring_write,
-  output logic [3:0]   kernel_write,
+  output logic         ring_write,
+  output logic [1:0]   kernel_write,
   output logic [1:0]   weight_write
 );
 
@@ -69,6 +69,7 @@
   logic         job_start;
   logic         job_finish;
   logic         long_pending;
+  logic         pair_first;
 
   // Decode the packet type on the way in
   // Every beat carries the two flags, so that the header wait is decided
@@ -257,22 +258,33 @@
   end
 
   // Register the write port
-  // Data and address load on every cycle, the write enables say when.
+  // An SRAM word holds two beats, and the SRAMs have no write mask, so the first
+  // beat of each pair is held and the word is written with the second: an even
+  // kernel count or row beat is a first beat. The current beat and the address
+  // load on every cycle, the held beat on a first beat, the write enables say when.
+  assign pair_first = (kernel_take & ~kernel_count[0]) | (job_take & ~row_beat[0]);
+
   always_ff @(posedge clk) begin
-    write_data <= beat_data;
-    write_address <= (state == JOB) ? {receive_row[6:0], row_beat[1]} : kernel_count[7:0];
+    write_data[255:128] <= beat_data;
+    write_address <= (state == JOB) ? {receive_row[6:0], row_beat[1]} : kernel_count[8:1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (pair_first) begin
+      write_data[127:0] <= beat_data;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      ring_write <= 4'd0;
-      kernel_write <= 4'd0;
+      ring_write <= 1'b0;
+      kernel_write <= 2'd0;
       weight_write <= 2'd0;
       job_push <= 1'b0;
       written_row <= 8'd0;
     end else begin
-      ring_write <= {{2{job_take & row_beat[0]}}, {2{job_take & ~row_beat[0]}}};
-      kernel_write <= (kernel_take & ~kernel_count[10]) ? 4'b0001 << kernel_count[9:8] : 4'd0;
+      ring_write <= job_take & row_beat[0];
+      kernel_write <= (kernel_take & ~kernel_count[10] & kernel_count[0]) ? 2'b01 << kernel_count[9] : 2'd0;
       weight_write <= {kernel_take & kernel_count[10] & kernel_count[0], kernel_take & kernel_count[10] & ~kernel_count[0]};
       job_push <= job_finish;
       written_row <= receive_row;
--- a/rtl/tap_feeder.sv
+++ b/rtl/tap_feeder.sv
@@ -10,9 +10,9 @@
   input  logic [7:0]        issue_index,
 
   // Kernel store
-  output logic [3:0]        kernel_read,
+  output logic [1:0]        kernel_read,
   output logic [7:0]        kernel_address,
-  input  logic [3:0][127:0] kernel_data,
+  input  logic [1:0][255:0] kernel_data,
   input  logic [15:0][15:0] weights,
 
   // Tap register
@@ -31,12 +31,13 @@
   logic [3:0]   select_point;
   logic [7:0]   select_index;
   logic [15:0]  select_weight;
-  logic [127:0] kernel_word;
+  logic [255:0] kernel_word;
   logic [31:0]  kernel_tap;
 
-  // Read one kernel word every fourth tap
-  assign kernel_read = (issue_valid & (issue_index[1:0] == 2'd0)) ? 4'b0001 << issue_point[3:2] : 4'd0;
-  assign kernel_address = {issue_point[1:0], issue_index[7:2]};
+  // Read one kernel word every eighth tap
+  // Tap n of point s is in SRAM s/8 at address 32 (s mod 8) + n/8, in field n mod 8.
+  assign kernel_read = (issue_valid & (issue_index[2:0] == 3'd0)) ? 2'b01 << issue_point[3] : 2'd0;
+  assign kernel_address = {issue_point[2:0], issue_index[7:3]};
 
   // Follow the tap through the read
   always_ff @(posedge clk) begin
@@ -61,8 +62,8 @@
   end
 
   // Select the tap from the registered word
-  assign kernel_word = kernel_data[select_point[3:2]];
-  assign kernel_tap = kernel_word[32*select_index[1:0] +: 32];
+  assign kernel_word = kernel_data[select_point[3]];
+  assign kernel_tap = kernel_word[32*select_index[2:0] +: 32];
 
   // Drive the tap register
   always_ff @(posedge clk) begin
--- a/rtl/window_feeder.sv
+++ b/rtl/window_feeder.sv
@@ -24,10 +24,10 @@
 
   // Mask ring
   output logic             read_request,
-  output logic [2:0]       read_word,
+  output logic             read_half,
   output logic [6:0]       read_slot,
   input  logic             read_grant,
-  input  logic [3:0][63:0] ring_data,
+  input  logic [255:0]     ring_data,
 
   // Tile window bus
   output logic [7:0]       win_valid,
@@ -60,6 +60,15 @@
   logic             tile_final;
   logic             row_final;
   logic             beat_issue;
+  logic             beat_straddle;
+  logic             first_read;
+  logic             first_done;
+  logic             first_issue;
+  logic             first_fetch;
+  logic [2:0][7:0]  kept_bytes;
+  logic             issue_straddle;
+  logic             fetch_straddle;
+  logic [31:0][7:0] first_bytes;
   logic             window_done;
   logic             issue_valid;
   logic [2:0]       issue_tile;
@@ -91,7 +100,12 @@
   assign beat_final = beat == 3'(BEATS - 1);
   assign tile_final = tile == 3'd7;
   assign row_final = row == 4'd15;
-  assign beat_issue = loading & read_grant;
+  // A beat whose samples straddle samples 31 and 32 needs both words of the row:
+  // it reads the first word on a grant of its own, keeps its top three bytes,
+  // and issues with the read of the second word
+  assign beat_straddle = ~column[5] & (column[4:0] > 5'd28);
+  assign first_read = loading & read_grant & beat_straddle & ~first_done;
+  assign beat_issue = loading & read_grant & (~beat_straddle | first_done);
   assign window_done = beat_issue & beat_final & tile_final & row_final;
   assign queue_pop = retire_start | (window_done & window_last);
 
@@ -184,16 +198,38 @@
   end
 
   assign read_request = loading;
-  assign read_word = column[5:3];
+  assign read_half = column[5] | first_done;
+
+  // Mark the first word read for the beat in hand
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      first_done <= 1'b0;
+    end else if (first_read) begin
+      first_done <= 1'b1;
+    end else if (beat_issue) begin
+      first_done <= 1'b0;
+    end
+  end
 
   // Follow the beat through the ring read
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       issue_valid <= 1'b0;
       fetch_valid <= 1'b0;
+      first_issue <= 1'b0;
+      first_fetch <= 1'b0;
     end else begin
       issue_valid <= beat_issue;
       fetch_valid <= issue_valid;
+      first_issue <= first_read;
+      first_fetch <= first_issue;
+    end
+  end
+
+  // Keep the first word's top bytes, which the straddling beat takes
+  always_ff @(posedge clk) begin
+    if (first_fetch) begin
+      kept_bytes <= ring_data[255:232];
     end
   end
 
@@ -203,19 +239,24 @@
     issue_beat <= beat;
     issue_last <= beat_final & row_final;
     issue_position <= column[4:0];
+    issue_straddle <= beat_straddle;
     fetch_tile <= issue_tile;
     fetch_row <= issue_row;
     fetch_beat <= issue_beat;
     fetch_last <= issue_last;
     fetch_position <= issue_position;
+    fetch_straddle <= issue_straddle;
   end
 
-  // Cut four samples out of the two words
+  // Cut four samples out of the word, or out of the kept bytes and the word
+  // A sample past byte 31 of the first word is in the word read last.
   assign ring_bytes = ring_data;
+  assign first_bytes = fetch_straddle ? {kept_bytes, ring_bytes[28:0]} : ring_bytes;
 
   always_comb begin
     for (int index = 0; index < 4; index++) begin
-      window_bytes[index] = ring_bytes[5'(fetch_position + 5'(index))];
+      window_bytes[index] = (6'(fetch_position) + 6'(index) > 6'd31) ? ring_bytes[5'(fetch_position + 5'(index))]
+                                                                      : first_bytes[5'(fetch_position + 5'(index))];
     end
   end
 
