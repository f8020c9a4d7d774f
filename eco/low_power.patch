diff -ru a/rtl/sge.sv b/rtl/sge.sv
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -281,7 +281,9 @@
   logic [BANKS-1:0]                 bank_read;
   logic [BANKS-1:0][7:0]            bank_read_address;
   logic [ROWS-1:0][1:0]             word_select;
+  logic [ROWS-1:0]                  word_select_valid;
   logic [ROWS-1:0][2:0]             byte_shift;
+  logic [ROWS-1:0]                  byte_shift_valid;
   logic [ROWS-1:0]                  mac_valid;
   logic [ROWS-1:0][7:0]             mac_gradient;
   logic                             mac_marker;
@@ -303,7 +305,9 @@
     .bank_read          (bank_read),
     .bank_read_address  (bank_read_address),
     .word_select        (word_select),
+    .word_select_valid  (word_select_valid),
     .byte_shift         (byte_shift),
+    .byte_shift_valid   (byte_shift_valid),
     .mac_valid          (mac_valid),
     .mac_gradient       (mac_gradient),
     .mac_marker         (mac_marker),
@@ -331,13 +335,15 @@
   logic [ROWS-1:0][63:0] operand_window;
 
   sge_crossbar u_crossbar (
-    .clk            (engine_clk),
-    .scan_en        (scan_en),
-    .clear          (engine_clear),
-    .bank_word      (bank_word),
-    .word_select    (word_select),
-    .byte_shift     (byte_shift),
-    .operand_window (operand_window)
+    .clk               (engine_clk),
+    .scan_en           (scan_en),
+    .clear             (engine_clear),
+    .bank_word         (bank_word),
+    .word_select       (word_select),
+    .word_select_valid (word_select_valid),
+    .byte_shift        (byte_shift),
+    .byte_shift_valid  (byte_shift_valid),
+    .operand_window    (operand_window)
   );
 
   // mac rows
diff -ru a/rtl/sge_crossbar.sv b/rtl/sge_crossbar.sv
--- a/rtl/sge_crossbar.sv
+++ b/rtl/sge_crossbar.sv
@@ -2,28 +2,46 @@
   import sge_pkg::*;
 (
   input  logic                   clk,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                   scan_en,
   input  logic                   clear,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic [BANKS-1:0][63:0] bank_word,
   input  logic [ROWS-1:0][1:0]   word_select,
+  input  logic [ROWS-1:0]        word_select_valid,
   input  logic [ROWS-1:0][2:0]   byte_shift,
+  input  logic [ROWS-1:0]        byte_shift_valid,
 
   output logic [ROWS-1:0][63:0]  operand_window
 );
 
   for (genvar row = 0; row < ROWS; row++) begin : g_row
+    logic         word_clk;
+    logic         window_clk;
     logic [1:0]   high_select;
     logic [63:0]  low_word;
     logic [63:0]  high_word;
     logic [127:0] word_pair;
+    logic [63:0]  window;
+
+    // row gates
+    sge_clock_gate u_word_gate (
+      .clk_in      (clk),
+      .enable      (word_select_valid[row] | clear),
+      .test_enable (scan_en),
+      .clk_out     (word_clk)
+    );
+
+    sge_clock_gate u_window_gate (
+      .clk_in      (clk),
+      .enable      (byte_shift_valid[row] | clear),
+      .test_enable (scan_en),
+      .clk_out     (window_clk)
+    );
 
     // word select
     assign high_select = word_select[row] + 2'd1;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge word_clk) begin
       low_word <= bank_word[word_select[row]];
       high_word <= bank_word[high_select];
     end
@@ -31,9 +49,11 @@
     // funnel shift
     assign word_pair = {high_word, low_word};
 
-    always_ff @(posedge clk) begin
-      operand_window[row] <= word_pair[8 * byte_shift[row] +: 64];
+    always_ff @(posedge window_clk) begin
+      window <= word_pair[8 * byte_shift[row] +: 64];
     end
+
+    assign operand_window[row] = window;
   end
 
 endmodule
