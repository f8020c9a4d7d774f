module sge_egress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         reset_early,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_last,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         last_beat_accepted
);

  logic         egress_clk;
  logic         flush;
  logic         accept;
  logic         send;
  logic         output_free;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  assign flush = clear | reset_early;
  assign accept = out_valid & out_ready;
  assign send = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  sge_clock_gate u_egress_gate (
    .clk_in      (clk),
    .enable      (flush | out_valid | m_axis_tvalid | skid_valid | last_beat_accepted),
    .test_enable (scan_en),
    .clk_out     (egress_clk)
  );

  // output register, filled from the skid entry first
  always_ff @(posedge egress_clk) begin
    if (flush) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tvalid <= accept;
        m_axis_tlast <= out_last & accept;
      end
    end
  end

  always_ff @(posedge egress_clk) begin
    if (output_free & (skid_valid | out_valid)) begin
      m_axis_tdata <= skid_valid ? skid_data : out_data;
    end
  end

  // skid entry
  always_ff @(posedge egress_clk) begin
    if (flush) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  assign out_ready = ~skid_valid;

  always_ff @(posedge egress_clk) begin
    if (accept & ~output_free) begin
      skid_data <= out_data;
      skid_last <= out_last;
    end
  end

  // done pulse
  always_ff @(posedge egress_clk) begin
    if (flush) begin
      last_beat_accepted <= 1'b0;
    end else begin
      last_beat_accepted <= send & m_axis_tlast;
    end
  end

  // stream invariants
  assert property (@(posedge clk) disable iff (flush !== 1'b0) accept |-> !skid_valid);
  assert property (@(posedge clk) disable iff (flush !== 1'b0) m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

endmodule
