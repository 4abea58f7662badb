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
diff --git a/tb/argentite_tb.sv b/tb/argentite_tb.sv
index 821a15e..6a1ebf7 100644
--- a/tb/argentite_tb.sv
+++ b/tb/argentite_tb.sv
@@ -65,7 +65,7 @@ module argentite_tb;
   localparam logic [15:0] CAPFB_BASE   = 16'h3400;
 
   localparam logic [31:0] ID_VALUE     = 32'h41524731;
-  localparam logic [31:0] REVISION_1P2 = 32'h00000200;
+  localparam logic [31:0] REVISION_1P3 = 32'h00000201;
   localparam logic [31:0] STEP_200K    = 32'h10624DD3;
   localparam logic [31:0] UNITY_ENTRY  = 32'h80000000;
 
@@ -539,7 +539,7 @@ module argentite_tb;
     check(loaded(sine_segments[127]) && loaded(stream_words[255]) && loaded(32'(stream_table[15])) &&
           loaded(stream_chain[STREAM_SLOTS - 1][31:0]), "vectors in tests/cases/bench read from the project root");
     expect_read(ID, '1, ID_VALUE, "identifier after reset");
-    expect_read(REVISION, '1, REVISION_1P2, "REVISION after reset (base layers 2, metal 0)");
+    expect_read(REVISION, '1, REVISION_1P3, "REVISION after reset (base layers 2, metal 1)");
   endtask
 
   string soft_sources [2] = '{"tx_mute", "CTRL.mute"};
@@ -662,12 +662,12 @@ module argentite_tb;
     write(ID, 32'h0);
     expect_read(ID, '1, ID_VALUE, "ID ignores writes");
     write(REVISION, 32'hFFFFFFFF);
-    expect_read(REVISION, '1, REVISION_1P2, "REVISION ignores writes");
+    expect_read(REVISION, '1, REVISION_1P3, "REVISION ignores writes");
 
     // The next write after a REVISION read must not take the revision bits
-    // into its word, so bit 9 of this one is clear.
-    write(CARRIER_W, 32'hFFFFFDFF);
-    expect_read(CARRIER_W, '1, 32'hFFFFFDFF, "write right after a REVISION read");
+    // into its word, so bits 9 and 0 of this one are clear.
+    write(CARRIER_W, 32'hFFFFFDFE);
+    expect_read(CARRIER_W, '1, 32'hFFFFFDFE, "write right after a REVISION read");
     write(CARRIER_W, 32'h0);
     write(16'h0016, 32'hFFFFFFFF);
     write(16'h0800, 32'hFFFFFFFF);
@@ -961,6 +961,7 @@ module argentite_tb;
     int previous;
     bit monotonic;
     int settle_samples;
+    logic [31:0] tripped;
 
     power_on();
     write(RAMP_STEP, 32'h80);
@@ -1017,24 +1018,66 @@ module argentite_tb;
       expect_read(STATUS, 32'h1 << MUTED, 32'h0, "STATUS not muted");
     end
 
-    // a fault mutes both outputs at once
+    // trip on a long fault, clear while the pin is high
     note("fault");
+    tripped = (32'h1 << FAULT) | (32'h1 << MUTED);
     write(IRQ_ENABLE, 32'h1 << FAULT);
     pa_fault = 1'b1;
     watch_mute($realtime + 250.0);
-    #(20us);
-    mute_watch = 1'b0;
-    check(rf_unmuted == 0, $sformatf("%0d RF samples during the fault", rf_unmuted));
-    check(env_unmuted == 0, $sformatf("%0d envelope samples during the fault", env_unmuted));
-    expect_read(STATUS, (32'h1 << FAULT) | (32'h1 << MUTED), (32'h1 << FAULT) | (32'h1 << MUTED), "STATUS fault");
+    #(2us);
     check(irq === 1'b1, "irq on fault");
+    write(STATUS, 32'h1 << FAULT);
+    expect_read(STATUS, tripped, tripped, "STATUS fault after a clear with the pin high");
+
+    // keep the trip after the pin falls
     pa_fault = 1'b0;
+    #(2us);
+    expect_read(STATUS, tripped, tripped, "STATUS fault held after the pin falls");
+    check(irq === 1'b1, "irq held by the trip after the pin falls");
+    mute_watch = 1'b0;
+    check(rf_unmuted == 0, $sformatf("%0d RF samples during the fault or the trip", rf_unmuted));
+    check(env_unmuted == 0, $sformatf("%0d envelope samples during the fault or the trip", env_unmuted));
+
+    // clear with the pin low and resume
+    write(STATUS, 32'h1 << FAULT);
+    cycles(4);
+    check(irq === 1'b0, "irq falls with the trip clear");
+    expect_read(STATUS, tripped, 32'h0, "STATUS after the trip clear");
     #(settle_samples * 80.0);
-    check(irq === 1'b0, "irq follows the fault pin");
-    expect_read(STATUS, (32'h1 << FAULT) | (32'h1 << MUTED), 32'h0, "STATUS after the fault");
     rf_range(200, low, high);
-    check(high > 4000 && low < -4000, "carrier back after the fault");
-    check(envelope_steady(16, level, 0), "envelope back after the fault");
+    check(high > 4000 && low < -4000, "carrier back after the trip clear");
+    check(envelope_steady(16, level, 0), "envelope back after the trip clear");
+
+    // trip on a pulse of two core cycles off the clock edge
+    note("fault pulse of two core cycles");
+    @(posedge clk_core);
+    #(0.33 * period_ns);
+    pa_fault = 1'b1;
+    watch_mute($realtime + 250.0);
+    #(2.0 * period_ns);
+    pa_fault = 1'b0;
+    #(2us);
+    expect_read(STATUS, tripped, tripped, "STATUS fault after a two-cycle pulse");
+    check(irq === 1'b1, "irq on the trip after a two-cycle pulse");
+    write(IRQ_ENABLE, 32'h0);
+    cycles(4);
+    check(irq === 1'b0, "irq low with IRQ_ENABLE [4] clear");
+    expect_read(STATUS, tripped, tripped, "STATUS fault still set after the pulse");
+    mute_watch = 1'b0;
+    check(rf_unmuted == 0 && env_unmuted == 0,
+          $sformatf("%0d RF and %0d envelope samples after a two-cycle pulse", rf_unmuted, env_unmuted));
+
+    // clear the trip by rst_n
+    note("rst_n with the trip set");
+    #(1.37ns);
+    rst_n = 1'b0;
+    #(200ns);
+    @(negedge clk_core);
+    rst_n = 1'b1;
+    write(IRQ_ENABLE, 32'h1 << FAULT);
+    cycles(4);
+    check(irq === 1'b0, "irq low after rst_n with IRQ_ENABLE [4] set");
+    expect_read(STATUS, 32'h1 << FAULT, 32'h0, "STATUS fault after rst_n");
   endtask
 
 