diff -ru a/rtl/sge_grad_feed.sv b/rtl/sge_grad_feed.sv
--- a/rtl/sge_grad_feed.sv
+++ b/rtl/sge_grad_feed.sv
@@ -158,6 +158,8 @@
     .BITS (64)
   ) u_ram_grad (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (port_enable),
     .write      (port_write),
     .address    (port_address),
diff -ru a/rtl/sge_ingress.sv b/rtl/sge_ingress.sv
--- a/rtl/sge_ingress.sv
+++ b/rtl/sge_ingress.sv
@@ -63,6 +63,7 @@
   logic         pending;
   logic [15:0]  grad_tile;
   logic         tile_last;
+  logic         tile_clk;
   logic [7:0]   grad_number;
   logic         number_last;
   logic         grads_all;
@@ -74,6 +75,7 @@
   logic         operand_due;
   logic [8:0]   length_last [2];
   logic [1:0]   mask_empty;
+  logic         length_clk;
 
   // beat checks
   logic         is_operand;
@@ -122,6 +124,7 @@
   logic         write_last;
   logic [5:0]   pop_word;
   logic [13:0]  popcount_sum;
+  logic         mask_word_clk;
 
   // bank write data
   logic         grad_out_valid;
@@ -138,6 +141,7 @@
   logic [15:0]  error_tile;
   logic         error_length;
   logic [1:0]   error_type;
+  logic         error_clk;
 
   assign accept = s_axis_tvalid & s_axis_tready;
 
@@ -254,7 +258,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  sge_clock_gate u_error_gate (
+    .clk_in      (clk),
+    .enable      (error_now | clear),
+    .test_enable (scan_en),
+    .clk_out     (error_clk)
+  );
+
+  always_ff @(posedge error_clk) begin
     if (error_now) begin
       error_tile <= grad_tile;
       error_length <= length_error;
@@ -268,11 +279,8 @@
   always_ff @(posedge clk) begin
     if (job_start) begin
       ahead <= 2'd0;
-      grad_tile <= 16'd0;
-      tile_last <= job_tiles == 16'd1;
       grad_number <= 8'd0;
       number_last <= job_masks == 8'd1;
-      grads_all <= 1'b0;
       grad_beat <= 9'd0;
       grad_parity <= 1'b0;
       mask_beat <= 6'd0;
@@ -313,9 +321,6 @@
       if (gradient_done & number_last) begin
         grad_number <= 8'd0;
         number_last <= job_masks == 8'd1;
-        grad_tile <= grad_tile + 16'd1;
-        tile_last <= grad_tile + 16'd2 == job_tiles;
-        grads_all <= tile_last;
       end else if (gradient_done) begin
         grad_number <= grad_number + 8'd1;
         number_last <= grad_number + 8'd2 == job_masks;
@@ -323,6 +328,26 @@
     end
   end
 
+  // tile counter
+  sge_clock_gate u_tile_gate (
+    .clk_in      (clk),
+    .enable      (job_start | (gradient_done & number_last) | clear),
+    .test_enable (scan_en),
+    .clk_out     (tile_clk)
+  );
+
+  always_ff @(posedge tile_clk) begin
+    if (job_start) begin
+      grad_tile <= 16'd0;
+      tile_last <= job_tiles == 16'd1;
+      grads_all <= 1'b0;
+    end else if (gradient_done & number_last) begin
+      grad_tile <= grad_tile + 16'd1;
+      tile_last <= grad_tile + 16'd2 == job_tiles;
+      grads_all <= tile_last;
+    end
+  end
+
   // popcount of the newest mask is in flight from its last beat until its length is stored
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -334,7 +359,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  sge_clock_gate u_length_gate (
+    .clk_in      (clk),
+    .enable      (mask_loaded | clear),
+    .test_enable (scan_en),
+    .clk_out     (length_clk)
+  );
+
+  always_ff @(posedge length_clk) begin
     if (mask_loaded) begin
       length_last[mask_loaded_bank] <= (popcount_sum == 14'd0) ? 9'd0 : 9'((popcount_sum - 14'd1) >> 4);
       mask_empty[mask_loaded_bank] <= popcount_sum == 14'd0;
@@ -422,7 +454,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  sge_clock_gate u_mask_word_gate (
+    .clk_in      (clk),
+    .enable      (stage_busy | clear),
+    .test_enable (scan_en),
+    .clk_out     (mask_word_clk)
+  );
+
+  always_ff @(posedge mask_word_clk) begin
     if (stage_busy) begin
       mask_write_bank <= stage_bank;
       mask_write_address <= {stage_beat, stage_word};
diff -ru a/rtl/sge_mask_compress.sv b/rtl/sge_mask_compress.sv
--- a/rtl/sge_mask_compress.sv
+++ b/rtl/sge_mask_compress.sv
@@ -69,6 +69,7 @@
   logic [8:0]  half_index;
   logic        half_last;
   logic        half_ready;
+  logic        half_clock;
 
   // byte lists
   logic [3:0][2:0]      nibble_count;
