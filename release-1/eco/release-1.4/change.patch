diff -ruN a/rtl/argentite_core.sv b/rtl/argentite_core.sv
--- a/rtl/argentite_core.sv
+++ b/rtl/argentite_core.sv
@@ -420,6 +420,7 @@
   logic hard_mute;
   logic rf_mute;
   logic env_at_zero;
+  logic env_at_full;
   logic mute_now;
 
   // mute at once during BIST and while the link is held in reset
@@ -463,6 +464,7 @@
     .hard_mute      (hard_mute),
     .bist_active    (bist_active),
     .env_at_zero    (env_at_zero),
+    .env_at_full    (env_at_full),
     .mem_men        (ed_men),
     .mem_wen        (ed_wen),
     .mem_ren        (ed_ren),
@@ -573,11 +575,47 @@
   logic [31:0] rd_dout;
   logic        bist_done_pulse;
 
+  // The demodulator drops the samples that it pops while CTRL.run is low or
+  // in BIST and starts empty after a feedback reset, so its first results
+  // after either come late and mix old and new samples: the 4-stage CIC
+  // filter and the 12-tap image filter hold 15 results' worth. Count 16
+  // results after each; from then on every feedback sample has the latency
+  // of an uninterrupted run.
+  logic [4:0] fb_settle_count;
+  logic       fb_settled;
+
+  always_ff @(posedge clk or negedge rst_fb_n) begin
+    if (!rst_fb_n) begin
+      fb_settle_count <= 5'd0;
+    end else if (!cfg_run || bist_active) begin
+      fb_settle_count <= 5'd0;
+    end else if (fb_valid && !fb_settle_count[4]) begin
+      fb_settle_count <= fb_settle_count + 5'd1;
+    end
+  end
+
+  assign fb_settled = fb_settle_count[4];
+
+  fb_settle_count_holds: assert property (@(posedge clk) disable iff (!rst_fb_n)
+    fb_settle_count[4] |-> fb_settle_count[3:0] == 4'd0);
+
+  // The estimator pairs feedback with reference by counting both streams,
+  // so it runs only while both run and the output goes out at full gain:
+  // not in BIST, under a link soft reset, with CTRL.run low, under a soft
+  // mute or a hard mute (fault trip), nor while the envelope ramps, and
+  // only once the demodulator has settled after a stop or a feedback
+  // reset. Its counts restart when it starts again, as at a write of
+  // CTRL.estimate_en.
+  logic estimate_run;
+
+  assign estimate_run = cfg_estimate_en & cfg_run & ~bist_active & ~cfg_link_reset
+                      & ~env_mute & ~hard_mute & env_at_full & fb_settled;
+
   estimator u_estimator (
     .clk            (clk),
     .rst_n          (rst_core_n),
     .rst_fb_n       (rst_fb_n),
-    .cfg_estimate_en(cfg_estimate_en & ~bist_active),
+    .cfg_estimate_en(estimate_run),
     .cfg_loop_delay (cfg_loop_delay),
     .cfg_mu         (cfg_mu),
     .cfg_min_count  (cfg_min_count),
diff -ruN a/rtl/envelope_delay.sv b/rtl/envelope_delay.sv
--- a/rtl/envelope_delay.sv
+++ b/rtl/envelope_delay.sv
@@ -12,6 +12,7 @@
   input  logic        hard_mute,
   input  logic        bist_active,
   output logic        env_at_zero,
+  output logic        env_at_full,
   output logic        mem_men,
   output logic        mem_wen,
   output logic        mem_ren,
@@ -162,6 +163,11 @@
 
   assign env_at_zero = gain == 16'd0;
 
+  // The gain saturates at unity (32768), so bit 15 alone marks full gain.
+  assign env_at_full = gain[15];
+
+  gain_at_most_unity: assert property (@(posedge clk) disable iff (!rst_n) gain <= 16'd32768);
+
   // Multiply the latest sample by the gain two bits per cycle over the slot.
   // Operands are taken at a slot boundary and the product is ready at the
   // next, so the ramp also acts when no samples arrive.
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -104,7 +104,7 @@
   localparam logic [4:0] ADDR_REVISION     = 5'h15;
 
   // silicon revision: [15:8] base layers, [7:0] metal
-  localparam logic [15:0] REVISION_VALUE = 16'h0201;
+  localparam logic [15:0] REVISION_VALUE = 16'h0202;
 
   logic        req_sync;
   logic        start;
diff -ruN a/tb/argentite_tb.sv b/tb/argentite_tb.sv
--- a/tb/argentite_tb.sv
+++ b/tb/argentite_tb.sv
@@ -65,7 +65,7 @@
   localparam logic [15:0] CAPFB_BASE   = 16'h3400;
 
   localparam logic [31:0] ID_VALUE     = 32'h41524731;
-  localparam logic [31:0] REVISION_1P3 = 32'h00000201;
+  localparam logic [31:0] REVISION_2P0 = 32'h00000300;
   localparam logic [31:0] STEP_200K    = 32'h10624DD3;
   localparam logic [31:0] UNITY_ENTRY  = 32'h80000000;
 
@@ -172,6 +172,8 @@
 
   // run control
   string test;
+  // REVISION of the release under test, 0x0300 unless +revision=HEX gives it
+  logic [31:0] revision_expected = REVISION_2P0;
   real period_ns = 10.0;
   int errors = 0;
   int checks = 0;
@@ -524,25 +526,49 @@
     return !$isunknown(word) && word != 32'h0;
   endfunction
 
-  // power on and wait for the hardware clear of u_bins
+  // reset value of each register, addresses 0x00 to 0x15 (doc/interface.rst)
+  localparam logic [31:0] RESET_VALUES [22] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, STEP_200K, 32'h000008A4,
+    STEP_200K, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h00000010, 32'h0, 32'h00100040, 32'h0, 32'h0, 32'h0, 32'h0,
+    32'h0, REVISION_2P0};
+  string register_names [22] = '{"ID", "CTRL", "SOFT_RESET", "STATUS", "IRQ_ENABLE", "RATE_STEP", "RATE_LOOP",
+    "STEP_NOW", "LINK_STATUS", "SAMPLE_COUNT", "CARRIER_W", "FB_PHASE", "ENV_DELAY", "RAMP_STEP", "LOOP_DELAY",
+    "EST_CFG", "UPDATE", "DROPPED", "CAPTURE", "BIST", "BIST_CYCLES", "REVISION"};
+
+  // Power on and wait for the hardware clear of u_bins, then read every
+  // register. On the chip, rst_n low from power-up holds every flop with a
+  // reset at its reset value. A simulation from random start values sees no
+  // fall of rst_n then, and an always_ff @(posedge clk or negedge rst_n)
+  // resets only at its next clock edge, which spi_sclk and adc_dclk do not
+  // give during reset. So rst_n starts high and falls at 1 ns in test mode,
+  // where it drives every reset net of the chip directly, the SPI frame
+  // reset included, and each of them falls with it.
   task automatic power_on();
-    rst_n = 1'b0;
-    test_mode = 1'b0;
+    rst_n = 1'b1;
+    test_mode = 1'b1;
     scan_en = 1'b0;
     tx_mute = 1'b0;
     pa_fault = 1'b0;
-    #(500ns);
+    #(1ns);
+    rst_n = 1'b0;
+    #(1ns);
+    test_mode = 1'b0;
+    #(498ns);
     @(negedge clk_core);
     rst_n = 1'b1;
     cycles(600);
     watch_unknown = 1'b1;
     check(loaded(sine_segments[127]) && loaded(stream_words[255]) && loaded(32'(stream_table[15])) &&
           loaded(stream_chain[STREAM_SLOTS - 1][31:0]), "vectors in tests/cases/bench read from the project root");
-    expect_read(ID, '1, ID_VALUE, "identifier after reset");
-    expect_read(REVISION, '1, REVISION_1P3, "REVISION after reset (base layers 2, metal 1)");
+    // The first frames after reset read every register, whatever state the
+    // chip powered up in; ID is the very first.
+    foreach (RESET_VALUES[k])
+      expect_read(16'(k), '1, 16'(k) == REVISION ? revision_expected : RESET_VALUES[k],
+                  $sformatf("%s after reset", register_names[k]));
   endtask
 
   string soft_sources [2] = '{"tx_mute", "CTRL.mute"};
+  string mute_names [3] = '{"tx_mute", "CTRL.mute", "a fault trip"};
+  string stop_names [2] = '{"a link reset", "a stop of CTRL.run"};
 
   // loop settings the host would derive from the path latency
   // The loop delay comes out at 10 to 11 feedback samples in calibrate_delay
@@ -587,6 +613,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    void'($value$plusargs("revision=%h", revision_expected));
     run(test);
     verdict();
   end
@@ -662,7 +689,7 @@
     write(ID, 32'h0);
     expect_read(ID, '1, ID_VALUE, "ID ignores writes");
     write(REVISION, 32'hFFFFFFFF);
-    expect_read(REVISION, '1, REVISION_1P3, "REVISION ignores writes");
+    expect_read(REVISION, '1, revision_expected, "REVISION ignores writes");
 
     // The next write after a REVISION read must not take the revision bits
     // into its word, so bits 9 and 0 of this one are clear.
@@ -952,6 +979,10 @@
 
   // mute pin, mute bit and fault pin
   task automatic run_mute_fault();
+    int count;
+    longint amplitude_sum;
+    longint phase_sum;
+    longint baseline_amplitude;
     int level;
     int low;
     int high;
@@ -972,6 +1003,44 @@
     rf_range(200, low, high);
     check(high > 4000 && low < -4000, "carrier on the RF drive");
 
+    // Estimation left on through a soft mute or a fault trip: the pairs taken
+    // while the output is muted or ramping are not the amplifier's, so the
+    // hot bin keeps the amplitude error of an uninterrupted window.
+    note("estimation through a mute");
+    measure_bin(hot_bin, RUN, 100.0, count, amplitude_sum, phase_sum);
+    baseline_amplitude = count > 0 ? divide_round(amplitude_sum, count) : 0;
+    check(count > 200, $sformatf("hot bin took %0d samples on the steady carrier", count));
+    for (int source = 0; source < 3; source++) begin
+      write(CTRL, RUN | ESTIMATE);
+      write(UPDATE, 32'h8);
+      microseconds(20.0);
+      if (source == 0)
+        tx_mute = 1'b1;
+      else if (source == 1)
+        write(CTRL, RUN | ESTIMATE | MUTE);
+      else
+        pa_fault = 1'b1;
+      microseconds(30.0);
+      if (source == 0)
+        tx_mute = 1'b0;
+      else if (source == 1)
+        write(CTRL, RUN | ESTIMATE);
+      else begin
+        pa_fault = 1'b0;
+        cycles(4);
+        write(STATUS, 32'h1 << FAULT);
+      end
+      microseconds(60.0);
+      write(CTRL, RUN);
+      read_bin(hot_bin, count, amplitude_sum, phase_sum);
+      check(count > 80 && divide_round(amplitude_sum, count) - baseline_amplitude <= 16 &&
+            divide_round(amplitude_sum, count) - baseline_amplitude >= -16,
+            $sformatf("estimation through %s: hot bin %0d samples, mean amplitude error %0d against %0d without it",
+                      mute_names[source], count,
+                      count > 0 ? divide_round(amplitude_sum, count) : 0, baseline_amplitude));
+    end
+    microseconds(40.0);
+
     // a ramp of 256 samples at step 0x80, so 300 samples cover it and the sync
     settle_samples = 300;
     foreach (soft_sources[source]) begin
@@ -1094,6 +1163,31 @@
     read_bin(bin, count, amplitude_sum, phase_sum);
   endtask
 
+  // Hot bin over a window in which estimation stays on: the bins are
+  // cleared with UPDATE [3] and CTRL.estimate_en is left set, so the
+  // estimator's counts run on from before the window.
+  task automatic measure_bin_running(input int bin, input logic [31:0] ctrl_bits, input real dwell_us,
+                                     output int count, output longint amplitude_sum, output longint phase_sum);
+    write(UPDATE, 32'h8);
+    microseconds(dwell_us);
+    write(CTRL, ctrl_bits & ~ESTIMATE);
+    read_bin(bin, count, amplitude_sum, phase_sum);
+  endtask
+
+  // Hot bin over a window in which estimation stays on and stays on after
+  // it: the link then moves to half the level, so that the bin holds still
+  // while it is read, and the tone comes back.
+  task automatic measure_bin_live(input int bin, input real dwell_us,
+                                  output int count, output longint amplitude_sum, output longint phase_sum);
+    write(UPDATE, 32'h8);
+    microseconds(dwell_us);
+    start_link_constant(hot_value / 2, 0);
+    microseconds(link_latency_us);
+    read_bin(bin, count, amplitude_sum, phase_sum);
+    start_link_tone(0.0, real'(hot_value), 5.0e3);
+    microseconds(link_latency_us);
+  endtask
+
   // bin with the most samples among a few around a guess
   task automatic locate_hot_bin(input int guess, output int bin);
     logic [31:0] high;
@@ -1552,6 +1646,10 @@
   // link soft reset alone, mid-traffic
   task automatic run_link_reset();
     logic [31:0] data;
+    longint baseline_phase;
+    longint running_phase;
+    int running_count;
+    longint slip_sum;
     logic [13:0] pattern [64];
     longint unsigned pattern_start;
     int level;
@@ -1615,6 +1713,53 @@
           $sformatf("errors after the link reset: amplitude %0d, phase %0d",
                     divide_round(amplitude_sum, count), divide_round(phase_sum, count)));
 
+    // Estimation left on across a link reset and across stops of CTRL.run:
+    // once the chain runs again, the pairs are those of an uninterrupted
+    // run. On the 5 kHz tone a mispairing of k feedback samples moves the
+    // mean phase error by about 105 k. A stop of CTRL.run may move the
+    // feedback's decimation against the reference by part of a sample for
+    // good, so each window is compared with a fresh restart after it, on
+    // the same timing. Two restarts differ by up to about one sample (every
+    // fourth reference is kept, from the first after the restart), so one
+    // window is held to within 200 units, and the mean over six stops of
+    // different lengths to within 120: a slip of two samples fails.
+    note("estimation across a link reset and stops of CTRL.run");
+    calibrate_delay(RUN | LOOP | CORRECT);
+    start_link_tone(0.0, real'(hot_value), 5.0e3);
+    microseconds(link_latency_us);
+    slip_sum = 0;
+    for (int stop = 0; stop < 7; stop++) begin
+      write(CTRL, RUN | LOOP | CORRECT | ESTIMATE);
+      microseconds(10.0);
+      if (stop == 0) begin
+        write(SOFT_RESET, 32'h1);
+        write(SOFT_RESET, 32'h0);
+      end else begin
+        write(CTRL, LOOP | CORRECT | ESTIMATE);
+        microseconds(30.0 + 3.33 * real'(stop));
+        write(CTRL, RUN | LOOP | CORRECT | ESTIMATE);
+      end
+      microseconds(120.0);
+      measure_bin_running(hot_bin, RUN | LOOP | CORRECT | ESTIMATE, 40.0, count, amplitude_sum, phase_sum);
+      running_phase = count > 0 ? divide_round(phase_sum, count) : 1 << 20;
+      running_count = count;
+      measure_bin(hot_bin, RUN | LOOP | CORRECT, 40.0, count, amplitude_sum, phase_sum);
+      baseline_phase = count > 0 ? divide_round(phase_sum, count) : 0;
+      note($sformatf("%s: mean phase error %0d over %0d samples with estimation left on, %0d from a fresh start",
+                     stop_names[stop == 0 ? 0 : 1], running_phase, running_count, baseline_phase));
+      check(count > 80, $sformatf("hot bin took %0d samples on the tone after %s", count, stop_names[stop == 0 ? 0 : 1]));
+      check(running_count > 80 && running_phase - baseline_phase <= 200 && running_phase - baseline_phase >= -200,
+            $sformatf("estimation left on across %s: hot bin %0d samples, mean phase error %0d against %0d from a fresh start",
+                      stop_names[stop == 0 ? 0 : 1], running_count, running_count > 0 ? running_phase : 0, baseline_phase));
+      if (stop > 0)
+        slip_sum += running_phase - baseline_phase;
+    end
+    check(slip_sum <= 6 * 120 && slip_sum >= -6 * 120,
+          $sformatf("estimation left on across a stop of CTRL.run: mean phase error %0d above a fresh start over six stops",
+                    divide_round(slip_sum, 6)));
+    start_link_constant(hot_value, 0);
+    microseconds(link_latency_us);
+
     // first frame after the release: stop reading the FIFO, sweep its start
     note("first frame after the link reset");
     write(CTRL, 32'h0);
@@ -1640,6 +1785,8 @@
     logic [31:0] data;
     int count;
     int count_held;
+    int running_count;
+    longint running_phase;
     longint amplitude_sum;
     longint phase_sum;
     longint phase_before;
@@ -1684,6 +1831,34 @@
     read(BINS_BASE + 16'(2 * hot_bin + 1), data);
     check(int'(data[31:20]) > count_held + 100, "accumulation resumes after the feedback reset");
 
+    // The counts restarted with the feedback domain while estimation stayed
+    // on, and the pairs must be those of an uninterrupted run. The feedback
+    // phase moved with the reset: it is found again by eighth turns with
+    // estimation left on (a write of FB_PHASE restarts nothing), and the
+    // window is compared with a fresh restart on the same offset and timing,
+    // to within 200 units as for one stop of the link reset.
+    note("pairing with estimation left on across the feedback reset");
+    start_link_tone(0.0, real'(hot_value), 5.0e3);
+    microseconds(link_latency_us);
+    running_phase = 1 << 20;
+    running_count = 0;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      measure_bin_live(hot_bin, 40.0, count, amplitude_sum, phase_sum);
+      running_count = count;
+      running_phase = count > 0 ? divide_round(phase_sum, count) : 1 << 20;
+      if (count > 80 && running_phase <= 6000 && running_phase >= -6000)
+        break;
+      fb_phase += 8192;
+      write(FB_PHASE, 32'(fb_phase & 16'hFFFF));
+    end
+    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);
+    note($sformatf("feedback reset: mean phase error %0d over %0d samples with estimation left on, %0d from a fresh start",
+                   running_phase, running_count, count > 0 ? divide_round(phase_sum, count) : 0));
+    check(count > 80 && running_count > 80 && running_phase - divide_round(phase_sum, count) <= 200 &&
+          running_phase - divide_round(phase_sum, count) >= -200,
+          $sformatf("estimation left on across the feedback reset: hot bin %0d samples, mean phase error %0d against %0d from a fresh start",
+                    running_count, running_phase < (1 << 20) ? running_phase : 0, count > 0 ? divide_round(phase_sum, count) : 0));
+
     // The feedback NCO restarts with the feedback domain while the carrier
     // NCO runs on, so the host finds the phase offset again. Each restart
     // of the counts moves the reference decimation against the feedback
