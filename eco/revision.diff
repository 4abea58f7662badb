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
