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

  // reset timing of the released RTL: the links and step_done are low within LINK_FALL_CYCLES core cycles of
  // rst_n falling, the core reset synchronizer releases RESET_RELEASE_EDGES core edges after rst_n rises
  // (at once with test_mode), and a CONTROL.ENABLE write held up by a core reset raises the links
  // ENABLE_LINK_EDGES edges after that
  localparam int LINK_FALL_CYCLES = 1;
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int ENABLE_LINK_EDGES = 4;

  // handshake timing: reg_ack rises at the third reg_clk edge after the core side acts and at the fifth of an
  // access, whose first edge is the third after a register port reset ends (the first with test_mode)
  localparam int ACK_REG_EDGES = 3;
  localparam int ACCESS_ACK_EDGE = 5;
  localparam int REG_RELEASE_EDGES = 2;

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

  // the core clock can be held low, as while the exchange lanes are not locked
  bit clk_hold = 1'b0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk & ~clk_hold;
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
    print_latency();
    print_full_pass();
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
  longint accept_edges [$];

  // intake timing model
  bit intake_model = 1'b0;
  bit model_ready = 1'b0;
  bit model_port_full = 1'b0;
  int model_port [8];
  int model_work [8];
  int model_beats = 0;

  // return latency measurement
  bit measure_latency = 1'b0;
  bit latency_armed = 1'b0;
  longint latency_edge = 0;
  bit latency_deps [int];
  string latency_case = "";
  int latency_source = 0;
  int latency_delay = 0;
  int latency_limit = 0;
  string case_name [int];
  int case_limit [int];
  bit unmeasured [int];
  int latency_max = -1;
  int latency_count = 0;
  bit latency_printed = 1'b0;
  string latency_misses [$];

  // fast returns: a measured block returns at the second edge after its issue edge plus fast_delay
  bit fast_returns = 1'b0;
  int fast_delay = 0;
  int fast_count = 0;

  // full bitmap pass
  bit pass_active = 1'b0;
  bit pass_done = 1'b0;
  bit pass_printed = 1'b0;
  int pass_issues = 0;
  longint pass_first_edge = 0;
  longint pass_last_edge = 0;

  // the latency figure also stands when the run ends early
  function automatic void print_latency();
    if (!measure_latency || latency_printed) return;
    latency_printed = 1'b1;
    $display("FIGURE return_latency %0d", latency_max);
  endfunction

  function automatic void print_full_pass();
    if (!pass_done || pass_printed) return;
    pass_printed = 1'b1;
    $display("FIGURE full_pass_cycles %0d", pass_last_edge - pass_first_edge);
  endfunction

  // evaluation side state
  int job_block [int];
  int job_port [int];
  int job_level [int];
  int job_step [int];
  longint job_ready [int];
  longint job_issue [int];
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
    job_issue.delete();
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
    job_issue[id] = cycle;
    job_sent[id] = 0;
    job_combine[id] = rnd(100) < combine_percent;
    port_jobs[port].push_back(id);
    job_serial[id] = serial_returns && case_name.exists(block);
    if (job_serial[id]) serial_queue.push_back(id);
    if (fast_returns && case_name.exists(block)) job_ready[id] = cycle + 1 + fast_delay;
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
      // a beat offered one cycle ahead of each fast return
      if (fast_returns && paced && xchg_steps.size() > 0 && beats_coming < 8) begin
        foreach (job_ready[id]) begin
          if (job_ready[id] == cycle + 1 && case_name.exists(job_block[id])) beat_requests++;
        end
      end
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
      accept_edges.push_back(cycle + 1);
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

  int start_at_edge = 0;

  function automatic void drive_start();
    step_start = 1'b0;
    if (start_at_edge > 0 && closing_edge() == start_at_edge) begin
      start_at_edge = 0;
      start_requests++;
    end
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

  // intake timing

  function automatic int lane_cones(logic [255:0] beat, int lane);
    int count = 0;
    for (int m = 0; m < 32; m++) count += int'(beat[8*m + lane]);
    return count;
  endfunction

  // the port beat moves to the working register in the cycle in which every lane emits its last cone, and
  // ready needs a free port register or an empty working register in the next cycle
  function automatic void check_intake();
    bit done = 1'b1;
    bit empty = 1'b1;
    bit advance;
    bit accept;
    if (!intake_model) return;
    if (xchg_ready !== model_ready) begin
      fail($sformatf("xchg_ready %b after %0d beats, the intake timing gives %b", xchg_ready, model_beats, model_ready));
      intake_model = 1'b0;
      return;
    end
    accept = xchg_valid && model_ready;
    foreach (model_work[j]) if (model_work[j] > 1) done = 1'b0;
    advance = done && model_port_full;
    foreach (model_work[j]) begin
      if (advance) model_work[j] = model_port[j];
      else if (model_work[j] > 0) model_work[j]--;
      if (model_work[j] != 0) empty = 1'b0;
    end
    model_port_full = accept || (model_port_full && !advance);
    if (accept) foreach (model_port[j]) model_port[j] = lane_cones(xchg_data, j);
    if (accept) model_beats++;
    model_ready = (model_beats < 8) && (!model_port_full || empty);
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
    // a miss is listed and failed at the end of the run, after the figure, so that every case is measured
    if (latency_armed && latency_deps.exists(block)) begin
      int cycles = int'(cycle - latency_edge);
      string line = $sformatf("%s, block %0d to %0d, d %0d: %0d cycles", latency_case, latency_source, block, latency_delay, cycles);
      $display("latency %s", line);
      if (cycles > latency_limit) latency_misses.push_back($sformatf("%s, limit %0d", line, latency_limit));
      if (cycles > latency_max) latency_max = cycles;
      if (fast_returns && latency_delay != fast_delay)
        fail($sformatf("fast return of block %0d sampled with d %0d, the step gives %0d", latency_source, latency_delay, fast_delay));
      if (fast_returns) fast_count++;
      else latency_count++;
      latency_armed = 1'b0;
    end
    if (pass_active && in_step) begin
      if (pass_issues == 0) pass_first_edge = cycle;
      pass_last_edge = cycle;
      pass_issues++;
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
          latency_source = block;
          latency_limit = case_limit[block];
          latency_delay = int'(cycle - job_issue[id]) - 2;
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
      job_issue.delete(id);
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
    if ((rst_n === 1'b0 && reset_cycles > LINK_FALL_CYCLES) || (rst_n === 1'b1 && !links_allowed)) begin
      if (iss_link_up !== 1'b0 || xchg_link_up !== 1'b0) fail("link output high in core reset or before CONTROL.ENABLE");
    end
    if (iss_link_up !== 1'b1 && (iss_valid !== '0 || ret_credit !== '0)) fail("issue or return credit while iss_link_up is low");
    if (xchg_link_up !== 1'b1 && xchg_ready !== 1'b0) fail("xchg_ready high while xchg_link_up is low");
    if (rst_n === 1'b0 && reset_cycles > LINK_FALL_CYCLES && step_done !== 1'b0) fail("step_done in core reset");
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
    check_intake();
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

  // reg_clk edges, counted for the handshake timing at the resets
  longint reg_edges = 0;
  longint ack_rise_edge = 0;
  longint reg_release_edge = 0;
  longint reg_edges_at [1:8];

  always @(posedge reg_clk) reg_edges++;

  always @(posedge reg_rst_n) reg_release_edge = reg_edges;

  always @(posedge rst_n) begin
    for (int k = 1; k <= 8; k++) begin
      @(posedge clk);
      reg_edges_at[k] = reg_edges;
    end
  end

  // no acknowledge while the port is in reset
  always @(posedge reg_ack) begin
    ack_rise_edge = reg_edges;
    if (reg_x_checks && reg_rst_n === 1'b0) fail("reg_ack rose in register port reset");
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
    // the reset pins fall just after time 0, so that a synchronizer stage that the simulator starts at 1
    // sees the edge of its clear
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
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

  // reset lengths of the reset runs
  localparam int RESET_HOLD_CYCLES = 40;
  localparam int STALL_RESET_CYCLES = 24;
  localparam int REG_RESET_HOLD_CYCLES = 5;

  // core side of the register port, timed from the ports. The front end passes a request on at the second
  // reg_clk edge after reg_req rises, the request synchronizer takes two core edges, the core side samples
  // the request at the next edge and acts at the one after, and a list read takes two more for its word.
  localparam int FRONT_EDGES = 2;
  localparam int CROSSING_EDGES = 2;
  localparam int LIST_READ_EDGES = 2;

  localparam int CORE_IDLE = 0;
  localparam int CORE_SAMPLE = 1;
  localparam int CORE_LIST_READ = 2;
  localparam int CORE_DONE = 3;
  localparam string PHASE_NAME [4] = '{"idle", "sample", "list read", "done"};

  int front_edges = 0;
  int core_edges = 0;

  always @(posedge reg_clk) begin
    if (reg_req !== 1'b1 || reg_rst_n !== 1'b1) front_edges <= 0;
    else if (front_edges < FRONT_EDGES) front_edges <= front_edges + 1;
  end

  always @(posedge clk) begin
    if (front_edges < FRONT_EDGES) core_edges <= 0;
    else core_edges <= core_edges + 1;
  end

  realtime reg_rise_ns = 0.0;
  realtime reg_period_ns = 10.0;
  realtime clk_rise_ns = 0.0;
  realtime clk_period_ns = 1.0;

  always @(posedge reg_clk) begin
    reg_period_ns = $realtime - reg_rise_ns;
    reg_rise_ns = $realtime;
  end

  always @(posedge clk) begin
    clk_period_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  // the core edge that closes the current cycle, counted from the front end passing the request on, 0 before
  function automatic int closing_edge();
    if (front_edges == FRONT_EDGES) return core_edges + 1;
    if (front_edges == FRONT_EDGES - 1 && reg_clk === 1'b0 && reg_rise_ns + reg_period_ns < clk_rise_ns + clk_period_ns) return 1;
    return 0;
  endfunction

  // state of the core side in the current cycle, which a reset asserted now lands in
  function automatic int core_phase(bit list_read);
    int edge_number = closing_edge();
    if (edge_number <= CROSSING_EDGES + 1) return CORE_IDLE;
    if (edge_number == CROSSING_EDGES + 2) return CORE_SAMPLE;
    if (list_read && edge_number <= CROSSING_EDGES + 2 + LIST_READ_EDGES) return CORE_LIST_READ;
    return CORE_DONE;
  endfunction

  // register access in the background, for resets that meet it
  logic [31:0] side_data = '0;
  bit side_acked = 1'b0;

  task automatic start_side_access(bit write, logic [15:0] addr, logic [31:0] wdata);
    side_done = 1'b0;
    side_acked = 1'b0;
    fork
      begin
        logic [31:0] data;
        bit acked;
        reg_access(write, addr, wdata, data, acked);
        side_data = data;
        side_acked = acked;
        side_done = 1'b1;
      end
    join_none
    @(posedge reg_req);
  endtask

  task automatic wait_side_access();
    int waited = 0;
    while (!side_done) begin
      @(negedge reg_clk);
      if (++waited > 400) begin
        fail("register access did not end");
        finish_run();
      end
    end
  endtask

  task automatic hold_core_reset(int count, output bit acked_in_reset);
    acked_in_reset = 1'b0;
    core_reset_assert();
    repeat (count) begin
      @(negedge clk);
      if (reg_ack === 1'b1) acked_in_reset = 1'b1;
    end
    core_reset_release();
  endtask

  // core edge after rst_n rises at which a stalled access is carried out
  function automatic int stalled_act_edge(bit list_read);
    return (test_mode ? 0 : RESET_RELEASE_EDGES) + 2 + (list_read ? LIST_READ_EDGES : 0);
  endfunction

  task automatic check_stalled_ack(bit list_read, string what);
    longint expected = reg_edges_at[stalled_act_edge(list_read)] + ACK_REG_EDGES;
    if (ack_rise_edge != expected)
      fail($sformatf("%s: reg_ack rose %0d reg_clk edges after the core side acted, expected %0d", what,
                     ack_rise_edge - reg_edges_at[stalled_act_edge(list_read)], ACK_REG_EDGES));
  endtask

  // an access that a core reset meets before its core side has acted waits for the end of the reset and is
  // then carried out; one that has acted completes without waiting, and the reset clears what it wrote
  function automatic bit stalled_by_core_reset(int phase);
    return phase != CORE_DONE;
  endfunction

  // a core reset in every core cycle of a register read, a list read and a LEVEL write, from the rise of
  // reg_req to reg_ack; the scheduler is idle with its links down
  task automatic core_reset_sweep(int cone);
    string kind_name [3] = '{"register read", "list read", "level write"};
    int landed [3][4];
    int resets = 0;

    for (int kind = 0; kind < 3; kind++) begin
      int offset = 0;
      int last_edge = 0;
      int retries = 0;
      for (int p = 0; p < 4; p++) landed[kind][p] = 0;

      while (offset < 80) begin
        logic [15:0] addr;
        logic [31:0] wdata = '0;
        logic [31:0] previous = '0;
        logic [31:0] expected;
        int edge_number;
        int phase;
        bit stalled;
        bit acked_in_reset;

        if (kind == 0) begin
          addr = LEVEL_COUNT_ADDR;
          previous = 32'(2 + rnd(63));
          reg_wr(addr, previous);
        end else if (kind == 1) begin
          addr = 16'(4*cone + offset % 4);
          previous = model.list_word[cone][32*(offset % 4) +: 32];
        end else begin
          addr = LEVEL_BASE + 16'(1 + rnd(63));
          wdata = 32'(1 + rnd(16383));
        end

        start_side_access(kind == 2, addr, wdata);
        repeat (offset) @(negedge clk);
        edge_number = closing_edge();
        phase = core_phase(kind == 1);

        // acknowledged: the sweep has passed the access
        if (reg_ack === 1'b1) begin
          wait_side_access();
          break;
        end

        // the register clock drifts against the core clock, so a step of one cycle from reg_req can skip a core
        // edge; the skipped edge is then taken from the next access, which leaves this one alone
        if (edge_number > last_edge + 1 && retries < 8) begin
          wait_side_access();
          retries++;
          offset--;
          continue;
        end
        if (edge_number > 0) last_edge = edge_number;

        landed[kind][phase]++;
        resets++;
        stalled = stalled_by_core_reset(phase);
        hold_core_reset(RESET_HOLD_CYCLES, acked_in_reset);
        wait_side_access();
        if (trace) $display("%0d core reset %0d cycles after reg_req, %s %s, edge %0d", cycle, offset, kind_name[kind], PHASE_NAME[phase], edge_number);

        if (!side_acked) begin
          fail($sformatf("%s met by a core reset in the %s state was not acknowledged", kind_name[kind], PHASE_NAME[phase]));
        end else if (stalled && acked_in_reset) begin
          fail($sformatf("%s met by a core reset in the %s state was acknowledged in the reset", kind_name[kind], PHASE_NAME[phase]));
        end else if (!stalled && !acked_in_reset) begin
          fail($sformatf("%s met by a core reset in the %s state waited for the end of the reset", kind_name[kind], PHASE_NAME[phase]));
        end else if (stalled) begin
          check_stalled_ack(kind == 1, $sformatf("%s stalled in the %s state", kind_name[kind], PHASE_NAME[phase]));
        end

        if (kind == 0) begin
          expected = stalled ? 32'd1 : previous;
          if (side_data !== expected)
            fail($sformatf("LEVEL_COUNT read met by a core reset in the %s state returned %h, expected %h", PHASE_NAME[phase], side_data, expected));
          reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT after a core reset");
        end else if (kind == 1) begin
          if (side_data !== previous)
            fail($sformatf("list read met by a core reset in the %s state returned %h, expected %h", PHASE_NAME[phase], side_data, previous));
          status_expect(32'h1, "status after a list read met by a core reset");
        end else begin
          expected = stalled ? (wdata & 32'h3FFF) : 32'd0;
          reg_expect(addr, expected, '1, $sformatf("LEVEL write met by a core reset in the %s state", PHASE_NAME[phase]));
        end
        offset++;
      end

      $display("core reset sweep, %s: idle %0d, sample %0d, list read %0d, done %0d", kind_name[kind],
               landed[kind][CORE_IDLE], landed[kind][CORE_SAMPLE], landed[kind][CORE_LIST_READ], landed[kind][CORE_DONE]);
      for (int p = 0; p < 4; p++) begin
        if (landed[kind][p] == 0 && (p != CORE_LIST_READ || kind == 1))
          fail($sformatf("no core reset landed in the %s state of a %s", PHASE_NAME[p], kind_name[kind]));
      end
    end
    $display("core reset sweep: %0d resets", resets);
  endtask

  function automatic int stalled_enable_cycles();
    return (test_mode ? 0 : RESET_RELEASE_EDGES) + ENABLE_LINK_EDGES;
  endfunction

  // a LEVEL write and a CONTROL.ENABLE write held up by a core reset; leaves the links up with the table not
  // reloaded, so the caller resets the core again
  task automatic stalled_writes();
    bit acked_in_reset;
    int waited;

    // LEVEL write: taken after the reset, into the cleared table
    reg_wr(LEVEL_COUNT_ADDR, 32'd9);
    start_side_access(1'b1, LEVEL_BASE + 16'd6, 32'd1234);
    hold_core_reset(STALL_RESET_CYCLES, acked_in_reset);
    wait_side_access();
    if (!side_acked || acked_in_reset) fail("LEVEL write stalled by a core reset did not complete after it");
    check_stalled_ack(1'b0, "stalled LEVEL write");
    reg_expect(LEVEL_BASE + 16'd6, 32'd1234, '1, "LEVEL write stalled by a core reset");
    reg_expect(LEVEL_BASE + 16'd5, 32'd0, '1, "level entry beside a stalled write");
    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT after a stalled LEVEL write");

    // CONTROL.ENABLE write: the links rise a fixed time after the reset, with LEVEL_COUNT still 1
    reg_wr(LEVEL_COUNT_ADDR, 32'd9);
    start_side_access(1'b1, CONTROL_ADDR, 32'h1);
    core_reset_assert();
    cycles(STALL_RESET_CYCLES);
    rst_n = 1'b1;
    links_allowed = 1'b1;
    waited = 0;
    xchg_steps.push_back(random_exchange(20));
    while (iss_link_up !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
      if (waited == 1) begin
        junk_cycles = 3;
        sb_active = 1'b1;
      end
    end
    if (waited != stalled_enable_cycles() || xchg_link_up !== 1'b1 || xchg_ready !== 1'b0)
      fail($sformatf("stalled CONTROL.ENABLE write: iss_link_up %b, xchg_link_up %b and xchg_ready %b %0d cycles after the core reset, expected both links high and ready low after %0d",
                     iss_link_up, xchg_link_up, xchg_ready, waited, stalled_enable_cycles()));
    @(negedge clk);
    if (xchg_ready !== 1'b1) fail("xchg_ready did not rise in the cycle after the links rose on a stalled enable");
    wait_side_access();
    if (!side_acked) fail("CONTROL.ENABLE write stalled by a core reset was not acknowledged");
    check_stalled_ack(1'b0, "stalled CONTROL.ENABLE write");
    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT with the links up after a stalled enable");
    reg_expect(LEVEL_BASE + 16'd1, 32'd0, '1, "level table with the links up after a stalled enable");
    status_expect(32'h8 | (32'h1 << INTAKE_PENDING), "status after a stalled enable, beats in");

    // the reload is refused once beats of a step are in
    waited = 0;
    while (beats_coming < 8 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    cycles(10);
    reg_wr(LEVEL_BASE + 16'd1, 32'd100);
    reg_wr(LEVEL_COUNT_ADDR, 32'd2);
    status_expect(32'h8 | (32'h1 << INTAKE_PENDING) | (32'h1 << WRITE_REFUSED), "reload after a stalled enable with beats in");
    reg_expect(LEVEL_BASE + 16'd1, 32'd0, '1, "level entry refused after a stalled enable");
    reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT refused after a stalled enable");
  endtask

  // a write abandoned by a register port reset stays applied when its core side has acted
  function automatic bit abandoned_write_applied(int phase);
    return phase == CORE_DONE;
  endfunction

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #0.1;
    if (reg_ack !== 1'b0 || reg_rdata !== '0) fail("reg_ack or reg_rdata high after the first reg_clk edge of a register port reset");
    repeat (REG_RESET_HOLD_CYCLES - 1) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high in register port reset");
    #2.9 reg_rst_n = 1'b1;
  endtask

  // a register port reset in every reg_clk cycle of a LEVEL_COUNT read and of a LEVEL write, from the rise
  // of reg_req to the fall of reg_ack, with VALUE_REFUSED set before each; the requester drops reg_req in
  // the reset
  task automatic reg_reset_sweep();
    string kind_name [2] = '{"LEVEL_COUNT read", "LEVEL write"};
    logic [31:0] count_value;
    int applied [2];
    int met [4];

    reg_rd(LEVEL_COUNT_ADDR, count_value);
    for (int kind = 0; kind < 2; kind++) begin
      int offset = 0;
      applied[0] = 0;
      applied[1] = 0;
      while (offset < 30) begin
        logic [15:0] addr = (kind == 0) ? LEVEL_COUNT_ADDR : LEVEL_BASE + 16'(1 + rnd(63));
        logic [31:0] wdata = 32'(rnd(16384));
        logic [31:0] previous;
        logic [31:0] readback;
        int phase;

        reg_wr(LEVEL_COUNT_ADDR, 32'd0);
        if (kind == 1) reg_rd(addr, previous);
        start_side_access(kind == 1, addr, wdata);
        repeat (offset) @(posedge reg_clk);
        #1.3;

        // the access has ended: the sweep has passed it
        if (side_done && reg_ack === 1'b0) break;

        phase = core_phase(1'b0);
        reg_abandon = 1'b1;
        assert_reg_reset();
        wait_side_access();
        reg_abandon = 1'b0;
        if (trace) $display("%0d register port reset %0d cycles after reg_req, %s, core side %s, acknowledged %b", cycle, offset, kind_name[kind], PHASE_NAME[phase], side_acked);

        if (kind == 0) begin
          if (side_acked && side_data !== count_value) fail($sformatf("LEVEL_COUNT read %h at a register port reset, expected %h", side_data, count_value));
        end else begin
          reg_rd(addr, readback);
          if (readback === (wdata & 32'h3FFF) && readback !== previous) applied[1]++;
          else applied[0]++;
          if (side_acked && readback !== (wdata & 32'h3FFF)) begin
            fail($sformatf("acknowledged LEVEL write lost at a register port reset: %h, expected %h", readback, wdata & 32'h3FFF));
          end else if (abandoned_write_applied(phase) && readback !== (wdata & 32'h3FFF)) begin
            fail($sformatf("LEVEL write whose core side had acted was lost at a register port reset: %h, expected %h", readback, wdata & 32'h3FFF));
          end else if (!abandoned_write_applied(phase) && !side_acked && readback !== previous) begin
            fail($sformatf("LEVEL write abandoned in the %s state of its core side took effect: %h, expected %h", PHASE_NAME[phase], readback, previous));
          end
        end
        reg_expect(STATUS_ADDR, 32'h0, STICKY_MASK, "sticky errors after a register port reset");
        reg_expect(LEVEL_COUNT_ADDR, count_value, '1, "LEVEL_COUNT after a register port reset");
        offset++;
      end
      if (kind == 1) begin
        $display("register port reset sweep, %s: %0d cycles, applied in %0d, not in %0d", kind_name[kind], offset, applied[1], applied[0]);
        if (applied[0] == 0 || applied[1] == 0) fail("register port reset sweep did not show both outcomes of a LEVEL write");
      end else begin
        $display("register port reset sweep, %s: %0d cycles", kind_name[kind], offset);
      end
      if (offset < 9) fail($sformatf("register port reset sweep of a %s ended after %0d cycles", kind_name[kind], offset));
    end

    // a LEVEL write with the reset one core cycle at a time around the act of its core side
    foreach (met[p]) met[p] = 0;
    for (int target = 1; target <= CROSSING_EDGES + 4; target++) begin
      logic [15:0] addr = LEVEL_BASE + 16'(1 + rnd(63));
      logic [31:0] wdata = 32'(rnd(16384));
      logic [31:0] previous;
      int phase;
      int waited = 0;

      reg_rd(addr, previous);
      start_side_access(1'b1, addr, wdata);
      while (closing_edge() != target && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      phase = core_phase(1'b0);
      reg_abandon = 1'b1;
      assert_reg_reset();
      wait_side_access();
      reg_abandon = 1'b0;
      if (side_acked) fail("LEVEL write acknowledged across a register port reset at its core side");
      met[phase]++;
      reg_expect(addr, abandoned_write_applied(phase) ? wdata & 32'h3FFF : previous, '1,
                 $sformatf("LEVEL write abandoned in the %s state of its core side", PHASE_NAME[phase]));
    end
    if (met[CORE_IDLE] == 0 || met[CORE_SAMPLE] == 0 || met[CORE_DONE] == 0)
      fail("register port reset did not meet the idle, sample and done states of a LEVEL write");
  endtask

  function automatic int held_ack_edges();
    return (test_mode ? 0 : REG_RELEASE_EDGES) + ACCESS_ACK_EDGE;
  endfunction

  // reg_req held high through a register port reset: a STATUS read, a LEVEL write and a LIST part 3 run again
  // after the reset and are acknowledged; the part 3 then finds the staging cleared
  task automatic held_request();
    int cone = 1900;
    logic [127:0] word = '0;

    write_list(cone, word);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        logic [15:0] addr;
        logic [31:0] wdata = rnd_word();
        logic [127:0] staged = {rnd_word(), rnd_word(), rnd_word(), rnd_word()};
        int phase;

        if (kind == 0) begin
          addr = STATUS_ADDR;
        end else if (kind == 1) begin
          addr = LEVEL_BASE + 16'(1 + rnd(63));
        end else begin
          addr = 16'(4*cone + 3);
          for (int k = 0; k < 3; k++) reg_wr(16'(4*cone + k), staged[32*k +: 32]);
          wdata = staged[127:96];
        end
        start_side_access(kind != 0, addr, wdata);
        repeat (offset) @(posedge reg_clk);
        #1.3;
        if (reg_ack === 1'b1 || side_done) begin
          wait_side_access();
          break;
        end
        phase = core_phase(1'b0);
        assert_reg_reset();
        wait_side_access();
        if (!side_acked || ack_rise_edge != reg_release_edge + held_ack_edges())
          fail($sformatf("request held through a register port reset: acknowledged %b at reg_clk edge %0d after the reset, expected %0d",
                         side_acked, ack_rise_edge - reg_release_edge, held_ack_edges()));
        if (kind == 0 && side_acked && (side_data & STICKY_MASK) !== 32'h0)
          fail($sformatf("status %h read after a register port reset, expected no sticky bit", side_data));
        if (kind == 1) reg_expect(addr, wdata & 32'h3FFF, '1, "LEVEL write held through a register port reset");
        if (kind == 2) begin
          if (abandoned_write_applied(phase)) word = staged;
          expect_list(cone, word, $sformatf("part 3 held through a register port reset in the %s state", PHASE_NAME[phase]));
          reg_expect(STATUS_ADDR, 32'h1 << STAGING_ERROR, STICKY_MASK, "part 3 run again after a register port reset");
          reg_wr(STATUS_ADDR, STICKY_MASK);
        end
      end
    end
  endtask

  task automatic wait_ack(logic level, int limit, output bit seen);
    int waited = 0;
    seen = 1'b0;
    while (waited < limit) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === level) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // A read left acknowledged with reg_req high, then a register port reset with clk stopped. The core side
  // keeps its acknowledge until clk runs again, so a new read must wait for clk and return its own data.
  task automatic stale_acknowledge();
    bit seen;
    bit early;

    reg_wr(LEVEL_COUNT_ADDR, 32'd5);
    reg_wr(LEVEL_BASE + 16'd3, 32'h77);

    // LEVEL_COUNT read, reg_req kept high after its acknowledge
    wait_ack(1'b0, 300, seen);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = LEVEL_COUNT_ADDR;
    reg_reading = 1'b1;
    wait_ack(1'b1, 300, seen);
    if (!seen || reg_rdata !== 32'd5) fail($sformatf("LEVEL_COUNT read before the clock stop: acknowledged %b with %h, expected 5", seen, reg_rdata));

    // clk stops, then the register port reset with the request dropped in it
    @(negedge clk);
    clk_hold = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // LEVEL[3] read three cycles later, clk still stopped
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = LEVEL_BASE + 16'd3;
    wait_ack(1'b1, 300, early);
    if (early) fail($sformatf("reg_ack rose with %h while clk was stopped, before the core side had run", reg_rdata));

    clk_hold = 1'b0;
    if (!early) wait_ack(1'b1, 300, seen);
    if (!early && !seen) fail("no acknowledge of the LEVEL[3] read after clk ran again");
    else if (reg_rdata !== 32'h77) fail($sformatf("LEVEL[3] read after the clock stop returned %h, expected 77", reg_rdata));
    reg_req = 1'b0;
    wait_ack(1'b0, 300, seen);
    if (!seen) fail("reg_ack did not fall after the read with clk stopped");
    reg_expect(LEVEL_COUNT_ADDR, 32'd5, '1, "LEVEL_COUNT after the read with clk stopped");
    reg_expect(LEVEL_BASE + 16'd3, 32'h77, '1, "LEVEL[3] after the read with clk stopped");
  endtask

  // both resets over a LIST part 3 write, before and after its core side acts: the access is abandoned, the
  // word is written only if the core side has acted, and LEVEL_COUNT takes its reset value
  task automatic both_resets();
    int cone = 1900;
    logic [127:0] word = '0;
    int targets [2] = '{CROSSING_EDGES + 1, CROSSING_EDGES + 3};

    write_list(cone, word);
    foreach (targets[i]) begin
      logic [127:0] staged = {rnd_word(), rnd_word(), rnd_word(), rnd_word()};
      int phase;
      int waited = 0;

      reg_wr(LEVEL_COUNT_ADDR, 32'd7);
      for (int k = 0; k < 3; k++) reg_wr(16'(4*cone + k), staged[32*k +: 32]);
      start_side_access(1'b1, 16'(4*cone + 3), staged[127:96]);
      while (closing_edge() != targets[i] && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      phase = core_phase(1'b0);
      reg_abandon = 1'b1;
      core_reset_assert();
      reg_rst_n = 1'b0;
      cycles(RESET_HOLD_CYCLES);
      core_reset_release();
      @(negedge reg_clk);
      #2.9 reg_rst_n = 1'b1;
      wait_side_access();
      reg_abandon = 1'b0;
      if (side_acked) fail("LIST part 3 acknowledged across both resets");
      if (abandoned_write_applied(phase)) word = staged;
      model.list_word[cone] = word;
      expect_list(cone, word, $sformatf("part 3 met by both resets in the %s state", PHASE_NAME[phase]));
      reg_expect(LEVEL_COUNT_ADDR, 32'd1, '1, "LEVEL_COUNT after both resets");
      status_expect(32'h1, "status after both resets");
    end
  endtask

  // a dropped step_start sets START_DROPPED at the second core edge after the edge that takes it
  localparam int DROP_EDGES = 2;

  // a W1C write of START_DROPPED met by a dropped step_start whose set comes one cycle before the clear to two
  // cycles after it; a start must be pending and the links up
  task automatic sticky_race();
    for (int shift = -1; shift <= 2; shift++) begin
      logic [31:0] data;

      start_step();
      cycles(8);
      reg_expect(STATUS_ADDR, 32'h1 << START_DROPPED, 32'h1 << START_DROPPED, "START_DROPPED before the race");
      start_side_access(1'b1, STATUS_ADDR, 32'h1 << START_DROPPED);
      start_at_edge = CROSSING_EDGES + 2 - DROP_EDGES + shift;
      wait_side_access();
      if (start_at_edge != 0) fail("step_start not placed against the STATUS write");
      start_at_edge = 0;
      reg_rd(STATUS_ADDR, data);
      if (data[START_DROPPED] !== (shift >= 0))
        fail($sformatf("START_DROPPED %b after its clear met a dropped step_start set %0d cycles after it, expected %b",
                       data[START_DROPPED], shift, shift >= 0));
    end
    reg_wr(STATUS_ADDR, 32'h1 << START_DROPPED);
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

  // level starts on every low bit pattern

  int unaligned_cone = 1840;

  // one step whose exchange cones mark the given blocks in the current step, eight to a list
  task automatic mark_step(int blocks [$]);
    logic [2047:0] bits = '0;
    int none [$];
    for (int i = 0; i < blocks.size(); i += 8) begin
      int part [$];
      bit flags [$];
      for (int k = i; k < i + 8 && k < blocks.size(); k++) begin
        part.push_back(blocks[k]);
        flags.push_back(1'b0);
        model.set_changed(blocks[k], none);
      end
      write_list(unaligned_cone, list_word(part, flags, 1'b0));
      bits[unaligned_cone] = 1'b1;
      unaligned_cone++;
    end
    xchg_steps.push_back(bits);
    run_steps(1, 20000);
  endtask

  // Each start residue modulo 8 gets every level size from 1 to 7 once, taking the smallest size not yet
  // used at the residue reached. A lookup that compares a block with one bit inverted, or one off, then
  // opens a level that holds a block of the level above or skips part of its own in one of the steps.
  task automatic unaligned_levels();
    int first [$];
    int all [$];
    bit used [8][8];
    int position = 8 * (1 + rnd(1500)) + rnd(8);
    int level_count;

    first.push_back(0);
    for (int r = 0; r < 8; r++) begin
      for (int size = 0; size < 8; size++) used[r][size] = 1'b0;
    end
    forever begin
      int size = 1;
      first.push_back(position);
      while (size < 8 && used[position % 8][size]) size++;
      if (size == 8) break;
      used[position % 8][size] = 1'b1;
      position += size;
    end
    level_count = first.size();
    write_table(first);

    // every block of every level, then three blocks of the top level
    for (int block = first[1]; block < first[level_count - 1] + 3; block++) all.push_back(block);
    mark_step(all);

    // jumps to the last block below a level start, with the level above marked at its start
    for (int phase = 0; phase < 3; phase++) begin
      int blocks [$];
      for (int l = 1; l < level_count; l++) begin
        if (l % 3 != phase) continue;
        blocks.push_back(first[l] - 1);
        blocks.push_back(first[l]);
      end
      mark_step(blocks);
    end

    // jumps to a level start, with the start of the level above marked
    for (int phase = 0; phase < 3; phase++) begin
      int blocks [$];
      for (int l = 1; l < level_count - 1; l++) begin
        if (l % 3 != phase) continue;
        blocks.push_back(first[l]);
        blocks.push_back(first[l + 1]);
      end
      mark_step(blocks);
    end
    settle();
    $display("unaligned levels: %0d levels from block %0d, %0d blocks in the full step", level_count, first[1], all.size());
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

  // one level, and each of the 256 bitmap words holds one marked block, which returns at once
  task automatic full_pass();
    logic [2047:0] bits = '0;
    int none [$];

    // the latency cases return nothing here, so no other block issues and no case is measured
    foreach (case_name[block]) model.set_changed(block, none);
    combine_percent = 0;

    write_table('{0});
    for (int i = 0; i < 64; i++) begin
      int blocks [$];
      bit flags [$];
      for (int j = 0; j < 4; j++) begin
        blocks.push_back(64*(4*i + j) + rnd(64));
        flags.push_back(1'b0);
        block_delay[blocks[j]] = 1;
      end
      write_list(16 + i, list_word(blocks, flags, 1'b0));
      bits[16 + i] = 1'b1;
    end

    pass_issues = 0;
    pass_active = 1'b1;
    xchg_steps.push_back(bits);
    run_steps(1, 4000);
    pass_active = 1'b0;
    pass_done = 1'b1;
    settle();
    $display("full pass: %0d blocks issued, the first at cycle %0d after the step began and the last %0d cycles later",
             pass_issues, pass_first_edge - step_begin_cycle, pass_last_edge - pass_first_edge);
  endtask

  task automatic check_full_pass();
    longint span = pass_last_edge - pass_first_edge;
    if (pass_issues != 256) fail($sformatf("full pass issued %0d blocks, expected 256", pass_issues));
    if (span > 64) fail($sformatf("full bitmap pass took %0d cycles from the first issue to the last, limit 64", span));
  endtask

  // one link of the latency chain: a block returns one cone that marks the given blocks
  int chain_cone = 1001;

  // chain cones step through the walker banks and keep clear of the exchange cones 256k+128 to 256k+135
  function automatic void next_chain_cone();
    do chain_cone += 9;
    while ((chain_cone % 256) >= 120 && (chain_cone % 256) < 136);
  endfunction

  // six cycles for a dependent in the next level, seven with empty levels between
  function automatic void name_case(int block, string name, int limit);
    case_name[block] = name;
    case_limit[block] = limit;
  endfunction

  // a level that is empty by the table is passed over when the level above the returning one opens, so it
  // counts as no level
  task automatic chain_link(int block, int targets [$], bit flags [$], string name);
    write_list(chain_cone, list_word(targets, flags, 1'b0));
    model.set_changed(block, '{chain_cone});
    name_case(block, name, (name.substr(0, 9) == "next level" || name == "table-empty level between") ? 6 : 7);
    next_chain_cone();
  endtask

  int fast_cone = 16;

  task automatic fast_link(int block, int dependent, string name, int limit);
    write_list(fast_cone, list_word('{dependent}, '{0}, 1'b0));
    model.set_changed(block, '{fast_cone});
    name_case(block, name, limit);
    fast_cone += 9;
  endtask

  // Returns sampled at the second edge after their block's issue edge plus d, for d = 0 to 6, each d over
  // one step of each chain. Levels 24 to 31 share bitmap word 75, so the summary jump that opens a step lands
  // on level 24 and the first marked block is then issued by an exact jump from the window.
  task automatic fast_latency();
    int first [$];
    logic [2047:0] chain [2];
    logic [2047:0] busy = '0;
    int base = steps_done;

    serial_returns = 1'b0;
    for (int l = 0; l < 64; l++) begin
      if (l < 24) first.push_back(200*l);
      else if (l < 40) first.push_back(4800 + 8*(l - 24));
      else if (l < 48) first.push_back(4928 + 100*((l - 40) / 2));
      else first.push_back(5400 + 500*(l - 48));
    end
    write_table(first);
    reg_expect(LEVEL_COUNT_ADDR, 32'd64, '1, "LEVEL_COUNT of the fast return table");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1 << WRITE_REFUSED, "fast return table written");

    // chain A from cone 8: the jump into the step's first level, then an open level across an empty one
    write_list(8, list_word('{4818}, '{0}, 1'b0));
    chain[0] = '0;
    chain[0][8] = 1'b1;
    fast_link(4818, 4829, "jump into the first level of a step, next level", 6);
    fast_link(4829, 4845, "open level, empty levels between", 7);
    fast_link(4845, 4850, "jump after an empty level, next level", 6);
    fast_link(4850, 4858, "open level, next level", 6);
    fast_link(4858, 10908, "open level, empty levels between", 7);
    fast_link(10908, 15621, "jump after an empty level, empty levels between", 7);

    // chain B from cone 9
    write_list(9, list_word('{4810}, '{0}, 1'b0));
    chain[1] = '0;
    chain[1][9] = 1'b1;
    fast_link(4810, 4837, "jump into the first level of a step, empty levels between", 7);
    fast_link(4837, 4842, "jump after an empty level, next level", 6);
    fast_link(4842, 4851, "open level, next level", 6);
    fast_link(4851, 4900, "open level, empty levels between", 7);
    fast_link(4900, 4906, "jump after an empty level, next level", 6);
    fast_link(4906, 4914, "open level, next level", 6);

    // the intake cones now mark words 245 to 252, above every measured block, one word per beat
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        int cone = 256*k + 128 + i;
        int blocks [$];
        bit flags [$];
        for (int j = 0; j < 8; j++) begin
          blocks.push_back(64*(245 + k) + 8*i + j);
          flags.push_back(1'b0);
        end
        write_list(cone, list_word(blocks, flags, 1'b0));
        busy[cone] = 1'b1;
      end
    end

    fast_returns = 1'b1;
    for (int k = 0; k < 14; k++) xchg_steps.push_back(chain[k % 2] | busy);
    xchg_steps.push_back('0);
    for (int k = 1; k <= 14; k++) begin
      fast_delay = (k - 1) / 2;
      start_step();
      wait_begun(base + k, 2000);
      beat_requests = 0;
      paced = 1'b1;
      wait_done(base + k, 8000);
      paced = 1'b0;
    end
    start_step();
    wait_done(base + 15, 8000);
    settle();
    fast_returns = 1'b0;
    if (fast_count != 84) fail($sformatf("%0d fast return cases measured, expected 84", fast_count));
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
    name_case(600, "two-word list", 7);
    next_chain_cone();
    chain_link(650, '{712, 968, 1224}, '{0, 0, 0}, "three words of one bank");
    write_list(chain_cone, list_word('{1050}, '{0}, 1'b0));
    foreach (wide[i]) begin
      model.set_changed(wide[i], '{chain_cone});
      name_case(wide[i], "wide level, repeat marks", 7);
    end
    next_chain_cone();
    write_list(chain_cone, list_word('{2100}, '{0}, 1'b0));
    foreach (several[i]) begin
      model.set_changed(several[i], '{chain_cone});
      name_case(several[i], "several blocks in the level", 7);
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
      name_case(3328 + 16*i + 1, "four-cone burst", 7);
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
    if (latency_count < 80) fail($sformatf("only %0d latency cases measured with serial returns", latency_count));

    fast_latency();
    full_pass();

    // both figures come before the misses, so that a miss stops no measurement
    print_latency();
    print_full_pass();
    if (latency_misses.size() > 0) begin
      foreach (latency_misses[i]) $display("over the limit: %s", latency_misses[i]);
      fail($sformatf("%0d of %0d latency cases over their limit", latency_misses.size(), latency_count + fast_count));
    end
    if (latency_max > 7) fail($sformatf("return latency %0d cycles, limit 7", latency_max));
    check_full_pass();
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
    unaligned_levels();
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

    // resets that meet register accesses
    core_reset_sweep(cone);
    stalled_writes();
    core_reset_assert();
    cycles(8);
    core_reset_release();
    both_resets();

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

    // resets that meet register accesses, with the scheduler idle
    reg_reset_sweep();
    held_request();
    stale_acknowledge();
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
    sticky_race();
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

  // every cone here lists one block, 8192 + cone, and at most two lanes carry cones, so the walker and the mark
  // network take each cone at once and the intake alone sets the pace
  task automatic intake_timing();
    logic [31:0] lane_one [8] = '{32'h80, 32'hC0, 32'h0, 32'h84, 32'h80, 32'h89, 32'h0, 32'h480};
    logic [31:0] lane_four [8] = '{32'h0, 32'h1, 32'hE, 32'h20, 32'h0, 32'h210, 32'h0, 32'h100};
    logic [2047:0] steps [$];
    logic [2047:0] bits = '0;
    bit listed [int];

    // lanes 1 and 4 with up to three cones per beat
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 32; m++) begin
        bits[256*k + 8*m + 1] = lane_one[k][m];
        bits[256*k + 8*m + 4] = lane_four[k][m];
      end
    end
    steps.push_back(bits);

    // then one cone in each of lanes 2p and 2p+1 per beat, so that every lane ends a beat once on each of its
    // 32 bits. The eighth beat of a step stays empty, because its end does not show at xchg_ready.
    for (int i = 0; i < 128; i++) begin
      int beat = i % 7;
      int pair = i / 32;
      int position = i % 32;
      if (beat == 0) steps.push_back('0);
      steps[$][256*beat + 8*position + 2*pair] = 1'b1;
      steps[$][256*beat + 8*((position + 16) % 32) + 2*pair + 1] = 1'b1;
    end

    foreach (steps[s]) begin
      for (int cone = 0; cone < 2048; cone++) begin
        if (steps[s][cone] && !listed.exists(cone)) begin
          write_list(cone, list_word('{8192 + cone}, '{0}, 1'b0));
          listed[cone] = 1'b1;
        end
      end
    end

    foreach (steps[s]) begin
      int waited = 0;
      settle();
      if (xchg_ready !== 1'b1) fail("xchg_ready low before the intake timing beats");
      model_port_full = 1'b0;
      foreach (model_work[j]) model_work[j] = 0;
      model_beats = 0;
      model_ready = 1'b1;
      intake_model = 1'b1;
      xchg_steps.push_back(steps[s]);
      while (model_beats < 8 && intake_model) begin
        @(negedge clk);
        if (++waited > 500) begin
          fail("intake timing beats not accepted");
          break;
        end
      end
      cycles(2);
      intake_model = 1'b0;
      run_steps(1, 4000);
    end
  endtask

  // the walker banks are alike, so one stream through any of them is accepted in the same cycles. Each list
  // marks eight words of bitmap bank 0, so the merge applies one mark per cycle and the walker bank fills.
  task automatic bank_streams();
    longint first [$];
    for (int lane = 0; lane < 8; lane++) begin
      logic [2047:0] bits = '0;
      for (int q = 0; q < 24; q++) begin
        int cone = 256*(q / 3) + 8*(16 + q % 3) + lane;
        int blocks [$];
        bit flags [$];
        for (int e = 0; e < 8; e++) begin
          blocks.push_back(256*((8*q + e) % 16) + 32 + q);
          flags.push_back(1'b0);
        end
        write_list(cone, list_word(blocks, flags, 1'b0));
        bits[cone] = 1'b1;
      end
      settle();
      accept_edges.delete();
      xchg_steps.push_back(bits);
      run_steps(1, 6000);
      if (accept_edges.size() != 8) begin
        fail($sformatf("%0d beats recorded through walker bank %0d", accept_edges.size(), lane));
        continue;
      end
      if (trace) $display("walker bank %0d: beats accepted at %p", lane, accept_edges);
      for (int k = 7; k >= 0; k--) accept_edges[k] -= accept_edges[0];
      if (lane == 0) begin
        first = accept_edges;
      end else begin
        for (int k = 1; k < 8; k++) begin
          if (accept_edges[k] != first[k]) begin
            fail($sformatf("beat %0d through walker bank %0d accepted %0d cycles after the first, through bank 0 after %0d",
                           k, lane, accept_edges[k], first[k]));
            break;
          end
        end
      end
    end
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

    intake_timing();
    bank_streams();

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
