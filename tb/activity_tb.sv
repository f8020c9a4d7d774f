module activity_tb;

  // the bench as it is, with its own run selected by +test
  sge_tb bench ();

  // The activity of the block's own nets is written between two times of the bench run, and the run
  // ends at the second, so the file holds exactly the window that power is averaged over.
  real from_ns = -1.0;
  real to_ns = -1.0;
  string file = "";

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", file) || from_ns < 0.0 || to_ns <= from_ns) begin
      $display("ACTIVITY FAIL: no window or file given");
      $finish(0);
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $display("ACTIVITY from %0.1f ns", $realtime);
    #(to_ns - from_ns);
    $display("ACTIVITY to %0.1f ns", $realtime);
    $finish(0);
  end

endmodule
