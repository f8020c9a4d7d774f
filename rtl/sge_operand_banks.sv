module sge_operand_banks
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic                   operand_write,
  input  logic                   operand_write_odd,
  input  logic [7:0]             operand_write_address,
  input  logic [127:0]           operand_write_data,

  input  logic [BANKS-1:0]       bank_read,
  input  logic [BANKS-1:0][7:0]  bank_read_address,

  output logic [BANKS-1:0][63:0] bank_word
);

  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       ram_enable;
  logic [BANKS-1:0][7:0]  ram_address;
  logic [BANKS-1:0][63:0] ram_write_data;
  logic [BANKS-1:0][63:0] ram_read_data;
  logic [BANKS-1:0]       capture_pending;
  logic [BANKS-1:0]       capture_clk;

  // write steering
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    assign bank_write[bank] = operand_write & (operand_write_odd == 1'(bank / 2));
    assign ram_write_data[bank] = operand_write_data[64 * (bank % 2) +: 64];
    assign ram_enable[bank] = bank_write[bank] | bank_read[bank];
    assign ram_address[bank] = bank_write[bank] ? operand_write_address : bank_read_address[bank];
  end

  // banks
  sge_sram_1rw #(
    .BITS (64)
  ) u_bank_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (bank_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  sge_sram_1rw #(
    .BITS (64)
  ) u_bank_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (bank_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  sge_sram_1rw #(
    .BITS (64)
  ) u_bank_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (bank_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  sge_sram_1rw #(
    .BITS (64)
  ) u_bank_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (bank_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // read capture
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic [63:0] captured_word;

    always_ff @(posedge clk) begin
      if (clear) begin
        capture_pending[bank] <= 1'b0;
      end else begin
        capture_pending[bank] <= bank_read[bank];
      end
    end

    sge_clock_gate u_capture_gate (
      .clk_in      (clk),
      .enable      (capture_pending[bank] | clear),
      .test_enable (scan_en),
      .clk_out     (capture_clk[bank])
    );

    always_ff @(posedge capture_clk[bank]) begin
      captured_word <= ram_read_data[bank];
    end

    assign bank_word[bank] = captured_word;

    // ingress and scheduler never meet on a bank
    assert property (@(posedge clk) disable iff (clear !== 1'b0) !(bank_write[bank] && bank_read[bank]));
  end

endmodule
