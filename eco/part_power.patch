diff -ruN a/rtl/irf_isolate.v b/rtl/irf_isolate.v
--- a/rtl/irf_isolate.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/irf_isolate.v	2026-12-27 00:26:16.732947378 +0000
@@ -0,0 +1,21 @@
+module irf_isolate #(
+  parameter WIDTH = 1
+) (
+  input  wire             enable,
+  input  wire [WIDTH-1:0] data,
+  output wire [WIDTH-1:0] isolated
+);
+
+  // library cells, so that synthesis cannot fold the gates into the logic behind them
+  genvar position;
+  generate
+    for (position = 0; position < WIDTH; position = position + 1) begin : bits
+      AND2x2_ASAP7_75t_R gate (
+        .A(data[position]),
+        .B(enable),
+        .Y(isolated[position])
+      );
+    end
+  endgenerate
+
+endmodule
diff -ruN a/rtl/irf_part.v b/rtl/irf_part.v
--- a/rtl/irf_part.v	2026-12-27 00:14:06.343955444 +0000
+++ b/rtl/irf_part.v	2026-12-27 01:13:34.596265910 +0000
@@ -166,6 +166,7 @@
   // backing store
   irf_sram_64x64 locals_store (
     .clk(core_clk),
+    .test_enable(scan_en),
     .read_enable(sram_enable),
     .read_address(locals_read_address),
     .read_data(locals_read_data),
@@ -176,6 +177,7 @@
 
   irf_sram_64x64 ins_store (
     .clk(core_clk),
+    .test_enable(scan_en),
     .read_enable(sram_enable),
     .read_address(ins_read_address),
     .read_data(ins_read_data),
diff -ruN a/rtl/irf_part_window.v b/rtl/irf_part_window.v
--- a/rtl/irf_part_window.v	2026-12-27 00:14:06.344074287 +0000
+++ b/rtl/irf_part_window.v	2026-12-27 00:22:37.257567504 +0000
@@ -28,13 +28,25 @@
   output wire [511:0] bank_b
 );
 
+  // The read registers load the broadcast indexes in every cycle, so the indexes are held
+  // at zero unless the read is this thread's, and the read muxes only switch on its reads.
+  wire [4:0] read_live_a;
+  wire [4:0] read_live_b;
+  wire [4:0] read_live_c;
+
+  irf_isolate #(.WIDTH(15)) read_isolation (
+    .enable(read_valid),
+    .data({read_index_c, read_index_b, read_index_a}),
+    .isolated({read_live_c, read_live_b, read_live_a})
+  );
+
   // physical numbering: 1..7 globals, 8..15 bank a, 16..23 locals, 24..31 bank b
   // outs and ins swap banks when bank_sel is set, which flips bit 4 of indexes 8..15 and 24..31
   wire [4:0] wb0_register = {wb0_index[4] ^ (bank_sel & wb0_index[3]), wb0_index[3:0]};
   wire [4:0] wb1_register = {wb1_index[4] ^ (bank_sel & wb1_index[3]), wb1_index[3:0]};
-  wire [4:0] read_register_a = {read_index_a[4] ^ (bank_sel & read_index_a[3]), read_index_a[3:0]};
-  wire [4:0] read_register_b = {read_index_b[4] ^ (bank_sel & read_index_b[3]), read_index_b[3:0]};
-  wire [4:0] read_register_c = {read_index_c[4] ^ (bank_sel & read_index_c[3]), read_index_c[3:0]};
+  wire [4:0] read_register_a = {read_live_a[4] ^ (bank_sel & read_live_a[3]), read_live_a[3:0]};
+  wire [4:0] read_register_b = {read_live_b[4] ^ (bank_sel & read_live_b[3]), read_live_b[3:0]};
+  wire [4:0] read_register_c = {read_live_c[4] ^ (bank_sel & read_live_c[3]), read_live_c[3:0]};
 
   // register array
   wire [2047:0] contents;
diff -ruN a/rtl/irf_sram_64x64.v b/rtl/irf_sram_64x64.v
--- a/rtl/irf_sram_64x64.v	2026-12-27 00:14:06.344121806 +0000
+++ b/rtl/irf_sram_64x64.v	2026-12-27 00:14:27.303591755 +0000
@@ -1,5 +1,6 @@
 module irf_sram_64x64 (
   input  wire        clk,
+  input  wire        test_enable,
   input  wire        read_enable,
   input  wire [5:0]  read_address,
   output wire [63:0] read_data,
@@ -8,13 +9,24 @@
   input  wire [63:0] write_data
 );
 
+  // The macro's clock pins draw their energy on every edge, whatever the enables, so
+  // both clocks stop between accesses.
+  wire gated_clk;
+
+  irf_clock_gate gate (
+    .clk(clk),
+    .enable(read_enable | write_enable),
+    .test_enable(test_enable),
+    .gated_clk(gated_clk)
+  );
+
   // every write is a whole register
   fakeregfile_64x64 macro (
-    .rclk(clk),
+    .rclk(gated_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data),
-    .wclk(clk),
+    .wclk(gated_clk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
