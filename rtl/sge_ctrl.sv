module sge_ctrl
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        lite_phase,
  input  logic        start_pulse,
  input  logic        event_ack,
  input  logic [15:0] cfg_tiles,
  input  logic [7:0]  cfg_masks,
  input  logic [6:0]  cfg_channel_base,
  input  logic        cfg_accumulate,

  output logic        core_job_active,
  output logic        done_event,
  output logic        error_event,
  output logic [31:0] positions_count,
  output logic [31:0] cycles_count,
  output logic [31:0] error_info,

  output logic        engine_enable,
  output logic        engine_clear,
  output logic        job_start,
  output logic [15:0] job_tiles,
  output logic [7:0]  job_masks,
  output logic [6:0]  job_channel_base,
  output logic        job_accumulate,

  input  logic        discard,
  input  logic        first_beat,
  input  logic        end_accepted,
  input  logic        ingress_error,
  input  logic [31:0] ingress_error_info,
  input  logic [2:0]  issue_count,
  input  logic        last_beat_accepted
);

  typedef enum logic [1:0] {
    IDLE,
    INPUT,
    DRAIN
  } job_state_t;

  localparam logic [2:0] TAIL_CYCLES = 3'd7;

  job_state_t job_state;
  logic       lite_phase_seen;
  logic       lite_edge;
  logic       start_taken;
  logic       ack_taken;
  logic       job_error;
  logic       job_done;
  logic       flush;
  logic       counting;
  logic       engine_needed;
  logic [2:0] tail_count;

  // lite commands, taken on the first core edge after a lite edge
  always_ff @(posedge clk) begin
    lite_phase_seen <= lite_phase;
  end

  assign lite_edge = lite_phase ^ lite_phase_seen;
  assign start_taken = lite_edge & start_pulse;
  assign ack_taken = lite_edge & event_ack;

  // job sequence
  assign job_error = (job_state == INPUT) & ingress_error;
  assign job_done = (job_state == DRAIN) & last_beat_accepted;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_state <= IDLE;
    end else begin
      case (job_state)
        IDLE: begin
          if (start_taken) begin
            job_state <= INPUT;
          end
        end
        INPUT: begin
          if (ingress_error) begin
            job_state <= IDLE;
          end else if (end_accepted) begin
            job_state <= DRAIN;
          end
        end
        default: begin
          if (last_beat_accepted) begin
            job_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_job_active = job_state != IDLE;

  // job parameters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_start <= 1'b0;
      job_tiles <= '0;
      job_masks <= '0;
      job_channel_base <= '0;
      job_accumulate <= 1'b0;
    end else begin
      job_start <= start_taken;
      if (start_taken) begin
        job_tiles <= cfg_tiles;
        job_masks <= cfg_masks;
        job_channel_base <= cfg_channel_base;
        job_accumulate <= cfg_accumulate;
      end
    end
  end

  // status events, held until the lite domain acknowledges them
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      if (job_done) begin
        done_event <= 1'b1;
      end else if (ack_taken) begin
        done_event <= 1'b0;
      end
      if (job_error) begin
        error_event <= 1'b1;
      end else if (ack_taken) begin
        error_event <= 1'b0;
      end
    end
  end

  // ingress holds its error record until the next job, so it is passed on as it is
  assign error_info = ingress_error_info;

  // flush after an input error
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush <= 1'b0;
    end else begin
      flush <= job_error;
    end
  end

  assign engine_clear = core_reset | flush;

  // counters
  always_ff @(posedge clk) begin
    if (start_taken) begin
      positions_count <= '0;
    end else if (core_job_active) begin
      positions_count <= positions_count + {29'd0, issue_count};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      counting <= 1'b0;
    end else if ((job_state == INPUT) & first_beat) begin
      counting <= 1'b1;
    end else if (last_beat_accepted | job_error) begin
      counting <= 1'b0;
    end
  end

  // the first-beat and last-beat pulses both come one cycle after their accepting edges
  always_ff @(posedge clk) begin
    if ((job_state == INPUT) & first_beat) begin
      cycles_count <= 32'd1;
    end else if (counting & ~last_beat_accepted) begin
      cycles_count <= cycles_count + 32'd1;
    end
  end

  // root clock-gate enable
  assign engine_needed = start_taken | core_job_active | discard | flush;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_enable <= 1'b1;
      tail_count <= TAIL_CYCLES;
    end else begin
      engine_enable <= engine_needed | (tail_count != 3'd0);
      if (engine_needed) begin
        tail_count <= TAIL_CYCLES;
      end else if (tail_count != 3'd0) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  // invariants
  start_once : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    start_taken |=> ~start_taken);
  start_when_idle : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    start_taken |-> (job_state == IDLE) & ~discard & ~done_event & ~error_event);
  error_while_input : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    ingress_error |-> job_state == INPUT);
  end_while_input : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    end_accepted |-> job_state == INPUT);
  done_after_end : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    last_beat_accepted |-> job_state == DRAIN);
  error_record_held : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    error_event |-> $stable(ingress_error_info));
  error_record_layout : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    ingress_error |-> ingress_error_info[15:3] == 13'd0);
  engine_open : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    (core_job_active | discard | flush) |-> engine_enable);
  issue_range : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    issue_count <= 3'(ROWS));

endmodule
