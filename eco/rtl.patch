diff -ru a/rtl/sge.sv b/rtl/sge.sv
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -77,6 +77,7 @@
   logic        core_job_active;
   logic        core_discard;
   logic        done_event;
+  logic        job_saturated;
   logic        error_event;
   logic [31:0] positions_count;
   logic [31:0] cycles_count;
@@ -115,6 +116,7 @@
     .core_job_active  (core_job_active),
     .core_discard     (core_discard),
     .done_event       (done_event),
+    .job_saturated    (job_saturated),
     .error_event      (error_event),
     .positions_count  (positions_count),
     .cycles_count     (cycles_count),
@@ -135,6 +137,7 @@
   logic [31:0] ingress_error_info;
   logic [2:0]  issue_count;
   logic        pass_issued;
+  logic        write_clamped;
   logic        last_beat_accepted;
 
   sge_ctrl u_ctrl (
@@ -149,6 +152,7 @@
     .cfg_accumulate     (cfg_accumulate),
     .core_job_active    (core_job_active),
     .done_event         (done_event),
+    .job_saturated      (job_saturated),
     .error_event        (error_event),
     .positions_count    (positions_count),
     .cycles_count       (cycles_count),
@@ -166,7 +170,8 @@
     .ingress_error      (ingress_error),
     .ingress_error_info (ingress_error_info),
     .issue_count        (issue_count),
-    .last_beat_accepted (last_beat_accepted)
+    .last_beat_accepted (last_beat_accepted),
+    .write_clamped      (write_clamped)
   );
 
   // root clock gate
@@ -375,7 +380,8 @@
     .out_valid         (out_valid),
     .out_ready         (out_ready),
     .out_data          (out_data),
-    .out_last          (out_last)
+    .out_last          (out_last),
+    .write_clamped     (write_clamped)
   );
 
   sge_egress u_egress (
diff -ru a/rtl/sge_axil_regs.sv b/rtl/sge_axil_regs.sv
--- a/rtl/sge_axil_regs.sv
+++ b/rtl/sge_axil_regs.sv
@@ -34,6 +34,7 @@
   input  logic        core_job_active,
   input  logic        core_discard,
   input  logic        done_event,
+  input  logic        job_saturated,
   input  logic        error_event,
   input  logic [31:0] positions_count,
   input  logic [31:0] cycles_count,
@@ -52,7 +53,7 @@
   localparam logic [5:0] INDEX_POSITIONS = 6'h08;
   localparam logic [5:0] INDEX_CYCLES = 6'h09;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5347_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5347_4502;
 
   logic        write_ready;
   logic        write_fire;
@@ -76,6 +77,7 @@
   logic        refused;
   logic        core_reset_seen;
   logic        aborted;
+  logic        saturated;
   logic [1:0]  irq_enable;
   logic [2:0]  error_kind;
   logic [15:0] error_tile;
@@ -127,7 +129,7 @@
   always_comb begin
     case (read_index)
       INDEX_ID: read_value = BLOCK_ID;
-      INDEX_STATUS: read_value = {25'd0, aborted, core_reset_seen, refused, discard_seen, error, done, busy};
+      INDEX_STATUS: read_value = {24'd0, saturated, aborted, core_reset_seen, refused, discard_seen, error, done, busy};
       INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable};
       INDEX_TILES: read_value = {16'd0, cfg_tiles};
       INDEX_MASKS: read_value = {24'd0, cfg_masks};
@@ -197,6 +199,7 @@
       refused <= 1'b0;
       core_reset_seen <= 1'b0;
       aborted <= 1'b0;
+      saturated <= 1'b0;
     end else begin
       busy <= start_accept | (core_job_active & ~core_reset);
       done <= done_event | (done & ~(status_write & s_axil_wdata[1]));
@@ -205,6 +208,7 @@
       refused <= start_refuse | (refused & ~(status_write & s_axil_wdata[4]));
       core_reset_seen <= core_reset;
       aborted <= abort_event | (aborted & ~(status_write & s_axil_wdata[6]));
+      saturated <= (done_event & job_saturated) | (saturated & ~(status_write & s_axil_wdata[7]));
     end
   end
 
diff -ru a/rtl/sge_ctrl.sv b/rtl/sge_ctrl.sv
--- a/rtl/sge_ctrl.sv
+++ b/rtl/sge_ctrl.sv
@@ -18,6 +18,7 @@
   output logic [31:0] positions_count,
   output logic [31:0] cycles_count,
   output logic [31:0] error_info,
+  output logic        job_saturated,
 
   output logic        engine_enable,
   output logic        engine_clear,
@@ -33,7 +34,8 @@
   input  logic        ingress_error,
   input  logic [31:0] ingress_error_info,
   input  logic [2:0]  issue_count,
-  input  logic        last_beat_accepted
+  input  logic        last_beat_accepted,
+  input  logic        write_clamped
 );
 
   typedef enum logic [1:0] {
@@ -135,6 +137,15 @@
     end
   end
 
+  // Write-back ends before the job's done event, so the flag is steady while the event waits for the lite domain.
+  always_ff @(posedge clk) begin
+    if (core_reset | start_taken) begin
+      job_saturated <= 1'b0;
+    end else if (write_clamped) begin
+      job_saturated <= 1'b1;
+    end
+  end
+
   // ingress holds its error record until the next job, so it is passed on as it is
   assign error_info = ingress_error_info;
 
@@ -211,6 +222,8 @@
     ingress_error |-> ingress_error_info[15:3] == 13'd0);
   engine_open : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
     (core_job_active | discard | flush) |-> engine_enable);
+  saturated_held : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
+    done_event |-> ~write_clamped);
   issue_range : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
     issue_count <= 3'(ROWS));
 
diff -ru a/rtl/sge_writeback.sv b/rtl/sge_writeback.sv
--- a/rtl/sge_writeback.sv
+++ b/rtl/sge_writeback.sv
@@ -19,7 +19,9 @@
   output logic                                     out_valid,
   input  logic                                     out_ready,
   output logic [127:0]                             out_data,
-  output logic                                     out_last
+  output logic                                     out_last,
+
+  output logic                                     write_clamped
 );
 
   localparam int SUM_BITS = ACC_BITS + $clog2(ROWS);
@@ -67,6 +69,7 @@
   logic [WORD_SUMS-1:0][ACC_BITS-1:0]   stored;
   logic [WORD_SUMS-1:0][TOTAL_BITS-1:0] total;
   logic [WORD_SUMS-1:0][ACC_BITS-1:0]   saturated;
+  logic [WORD_SUMS-1:0]                 clamped;
 
   // clock gates
   sge_clock_gate u_control_gate (
@@ -281,10 +284,14 @@
     assign negative = total[sum][TOTAL_BITS-1];
     assign overflow = (total[sum][TOTAL_BITS-1:ACC_BITS-1] != '0) & (total[sum][TOTAL_BITS-1:ACC_BITS-1] != '1);
     assign saturated[sum] = overflow ? {negative, {(ACC_BITS - 1){~negative}}} : total[sum][ACC_BITS-1:0];
+    assign clamped[sum] = overflow;
   end
 
   assign psum_write_data = saturated;
 
+  // a bank write with at least one of its sums clamped
+  assign write_clamped = psum_enable & psum_write & (|clamped);
+
   // write-back invariants
   logic [LANES-1:0][SUM_BITS-1:0] row_reference;
 
