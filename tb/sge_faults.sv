// Only the bench-faults build compiles this file, since it forces signals
// inside the block.

module sge_faults;

  string fault = "";
  int    cycle_count = 0;

  always @(posedge sge_tb.clk) begin
    cycle_count <= cycle_count + 1;
  end

  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "": ;

      // row 0 alone takes positions for 40 cycles in the middle of a pass
      "row_skew": begin
        wait (sge_tb.dut.u_scheduler.mac_valid != '0);
        repeat (500) @(negedge sge_tb.clk);
        force sge_tb.dut.u_scheduler.mac_valid = 1;
        repeat (40) @(negedge sge_tb.clk);
        release sge_tb.dut.u_scheduler.mac_valid;
      end

      // as mutant 107: the root gate never closes
      "root_gate_open": force sge_tb.dut.u_ctrl.engine_enable = 1'b1;

      // as mutant 12: a capture gate's test enable inverted
      "capture_test_enable": force sge_tb.dut.u_operand_banks.g_capture[2].u_capture_gate.test_enable = 1'b1;

      // finer gates that never close
      "input_gate_open": force sge_tb.dut.u_ingress.u_input_gate.enable = 1'b1;
      "mac_gate_open": force sge_tb.dut.g_row[1].u_mac_row.u_accumulate_gate.enable = 1'b1;

      // as mutants 4 and 24, and the same on the other macros: chip enable stuck at 1
      "operand_enable": force sge_tb.dut.u_operand_banks.u_bank_0.enable = 1'b1;
      "mask_enable": force sge_tb.dut.u_mask_compress.u_ram_mask_0.enable = 1'b1;
      "ring_enable": force sge_tb.dut.u_grad_feed.u_ram_grad.enable = 1'b1;
      "psum_enable": force sge_tb.dut.u_writeback.u_ram_psum.enable = 1'b1;

      // as mutant 109: write-back hands egress a beat one cycle late now and then
      "drain_slow": begin
        forever begin
          @(negedge sge_tb.clk);
          if (cycle_count % 3 == 0) begin
            force sge_tb.dut.u_egress.out_ready = 1'b0;
          end else begin
            release sge_tb.dut.u_egress.out_ready;
          end
        end
      end

      default: $fatal(1, "unknown fault %s", fault);
    endcase
  end

endmodule

bind sge_tb sge_faults u_faults ();
