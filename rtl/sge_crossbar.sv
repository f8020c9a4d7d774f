module sge_crossbar
  import sge_pkg::*;
(
  input  logic                   clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   clear,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [BANKS-1:0][63:0] bank_word,
  input  logic [ROWS-1:0][1:0]   word_select,
  input  logic [ROWS-1:0][2:0]   byte_shift,

  output logic [ROWS-1:0][63:0]  operand_window
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [1:0]   high_select;
    logic [63:0]  low_word;
    logic [63:0]  high_word;
    logic [127:0] word_pair;

    // word select
    assign high_select = word_select[row] + 2'd1;

    always_ff @(posedge clk) begin
      low_word <= bank_word[word_select[row]];
      high_word <= bank_word[high_select];
    end

    // funnel shift
    assign word_pair = {high_word, low_word};

    always_ff @(posedge clk) begin
      operand_window[row] <= word_pair[8 * byte_shift[row] +: 64];
    end
  end

endmodule
