module sge_sram_1rw #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            enable,
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic [BITS-1:0] macro_data;
  logic [BITS-1:0] held_data;
  logic            read_done;

  // macro by width
  if (BITS == 32) begin : g_256x32
    fakeram7_256x32 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end else if (BITS == 64) begin : g_256x64
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end else begin : g_256x128
    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end

  // hold the last read word, since the macro drives unknown data after a cycle without a read
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      held_data <= macro_data;
    end
  end

  assign read_data = read_done ? macro_data : held_data;

endmodule
