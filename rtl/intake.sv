module intake
  import evsched_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 link_up,
  output logic                                 clk_en,

  input  logic                                 xchg_valid,
  input  logic [BEAT_W-1:0]                    xchg_data,
  output logic                                 xchg_ready,

  input  logic                                 intake_open,
  output logic                                 beats_in,
  output logic                                 beats_any,
  output logic                                 intake_busy,

  output logic [WALK_BANKS-1:0]                xc_valid,
  output logic [WALK_BANKS-1:0][CONE_W-1:0]    xc_cone,
  input  logic [WALK_BANKS-1:0]                xc_ready
);

  localparam int LANE_W = BEAT_W / WALK_BANKS;
  localparam int INDEX_W = $clog2(LANE_W);
  localparam int BEAT_IDX_W = $clog2(BEATS);

  logic                                    port_valid;
  logic [BEAT_W-1:0]                       port_data;
  logic [BEAT_IDX_W-1:0]                   port_beat;
  logic [WALK_BANKS-1:0][LANE_W-1:0]       work_bits;
  logic [BEAT_IDX_W-1:0]                   work_beat;
  logic [BEAT_IDX_W:0]                     beat_count;
  logic                                    ready;
  logic [WALK_BANKS-1:0][1:0]              out_valid;
  logic [WALK_BANKS-1:0][1:0][CONE_W-1:0]  out_cone;

  logic                                    accept;
  logic [WALK_BANKS-1:0][LANE_W-1:0]       port_lanes;
  logic [WALK_BANKS-1:0][LANE_W-1:0]       bits_left;
  logic [WALK_BANKS-1:0]                   lane_take;
  logic [WALK_BANKS-1:0]                   lane_done;
  logic [WALK_BANKS-1:0][1:0]              lane_count;
  logic [WALK_BANKS-1:0][INDEX_W-1:0]      lane_first;
  logic [WALK_BANKS-1:0][CONE_W-1:0]       lane_cone;
  logic [WALK_BANKS-1:0]                   out_pop;
  logic [WALK_BANKS-1:0]                   out_valid_head;
  logic                                    work_done;
  logic                                    advance;
  logic                                    work_empty_next;
  logic                                    port_full_next;
  logic [BEAT_IDX_W:0]                     count_next;
  logic                                    ready_next;

  // any bit set, and more than one, by a balanced tree
  function automatic logic [1:0] any_and_more(input logic [LANE_W-1:0] bits);
    logic [LANE_W-1:0] any;
    logic [LANE_W-1:0] more;
    any = bits;
    more = '0;
    for (int width = LANE_W / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        more[i] = more[2*i] | more[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    any_and_more = {more[0], any[0]};
  endfunction

  function automatic logic [INDEX_W-1:0] first_set(input logic [LANE_W-1:0] bits);
    first_set = '0;
    for (int i = LANE_W - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = INDEX_W'(i);
      end
    end
  endfunction

  assign accept = xchg_valid & ready;

  // lane j holds the bits of cones with cone mod 8 = j
  always_comb begin
    for (int j = 0; j < WALK_BANKS; j++) begin
      for (int m = 0; m < LANE_W; m++) begin
        port_lanes[j][m] = port_data[m * WALK_BANKS + j];
      end
    end
  end

  // find first set per lane
  always_comb begin
    for (int j = 0; j < WALK_BANKS; j++) begin
      lane_first[j] = first_set(work_bits[j]);
      lane_take[j] = (|work_bits[j]) & ~out_valid[j][1];
      lane_count[j] = any_and_more(work_bits[j]);
      lane_done[j] = ~lane_count[j][0] | (~lane_count[j][1] & ~out_valid[j][1]);
      lane_cone[j] = {work_beat, lane_first[j], 3'(j)};
      bits_left[j] = work_bits[j];
      if (lane_take[j]) begin
        bits_left[j][lane_first[j]] = 1'b0;
      end
    end
  end

  assign work_done = &lane_done;
  assign advance = work_done & port_valid;
  assign work_empty_next = advance ? ~|port_data : work_done;

  // ready for the next cycle, kept twice so that the port flop drives the pin alone: the port slot must be free or sure to move on
  assign port_full_next = accept | (port_valid & ~advance);
  assign count_next = intake_open ? '0 : beat_count + (BEAT_IDX_W + 1)'(accept);
  assign ready_next = link_up & (count_next < (BEAT_IDX_W + 1)'(BEATS)) & (~port_full_next | work_empty_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_beat <= '0;
      beat_count <= '0;
      ready <= 1'b0;
      xchg_ready <= 1'b0;
      work_bits <= '0;
      work_beat <= '0;
    end else begin
      port_valid <= accept | (port_valid & ~advance);
      if (accept) begin
        port_beat <= beat_count[BEAT_IDX_W-1:0];
      end
      beat_count <= count_next;
      ready <= ready_next;
      xchg_ready <= ready_next;
      if (advance) begin
        work_bits <= port_lanes;
        work_beat <= port_beat;
      end else begin
        work_bits <= bits_left;
      end
    end
  end

  // port data loads whenever ready, since the slot is then free or moving on
  always_ff @(posedge clk) begin
    if (ready) begin
      port_data <= xchg_data;
    end
  end

  // two cones per lane wait for the walker, so that the walker's ready does not reach the lanes
  assign out_pop = out_valid_head & xc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int j = 0; j < WALK_BANKS; j++) begin
        if (out_pop[j]) begin
          out_valid[j][0] <= out_valid[j][1] | lane_take[j];
          out_valid[j][1] <= out_valid[j][1] & lane_take[j];
        end else if (lane_take[j]) begin
          out_valid[j][0] <= 1'b1;
          out_valid[j][1] <= out_valid[j][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WALK_BANKS; j++) begin
      if (out_pop[j]) begin
        out_cone[j][0] <= out_valid[j][1] ? out_cone[j][1] : lane_cone[j];
        out_cone[j][1] <= lane_cone[j];
      end else if (lane_take[j]) begin
        if (out_valid[j][0]) begin
          out_cone[j][1] <= lane_cone[j];
        end else begin
          out_cone[j][0] <= lane_cone[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < WALK_BANKS; j++) begin
      out_valid_head[j] = out_valid[j][0];
      xc_valid[j] = out_valid[j][0];
      xc_cone[j] = out_cone[j][0];
    end
  end

  assign beats_in = beat_count == (BEAT_IDX_W + 1)'(BEATS);
  assign beats_any = beat_count != '0;
  assign intake_busy = port_valid | (|work_bits) | (|out_valid);
  assign clk_en = accept | intake_busy | intake_open | ((link_up & ~beats_in) ^ ready);

endmodule
