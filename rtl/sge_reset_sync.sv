module sge_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // plain flops, so the assertion of reset is also taken on a clock edge
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_async;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // the early copy asserts one cycle ahead of reset and releases with it
  assign reset_early = scan_mode ? ~rst_n_async : ~(stage_2 & stage_3);
  assign reset = scan_mode ? ~rst_n_async : ~stage_3;

  // invariants
  early_covers_reset : assert property (@(posedge clk) reset |-> reset_early);

endmodule
