module evsched_tb;

  import ref_model_pkg::*;

  localparam int PORTS = 8;
  localparam int LANES = evsched_pkg::MARK_LANES;

  localparam logic [15:0] LEVEL_BASE = 16'h2000;
  localparam logic [15:0] LEVEL_COUNT_ADDR = 16'h2040;
  localparam logic [15:0] CONTROL_ADDR = 16'h2041;
  localparam logic [15:0] STATUS_ADDR = 16'h2042;
  localparam logic [15:0] STEP_COUNT_ADDR = 16'h2043;
  localparam logic [15:0] ISSUE_COUNT_ADDR = 16'h2044;
  localparam logic [15:0] MARK_COUNT_ADDR = 16'h2045;
  localparam logic [15:0] MARK_BUSY_ADDR = 16'h2046;

  localparam int IDLE = 0;
  localparam int STEP_ACTIVE = 1;
  localparam int INTAKE_PENDING = 2;
  localparam int ENABLED = 3;
  localparam int WRITE_REFUSED = 8;
  localparam int STAGING_ERROR = 9;
  localparam int READ_REFUSED = 10;
  localparam int START_DROPPED = 11;
  localparam int CONTINUE_ERROR = 12;
  localparam int VALUE_REFUSED = 13;
  localparam logic [31:0] STICKY_MASK = 32'h3F00;
  localparam logic [31:0] STATUS_MASK = 32'h3F0F;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic xchg_valid = 1'b0;
  logic [255:0] xchg_data = '0;
  logic xchg_ready;
  logic xchg_link_up;
  logic [7:0] ret_valid = '0;
  logic [87:0] ret_cone = '0;
  logic [7:0] ret_changed = '0;
  logic [7:0] ret_last = '0;
  logic [7:0] ret_credit;
  logic [7:0] iss_valid;
  logic [111:0] iss_block;
  logic iss_link_up;
  logic [7:0] iss_credit = '0;
  logic step_start = 1'b0;
  logic step_done;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  evsched dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .xchg_valid   (xchg_valid),
    .xchg_data    (xchg_data),
    .xchg_ready   (xchg_ready),
    .xchg_link_up (xchg_link_up),
    .ret_valid    (ret_valid),
    .ret_cone     (ret_cone),
    .ret_changed  (ret_changed),
    .ret_last     (ret_last),
    .ret_credit   (ret_credit),
    .iss_valid    (iss_valid),
    .iss_block    (iss_block),
    .iss_link_up  (iss_link_up),
    .iss_credit   (iss_credit),
    .step_start   (step_start),
    .step_done    (step_done),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks

  real clk_half_ns = 0.5555;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // the register clock starts at an odd phase so that its edges wander over the core cycle
  initial begin
    #2.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // run state

  ref_model model = new();
  string test_name = "";
  bit trace = 1'b0;
  int errors = 0;
  longint watchdog_cycles = 400000;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int rnd(int n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (n <= 0) ? 0 : int'(rng_state % longint'(n));
  endfunction

  function automatic logic [31:0] rnd_word();
    return 32'(rnd(32'h7FFF_FFFF)) ^ (32'(rnd(2)) << 31);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 25) finish_run();
  endfunction

  // evaluation side settings
  int eval_slots [PORTS];
  int delay_min = 1;
  int delay_max = 8;
  int combine_percent = 50;
  bit interleave = 1'b1;
  bit serial_returns = 1'b0;
  int serial_gap = 20;
  bit hold_credits = 1'b0;
  bit hold_returns = 1'b0;
  int block_delay [int];
  int port_two_owner [int];

  // exchange sender settings
  logic [2047:0] xchg_steps [$];
  int gap_percent = 0;
  int beat_hold_at = 8;
  bit paced = 1'b0;
  int pace_skip = 0;
  int beat_requests = 0;

  // scoreboard state
  bit sb_active = 1'b0;
  bit x_checks = 1'b0;
  bit reg_x_checks = 1'b0;
  bit links_allowed = 1'b0;
  bit in_step = 1'b0;
  bit start_pending = 1'b0;
  int start_requests = 0;
  int expected_drops = 0;
  int beats_coming = 0;
  longint beats_accepted = 0;
  int gap_left = 0;
  int expect_level [int];
  bit issued [int];
  int outstanding [64];
  int max_level = -1;
  int steps_begun = 0;
  int steps_done = 0;
  longint step_begin_cycle = 0;
  longint last_step_cycles = 0;
  longint start_edge = 0;
  longint eighth_beat_edge = 0;
  longint first_beat_edge = 0;
  longint intake_span = 0;
  longint issue_count = 0;
  longint walked_base = 0;
  int junk_cycles = 0;
  int reset_cycles = 0;
  bit ready_prev = 1'b0;
  bit link_prev = 1'b0;

  // return latency measurement
  bit measure_latency = 1'b0;
  bit latency_armed = 1'b0;
  longint latency_edge = 0;
  bit latency_deps [int];
  string latency_case = "";
  string case_name [int];
  bit unmeasured [int];
  int latency_max = -1;
  int latency_count = 0;

  // evaluation side state
  int job_block [int];
  int job_port [int];
  int job_level [int];
  int job_step [int];
  longint job_ready [int];
  int job_sent [int];
  bit job_combine [int];
  bit job_serial [int];
  int next_job = 0;
  int port_jobs [PORTS][$];
  int serial_queue [$];
  int serial_job = -1;
  longint serial_next = 0;
  bit pace_waiting = 1'b0;
  longint pace_target = 0;
  longint pace_deadline = 0;
  int dut_credits [PORTS];
  int credit_owed [PORTS];
  logic [7:0] credit_prev = '0;
  int ret_credits [PORTS];
  int returned_prev [$];

  initial begin
    foreach (eval_slots[p]) eval_slots[p] = 4;
    foreach (dut_credits[p]) dut_credits[p] = 0;
    foreach (credit_owed[p]) credit_owed[p] = 0;
    foreach (ret_credits[p]) ret_credits[p] = 0;
    foreach (outstanding[l]) outstanding[l] = 0;
  end

  // evaluation side

  function automatic void drop_jobs();
    job_block.delete();
    job_port.delete();
    job_level.delete();
    job_step.delete();
    job_ready.delete();
    job_sent.delete();
    job_combine.delete();
    job_serial.delete();
    foreach (port_jobs[p]) port_jobs[p].delete();
    serial_queue.delete();
    serial_job = -1;
    pace_waiting = 1'b0;
    returned_prev.delete();
    foreach (ret_credits[p]) ret_credits[p] = 0;
    foreach (dut_credits[p]) dut_credits[p] = 0;
    foreach (credit_owed[p]) credit_owed[p] = 0;
    credit_prev = '0;
  endfunction

  function automatic void new_job(int port, int block, int level);
    int delay = block_delay.exists(block) ? block_delay[block] : delay_min + rnd(delay_max - delay_min + 1);
    int id = next_job++;
    job_block[id] = block;
    job_port[id] = port;
    job_level[id] = level;
    job_step[id] = steps_begun;
    job_ready[id] = cycle + delay;
    job_sent[id] = 0;
    job_combine[id] = rnd(100) < combine_percent;
    port_jobs[port].push_back(id);
    job_serial[id] = serial_returns && case_name.exists(block);
    if (job_serial[id]) serial_queue.push_back(id);
  endfunction

  function automatic void send_transfer(int id, ref logic [7:0] valid, ref logic [87:0] cones,
                                        ref logic [7:0] changed, ref logic [7:0] last);
    int port = job_port[id];
    int block = job_block[id];
    int count = model.changed_count(block);
    valid[port] = 1'b1;
    ret_credits[port]--;
    if (job_sent[id] < count) begin
      cones[11*port +: 11] = 11'(model.changed_at(block, job_sent[id]));
      changed[port] = 1'b1;
      last[port] = (job_sent[id] == count - 1) && job_combine[id];
      job_sent[id]++;
    end else begin
      changed[port] = 1'b0;
      last[port] = 1'b1;
    end
    if (last[port]) begin
      for (int i = 0; i < port_jobs[port].size(); i++) begin
        if (port_jobs[port][i] == id) begin
          port_jobs[port].delete(i);
          break;
        end
      end
      returned_prev.push_back(id);
      credit_owed[port]++;
    end
  endfunction

  function automatic void drive_returns();
    logic [7:0] valid = '0;
    logic [87:0] cones = {rnd_word(), rnd_word(), rnd_word()}[87:0];
    logic [7:0] changed = 8'(rnd(256));
    logic [7:0] last = 8'(rnd(256));

    if (iss_link_up === 1'b1 && junk_cycles == 0 && !hold_returns) begin
      if (serial_returns) begin
        if (serial_job < 0 && serial_queue.size() > 0 && cycle >= serial_next
            && job_ready[serial_queue[0]] <= cycle) begin
          int head = serial_queue[0];
          bit start = 1'b1;
          if (paced && pace_skip > 0) begin
            pace_skip--;
          end else if (paced && xchg_steps.size() > 0 && beats_coming < 8) begin
            if (!pace_waiting) begin
              pace_waiting = 1'b1;
              beat_requests++;
              pace_target = beats_accepted + 1;
              pace_deadline = cycle + 8;
              start = 1'b0;
            end else if (beats_accepted < pace_target && cycle < pace_deadline) begin
              start = 1'b0;
            end
          end
          if (start) begin
            pace_waiting = 1'b0;
            serial_job = head;
            void'(serial_queue.pop_front());
          end
        end
        if (serial_job >= 0 && ret_credits[job_port[serial_job]] > 0) begin
          int id = serial_job;
          send_transfer(id, valid, cones, changed, last);
          if (last[job_port[id]]) begin
            serial_job = -1;
            serial_next = cycle + serial_gap;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        int ready [$];
        if (ret_credits[p] == 0 || valid[p]) continue;
        for (int i = 0; i < port_jobs[p].size(); i++) begin
          int id = port_jobs[p][i];
          if (job_ready[id] <= cycle && !job_serial[id]) ready.push_back(id);
        end
        if (ready.size() == 0) continue;
        send_transfer(interleave ? ready[rnd(ready.size())] : ready[0], valid, cones, changed, last);
      end
    end

    if (junk_cycles > 0) begin
      valid = '1;
      changed = '1;
      last = '1;
    end
    ret_valid = valid;
    ret_cone = cones;
    ret_changed = changed;
    ret_last = last;
  endfunction

  function automatic void drive_credits();
    logic [7:0] pulse = '0;
    if (iss_link_up === 1'b1 && !hold_credits) begin
      for (int p = 0; p < PORTS; p++) begin
        if (credit_owed[p] > 0) begin
          pulse[p] = 1'b1;
          credit_owed[p]--;
        end
      end
    end
    credit_prev = pulse;
    iss_credit = (junk_cycles > 0) ? 8'hFF : pulse;
  endfunction

  // exchange sender

  function automatic void drive_exchange();
    xchg_valid = 1'b0;
    xchg_data = {8{rnd_word()}};
    if (junk_cycles > 0) begin
      xchg_valid = 1'b1;
      return;
    end
    if (xchg_link_up !== 1'b1 || !sb_active) return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (xchg_steps.size() == 0 || beats_coming >= 8 || beats_coming >= beat_hold_at) return;
    if (paced && beat_requests == 0) return;
    xchg_valid = 1'b1;
    xchg_data = xchg_steps[0][256*beats_coming +: 256];
    if (xchg_ready === 1'b1) begin
      if (beats_coming == 0) first_beat_edge = cycle + 1;
      if (trace) $display("%0d beat %0d accepted", cycle + 1, beats_coming);
      beats_coming++;
      beats_accepted++;
      if (beat_requests > 0) beat_requests--;
      if (beats_coming == 8) begin
        eighth_beat_edge = cycle + 1;
        model.exchange(xchg_steps[0]);
        void'(xchg_steps.pop_front());
      end
      if (gap_percent > 0 && rnd(100) < gap_percent) gap_left = 1 + rnd(6);
    end
  endfunction

  function automatic void drive_start();
    step_start = 1'b0;
    if (junk_cycles > 0) begin
      step_start = 1'b1;
    end else if (start_requests > 0) begin
      start_requests--;
      step_start = 1'b1;
      start_edge = cycle + 1;
      if (iss_link_up === 1'b1 && sb_active) begin
        if (start_pending) expected_drops++;
        else start_pending = 1'b1;
      end
    end
  endfunction

  // scoreboard

  function automatic void begin_step();
    in_step = 1'b1;
    start_pending = 1'b0;
    beats_coming = 0;
    gap_left = 0;
    model.step(expect_level);
    issued.delete();
    foreach (outstanding[l]) outstanding[l] = 0;
    max_level = -1;
    latency_armed = 1'b0;
    steps_begun++;
    step_begin_cycle = cycle;
    intake_span = cycle - first_beat_edge;
  endfunction

  function automatic void end_step();
    int missing = 0;
    foreach (expect_level[b]) begin
      if (!issued.exists(b)) begin
        missing++;
        if (missing <= 4) fail($sformatf("step %0d ended without issuing block %0d (level %0d)", steps_begun, b, expect_level[b]));
      end
    end
    if (missing > 4) fail($sformatf("step %0d ended with %0d blocks not issued", steps_begun, missing));
    foreach (outstanding[l]) begin
      if (outstanding[l] != 0) fail($sformatf("step_done while %0d blocks of level %0d had not returned", outstanding[l], l));
    end
    in_step = 1'b0;
    steps_done++;
    last_step_cycles = cycle - ((start_edge > eighth_beat_edge) ? start_edge : eighth_beat_edge);
  endfunction

  // the returns named for the owner go to the first block of its level issued on port 2
  function automatic void move_to_port_two(int level, int block);
    int owner = port_two_owner[level];
    int cones [$];
    int none [$];
    port_two_owner.delete(level);
    if (owner == block) return;
    foreach (job_block[id]) begin
      if (job_block[id] == owner && job_sent[id] > 0) begin
        fail($sformatf("block %0d began to return before a block of level %0d took port 2", owner, level));
        return;
      end
    end
    for (int k = 0; k < model.changed_count(owner); k++) cones.push_back(model.changed_at(owner, k));
    model.set_changed(block, cones);
    model.set_changed(owner, none);
  endfunction

  function automatic void take_issue(int port, int block);
    int level = expect_level.exists(block) ? expect_level[block] : model.block_level[block];
    if (dut_credits[port] <= 0) fail($sformatf("block %0d issued on port %0d without a credit", block, port));
    else dut_credits[port]--;
    issue_count++;
    if (!in_step) begin
      fail($sformatf("block %0d issued on port %0d outside a step", block, port));
    end else if (!expect_level.exists(block)) begin
      fail($sformatf("block %0d (level %0d) issued on port %0d but not marked in step %0d", block, level, port, steps_begun));
    end else if (issued.exists(block)) begin
      fail($sformatf("block %0d issued twice in step %0d", block, steps_begun));
    end else begin
      for (int l = 0; l < level; l++) begin
        if (outstanding[l] > 0) begin
          fail($sformatf("block %0d of level %0d issued while %0d blocks of level %0d had not returned", block, level, outstanding[l], l));
          break;
        end
      end
      if (level < max_level) fail($sformatf("block %0d of level %0d issued after level %0d had begun", block, level, max_level));
      if (level > max_level) max_level = level;
    end
    // six cycles for a dependent in the next level, seven with empty levels between
    if (latency_armed && latency_deps.exists(block)) begin
      int cycles = int'(cycle - latency_edge);
      int limit = (latency_case.substr(0, 9) == "next level") ? 6 : 7;
      $display("latency %s, block %0d: %0d cycles", latency_case, block, cycles);
      if (cycles > limit) fail($sformatf("return latency %0d cycles for %s, limit %0d", cycles, latency_case, limit));
      if (cycles > latency_max) latency_max = cycles;
      latency_count++;
      latency_armed = 1'b0;
    end
    if (port == 2 && port_two_owner.exists(level)) move_to_port_two(level, block);
    if (trace) $display("%0d issue %0d level %0d port %0d", cycle, block, level, port);
    issued[block] = 1'b1;
    if (in_step) outstanding[level]++;
    new_job(port, block, level);
  endfunction

  function automatic void apply_returns();
    foreach (returned_prev[i]) begin
      int id = returned_prev[i];
      if (trace) $display("%0d return %0d port %0d", cycle, job_block[id], job_port[id]);
      if (in_step && job_step[id] == steps_begun && outstanding[job_level[id]] > 0) outstanding[job_level[id]]--;
    end

    // the level's last return, with nothing else in flight, arms the latency measurement
    if (returned_prev.size() > 0) latency_armed = 1'b0;
    if (measure_latency && returned_prev.size() == 1 && in_step) begin
      int id = returned_prev[0];
      int block = job_block[id];
      int total = 0;
      foreach (outstanding[l]) total += outstanding[l];
      if (total == 0 && case_name.exists(block) && !unmeasured.exists(block)) begin
        latency_deps.delete();
        for (int k = 0; k < model.changed_count(block); k++) begin
          int marks [$];
          model.current_marks(model.changed_at(block, k), job_level[id], marks);
          foreach (marks[m]) if (expect_level.exists(marks[m]) && !issued.exists(marks[m])) latency_deps[marks[m]] = 1'b1;
        end
        if (latency_deps.num() > 0) begin
          latency_armed = 1'b1;
          latency_edge = cycle;
          latency_case = case_name[block];
        end
      end
    end

    foreach (returned_prev[i]) begin
      int id = returned_prev[i];
      job_block.delete(id);
      job_port.delete(id);
      job_level.delete(id);
      job_step.delete(id);
      job_ready.delete(id);
      job_sent.delete(id);
      job_combine.delete(id);
      job_serial.delete(id);
    end
    returned_prev.delete();
  endfunction

  function automatic void check_outputs();
    if (x_checks) begin
      if ($isunknown({xchg_ready, xchg_link_up, ret_credit, iss_valid, iss_link_up, step_done}))
        fail($sformatf("unknown value on a control output: xchg_ready %b, xchg_link_up %b, ret_credit %b, iss_valid %b, iss_link_up %b, step_done %b",
                       xchg_ready, xchg_link_up, ret_credit, iss_valid, iss_link_up, step_done));
      for (int p = 0; p < PORTS; p++) begin
        if (iss_valid[p] === 1'b1 && $isunknown(iss_block[14*p +: 14])) fail($sformatf("unknown block on issue port %0d", p));
      end
    end
    if (rst_n === 1'b0) reset_cycles++;
    if (!x_checks) return;
    if ((rst_n === 1'b0 && reset_cycles > 3) || (rst_n === 1'b1 && !links_allowed)) begin
      if (iss_link_up !== 1'b0 || xchg_link_up !== 1'b0) fail("link output high in core reset or before CONTROL.ENABLE");
    end
    if (iss_link_up !== 1'b1 && (iss_valid !== '0 || ret_credit !== '0)) fail("issue or return credit while iss_link_up is low");
    if (xchg_link_up !== 1'b1 && xchg_ready !== 1'b0) fail("xchg_ready high while xchg_link_up is low");
    if (rst_n === 1'b0 && reset_cycles > 3 && step_done !== 1'b0) fail("step_done in core reset");
  endfunction

  function automatic void scoreboard();
    bit issue_now = (iss_valid !== '0);
    bit done_now = (step_done === 1'b1);
    bit rise = (xchg_ready === 1'b1) && !ready_prev;

    if (!sb_active) return;
    if (done_now && issue_now) fail("block issued in the cycle of step_done");
    if (done_now) begin
      if (in_step) begin
        end_step();
      end else if (start_pending && beats_coming == 8) begin
        begin_step();
        end_step();
      end else begin
        fail("step_done without a step");
      end
    end
    if (!in_step && start_pending && beats_coming == 8 && (rise || (issue_now && !done_now))) begin_step();
    if (xchg_ready === 1'b1 && beats_coming == 8) fail("xchg_ready high after the eighth beat, before the step began");
    if (issue_now) begin
      for (int p = 0; p < PORTS; p++) begin
        if (iss_valid[p] === 1'b1) take_issue(p, int'(iss_block[14*p +: 14]));
      end
    end
  endfunction

  function automatic void return_credits();
    for (int p = 0; p < PORTS; p++) begin
      if (ret_credit[p] === 1'b1 && iss_link_up === 1'b1) begin
        ret_credits[p]++;
        if (ret_credits[p] > 4) fail($sformatf("return port %0d advertised more than four credits", p));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
    check_outputs();

    if (iss_link_up !== 1'b1) drop_jobs();
    else if (!link_prev) foreach (credit_owed[p]) credit_owed[p] = eval_slots[p];
    link_prev = (iss_link_up === 1'b1);
    if (xchg_link_up !== 1'b1) begin
      beats_coming = 0;
      gap_left = 0;
    end

    scoreboard();
    apply_returns();
    foreach (dut_credits[p]) dut_credits[p] += int'(credit_prev[p]);
    return_credits();
    drive_returns();
    drive_credits();
    drive_exchange();
    drive_start();
    if (junk_cycles > 0) junk_cycles--;
    ready_prev = (xchg_ready === 1'b1);
  end

  // register port

  bit reg_abandon = 1'b0;
  bit side_done = 1'b0;
  bit reg_reading = 1'b0;
  logic reg_ack_prev = 1'b0;
  logic [31:0] rdata_held = '0;
  logic req_sampled = 1'b0;

  always @(posedge reg_clk) req_sampled <= reg_req;

  always @(negedge reg_clk) begin
    if (reg_x_checks && $isunknown(reg_ack)) fail("unknown reg_ack");
    if (reg_rst_n === 1'b1 && reg_x_checks) begin
      if (reg_ack === 1'b1 && reg_ack_prev !== 1'b1 && req_sampled !== 1'b1) fail("reg_ack rose without a request");
      if (reg_ack === 1'b1 && reg_ack_prev === 1'b1 && reg_reading && reg_rdata !== rdata_held)
        fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_ack === 1'b1 && reg_ack_prev !== 1'b1) rdata_held = reg_rdata;
    reg_ack_prev = reg_ack;
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int waited = 0;
    acked = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > 300) begin
        fail("reg_ack did not fall");
        return;
      end
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_reading = !write;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_abandon) begin
        reg_req = 1'b0;
        return;
      end
      if (++waited > 300) begin
        fail($sformatf("no acknowledge for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    acked = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'(rnd(65536));
    reg_wdata = rnd_word();
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, '0, data, acked);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    reg_expect(STATUS_ADDR, expected, STATUS_MASK, what);
  endtask

  // loading

  function automatic logic [127:0] list_word(int blocks [$], bit flags [$], bit more);
    logic [127:0] word = '0;
    foreach (blocks[i]) begin
      word[14*i +: 14] = 14'(blocks[i]);
      word[117+i] = flags[i];
    end
    word[115:112] = 4'(blocks.size());
    word[116] = more;
    return word;
  endfunction

  task automatic write_list(int cone, logic [127:0] word);
    for (int k = 0; k < 4; k++) reg_wr(16'(4*cone + k), word[32*k +: 32]);
    model.list_word[cone] = word;
  endtask

  task automatic write_table(int first [$]);
    foreach (first[l]) reg_wr(LEVEL_BASE + 16'(l), 32'(first[l]));
    reg_wr(LEVEL_COUNT_ADDR, 32'(first.size()));
    model.set_table(first, first.size());
  endtask

  task automatic expect_list(int cone, logic [127:0] word, string what);
    for (int k = 0; k < 4; k++) reg_expect(16'(4*cone + k), word[32*k +: 32], '1, what);
  endtask

  // sequencing

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_cycles = 0;
    repeat (10) @(negedge clk);
    x_checks = 1'b1;
    repeat (30) @(negedge clk);
    reg_x_checks = 1'b1;
    #0.31 rst_n = 1'b1;
    @(negedge reg_clk);
    #1.7 reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    sb_active = 1'b1;
  endtask

  task automatic enable_links();
    int waited = 0;
    links_allowed = 1'b1;
    reg_wr(CONTROL_ADDR, 32'h1);
    while (iss_link_up !== 1'b1 || xchg_link_up !== 1'b1) begin
      @(negedge clk);
      if (++waited > 100) begin
        fail("links did not come up after CONTROL.ENABLE");
        finish_run();
      end
    end
  endtask

  task automatic start_step();
    start_requests++;
    @(negedge clk);
  endtask

  task automatic wait_done(int target, int limit);
    int waited = 0;
    while (steps_done < target) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("step %0d did not end within %0d cycles", target, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_begun(int target, int limit);
    int waited = 0;
    while (steps_begun < target) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("step %0d did not begin within %0d cycles", target, limit));
        finish_run();
      end
    end
  endtask

  task automatic run_steps(int count, int limit);
    repeat (count) begin
      int target = steps_done + 1;
      start_step();
      wait_done(target, limit);
    end
  endtask

  // wait for the evaluation side to empty and the scheduler to settle
  task automatic settle();
    int waited = 0;
    while (in_step || start_pending || job_block.num() > 0) begin
      @(negedge clk);
      if (++waited > 20000) begin
        fail("scheduler did not settle");
        finish_run();
      end
    end
    cycles(20);
  endtask

  // marks of one block in one cycle merge, so MARK_COUNT lies between the issues and the walked entries
  task automatic check_counters(string what);
    logic [31:0] marks;
    logic [31:0] busy;
    longint walked = model.marks_walked - walked_base;
    reg_expect(STEP_COUNT_ADDR, 32'(steps_done), '1, {what, ": STEP_COUNT"});
    reg_expect(ISSUE_COUNT_ADDR, 32'(issue_count), '1, {what, ": ISSUE_COUNT"});
    reg_rd(MARK_COUNT_ADDR, marks);
    reg_rd(MARK_BUSY_ADDR, busy);
    if (longint'(marks) > walked || longint'(marks) < issue_count)
      fail($sformatf("%s: MARK_COUNT %0d outside %0d to %0d", what, marks, issue_count, walked));
    if (busy > marks || longint'(busy) * LANES < longint'(marks))
      fail($sformatf("%s: MARK_BUSY_CYCLES %0d against MARK_COUNT %0d", what, busy, marks));
  endtask

  // core reset while the bench keeps driving; the bench forgets steps and marks
  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_cycles = 0;
    sb_active = 1'b0;
    links_allowed = 1'b0;
    in_step = 1'b0;
    start_pending = 1'b0;
    start_requests = 0;
    beats_coming = 0;
    gap_left = 0;
    beat_requests = 0;
    xchg_steps.delete();
    model.clear_halves();
    steps_done = 0;
    steps_begun = 0;
    issue_count = 0;
    walked_base = model.marks_walked;
    expected_drops = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    @(negedge clk);
    junk_cycles = 3;
    sb_active = 1'b1;
  endtask

  // random scenario

  bit small_levels = 1'b0;
  int scen_first [$];
  int scen_cones [$];
  int cone_source [int];

  function automatic int level_end(int level);
    return (level == scen_first.size() - 1) ? 16383 : scen_first[level + 1] - 1;
  endfunction

  // a block of the first nonempty level at or above the given one, clustered near its start half the time
  function automatic int pick_block(int level);
    for (int l = level; l < scen_first.size(); l++) begin
      int size = level_end(l) - scen_first[l] + 1;
      if (size > 0) begin
        int span = (rnd(100) < 50) ? 48 : 1600;
        if (span > size) span = size;
        return scen_first[l] + rnd(span);
      end
    end
    return -1;
  endfunction

  task automatic build_random(int cone_target, int level_target, bit sweep);
    int levels = level_target / 2 + rnd(level_target / 2 + 1);
    int position = 0;
    int cone;
    bit target [int];
    scen_first.delete();
    scen_cones.delete();
    cone_source.delete();

    // level table with empty, tiny, medium and window-wide levels, or 64 small ones
    if (small_levels) levels = 64;
    scen_first.push_back(0);
    for (int l = 1; l < levels; l++) begin
      int r = rnd(100);
      int size;
      if (r < 12) size = 0;
      else if (small_levels || r < 40) size = 1 + rnd(small_levels ? 24 : 12);
      else if (r < 85) size = 16 + rnd(200);
      else size = 1100 + rnd(400);
      position += size;
      if (position > 14000) position = 14000;
      scen_first.push_back(position);
    end
    write_table(scen_first);

    // lists, some continuing into following words
    cone = rnd(40);
    while (scen_cones.size() < cone_target && cone < 1780) begin
      int words = (rnd(100) < 25) ? 2 + rnd(2) : 1;
      int source = rnd(levels - 1);
      for (int w = 0; w < words; w++) begin
        int blocks [$];
        bit flags [$];
        int count;
        int r = rnd(100);
        logic [127:0] word;
        if (r < 55) count = 8;
        else if (r < 95) count = 1 + rnd(7);
        else count = 0;
        for (int i = 0; i < count; i++) begin
          bit flag = rnd(100) < 15;
          int block = -1;
          if (!flag && small_levels) block = pick_block(source + 1 + rnd(8));
          else if (!flag) block = pick_block(source + 1 + ((rnd(100) < 55) ? 0 : rnd(levels - 1 - source)));
          if (block < 0) begin
            flag = 1'b1;
            block = pick_block(rnd(levels));
          end
          blocks.push_back(block);
          flags.push_back(flag);
          target[block] = 1'b1;
        end
        word = list_word(blocks, flags, w < words - 1);
        if (count == 8 && rnd(100) < 10) word[115:112] = 4'(9 + rnd(7));
        write_list(cone + w, word);
      end
      scen_cones.push_back(cone);
      cone_source[cone] = source;
      cone += words + ((rnd(100) < 30) ? 0 : rnd(48));
    end

    // cones 1800 to 1831 touch every bitmap word once, so every row of every bank gets loaded
    for (int k = 0; k < (sweep ? 32 : 0); k++) begin
      int blocks [$];
      bit flags [$];
      for (int i = 0; i < 8; i++) begin
        blocks.push_back(64 * (8*k + i) + rnd(64));
        flags.push_back(1'b1);
        target[blocks[i]] = 1'b1;
      end
      write_list(1800 + k, list_word(blocks, flags, 1'b0));
      scen_cones.push_back(1800 + k);
      cone_source[1800 + k] = levels - 1;
    end

    // evaluation model: a block returns cones whose current marks lie above its own level
    foreach (target[block]) begin
      int level = model.block_level[block];
      int r = rnd(100);
      int count = (r < 45) ? 0 : (r < 85) ? 1 : 2;
      int picked [$];
      for (int k = 0; k < count; k++) begin
        int choices [$];
        bit same = rnd(100) < 50;
        foreach (scen_cones[i]) begin
          int source = cone_source[scen_cones[i]];
          if (same ? source == level : source >= level) choices.push_back(scen_cones[i]);
        end
        if (choices.size() == 0) begin
          foreach (scen_cones[i]) if (cone_source[scen_cones[i]] >= level) choices.push_back(scen_cones[i]);
        end
        if (choices.size() > 0) picked.push_back(choices[rnd(choices.size())]);
      end
      model.set_changed(block, picked);
    end
  endtask

  function automatic logic [2047:0] random_exchange(int percent);
    logic [2047:0] bits = '0;
    foreach (scen_cones[i]) bits[scen_cones[i]] = rnd(100) < percent;
    return bits;
  endfunction

  // runs

  task automatic test_workload();
    int groups = 32;
    int loaded_steps = 5;
    logic [2047:0] bits = '0;
    logic [31:0] marks_before, busy_before, marks_after, busy_after;
    longint walked_before;
    real rate;

    foreach (eval_slots[p]) eval_slots[p] = 15;
    delay_min = 2;
    delay_max = 6;
    combine_percent = 0;
    power_up();
    write_table('{0, 512, 1024, 1536});

    // cone 8j+b lists blocks 64j+8b to 64j+8b+7, so the eight cones of a group share one bitmap word
    for (int j = 0; j < groups; j++) begin
      for (int b = 0; b < 8; b++) begin
        int blocks [$];
        bit flags [$];
        for (int i = 0; i < 8; i++) begin
          blocks.push_back(64*j + 8*b + i);
          flags.push_back(1'b0);
        end
        write_list(8*j + b, list_word(blocks, flags, 1'b0));
        bits[8*j + b] = 1'b1;
      end
    end
    enable_links();
    cycles(100);

    $display("FIGURE idle_start_ns %.1f", $realtime);
    cycles(2000);
    $display("FIGURE idle_end_ns %.1f", $realtime);

    reg_rd(MARK_COUNT_ADDR, marks_before);
    reg_rd(MARK_BUSY_ADDR, busy_before);
    walked_before = model.marks_walked;

    // back-to-back steps: each step_start is sent while the step before it runs
    repeat (loaded_steps) xchg_steps.push_back(bits);
    start_step();
    wait_begun(1, 3000);
    $display("FIGURE load_start_ns %.1f", $realtime);

    // a lower bound on the rate, since the span also holds the intake and swap latency
    $display("first step: %0d marks from the first beat to the step start in %0d cycles, %.2f per cycle",
             model.marks_walked - walked_before, intake_span, real'(model.marks_walked - walked_before) / real'(intake_span));
    for (int k = 1; k <= loaded_steps; k++) begin
      if (k < loaded_steps) begin
        wait_begun(k, 3000);
        start_step();
      end
      wait_done(k, 6000);
      if (k == loaded_steps - 1) $display("FIGURE load_end_ns %.1f", $realtime);
    end
    settle();

    reg_rd(MARK_COUNT_ADDR, marks_after);
    reg_rd(MARK_BUSY_ADDR, busy_after);
    if (marks_after - marks_before != 32'(model.marks_walked - walked_before))
      fail($sformatf("MARK_COUNT rose by %0d, expected %0d", marks_after - marks_before, model.marks_walked - walked_before));
    if (busy_after == busy_before) begin
      fail("MARK_BUSY_CYCLES did not rise");
    end else begin
      rate = real'(marks_after - marks_before) / real'(busy_after - busy_before);
      $display("marks %0d in %0d busy cycles, efficiency %.3f", marks_after - marks_before, busy_after - busy_before, rate / LANES);
      if (rate > real'(LANES)) fail("more marks per cycle than MARK_LANES");
      if (rate < 0.95 * LANES) fail($sformatf("mark rate %.3f is below 0.95 of MARK_LANES", rate));
      $display("FIGURE mark_rate %.3f", rate);
    end
    $display("FIGURE mark_lanes %0d", LANES);

    // 27 more loaded steps carry the counters past 65,536
    repeat (27) xchg_steps.push_back(bits);
    run_steps(27, 6000);

    // one step for each node of each lane's find-first tree, with only two cones left in that lane,
    // one under each side of the node, so a lane that finishes early loses a cone
    for (int j = 0; j < 8; j++) begin
      for (int width = 2; width <= 32; width *= 2) begin
        for (int start = 0; start < 32; start += width) begin
          logic [2047:0] pair = '0;
          pair[8*start + j] = 1'b1;
          pair[8*(start + width/2) + j] = 1'b1;
          xchg_steps.push_back(pair);
        end
      end
    end
    run_steps(248, 2000);
    settle();
    reg_expect(MARK_COUNT_ADDR, 32'(model.marks_walked), '1, "MARK_COUNT over the run, every mark distinct");
    check_counters("workload");
  endtask

  // one link of the latency chain: a block returns one cone that marks the given blocks
  int chain_cone = 1001;

  // chain cones step through the walker banks and keep clear of the exchange cones 256k+128 to 256k+135
  function automatic void next_chain_cone();
    do chain_cone += 9;
    while ((chain_cone % 256) >= 120 && (chain_cone % 256) < 136);
  endfunction

  task automatic chain_link(int block, int targets [$], bit flags [$], string name);
    write_list(chain_cone, list_word(targets, flags, 1'b0));
    model.set_changed(block, '{chain_cone});
    case_name[block] = name;
    next_chain_cone();
  endtask

  task automatic test_latency();
    int first [$] = '{0, 64, 128, 192, 256};
    logic [2047:0] chain = '0;
    logic [2047:0] busy = '0;
    int wide [$] = '{710, 712, 720, 800, 968};
    int several [$] = '{1030, 1050, 1224};
    int previous = 300;

    foreach (eval_slots[p]) eval_slots[p] = 15;
    delay_min = 2;
    delay_max = 2;
    combine_percent = 100;
    serial_returns = 1'b1;
    serial_gap = 24;
    measure_latency = 1'b1;
    power_up();

    // four small levels in each of words 5 to 8 and 48 to 51, so every bitmap bank holds several,
    // then seven levels for the bursts
    for (int w = 5; w <= 8; w++) begin
      for (int k = 0; k < 4; k++) first.push_back(64*w + 4*k);
    end
    first.push_back(576);
    first.push_back(576);
    first.push_back(640);
    first.push_back(704);
    first.push_back(1024);
    first.push_back(2048);
    for (int w = 48; w <= 51; w++) begin
      for (int k = 0; k < 4; k++) first.push_back(64*w + 4*k);
    end
    for (int i = 0; i < 7; i++) first.push_back(3328 + 16*i);
    first.push_back(3584);
    first.push_back(4096);
    write_table(first);

    write_list(2000, list_word('{5}, '{0}, 1'b0));
    chain[2000] = 1'b1;
    chain_link(5, '{70}, '{0}, "next level");
    chain_link(70, '{300}, '{0}, "two unmarked levels between");
    for (int w = 5; w <= 8; w++) begin
      string bank = $sformatf(" (bank %0d)", w % 4);
      chain_link(previous, '{64*w + 1}, '{0}, {"next level in a shared word", bank});
      chain_link(64*w + 1, '{64*w + 13}, '{0}, {"three levels up in one word", bank});
      previous = 64*w + 13;
    end
    chain_link(previous, '{600}, '{0}, "table-empty level between");

    // a two-word list, then marks in three words of bank 3
    write_list(chain_cone, list_word('{650, 710, 720}, '{0, 0, 0}, 1'b1));
    write_list(chain_cone + 1, list_word('{800, 1030}, '{0, 0}, 1'b0));
    model.set_changed(600, '{chain_cone});
    case_name[600] = "two-word list";
    next_chain_cone();
    chain_link(650, '{712, 968, 1224}, '{0, 0, 0}, "three words of one bank");
    write_list(chain_cone, list_word('{1050}, '{0}, 1'b0));
    foreach (wide[i]) begin
      model.set_changed(wide[i], '{chain_cone});
      case_name[wide[i]] = "wide level, repeat marks";
    end
    next_chain_cone();
    write_list(chain_cone, list_word('{2100}, '{0}, 1'b0));
    foreach (several[i]) begin
      model.set_changed(several[i], '{chain_cone});
      case_name[several[i]] = "several blocks in the level";
    end
    next_chain_cone();
    previous = 2100;
    for (int w = 48; w <= 51; w++) begin
      string bank = $sformatf(" (bank %0d)", w % 4);
      chain_link(previous, '{64*w + 1}, '{0}, {"next level in a shared word", bank});
      chain_link(64*w + 1, '{64*w + 13}, '{0}, {"three levels up in one word", bank});
      previous = 64*w + 13;
    end
    chain_link(previous, '{3329}, '{0}, "next level");

    // bursts of four returns into one walker bank, on whichever port the block took: only the
    // sixth word of the last cone marks the next level, so the barrier must wait for the walk
    // of a cone that queued behind others; other returns are in flight, so it is not measured
    for (int i = 0; i < 7; i++) begin
      int base = 1699 + 32*i;
      int next = (i < 6) ? 3328 + 16*(i + 1) + 1 : 3590;
      for (int c = 0; c < 4; c++) begin
        for (int w = 0; w < ((c == 3) ? 6 : 1); w++) begin
          int far [$];
          bit none [$];
          for (int j = 0; j < 8; j++) begin
            far.push_back(8192 + 1024*i + 64*(c + w) + 8*j);
            none.push_back(1'b0);
          end
          if (c == 3 && w == 5) begin
            far.delete();
            none.delete();
            far.push_back(next);
            none.push_back(1'b0);
          end
          write_list(base + 8*c + w, list_word(far, none, c == 3 && w < 5));
        end
      end
      model.set_changed(3328 + 16*i + 1, '{base, base + 8, base + 16, base + 24});
      case_name[3328 + 16*i + 1] = "four-cone burst";
      unmeasured[3328 + 16*i + 1] = 1'b1;
    end
    chain_link(3590, '{9500, 2200}, '{0, 1}, "next level with a next-step mark");

    // eight cones per beat, one per intake lane, keep the intake busy beside the measured returns
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        int cone = 256*k + 128 + i;
        int blocks [$];
        bit flags [$];
        for (int j = 0; j < 8; j++) begin
          blocks.push_back(4096 + 64*(8*k + i) + j);
          flags.push_back(1'b0);
        end
        write_list(cone, list_word(blocks, flags, 1'b0));
        busy[cone] = 1'b1;
      end
    end
    enable_links();
    cycles(50);

    xchg_steps.push_back(chain);
    repeat (4) xchg_steps.push_back(chain | busy);
    xchg_steps.push_back('0);

    // eight beats per step, each step giving them to the next eight cases of the chain
    start_step();
    for (int k = 1; k <= 5; k++) begin
      wait_begun(k, 2000);
      paced = 1'b1;
      pace_skip = 8 * (k - 1);
      wait_done(k, 8000);
      paced = 1'b0;
      start_step();
    end
    wait_done(6, 8000);
    settle();

    if (latency_count < 80) fail($sformatf("only %0d latency cases measured", latency_count));
    $display("FIGURE return_latency %0d", latency_max);
    if (latency_max > 7) fail($sformatf("return latency %0d cycles, limit 7", latency_max));
    check_counters("latency");
  endtask

  task automatic test_random(int steps);
    foreach (eval_slots[p]) eval_slots[p] = 1 + rnd(15);
    delay_min = 1;
    delay_max = 12;
    combine_percent = 50;
    interleave = 1'b1;
    power_up();
    build_random(80, 24, 1'b1);
    enable_links();
    repeat (steps) xchg_steps.push_back(random_exchange(25));
    run_steps(steps, 20000);
    settle();
    check_counters("random");
  endtask

  task automatic test_backpressure(int steps);
    bit stop = 1'b0;
    foreach (eval_slots[p]) eval_slots[p] = 1 + rnd(3);
    delay_min = 10;
    delay_max = 60;
    combine_percent = 30;
    gap_percent = 40;
    power_up();
    build_random(40, 16, 1'b1);

    // no issue credit for a while after the link rises, then in random stretches
    hold_credits = 1'b1;
    enable_links();
    cycles(150);
    hold_credits = 1'b0;
    fork
      while (!stop) begin
        cycles(100 + rnd(200));
        hold_credits = 1'b1;
        cycles(20 + rnd(120));
        hold_credits = 1'b0;
      end
    join_none

    repeat (steps + 1) xchg_steps.push_back(random_exchange(30));

    // step_start before the beats are in
    beat_hold_at = 5;
    start_step();
    cycles(60);
    if (steps_begun != 0) fail("step began before its eighth beat");
    status_expect(32'h0000_000C, "pending start with five beats in");
    beat_hold_at = 8;
    wait_begun(1, 30000);

    // each further step_start comes while the step before it runs
    for (int k = 2; k <= steps; k++) begin
      cycles(rnd(30));
      start_step();
      wait_done(k - 1, 30000);
      wait_begun(k, 30000);
    end

    // a second step_start while one is pending is dropped
    beat_hold_at = 4;
    wait_done(steps, 30000);
    start_step();
    cycles(6);
    start_step();
    cycles(4);
    if (expected_drops != 1) fail("bench did not count the second step_start as dropped");
    reg_expect(STATUS_ADDR, 32'h1 << START_DROPPED, 32'h1 << START_DROPPED, "START_DROPPED after two step_starts");
    reg_wr(STATUS_ADDR, 32'h1 << START_DROPPED);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1 << START_DROPPED, "START_DROPPED cleared");
    if (steps_begun != steps) fail("step began before its eighth beat");
    beat_hold_at = 8;
    wait_done(steps + 1, 30000);
    stop = 1'b1;
    hold_credits = 1'b0;
    gap_percent = 0;
    xchg_steps.delete();
    settle();
    check_counters("backpressure");
  endtask

  task automatic test_core_reset();
    logic [127:0] kept;
    logic [31:0] data;
    bit acked;
    int cone;

    foreach (eval_slots[p]) eval_slots[p] = 2 + rnd(6);
    delay_min = 5;
    delay_max = 30;
    gap_percent = 50;
    power_up();

    // with test_mode high every clock runs, so the scenario is kept small
    build_random(test_mode ? 20 : 40, 16, !test_mode);
    enable_links();
    repeat (2) xchg_steps.push_back(random_exchange(30));
    run_steps(2, 20000);
    settle();

    // stage three parts of a word while idle
    cone = scen_cones[0];
    kept = model.list_word[cone];
    for (int k = 0; k < 3; k++) reg_wr(16'(4*cone + k), rnd_word());

    // mid-traffic: blocks in flight, a partial exchange step and a register read in progress
    repeat (3) xchg_steps.push_back(random_exchange(40));
    start_step();
    wait_begun(steps_begun + 1, 20000);
    beat_hold_at = 4;
    begin
      int waited = 0;
      while (job_block.num() == 0 || beats_coming == 0) begin
        @(negedge clk);
        if (++waited > 5000) break;
      end
    end
    // the reset lands while the core side handles the request, before its acknowledge returns
    side_done = 1'b0;
    fork
      begin
        reg_access(1'b0, STEP_COUNT_ADDR, '0, data, acked);
        side_done = 1'b1;
      end
    join_none
    while (reg_req !== 1'b1) @(negedge reg_clk);
    repeat (2) @(posedge reg_clk);
    #2.5;
    core_reset_assert();
    cycles(25);
    core_reset_release();
    beat_hold_at = 8;
    while (!side_done) @(negedge reg_clk);
    if (!acked) fail("register read stalled by the core reset did not complete");

    // state after the reset
    status_expect(32'h0000_0001, "status after core reset");
    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT after core reset");
    reg_expect(CONTROL_ADDR, 32'd0, '1, "CONTROL after core reset");
    for (int l = 0; l < scen_first.size(); l += 3) reg_expect(LEVEL_BASE + 16'(l), 32'd0, '1, "level table after core reset");
    reg_expect(STEP_COUNT_ADDR, 32'd0, '1, "STEP_COUNT after core reset");
    reg_expect(ISSUE_COUNT_ADDR, 32'd0, '1, "ISSUE_COUNT after core reset");
    reg_expect(MARK_COUNT_ADDR, 32'd0, '1, "MARK_COUNT after core reset");
    reg_expect(MARK_BUSY_ADDR, 32'd0, '1, "MARK_BUSY_CYCLES after core reset");
    reg_wr(16'(4*cone + 3), rnd_word());
    status_expect(32'h1 | (32'h1 << STAGING_ERROR), "part 3 after a core reset discarded the staging");
    expect_list(cone, kept, "list word kept through core reset");
    reg_wr(STATUS_ADDR, STICKY_MASK);

    // a reset while idle, with a register access in the first cycle after it
    model.set_table(scen_first, scen_first.size());
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    cycles(10);
    core_reset_assert();
    cycles(12);
    rst_n = 1'b1;
    sb_active = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STATUS_ADDR;
    reg_reading = 1'b1;
    begin
      int waited = 0;
      do begin
        @(negedge reg_clk);
        if (++waited > 300) begin
          fail("no acknowledge for the access right after core reset");
          break;
        end
      end while (reg_ack !== 1'b1);
    end
    if ((reg_rdata & STATUS_MASK) !== 32'h1) fail($sformatf("status %h right after core reset, expected 1", reg_rdata));
    reg_req = 1'b0;

    // reload, enable and step again
    write_table(scen_first);
    enable_links();
    repeat (3) xchg_steps.push_back(random_exchange(30));
    gap_percent = 0;
    run_steps(3, 20000);
    settle();
    check_counters("after core reset");
  endtask

  task automatic test_reg_reset();
    logic [127:0] kept;
    logic [31:0] data;
    bit acked;
    int cone;

    foreach (eval_slots[p]) eval_slots[p] = 2 + rnd(6);
    delay_min = 5;
    delay_max = 40;
    power_up();

    // with test_mode high every clock runs, so the scenario is kept small
    build_random(test_mode ? 20 : 40, 16, !test_mode);
    enable_links();
    xchg_steps.push_back(random_exchange(30));
    run_steps(1, 20000);
    settle();

    cone = scen_cones[scen_cones.size() - 1];
    kept = model.list_word[cone];
    for (int k = 0; k < 3; k++) reg_wr(16'(4*cone + k), rnd_word());

    repeat (5) xchg_steps.push_back(random_exchange(35));
    start_step();
    wait_begun(2, 20000);
    reg_wr(LEVEL_BASE + 16'd1, 32'd5);
    reg_expect(STATUS_ADDR, 32'h1 << WRITE_REFUSED, 32'h1 << WRITE_REFUSED, "refused level write during a step");

    // abandon a read in progress
    side_done = 1'b0;
    fork
      begin
        reg_access(1'b0, ISSUE_COUNT_ADDR, '0, data, acked);
        side_done = 1'b1;
      end
    join_none
    while (reg_req !== 1'b1) @(negedge reg_clk);
    repeat (2) @(posedge reg_clk);
    #6.1;
    reg_abandon = 1'b1;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    while (!side_done) @(negedge reg_clk);
    reg_abandon = 1'b0;
    if (acked) fail("register access acknowledged across a register port reset");
    repeat (2) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high in register port reset");
    end
    #2.9 reg_rst_n = 1'b1;

    // an access in the first cycle after the reset
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = STATUS_ADDR;
    reg_reading = 1'b1;
    begin
      int waited = 0;
      do begin
        @(negedge reg_clk);
        if (++waited > 300) begin
          fail("no acknowledge for the access right after register port reset");
          break;
        end
      end while (reg_ack !== 1'b1);
    end
    if ((reg_rdata & (STICKY_MASK | (32'h1 << ENABLED))) !== (32'h1 << ENABLED))
      fail($sformatf("status %h right after register port reset, expected ENABLED and no sticky bit", reg_rdata));
    reg_req = 1'b0;

    // the scheduler kept running
    wait_done(2, 20000);
    run_steps(4, 20000);
    settle();
    reg_wr(16'(4*cone + 3), rnd_word());
    reg_expect(STATUS_ADDR, 32'h1 << STAGING_ERROR, 32'h1 << STAGING_ERROR, "part 3 after a register port reset");
    expect_list(cone, kept, "list word after a discarded staging");
    check_counters("register port reset");
  endtask

  task automatic test_registers();
    logic [127:0] word;
    logic [127:0] staged;
    logic [31:0] data;
    logic [2047:0] bits = '0;
    longint walked_before;
    logic [15:0] counters [$] = '{STEP_COUNT_ADDR, ISSUE_COUNT_ADDR, MARK_COUNT_ADDR, MARK_BUSY_ADDR};
    logic [15:0] unused [$] = '{16'h2047, 16'h207F, 16'h2080, 16'h3FFF, 16'h8000, 16'hFFFF};

    foreach (eval_slots[p]) eval_slots[p] = 4;
    power_up();

    // reset values and unused addresses
    status_expect(32'h1, "status after reset");
    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT reset value");
    reg_expect(CONTROL_ADDR, 32'd0, '1, "CONTROL reset value");
    foreach (counters[i]) reg_expect(counters[i], 32'd0, '1, "counter reset value");
    foreach (unused[i]) begin
      reg_wr(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'd0, '1, "unused address");
    end
    status_expect(32'h1, "status after writes to unused addresses");

    // level table and LEVEL_COUNT
    for (int l = 0; l < 64; l++) reg_wr(LEVEL_BASE + 16'(l), 32'hFFFF_C000 | 32'((l * 157) & 16'h3FFF));
    for (int l = 0; l < 64; l++) reg_expect(LEVEL_BASE + 16'(l), 32'((l * 157) & 16'h3FFF), '1, "level entry");
    reg_wr(LEVEL_COUNT_ADDR, 32'd64);
    reg_expect(LEVEL_COUNT_ADDR, 32'd64, '1, "LEVEL_COUNT 64");
    reg_wr(LEVEL_COUNT_ADDR, 32'd0);
    reg_expect(LEVEL_COUNT_ADDR, 32'd64, '1, "LEVEL_COUNT after writing 0");
    status_expect(32'h1 | (32'h1 << VALUE_REFUSED), "VALUE_REFUSED after LEVEL_COUNT 0");
    reg_wr(STATUS_ADDR, 32'h0);
    status_expect(32'h1 | (32'h1 << VALUE_REFUSED), "sticky bit kept after writing 0");
    reg_wr(STATUS_ADDR, 32'h1 << VALUE_REFUSED);
    status_expect(32'h1, "VALUE_REFUSED cleared by writing 1");
    reg_wr(LEVEL_COUNT_ADDR, 32'd65);
    reg_expect(LEVEL_COUNT_ADDR, 32'd64, '1, "LEVEL_COUNT after writing 65");
    status_expect(32'h1 | (32'h1 << VALUE_REFUSED), "VALUE_REFUSED after LEVEL_COUNT 65");
    reg_wr(STATUS_ADDR, 32'hFFFF_FFFF);
    status_expect(32'h1, "all sticky bits cleared");

    // list words and read-only counters
    word = {3'b0, 8'b1010_0101, 1'b0, 4'd8, 112'h0123_4567_89AB_CDEF_0246_8ACE_1357};
    write_list(3, word);
    expect_list(3, word, "list word read back");
    reg_wr(STEP_COUNT_ADDR, 32'h1234);
    reg_expect(STEP_COUNT_ADDR, 32'd0, '1, "STEP_COUNT is read-only");

    // staging errors
    write_list(10, list_word('{11}, '{0}, 1'b0));
    reg_wr(16'(4*10 + 3), 32'hFFFF_FFFF);
    status_expect(32'h1 | (32'h1 << STAGING_ERROR), "part 3 alone");
    expect_list(10, model.list_word[10], "word after part 3 alone");
    reg_wr(STATUS_ADDR, 32'h1 << STAGING_ERROR);

    write_list(12, list_word('{13}, '{0}, 1'b0));
    reg_wr(16'(4*11 + 0), 32'h1111_1111);
    reg_wr(16'(4*11 + 1), 32'h2222_2222);
    reg_wr(16'(4*12 + 2), 32'h3333_3333);
    reg_wr(16'(4*12 + 3), 32'h0);
    status_expect(32'h1 | (32'h1 << STAGING_ERROR), "parts of another cone");
    expect_list(12, model.list_word[12], "word after mixed parts");
    reg_wr(STATUS_ADDR, 32'h1 << STAGING_ERROR);
    reg_wr(16'(4*11 + 2), 32'h3333_3333);
    reg_wr(16'(4*11 + 3), 32'h0);
    status_expect(32'h1 | (32'h1 << STAGING_ERROR), "parts cleared by a retag");
    reg_wr(STATUS_ADDR, 32'h1 << STAGING_ERROR);

    write_list(13, list_word('{16}, '{0}, 1'b0));
    staged = list_word('{14, 15}, '{0, 1}, 1'b0);
    reg_wr(16'(4*13 + 2), staged[95:64]);
    reg_wr(16'(4*13 + 0), staged[31:0]);
    reg_wr(16'(4*13 + 1), staged[63:32]);
    reg_wr(16'(4*14 + 3), 32'h0);
    status_expect(32'h1 | (32'h1 << STAGING_ERROR), "part 3 of another cone");
    reg_wr(STATUS_ADDR, 32'h1 << STAGING_ERROR);
    reg_wr(16'(4*13 + 2), staged[95:64]);
    reg_wr(16'(4*13 + 0), staged[31:0]);
    reg_wr(16'(4*13 + 1), staged[63:32]);
    reg_expect(16'(4*13 + 0), model.list_word[13][31:0], '1, "a list read returns the memory, not the staging");
    reg_wr(16'(4*13 + 3), staged[127:96]);
    model.list_word[13] = staged;
    status_expect(32'h1, "parts out of order");
    expect_list(13, staged, "word written out of order");

    // scenario for the refused accesses
    write_table('{0, 100, 200});
    write_list(5, list_word('{10, 110, 210}, '{0, 0, 0}, 1'b0));
    write_list(2047, list_word('{300}, '{0}, 1'b1));
    write_list(0, list_word('{20}, '{0}, 1'b1));
    write_list(1, list_word('{30, 130}, '{0, 1}, 1'b0));
    enable_links();
    reg_expect(CONTROL_ADDR, 32'd1, '1, "CONTROL after enable");
    reg_wr(CONTROL_ADDR, 32'd0);
    reg_expect(CONTROL_ADDR, 32'd1, '1, "CONTROL.ENABLE written 0");
    status_expect(32'h9, "enabled and idle");

    // staging kept through a refused write
    staged = list_word('{50, 60, 70}, '{1, 0, 0}, 1'b0);
    for (int k = 0; k < 3; k++) reg_wr(16'(4*21 + k), staged[32*k +: 32]);
    bits[5] = 1'b1;
    xchg_steps.push_back(bits);
    begin
      int waited = 0;
      while (beats_coming < 8 && xchg_steps.size() > 0) begin
        @(negedge clk);
        if (++waited > 200) break;
      end
    end
    cycles(20);
    status_expect(32'h8 | (32'h1 << INTAKE_PENDING), "beats in, no step_start");
    walked_before = model.marks_walked;
    reg_wr(16'(4*22 + 0), 32'hDEAD_BEEF);
    reg_wr(LEVEL_BASE + 16'd1, 32'd150);
    reg_wr(LEVEL_COUNT_ADDR, 32'd2);
    reg_expect(16'(4*5 + 0), 32'd0, '1, "refused list read");
    status_expect(32'h4 | 32'h8 | (32'h1 << WRITE_REFUSED) | (32'h1 << READ_REFUSED), "refused accesses while intake pending");
    reg_expect(LEVEL_BASE + 16'd1, 32'd100, '1, "level entry after a refused write");
    reg_expect(LEVEL_COUNT_ADDR, 32'd3, '1, "LEVEL_COUNT after a refused write");
    reg_wr(STATUS_ADDR, STICKY_MASK);

    // refused while a step runs
    hold_returns = 1'b1;
    start_step();
    wait_begun(1, 2000);
    cycles(20);
    status_expect(32'h8 | (32'h1 << STEP_ACTIVE), "step active");
    reg_wr(LEVEL_BASE + 16'd2, 32'd7);
    status_expect(32'h8 | (32'h1 << STEP_ACTIVE) | (32'h1 << WRITE_REFUSED), "refused level write in a step");
    hold_returns = 1'b0;
    wait_done(1, 4000);
    settle();
    reg_wr(STATUS_ADDR, STICKY_MASK);

    // pending step_start without beats, then a list continuing past word 2047
    start_step();
    cycles(30);
    status_expect(32'h8, "step_start pending");
    reg_wr(16'(4*22 + 1), 32'h0);
    status_expect(32'h8 | (32'h1 << WRITE_REFUSED), "list write refused while a start is pending");
    reg_wr(STATUS_ADDR, STICKY_MASK);
    bits = '0;
    bits[2047] = 1'b1;
    bits[0] = 1'b1;
    xchg_steps.push_back(bits);
    wait_done(2, 4000);
    settle();
    reg_expect(STATUS_ADDR, 32'h1 << CONTINUE_ERROR, 32'h1 << CONTINUE_ERROR, "list continuing past word 2047");
    if (!model.continue_error) fail("model missed the continue error");
    reg_wr(STATUS_ADDR, 32'h1 << CONTINUE_ERROR);

    // the staging survived the refused list write
    reg_wr(16'(4*21 + 3), staged[127:96]);
    model.list_word[21] = staged;
    status_expect(32'h9, "part 3 after a refused write of another cone");
    expect_list(21, staged, "word staged across a refused write");

    reg_expect(MARK_COUNT_ADDR, 32'(model.marks_walked), '1, "MARK_COUNT");
    check_counters("registers");
  endtask

  task automatic test_step_edges();
    int first [$];
    logic [2047:0] bits = '0;

    foreach (eval_slots[p]) eval_slots[p] = 4;
    delay_min = 2;
    delay_max = 6;
    combine_percent = 50;
    power_up();
    for (int l = 0; l < 64; l++) first.push_back(64 * l);
    write_table(first);

    // two exchange cones mark block 200; blocks 3 and 40 both mark 100 with 40 returning late
    write_list(600, list_word('{3, 40, 200}, '{0, 0, 0}, 1'b0));
    write_list(601, list_word('{200, 201}, '{0, 0}, 1'b0));
    write_list(602, list_word('{100}, '{0}, 1'b0));
    write_list(603, list_word('{100, 101}, '{0, 0}, 1'b0));
    write_list(604, list_word('{330}, '{0}, 1'b0));
    write_list(605, list_word('{500, 600}, '{1, 1}, 1'b0));
    write_list(606, list_word('{700}, '{0}, 1'b0));
    model.set_changed(3, '{602});
    model.set_changed(40, '{603});
    model.set_changed(100, '{604});
    model.set_changed(330, '{605});
    block_delay[40] = 40;
    block_delay[330] = 80;
    enable_links();

    bits[600] = 1'b1;
    bits[601] = 1'b1;
    xchg_steps.push_back(bits);
    bits = '0;
    bits[606] = 1'b1;
    xchg_steps.push_back(bits);
    repeat (3) xchg_steps.push_back('0);

    // late step_done, with the last block returning next-step marks; beats 5 to 7 come after step_start
    beat_hold_at = 8;
    start_step();
    wait_begun(1, 2000);
    beat_hold_at = 5;
    wait_done(1, 4000);
    start_step();
    cycles(80);
    if (steps_begun != 1) fail("step began with five beats in");
    beat_hold_at = 8;
    wait_done(2, 4000);
    if (!expect_level.exists(500) || !expect_level.exists(600)) fail("next-step marks missing from the model");

    // idle steps through 64 levels
    for (int k = 3; k <= 5; k++) begin
      start_step();
      wait_done(k, 4000);
      $display("idle step %0d took %0d cycles", k, last_step_cycles);
      if (last_step_cycles > 24) fail($sformatf("idle step took %0d cycles", last_step_cycles));
    end

    // a changed cone queued behind the head of port 2 must keep the parity of its level: a block
    // of level 20 and one of level 23, which open with opposite parities, return five cones into
    // one walker bank, and only the last word of the fifth marks the level above; the first three
    // are chains that fill the bank, so the fourth waits at the head and the fifth behind it
    interleave = 1'b0;
    bits = '0;
    for (int i = 0; i < 2; i++) begin
      int level = 20 + 3*i;
      int base = 1200 + 48*i;
      for (int c = 0; c < 5; c++) begin
        int words = (c == 3) ? 1 : (c == 4) ? 6 : 4;
        for (int w = 0; w < words; w++) begin
          int far [$] = '{64*(50 + 5*i + c) + 8*w, 64*(50 + 5*i + c) + 8*w + 1};
          if (c == 4 && w == words - 1) write_list(base + 8*c + w, list_word('{64*(level + 1) + 5}, '{0}, 1'b0));
          else write_list(base + 8*c + w, list_word(far, '{0, 0}, w < words - 1));
        end
      end
      for (int j = 0; j < 2; j++) begin
        int blocks [$];
        bit flags [$];
        for (int k = 0; k < 8; k++) begin
          blocks.push_back(64*level + 16*j + k);
          flags.push_back(1'b0);
          block_delay[64*level + 16*j + k] = 10;
        end
        write_list(610 + 2*i + j, list_word(blocks, flags, 1'b0));
        bits[610 + 2*i + j] = 1'b1;
      end
      model.set_changed(64*level, '{base, base + 8, base + 16, base + 24, base + 32});
      port_two_owner[level] = 64*level;
    end
    xchg_steps.push_back(bits);
    start_step();
    wait_done(6, 4000);
    foreach (port_two_owner[level]) fail($sformatf("no block of level %0d issued on port 2", level));
    interleave = 1'b1;

    settle();
    check_counters("step edges");
  endtask

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    test_mode = $test$plusargs("test_mode");
    small_levels = $test$plusargs("small_levels");
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("run %s seed %0d, MARK_LANES %0d, test_mode %0d", test_name, seed, LANES, test_mode);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random(10);
      "backpressure": test_backpressure(5);
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "step_edges": test_step_edges();
      default: fail({"unknown test ", test_name});
    endcase
    cycles(20);
    $display("steps %0d, blocks issued %0d, %0d cycles", steps_done, issue_count, cycle);
    $display("widest level %0d words, %0d words shared by levels, %0d repeat marks from returns",
             model.widest_level_words, model.shared_words, model.repeat_marks);
    finish_run();
  end

endmodule
