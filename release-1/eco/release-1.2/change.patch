diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 51a0e22..eb7bd79 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -100,6 +100,10 @@ module reg_file (
   localparam logic [4:0] ADDR_CAPTURE      = 5'h12;
   localparam logic [4:0] ADDR_BIST         = 5'h13;
   localparam logic [4:0] ADDR_BIST_CYCLES  = 5'h14;
+  localparam logic [4:0] ADDR_REVISION     = 5'h15;
+
+  // silicon revision: [15:8] base layers, [7:0] metal
+  localparam logic [15:0] REVISION_VALUE = 16'h0200;
 
   logic        req_sync;
   logic        start;
@@ -107,6 +111,9 @@ module reg_file (
   logic        held_write;
   logic [15:0] held_addr;
   logic [31:0] data_word;
+  logic [31:0] data_base;
+  logic [15:0] data_low;
+  logic [15:0] revision;
   logic        window_busy;
 
   logic        in_registers;
@@ -211,15 +218,40 @@ module reg_file (
 
   // The word carries the write data to the table port and then the read
   // data back to the SPI slave, which reads it only after a read.
+  always_comb begin
+    data_base = data_word;
+    if (start) begin
+      data_base = req_wdata;
+    end else if (finish_now && !held_write) begin
+      data_base = register_rdata;
+    end else if (window_complete && !held_write) begin
+      data_base = window_rdata;
+    end
+  end
+
+  // REVISION reads through gates of its own at the word's input, where
+  // the read multiplexer gives 0 for its address: each bit from its own
+  // pair of tie cells, so that a metal change can set it.
+  revision_ties #(
+    .VALUE (REVISION_VALUE)
+  ) u_revision_ties (
+    .value (revision)
+  );
+
+  revision_read u_revision_read (
+    .decode     (decode),
+    .held_write (held_write),
+    .held_addr  (held_addr),
+    .revision   (revision),
+    .data_base  (data_base[15:0]),
+    .data_next  (data_low)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       data_word <= '0;
-    end else if (start) begin
-      data_word <= req_wdata;
-    end else if (finish_now && !held_write) begin
-      data_word <= register_rdata;
-    end else if (window_complete && !held_write) begin
-      data_word <= window_rdata;
+    end else begin
+      data_word <= {data_base[31:16], data_low};
     end
   end
 
@@ -427,9 +459,62 @@ module reg_file (
         ADDR_BIST:         register_rdata = {9'd0, sts_bist_fail, 6'd0, sts_bist_done,
                                              sts_bist_busy, 8'd0};
         ADDR_BIST_CYCLES:  register_rdata = {16'd0, sts_bist_cycles};
+        // ADDR_REVISION reads 0 here; u_revision_read adds its word
         default:           register_rdata = '0;
       endcase
     end
   end
 
 endmodule
+
+
+// The revision word's bits, each from its own pair of tie cells side by
+// side. Only the pair's cell that VALUE names drives the bit; the other
+// stays in place, so that a metal change can move the bit to it.
+(* keep_hierarchy *)
+module revision_ties #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] value
+);
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* dont_touch *)
+    sg13g2_tiehi u_hi (
+      .L_HI (high)
+    );
+
+    (* dont_touch *)
+    sg13g2_tielo u_lo (
+      .L_LO (low)
+    );
+
+    assign value[bit_index] = VALUE[bit_index] ? high : low;
+  end
+
+endmodule
+
+
+// Read of the REVISION register (address 0x15): the word's next value with
+// the revision bits added when a read of that address finishes. The read
+// multiplexer gives 0 there, so an OR is enough. A read finishes in the
+// cycle after the request is taken (decode), when it hits no memory window.
+(* keep_hierarchy *)
+module revision_read (
+  input  logic        decode,
+  input  logic        held_write,
+  input  logic [15:0] held_addr,
+  input  logic [15:0] revision,
+  input  logic [15:0] data_base,
+  output logic [15:0] data_next
+);
+
+  logic load;
+
+  assign load      = decode & ~held_write & (held_addr == 16'h0015);
+  assign data_next = data_base | (revision & {16{load}});
+
+endmodule
diff --git a/tb/argentite_tb.sv b/tb/argentite_tb.sv
index 7353826..821a15e 100644
--- a/tb/argentite_tb.sv
+++ b/tb/argentite_tb.sv
@@ -56,6 +56,7 @@ module argentite_tb;
   localparam logic [15:0] CAPTURE      = 16'h0012;
   localparam logic [15:0] BIST         = 16'h0013;
   localparam logic [15:0] BIST_CYCLES  = 16'h0014;
+  localparam logic [15:0] REVISION     = 16'h0015;
 
   localparam logic [15:0] SHADOW_BASE  = 16'h1000;
   localparam logic [15:0] ACTIVE_BASE  = 16'h1200;
@@ -64,6 +65,7 @@ module argentite_tb;
   localparam logic [15:0] CAPFB_BASE   = 16'h3400;
 
   localparam logic [31:0] ID_VALUE     = 32'h41524731;
+  localparam logic [31:0] REVISION_1P2 = 32'h00000200;
   localparam logic [31:0] STEP_200K    = 32'h10624DD3;
   localparam logic [31:0] UNITY_ENTRY  = 32'h80000000;
 
@@ -537,6 +539,7 @@ module argentite_tb;
     check(loaded(sine_segments[127]) && loaded(stream_words[255]) && loaded(32'(stream_table[15])) &&
           loaded(stream_chain[STREAM_SLOTS - 1][31:0]), "vectors in tests/cases/bench read from the project root");
     expect_read(ID, '1, ID_VALUE, "identifier after reset");
+    expect_read(REVISION, '1, REVISION_1P2, "REVISION after reset (base layers 2, metal 0)");
   endtask
 
   string soft_sources [2] = '{"tx_mute", "CTRL.mute"};
@@ -574,6 +577,10 @@ module argentite_tb;
   int cut_points [5] = '{1, 8, 24, 40, 54};
   logic [7:0] other_commands [4] = '{8'h00, 8'h01, 8'h04, 8'hFF};
 
+  // the first unused register, and unused addresses one bit away from REVISION
+  logic [15:0] unused_addresses [12] = '{16'h0016, 16'h0017, 16'h001D, 16'h0035, 16'h0055, 16'h0095,
+                                         16'h0115, 16'h0215, 16'h0415, 16'h0815, 16'h4015, 16'h8015};
+
   // watchdog and verdict
   real limit_ms = 20.0;
 
@@ -631,7 +638,8 @@ module argentite_tb;
     expect_read(CAPTURE, '1, 32'h0, "CAPTURE reset");
     expect_read(BIST, '1, 32'h0, "BIST reset");
     expect_read(BIST_CYCLES, '1, 32'h0, "BIST_CYCLES reset");
-    expect_read(16'h0015, '1, 32'h0, "unused register 0x15");
+    foreach (unused_addresses[k])
+      expect_read(unused_addresses[k], '1, 32'h0, "unused address");
     expect_read(16'h0800, '1, 32'h0, "unmapped address 0x0800");
     expect_read(16'hF000, '1, 32'h0, "unmapped address 0xF000");
 
@@ -653,7 +661,15 @@ module argentite_tb;
     end
     write(ID, 32'h0);
     expect_read(ID, '1, ID_VALUE, "ID ignores writes");
-    write(16'h0015, 32'hFFFFFFFF);
+    write(REVISION, 32'hFFFFFFFF);
+    expect_read(REVISION, '1, REVISION_1P2, "REVISION ignores writes");
+
+    // The next write after a REVISION read must not take the revision bits
+    // into its word, so bit 9 of this one is clear.
+    write(CARRIER_W, 32'hFFFFFDFF);
+    expect_read(CARRIER_W, '1, 32'hFFFFFDFF, "write right after a REVISION read");
+    write(CARRIER_W, 32'h0);
+    write(16'h0016, 32'hFFFFFFFF);
     write(16'h0800, 32'hFFFFFFFF);
     expect_read(STATUS, 32'h200, 32'h0, "writes to unmapped addresses are not refusals");
 
@@ -822,6 +838,8 @@ module argentite_tb;
     expect_read(SHADOW_BASE + 16'(bin), '1, 32'h0, "table window reads 0 during BIST");
     expect_read(BINS_BASE + 16'(2 * bin + 1), '1, 32'h0, "bin window reads 0 during BIST");
     expect_read(CAPREF_BASE, '1, 32'h0, "capture window reads 0 during BIST");
+    expect_read(SHADOW_BASE + REVISION, '1, 32'h0, "table word 0x15 reads 0 during BIST");
+    expect_read(BINS_BASE + REVISION, '1, 32'h0, "bin word 0x15 reads 0 during BIST");
     write(SHADOW_BASE + 16'(bin), 32'h12345678);
     expect_read(STATUS, 32'h1 << REFUSED, 32'h1 << REFUSED, "table write refused during BIST");
     write(STATUS, 32'h1 << REFUSED);
diff --git a/tests/cases/reg_file/gen_map.py b/tests/cases/reg_file/gen_map.py
index 2993723..6e9da6b 100644
--- a/tests/cases/reg_file/gen_map.py
+++ b/tests/cases/reg_file/gen_map.py
@@ -32,15 +32,28 @@ COMMAND_INDEX = ["update", "fill", "swap", "bin_clear", "cap_arm",
 PORT_INDEX = ["tbl", "bin", "cap"]
 CONFIG_GROUPS = 11
 
+# REVISION, read-only, added in release 1.2 at a formerly unused address
+REVISION = 0x15
+REVISION_VALUE = 0x00000200
+
 RW_REGISTERS = sorted(r.WRITE_MASK)
-ALL_REGISTERS = list(range(r.LAST_REGISTER + 1))
+ALL_REGISTERS = list(range(REVISION + 1))
 LIVE_REGISTERS = [r.STATUS, r.STEP_NOW, r.LINK_STATUS, r.UPDATE, r.DROPPED,
                   r.CAPTURE, r.BIST, r.BIST_CYCLES]
 
 
+class RegisterMap(r.RegisterMap):
+    """The model's map with REVISION, a constant that ignores writes."""
+
+    def read(self, addr):
+        if addr & 0xFFFF == REVISION:
+            return REVISION_VALUE
+        return super().read(addr)
+
+
 class Vectors:
     def __init__(self, seed):
-        self.model = r.RegisterMap()
+        self.model = RegisterMap()
         self.rand = random.Random(seed)
         self.lines = []
         self.sections = []
@@ -116,11 +129,24 @@ def build(v):
     # reset values
     v.section("reset values")
     v.read_all()
-    for addr in (0x0015, 0x001F, 0x0020, 0x0FFF):
+    for addr in (0x0016, 0x001F, 0x0020, 0x0FFF):
         v.read(addr)
     v.config()
     v.irq()
 
+    # identification, with writes to REVISION in between
+    v.section("identification")
+    v.read(r.ID)
+    v.read(REVISION)
+    for data in (0xFFFFFFFF, 0x00000000, 0x0000FDFF, 0x00000200):
+        v.write(REVISION, data)
+        v.read(REVISION)
+        v.read(r.ID)
+    v.read(r.STATUS)
+    v.config()
+    v.commands()
+    v.forwards()
+
     # live inputs
     v.section("live inputs")
     v.live("step_now", 0x10624DD3)
diff --git a/tests/cases/reg_file/map.hex b/tests/cases/reg_file/map.hex
index 73f2b34..6651a50 100644
--- a/tests/cases/reg_file/map.hex
+++ b/tests/cases/reg_file/map.hex
@@ -22,7 +22,8 @@
 000000020000001200000000
 000000020000001300000000
 000000020000001400000000
-000000020000001500000000
+000000020000001500000200
+000000020000001600000000
 000000020000001f00000000
 000000020000002000000000
 0000000200000fff00000000
@@ -38,7 +39,43 @@
 000000050000000900100040
 000000050000000a00000000
 000000070000000000000000
-000000090000000200000000 // live inputs
+000000090000000200000000 // identification
+000000020000000041524731
+000000020000001500000200
+0000000100000015ffffffff
+000000020000001500000200
+000000020000000041524731
+000000010000001500000000
+000000020000001500000200
+000000020000000041524731
+00000001000000150000fdff
+000000020000001500000200
+000000020000000041524731
+000000010000001500000200
+000000020000001500000200
+000000020000000041524731
+000000020000000300000000
+000000050000000000000000
+000000050000000100000000
+000000050000000210624dd3
+0000000500000003000008a4
+000000050000000400000000
+000000050000000500000000
+000000050000000600000000
+000000050000000700000010
+000000050000000800000000
+000000050000000900100040
+000000050000000a00000000
+000000060000000000000000
+000000060000000100000000
+000000060000000200000000
+000000060000000300000000
+000000060000000400000000
+000000060000000500000000
+000000080000000000000000
+000000080000000100000000
+000000080000000200000000
+000000090000000300000000 // live inputs
 000000030000000810624dd3
 0000000300000008e7d80068
 000000020000000300000000
@@ -256,7 +293,7 @@
 00000002000000140000ac8b
 000000030000000700000000
 000000020000000300000000
-000000090000000300000000 // read-write registers
+000000090000000400000000 // read-write registers
 0000000100000001ffffffff
 00000002000000010000001f
 000000010000000100000000
@@ -566,6 +603,7 @@
 000000020000001200000013
 000000020000001300130000
 00000002000000140000ac8b
+000000020000001500000200
 00000005000000000000000f
 000000050000000100000001
 0000000500000002ae6ac4a9
@@ -583,7 +621,7 @@
 000000060000000300000000
 000000060000000400000004
 000000060000000500000000
-000000090000000400000000 // read-only registers and unused addresses
+000000090000000500000000 // read-only registers and unused addresses
 0000000100000000ffffffff
 00000001000000007dfb27e8
 0000000100000007ffffffff
@@ -643,6 +681,7 @@
 000000020000001200000013
 000000020000001300130000
 00000002000000140000ac8b
+000000020000001500000200
 00000005000000000000000f
 000000050000000100000001
 0000000500000002ae6ac4a9
@@ -663,7 +702,7 @@
 000000080000000000000000
 000000080000000100000000
 000000080000000200000000
-000000090000000500000000 // addresses one bit away
+000000090000000600000000 // addresses one bit away
 000000020000002100000000
 00000001000000219fbba638
 000000020000002100000000
@@ -826,12 +865,13 @@
 000000020000001200000013
 000000020000001300130000
 00000002000000140000ac8b
+000000020000001500000200
 000000010000000300000200
 000000020000000300000000
 00000008000000000000000e
 000000080000000100000006
 000000080000000200000006
-000000090000000600000000 // sticky status and interrupt
+000000090000000700000000 // sticky status and interrupt
 000000010000000400000000
 000000040000000000000001
 000000020000000300000001
@@ -992,7 +1032,7 @@
 000000080000000000000000
 000000080000000100000000
 000000080000000200000000
-000000090000000700000000 // sample counter
+000000090000000800000000 // sample counter
 000000020000000900000000
 000000040000000300000007
 000000020000000900000007
@@ -1004,7 +1044,7 @@
 000000020000000900000001
 000000010000000900000000
 000000020000000900000000
-000000090000000800000000 // commands
+000000090000000900000000 // commands
 000000010000001000000001
 000000060000000000000001
 000000060000000100000000
@@ -1234,7 +1274,7 @@
 0000000500000008000000be
 00000005000000090e3a00b2
 000000050000000a00000033
-000000090000000900000000 // memory windows
+000000090000000a00000000 // memory windows
 0000000200001000c79f25ee
 0000000100001000584355b8
 0000000200001000584355b8
@@ -1305,7 +1345,7 @@
 000000080000000000000002
 000000080000000100000002
 000000080000000200000002
-000000090000000a00000000 // memory windows during BIST
+000000090000000b00000000 // memory windows during BIST
 000000030000000d00000001
 000000020000100000000000
 00000002000011ff00000000
@@ -1348,7 +1388,7 @@
 000000080000000000000003
 000000080000000100000000
 000000080000000200000000
-000000090000000b00000000 // random accesses
+000000090000000c00000000 // random accesses
 000000010000000fac19c0e8
 00000005000000000000001f
 000000050000000100000001
@@ -2131,7 +2171,7 @@
 000000060000000400000000
 000000060000000500000000
 00000001000000095eb7b267
-000000020000001500000000
+000000020000001500000200
 00000002000000060000084f
 000000020000000a0f0d0c0d
 0000000100000001db3df318
@@ -2334,6 +2374,7 @@
 000000020000001200010021
 000000020000001300130200
 00000002000000140000b0ca
+000000020000001500000200
 000000050000000000000012
 000000050000000100000001
 00000005000000024f7ad7ac
diff --git a/tests/units/README.rst b/tests/units/README.rst
index 55f5b92..c3c1d41 100644
--- a/tests/units/README.rst
+++ b/tests/units/README.rst
@@ -43,14 +43,16 @@ The SPI slave and register file benches drive SPI frames at 10 MHz against a
 100 MHz core clock of unrelated phase. The register file bench runs through
 the SPI slave, answers the memory windows with random latency, and replays
 ``tests/cases/reg_file/map.hex``, which ``gen_map.py`` beside it makes from
-``model/registers.py``. Run the generator again after a change to the model.
+``model/registers.py``, with the REVISION register added in the generator.
+Run the generator again after a change to either. The register file bench
+takes the PDK's cell models for the tie cells that set REVISION.
 Each of these three benches takes ``+corrupt``, which feeds one input wrong
 on purpose, and must then end in ``FAIL``.
 
 .. code-block:: sh
 
    verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-ZERODLY -Itests/units --top-module spi_slave_tb -Mdir build/control/spi_slave_tb tests/units/spi_slave_tb.sv rtl/spi_slave.sv rtl/sync_2ff.sv && build/control/spi_slave_tb/Vspi_slave_tb
-   verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-ZERODLY -Itests/units --top-module reg_file_tb -Mdir build/control/reg_file_tb tests/units/reg_file_tb.sv tests/units/window_responder.sv rtl/reg_file.sv rtl/spi_slave.sv rtl/sync_2ff.sv && build/control/reg_file_tb/Vreg_file_tb
+   verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-ZERODLY -Wno-SPECIFYIGN tests/units/kit.vlt -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v -Itests/units --top-module reg_file_tb -Mdir build/control/reg_file_tb tests/units/reg_file_tb.sv tests/units/window_responder.sv rtl/reg_file.sv rtl/spi_slave.sv rtl/sync_2ff.sv && build/control/reg_file_tb/Vreg_file_tb
    verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-ZERODLY --top-module output_control_tb -Mdir build/control/output_control_tb tests/units/output_control_tb.sv rtl/output_control.sv rtl/sync_2ff.sv && build/control/output_control_tb/Voutput_control_tb
    verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --top-module envelope_delay_tb -Mdir build/phase/envelope_delay_tb tests/units/envelope_delay_tb.sv tests/units/sram_port_model.sv rtl/envelope_delay.sv && build/phase/envelope_delay_tb/Venvelope_delay_tb
 
diff --git a/tests/units/reg_file_tb.sv b/tests/units/reg_file_tb.sv
index 7ca2c39..492a776 100644
--- a/tests/units/reg_file_tb.sv
+++ b/tests/units/reg_file_tb.sv
@@ -488,6 +488,24 @@ module reg_file_tb;
 
     run_vectors();
 
+    // ID and REVISION, with a write to REVISION between the reads
+    $display("reg_file_tb: ID and REVISION");
+    spi_write(16'h0003, 32'h0000_0200);
+    spi_read(16'h0000, data);
+    check(data == 32'h41524731, $sformatf("ID read %h, expected 41524731", data));
+    spi_read(16'h0015, data);
+    check(data == 32'h0000_0200, $sformatf("REVISION read %h, expected 00000200", data));
+    spi_write(16'h0015, 32'hFFFF_FDFF);
+    spi_read(16'h0015, data);
+    check(data == 32'h0000_0200, $sformatf("REVISION read %h after a write, expected 00000200", data));
+    spi_write(16'h000A, 32'hFFFF_FDFF);
+    spi_read(16'h000A, data);
+    check(data == 32'hFFFF_FDFF, $sformatf("CARRIER_W written right after a REVISION read reads %h", data));
+    spi_read(16'h0000, data);
+    check(data == 32'h41524731, $sformatf("ID read %h after a write to REVISION", data));
+    spi_read(16'h0003, data);
+    check(data[9] == 1'b0, "write to REVISION counted as a refused window write");
+
     // a set and a clearing write in the same cycle leave the bit set
     $display("reg_file_tb: set and clear in one cycle");
     spi_write(16'h0003, 32'hFFFF_FFFF);
@@ -574,6 +592,8 @@ module reg_file_tb;
     #1ns;
     spi_read(16'h0000, data);
     check(data == 32'h41524731, $sformatf("ID right after reset read %h", data));
+    spi_read(16'h0015, data);
+    check(data == 32'h0000_0200, $sformatf("REVISION after reset read %h", data));
     spi_read(16'h000A, data);
     check(data == 32'd0, $sformatf("CARRIER_W after reset read %h", data));
     spi_read(16'h0005, data);
