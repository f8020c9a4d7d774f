module sge_row_check #(
  parameter int ROWS = 5
) (
  input logic            clk,
  input logic            clear,
  input logic [ROWS-1:0] mac_valid,
  input logic            mac_marker,
  input logic [2:0]      gradient_take,
  input logic            gradient_skip
);

  int         row_count [ROWS];
  int         pass_positions;
  int         issue_cycles;
  logic [2:0] byte_offset;
  bit         started = 1'b0;

  initial begin
    sge_bench_pkg::scheduler_bound = 1'b1;
    sge_bench_pkg::rows = ROWS;
    sge_bench_pkg::unit_checkers += 1;
  end

  task automatic restart_pass();
    foreach (row_count[row]) begin
      row_count[row] = 0;
    end
    pass_positions = 0;
    issue_cycles = 0;
  endtask

  always @(posedge clk) begin
    if (clear !== 1'b0) begin
      restart_pass();
      byte_offset = '0;
      started = (clear === 1'b1);
    end else if (started) begin
      // grants against the gradient window, whose read point starts each pass on a beat boundary
      if (gradient_take == 3'(ROWS)) begin
        sge_bench_pkg::full_grants += 1;
        if (byte_offset == 3'd7) begin
          sge_bench_pkg::full_grants_at_seven += 1;
        end
      end
      byte_offset = gradient_skip ? 3'd0 : byte_offset + gradient_take;

      // positions as they reach the operand registers, one pass between markers
      if (|mac_valid) begin
        issue_cycles += 1;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (mac_valid[row]) begin
          row_count[row] += 1;
          pass_positions += 1;
        end
      end

      if (mac_marker) begin
        int fewest;
        int most;
        fewest = row_count[0];
        most = row_count[0];
        foreach (row_count[row]) begin
          fewest = (row_count[row] < fewest) ? row_count[row] : fewest;
          most = (row_count[row] > most) ? row_count[row] : most;
        end
        if (sge_bench_pkg::armed && most - fewest > 1) begin
          sge_bench_pkg::report($sformatf("row balance: a pass of %0d positions gave rows %0d to %0d positions",
                                          pass_positions, fewest, most));
        end
        sge_bench_pkg::passes += 1;
        if (most - fewest > sge_bench_pkg::widest_spread) begin
          sge_bench_pkg::widest_spread = most - fewest;
        end
        if (pass_positions == ROWS && issue_cycles == 1) begin
          sge_bench_pkg::single_grant_passes += 1;
        end
        restart_pass();
      end
    end
  end

endmodule


module sge_root_gate_check (
  input logic clk,
  input logic core_reset,
  input logic lite_phase,
  input logic start_pulse,
  input logic core_job_active,
  input logic discard,
  input logic engine_clear,
  input logic engine_enable
);

  localparam int TAIL = 8;

  logic            phase_seen;
  logic [TAIL-1:0] needed_history;
  int              known = 0;
  bit              failing = 1'b0;

  initial begin
    sge_bench_pkg::unit_checkers += 1;
  end

  // The enable seen now was registered at the previous edge and must be high
  // exactly when one of the last eight edges sampled a reason to clock the engine.
  always @(posedge clk) begin
    logic start_taken;
    logic needed;
    logic expected;
    start_taken = (lite_phase ^ phase_seen) & start_pulse;
    needed = core_reset | start_taken | core_job_active | discard | (engine_clear & ~core_reset);
    expected = |needed_history;
    if (known >= TAIL && sge_bench_pkg::armed && engine_enable !== expected) begin
      if (!failing) begin
        sge_bench_pkg::report($sformatf("root gate: enable %b, but the last %0d edges give %b",
                                        engine_enable, TAIL, expected));
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
    needed_history = {needed_history[TAIL-2:0], needed};
    if (core_reset === 1'b1) begin
      known = 1;
    end else if (known > 0 && known < TAIL) begin
      known += 1;
    end
    phase_seen = lite_phase;
  end

endmodule


module sge_operand_check (
  input logic       clk,
  input logic       clear,
  input logic       scan_en,
  input logic       operand_write,
  input logic       operand_write_odd,
  input logic [3:0] bank_read,
  input logic [3:0] ram_enable,
  input logic [3:0] ram_write,
  input logic [3:0] capture_enable,
  input logic [3:0] capture_test_enable
);

  logic [3:0] read_before = '0;
  logic       clear_before = 1'b1;
  bit   [3:0] enable_failing = '0;
  bit   [3:0] capture_failing = '0;

  initial begin
    sge_bench_pkg::unit_checkers += 1;
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic writing;
      logic expected_gate;
      writing = operand_write & (operand_write_odd == 1'(bank / 2));

      // macro enabled for a tile write or for the read of a granted word, never otherwise
      if (sge_bench_pkg::armed && clear === 1'b0
          && (ram_enable[bank] !== (writing | bank_read[bank]) || ram_write[bank] !== writing)) begin
        if (!enable_failing[bank]) begin
          sge_bench_pkg::report($sformatf("operand bank %0d: enable %b write %b, with tile write %b and granted read %b",
                                          bank, ram_enable[bank], ram_write[bank], writing, bank_read[bank]));
        end
        enable_failing[bank] = 1'b1;
      end else begin
        enable_failing[bank] = 1'b0;
      end

      // capture gate open in the cycle after a granted read
      expected_gate = (read_before[bank] & ~clear_before) | clear | scan_en;
      if (sge_bench_pkg::armed && (capture_enable[bank] | capture_test_enable[bank]) !== expected_gate) begin
        if (!capture_failing[bank]) begin
          sge_bench_pkg::report($sformatf("capture gate %0d: enable %b test enable %b, expected open %b",
                                          bank, capture_enable[bank], capture_test_enable[bank], expected_gate));
        end
        capture_failing[bank] = 1'b1;
      end else begin
        capture_failing[bank] = 1'b0;
      end
    end
    read_before = bank_read;
    clear_before = clear;
  end

endmodule


module sge_ring_check (
  input logic       clk,
  input logic       clear,
  input logic       beat_valid,
  input logic       beat_ready,
  input logic       ram_enable,
  input logic       ram_write,
  input logic [7:0] ram_address
);

  localparam int RING_WORDS = 256;

  longint beats = 0;
  longint writes = 0;
  longint reads = 0;
  bit     started = 1'b0;
  bit     failing = 1'b0;

  initial begin
    sge_bench_pkg::unit_checkers += 1;
  end

  always @(posedge clk) begin
    string problem;
    problem = "";
    if (clear !== 1'b0) begin
      beats = 0;
      writes = 0;
      reads = 0;
      started = (clear === 1'b1);
    end else if (started) begin
      if (ram_enable && ram_write) begin
        if (ram_address != 8'(writes)) begin
          problem = $sformatf("write at %0d, the next ring address is %0d", ram_address, 8'(writes));
        end else if (writes >= 2 * beats) begin
          problem = $sformatf("write %0d with %0d beats received", writes + 1, beats);
        end else if (writes - reads >= longint'(RING_WORDS)) begin
          problem = $sformatf("write at %0d over a word not yet read", ram_address);
        end
        writes += 1;
      end else if (ram_enable) begin
        if (ram_address != 8'(reads)) begin
          problem = $sformatf("read at %0d, the next unread word is at %0d", ram_address, 8'(reads));
        end else if (reads >= writes) begin
          problem = $sformatf("read at %0d of a word not yet written", ram_address);
        end
        reads += 1;
      end
      if (beat_valid && beat_ready) begin
        beats += 1;
      end
    end
    if (sge_bench_pkg::armed && problem != "") begin
      if (!failing) begin
        sge_bench_pkg::report({"gradient bank: ", problem});
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
  end

endmodule


module sge_psum_check (
  input logic       clk,
  input logic       clear,
  input logic       job_start,
  input logic       end_accepted,
  input logic       drain_loaded,
  input logic       out_valid,
  input logic       out_ready,
  input logic       out_last,
  input logic       ram_enable,
  input logic       ram_write,
  input logic [7:0] ram_address
);

  // accesses of a write-back, in cycles after the rows' drain pulse
  localparam int FIRST_READ = 1;
  localparam int SECOND_READ = 2;
  localparam int FIRST_WRITE = 4;
  localparam int SECOND_WRITE = 5;

  logic [SECOND_WRITE:1] pulse_before = '0;
  logic [7:0]            pass_address;
  logic [7:0]            drain_address;
  bit                    end_seen = 1'b0;
  bit                    draining = 1'b0;
  bit                    drain_read_due = 1'b0;
  bit                    started = 1'b0;
  bit                    failing = 1'b0;

  initial begin
    sge_bench_pkg::unit_checkers += 1;
  end

  always @(posedge clk) begin
    logic  reading;
    logic  writing;
    string problem;
    reading = ram_enable & ~ram_write;
    writing = ram_enable & ram_write;
    problem = "";
    if (clear !== 1'b0) begin
      pulse_before = '0;
      end_seen = 1'b0;
      draining = 1'b0;
      drain_read_due = 1'b0;
      started = (clear === 1'b1);
    end else if (started) begin
      if (pulse_before[FIRST_READ]) begin
        if (!reading || ram_address[0]) begin
          problem = $sformatf("enable %b write %b address %0d in the first read of a write-back",
                              ram_enable, ram_write, ram_address);
        end
        pass_address = ram_address;
      end else if (pulse_before[SECOND_READ]) begin
        if (!reading || ram_address != pass_address + 8'd1) begin
          problem = $sformatf("enable %b write %b address %0d in the second read of a write-back of %0d",
                              ram_enable, ram_write, ram_address, pass_address);
        end
      end else if (pulse_before[FIRST_WRITE] || pulse_before[SECOND_WRITE]) begin
        logic [7:0] address;
        address = pass_address + 8'(pulse_before[SECOND_WRITE]);
        if (!writing || ram_address != address) begin
          problem = $sformatf("enable %b write %b address %0d where the write-back writes %0d",
                              ram_enable, ram_write, ram_address, address);
        end
      end else if (drain_read_due) begin
        if (!reading || ram_address != drain_address + 8'd1) begin
          problem = $sformatf("enable %b write %b address %0d where the drain reads %0d",
                              ram_enable, ram_write, ram_address, drain_address + 8'd1);
        end
        drain_address = ram_address;
      end else if (ram_enable) begin
        // the drain's first read, once the end of the job is in and no write-back runs
        if (reading && !draining && end_seen && pulse_before == '0 && !ram_address[0]) begin
          draining = 1'b1;
          drain_address = ram_address;
        end else begin
          problem = $sformatf("enable %b write %b address %0d outside every write-back and drain read",
                              ram_enable, ram_write, ram_address);
        end
      end

      drain_read_due = out_valid & out_ready & ~out_last;
      if (out_valid && out_ready && out_last) begin
        draining = 1'b0;
        end_seen = 1'b0;
      end
      if (job_start) begin
        end_seen = 1'b0;
      end
      if (end_accepted) begin
        end_seen = 1'b1;
      end
      pulse_before = {pulse_before[SECOND_WRITE-1:1], drain_loaded};
    end
    if (sge_bench_pkg::armed && problem != "") begin
      if (!failing) begin
        sge_bench_pkg::report({"psum bank: ", problem});
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
  end

endmodule


module sge_input_gate_check (
  input logic clk,
  input logic clear,
  input logic scan_en,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic gate_enable,
  input logic gate_test_enable
);

  bit failing = 1'b0;

  initial begin
    sge_bench_pkg::unit_checkers += 1;
  end

  // ingress's input gate is open in the cycles that accept a beat
  always @(posedge clk) begin
    logic expected;
    expected = (s_axis_tvalid & s_axis_tready) | clear | scan_en;
    if (sge_bench_pkg::armed && (gate_enable | gate_test_enable) !== expected) begin
      if (!failing) begin
        sge_bench_pkg::report($sformatf("input gate: enable %b test enable %b, expected open %b", gate_enable,
                                        gate_test_enable, expected));
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
  end

endmodule


module sge_mac_gate_check (
  input logic clk,
  input logic clear,
  input logic scan_en,
  input logic valid,
  input logic marker,
  input logic multiply_enable,
  input logic multiply_test_enable,
  input logic accumulate_enable,
  input logic accumulate_test_enable,
  input logic drain_enable,
  input logic drain_test_enable
);

  logic  multiply_valid = 1'b0;
  logic  multiply_marker = 1'b0;
  logic  product_valid = 1'b0;
  logic  product_marker = 1'b0;
  bit    failing = 1'b0;
  string path;

  initial begin
    path = $sformatf("%m");
    sge_bench_pkg::mac_gate_checkers += 1;
  end

  // The row's own two multiply stages, rebuilt from its inputs: the multiply
  // gate runs while a position enters or sits in the first stage, the
  // accumulate gate while the product stage holds a position or the marker,
  // and the drain gate only for the marker.
  always @(posedge clk) begin
    logic [2:0] expected;
    logic [2:0] gates_open;
    expected = {product_marker, product_valid | product_marker, valid | multiply_valid}
               | {3{clear | scan_en}};
    gates_open = {drain_enable | drain_test_enable, accumulate_enable | accumulate_test_enable,
            multiply_enable | multiply_test_enable};
    if (sge_bench_pkg::armed && gates_open !== expected) begin
      if (!failing) begin
        sge_bench_pkg::report($sformatf("row gates %s: drain, accumulate and multiply gates open %b, expected %b",
                                        path, gates_open, expected));
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
    product_valid = multiply_valid & ~clear;
    product_marker = multiply_marker & ~clear;
    multiply_valid = valid & ~clear;
    multiply_marker = marker & ~clear;
  end

endmodule


// A mask bank is written at addresses 0 to 255 in order, and once the whole
// mask is in, read at addresses 0 to 255 in order, once each. A write at
// address 0 begins the next mask, which also ends a scan that a flush cut short.
module sge_mask_bank_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  localparam int WORDS = 256;

  int    next_write = WORDS;
  int    next_read = WORDS;
  bit    was_armed = 1'b0;
  bit    failing = 1'b0;
  string path;

  initial begin
    path = $sformatf("%m");
    sge_bench_pkg::mask_bank_checkers += 1;
  end

  always @(posedge clk) begin
    string problem;
    problem = "";
    if (sge_bench_pkg::armed && !was_armed) begin
      next_write = WORDS;
      next_read = WORDS;
    end
    was_armed = sge_bench_pkg::armed;

    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (addr_in == 8'd0) begin
        next_write = 1;
        next_read = WORDS;
      end else if (next_write < WORDS && int'(addr_in) == next_write) begin
        next_write += 1;
        if (next_write == WORDS) begin
          next_read = 0;
        end
      end else begin
        problem = $sformatf("write at %0d, the next word of the mask is %0d", addr_in, next_write);
      end
    end else if (ce_in !== 1'b0) begin
      if (next_read < WORDS && int'(addr_in) == next_read) begin
        next_read += 1;
      end else if (next_read < WORDS) begin
        problem = $sformatf("read at %0d, the next word of the scan is %0d", addr_in, next_read);
      end else begin
        problem = $sformatf("read at %0d with no loaded mask left to scan", addr_in);
      end
    end

    if (sge_bench_pkg::armed && problem != "") begin
      if (!failing) begin
        sge_bench_pkg::report($sformatf("mask bank %s: %s", path, problem));
      end
      failing = 1'b1;
    end else begin
      failing = 1'b0;
    end
  end

endmodule


// Every granted position reads its low and its high word, so a word read
// from an operand bank always comes with the word before or after it, read
// in the same cycle from the neighbouring bank. The banks are told apart by
// their instance names. The gradient ring uses the same macro and has its own
// checker.
module sge_operand_pin_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int    bank = -1;
  string path;

  function automatic int operand_bank(input string name);
    for (int index = 0; index + 7 < name.len(); index++) begin
      if (name.substr(index, index + 6) == "u_bank_") begin
        int digit;
        digit = int'(name[index + 7]) - int'("0");
        if (digit >= 0 && digit < 4) begin
          return digit;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit named(input string name, input string part);
    for (int index = 0; index + part.len() <= name.len(); index++) begin
      if (name.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    bank = operand_bank(path);
    if (bank >= 0) begin
      sge_bench_pkg::operand_placed[bank] = 1'b1;
    end else if (!named(path, "u_ram_grad")) begin
      sge_bench_pkg::report($sformatf("operand bank pins: macro %s is neither an operand bank nor the ring", path));
    end
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      sge_bench_pkg::operand_read[bank] = (ce_in === 1'b1) && (we_in === 1'b0);
      sge_bench_pkg::operand_address[bank] = addr_in;
    end
  end

  // bank 0 judges the four banks' reads between the edges
  bit failing = 1'b0;

  always @(negedge clk) begin
    if (bank == 0 && sge_bench_pkg::armed && sge_bench_pkg::operand_placed == 4'hF) begin
      bit lonely;
      int lonely_bank;
      lonely = 1'b0;
      lonely_bank = 0;
      for (int read_bank = 0; read_bank < 4; read_bank++) begin
        if (sge_bench_pkg::operand_read[read_bank]) begin
          int         lower_bank;
          int         upper_bank;
          logic [7:0] address;
          logic [7:0] lower_address;
          logic [7:0] upper_address;
          address = sge_bench_pkg::operand_address[read_bank];
          lower_bank = (read_bank + 3) % 4;
          upper_bank = (read_bank + 1) % 4;
          lower_address = (read_bank == 0) ? address - 8'd1 : address;
          upper_address = (read_bank == 3) ? address + 8'd1 : address;
          if (!(sge_bench_pkg::operand_read[lower_bank] && sge_bench_pkg::operand_address[lower_bank] == lower_address)
              && !(sge_bench_pkg::operand_read[upper_bank]
                   && sge_bench_pkg::operand_address[upper_bank] == upper_address)) begin
            lonely = 1'b1;
            lonely_bank = read_bank;
          end
        end
      end
      if (lonely) begin
        if (!failing) begin
          sge_bench_pkg::report($sformatf("operand bank pins: bank %0d reads address %0d without a neighbouring word",
                                          lonely_bank, sge_bench_pkg::operand_address[lonely_bank]));
        end
        failing = 1'b1;
      end else begin
        failing = 1'b0;
      end
    end
  end

endmodule


module sge_clock_gate_check (
  input logic CLK,
  input logic SE,
  input logic GCLK
);

  bit test_failing = 1'b0;
  bit idle_failing = 1'b0;

  initial begin
    sge_bench_pkg::clock_gate_checkers += 1;
  end

  always @(posedge CLK) begin
    if (sge_bench_pkg::armed && SE !== sge_bench_pkg::scan_enable) begin
      if (!test_failing) begin
        sge_bench_pkg::report($sformatf("clock gate %m: test enable %b while scan_en is %b", SE,
                                        sge_bench_pkg::scan_enable));
      end
      test_failing = 1'b1;
    end else begin
      test_failing = 1'b0;
    end
  end

  // no gate passes an edge while the engine waits
  always @(posedge GCLK) begin
    if (sge_bench_pkg::armed && sge_bench_pkg::engine_idle) begin
      if (!idle_failing) begin
        sge_bench_pkg::report($sformatf("clock gate %m: an edge passes while the engine is idle"));
      end
      idle_failing = 1'b1;
    end
  end

  always @(sge_bench_pkg::engine_idle) begin
    idle_failing = 1'b0;
  end

endmodule


// Unit checkers bind to the RTL's units, which the flat RTL of a mutant build
// and a netlist do not have. Pin checkers bind to the macros and the clock-gate
// cell, which every build has.
bind sge_scheduler sge_row_check #(
  .ROWS ($bits(mac_valid))
) u_row_check (
  .clk           (clk),
  .clear         (clear),
  .mac_valid     (mac_valid),
  .mac_marker    (mac_marker),
  .gradient_take (gradient_take),
  .gradient_skip (gradient_skip)
);

bind sge_ctrl sge_root_gate_check u_root_gate_check (
  .clk             (clk),
  .core_reset      (core_reset),
  .lite_phase      (lite_phase),
  .start_pulse     (start_pulse),
  .core_job_active (core_job_active),
  .discard         (discard),
  .engine_clear    (engine_clear),
  .engine_enable   (engine_enable)
);

bind sge_operand_banks sge_operand_check u_operand_check (
  .clk                 (clk),
  .clear               (clear),
  .scan_en             (scan_en),
  .operand_write       (operand_write),
  .operand_write_odd   (operand_write_odd),
  .bank_read           (bank_read),
  .ram_enable          ({u_bank_3.enable, u_bank_2.enable, u_bank_1.enable, u_bank_0.enable}),
  .ram_write           ({u_bank_3.write, u_bank_2.write, u_bank_1.write, u_bank_0.write}),
  .capture_enable      ({g_capture[3].u_capture_gate.enable, g_capture[2].u_capture_gate.enable,
                         g_capture[1].u_capture_gate.enable, g_capture[0].u_capture_gate.enable}),
  .capture_test_enable ({g_capture[3].u_capture_gate.test_enable, g_capture[2].u_capture_gate.test_enable,
                         g_capture[1].u_capture_gate.test_enable, g_capture[0].u_capture_gate.test_enable})
);

bind sge_grad_feed sge_ring_check u_ring_check (
  .clk         (clk),
  .clear       (clear),
  .beat_valid  (gradient_write_valid),
  .beat_ready  (gradient_write_ready),
  .ram_enable  (u_ram_grad.enable),
  .ram_write   (u_ram_grad.write),
  .ram_address (u_ram_grad.address)
);

bind sge_writeback sge_psum_check u_psum_check (
  .clk          (clk),
  .clear        (clear),
  .job_start    (job_start),
  .end_accepted (end_accepted),
  .drain_loaded (drain_loaded),
  .out_valid    (out_valid),
  .out_ready    (out_ready),
  .out_last     (out_last),
  .ram_enable   (u_ram_psum.enable),
  .ram_write    (u_ram_psum.write),
  .ram_address  (u_ram_psum.address)
);

bind sge_ingress sge_input_gate_check u_input_gate_check (
  .clk              (clk),
  .clear            (clear),
  .scan_en          (scan_en),
  .s_axis_tvalid    (s_axis_tvalid),
  .s_axis_tready    (s_axis_tready),
  .gate_enable      (u_input_gate.enable),
  .gate_test_enable (u_input_gate.test_enable)
);

bind sge_mac_row sge_mac_gate_check u_mac_gate_check (
  .clk                    (clk),
  .clear                  (clear),
  .scan_en                (scan_en),
  .valid                  (valid),
  .marker                 (marker),
  .multiply_enable        (u_multiply_gate.enable),
  .multiply_test_enable   (u_multiply_gate.test_enable),
  .accumulate_enable      (u_accumulate_gate.enable),
  .accumulate_test_enable (u_accumulate_gate.test_enable),
  .drain_enable           (u_drain_gate.enable),
  .drain_test_enable      (u_drain_gate.test_enable)
);

bind fakeram7_256x32 sge_mask_bank_check u_mask_bank_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeram_256x64 sge_operand_pin_check u_operand_pin_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind ICGx2_ASAP7_75t_L sge_clock_gate_check u_clock_gate_check (
  .CLK  (CLK),
  .SE   (SE),
  .GCLK (GCLK)
);
