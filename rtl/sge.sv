module sge
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_reset;
  logic core_reset_early;
  logic lite_reset;
  logic lite_reset_early;

  sge_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  sge_reset_sync u_lite_reset_sync (
    .clk         (lite_clk),
    .rst_n_async (lite_rst_n),
    .scan_mode   (scan_mode),
    .reset_early (lite_reset_early),
    .reset       (lite_reset)
  );

  // lite to core commands
  logic        lite_phase;
  logic        start_pulse;
  logic        event_ack;
  logic [15:0] cfg_tiles;
  logic [7:0]  cfg_masks;
  logic [6:0]  cfg_channel_base;
  logic        cfg_accumulate;

  // core to lite status
  logic        core_job_active;
  logic        core_discard;
  logic        done_event;
  logic        error_event;
  logic [31:0] positions_count;
  logic [31:0] cycles_count;
  logic [31:0] error_info;

  sge_axil_regs u_axil_regs (
    .lite_clk         (lite_clk),
    .lite_reset       (lite_reset),
    .lite_reset_early (lite_reset_early),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .lite_phase       (lite_phase),
    .start_pulse      (start_pulse),
    .event_ack        (event_ack),
    .cfg_tiles        (cfg_tiles),
    .cfg_masks        (cfg_masks),
    .cfg_channel_base (cfg_channel_base),
    .cfg_accumulate   (cfg_accumulate),
    .core_reset       (core_reset),
    .core_job_active  (core_job_active),
    .core_discard     (core_discard),
    .done_event       (done_event),
    .error_event      (error_event),
    .positions_count  (positions_count),
    .cycles_count     (cycles_count),
    .error_info       (error_info)
  );

  // job control
  logic        engine_enable;
  logic        engine_clear;
  logic        job_start;
  logic [15:0] job_tiles;
  logic [7:0]  job_masks;
  logic [6:0]  job_channel_base;
  logic        job_accumulate;
  logic        first_beat;
  logic        end_accepted;
  logic        ingress_error;
  logic [31:0] ingress_error_info;
  logic [2:0]  issue_count;
  logic        pass_issued;
  logic        last_beat_accepted;

  sge_ctrl u_ctrl (
    .clk                (clk),
    .core_reset         (core_reset),
    .lite_phase         (lite_phase),
    .start_pulse        (start_pulse),
    .event_ack          (event_ack),
    .cfg_tiles          (cfg_tiles),
    .cfg_masks          (cfg_masks),
    .cfg_channel_base   (cfg_channel_base),
    .cfg_accumulate     (cfg_accumulate),
    .core_job_active    (core_job_active),
    .done_event         (done_event),
    .error_event        (error_event),
    .positions_count    (positions_count),
    .cycles_count       (cycles_count),
    .error_info         (error_info),
    .engine_enable      (engine_enable),
    .engine_clear       (engine_clear),
    .job_start          (job_start),
    .job_tiles          (job_tiles),
    .job_masks          (job_masks),
    .job_channel_base   (job_channel_base),
    .job_accumulate     (job_accumulate),
    .discard            (core_discard),
    .first_beat         (first_beat),
    .end_accepted       (end_accepted),
    .ingress_error      (ingress_error),
    .ingress_error_info (ingress_error_info),
    .issue_count        (issue_count),
    .last_beat_accepted (last_beat_accepted)
  );

  // root clock gate
  logic engine_clk;

  sge_clock_gate u_engine_gate (
    .clk_in      (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .clk_out     (engine_clk)
  );

  // ingress to the banks
  logic         operand_write;
  logic         operand_write_odd;
  logic [7:0]   operand_write_address;
  logic [127:0] operand_write_data;
  logic         mask_write;
  logic         mask_write_bank;
  logic [7:0]   mask_write_address;
  logic [31:0]  mask_write_data;
  logic         mask_loaded;
  logic         mask_loaded_bank;
  logic [1:0]   mask_bank_free;
  logic         gradient_write_valid;
  logic         gradient_write_ready;
  logic [127:0] gradient_write_data;

  sge_ingress u_ingress (
    .clk                   (engine_clk),
    .scan_en               (scan_en),
    .clear                 (engine_clear),
    .reset_early           (core_reset_early),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .job_start             (job_start),
    .job_tiles             (job_tiles),
    .job_masks             (job_masks),
    .first_beat            (first_beat),
    .end_accepted          (end_accepted),
    .error                 (ingress_error),
    .error_info            (ingress_error_info),
    .discard               (core_discard),
    .pass_issued           (pass_issued),
    .operand_write         (operand_write),
    .operand_write_odd     (operand_write_odd),
    .operand_write_address (operand_write_address),
    .operand_write_data    (operand_write_data),
    .mask_write            (mask_write),
    .mask_write_bank       (mask_write_bank),
    .mask_write_address    (mask_write_address),
    .mask_write_data       (mask_write_data),
    .mask_loaded           (mask_loaded),
    .mask_loaded_bank      (mask_loaded_bank),
    .mask_bank_free        (mask_bank_free),
    .gradient_write_valid  (gradient_write_valid),
    .gradient_write_ready  (gradient_write_ready),
    .gradient_write_data   (gradient_write_data)
  );

  // index path
  logic [ROWS-1:0][POSITION_BITS-1:0] window_position;
  logic [ROWS-1:0]                    window_valid;
  logic                               window_end;
  logic [2:0]                         window_take;
  logic                               window_take_end;

  sge_mask_compress u_mask_compress (
    .clk                (engine_clk),
    .scan_en            (scan_en),
    .clear              (engine_clear),
    .mask_write         (mask_write),
    .mask_write_bank    (mask_write_bank),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_loaded        (mask_loaded),
    .mask_loaded_bank   (mask_loaded_bank),
    .mask_bank_free     (mask_bank_free),
    .window_position    (window_position),
    .window_valid       (window_valid),
    .window_end         (window_end),
    .window_take        (window_take),
    .window_take_end    (window_take_end)
  );

  logic [ROWS-1:0][7:0] gradient_window;
  logic [2:0]           gradient_available;
  logic [2:0]           gradient_take;
  logic                 gradient_skip;

  sge_grad_feed u_grad_feed (
    .clk                  (engine_clk),
    .scan_en              (scan_en),
    .clear                (engine_clear),
    .gradient_write_valid (gradient_write_valid),
    .gradient_write_ready (gradient_write_ready),
    .gradient_write_data  (gradient_write_data),
    .gradient_window      (gradient_window),
    .gradient_available   (gradient_available),
    .gradient_take        (gradient_take),
    .gradient_skip        (gradient_skip)
  );

  logic [BANKS-1:0]                 bank_read;
  logic [BANKS-1:0][7:0]            bank_read_address;
  logic [ROWS-1:0][1:0]             word_select;
  logic [ROWS-1:0][2:0]             byte_shift;
  logic [ROWS-1:0]                  mac_valid;
  logic [ROWS-1:0][7:0]             mac_gradient;
  logic                             mac_marker;
  logic                             writeback_release;

  sge_scheduler u_scheduler (
    .clk                (engine_clk),
    .scan_en            (scan_en),
    .clear              (engine_clear),
    .window_position    (window_position),
    .window_valid       (window_valid),
    .window_end         (window_end),
    .window_take        (window_take),
    .window_take_end    (window_take_end),
    .gradient_window    (gradient_window),
    .gradient_available (gradient_available),
    .gradient_take      (gradient_take),
    .gradient_skip      (gradient_skip),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .word_select        (word_select),
    .byte_shift         (byte_shift),
    .mac_valid          (mac_valid),
    .mac_gradient       (mac_gradient),
    .mac_marker         (mac_marker),
    .writeback_release  (writeback_release),
    .issue_count        (issue_count),
    .pass_issued        (pass_issued)
  );

  // operand path
  logic [BANKS-1:0][63:0] bank_word;

  sge_operand_banks u_operand_banks (
    .clk                   (engine_clk),
    .scan_en               (scan_en),
    .clear                 (engine_clear),
    .operand_write         (operand_write),
    .operand_write_odd     (operand_write_odd),
    .operand_write_address (operand_write_address),
    .operand_write_data    (operand_write_data),
    .bank_read             (bank_read),
    .bank_read_address     (bank_read_address),
    .bank_word             (bank_word)
  );

  logic [ROWS-1:0][63:0] operand_window;

  sge_crossbar u_crossbar (
    .clk            (engine_clk),
    .scan_en        (scan_en),
    .clear          (engine_clear),
    .bank_word      (bank_word),
    .word_select    (word_select),
    .byte_shift     (byte_shift),
    .operand_window (operand_window)
  );

  // mac rows
  logic [ROWS-1:0][LANES-1:0][ACC_BITS-1:0] drain_sum;
  logic [ROWS-1:0]                          drain_loaded;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    sge_mac_row u_mac_row (
      .clk          (engine_clk),
      .scan_en      (scan_en),
      .clear        (engine_clear),
      .operand      (operand_window[row]),
      .gradient     (mac_gradient[row]),
      .valid        (mac_valid[row]),
      .marker       (mac_marker),
      .drain_sum    (drain_sum[row]),
      .drain_loaded (drain_loaded[row])
    );
  end

  // write-back and egress
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;

  sge_writeback u_writeback (
    .clk               (engine_clk),
    .scan_en           (scan_en),
    .clear             (engine_clear),
    .job_start         (job_start),
    .job_tiles         (job_tiles),
    .job_masks         (job_masks),
    .job_channel_base  (job_channel_base),
    .job_accumulate    (job_accumulate),
    .end_accepted      (end_accepted),
    .drain_sum         (drain_sum),
    .drain_loaded      (drain_loaded[0]),
    .writeback_release (writeback_release),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last)
  );

  sge_egress u_egress (
    .clk                (engine_clk),
    .scan_en            (scan_en),
    .clear              (engine_clear),
    .reset_early        (core_reset_early),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .last_beat_accepted (last_beat_accepted)
  );

  // scan outputs, driven once the chains are stitched
  assign scan_out = '0;

endmodule
