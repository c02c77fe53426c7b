// Signed multiplier over two pipeline stages
// The b operand is cut into three slices, two unsigned and a signed top one. The three
// slice products are formed and registered in the first stage, each a short tree and a
// short carry chain, and the second stage adds them with their shifts.
module dbf_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int LOW_BITS = B_BITS / 3;
  localparam int MIDDLE_BITS = B_BITS / 3;
  localparam int HIGH_BITS = B_BITS - LOW_BITS - MIDDLE_BITS;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;

  // Slice products
  logic signed [LOW_BITS:0]                 b_low;
  logic signed [MIDDLE_BITS:0]              b_middle;
  logic signed [HIGH_BITS-1:0]              b_high;
  logic signed [A_BITS+LOW_BITS:0]          low_product;
  logic signed [A_BITS+MIDDLE_BITS:0]       middle_product;
  logic signed [A_BITS+HIGH_BITS-1:0]       high_product;

  assign b_low = {1'b0, b[LOW_BITS-1:0]};
  assign b_middle = {1'b0, b[LOW_BITS +: MIDDLE_BITS]};
  assign b_high = b[B_BITS-1 -: HIGH_BITS];

  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    middle_product <= a * b_middle;
    high_product <= a * b_high;
  end

  // Sum
  logic signed [PRODUCT_BITS-1:0] low_term;
  logic signed [PRODUCT_BITS-1:0] middle_term;
  logic signed [PRODUCT_BITS-1:0] high_term;

  assign low_term = PRODUCT_BITS'(low_product);
  assign middle_term = PRODUCT_BITS'(middle_product) <<< LOW_BITS;
  assign high_term = PRODUCT_BITS'(high_product) <<< (LOW_BITS + MIDDLE_BITS);

  always_ff @(posedge clk) begin
    product <= high_term + middle_term + low_term;
  end

endmodule
