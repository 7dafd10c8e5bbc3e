diff -ruN a/rtl/evsched.sv b/rtl/evsched.sv
--- a/rtl/evsched.sv
+++ b/rtl/evsched.sv
@@ -41,6 +41,7 @@
   // resets and always-on branch
   logic                                clk_aon;
   logic                                core_rst_n;
+  logic                                core_caught_n;
   logic                                rst;
   logic                                reg_rst_n_sync;
   logic                                reg_rst;
@@ -170,11 +171,12 @@
   logic [31:0]                         mark_busy_cycles;
 
   // reset synchronizers
-  reset_sync u_rst_sync (
+  reset_catch_sync u_rst_sync (
     .clk       (clk_aon),
     .rst_n_in  (rst_n),
     .test_mode (test_mode),
-    .rst_n_out (core_rst_n)
+    .rst_n_out (core_rst_n),
+    .caught_n  (core_caught_n)
   );
 
   reset_sync u_reg_rst_sync (
@@ -184,11 +186,14 @@
     .rst_n_out (reg_rst_n_sync)
   );
 
-  reset_sync u_reg_rst_core_sync (
+  // only the caught core reset opens the always-on gate, because power-up asserts both resets,
+  // the enable register holds 1 from the first core reset on, and a scan load needs a core reset anyway
+  reset_catch_sync u_reg_rst_core_sync (
     .clk       (clk_aon),
     .rst_n_in  (reg_rst_n),
     .test_mode (test_mode),
-    .rst_n_out (reg_rst_core_n)
+    .rst_n_out (reg_rst_core_n),
+    .caught_n  ()
   );
 
   assign rst = ~core_rst_n;
@@ -211,9 +216,11 @@
   end
 
   // root-level clock gates
+  // the caught core reset opens the always-on gate without waiting for a clock edge, because the
+  // enable register can power up at 0 and the synchronizers then never see an edge
   clock_gate u_cg_aon (
     .clk       (clk),
-    .enable    (aon_enable | rst),
+    .enable    (aon_enable | rst | ~core_caught_n),
     .test_mode (test_mode),
     .gclk      (clk_aon)
   );
diff -ruN a/rtl/reset_catch_sync.sv b/rtl/reset_catch_sync.sv
--- /dev/null
+++ b/rtl/reset_catch_sync.sv
@@ -0,0 +1,31 @@
+module reset_catch_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic test_mode,
+  output logic rst_n_out,
+  output logic caught_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic stage3;
+
+  // the first stage keeps its clear to catch a reset while the clock is stopped, and the
+  // plain stages behind it make the output assert and release on a clock edge
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage2 <= stage1;
+    stage3 <= stage2;
+  end
+
+  assign rst_n_out = test_mode ? rst_n_in : stage3;
+  assign caught_n = stage1;
+
+endmodule
