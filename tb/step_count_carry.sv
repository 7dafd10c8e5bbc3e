// Carry of STEP_COUNT across bits 24 to 28.
//
// STEP_COUNT first carries into bits 28 to 31 at step 16,777,216 (2^24), hundreds of millions of
// cycles into a run, so no run of the main testbench reaches it. This wrapper runs the main
// testbench's latency run, and once the core has left reset, before the first step, it presets the
// step counter of level control to 2^24 - 8 (with the low byte, its carry and the group all-ones
// flags as the counter itself would hold them) and the testbench's own step count to the same
// value. The latency run then completes more than eight steps, and its register check compares
// STEP_COUNT as read through the register port with the testbench's count. A wrong carry into
// bits 24 to 31 makes that read differ.
//
// It reaches inside the design, so it is an own test and not part of the sign-off testbench.
module step_count_carry_tb;

  evsched_tb bench ();

  localparam logic [31:0] PRESET = 32'h00FF_FFF8;

  // group all-ones flags of bits 8 to 31 of PRESET, as the counter computes them
  function automatic logic [5:0] group_ones(logic [31:0] value);
    for (int g = 0; g < 6; g++) group_ones[g] = &value[8 + 4*g +: 4];
  endfunction

  initial begin
    logic [3:0][31:0] count;
    logic [3:0][7:0] count_low;
    logic [3:0] count_carry;
    logic [3:0][5:0] count_ones;

    wait (bench.rst_n === 1'b1);
    wait (bench.dut.rst === 1'b0);
    repeat (2) @(negedge bench.clk);
    if (bench.steps_done != 0 || bench.dut.u_level.count[0] !== 32'd0) begin
      $display("ERROR step_count_carry: the preset point is not before the first step");
      $display("BENCH FAIL preset");
      $finish;
    end
    count = bench.dut.u_level.count;
    count_low = bench.dut.u_level.count_low;
    count_carry = bench.dut.u_level.count_carry;
    count_ones = bench.dut.u_level.count_ones;
    count[0] = PRESET;
    count_low[0] = PRESET[7:0];
    count_carry[0] = 1'b0;
    count_ones[0] = group_ones(PRESET);
    // forced between two falling edges and released before the next rising edge, so that the
    // counter takes the preset as its state and counts on from it
    force bench.dut.u_level.count = count;
    force bench.dut.u_level.count_low = count_low;
    force bench.dut.u_level.count_carry = count_carry;
    force bench.dut.u_level.count_ones = count_ones;
    #0.1;
    release bench.dut.u_level.count;
    release bench.dut.u_level.count_low;
    release bench.dut.u_level.count_carry;
    release bench.dut.u_level.count_ones;
    bench.steps_done = int'(PRESET);
    $display("step_count_carry: STEP_COUNT preset to %h", PRESET);
  end

  final begin
    if (bench.steps_done <= int'(PRESET) + 8)
      $display("ERROR step_count_carry: only %0d steps after the preset, not past 2^24",
               bench.steps_done - int'(PRESET));
    else
      $display("step_count_carry: %0d steps after the preset, STEP_COUNT %h in level control",
               bench.steps_done - int'(PRESET), bench.dut.u_level.count[0]);
  end

endmodule
