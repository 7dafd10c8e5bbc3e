--- a/tb/evsched_tb.sv
+++ b/tb/evsched_tb.sv
@@ -31,8 +31,8 @@
   // rst_n falling, the core reset synchronizer releases RESET_RELEASE_EDGES core edges after rst_n rises
   // (at once with test_mode), and a CONTROL.ENABLE write held up by a core reset raises the links
   // ENABLE_LINK_EDGES edges after that
-  localparam int LINK_FALL_CYCLES = 1;
-  localparam int RESET_RELEASE_EDGES = 2;
+  localparam int LINK_FALL_CYCLES = 3;
+  localparam int RESET_RELEASE_EDGES = 3;
   localparam int ENABLE_LINK_EDGES = 4;
 
   // handshake timing: reg_ack rises at the third reg_clk edge after the core side acts and at the fifth of an
@@ -1076,7 +1076,7 @@
 
   // state of the core side in the current cycle, which a reset asserted now lands in
   function automatic int core_phase(bit list_read);
-    int edge_number = closing_edge();
+    int edge_number = closing_edge() + (test_mode ? 0 : LINK_FALL_CYCLES - 1);
     if (edge_number <= CROSSING_EDGES + 1) return CORE_IDLE;
     if (edge_number == CROSSING_EDGES + 2) return CORE_SAMPLE;
     if (list_read && edge_number <= CROSSING_EDGES + 2 + LIST_READ_EDGES) return CORE_LIST_READ;
@@ -2752,6 +2752,139 @@
     check_counters("step edges");
   endtask
 
