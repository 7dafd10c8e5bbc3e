module regport
  import evsched_pkg::*;
(
  input  logic                           reg_clk,
  input  logic                           reg_rst,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [15:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  input  logic                           clk,
  input  logic                           clk_aon,
  input  logic                           rst,
  input  logic                           reg_rst_core,
  output logic                           clk_en,

  output logic                           list_we,
  output logic                           list_re,
  output logic [CONE_W-1:0]              list_cone,
  output logic [WORD_W-1:0]              list_wdata,
  input  logic                           list_rvalid,
  input  logic [WORD_W-1:0]              list_rdata,
  input  logic                           continue_error,

  output logic                           tbl_we,
  output logic [LEVEL_W-1:0]             tbl_addr,
  output logic [BLOCK_W-1:0]             tbl_wdata,
  output logic                           lcount_we,
  output logic [LEVEL_W:0]               lcount_wdata,
  output logic                           enable_set,
  input  logic [LEVELS-1:0][BLOCK_W-1:0] level_table,
  input  logic [LEVEL_W:0]               level_count,
  input  logic                           enabled,
  input  logic                           sched_idle,
  input  logic                           step_active,
  input  logic                           intake_pending,
  input  logic                           start_dropped,
  input  logic [31:0]                    step_count,
  input  logic [31:0]                    issue_count,
  input  logic [31:0]                    mark_count,
  input  logic [31:0]                    mark_busy_cycles
);

  localparam logic [15:0] ADDR_LEVEL = 16'h2000;
  localparam logic [15:0] ADDR_LEVEL_COUNT = 16'h2040;
  localparam logic [15:0] ADDR_CONTROL = 16'h2041;
  localparam logic [15:0] ADDR_STATUS = 16'h2042;
  localparam logic [15:0] ADDR_STEP_COUNT = 16'h2043;
  localparam logic [15:0] ADDR_ISSUE_COUNT = 16'h2044;
  localparam logic [15:0] ADDR_MARK_COUNT = 16'h2045;
  localparam logic [15:0] ADDR_MARK_BUSY = 16'h2046;

  localparam int WRITE_REFUSED = 8;
  localparam int STAGING_ERROR = 9;
  localparam int READ_REFUSED = 10;
  localparam int START_DROPPED = 11;
  localparam int CONTINUE_ERROR = 12;
  localparam int VALUE_REFUSED = 13;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACK,
    FRONT_DROP
  } front_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SAMPLE,
    CORE_LIST_READ,
    CORE_DONE
  } core_state_t;

  // front end on reg_clk
  front_state_t          front_state;
  logic                  req_in;
  logic                  write_hold;
  logic [15:0]           addr_hold;
  logic [31:0]           wdata_hold;
  logic                  write_core;
  logic [15:0]           addr_core;
  logic [31:0]           wdata_core;
  logic                  req_to_core;
  logic                  ack_sync;

  // core side
  core_state_t           core_state;
  logic                  req_sync;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic [1:0]            list_part;
  logic [2:0]            stage_valid;
  logic [CONE_W-1:0]     stage_cone;
  logic [2:0][31:0]      stage_data;
  logic [31:0]           last_part;
  logic [13:8]           sticky;
  logic                  idle;
  logic                  active;
  logic                  pending;

  logic                  access;
  logic                  is_list;
  logic                  is_level;
  logic [CONE_W-1:0]     access_cone;
  logic [1:0]            access_part;
  logic                  stage_complete;
  logic [13:8]           sticky_set;
  logic [13:8]           sticky_clear;
  logic [31:0]           status_word;
  logic [31:0]           read_word;
  logic                  count_bad;

  // request port registers hold while a request is in progress
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (front_state == FRONT_IDLE) begin
      write_hold <= reg_write;
      addr_hold <= reg_addr;
      wdata_hold <= reg_wdata;
    end
  end

  sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      front_state <= FRONT_IDLE;
      req_to_core <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (front_state)
        // a request waits for the acknowledge of the last access to fall, because the core side
        // keeps it through a reset of this end until clk runs
        FRONT_IDLE: begin
          if (req_in & ~ack_sync) begin
            req_to_core <= 1'b1;
            front_state <= FRONT_REQUEST;
          end
        end
        FRONT_REQUEST: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            front_state <= FRONT_ACK;
          end
        end
        FRONT_ACK: begin
          if (~req_in) begin
            req_to_core <= 1'b0;
            front_state <= FRONT_DROP;
          end
        end
        FRONT_DROP: begin
          if (~ack_sync) begin
            reg_ack <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  // the request synchronizer runs on the always-on branch, so it wakes this unit
  sync2 u_req_sync (
    .clk (clk_aon),
    .d   (req_to_core),
    .q   (req_sync)
  );

  // state of the scheduler, one cycle old, to keep its busy logic off the decode
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      active <= 1'b0;
      pending <= 1'b0;
    end else begin
      idle <= sched_idle;
      active <= step_active;
      pending <= intake_pending;
    end
  end

  // core copies of the held request, taken as the synchronized request is accepted, so the
  // crossing ends in these registers and the decode starts from core flops
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) & req_sync & ~core_ack) begin
      write_core <= write_hold;
      addr_core <= addr_hold;
      wdata_core <= wdata_hold;
    end
  end

  // core-side decode
  assign access = (core_state == CORE_SAMPLE) & ~rst;
  assign is_list = addr_core[15:13] == 3'b000;
  assign is_level = addr_core[15:6] == ADDR_LEVEL[15:6];
  assign access_cone = addr_core[12:2];
  assign access_part = addr_core[1:0];
  assign stage_complete = (stage_valid == 3'b111) & (stage_cone == access_cone);
  assign count_bad = (wdata_core == '0) | (wdata_core > 32'(LEVELS));

  always_comb begin
    sticky_set = '0;
    sticky_set[START_DROPPED] = start_dropped;
    sticky_set[CONTINUE_ERROR] = continue_error;
    if (access & write_core & ~idle & (is_list | is_level | (addr_core == ADDR_LEVEL_COUNT))) begin
      sticky_set[WRITE_REFUSED] = 1'b1;
    end
    if (access & write_core & idle & is_list & (access_part == 2'd3) & ~stage_complete) begin
      sticky_set[STAGING_ERROR] = 1'b1;
    end
    if (access & ~write_core & ~idle & is_list) begin
      sticky_set[READ_REFUSED] = 1'b1;
    end
    if (access & write_core & idle & (addr_core == ADDR_LEVEL_COUNT) & count_bad) begin
      sticky_set[VALUE_REFUSED] = 1'b1;
    end
  end

  assign sticky_clear = (access & write_core & (addr_core == ADDR_STATUS)) ? wdata_core[13:8] : '0;

  always_comb begin
    status_word = '0;
    status_word[0] = idle;
    status_word[1] = active;
    status_word[2] = pending;
    status_word[3] = enabled;
    status_word[13:8] = sticky;
  end

  always_comb begin
    read_word = '0;
    if (is_level) begin
      read_word = 32'(level_table[addr_core[LEVEL_W-1:0]]);
    end
    case (addr_core)
      ADDR_LEVEL_COUNT: read_word = 32'(level_count);
      ADDR_CONTROL: read_word = 32'(enabled);
      ADDR_STATUS: read_word = status_word;
      ADDR_STEP_COUNT: read_word = step_count;
      ADDR_ISSUE_COUNT: read_word = issue_count;
      ADDR_MARK_COUNT: read_word = mark_count;
      ADDR_MARK_BUSY: read_word = mark_busy_cycles;
      default: ;
    endcase
  end

  // handshake state survives a core reset, so a stalled request completes once
  always_ff @(posedge clk) begin
    if (reg_rst_core) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_sync & ~core_ack & ~rst) begin
            core_state <= CORE_SAMPLE;
          end
        end
        CORE_SAMPLE: begin
          if (rst) begin
            core_state <= CORE_IDLE;
          end else begin
            if (~write_core & is_list & idle) begin
              core_state <= CORE_LIST_READ;
            end else begin
              core_rdata <= write_core ? '0 : read_word;
              core_ack <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        CORE_LIST_READ: begin
          if (rst) begin
            core_state <= CORE_IDLE;
          end else if (list_rvalid) begin
            core_rdata <= list_rdata[list_part*32 +: 32];
            core_ack <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          if (~req_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // unit requests, one cycle each
  always_ff @(posedge clk) begin
    if (rst | reg_rst_core) begin
      list_we <= 1'b0;
      list_re <= 1'b0;
      tbl_we <= 1'b0;
      lcount_we <= 1'b0;
      enable_set <= 1'b0;
    end else begin
      list_we <= access & write_core & idle & is_list & (access_part == 2'd3) & stage_complete;
      list_re <= access & ~write_core & idle & is_list;
      tbl_we <= access & write_core & idle & is_level;
      lcount_we <= access & write_core & idle & (addr_core == ADDR_LEVEL_COUNT) & ~count_bad;
      enable_set <= access & write_core & (addr_core == ADDR_CONTROL) & wdata_core[0];
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      list_cone <= access_cone;
      list_part <= access_part;
      last_part <= wdata_core;
      tbl_addr <= addr_core[LEVEL_W-1:0];
      tbl_wdata <= wdata_core[BLOCK_W-1:0];
      lcount_wdata <= wdata_core[LEVEL_W:0];
    end
  end

  assign list_wdata = {last_part, stage_data[2], stage_data[1], stage_data[0]};

  // list word staging
  always_ff @(posedge clk) begin
    if (rst | reg_rst_core) begin
      stage_valid <= '0;
      stage_cone <= '0;
    end else if (access & write_core & idle & is_list) begin
      if (access_part == 2'd3) begin
        stage_valid <= '0;
      end else begin
        stage_cone <= access_cone;
        if (stage_cone == access_cone) begin
          stage_valid[access_part] <= 1'b1;
        end else begin
          stage_valid <= 3'(1) << access_part;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access & write_core & idle & is_list & (access_part != 2'd3)) begin
      stage_data[access_part] <= wdata_core;
    end
  end

  // sticky errors: a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst | reg_rst_core) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  assign clk_en = (req_sync ^ core_ack)
                | (core_state != CORE_IDLE)
                | list_we | list_re | tbl_we | lcount_we | enable_set
                | start_dropped | continue_error;

endmodule
