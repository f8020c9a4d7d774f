package sge_bench_pkg;

  // bench state read by the bound checkers
  bit   armed = 1'b0;
  bit   finished = 1'b0;
  bit   engine_idle = 1'b0;
  logic scan_enable = 1'b0;

  // findings of the bound checkers, judged by the bench
  int errors = 0;

  // row balance and peak grants, from the scheduler's checker
  bit scheduler_bound = 1'b0;
  int rows = 0;
  int passes = 0;
  int widest_spread = 0;
  int full_grants = 0;
  int full_grants_at_seven = 0;
  int single_grant_passes = 0;

  // checkers bound into the units, counted so that the bench can tell that all of them ran
  int unit_checkers = 0;
  int mac_gate_checkers = 0;
  int mask_bank_checkers = 0;
  int clock_gate_checkers = 0;

  // operand bank reads of the current engine cycle, gathered from the four macros
  bit [3:0]        operand_read = '0;
  logic [3:0][7:0] operand_address = '0;
  bit [3:0]        operand_placed = '0;

  task automatic report(input string message);
    if (!finished) begin
      errors = errors + 1;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

endpackage


module sge_tb;

  // case files
  localparam int STREAM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 2048;
  localparam int HEADER_WORDS = 16;
  localparam int JOB_WORDS = 32;
  localparam int MAX_JOBS = 63;
  localparam int CASE_FORMAT = 1;

  // job table fields
  localparam int F_TILES = 0;
  localparam int F_MASKS = 1;
  localparam int F_CHANNEL = 2;
  localparam int F_OUTCOME = 3;
  localparam int F_ERROR_INFO = 4;
  localparam int F_POSITIONS = 5;
  localparam int F_EXPECT_FIRST = 6;
  localparam int F_EXPECT_COUNT = 7;
  localparam int F_BEATS = 8;
  localparam int F_ERROR_BEAT = 9;
  localparam int F_PAUSE = 11;
  localparam int F_PIECE_COUNT = 12;
  localparam int F_PIECES = 16;

  localparam int OUTCOME_DONE = 1;
  localparam logic [31:0] PAUSE_UNTIL_RELEASED = 32'hFFFF_FFFF;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_TILES = 8'h10;
  localparam logic [7:0] ADDR_MASKS = 8'h14;
  localparam logic [7:0] ADDR_CHANNEL = 8'h18;
  localparam logic [7:0] ADDR_ERROR_INFO = 8'h1C;
  localparam logic [7:0] ADDR_POSITIONS = 8'h20;
  localparam logic [7:0] ADDR_CYCLES = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h5347_4501;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int DISCARD = 3;
  localparam int REFUSED = 4;
  localparam int CORE_RESET = 5;
  localparam int ABORTED = 6;

  // the gradient port's bound on the workload job's rate, for any number of rows
  localparam real THROUGHPUT_BOUND = 3.70;

  localparam int CORE_RESET_MIN = 8;
  localparam int LITE_RESET_MIN = 8;
  localparam int MAX_ERRORS = 10;

  // clocks and resets
  real period_ns = 0.9434;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned lite_cycle = 0;

  // ports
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

  // lite_clk rises with every other rising edge of clk, from the same process so
  // that both domains sample on one edge without a delta race
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9434;
    end
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        cycle = cycle + 1;
        if (!lite_clk) begin
          lite_cycle = lite_cycle + 1;
        end
      end
      clk = ~clk;
      if (clk) begin
        lite_clk = ~lite_clk;
      end
    end
  end

  // results
  int error_count = 0;
  string test_name = "";
  bit checks_armed = 1'b0;

  bit run_finished = 1'b0;

  task automatic note(input string message);
    if (!run_finished) begin
      $display("%s", message);
    end
  endtask

  task automatic fail(input string message);
    if (!run_finished) begin
      error_count = error_count + 1;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (error_count + sge_bench_pkg::errors >= MAX_ERRORS) begin
        finish_run();
      end
    end
  endtask

  // Nothing is printed after the verdict. One simulator lets the caller run on
  // to the end of the time step after $finish, so the caller is held here.
  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      sge_bench_pkg::finished = 1'b1;
      if (error_count + sge_bench_pkg::errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count + sge_bench_pkg::errors, test_name);
      end
      $finish(0);
    end
    forever @(posedge clk);
  endtask

  // errors of the checkers bound into the block count towards the same limit
  always @(posedge clk) begin
    if (!run_finished && error_count + sge_bench_pkg::errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  always @(scan_en) begin
    sge_bench_pkg::scan_enable = scan_en;
  end

  int watchdog_cycles = 200000;

  initial begin
    @(posedge clk);
    while (cycle < longint'(watchdog_cycles)) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  // case data
  logic [131:0] stream_memory [0:STREAM_DEPTH-1];
  logic [127:0] expect_memory [0:EXPECT_DEPTH-1];
  logic [31:0]  job_table [0:HEADER_WORDS+MAX_JOBS*JOB_WORDS-1];
  int job_count = 0;

  bit job_index_bad = 1'b0;

  function automatic logic [31:0] job_field(input int job, input int field);
    if (job < 0 || job >= job_count) begin
      job_index_bad = 1'b1;
      return '0;
    end
    return job_table[HEADER_WORDS + JOB_WORDS * job + field];
  endfunction

  always @(posedge clk) begin
    if (job_index_bad) begin
      fail("a test uses a job that the case table does not hold");
      finish_run();
    end
  end

  task automatic load_cases();
    string base;
    base = {"tests/cases/", test_name};
    for (int i = 0; i < 4; i++) begin
      job_table[i] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".jobs.hex"}, job_table);
    $readmemh({base, ".stream.hex"}, stream_memory);
    $readmemh({base, ".expect.hex"}, expect_memory);
    if (job_table[3] !== CASE_FORMAT || job_table[0] > MAX_JOBS || job_table[0] == 0) begin
      fail($sformatf("case files %s.*.hex missing or of another format", base));
      finish_run();
    end
    job_count = int'(job_table[0]);
    note($sformatf("test %s: %0d jobs, %0d stream beats, %0d expected beats", test_name, job_count,
             job_table[1], job_table[2]));
  endtask

  // port checks
  int core_low_run = 0;
  int core_high_run = 1000;
  int core_last_low = 0;
  int lite_low_run = 0;
  int lite_high_run = 1000;
  int lite_last_low = 0;
  bit core_quiet = 1'b0;
  bit lite_quiet = 1'b0;
  bit irq_quiet = 1'b0;
  logic         previous_m_valid = 1'b0;
  logic         previous_m_ready = 1'b0;
  logic [127:0] previous_m_data = '0;
  logic         previous_m_last = 1'b0;
  logic         previous_b_valid = 1'b0;
  logic         previous_b_ready = 1'b0;
  logic [1:0]   previous_b_resp = '0;
  logic         previous_r_valid = 1'b0;
  logic         previous_r_ready = 1'b0;
  logic [31:0]  previous_r_data = '0;
  logic [1:0]   previous_r_resp = '0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  // The windows in which Interface, Resets holds an output low. A check at a
  // rising edge sees what the previous edge left, so an output low after edge
  // N shows from the check at edge N + 1. In scan mode the reset acts at the
  // first edge that samples it.
  function automatic bit reset_window(input bit reset_low, input int low_run, input int high_run,
                                      input int last_low, input int after_edge, input bit scan);
    if (scan) begin
      return reset_low ? low_run >= 2 : (high_run == 1 && last_low >= 1);
    end
    return reset_low ? low_run > after_edge : (high_run <= 4 && last_low >= after_edge);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0) begin
        core_last_low = core_low_run;
      end
      core_low_run = 0;
      core_high_run = core_high_run + 1;
    end
    core_quiet = reset_window(!rst_n, core_low_run, core_high_run, core_last_low, 3, scan_mode);

    if (checks_armed) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("stream handshake output unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast})) begin
        fail("m_axis beat unknown while valid");
      end
      if (core_quiet && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("core reset in effect but s_axis_tready %b m_axis_tvalid %b",
                       s_axis_tready, m_axis_tvalid));
      end
      if (previous_m_valid && !previous_m_ready && !core_quiet) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_m_data || m_axis_tlast !== previous_m_last) begin
          fail("m_axis beat changed or withdrawn before it was accepted");
        end
      end
    end
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_last = m_axis_tlast;
  end

  always @(posedge lite_clk) begin
    bit write_address_handshake;
    bit write_data_handshake;
    bit response_handshake;
    bit read_address_handshake;
    bit read_data_handshake;

    if (!lite_rst_n) begin
      lite_low_run = lite_low_run + 1;
      lite_high_run = 0;
    end else begin
      if (lite_high_run == 0) begin
        lite_last_low = lite_low_run;
      end
      lite_low_run = 0;
      lite_high_run = lite_high_run + 1;
    end
    lite_quiet = reset_window(!lite_rst_n, lite_low_run, lite_high_run, lite_last_low, 3, scan_mode);
    irq_quiet = reset_window(!lite_rst_n, lite_low_run, lite_high_run, lite_last_low, 4, scan_mode);

    write_address_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
    write_data_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
    response_handshake = s_axil_bvalid === 1'b1 && s_axil_bready;
    read_address_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
    read_data_handshake = s_axil_rvalid === 1'b1 && s_axil_rready;

    if (checks_armed) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq})) begin
        fail("AXI4-Lite control output or irq unknown");
      end
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp})) begin
        fail("read data unknown while valid");
      end
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
        fail("write response unknown while valid");
      end
      if (lite_quiet && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== '0) begin
        fail("lite reset in effect but an AXI4-Lite ready or valid is high");
      end
      if (irq_quiet && irq !== 1'b0) begin
        fail("lite reset in effect but irq is high");
      end
      if (write_address_handshake != write_data_handshake) begin
        fail("write address and write data not accepted in the same cycle");
      end
      if (s_axil_bvalid === 1'b1 && writes_outstanding == 0) begin
        fail("write response without an accepted write");
      end
      if (s_axil_rvalid === 1'b1 && reads_outstanding == 0) begin
        fail("read data without an accepted read");
      end
      if (response_handshake && s_axil_bresp !== 2'b00) begin
        fail($sformatf("write response %b, not OKAY", s_axil_bresp));
      end
      if (read_data_handshake && s_axil_rresp !== 2'b00) begin
        fail($sformatf("read response %b, not OKAY", s_axil_rresp));
      end
      if (previous_b_valid && !previous_b_ready && !lite_quiet) begin
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_b_resp) begin
          fail("write response changed or withdrawn before it was accepted");
        end
      end
      if (previous_r_valid && !previous_r_ready && !lite_quiet) begin
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== previous_r_data || s_axil_rresp !== previous_r_resp) begin
          fail("read data changed or withdrawn before it was accepted");
        end
      end
    end

    writes_outstanding = writes_outstanding + int'(write_address_handshake) - int'(response_handshake);
    reads_outstanding = reads_outstanding + int'(read_address_handshake) - int'(read_data_handshake);
    if (lite_quiet) begin
      writes_outstanding = 0;
      reads_outstanding = 0;
    end
    if (checks_armed && (writes_outstanding > 1 || reads_outstanding > 1)) begin
      fail("more than one write or read outstanding");
    end

    previous_b_valid = s_axil_bvalid;
    previous_b_ready = s_axil_bready;
    previous_b_resp = s_axil_bresp;
    previous_r_valid = s_axil_rvalid;
    previous_r_ready = s_axil_rready;
    previous_r_data = s_axil_rdata;
    previous_r_resp = s_axil_rresp;
  end

  // resets
  int lite_reset_count = 0;
  logic [1:0] irq_enable_shadow = 2'b00;

  // Every input of the block changes on a falling edge of clk, half a cycle
  // before the rising edge that samples it. Changing them on the rising edge
  // races the block's flops in one of the two simulators. Reset pulses assert
  // on the next falling edge and return on the falling edge of their release,
  // so that two pulses forked together assert in the same cycle.
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic lite_reset_assert();
    lite_rst_n = 1'b0;
    lite_reset_count = lite_reset_count + 1;
    irq_enable_shadow = 2'b00;
  endtask

  task automatic lite_reset_pulse(input int cycles);
    @(negedge clk);
    lite_reset_assert();
    repeat (cycles) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  task automatic arm_after_reset();
    repeat (8) @(posedge lite_clk);
    checks_armed = 1'b1;
    sge_bench_pkg::armed = 1'b1;
  endtask

  task automatic reset_both(input int core_cycles, input int lite_cycles);
    fork
      core_reset_pulse(core_cycles);
      lite_reset_pulse(lite_cycles);
    join
    arm_after_reset();
  endtask

  // AXI4-Lite master
  bit lite_slow = 1'b0;
  int status_writes = 0;
  longint unsigned write_accept_cycle = 0;
  longint unsigned read_accept_cycle = 0;
  bit status_seen = 1'b0;
  logic [1:0] status_seen_bits = 2'b00;
  int status_seen_marker = 0;
  longint unsigned status_seen_cycle = 0;

  function automatic int status_marker();
    return status_writes + 1000 * lite_reset_count;
  endfunction

  // The write and read masters, the source and the job sequences run as
  // processes of their own that take requests, so that their code is built
  // once and not at every call. A master's status is 0 when nothing was
  // accepted, 1 when the request was accepted without a response and 2 when
  // complete. An aligned request is presented in the current cycle.
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          write_aligned = 1'b0;
  bit          write_request = 1'b0;
  int          write_status = 0;
  logic [7:0]  read_address = '0;
  bit          read_aligned = 1'b0;
  bit          read_request = 1'b0;
  int          read_status = 0;
  logic [31:0] read_data = '0;

  initial begin
    forever begin
      wait (write_request);
      write_agent(write_address, write_data, write_strobe, write_aligned, write_status);
      write_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      read_agent(read_address, read_aligned, read_status, read_data);
      read_request = 1'b0;
    end
  end

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit aligned, output int status);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aligned = aligned;
    write_request = 1'b1;
    wait (!write_request);
    status = write_status;
  endtask

  task automatic lite_read(input logic [7:0] address, input bit aligned, output int status,
                           output logic [31:0] data);
    read_address = address;
    read_aligned = aligned;
    read_request = 1'b1;
    wait (!read_request);
    status = read_status;
    data = read_data;
  endtask

  task automatic write_agent(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit aligned, output int status);
    bit address_done;
    bit data_done;
    status = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    if (!aligned) begin
      @(posedge lite_clk);
      while (!lite_rst_n) @(posedge lite_clk);
      @(negedge clk);
    end
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
      if (!lite_rst_n && !(address_done && data_done)) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    write_accept_cycle = cycle;
    status = 1;
    if (address[7:2] == ADDR_IRQ_ENABLE[7:2] && strobe[0]) begin
      irq_enable_shadow = data[1:0];
    end
    if (address[7:2] == ADDR_STATUS[7:2] || address[7:2] == ADDR_IRQ_ENABLE[7:2]) begin
      status_writes = status_writes + 1;
    end
    if (lite_slow) begin
      repeat ($urandom_range(3)) @(posedge lite_clk);
      @(negedge clk);
    end
    s_axil_bready = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (s_axil_bvalid === 1'b1) begin
        break;
      end
      if (!lite_rst_n) begin
        @(negedge clk);
        s_axil_bready = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    status = 2;
  endtask

  task automatic read_agent(input logic [7:0] address, input bit aligned, output int status,
                            output logic [31:0] data);
    logic irq_at_accept;
    status = 0;
    data = '0;
    if (!aligned) begin
      @(posedge lite_clk);
      while (!lite_rst_n) @(posedge lite_clk);
      @(negedge clk);
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (s_axil_arready === 1'b1) begin
        break;
      end
      if (!lite_rst_n) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    read_accept_cycle = cycle;
    irq_at_accept = irq;
    status = 1;
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (lite_slow) begin
      repeat ($urandom_range(3)) @(posedge lite_clk);
      @(negedge clk);
    end
    s_axil_rready = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (s_axil_rvalid === 1'b1) begin
        break;
      end
      if (!lite_rst_n) begin
        @(negedge clk);
        s_axil_rready = 1'b0;
        return;
      end
    end
    data = s_axil_rdata;
    @(negedge clk);
    s_axil_rready = 1'b0;
    status = 2;
    if (address[7:2] == ADDR_STATUS[7:2]) begin
      check_irq(data, irq_at_accept);
    end
  endtask

  // DONE and ERROR are sticky, so two reads that agree with no clear or enable
  // write between them fix the bits over that interval, and the registered irq
  // must follow them by the later read's address handshake.
  task automatic check_irq(input logic [31:0] status_value, input logic irq_at_accept);
    logic [1:0] bits_now;
    logic expected;
    bits_now = {status_value[ERROR], status_value[DONE]};
    if (status_seen && status_seen_bits == bits_now && status_seen_marker == status_marker()
        && read_accept_cycle >= status_seen_cycle + 4) begin
      expected = (bits_now[0] && irq_enable_shadow[0]) || (bits_now[1] && irq_enable_shadow[1]);
      if (irq_at_accept !== expected) begin
        fail($sformatf("irq %b but STATUS %h and IRQ_ENABLE %b", irq_at_accept, status_value,
                       irq_enable_shadow));
      end
    end
    status_seen = 1'b1;
    status_seen_bits = bits_now;
    status_seen_marker = status_marker();
    status_seen_cycle = cycle;
  endtask

  task automatic reg_write_strobe(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int status;
    lite_write(address, data, strobe, 1'b0, status);
    if (status != 2) begin
      fail($sformatf("write of %h to %h not completed", data, address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int status;
    lite_read(address, 1'b0, status, data);
    if (status != 2) begin
      fail($sformatf("read of %h not completed", address));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic status_expect(input logic [31:0] expected, input logic [31:0] care, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, expected, care));
    end
  endtask

  task automatic status_poll(input int bit_index, input int limit, output logic [31:0] data, output bit found);
    found = 1'b0;
    for (int n = 0; n < limit; n++) begin
      reg_read(ADDR_STATUS, data);
      if (data[bit_index]) begin
        found = 1'b1;
        return;
      end
    end
  endtask

  task automatic status_clear(input logic [31:0] bits_to_clear);
    reg_write(ADDR_STATUS, bits_to_clear);
  endtask

  // input stream source
  bit source_busy = 1'b0;
  bit source_abort = 1'b0;
  bit source_paused = 1'b0;
  bit source_release = 1'b0;
  bit source_gave_up = 1'b0;
  int source_gap_percent = 0;
  int source_sent = 0;
  int source_discard_stalls = 0;
  longint unsigned source_first_cycle = 0;

  // The source stands on a falling edge when it changes its outputs; an
  // aligned launch presents the first beat in the current cycle.
  task automatic source_drive(input int job, input int first_wait_limit, input bit aligned);
    int index;
    int waited;
    int pieces;
    int error_beat;
    bit on_falling_edge;
    logic [131:0] beat;
    source_discard_stalls = 0;
    source_gave_up = 1'b0;
    index = 0;
    on_falling_edge = aligned;
    pieces = int'(job_field(job, F_PIECE_COUNT));
    error_beat = int'(job_field(job, F_ERROR_BEAT));
    for (int piece = 0; piece < pieces; piece++) begin
      int first;
      int count;
      int times;
      first = int'(job_field(job, F_PIECES + 3 * piece));
      count = int'(job_field(job, F_PIECES + 3 * piece + 1));
      times = int'(job_field(job, F_PIECES + 3 * piece + 2));
      for (int repeat_number = 0; repeat_number < times; repeat_number++) begin
        for (int n = 0; n < count; n++) begin
          beat = stream_memory[first + n];

          // pauses and gaps
          if (beat[131]) begin
            if (!on_falling_edge) begin
              @(negedge clk);
            end
            s_axis_tvalid = 1'b0;
            if (job_field(job, F_PAUSE) == PAUSE_UNTIL_RELEASED) begin
              source_paused = 1'b1;
              while (!source_release && !source_abort) @(posedge clk);
              source_release = 1'b0;
              source_paused = 1'b0;
            end else begin
              repeat (int'(job_field(job, F_PAUSE))) @(posedge clk);
            end
            on_falling_edge = 1'b0;
          end
          while (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent && !source_abort) begin
            if (!on_falling_edge) begin
              @(negedge clk);
            end
            s_axis_tvalid = 1'b0;
            @(posedge clk);
            on_falling_edge = 1'b0;
          end
          if (!on_falling_edge) begin
            @(negedge clk);
          end
          if (source_abort) begin
            s_axis_tvalid = 1'b0;
            source_busy = 1'b0;
            return;
          end

          // beat
          s_axis_tdata = beat[127:0];
          s_axis_tuser = beat[129:128];
          s_axis_tlast = beat[130];
          s_axis_tvalid = 1'b1;
          on_falling_edge = 1'b0;
          waited = 0;
          forever begin
            @(posedge clk);
            if (s_axis_tready === 1'b1) begin
              break;
            end
            waited = waited + 1;
            if (error_beat >= 0 && index > error_beat) begin
              source_discard_stalls = source_discard_stalls + 1;
            end
            if (source_abort || (index == 0 && first_wait_limit > 0 && waited >= first_wait_limit)) begin
              source_gave_up = !source_abort;
              @(negedge clk);
              s_axis_tvalid = 1'b0;
              source_busy = 1'b0;
              return;
            end
          end
          if (index == 0) begin
            source_first_cycle = cycle;
          end
          index = index + 1;
          source_sent = index;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    source_busy = 1'b0;
  endtask

  int source_job = 0;
  int source_first_wait_limit = 0;
  bit source_aligned = 1'b0;

  initial begin
    forever begin
      wait (source_busy);
      source_drive(source_job, source_first_wait_limit, source_aligned);
    end
  end

  task automatic source_launch(input int job, input int first_wait_limit);
    source_job = job;
    source_first_wait_limit = first_wait_limit;
    source_aligned = 1'b0;
    source_abort = 1'b0;
    source_sent = 0;
    source_busy = 1'b1;
  endtask

  task automatic source_launch_now(input int job);
    source_launch(job, 0);
    source_aligned = 1'b1;
  endtask

  task automatic source_stop();
    if (source_busy) begin
      source_abort = 1'b1;
      while (source_busy) @(posedge clk);
    end
    source_abort = 1'b0;
  endtask

  // Offers a job's first beat, which no job may take.
  task automatic expect_no_job(input int job, input string what);
    source_launch(job, 64);
    while (source_busy) @(posedge clk);
    if (!source_gave_up) begin
      fail($sformatf("%s: an input beat was accepted with no job started", what));
      source_stop();
    end
  endtask

  // output stream sink and checker
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int sink_last_hold = 0;
  int sink_last_held = 0;
  bit expect_open = 1'b0;
  int expect_job = 0;
  int expect_next = 0;
  int expect_end = 0;
  longint unsigned output_last_cycle = 0;

  always @(posedge clk) begin
    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!expect_open || expect_next >= expect_end) begin
        fail($sformatf("unexpected output beat %h", m_axis_tdata));
      end else begin
        if (m_axis_tdata !== expect_memory[expect_next]) begin
          fail($sformatf("job %0d output beat %0d: expected %h, got %h", expect_job,
                         expect_next - int'(job_field(expect_job, F_EXPECT_FIRST)),
                         expect_memory[expect_next], m_axis_tdata));
        end
        if (m_axis_tlast !== (expect_next == expect_end - 1)) begin
          fail($sformatf("job %0d output beat %0d: tlast %b", expect_job,
                         expect_next - int'(job_field(expect_job, F_EXPECT_FIRST)), m_axis_tlast));
        end
        expect_next = expect_next + 1;
        if (expect_next == expect_end) begin
          output_last_cycle = cycle;
        end
      end
    end

  end

  // With m_axis_tready high in both cycles after an accepted beat that is not
  // the job's last, one of those cycles accepts the next beat.
  int drain_watch = 0;

  always @(posedge clk) begin
    if (!checks_armed || !rst_n || core_quiet) begin
      drain_watch = 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      drain_watch = (m_axis_tlast === 1'b1) ? 0 : 1;
    end else if (drain_watch > 0 && m_axis_tready) begin
      if (drain_watch == 2) begin
        fail("output drain: no beat in the two cycles after an accepted beat, with m_axis_tready high");
        drain_watch = 0;
      end else begin
        drain_watch = 2;
      end
    end else begin
      drain_watch = 0;
    end
  end

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && sink_last_held < sink_last_hold) begin
      sink_last_held = sink_last_held + 1;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = checks_armed && !sink_hold && int'($urandom_range(99)) < sink_ready_percent;
    end
  end

  task automatic expect_job_output(input int job);
    expect_job = job;
    expect_next = int'(job_field(job, F_EXPECT_FIRST));
    expect_end = expect_next + int'(job_field(job, F_EXPECT_COUNT));
    sink_last_held = 0;
    expect_open = 1'b1;
  endtask

  task automatic expect_nothing();
    expect_open = 1'b0;
  endtask

  // jobs
  longint unsigned job_cycles = 0;
  int job_positions = 0;

  task automatic configure_body(input int job);
    reg_write(ADDR_TILES, job_field(job, F_TILES));
    reg_write(ADDR_MASKS, job_field(job, F_MASKS));
    reg_write(ADDR_CHANNEL, job_field(job, F_CHANNEL));
  endtask

  task automatic start_body(input int job);
    logic [31:0] status;
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, status);
    if (status[BUSY] !== 1'b1 || status[REFUSED] !== 1'b0) begin
      fail($sformatf("start of job %0d: first STATUS read after the write response is %h", job, status));
    end
  endtask

  task automatic job_launch(input int job);
    expect_job_output(job);
    source_launch(job, 0);
  endtask

  task automatic job_wait_output(input int job);
    longint unsigned start;
    longint unsigned limit;
    start = cycle;
    limit = cycle + 64 * longint'(job_field(job, F_BEATS)) + 40000;
    while (expect_next < expect_end && cycle < limit) @(posedge clk);
    if (expect_next < expect_end) begin
      fail($sformatf("job %0d: %0d of %0d output beats after %0d cycles, %0d of %0d input beats accepted",
                     job, expect_next - int'(job_field(job, F_EXPECT_FIRST)), job_field(job, F_EXPECT_COUNT),
                     cycle - start, source_sent, job_field(job, F_BEATS)));
      finish_run();
    end
    while (source_busy && cycle < limit) @(posedge clk);
    if (source_sent != int'(job_field(job, F_BEATS))) begin
      fail($sformatf("job %0d: %0d of %0d input beats accepted", job, source_sent, job_field(job, F_BEATS)));
    end
  endtask

  task automatic job_check_done(input int job);
    logic [31:0] status;
    logic [31:0] value;
    bit found;
    job_cycles = output_last_cycle - source_first_cycle;
    status_poll(DONE, 200, status, found);
    if (!found) begin
      fail($sformatf("job %0d: DONE not set after its last output beat", job));
      finish_run();
    end
    if (status[ERROR] || status[DISCARD] || status[BUSY] || status[ABORTED] || status[CORE_RESET]) begin
      fail($sformatf("job %0d: STATUS %h at its done event", job, status));
    end
    reg_read(ADDR_POSITIONS, value);
    job_positions = int'(value);
    if (value !== job_field(job, F_POSITIONS)) begin
      fail($sformatf("job %0d: POSITIONS %0d, the model gives %0d", job, value, job_field(job, F_POSITIONS)));
    end
    reg_read(ADDR_CYCLES, value);
    if (longint'(value) != longint'(job_cycles)) begin
      fail($sformatf("job %0d: CYCLES %0d, measured at the ports %0d", job, value, job_cycles));
    end
    status_expect(32'h2, 32'h7F, $sformatf("job %0d after done", job));
    reg_expect(ADDR_POSITIONS, job_field(job, F_POSITIONS), "POSITIONS while DONE is set");
    status_clear(32'h2);
    status_expect(32'h0, 32'h7F, $sformatf("job %0d after DONE cleared", job));
    note($sformatf("job %0d done: %0d positions, %0d cycles", job, job_positions, job_cycles));
  endtask

  task automatic job_check_error(input int job);
    logic [31:0] status;
    bit found;
    while (source_busy) @(posedge clk);
    if (source_sent != int'(job_field(job, F_BEATS))) begin
      fail($sformatf("job %0d: %0d of %0d input beats accepted", job, source_sent, job_field(job, F_BEATS)));
    end
    if (source_discard_stalls > 4) begin
      fail($sformatf("job %0d: s_axis_tready low for %0d cycles in the discard", job, source_discard_stalls));
    end
    status_poll(ERROR, 200, status, found);
    if (!found) begin
      fail($sformatf("job %0d: ERROR not set", job));
      finish_run();
    end
    repeat (4) @(posedge lite_clk);
    status_expect(32'h4, 32'h6F, $sformatf("job %0d after its error", job));
    reg_expect(ADDR_ERROR_INFO, job_field(job, F_ERROR_INFO), $sformatf("job %0d ERROR_INFO", job));
    status_clear(32'h4);
    status_expect(32'h0, 32'h6F, $sformatf("job %0d after ERROR cleared", job));
    note($sformatf("job %0d ended in error %h as expected", job, job_field(job, F_ERROR_INFO)));
  endtask

  task automatic finish_body(input int job);
    if (int'(job_field(job, F_OUTCOME)) == OUTCOME_DONE) begin
      job_wait_output(job);
      job_check_done(job);
    end else begin
      job_check_error(job);
    end
    expect_nothing();
  endtask

  localparam int OP_CONFIGURE = 0;
  localparam int OP_START = 1;
  localparam int OP_FINISH = 2;
  localparam int OP_RUN = 3;
  localparam int OP_WHOLE_OR_NONE = 4;
  localparam int OP_KEEP_DONE = 5;
  int job_operation = 0;
  int job_argument = 0;
  string job_what = "";
  bit job_request = 1'b0;

  initial begin
    forever begin
      wait (job_request);
      case (job_operation)
        OP_CONFIGURE: configure_body(job_argument);
        OP_START: start_body(job_argument);
        OP_FINISH: finish_body(job_argument);
        OP_RUN: begin
          configure_body(job_argument);
          start_body(job_argument);
          job_launch(job_argument);
          finish_body(job_argument);
        end
        OP_WHOLE_OR_NONE: whole_or_none_body(job_argument, job_what);
        OP_KEEP_DONE: keep_done_body(job_argument);
        default: fail("unknown job operation");
      endcase
      job_request = 1'b0;
    end
  end

  task automatic job_do(input int operation, input int job, input string what);
    job_operation = operation;
    job_argument = job;
    job_what = what;
    job_request = 1'b1;
    wait (!job_request);
  endtask

  task automatic job_configure(input int job);
    job_do(OP_CONFIGURE, job, "");
  endtask

  task automatic job_start(input int job);
    job_do(OP_START, job, "");
  endtask

  task automatic job_finish(input int job);
    job_do(OP_FINISH, job, "");
  endtask

  task automatic run_job(input int job);
    job_do(OP_RUN, job, "");
  endtask

  task automatic whole_or_none(input int job, input string what);
    job_do(OP_WHOLE_OR_NONE, job, what);
  endtask

  task automatic run_job_keep_done(input int job);
    job_do(OP_KEEP_DONE, job, "");
  endtask

  // tests

  task automatic test_workload();
    real rate;
    watchdog_cycles = 60000;
    reset_both(20, 10);
    job_configure(0);
    job_start(0);
    note($sformatf("FIGURE workload_start_ns %0.1f", $realtime));
    job_launch(0);
    job_finish(0);
    note($sformatf("FIGURE workload_end_ns %0.1f", $realtime));
    rate = real'(job_field(0, F_POSITIONS)) / real'(job_cycles);
    note($sformatf("FIGURE indices_per_cycle %.3f", rate));
    note($sformatf("NOTE indices_per_cycle bound %.2f", THROUGHPUT_BOUND));
  endtask

  task automatic test_idle();
    longint unsigned idle_end;
    logic [31:0] data;
    watchdog_cycles = 40000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_job(0);

    // the engine waits while status is polled
    note($sformatf("FIGURE idle_start_ns %0.1f", $realtime));
    sge_bench_pkg::engine_idle = 1'b1;
    idle_end = lite_cycle + 4000;
    while (lite_cycle < idle_end) begin
      reg_read(ADDR_STATUS, data);
      if (data[6:0] !== 7'h0) begin
        fail($sformatf("STATUS %h while idle", data));
      end
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail("stream handshake active while idle");
      end
    end
    sge_bench_pkg::engine_idle = 1'b0;
    note($sformatf("FIGURE idle_end_ns %0.1f", $realtime));
    run_job(1);
  endtask

  task automatic test_review_passes();
    watchdog_cycles = 60000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int job = 0; job < job_count; job++) begin
      run_job(job);
    end
  endtask

  task automatic test_review_errors();
    logic [31:0] data;
    int status;
    watchdog_cycles = 60000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    run_job(0);

    // short operand segment, and a start refused in its discard
    job_configure(1);
    job_start(1);
    job_launch(1);
    while (!source_paused) @(posedge clk);
    repeat (8) @(posedge lite_clk);
    status_expect(32'h0C, 32'h7F, "inside the discard");
    reg_expect(ADDR_ERROR_INFO, job_field(1, F_ERROR_INFO), "ERROR_INFO inside the discard");
    if (irq !== 1'b1) begin
      fail("irq low with ERROR and IRQ_ENABLE.ERROR set");
    end
    job_configure(2);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h1C, 32'h7F, "start during the discard");
    source_release = 1'b1;
    job_check_error(1);
    expect_nothing();
    status_expect(32'h10, 32'h7F, "REFUSED kept after the discard");
    status_clear(32'h10);
    run_job(2);

    for (int job = 3; job <= 8; job++) begin
      run_job(job);
    end

    // a start while the core is in reset is refused, and nothing starts later
    job_configure(9);
    fork
      core_reset_pulse(80);
      begin
        repeat (6) @(posedge lite_clk);
        status_expect(32'h20, 32'h7F, "core in reset");
        reg_write(ADDR_CTRL, 32'h1);
        status_expect(32'h30, 32'h7F, "start during core reset");
      end
    join
    repeat (8) @(posedge lite_clk);
    status_expect(32'h10, 32'h7F, "after the core reset with a refused start");
    expect_no_job(9, "start refused in core reset");
    status_clear(32'h10);
    run_job(9);

    // core reset alone after a start, in mid-traffic
    job_configure(10);
    job_start(10);
    job_launch(10);
    while (source_sent < 590) @(posedge clk);
    core_reset_pulse(CORE_RESET_MIN);
    source_stop();
    expect_nothing();
    repeat (8) @(posedge lite_clk);
    status_expect(32'h40, 32'h7F, "core reset after a start");
    expect_no_job(10, "core reset after a start");
    status_clear(32'h40);
    run_job(10);

    // lite reset alone after a start, the job going on
    job_configure(11);
    job_start(11);
    job_launch(11);
    while (source_sent < 300) @(posedge clk);
    lite_reset_pulse(LITE_RESET_MIN);
    irq_enable_shadow = 2'b00;
    reg_expect(ADDR_TILES, 32'h0, "TILES after lite reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after lite reset");
    job_finish(11);
    expect_no_job(11, "lite reset after a start");

    // core reset with a start on its way
    job_configure(12);
    fork
      lite_write(ADDR_CTRL, 32'h1, 4'hF, 1'b0, status);
      begin
        @(posedge lite_clk);
        @(posedge clk);
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    repeat (8) @(posedge lite_clk);
    reg_read(ADDR_STATUS, data);
    if (data[BUSY] || data[DONE] || (data[ABORTED] == data[REFUSED])) begin
      fail($sformatf("start cut by a core reset: STATUS %h", data));
    end
    expect_no_job(12, "start cut by a core reset");
    status_clear(32'h50);

    // lite reset with a start on its way
    fork
      lite_write(ADDR_CTRL, 32'h1, 4'hF, 1'b0, status);
      begin
        @(posedge lite_clk);
        @(posedge lite_clk);
        lite_reset_pulse(LITE_RESET_MIN);
      end
    join
    whole_or_none(12, "start cut by a lite reset");
    run_job(12);
  endtask

  // After a reset that met a start, either the whole job runs or none of it.
  task automatic whole_or_none_body(input int job, input string what);
    logic [31:0] data;
    repeat (8) @(posedge lite_clk);
    expect_job_output(job);
    source_launch(job, 100);
    while (source_busy && source_sent == 0) @(posedge clk);
    if (source_sent > 0) begin
      note($sformatf("%s: the job runs", what));
      job_wait_output(job);
      job_check_done(job);
    end else begin
      note($sformatf("%s: the job does not run", what));
      reg_read(ADDR_STATUS, data);
      if (data[BUSY] || data[DONE] || data[ERROR]) begin
        fail($sformatf("%s: no job runs but STATUS %h", what, data));
      end
      status_clear(32'h7E);
    end
    expect_nothing();
  endtask

  // Full masks, whose grants of all rows meet every byte offset of the
  // gradient window, and masks of a few adjacent positions, one of them as
  // many as there are rows. A job can be left out with +skip_job=N.
  task automatic test_peak_grants();
    int skip_job;
    watchdog_cycles = 60000;
    if (!$value$plusargs("skip_job=%d", skip_job)) begin
      skip_job = -1;
    end
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int job = 0; job < job_count; job++) begin
      if (job != skip_job) begin
        run_job(job);
      end
    end

    if (sge_bench_pkg::scheduler_bound) begin
      note($sformatf("NOTE grants of all %0d rows: %0d, at gradient byte offset 7: %0d; passes of %0d positions granted in one cycle: %0d",
                     sge_bench_pkg::rows, sge_bench_pkg::full_grants, sge_bench_pkg::full_grants_at_seven,
                     sge_bench_pkg::rows, sge_bench_pkg::single_grant_passes));
      if (sge_bench_pkg::full_grants_at_seven == 0) begin
        fail("peak grants: no grant of all rows at gradient byte offset 7");
      end
      if (sge_bench_pkg::single_grant_passes == 0) begin
        fail("peak grants: no pass of as many positions as rows was granted in one cycle");
      end
    end
  endtask

  task automatic test_arith();
    watchdog_cycles = 120000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int job = 0; job < job_count; job++) begin
      run_job(job);
    end
  endtask

  task automatic test_saturation();
    watchdog_cycles = 80000;
    reset_both(20, 10);
    for (int job = 0; job < job_count; job++) begin
      run_job(job);
    end
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 100000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    lite_slow = 1'b1;

    source_gap_percent = 30;
    sink_ready_percent = 40;
    sink_last_hold = 100;
    run_job(0);

    source_gap_percent = 60;
    sink_ready_percent = 15;
    sink_last_hold = 20;
    run_job(1);

    // output held off from the first beat until the input ends
    source_gap_percent = 10;
    sink_ready_percent = 50;
    sink_last_hold = 60;
    sink_hold = 1'b1;
    job_configure(2);
    job_start(2);
    job_launch(2);
    while (source_busy) @(posedge clk);
    repeat (300) @(posedge clk);
    sink_hold = 1'b0;
    job_finish(2);
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [5] = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};
    watchdog_cycles = 40000;
    reset_both(20, 10);

    // reset values and identification
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(8'h01, ID_VALUE, "ID with address bit 0 set");
    reg_expect(8'h03, ID_VALUE, "ID with address bits 1 and 0 set");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(ADDR_TILES, 32'h0, "TILES after reset");
    reg_expect(ADDR_MASKS, 32'h0, "MASKS after reset");
    reg_expect(ADDR_CHANNEL, 32'h0, "CHANNEL after reset");
    reg_expect(ADDR_ERROR_INFO, 32'h0, "ERROR_INFO after reset");
    reg_expect(ADDR_POSITIONS, 32'h0, "POSITIONS after reset");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after reset");

    // fields and byte strobes
    reg_write(ADDR_TILES, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILES, 32'h0000_FFFF, "TILES field");
    reg_write(ADDR_MASKS, 32'hFFFF_FFFF);
    reg_expect(ADDR_MASKS, 32'h0000_00FF, "MASKS field");
    reg_write(ADDR_CHANNEL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CHANNEL, 32'h0000_017F, "CHANNEL fields");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE fields");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_TILES, 32'h0);
    reg_write_strobe(ADDR_TILES, 32'h1234_5678, 4'b0001);
    reg_expect(ADDR_TILES, 32'h0000_0078, "TILES with lane 0 strobed");
    reg_write_strobe(ADDR_TILES, 32'h1234_56AB, 4'b1110);
    reg_expect(ADDR_TILES, 32'h0000_5678, "TILES with lanes 1 to 3 strobed");
    reg_write_strobe(ADDR_TILES, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(ADDR_TILES, 32'h0000_5678, "TILES with no lane strobed");
    reg_write_strobe(ADDR_CHANNEL, 32'hFFFF_FF00, 4'b0010);
    reg_expect(ADDR_CHANNEL, 32'h0000_017F, "CHANNEL with lane 1 strobed");
    reg_write_strobe(ADDR_CHANNEL, 32'h0000_0005, 4'b0001);
    reg_expect(ADDR_CHANNEL, 32'h0000_0105, "CHANNEL with lane 0 strobed");
    reg_write_strobe(ADDR_CHANNEL, 32'h0000_0000, 4'b0010);
    reg_expect(ADDR_CHANNEL, 32'h0000_0005, "CHANNEL bit 8 cleared through lane 1");
    reg_write_strobe(ADDR_MASKS, 32'h0000_0000, 4'b1110);
    reg_expect(ADDR_MASKS, 32'h0000_00FF, "MASKS with lane 0 not strobed");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_ERROR_INFO, 32'hFFFF_FFFF);
    reg_write(ADDR_POSITIONS, 32'hFFFF_FFFF);
    reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERROR_INFO, 32'h0, "ERROR_INFO after a write");
    reg_expect(ADDR_POSITIONS, 32'h0, "POSITIONS after a write");
    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after a write");

    // unmapped offsets
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFF_FFFF);
      reg_expect(unmapped[n], 32'h0, "unmapped offset");
    end
    reg_expect(ADDR_TILES, 32'h0000_5678, "TILES after unmapped writes");
    reg_expect(ADDR_MASKS, 32'h0000_00FF, "MASKS after unmapped writes");
    reg_expect(ADDR_CHANNEL, 32'h0000_0005, "CHANNEL after unmapped writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // refused starts, and REFUSED cleared only through lane 0
    reg_write(ADDR_TILES, 32'h0);
    reg_write(ADDR_MASKS, 32'h1);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h10, 32'h7F, "start with T = 0");
    reg_write_strobe(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
    status_expect(32'h10, 32'h7F, "REFUSED with lane 0 not strobed");
    reg_write(ADDR_STATUS, 32'h10);
    status_expect(32'h0, 32'h7F, "REFUSED cleared");
    reg_write(ADDR_TILES, 32'h1_0000);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h10, 32'h7F, "start with T = 65536, which reads 0");
    reg_write(ADDR_STATUS, 32'h10);
    reg_write(ADDR_TILES, 32'h1);
    reg_write(ADDR_MASKS, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h10, 32'h7F, "start with M = 0");
    reg_write(ADDR_STATUS, 32'h10);
    reg_write(ADDR_MASKS, 32'h81);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h10, 32'h7F, "start with M = 129");
    reg_write(ADDR_STATUS, 32'h10);
    reg_write(ADDR_MASKS, 32'hFF);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h10, 32'h7F, "start with M = 255");
    reg_write(ADDR_STATUS, 32'h10);
    status_expect(32'h0, 32'h7F, "after refused starts");

    // a start without lane 0 does nothing
    job_configure(0);
    reg_write_strobe(ADDR_CTRL, 32'h1, 4'b1110);
    status_expect(32'h0, 32'h7F, "start with lane 0 not strobed");
    expect_no_job(0, "start with lane 0 not strobed");

    // a start while busy is refused and the job goes on
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    job_start(0);
    reg_write(ADDR_CTRL, 32'h1);
    status_expect(32'h11, 32'h7F, "start while busy");
    reg_write(ADDR_STATUS, 32'h10);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL while busy");
    job_launch(0);
    job_finish(0);

    // a read and a write of one register accepted in the same cycle
    lite_slow = 1'b1;
    reg_write(ADDR_TILES, 32'h0000_0003);
    same_cycle(ADDR_TILES, 32'h0000_0007, 32'h0000_0003, "TILES");
    reg_expect(ADDR_TILES, 32'h0000_0007, "TILES after the same-cycle write");
    reg_write(ADDR_CHANNEL, 32'h0000_0005);
    same_cycle(ADDR_CHANNEL, 32'h0000_0122, 32'h0000_0005, "CHANNEL");
    same_cycle(ADDR_IRQ_ENABLE, 32'h0000_0002, 32'h0000_0001, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // DONE, W1C and irq
    run_job_keep_done(1);
    same_cycle(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS");
    status_expect(32'h0, 32'h7F, "DONE cleared by the same-cycle write");
    if (irq !== 1'b0) begin
      fail("irq high after DONE was cleared");
    end
    lite_slow = 1'b0;

    // enable changes with DONE set
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    run_job_keep_done(2);
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b0) begin
      fail("irq high with DONE set and only IRQ_ENABLE.ERROR");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE.DONE set");
    end
    reg_write_strobe(ADDR_STATUS, 32'h2, 4'b0010);
    status_expect(32'h2, 32'h7F, "DONE with lane 0 not strobed");
    reg_write(ADDR_STATUS, 32'h2);
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b0) begin
      fail("irq high after DONE was cleared");
    end
    status_expect(32'h0, 32'h7F, "end of register test");
  endtask

  task automatic keep_done_body(input int job);
    logic [31:0] status;
    bit found;
    configure_body(job);
    start_body(job);
    job_launch(job);
    job_wait_output(job);
    expect_nothing();
    status_poll(DONE, 200, status, found);
    if (!found) begin
      fail($sformatf("job %0d: DONE not set", job));
    end
    reg_expect(ADDR_POSITIONS, job_field(job, F_POSITIONS), "POSITIONS");
    status_expect(32'h2, 32'h7F, "DONE kept");
  endtask

  // Presents a read and a write of one register in the same lite cycle and
  // checks that both were accepted together and the read saw the old value.
  task automatic same_cycle(input logic [7:0] address, input logic [31:0] new_value,
                            input logic [31:0] old_value, input string name);
    logic [31:0] data;
    int written;
    int read;
    @(posedge lite_clk);
    @(negedge clk);
    fork
      lite_write(address, new_value, 4'hF, 1'b1, written);
      lite_read(address, 1'b1, read, data);
    join
    if (written != 2 || read != 2) begin
      fail($sformatf("%s: same-cycle read and write not completed", name));
    end else if (write_accept_cycle != read_accept_cycle) begin
      fail($sformatf("%s: read and write accepted in cycles %0d and %0d, not together", name,
                     read_accept_cycle, write_accept_cycle));
    end else if (data !== old_value) begin
      fail($sformatf("%s: read in the cycle of a write returned %h, expected the old value %h", name,
                     data, old_value));
    end
  endtask

  task automatic test_reset_traffic();
    logic [31:0] data;
    int status;
    watchdog_cycles = 60000;
    reset_both(CORE_RESET_MIN, LITE_RESET_MIN);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // core reset in the input, then a beat offered in the first cycle after it
    job_configure(0);
    job_start(0);
    job_launch(0);
    while (source_sent < 600) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    source_abort = 1'b1;
    repeat (CORE_RESET_MIN) @(posedge clk);
    @(negedge clk);
    if (source_busy) begin
      fail("source still busy after its abort");
    end
    rst_n = 1'b1;
    expect_job_output(0);
    source_launch_now(0);
    repeat (8) @(posedge lite_clk);
    status_expect(32'h40, 32'h7F, "core reset in mid-traffic");
    if (source_sent != 0) begin
      fail("input beat accepted after a core reset with no job started");
    end
    status_clear(32'h40);
    job_start(0);
    job_finish(0);

    // core reset in the output drain
    sink_ready_percent = 20;
    job_configure(1);
    job_start(1);
    job_launch(1);
    while (expect_next < int'(job_field(1, F_EXPECT_FIRST)) + 5) @(posedge clk);
    core_reset_pulse(CORE_RESET_MIN);
    repeat (4) @(posedge clk);
    expect_nothing();
    source_stop();
    repeat (8) @(posedge lite_clk);
    status_expect(32'h40, 32'h7F, "core reset in the output drain");
    status_clear(32'h40);
    sink_ready_percent = 100;
    run_job(1);

    // lite reset with a read in flight, then a read and a write presented in
    // the first lite cycle after it
    job_configure(0);
    job_start(0);
    job_launch(0);
    while (source_sent < 800) @(posedge clk);
    fork
      lite_read(ADDR_STATUS, 1'b0, status, data);
      begin
        @(posedge lite_clk);
        @(negedge clk);
        lite_reset_assert();
        repeat (LITE_RESET_MIN) @(posedge lite_clk);
        @(negedge clk);
      end
    join
    lite_rst_n = 1'b1;
    lite_read(ADDR_ID, 1'b1, status, data);
    if (status != 2 || data !== ID_VALUE) begin
      fail($sformatf("read presented in the first cycle after lite reset: status %0d, data %h", status, data));
    end
    job_finish(0);

    @(posedge lite_clk);
    lite_reset_pulse(LITE_RESET_MIN);
    lite_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, 1'b1, status);
    if (status != 2) begin
      fail("write presented in the first cycle after lite reset not completed");
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written in the first cycle after lite reset");

    // both resets together in mid-traffic
    job_configure(0);
    job_start(0);
    job_launch(0);
    while (source_sent < 700) @(posedge clk);
    @(posedge lite_clk);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      lite_reset_pulse(LITE_RESET_MIN);
    join
    source_stop();
    expect_nothing();
    repeat (8) @(posedge lite_clk);
    reg_read(ADDR_STATUS, data);
    if (data[BUSY] || data[DONE] || data[ERROR] || data[CORE_RESET]) begin
      fail($sformatf("both resets in mid-traffic: STATUS %h", data));
    end
    reg_expect(ADDR_TILES, 32'h0, "TILES after both resets");
    expect_no_job(0, "both resets in mid-traffic");
    status_clear(32'h7E);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_job(0);
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int status;
    watchdog_cycles = 60000;

    // from the start state, both resets at their minimum length
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (LITE_RESET_MIN) @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;
      end
    join
    arm_after_reset();
    reg_expect(ADDR_ID, ID_VALUE, "ID after the first reset");
    status_expect(32'h0, 32'h7F, "after the first reset");
    run_job(0);

    // core reset alone, a beat offered in its first cycle after
    @(posedge clk);
    core_reset_pulse(CORE_RESET_MIN);
    expect_job_output(1);
    source_launch_now(1);
    repeat (8) @(posedge lite_clk);
    status_expect(32'h0, 32'h7F, "after an idle core reset");
    job_configure(1);
    job_start(1);
    job_finish(1);

    // lite reset alone, a read in its first cycle after
    @(posedge lite_clk);
    lite_reset_pulse(LITE_RESET_MIN);
    lite_read(ADDR_STATUS, 1'b1, status, data);
    if (status != 2 || data[6:0] !== 7'h0) begin
      fail($sformatf("STATUS read in the first cycle after lite reset: status %0d, data %h", status, data));
    end

    // both together in a job
    job_configure(0);
    job_start(0);
    job_launch(0);
    while (source_sent < 100) @(posedge clk);
    @(posedge lite_clk);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      lite_reset_pulse(LITE_RESET_MIN);
    join
    lite_read(ADDR_ID, 1'b1, status, data);
    if (status != 2 || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after both resets: status %0d, data %h", status, data));
    end
    source_stop();
    expect_nothing();
    repeat (8) @(posedge lite_clk);
    status_expect(32'h0, 32'h2F, "both resets in a job");
    status_clear(32'h7E);
    expect_no_job(0, "both resets at minimum length");
    run_job(1);

    // exact latency of each reset, then both resets in scan mode
    core_reset_latency();
    core_release_sweep();
    lite_reset_latency();
    scan_mode_resets();
  endtask

  // Holds the first output beat of a job with m_axis_tready low.
  task automatic hold_first_output(input int job);
    sink_hold = 1'b1;
    job_configure(job);
    job_start(job);
    job_launch(job);
    while (m_axis_tvalid !== 1'b1) @(posedge clk);
    while (source_busy) @(posedge clk);
  endtask

  // Holds a write response and read data with bready and rready low.
  task automatic hold_lite_responses();
    bit address_done;
    bit read_done;
    address_done = 1'b0;
    read_done = 1'b0;
    @(negedge clk);
    s_axil_awaddr = ADDR_TILES;
    s_axil_wdata = 32'h3;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    while (!(address_done && read_done)) begin
      @(posedge lite_clk);
      address_done = address_done || s_axil_awready === 1'b1;
      read_done = read_done || s_axil_arready === 1'b1;
      @(negedge clk);
      s_axil_awvalid = s_axil_awvalid && !address_done;
      s_axil_wvalid = s_axil_wvalid && !address_done;
      s_axil_arvalid = s_axil_arvalid && !read_done;
    end
    while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1)) @(posedge lite_clk);
    @(negedge clk);
  endtask

  // Core reset: with the sink holding a beat, m_axis_tvalid stays high after
  // edges 1 and 2 that sample the reset low and is low after edge 3.
  task automatic core_reset_latency();
    logic [127:0] held_data;
    hold_first_output(1);
    @(negedge clk);
    held_data = m_axis_tdata;
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= CORE_RESET_MIN; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_number <= 4) begin
        if (m_axis_tvalid !== (edge_number < 3) || (edge_number < 3 && m_axis_tdata !== held_data)) begin
          fail($sformatf("core reset edge %0d: m_axis_tvalid %b with a beat held", edge_number, m_axis_tvalid));
        end
        if (edge_number >= 3 && s_axis_tready !== 1'b0) begin
          fail($sformatf("core reset edge %0d: s_axis_tready high", edge_number));
        end
      end
    end
    rst_n = 1'b1;
    expect_nothing();
    sink_hold = 1'b0;
    repeat (8) @(posedge lite_clk);
    status_expect(32'h40, 32'h7F, "core reset with an output beat held");
    status_clear(32'h40);
    expect_no_job(1, "core reset with an output beat held");
  endtask

  // Core release: a start accepted at edge 3 or earlier, counting the first
  // edge that samples rst_n high as edge 1, meets the core in reset and is
  // refused. From edge 4 on it is taken. The release moves against the write
  // one core cycle a step, so both parities of the lite edge are met.
  task automatic core_release_sweep();
    logic [31:0] data;
    int status;
    int accept_edge;
    longint unsigned first_high_edge;
    bit third_seen;
    bit fourth_seen;
    third_seen = 1'b0;
    fourth_seen = 1'b0;
    for (int shift = -4; shift <= 2; shift++) begin
      job_configure(0);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_MIN) @(posedge clk);
      @(posedge lite_clk);
      fork
        begin
          repeat ((shift > 0) ? shift : 0) @(posedge clk);
          @(negedge clk);
          lite_write(ADDR_CTRL, 32'h1, 4'hF, 1'b1, status);
        end
        begin
          repeat ((shift < 0) ? -shift : 0) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          first_high_edge = cycle + 1;
        end
      join
      accept_edge = int'(longint'(write_accept_cycle) - longint'(first_high_edge)) + 1;
      reg_read(ADDR_STATUS, data);
      note($sformatf("start accepted at release edge %0d: STATUS %h", accept_edge, data));
      third_seen = third_seen || accept_edge == 3;
      fourth_seen = fourth_seen || accept_edge == 4;
      if (status != 2) begin
        fail("start write around the core release not completed");
      end else if (accept_edge <= 3) begin
        if (data[6:0] !== 7'h10) begin
          fail($sformatf("start accepted at core release edge %0d: STATUS %h, expected REFUSED", accept_edge, data));
        end
        status_clear(32'h10);
        expect_no_job(0, $sformatf("start at core release edge %0d", accept_edge));
      end else begin
        if (data[6:0] !== 7'h01) begin
          fail($sformatf("start accepted at core release edge %0d: STATUS %h, expected BUSY", accept_edge, data));
        end
        job_launch(0);
        job_finish(0);
      end
    end
    if (!(third_seen && fourth_seen)) begin
      fail("the release sweep met no start at edge 3 or none at edge 4");
    end
  endtask

  // Lite reset: held responses stay valid after edges 1 and 2 and are gone
  // after edge 3, and irq stays high up to edge 3 and is low after edge 4.
  // After the release a waiting read is not accepted before edge 5.
  task automatic lite_reset_latency();
    logic [31:0] data;
    int accept_edge;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_job_keep_done(0);
    repeat (4) @(posedge lite_clk);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE.DONE set");
    end
    hold_lite_responses();
    lite_reset_assert();
    for (int edge_number = 1; edge_number <= LITE_RESET_MIN; edge_number++) begin
      @(posedge lite_clk);
      @(negedge clk);
      if (edge_number <= 4) begin
        if (s_axil_bvalid !== (edge_number < 3) || s_axil_rvalid !== (edge_number < 3)) begin
          fail($sformatf("lite reset edge %0d: bvalid %b rvalid %b with both held", edge_number, s_axil_bvalid,
                         s_axil_rvalid));
        end
        if (edge_number >= 3 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
          fail($sformatf("lite reset edge %0d: a ready output high", edge_number));
        end
        if (irq !== (edge_number < 4)) begin
          fail($sformatf("lite reset edge %0d: irq %b, set before the reset", edge_number, irq));
        end
      end
    end

    // a read waiting at the release
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
    lite_rst_n = 1'b1;
    accept_edge = 0;
    while (accept_edge < 20) begin
      @(posedge lite_clk);
      accept_edge = accept_edge + 1;
      if (s_axil_arready === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge lite_clk);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    @(negedge clk);
    s_axil_rready = 1'b0;
    if (accept_edge < 5) begin
      fail($sformatf("read accepted at lite release edge %0d", accept_edge));
    end
    if (data[6:0] !== 7'h0) begin
      fail($sformatf("STATUS %h after a lite reset", data));
    end
    reg_expect(ADDR_TILES, 32'h0, "TILES after a lite reset with its write held");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a lite reset");
  endtask

  // Scan mode with scan_en low: each reset acts at the first edge that
  // samples it, then the block works on, and again after scan mode ends.
  task automatic scan_mode_resets();
    @(negedge clk);
    scan_mode = 1'b1;

    // lite reset, with responses held and irq high
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_job_keep_done(0);
    hold_lite_responses();
    if (irq !== 1'b1) begin
      fail("scan mode: irq low with DONE and IRQ_ENABLE.DONE set");
    end
    lite_reset_assert();
    @(posedge lite_clk);
    @(negedge clk);
    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0) begin
      fail("scan mode: an AXI4-Lite ready or valid, or irq, high after the first edge of the lite reset");
    end
    repeat (LITE_RESET_MIN - 1) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "scan mode: ID after the lite reset");
    status_expect(32'h0, 32'h7F, "scan mode: after the lite reset");
    reg_write(ADDR_TILES, 32'h0000_0005);
    reg_expect(ADDR_TILES, 32'h0000_0005, "scan mode: TILES written after the lite reset");

    // core reset, with an output beat held
    hold_first_output(1);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
      fail("scan mode: m_axis_tvalid or s_axis_tready high after the first edge of the core reset");
    end
    repeat (CORE_RESET_MIN - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    expect_nothing();
    sink_hold = 1'b0;
    repeat (8) @(posedge lite_clk);
    status_expect(32'h40, 32'h7F, "scan mode: core reset with an output beat held");
    status_clear(32'h40);
    expect_no_job(1, "scan mode: core reset with an output beat held");
    run_job(1);

    // functional mode again
    @(negedge clk);
    scan_mode = 1'b0;
    run_job(0);
  endtask

  // Sweeps the start of a minimum-length reset over the cycles around a start
  // write, after which the job runs whole or not at all. The write is
  // presented SWEEP_LEAD lite cycles after a common origin, and the reset
  // starts at the origin plus the lead plus the offset.
  localparam int SWEEP_LEAD = 10;

  task automatic sweep_write(output int status);
    repeat (SWEEP_LEAD) @(posedge lite_clk);
    while (!lite_rst_n) @(posedge lite_clk);
    @(negedge clk);
    lite_write(ADDR_CTRL, 32'h1, 4'hF, 1'b1, status);
  endtask

  task automatic sweep_core_reset();
    logic [31:0] data;
    int status;
    int runs;
    int refusals;
    int aborts;
    runs = 0;
    refusals = 0;
    aborts = 0;
    for (int offset = -2 * SWEEP_LEAD; offset <= 10; offset++) begin
      job_configure(0);
      @(posedge lite_clk);
      fork
        sweep_write(status);
        begin
          repeat (2 * SWEEP_LEAD + offset) @(posedge clk);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      repeat (8) @(posedge lite_clk);
      reg_read(ADDR_STATUS, data);
      note($sformatf("core reset at %0d: STATUS %h", offset, data));
      if (data[BUSY]) begin
        runs = runs + 1;
        if (data[ABORTED] || data[REFUSED]) begin
          fail($sformatf("core reset at %0d: job busy with STATUS %h", offset, data));
        end
        job_launch(0);
        job_finish(0);
      end else begin
        if (data[DONE] || data[ERROR] || (data[ABORTED] == data[REFUSED])) begin
          fail($sformatf("core reset at %0d: no job and STATUS %h", offset, data));
        end
        refusals = refusals + int'(data[REFUSED]);
        aborts = aborts + int'(data[ABORTED]);
        expect_no_job(0, $sformatf("core reset at %0d", offset));
        status_clear(32'h50);
      end
    end
    note($sformatf("core reset sweep: %0d runs, %0d refused, %0d aborted", runs, refusals, aborts));
  endtask

  task automatic test_reset_sweep();
    int status;
    watchdog_cycles = 150000;
    reset_both(20, 10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_job(0);

    // core reset, offset in clk cycles
    sweep_core_reset();

    // Lite reset, offset in lite cycles. A lite reset that ends before the
    // write clears TILES and MASKS, so the sweep starts just before the write.
    for (int offset = -3; offset <= 8; offset++) begin
      job_configure(0);
      @(posedge lite_clk);
      fork
        sweep_write(status);
        begin
          repeat (SWEEP_LEAD + offset) @(posedge lite_clk);
          lite_reset_pulse(LITE_RESET_MIN);
        end
      join
      whole_or_none(0, $sformatf("lite reset at %0d, write status %0d", offset, status));
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
    end

    // both resets, offset in lite cycles
    for (int offset = -3; offset <= 8; offset++) begin
      job_configure(0);
      @(posedge lite_clk);
      fork
        sweep_write(status);
        begin
          repeat (SWEEP_LEAD + offset) @(posedge lite_clk);
          fork
            core_reset_pulse(CORE_RESET_MIN);
            lite_reset_pulse(LITE_RESET_MIN);
          join
        end
      join
      whole_or_none(0, $sformatf("both resets at %0d, write status %0d", offset, status));
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
    end

    // core reset again, now that the lite domain has been reset
    sweep_core_reset();
    run_job(0);
  endtask

  // The checkers of tb/sge_checks.sv are bound into the block only in builds
  // that compile that file, and the unit checkers only where the block has
  // its units, which the flat RTL of the sign-off's mutant build has not.
  // +bound_checks=pins requires the pin checkers, and +bound_checks=all the
  // unit checkers as well.
  localparam int UNIT_CHECKERS = 6;
  localparam int MASK_BANKS = 2;

  task automatic checker_summary();
    string required;
    if (!$value$plusargs("bound_checks=%s", required)) begin
      required = "";
    end
    if (required != "" && required != "pins" && required != "all") begin
      fail($sformatf("+bound_checks=%s, expected pins or all", required));
    end
    if (required != "" && (sge_bench_pkg::operand_placed != 4'hF || sge_bench_pkg::mask_bank_checkers != MASK_BANKS
                           || sge_bench_pkg::clock_gate_checkers == 0)) begin
      fail($sformatf("bound checks required, but the pin checkers found operand banks %b, %0d mask banks and %0d clock gates",
                     sge_bench_pkg::operand_placed, sge_bench_pkg::mask_bank_checkers,
                     sge_bench_pkg::clock_gate_checkers));
    end
    if (sge_bench_pkg::unit_checkers == 0) begin
      if (required == "all") begin
        fail("bound checks required, but no unit checker is bound");
      end else begin
        note("NOTE no checker is bound into the units in this build; row balance and the unit rules are not checked");
      end
    end else if (sge_bench_pkg::unit_checkers != UNIT_CHECKERS
                 || sge_bench_pkg::mac_gate_checkers != sge_bench_pkg::rows) begin
      fail($sformatf("%0d of the %0d unit checkers and %0d of the %0d row gate checkers are bound",
                     sge_bench_pkg::unit_checkers, UNIT_CHECKERS, sge_bench_pkg::mac_gate_checkers,
                     sge_bench_pkg::rows));
    end else begin
      note($sformatf("NOTE row balance over %0d passes of %0d rows, widest spread %0d", sge_bench_pkg::passes,
                     sge_bench_pkg::rows, sge_bench_pkg::widest_spread));
    end
  endtask

  // the block's own assertions mean nothing before its first reset, which matters from a random start state
  initial begin
    $assertoff;
    wait (rst_n === 1'b0 && lite_rst_n === 1'b0);
    repeat (8) @(posedge lite_clk);
    $asserton;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_cases();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "review_passes": test_review_passes();
      "review_errors": test_review_errors();
      "arith": test_arith();
      "saturation": test_saturation();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "peak_grants": test_peak_grants();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    checker_summary();
    finish_run();
  end

endmodule
