module scan_tb;

  // shift clocks, both from the tester and in phase
  real period_ns = 10.0;
  int shift_cycles = 0;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      lite_clk = clk;
    end
  end

  // shift mode, resets inactive, functional inputs idle
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sge dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lite_clk       (lite_clk),
    .lite_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tuser   (2'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // At each falling edge the line records what the chains show, then the next random bit of each chain
  // goes in, so the bit put in on line k leaves a chain of n flops on line k + n.
  initial begin
    if (!$value$plusargs("cycles=%d", shift_cycles) || shift_cycles <= 0) begin
      $display("FAIL scan: no +cycles given");
      $finish(0);
    end
    for (int shift = 0; shift < shift_cycles; shift++) begin
      @(negedge clk);
      scan_in = 8'($urandom());
      $display("SHIFT %0d out %b in %b", shift, scan_out, scan_in);
    end
    $display("SHIFT done");
    $finish(0);
  end

endmodule
