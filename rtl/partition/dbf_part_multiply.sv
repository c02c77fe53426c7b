// Weight multiply, two complex products a cycle
// P = wrap21(X * w >>> 11) for each beam. The products take two cycles and the adds a third.
module dbf_part_multiply (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic [63:0]        weight,
  output logic signed [20:0] beam0_re,
  output logic signed [20:0] beam0_im,
  output logic signed [20:0] beam1_re,
  output logic signed [20:0] beam1_im
);

  logic signed [31:0] sum_re [2];
  logic signed [31:0] sum_im [2];

  // Products, two cycles
  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    assign w_re = weight[32*b +: 16];
    assign w_im = weight[32*b + 16 +: 16];

    dbf_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiply_rr (
      .clk     (clk),
      .a       (x_re),
      .b       (w_re),
      .product (product_rr)
    );

    dbf_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiply_ii (
      .clk     (clk),
      .a       (x_im),
      .b       (w_im),
      .product (product_ii)
    );

    dbf_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiply_ri (
      .clk     (clk),
      .a       (x_re),
      .b       (w_im),
      .product (product_ri)
    );

    dbf_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiply_ir (
      .clk     (clk),
      .a       (x_im),
      .b       (w_re),
      .product (product_ir)
    );

    // Only bits 31:11 are kept, so the sums may wrap at 32 bits
    assign sum_re[b] = product_rr - product_ii;
    assign sum_im[b] = product_ri + product_ir;
  end

  always_ff @(posedge clk) begin
    beam0_re <= sum_re[0][31:11];
    beam0_im <= sum_im[0][31:11];
    beam1_re <= sum_re[1][31:11];
    beam1_im <= sum_im[1][31:11];
  end

endmodule