@@ -193,6 +194,8 @@
     .BITS (32)
   ) u_ram_mask_0 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (bank_enable[0]),
     .write      (bank_write[0]),
     .address    (bank_address[0]),
@@ -204,6 +207,8 @@
     .BITS (32)
   ) u_ram_mask_1 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (bank_enable[1]),
     .write      (bank_write[1]),
     .address    (bank_address[1]),
@@ -291,7 +296,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  sge_clock_gate u_half_gate (
+    .clk_in      (clk),
+    .enable      ((half_ready & emit) | clear),
+    .test_enable (scan_en),
+    .clk_out     (half_clock)
+  );
+
+  always_ff @(posedge half_clock) begin
     if (half_ready & emit) begin
       half_bits <= emit_low ? head_word[15:0] : head_word[31:16];
       half_index <= {split_word, ~emit_low};
diff -ru a/rtl/sge_operand_banks.sv b/rtl/sge_operand_banks.sv
--- a/rtl/sge_operand_banks.sv
+++ b/rtl/sge_operand_banks.sv
@@ -37,6 +37,8 @@
     .BITS (64)
   ) u_bank_0 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (ram_enable[0]),
     .write      (bank_write[0]),
     .address    (ram_address[0]),
@@ -48,6 +50,8 @@
     .BITS (64)
   ) u_bank_1 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (ram_enable[1]),
     .write      (bank_write[1]),
     .address    (ram_address[1]),
@@ -59,6 +63,8 @@
     .BITS (64)
   ) u_bank_2 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (ram_enable[2]),
     .write      (bank_write[2]),
     .address    (ram_address[2]),
