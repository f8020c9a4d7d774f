module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [32-1:0] wd_in,
  output logic [32-1:0] rd_out
);

  logic [32-1:0] memory [0:255];

  // plain write, unlike the kit's model, which ORs new data into the word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
