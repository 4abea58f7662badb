diff --git a/rtl/argentite_core.sv b/rtl/argentite_core.sv
index 1636aae..2fa4ff1 100644
--- a/rtl/argentite_core.sv
+++ b/rtl/argentite_core.sv
@@ -120,6 +120,7 @@ module argentite_core #(
   logic [15:0] sts_bist_cycles;
   logic        sts_fault;
   logic        sts_muted;
+  logic        fault_clear;
   logic        irq_pending;
 
   // host memory windows
@@ -234,7 +235,8 @@ module argentite_core #(
     .sts_bist_cycles    (sts_bist_cycles),
     .sts_fault          (sts_fault),
     .sts_muted          (sts_muted),
-    .irq_pending        (irq_pending)
+    .irq_pending        (irq_pending),
+    .fault_clear        (fault_clear)
   );
 
   // baseband link
@@ -432,6 +434,7 @@ module argentite_core #(
     .bist_active    (mute_now),
     .env_at_zero    (env_at_zero),
     .irq_pending    (irq_pending),
+    .fault_clear    (fault_clear),
     .env_mute       (env_mute),
     .hard_mute      (hard_mute),
     .rf_mute        (rf_mute),
diff --git a/rtl/output_control.sv b/rtl/output_control.sv
index 5ab9060..55eba33 100644
--- a/rtl/output_control.sv
+++ b/rtl/output_control.sv
@@ -8,6 +8,7 @@ module output_control (
   input  logic bist_active,
   input  logic env_at_zero,
   input  logic irq_pending,
+  input  logic fault_clear,
   output logic env_mute,
   output logic hard_mute,
   output logic rf_mute,
@@ -18,6 +19,8 @@ module output_control (
 
   logic tx_mute_sync;
   logic pa_fault_sync;
+  logic trip;
+  logic fault_held;
 
   // synchronize the pins
   sync_2ff #(.WIDTH(2)) u_pin_sync (
@@ -27,12 +30,24 @@ module output_control (
     .q     ({pa_fault_sync, tx_mute_sync})
   );
 
+  // Trip on the synchronized fault and hold it until a W1C of STATUS [4].
+  // A clear while the pin is still high leaves the flag set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trip <= 1'b0;
+    end else begin
+      trip <= pa_fault_sync | (trip & ~fault_clear);
+    end
+  end
+
+  assign fault_held = pa_fault_sync | trip;
+
   // Mute the RF drive once the envelope ramp has reached zero, and release
   // it as soon as the soft mute ends, while the envelope ramps back up.
   assign env_mute  = cfg_mute | tx_mute_sync;
-  assign hard_mute = pa_fault_sync | bist_active;
+  assign hard_mute = fault_held | bist_active;
   assign rf_mute   = hard_mute | (env_mute & env_at_zero);
-  assign fault     = pa_fault_sync;
+  assign fault     = fault_held;
   assign muted     = rf_mute;
 
   // register the interrupt
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index eb7bd79..029d4dd 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -74,7 +74,8 @@ module reg_file (
   input  logic [15:0] sts_bist_cycles,
   input  logic        sts_fault,
   input  logic        sts_muted,
-  output logic        irq_pending
+  output logic        irq_pending,
+  output logic        fault_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h41524731;
@@ -103,7 +104,7 @@ module reg_file (
   localparam logic [4:0] ADDR_REVISION     = 5'h15;
 
   // silicon revision: [15:8] base layers, [7:0] metal
-  localparam logic [15:0] REVISION_VALUE = 16'h0200;
+  localparam logic [15:0] REVISION_VALUE = 16'h0201;
 
   logic        req_sync;
   logic        start;
@@ -275,6 +276,7 @@ module reg_file (
   assign write_capture      = reg_write & (held_addr[4:0] == ADDR_CAPTURE);
   assign write_bist         = reg_write & (held_addr[4:0] == ADDR_BIST);
   assign bist_start         = write_bist & data_word[0];
+  assign fault_clear        = write_status & data_word[4];
 
   // control register, correct_en cleared by a BIST start
   always_ff @(posedge clk or negedge rst_n) begin
