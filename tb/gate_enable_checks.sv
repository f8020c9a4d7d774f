package sge_gate_enable_pkg;

  // the instance that holds a checker, from the checker's own path
  function automatic string parent_of(input string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

endpackage


// One gate of sge_low_power against its opening rule. With AFTER set, the
// condition is seen only after the edge that it belongs to, in the register
// that the edge loads, so the enable of each edge is judged one edge later.
module sge_gate_enable_rule #(
  parameter bit AFTER = 1'b0
) (
  input logic  clk,
  input string kind,
  input string gate,
  input logic  enable,
  input logic  test_enable,
  input logic  condition,
  input logic  clear,
  input logic  scan_en
);

  logic    enable_before = 1'b0;
  logic    test_enable_before = 1'b0;
  logic    clear_before = 1'b0;
  logic    scan_en_before = 1'b0;
  bit      armed_before = 1'b0;
  realtime edge_before = 0.0;
  int      condition_edges = 0;
  int      clear_edges = 0;
  int      closed_edges = 0;
  int      mismatches = 0;

  task automatic judge(input logic gate_enable, input logic gate_test_enable, input logic held,
                       input logic cleared, input logic scanning, input realtime edge_time);
    logic expected;
    if (sge_bench_pkg::finished) begin
      return;
    end
    expected = held | cleared | scanning;
    if (held === 1'b1) begin
      condition_edges += 1;
    end else if (expected === 1'b1) begin
      clear_edges += 1;
    end else begin
      closed_edges += 1;
    end
    if ((gate_enable | gate_test_enable) !== expected) begin
      string pins;
      string rule;
      mismatches += 1;
      pins = $sformatf("enable %b and test enable %b at the edge of %0.1f ns", gate_enable, gate_test_enable,
                       edge_time);
      rule = $sformatf("expected %b from condition %b, engine_clear %b, scan_en %b", expected, held, cleared,
                       scanning);
      sge_bench_pkg::report($sformatf("gate enable %s (%s): %s, %s", gate, kind, pins, rule));
    end
  endtask

  always @(posedge clk) begin
    if (AFTER) begin
      if (armed_before) begin
        judge(enable_before, test_enable_before, condition, clear_before, scan_en_before, edge_before);
      end
      enable_before = enable;
      test_enable_before = test_enable;
      clear_before = clear;
      scan_en_before = scan_en;
      armed_before = sge_bench_pkg::armed;
      edge_before = $realtime;
    end else if (sge_bench_pkg::armed) begin
      judge(enable, test_enable, condition, clear, scan_en, $realtime);
    end
  end

  // edges of each kind, so that a run can be shown to open, force and close every gate
  final begin
    string name;
    int    file;
    if ($value$plusargs("gate_enable_counts=%s", name)) begin
      file = $fopen(name, "a");
      if (file != 0) begin
        $fwrite(file, "gate %s kind %s condition %0d clear %0d closed %0d mismatches %0d\n", gate, kind,
                condition_edges, clear_edges, closed_edges, mismatches);
        $fclose(file);
      end
    end
  end

endmodule


// The finer gates that sge_low_power adds, each held to the rule of the plan's
// table: open at an edge exactly when its condition holds, engine_clear is high
// or scan_en is high. The conditions are rebuilt from the grants, the mask
// bank's pins, the input register and the compressor's handshake, not taken
// from the gates' enable nets.
module sge_gate_enable_check
  import sge_pkg::*;
(
  input logic clk,
  input logic engine_clear,
  input logic scan_en
);

  localparam int DEPTH = 5;

  string scope;

  initial scope = sge_gate_enable_pkg::parent_of($sformatf("%m"));

  // positions of each row in the delay line: stage 1 from the grant registers, the later stages rebuilt here
  logic [DEPTH:1][ROWS-1:0] holds;
  logic [DEPTH:2][ROWS-1:0] rebuilt = '0;

  assign holds[1] = u_scheduler.stage_valid[1];
  assign holds[DEPTH:2] = rebuilt;

  always @(posedge clk) begin
    if (engine_clear) begin
      rebuilt <= '0;
    end else begin
      rebuilt <= holds[DEPTH-1:1];
    end
  end

  // a grant is seen after its edge, in the row's stage 1 valid bit
  sge_gate_enable_rule #(
    .AFTER (1'b1)
  ) u_address (
    .kind        ("bank_address"),
    .clk         (u_scheduler.u_address_gate.u_icg.CLK),
    .gate        ({scope, ".u_scheduler.u_address_gate"}),
    .enable      (u_scheduler.u_address_gate.u_icg.ENA),
    .test_enable (u_scheduler.u_address_gate.u_icg.SE),
    .condition   (|holds[1]),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    sge_gate_enable_rule #(
      .AFTER (1'b1)
    ) u_first_lane (
      .kind        ("lane_stage_1"),
      .clk         (u_scheduler.g_stage[1].g_lane[row].u_lane_gate.u_icg.CLK),
      .gate        ({scope, $sformatf(".u_scheduler.g_stage[1].g_lane[%0d].u_lane_gate", row)}),
      .enable      (u_scheduler.g_stage[1].g_lane[row].u_lane_gate.u_icg.ENA),
      .test_enable (u_scheduler.g_stage[1].g_lane[row].u_lane_gate.u_icg.SE),
      .condition   (holds[1][row]),
      .clear       (engine_clear),
      .scan_en     (scan_en)
    );

    for (genvar stage = 2; stage <= DEPTH; stage++) begin : g_stage
      sge_gate_enable_rule u_lane (
        .kind        ($sformatf("lane_stage_%0d", stage)),
        .clk         (u_scheduler.g_stage[stage].g_lane[row].u_lane_gate.u_icg.CLK),
        .gate        ({scope, $sformatf(".u_scheduler.g_stage[%0d].g_lane[%0d].u_lane_gate", stage, row)}),
        .enable      (u_scheduler.g_stage[stage].g_lane[row].u_lane_gate.u_icg.ENA),
        .test_enable (u_scheduler.g_stage[stage].g_lane[row].u_lane_gate.u_icg.SE),
        .condition   (holds[stage-1][row]),
        .clear       (engine_clear),
        .scan_en     (scan_en)
      );
    end

    // crossbar words behind stage 3, the window behind stage 4
    sge_gate_enable_rule u_word (
      .kind        ("crossbar_word"),
      .clk         (u_crossbar.g_row[row].u_word_gate.u_icg.CLK),
      .gate        ({scope, $sformatf(".u_crossbar.g_row[%0d].u_word_gate", row)}),
      .enable      (u_crossbar.g_row[row].u_word_gate.u_icg.ENA),
      .test_enable (u_crossbar.g_row[row].u_word_gate.u_icg.SE),
      .condition   (holds[3][row]),
      .clear       (engine_clear),
      .scan_en     (scan_en)
    );

    sge_gate_enable_rule u_window (
      .kind        ("crossbar_window"),
      .clk         (u_crossbar.g_row[row].u_window_gate.u_icg.CLK),
      .gate        ({scope, $sformatf(".u_crossbar.g_row[%0d].u_window_gate", row)}),
      .enable      (u_crossbar.g_row[row].u_window_gate.u_icg.ENA),
      .test_enable (u_crossbar.g_row[row].u_window_gate.u_icg.SE),
      .condition   (holds[4][row]),
      .clear       (engine_clear),
      .scan_en     (scan_en)
    );
  end

  // ingress: beats taken from the input register
  logic mask_taken;
  logic segment_taken;
  logic [2:0] stage_words = '0;
  logic [7:0] tile_masks = '0;
  logic [7:0] tile_segments = '0;
  logic tile_segment_last;
  logic last_mask_word;
  logic length_due = 1'b0;

  assign mask_taken = u_ingress.take & (u_ingress.in_type == BEAT_MASK);
  assign segment_taken = u_ingress.take & (u_ingress.in_type == BEAT_GRADIENT) & u_ingress.in_last;
  assign tile_segment_last = segment_taken & (tile_segments + 8'd1 == tile_masks);

  // the mask stage holds a beat for the four cycles in which its words go to the bank
  always @(posedge clk) begin
    if (engine_clear) begin
      stage_words <= '0;
    end else if (mask_taken) begin
      stage_words <= 3'd4;
    end else if (stage_words != '0) begin
      stage_words <= stage_words - 3'd1;
    end
  end

  // a count of positions is final once the mask's last word is written, at address 255 of either bank
  assign last_mask_word =
    (u_mask_compress.u_ram_mask_0.g_256x32.u_ram.ce_in & u_mask_compress.u_ram_mask_0.g_256x32.u_ram.we_in
     & (u_mask_compress.u_ram_mask_0.g_256x32.u_ram.addr_in == 8'd255))
    | (u_mask_compress.u_ram_mask_1.g_256x32.u_ram.ce_in & u_mask_compress.u_ram_mask_1.g_256x32.u_ram.we_in
       & (u_mask_compress.u_ram_mask_1.g_256x32.u_ram.addr_in == 8'd255));

  always @(posedge clk) begin
    length_due <= last_mask_word & ~engine_clear;
  end

  // gradient segments of the current tile, one for each of the job's masks
  always @(posedge clk) begin
    if (u_ingress.job_start) begin
      tile_masks <= u_ingress.job_masks;
      tile_segments <= '0;
    end else if (tile_segment_last) begin
      tile_segments <= '0;
    end else if (segment_taken) begin
      tile_segments <= tile_segments + 8'd1;
    end
  end

  sge_gate_enable_rule u_mask_word (
    .kind        ("ingress_mask_word"),
    .clk         (u_ingress.u_mask_word_gate.u_icg.CLK),
    .gate        ({scope, ".u_ingress.u_mask_word_gate"}),
    .enable      (u_ingress.u_mask_word_gate.u_icg.ENA),
    .test_enable (u_ingress.u_mask_word_gate.u_icg.SE),
    .condition   (stage_words != '0),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

  sge_gate_enable_rule u_length (
    .kind        ("ingress_length"),
    .clk         (u_ingress.u_length_gate.u_icg.CLK),
    .gate        ({scope, ".u_ingress.u_length_gate"}),
    .enable      (u_ingress.u_length_gate.u_icg.ENA),
    .test_enable (u_ingress.u_length_gate.u_icg.SE),
    .condition   (length_due),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

  // an input error is seen after its edge, in the error event that ends the job
  sge_gate_enable_rule #(
    .AFTER (1'b1)
  ) u_error (
    .kind        ("ingress_error"),
    .clk         (u_ingress.u_error_gate.u_icg.CLK),
    .gate        ({scope, ".u_ingress.u_error_gate"}),
    .enable      (u_ingress.u_error_gate.u_icg.ENA),
    .test_enable (u_ingress.u_error_gate.u_icg.SE),
    .condition   (u_ingress.error),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

  sge_gate_enable_rule u_tile (
    .kind        ("ingress_tile"),
    .clk         (u_ingress.u_tile_gate.u_icg.CLK),
    .gate        ({scope, ".u_ingress.u_tile_gate"}),
    .enable      (u_ingress.u_tile_gate.u_icg.ENA),
    .test_enable (u_ingress.u_tile_gate.u_icg.SE),
    .condition   (u_ingress.job_start | tile_segment_last),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

  // the half stage takes the splitter's half when it is empty or the pair stage takes its half
  sge_gate_enable_rule u_half (
    .kind        ("compressor_half"),
    .clk         (u_mask_compress.u_half_gate.u_icg.CLK),
    .gate        ({scope, ".u_mask_compress.u_half_gate"}),
    .enable      (u_mask_compress.u_half_gate.u_icg.ENA),
    .test_enable (u_mask_compress.u_half_gate.u_icg.SE),
    .condition   (u_mask_compress.emit & (~u_mask_compress.half_valid | u_mask_compress.pair_ready)),
    .clear       (engine_clear),
    .scan_en     (scan_en)
  );

endmodule


// An SRAM wrapper's hold gate, open in the cycle after a read at the macro's
// inputs, with engine_clear and scan_en taken from the block.
module sge_hold_gate_check (
  input logic clk,
  input logic read,
  input logic gate_clock,
  input logic gate_enable,
  input logic gate_test_enable
);

  string gate;
  logic  read_before = 1'b0;

  initial gate = {sge_gate_enable_pkg::parent_of($sformatf("%m")), ".u_hold_gate"};

  always @(posedge clk) begin
    read_before <= read;
  end

  sge_gate_enable_rule u_hold (
    .clk         (gate_clock),
    .kind        ("sram_hold"),
    .gate        (gate),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .condition   (read_before),
    .clear       (sge.engine_clear),
    .scan_en     (sge.scan_en)
  );

endmodule


bind sge sge_gate_enable_check u_gate_enable_check (
  .clk          (engine_clk),
  .engine_clear (engine_clear),
  .scan_en      (scan_en)
);

bind sge_sram_1rw sge_hold_gate_check u_hold_gate_check (
  .clk              (clk),
  .read             (enable & ~write),
  .gate_clock       (u_hold_gate.u_icg.CLK),
  .gate_enable      (u_hold_gate.u_icg.ENA),
  .gate_test_enable (u_hold_gate.u_icg.SE)
);
