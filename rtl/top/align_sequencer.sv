// Group start and stop sequencer. A stop walks the group's sequence list,
// disarms every member in its lane and splices its chain. A start then reads
// every member's MEMBER_STATE, picks the target MFI two multiframes past the
// newest one seen (rounded up to a word boundary), resets and arms every
// descriptor and lane, and reads MEMBER_STATE again to confirm the lanes wait.
// The group is armed for its rounds once its last member's lane is armed
// (arm_done), so that the rounds can release it while the confirming reads
// run; confirming is high for the rest of a start that has not failed.
module align_sequencer #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       job_valid,
  input  logic [5:0]                 job_group,
  input  logic                       job_start,
  output logic                       job_take,
  output logic                       busy,
  output logic [5:0]                 group,

  input  logic [NUM_GROUPS-1:0][7:0] group_head,
  input  logic [NUM_GROUPS-1:0][6:0] group_count,
  input  logic [NUM_GROUPS-1:0][1:0] group_type,

  output logic                       arm_done,
  output logic                       confirming,
  output logic                       done,
  output logic                       done_retry,
  output logic                       stopped,
  output logic [11:0]                target,
  output logic [3:0]                 lanes,

  output logic                       op_valid,
  input  logic                       op_ready,
  output logic [1:0]                 op_code,
  output logic [7:0]                 op_member,
  input  logic                       op_done,
  input  logic [7:0]                 op_rd_next,

  output logic                       cfg_valid,
  input  logic                       cfg_ready,
  output logic [1:0]                 cfg_lane,
  output logic                       cfg_wr,
  output logic [7:0]                 cfg_addr,
  output logic [15:0]                cfg_wdata,
  input  logic                       cfg_done,
  input  logic [15:0]                cfg_rdata
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_ARM = 2'd2;
  localparam logic [1:0] OP_SPLICE = 2'd3;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  typedef enum logic [1:0] {
    PHASE_STOP,
    PHASE_LOCK,
    PHASE_ARM,
    PHASE_CONFIRM
  } phase_t;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    READ_WAIT,
    DESC,
    DESC_WAIT,
    CFG,
    CFG_WAIT,
    NEXT,
    CHOOSE,
    FINISH,
    PAUSE
  } seq_state_t;

  seq_state_t  state;
  phase_t      phase;
  logic        start;
  logic        vc12;
  logic [7:0]  member;
  logic [7:0]  next_member;
  logic [6:0]  remaining;
  logic        newest_valid;
  logic [11:0] newest;
  logic        failed;
  logic [9:0]  pause_count;
  logic [11:0] mfi_mask;
  logic [11:0] last_mfi;
  logic        last_is_newer;
  logic        target_is_newer;
  logic        unused_state_bit;

  assign unused_state_bit = cfg_rdata[15];
  assign busy = state != IDLE;
  assign confirming = state != IDLE && state != PAUSE && phase == PHASE_CONFIRM && !failed;
  assign job_take = state == IDLE && job_valid;
  assign mfi_mask = vc12 ? 12'h3FF : 12'hFFF;
  assign last_mfi = cfg_rdata[11:0] & mfi_mask;

  // modular comparisons over half the MFI range
  always_comb begin
    logic [11:0] newer_by;
    logic [11:0] ahead_by;
    newer_by = (last_mfi - newest) & mfi_mask;
    ahead_by = (target - last_mfi) & mfi_mask;
    if (vc12) begin
      last_is_newer = newer_by != 12'd0 && !newer_by[9];
      target_is_newer = ahead_by != 12'd0 && !ahead_by[9];
    end else begin
      last_is_newer = newer_by != 12'd0 && !newer_by[11];
      target_is_newer = ahead_by != 12'd0 && !ahead_by[11];
    end
  end

  // descriptor and configuration requests of the current step
  always_comb begin
    op_code = OP_READ;
    if (state == DESC || state == DESC_WAIT) begin
      op_code = phase == PHASE_STOP ? OP_SPLICE : OP_ARM;
    end
    cfg_lane = member[7:6];
    cfg_wr = phase == PHASE_STOP || phase == PHASE_ARM;
    cfg_addr = (phase == PHASE_STOP || phase == PHASE_ARM) ? {2'b10, member[5:0]} : {2'b11, member[5:0]};
    cfg_wdata = phase == PHASE_ARM ? {4'b1000, target} : 16'h0000;
  end

  assign op_member = member;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [11:0] ahead;
    ahead = '0;
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_STOP;
      start <= 1'b0;
      vc12 <= 1'b0;
      group <= '0;
      member <= '0;
      next_member <= '0;
      remaining <= '0;
      newest_valid <= 1'b0;
      newest <= '0;
      failed <= 1'b0;
      target <= '0;
      lanes <= '0;
      pause_count <= '0;
      op_valid <= 1'b0;
      cfg_valid <= 1'b0;
      arm_done <= 1'b0;
      done <= 1'b0;
      done_retry <= 1'b0;
      stopped <= 1'b0;
    end else begin
      arm_done <= 1'b0;
      done <= 1'b0;
      done_retry <= 1'b0;
      stopped <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            group <= job_group;
            start <= job_start;
            vc12 <= group_type[job_group] == TYPE_VC12;
            member <= group_head[job_group];
            remaining <= group_count[job_group];
            phase <= PHASE_STOP;
            lanes <= '0;
            failed <= 1'b0;
            if (group_count[job_group] == 7'd0) begin
              stopped <= 1'b1;
              state <= FINISH;
            end else begin
              state <= READ;
            end
          end
        end

        // sequence list step
        READ: begin
          op_valid <= 1'b1;
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          if (op_valid && op_ready) begin
            op_valid <= 1'b0;
          end
          if (op_done) begin
            next_member <= op_rd_next;
            if (phase == PHASE_ARM) begin
              state <= DESC;
            end else begin
              state <= CFG;
            end
          end
        end

        DESC: begin
          op_valid <= 1'b1;
          state <= DESC_WAIT;
        end

        DESC_WAIT: begin
          if (op_valid && op_ready) begin
            op_valid <= 1'b0;
          end
          if (op_done) begin
            if (phase == PHASE_ARM) begin
              state <= CFG;
            end else begin
              state <= NEXT;
            end
          end
        end

        CFG: begin
          cfg_valid <= 1'b1;
          state <= CFG_WAIT;
        end

        CFG_WAIT: begin
          if (cfg_valid && cfg_ready) begin
            cfg_valid <= 1'b0;
          end
          if (cfg_done) begin
            if (phase == PHASE_STOP) begin
              state <= DESC;
            end else begin
              state <= NEXT;
            end
            if (phase == PHASE_LOCK) begin
              lanes[member[7:6]] <= 1'b1;
              if (!cfg_rdata[12]) begin
                failed <= 1'b1;
              end else if (!newest_valid || last_is_newer) begin
                newest <= last_mfi;
                newest_valid <= 1'b1;
              end
            end
            // A lane that already writes has reached the target, any other
            // must still wait for it.
            if (phase == PHASE_CONFIRM && !cfg_rdata[14] && !(cfg_rdata[13] && target_is_newer)) begin
              failed <= 1'b1;
            end
          end
        end

        NEXT: begin
          member <= next_member;
          remaining <= remaining - 7'd1;
          state <= READ;
          if (remaining == 7'd1 || failed) begin
            member <= group_head[group];
            remaining <= group_count[group];
            if (failed) begin
              state <= FINISH;
            end else if (phase == PHASE_STOP) begin
              phase <= PHASE_LOCK;
              newest_valid <= 1'b0;
              stopped <= 1'b1;
              if (!start) begin
                state <= FINISH;
              end
            end else if (phase == PHASE_LOCK) begin
              state <= CHOOSE;
            end else if (phase == PHASE_ARM) begin
              phase <= PHASE_CONFIRM;
              arm_done <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end

        // target MFI, two multiframes past the newest, on a word boundary
        CHOOSE: begin
          ahead = newest + 12'd2;
          if (!vc12 && ahead[0]) begin
            ahead = ahead + 12'd1;
          end
          target <= ahead & mfi_mask;
          phase <= PHASE_ARM;
          state <= READ;
        end

        FINISH: begin
          done <= 1'b1;
          done_retry <= failed;
          pause_count <= '0;
          if (failed) begin
            state <= PAUSE;
          end else begin
            state <= IDLE;
          end
        end

        // After a failed start the sequencer rests about 10 us, so that a
        // lane that is down is not polled back to back.
        PAUSE: begin
          pause_count <= pause_count + 10'd1;
          if (pause_count == 10'h3FF) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
