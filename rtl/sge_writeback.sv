module sge_writeback
  import sge_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     clear,

  input  logic                                     job_start,
  input  logic [15:0]                              job_tiles,
  input  logic [7:0]                               job_masks,
  input  logic [6:0]                               job_channel_base,
  input  logic                                     job_accumulate,
  input  logic                                     end_accepted,

  input  logic [ROWS-1:0][LANES-1:0][ACC_BITS-1:0] drain_sum,
  input  logic                                     drain_loaded,
  output logic                                     writeback_release,

  output logic                                     out_valid,
  input  logic                                     out_ready,
  output logic [127:0]                             out_data,
  output logic                                     out_last
);

  localparam int SUM_BITS = ACC_BITS + $clog2(ROWS);
  localparam int TOTAL_BITS = SUM_BITS + 1;
  localparam int WORD_SUMS = LANES / 2;

  logic         control_clk;
  logic         row_carry_clk;
  logic         row_sum_clk;
  logic         merge_clk;

  // pass and job state
  logic [7:0]   pass_mask;
  logic [15:0]  pass_tile;
  logic         last_mask;
  logic [6:0]   pass_channel;
  logic         use_stored;
  logic         final_pass;
  logic         passes_done;
  logic         end_seen;
  logic         drain_start;

  // write-back steps, one cycle each after drain_loaded
  logic [5:1]   step;

  // job drain
  logic         draining;
  logic [6:0]   drain_channel;
  logic [7:0]   drain_left;
  logic         drain_beat;
  logic         beat_accepted;

  // psum bank port
  logic         psum_enable;
  logic         psum_write;
  logic [7:0]   psum_address;
  logic [127:0] psum_write_data;
  logic [127:0] psum_read_data;

  // sums
  logic [LANES-1:0][SUM_BITS-1:0]       reduced_sum;
  logic [LANES-1:0][SUM_BITS-1:0]       reduced_carry;
  logic [LANES-1:0][SUM_BITS-1:0]       row_carry;
  logic [LANES-1:0][SUM_BITS-1:0]       row_sum;
  logic [WORD_SUMS-1:0][ACC_BITS-1:0]   stored;
  logic [WORD_SUMS-1:0][TOTAL_BITS-1:0] total;
  logic [WORD_SUMS-1:0][ACC_BITS-1:0]   saturated;

  // clock gates
  sge_clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (clear | job_start | end_accepted | drain_loaded | (|step) | draining | drain_start),
    .test_enable (scan_en),
    .clk_out     (control_clk)
  );

  sge_clock_gate u_row_carry_gate (
    .clk_in      (clk),
    .enable      (drain_loaded | clear),
    .test_enable (scan_en),
    .clk_out     (row_carry_clk)
  );

  sge_clock_gate u_row_sum_gate (
    .clk_in      (clk),
    .enable      (drain_loaded | step[1] | clear),
    .test_enable (scan_en),
    .clk_out     (row_sum_clk)
  );

  sge_clock_gate u_merge_gate (
    .clk_in      (clk),
    .enable      (step[2] | step[3] | step[4] | clear),
    .test_enable (scan_en),
    .clk_out     (merge_clk)
  );

  // pass bookkeeping
  assign last_mask = (pass_mask == job_masks - 8'd1);
  assign drain_start = passes_done & end_seen & ~draining;
  assign beat_accepted = out_valid & out_ready;

  always_ff @(posedge control_clk) begin
    if (clear | job_start) begin
      pass_mask <= '0;
      pass_tile <= '0;
      passes_done <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      if (drain_loaded) begin
        if (last_mask) begin
          pass_mask <= '0;
          pass_tile <= pass_tile + 16'd1;
        end else begin
          pass_mask <= pass_mask + 8'd1;
        end
      end

      if (end_accepted) begin
        end_seen <= 1'b1;
      end

      if (step[5] & final_pass) begin
        passes_done <= 1'b1;
      end

      if (beat_accepted & out_last) begin
        passes_done <= 1'b0;
        end_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (drain_loaded) begin
      pass_channel <= job_channel_base + pass_mask[6:0];
      use_stored <= job_accumulate | (pass_tile != '0);
      final_pass <= last_mask & (pass_tile == job_tiles - 16'd1);
    end
  end

  always_ff @(posedge control_clk) begin
    if (clear) begin
      step <= '0;
    end else begin
      step <= {step[4:1], drain_loaded};
    end
  end

  // the drain registers are copied into row_sum by now
  assign writeback_release = step[1];

  // job drain, one beat per read
  always_ff @(posedge control_clk) begin
    if (clear) begin
      draining <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        drain_channel <= job_channel_base;
        drain_left <= job_masks - 8'd1;
        drain_beat <= 1'b0;
      end

      if (draining & psum_enable) begin
        out_valid <= 1'b1;
        out_last <= (drain_left == '0) & drain_beat;
      end

      if (beat_accepted) begin
        out_valid <= 1'b0;
        if (out_last) begin
          draining <= 1'b0;
        end else if (drain_beat) begin
          drain_channel <= drain_channel + 7'd1;
          drain_left <= drain_left - 8'd1;
          drain_beat <= 1'b0;
        end else begin
          drain_beat <= 1'b1;
        end
      end
    end
  end

  // psum port, two reads then two writes
  always_ff @(posedge control_clk) begin
    if (clear) begin
      psum_enable <= 1'b0;
      psum_write <= 1'b0;
      psum_address <= '0;
    end else if (drain_loaded) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b0;
      psum_address <= {job_channel_base + pass_mask[6:0], 1'b0};
    end else if (step[1]) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b0;
      psum_address <= {pass_channel, 1'b1};
    end else if (step[3]) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b1;
      psum_address <= {pass_channel, 1'b0};
    end else if (step[4]) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b1;
      psum_address <= {pass_channel, 1'b1};
    end else if (drain_start) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b0;
      psum_address <= {job_channel_base, 1'b0};
    end else if (beat_accepted & ~out_last) begin
      psum_enable <= 1'b1;
      psum_write <= 1'b0;
      psum_address <= drain_beat ? {drain_channel + 7'd1, 1'b0} : {drain_channel, 1'b1};
    end else begin
      psum_enable <= 1'b0;
      psum_write <= 1'b0;
    end
  end

  sge_sram_1rw #(
    .BITS (128)
  ) u_ram_psum (
    .clk        (clk),
    .enable     (psum_enable),
    .write      (psum_write),
    .address    (psum_address),
    .write_data (psum_write_data),
    .read_data  (psum_read_data)
  );

  assign out_data = psum_read_data;

  // row sum, carry-save over the rows
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reduced_sum[lane] = SUM_BITS'($signed(drain_sum[0][lane]));
      reduced_carry[lane] = SUM_BITS'($signed(drain_sum[1][lane]));
      for (int row = 2; row < ROWS; row++) begin
        logic [SUM_BITS-1:0] addend;
        logic [SUM_BITS-1:0] majority;

        addend = SUM_BITS'($signed(drain_sum[row][lane]));
        majority = (reduced_sum[lane] & reduced_carry[lane]) | (addend & (reduced_sum[lane] | reduced_carry[lane]));
        reduced_sum[lane] = reduced_sum[lane] ^ reduced_carry[lane] ^ addend;
        reduced_carry[lane] = majority << 1;
      end
    end
  end

  // The sum register takes the carry-propagate result in the cycle after the drain pulse, so it
  // holds the full row sum from step 2 on, and the merge reads it only in steps 3 and 4.
  always_ff @(posedge row_carry_clk) begin
    row_carry <= reduced_carry;
  end

  always_ff @(posedge row_sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_sum[lane] <= drain_loaded ? reduced_sum[lane] : row_sum[lane] + row_carry[lane];
    end
  end

  // add stored sums, zero when the pass clears its channel
  for (genvar sum = 0; sum < WORD_SUMS; sum++) begin : g_sum
    logic [SUM_BITS-1:0] row_half;
    logic                overflow;
    logic                negative;

    assign row_half = step[4] ? row_sum[WORD_SUMS + sum] : row_sum[sum];

    always_ff @(posedge merge_clk) begin
      stored[sum] <= psum_read_data[ACC_BITS * sum +: ACC_BITS] & {ACC_BITS{use_stored}};
      total[sum] <= {row_half[SUM_BITS-1], row_half} + {{(TOTAL_BITS - ACC_BITS){stored[sum][ACC_BITS-1]}}, stored[sum]};
    end

    // saturate to 32 bits
    assign negative = total[sum][TOTAL_BITS-1];
    assign overflow = (total[sum][TOTAL_BITS-1:ACC_BITS-1] != '0) & (total[sum][TOTAL_BITS-1:ACC_BITS-1] != '1);
    assign saturated[sum] = overflow ? {negative, {(ACC_BITS - 1){~negative}}} : total[sum][ACC_BITS-1:0];
  end

  assign psum_write_data = saturated;

  // write-back invariants
  logic [LANES-1:0][SUM_BITS-1:0] row_reference;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_reference[lane] = '0;
      for (int row = 0; row < ROWS; row++) begin
        row_reference[lane] = row_reference[lane] + SUM_BITS'($signed(drain_sum[row][lane]));
      end
    end
  end

  row_sum_exact : assert property (@(posedge clk) disable iff (clear !== 1'b0) step[2] |-> row_sum == row_reference);
  assert property (@(posedge clk) disable iff (clear !== 1'b0) drain_loaded |-> (step == '0) && !passes_done && !draining);
  assert property (@(posedge clk) disable iff (clear !== 1'b0) out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last));

endmodule