+  // C stepping: reset synchronizers that assert on a clock edge
+
+  // the links fall on the third core edge after rst_n falls, or on the first with test_mode, which
+  // bypasses the synchronizer
+  int link_falls = 0;
+
+  always @(negedge rst_n) begin
+    int edges;
+    int iss_edge;
+    int xchg_edge;
+    int expected;
+    edges = 0;
+    iss_edge = 0;
+    xchg_edge = 0;
+    expected = test_mode ? 1 : LINK_FALL_CYCLES;
+    if (x_checks && iss_link_up === 1'b1 && xchg_link_up === 1'b1) begin
+      while ((iss_edge == 0 || xchg_edge == 0) && edges < 8) begin
+        @(posedge clk);
+        edges++;
+        @(negedge clk);
+        if (iss_edge == 0 && iss_link_up !== 1'b1) iss_edge = edges;
+        if (xchg_edge == 0 && xchg_link_up !== 1'b1) xchg_edge = edges;
+      end
+      if (iss_edge != expected || xchg_edge != expected)
+        fail($sformatf("iss_link_up fell on core edge %0d and xchg_link_up on edge %0d after rst_n, expected %0d",
+                       iss_edge, xchg_edge, expected));
+      link_falls++;
+    end
+  end
+
+  // a LEVEL write met by reg_rst_n falling just after core edge d, counted from the front end passing the
+  // request on. The core side acts on edge 4 and the reset reaches it on the third edge after its fall
+  // (the first with test_mode), so the write takes effect from d = 2 on (d = 4 with test_mode).
+  task automatic reg_reset_latency();
+    int first_applied = test_mode ? 4 : 2;
+    int first_seen = 0;
+    for (int d = 1; d <= 6; d++) begin
+      logic [15:0] addr = LEVEL_BASE + 16'(40 + d);
+      logic [31:0] old_value = 32'(rnd(16384));
+      logic [31:0] wdata = old_value ^ 32'h2AAA;
+      logic [31:0] after;
+
+      reg_wr(addr, old_value);
+      @(negedge reg_clk);
+      while (reg_ack !== 1'b0) @(negedge reg_clk);
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = addr;
+      reg_wdata = wdata;
+      reg_reading = 1'b0;
+      repeat (2) @(posedge reg_clk);
+      repeat (d) @(posedge clk);
+      #0.2;
+      reg_rst_n = 1'b0;
+      reg_req = 1'b0;
+      repeat (5) @(negedge reg_clk);
+      #2.9 reg_rst_n = 1'b1;
+      repeat (2) @(negedge reg_clk);
+      reg_rd(addr, after);
+      if (after === wdata && first_seen == 0) first_seen = d;
+      if (after !== ((d >= first_applied) ? wdata : old_value))
+        fail($sformatf("LEVEL write met by reg_rst_n after core edge %0d: %h, expected %s", d, after,
+                       (d >= first_applied) ? "the write" : "the old value"));
+    end
+    $display("LEVEL write met by reg_rst_n: taken from core edge %0d on", first_seen);
+  endtask
+
+  // rst_n pulsed while the core clock is held. The first synchronizer stage keeps the reset, which acts
+  // once the clock runs; the links are up before and fall on the third core edge.
+  task automatic core_reset_clock_held();
+    int falls = link_falls;
+
+    xchg_steps.push_back(random_exchange(30));
+    run_steps(1, 20000);
+    settle();
+    @(negedge clk);
+    clk_hold = 1'b1;
+    #5.0;
+    core_reset_assert();
+    links_allowed = 1'b1;
+    #20.0 rst_n = 1'b1;
+    #20.0 clk_hold = 1'b0;
+    cycles(LINK_FALL_CYCLES + 1);
+    links_allowed = 1'b0;
+    junk_cycles = 3;
+    sb_active = 1'b1;
+    if (link_falls != falls + 1) fail("links not measured falling after a core reset given with the clock held");
+
+    status_expect(32'h1, "status after a core reset given with the clock held");
+    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT after a core reset given with the clock held");
+    reg_expect(CONTROL_ADDR, 32'd0, '1, "CONTROL after a core reset given with the clock held");
+    reg_expect(LEVEL_BASE + 16'd1, 32'd0, '1, "level table after a core reset given with the clock held");
+    reg_expect(STEP_COUNT_ADDR, 32'd0, '1, "STEP_COUNT after a core reset given with the clock held");
+
+    write_table(scen_first);
+    enable_links();
+    repeat (2) xchg_steps.push_back(random_exchange(30));
+    run_steps(2, 20000);
+    settle();
+    check_counters("after a core reset given with the clock held");
+  endtask
+
+  // reg_rst_n pulsed while the core clock is held: the core side of the register port is reset once the
+  // clock runs, which discards the staged parts and clears the sticky errors, and the next access completes
+  task automatic reg_reset_clock_held();
+    int cone = scen_cones[0];
+    logic [127:0] kept = model.list_word[cone];
+    logic [31:0] data;
+
+    for (int k = 0; k < 3; k++) reg_wr(16'(4*cone + k), rnd_word());
+    reg_wr(LEVEL_COUNT_ADDR, 32'd0);
+    reg_expect(STATUS_ADDR, 32'h1 << VALUE_REFUSED, 32'h1 << VALUE_REFUSED, "VALUE_REFUSED before a register port reset");
+    @(negedge clk);
+    clk_hold = 1'b1;
+    repeat (2) @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    repeat (5) @(negedge reg_clk);
+    #2.9 reg_rst_n = 1'b1;
+    repeat (3) @(negedge reg_clk);
+    clk_hold = 1'b0;
+
+    reg_rd(STATUS_ADDR, data);
+    if ((data & STICKY_MASK) !== 32'h0) fail($sformatf("status %h after a register port reset given with the clock held, expected no sticky bit", data));
+    reg_wr(16'(4*cone + 3), rnd_word());
+    reg_expect(STATUS_ADDR, 32'h1 << STAGING_ERROR, 32'h1 << STAGING_ERROR, "part 3 after a register port reset given with the clock held");
+    expect_list(cone, kept, "list word after a register port reset given with the clock held");
+    reg_wr(STATUS_ADDR, STICKY_MASK);
+  endtask
+
+  // a closed always-on gate cannot be set up from the ports. It occurs here only where the simulator starts
+  // the enable register at 0 and the synchronizer stages at 1, as random start values can, and the
+  // four-state reset check of the netlist starts from exactly that state.
+
   initial begin
     int seed;
     seed = 1;
@@ -2767,8 +2900,17 @@
       "latency": test_latency();
       "random": test_random(10);
       "backpressure": test_backpressure(5);
-      "core_reset": test_core_reset();
-      "reg_reset": test_reg_reset();
+      "core_reset": begin
+        test_core_reset();
+        if (!test_mode) core_reset_clock_held();
+        $display("link falls measured: %0d", link_falls);
+        if (link_falls == 0) fail("no core reset met the links up");
+      end
+      "reg_reset": begin
+        test_reg_reset();
+        reg_reset_latency();
+        if (!test_mode) reg_reset_clock_held();
+      end
       "registers": test_registers();
       "step_edges": test_step_edges();
       default: fail({"unknown test ", test_name});