@@ -70,6 +76,8 @@
     .BITS (64)
   ) u_bank_3 (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (ram_enable[3]),
     .write      (bank_write[3]),
     .address    (ram_address[3]),
diff -ru a/rtl/sge_scheduler.sv b/rtl/sge_scheduler.sv
--- a/rtl/sge_scheduler.sv
+++ b/rtl/sge_scheduler.sv
@@ -19,7 +19,9 @@
   output logic [BANKS-1:0]                   bank_read,
   output logic [BANKS-1:0][7:0]              bank_read_address,
   output logic [ROWS-1:0][1:0]               word_select,
+  output logic [ROWS-1:0]                    word_select_valid,
   output logic [ROWS-1:0][2:0]               byte_shift,
+  output logic [ROWS-1:0]                    byte_shift_valid,
   output logic [ROWS-1:0]                    mac_valid,
   output logic [ROWS-1:0][7:0]               mac_gradient,
   output logic                               mac_marker,
@@ -106,8 +108,8 @@
   logic [DEPTH:1][ROWS-1:0][7:0] stage_gradient;
   logic [3:1][ROWS-1:0][1:0]     stage_word;
   logic [4:1][ROWS-1:0][2:0]     stage_shift;
-  logic [DEPTH:1]                stage_clock;
-  logic [DEPTH:1]                stage_enable;
+  logic [DEPTH:1][ROWS-1:0]      lane_enable;
+  logic                          address_clock;
 
   // queue in order for the checks
   logic [SLOTS-1:0][POSITION_BITS-1:0] queue_position;
@@ -473,71 +475,83 @@
     end
   end
 
-  // delay line data, clocked only behind a valid entry
-  assign stage_enable[1] = grant[0] | clear;
-
-  for (genvar stage = 2; stage <= DEPTH; stage++) begin : g_stage_enable
-    assign stage_enable[stage] = (|stage_valid[stage-1]) | clear;
+  // bank addresses, shared by the rows
+  sge_clock_gate u_address_gate (
+    .clk_in      (clk),
+    .enable      (grant[0] | clear),
+    .test_enable (scan_en),
+    .clk_out     (address_clock)
+  );
+
+  always_ff @(posedge address_clock) begin
+    bank_read_address <= bank_address_next;
   end
 
-  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage_gate
-    sge_clock_gate u_gate (
-      .clk_in      (clk),
-      .enable      (stage_enable[stage]),
-      .test_enable (scan_en),
-      .clk_out     (stage_clock[stage])
-    );
+  // delay line data, each row's lane clocked only behind a position of that row
+  assign lane_enable[1] = row_valid | {ROWS{clear}};
+
+  for (genvar stage = 2; stage <= DEPTH; stage++) begin : g_lane_enable
+    assign lane_enable[stage] = stage_valid[stage-1] | {ROWS{clear}};
   end
 
   for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
-    logic [ROWS-1:0][7:0] gradient;
-
-    if (stage == 1) begin : g_first
-      logic [ROWS-1:0][1:0] word;
-      logic [ROWS-1:0][2:0] shift;
-
-      always_ff @(posedge stage_clock[stage]) begin
-        bank_read_address <= bank_address_next;
-        gradient <= row_gradient;
-        for (int row = 0; row < ROWS; row++) begin
-          word[row] <= row_position[row][4:3];
-          shift[row] <= row_position[row][2:0];
+    for (genvar row = 0; row < ROWS; row++) begin : g_lane
+      logic       lane_clock;
+      logic [7:0] gradient;
+
+      sge_clock_gate u_lane_gate (
+        .clk_in      (clk),
+        .enable      (lane_enable[stage][row]),
+        .test_enable (scan_en),
+        .clk_out     (lane_clock)
+      );
+
+      if (stage == 1) begin : g_first
+        logic [1:0] word;
+        logic [2:0] shift;
+
+        always_ff @(posedge lane_clock) begin
+          gradient <= row_gradient[row];
+          word <= row_position[row][4:3];
+          shift <= row_position[row][2:0];
+        end
+
+        assign stage_word[stage][row] = word;
+        assign stage_shift[stage][row] = shift;
+      end else begin : g_later
+        always_ff @(posedge lane_clock) begin
+          gradient <= stage_gradient[stage-1][row];
         end
-      end
 
-      assign stage_word[stage] = word;
-      assign stage_shift[stage] = shift;
-    end else begin : g_later
-      always_ff @(posedge stage_clock[stage]) begin
-        gradient <= stage_gradient[stage-1];
-      end
+        if (stage <= 3) begin : g_word
+          logic [1:0] word;
 
-      if (stage <= 3) begin : g_word
-        logic [ROWS-1:0][1:0] word;
+          always_ff @(posedge lane_clock) begin
+            word <= stage_word[stage-1][row];
+          end
 
-        always_ff @(posedge stage_clock[stage]) begin
-          word <= stage_word[stage-1];
+          assign stage_word[stage][row] = word;
         end
 
-        assign stage_word[stage] = word;
-      end
+        if (stage <= 4) begin : g_shift
+          logic [2:0] shift;
 
-      if (stage <= 4) begin : g_shift
-        logic [ROWS-1:0][2:0] shift;
+          always_ff @(posedge lane_clock) begin
+            shift <= stage_shift[stage-1][row];
+          end
 
-        always_ff @(posedge stage_clock[stage]) begin
-          shift <= stage_shift[stage-1];
+          assign stage_shift[stage][row] = shift;
         end
-
-        assign stage_shift[stage] = shift;
       end
-    end
 
-    assign stage_gradient[stage] = gradient;
+      assign stage_gradient[stage][row] = gradient;
+    end
   end
 
   assign word_select = stage_word[3];
+  assign word_select_valid = stage_valid[3];
   assign byte_shift = stage_shift[4];
+  assign byte_shift_valid = stage_valid[4];
   assign mac_valid = stage_valid[DEPTH];
   assign mac_gradient = stage_gradient[DEPTH];
   assign mac_marker = stage_marker[DEPTH];
diff -ru a/rtl/sge_sram_1rw.sv b/rtl/sge_sram_1rw.sv
--- a/rtl/sge_sram_1rw.sv
+++ b/rtl/sge_sram_1rw.sv
@@ -2,6 +2,8 @@
   parameter int BITS = 64
 ) (
   input  logic            clk,
+  input  logic            scan_en,
+  input  logic            clear,
   input  logic            enable,
   input  logic            write,
   input  logic [7:0]      address,
@@ -12,6 +14,7 @@
   logic [BITS-1:0] macro_data;
   logic [BITS-1:0] held_data;
   logic            read_done;
+  logic            hold_clk;
 
   // macro by width
   if (BITS == 32) begin : g_256x32
@@ -48,7 +51,14 @@
     read_done <= enable & ~write;
   end
 
-  always_ff @(posedge clk) begin
+  sge_clock_gate u_hold_gate (
+    .clk_in      (clk),
+    .enable      (read_done | clear),
+    .test_enable (scan_en),
+    .clk_out     (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (read_done) begin
       held_data <= macro_data;
     end
diff -ru a/rtl/sge_writeback.sv b/rtl/sge_writeback.sv
--- a/rtl/sge_writeback.sv
+++ b/rtl/sge_writeback.sv
@@ -229,6 +229,8 @@
     .BITS (128)
   ) u_ram_psum (
     .clk        (clk),
+    .scan_en    (scan_en),
+    .clear      (clear),
     .enable     (psum_enable),
     .write      (psum_write),
     .address    (psum_address),
