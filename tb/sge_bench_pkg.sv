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
