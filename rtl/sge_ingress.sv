module sge_ingress
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         reset_early,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         job_start,
  input  logic [15:0]  job_tiles,
  input  logic [7:0]   job_masks,
  output logic         first_beat,
  output logic         end_accepted,
  output logic         error,
  output logic [31:0]  error_info,
  output logic         discard,
  input  logic         pass_issued,

  output logic         operand_write,
  output logic         operand_write_odd,
  output logic [7:0]   operand_write_address,
  output logic [127:0] operand_write_data,

  output logic         mask_write,
  output logic         mask_write_bank,
  output logic [7:0]   mask_write_address,
  output logic [31:0]  mask_write_data,
  output logic         mask_loaded,
  output logic         mask_loaded_bank,
  input  logic [1:0]   mask_bank_free,

  output logic         gradient_write_valid,
  input  logic         gradient_write_ready,
  output logic [127:0] gradient_write_data
);

  function automatic logic [5:0] popcount(input logic [31:0] word);
    popcount = 6'd0;
    for (int index = 0; index < 32; index++) begin
      popcount = popcount + {5'd0, word[index]};
    end
  endfunction

  // input register
  logic         in_valid;
  logic [1:0]   in_type;
  logic         in_last;
  logic [127:0] in_data;
  logic         in_clk;
  logic         accept;
  logic         leave;

  // job progress
  logic         accepting;
  logic         first_pending;
  logic [1:0]   ahead;
  logic         pending;
  logic [15:0]  grad_tile;
  logic         tile_last;
  logic [7:0]   grad_number;
  logic         number_last;
  logic         grads_all;
  logic [8:0]   grad_beat;
  logic         grad_parity;
  logic [5:0]   mask_beat;
  logic         mask_parity;
  logic [8:0]   operand_beat;
  logic         operand_due;
  logic [8:0]   length_last [2];
  logic [1:0]   mask_empty;

  // beat checks
  logic         is_operand;
  logic         is_mask;
  logic         is_gradient;
  logic         is_end;
  logic         grad_begun;
  logic         mask_ready;
  logic         allowed;
  logic         segment_end;
  logic         length_known;
  logic         length_error;
  logic         error_now;
  logic         type_go;
  logic         take;
  logic         operand_take;
  logic         mask_take;
  logic         gradient_take;
  logic         gradient_load;
  logic         end_take;
  logic         operand_done;
  logic         mask_done;
  logic         gradient_done;

  // operand write window
  logic [8:0]   owed;
  logic [8:0]   owed_add;
  logic [1:0]   quiet;
  logic [1:0]   quiet_next;
  logic         passes_clear;
  logic         gate_next;
  logic         operand_gate;

  // mask staging and popcount
  logic         stage_busy;
  logic [1:0]   stage_word;
  logic [5:0]   stage_beat;
  logic         stage_bank;
  logic         stage_first;
  logic         stage_last;
  logic [127:0] stage_data;
  logic         stage_clk;
  logic         stage_free;
  logic [31:0]  stage_selected;
  logic         write_first;
  logic         write_last;
  logic [5:0]   pop_word;
  logic [13:0]  popcount_sum;

  // bank write data
  logic         grad_out_valid;
  logic [127:0] write_data;
  logic         write_clk;

  // ready for the next cycle
  logic         in_valid_next;
  logic [1:0]   type_next;
  logic         operand_next;
  logic         ready_next;

  // error record
  logic [15:0]  error_tile;
  logic         error_length;
  logic [1:0]   error_type;

  assign accept = s_axis_tvalid & s_axis_tready;

  sge_clock_gate u_input_gate (
    .clk_in      (clk),
    .enable      (accept | clear),
    .test_enable (scan_en),
    .clk_out     (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_type <= s_axis_tuser;
    in_last <= s_axis_tlast;
    in_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // acceptance rules
  assign is_operand = in_type == BEAT_OPERAND;
  assign is_mask = in_type == BEAT_MASK;
  assign is_gradient = in_type == BEAT_GRADIENT;
  assign is_end = in_type == BEAT_END;

  assign grad_begun = grad_beat != 9'd0;
  assign mask_ready = ahead[1] | (ahead[0] & ~pending);

  always_comb begin
    case (in_type)
      BEAT_OPERAND: allowed = operand_due & (ahead != 2'd0);
      BEAT_MASK: allowed = ((ahead == 2'd0) & ~grads_all) | ((ahead == 2'd1) & grad_begun & ~(tile_last & number_last));
      BEAT_GRADIENT: allowed = ~operand_due & (ahead != 2'd0);
      default: allowed = grads_all;
    endcase
  end

  always_comb begin
    case (in_type)
      BEAT_OPERAND: segment_end = &operand_beat;
      BEAT_MASK: segment_end = &mask_beat;
      BEAT_GRADIENT: segment_end = grad_beat == length_last[grad_parity];
      default: segment_end = 1'b1;
    endcase
  end

  // a gradient length is judged only once the popcount of its mask is final
  assign length_known = ~is_gradient | mask_ready;
  assign length_error = allowed & length_known & (in_last != segment_end);
  assign error_now = in_valid & accepting & (~allowed | length_error);

  // destinations
  assign stage_free = ~stage_busy | (stage_word == 2'd3);

  always_comb begin
    case (in_type)
      BEAT_OPERAND: type_go = operand_gate & ~grad_out_valid;
      BEAT_MASK: type_go = stage_free & mask_bank_free[mask_parity];
      BEAT_GRADIENT: type_go = mask_ready & (mask_empty[grad_parity] | ~grad_out_valid | gradient_write_ready);
      default: type_go = 1'b1;
    endcase
  end

  assign take = in_valid & accepting & allowed & ~length_error & type_go;
  assign leave = in_valid & (discard | error_now | take);

  assign operand_take = take & is_operand;
  assign mask_take = take & is_mask;
  assign gradient_take = take & is_gradient;
  assign gradient_load = gradient_take & ~mask_empty[grad_parity];
  assign end_take = take & is_end;
  assign operand_done = operand_take & segment_end;
  assign mask_done = mask_take & segment_end;
  assign gradient_done = gradient_take & segment_end;

  // job mode
  always_ff @(posedge clk) begin
    if (clear) begin
      accepting <= 1'b0;
      first_pending <= 1'b0;
      first_beat <= 1'b0;
      end_accepted <= 1'b0;
      error <= 1'b0;
    end else begin
      if (job_start) begin
        accepting <= 1'b1;
      end else if (error_now | end_take) begin
        accepting <= 1'b0;
      end
      if (job_start) begin
        first_pending <= 1'b1;
      end else if (accept) begin
        first_pending <= 1'b0;
      end
      first_beat <= accept & first_pending;
      end_accepted <= end_take;
      error <= error_now;
    end
  end

  // discard survives the flush and ends with the end-of-job beat
  always_ff @(posedge clk) begin
    if (reset_early) begin
      discard <= 1'b0;
    end else if (error_now & ~is_end) begin
      discard <= 1'b1;
    end else if (in_valid & discard & is_end) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_now) begin
      error_tile <= grad_tile;
      error_length <= length_error;
      error_type <= in_type;
    end
  end

  assign error_info = {error_tile, 13'd0, error_length, error_type};

  // segment counters
  always_ff @(posedge clk) begin
    if (job_start) begin
      ahead <= 2'd0;
      grad_tile <= 16'd0;
      tile_last <= job_tiles == 16'd1;
      grad_number <= 8'd0;
      number_last <= job_masks == 8'd1;
      grads_all <= 1'b0;
      grad_beat <= 9'd0;
      grad_parity <= 1'b0;
      mask_beat <= 6'd0;
      mask_parity <= 1'b0;
      operand_beat <= 9'd0;
      operand_due <= 1'b1;
    end else begin
      if (mask_done) begin
        ahead <= ahead + 2'd1;
      end else if (gradient_done) begin
        ahead <= ahead - 2'd1;
      end

      if (mask_take) begin
        mask_beat <= mask_beat + 6'd1;
      end
      if (mask_done) begin
        mask_parity <= ~mask_parity;
      end

      if (operand_take) begin
        operand_beat <= operand_beat + 9'd1;
      end
      if (operand_done) begin
        operand_due <= 1'b0;
      end else if (gradient_done & number_last) begin
        operand_due <= 1'b1;
      end

      if (gradient_done) begin
        grad_beat <= 9'd0;
      end else if (gradient_take) begin
        grad_beat <= grad_beat + 9'd1;
      end
      if (gradient_done) begin
        grad_parity <= ~grad_parity;
      end
      if (gradient_done & number_last) begin
        grad_number <= 8'd0;
        number_last <= job_masks == 8'd1;
        grad_tile <= grad_tile + 16'd1;
        tile_last <= grad_tile + 16'd2 == job_tiles;
        grads_all <= tile_last;
      end else if (gradient_done) begin
        grad_number <= grad_number + 8'd1;
        number_last <= grad_number + 8'd2 == job_masks;
      end
    end
  end

  // popcount of the newest mask is in flight from its last beat until its length is stored
  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
    end else if (mask_done) begin
      pending <= 1'b1;
    end else if (mask_loaded) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_loaded) begin
      length_last[mask_loaded_bank] <= (popcount_sum == 14'd0) ? 9'd0 : 9'((popcount_sum - 14'd1) >> 4);
      mask_empty[mask_loaded_bank] <= popcount_sum == 14'd0;
    end
  end

  // operand writes wait until every pass of the previous tile has been issued
  assign owed_add = operand_done ? {1'b0, job_masks} : 9'd0;
  assign quiet_next = pass_issued ? 2'd3 : quiet - {1'b0, quiet != 2'd0};

  // a completing tile adds its passes one cycle late, while operand_due already blocks its writes
  assign passes_clear = owed[8] | (owed == 9'd0) | ((owed == 9'd1) & pass_issued);
  assign gate_next = passes_clear & (quiet_next == 2'd0);

  always_ff @(posedge clk) begin
    if (job_start) begin
      owed <= 9'd0;
      quiet <= 2'd0;
    end else begin
      owed <= owed + owed_add - {8'd0, pass_issued};
      quiet <= quiet_next;
    end
    operand_gate <= gate_next;
  end

  // operand bank write
  always_ff @(posedge clk) begin
    if (clear) begin
      operand_write <= 1'b0;
    end else begin
      operand_write <= operand_take;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_take) begin
      operand_write_odd <= operand_beat[0];
      operand_write_address <= operand_beat[8:1];
    end
  end

  // mask staging, one 32-bit word a cycle
  sge_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (mask_take | clear),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_busy <= 1'b0;
    end else if (mask_take) begin
      stage_busy <= 1'b1;
    end else if (stage_word == 2'd3) begin
      stage_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_take) begin
      stage_word <= 2'd0;
      stage_beat <= mask_beat;
      stage_bank <= mask_parity;
      stage_first <= mask_beat == 6'd0;
      stage_last <= segment_end;
    end else if (stage_busy) begin
      stage_word <= stage_word + 2'd1;
    end
  end

  assign stage_selected = stage_data[32 * stage_word +: 32];

  always_ff @(posedge clk) begin
    if (clear) begin
      mask_write <= 1'b0;
      mask_loaded <= 1'b0;
    end else begin
      mask_write <= stage_busy;
      mask_loaded <= write_last & mask_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_busy) begin
      mask_write_bank <= stage_bank;
      mask_write_address <= {stage_beat, stage_word};
      mask_write_data <= stage_selected;
      pop_word <= popcount(stage_selected);
      write_first <= stage_first & (stage_word == 2'd0);
      write_last <= stage_last & (stage_word == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (mask_write) begin
      popcount_sum <= (write_first ? 14'd0 : popcount_sum) + {8'd0, pop_word};
      mask_loaded_bank <= mask_write_bank;
    end
  end

  // gradient beat to the feed, in the data register that operand beats also use, since the two never overlap
  sge_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (operand_take | gradient_load | clear),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      grad_out_valid <= 1'b0;
    end else if (gradient_load) begin
      grad_out_valid <= 1'b1;
    end else if (gradient_write_ready) begin
      grad_out_valid <= 1'b0;
    end
  end

  assign gradient_write_valid = grad_out_valid;
  assign gradient_write_data = write_data;
  assign operand_write_data = write_data;

  // registered ready, raised at once behind an operand beat that will surely leave
  assign in_valid_next = accept | (in_valid & ~leave);
  assign type_next = accept ? s_axis_tuser : in_type;
  assign operand_next = (type_next == BEAT_OPERAND) & gate_next & ~grad_out_valid & ~(in_valid & is_gradient);
  assign ready_next = ~(in_valid & is_end) & ~(in_valid_next & (type_next == BEAT_END)) & (discard | (accepting & (~in_valid_next | operand_next)));

  always_ff @(posedge clk) begin
    if (reset_early) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // invariants
  ready_only_when_open : assert property (@(posedge clk)
    ~(accepting | discard) |=> ~s_axis_tready);
  quiet_in_reset : assert property (@(posedge clk)
    reset_early |=> ~s_axis_tready);
  no_overrun : assert property (@(posedge clk) disable iff (reset_early !== 1'b0)
    accept |-> ~in_valid | leave);
  start_empty : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    job_start |-> ~in_valid & ~accepting & ~discard);
  modes_apart : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    accepting |-> ~discard);
  ahead_range : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    accepting |-> ahead != 2'd3);
  owed_range : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    accepting |-> ($signed(owed) >= -9'sd1) & ($signed(owed) <= 9'sd128));
  operand_alone : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    operand_take |-> ~grad_out_valid);
  mask_bank_owned : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    mask_write |-> mask_bank_free[mask_write_bank]);
  gradient_held : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    grad_out_valid & ~gradient_write_ready |=> grad_out_valid & $stable(write_data));

endmodule
