module xprop_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int LITE_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 256;

  // clocks
  real period_ns = 0.9434;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9434;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        lite_clk = ~lite_clk;
      end
    end
  end

  // ports at their idle values
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs by domain
  wire [10:0] core_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out};
  wire [5:0]  lite_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
  string core_names [11] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out[7]", "scan_out[6]",
                             "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  string lite_names [6] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                            "irq"};

  string check_name = "xprop";
  bit core_released = 1'b0;
  bit lite_released = 1'b0;
  int unknown_samples = 0;
  real first_unknown_ns = -1.0;
  bit [10:0] core_seen = '0;
  bit [5:0] lite_seen = '0;

  // Both resets are asserted from the start and each is released after exactly its minimum length. The
  // block's own assertions are held off until then, since they mean nothing before reset.
  initial begin
    void'($value$plusargs("name=%s", check_name));
    $assertoff;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (LITE_RESET_CYCLES) @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;
        lite_released = 1'b1;
      end
    join
    $asserton;
  end

  // Outputs are sampled in the middle of every clk cycle, from the release of their domain's reset on.
  initial begin
    wait (core_released);
    repeat (CHECK_CYCLES) begin
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (core_controls[10 - bit_index] !== 1'b0 && core_controls[10 - bit_index] !== 1'b1) begin
          unknown_samples++;
          if (first_unknown_ns < 0.0) begin
            first_unknown_ns = $realtime;
          end
          core_seen[bit_index] = 1'b1;
        end
      end
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (lite_released && lite_controls[5 - bit_index] !== 1'b0 && lite_controls[5 - bit_index] !== 1'b1) begin
          unknown_samples++;
          if (first_unknown_ns < 0.0) begin
            first_unknown_ns = $realtime;
          end
          lite_seen[bit_index] = 1'b1;
        end
      end
      @(negedge clk);
    end

    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (core_seen[bit_index]) begin
        $display("UNKNOWN %s", core_names[bit_index]);
      end
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (lite_seen[bit_index]) begin
        $display("UNKNOWN %s", lite_names[bit_index]);
      end
    end
    if (first_unknown_ns >= 0.0) begin
      $display("first unknown sample at %0.1f ns", first_unknown_ns);
    end
    $display("FIGURE %s_unknown_outputs %0d", check_name, $countones(core_seen) + $countones(lite_seen));
    $display("FIGURE %s_unknown_samples %0d", check_name, unknown_samples);
    if (!lite_released) begin
      $display("FAIL %s: the lite reset was never released", check_name);
    end else if (unknown_samples != 0) begin
      $display("FAIL %s: %0d control outputs unknown after both resets", check_name,
               $countones(core_seen) + $countones(lite_seen));
    end else begin
      $display("PASS %s", check_name);
    end
    $finish(0);
  end

endmodule
