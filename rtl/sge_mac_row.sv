module sge_mac_row
  import sge_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           clear,

  input  logic [63:0]                    operand,
  input  logic [7:0]                     gradient,
  input  logic                           valid,
  input  logic                           marker,

  output logic [LANES-1:0][ACC_BITS-1:0] drain_sum,
  output logic                           drain_loaded
);

  logic [3:0]  digit_one;
  logic [3:0]  digit_two;
  logic [3:0]  digit_negative;
  logic [8:0]  gradient_pairs;
  logic [11:0] low_ones;
  logic [11:0] high_ones;

  logic        multiply_valid;
  logic        multiply_marker;
  logic        product_valid;
  logic        product_marker;

  logic        multiply_clk;
  logic        accumulate_clk;
  logic        drain_clk;

  logic [LANES-1:0][11:0]         low_half;
  logic [LANES-1:0][11:0]         high_half;
  logic [LANES-1:0][15:0]         product;
  logic [LANES-1:0][ACC_BITS-1:0] accumulator;

  // pipeline control
  always_ff @(posedge clk) begin
    if (clear) begin
      multiply_valid <= 1'b0;
      multiply_marker <= 1'b0;
      product_valid <= 1'b0;
      product_marker <= 1'b0;
      drain_loaded <= 1'b0;
    end else begin
      multiply_valid <= valid;
      multiply_marker <= marker;
      product_valid <= multiply_valid;
      product_marker <= multiply_marker;
      drain_loaded <= product_marker;
    end
  end

  // clock gates
  sge_clock_gate u_multiply_gate (
    .clk_in      (clk),
    .enable      (valid | multiply_valid | clear),
    .test_enable (scan_en),
    .clk_out     (multiply_clk)
  );

  sge_clock_gate u_accumulate_gate (
    .clk_in      (clk),
    .enable      (product_valid | product_marker | clear),
    .test_enable (scan_en),
    .clk_out     (accumulate_clk)
  );

  sge_clock_gate u_drain_gate (
    .clk_in      (clk),
    .enable      (product_marker | clear),
    .test_enable (scan_en),
    .clk_out     (drain_clk)
  );

  // radix-4 booth digits of the gradient, shared by the lanes
  assign gradient_pairs = {gradient, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = gradient_pairs[2 * digit +: 3];
    assign digit_one[digit] = triple[1] ^ triple[0];
    assign digit_two[digit] = (triple == 3'b011) | (triple == 3'b100);
    assign digit_negative[digit] = triple[2];
  end

  assign low_ones = {9'd0, digit_negative[1], 1'b0, digit_negative[0]};
  assign high_ones = {9'd0, digit_negative[3], 1'b0, digit_negative[2]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]      value;
    logic [3:0][8:0] term;

    assign value = operand[8 * lane +: 8];

    // partial products, inverted for a negative digit
    for (genvar digit = 0; digit < 4; digit++) begin : g_term
      logic [8:0] multiple;

      assign multiple = digit_two[digit] ? {value, 1'b0} : (digit_one[digit] ? {value[7], value} : 9'd0);
      assign term[digit] = multiple ^ {9{digit_negative[digit]}};
    end

    // booth halves, with the ones that complete each inversion
    always_ff @(posedge multiply_clk) begin
      low_half[lane] <= {{3{term[0][8]}}, term[0]} + {term[1][8], term[1], 2'b00} + low_ones;
      high_half[lane] <= {{3{term[2][8]}}, term[2]} + {term[3][8], term[3], 2'b00} + high_ones;
    end

    // product
    always_ff @(posedge multiply_clk) begin
      product[lane] <= {{4{low_half[lane][11]}}, low_half[lane]} + {high_half[lane], 4'b0000};
    end

    // accumulate, restart at the marker
    always_ff @(posedge accumulate_clk) begin
      if (product_marker | clear) begin
        accumulator[lane] <= '0;
      end else begin
        accumulator[lane] <= accumulator[lane] + {{(ACC_BITS - 16){product[lane][15]}}, product[lane]};
      end
    end

    always_ff @(posedge drain_clk) begin
      drain_sum[lane] <= accumulator[lane];
    end
  end

  // a marker cycle carries no position
  assert property (@(posedge clk) disable iff (clear !== 1'b0) !(valid && marker));

endmodule
