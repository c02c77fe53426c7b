// Weight multiply, two complex products a cycle
// P = wrap21(X * w >>> 11) for each beam, with products registered ahead of the adds.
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

  logic signed [31:0] product_rr [2];
  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_ri [2];
  logic signed [31:0] product_ir [2];
  logic signed [31:0] sum_re [2];
  logic signed [31:0] sum_im [2];

  // Partial products
  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    assign w_re = weight[32*b +: 16];
    assign w_im = weight[32*b + 16 +: 16];

    always_ff @(posedge clk) begin
      product_rr[b] <= x_re * w_re;
      product_ii[b] <= x_im * w_im;
      product_ri[b] <= x_re * w_im;
      product_ir[b] <= x_im * w_re;
    end

    // Only bits 31:11 are kept, so the sums may wrap at 32 bits
    assign sum_re[b] = product_rr[b] - product_ii[b];
    assign sum_im[b] = product_ri[b] + product_ir[b];
  end

  always_ff @(posedge clk) begin
    beam0_re <= sum_re[0][31:11];
    beam0_im <= sum_im[0][31:11];
    beam1_re <= sum_re[1][31:11];
    beam1_im <= sum_im[1][31:11];
  end

endmodule
