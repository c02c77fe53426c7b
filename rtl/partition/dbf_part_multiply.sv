// Weight multiply, one real value per window and beam
// Subband k of window A contributes Re((-j)**k * X * w) and window B that of
// (-j)**(k+1) * X * w, so each needs only the two real products of Re(X * w) or of
// Im(X * w), with a sign set by k mod 4. The weight arrives with its halves exchanged
// for odd k, so window A multiplies (x_re, x_im) by (w_first, w_second) and window B by
// (w_second, w_first). The sign is applied to the full-width sum, because a negation
// after the shift would round the other way. Products take two cycles and the signed
// sum a third.
module dbf_part_multiply (
  input  logic               clk,
  input  logic [3:0]         subband_slot,
  input  logic signed [15:0] spectrum_a_re,
  input  logic signed [15:0] spectrum_a_im,
  input  logic signed [15:0] spectrum_b_re,
  input  logic signed [15:0] spectrum_b_im,
  input  logic [63:0]        weight,
  output logic signed [20:0] beam0_i,
  output logic signed [20:0] beam0_q,
  output logic signed [20:0] beam1_i,
  output logic signed [20:0] beam1_q
);

  // Subband k = bitrev4(slot), so k[0] is slot[3] and k[1] is slot[2]
  logic [1:0] quarter;
  logic [1:0] quarter_1;

  assign quarter = {subband_slot[2], subband_slot[3]};

  always_ff @(posedge clk) begin
    quarter_1 <= quarter;
  end

  // Spectrum operands, window A then B
  logic signed [15:0] x_re [2];
  logic signed [15:0] x_im [2];

  assign x_re[0] = spectrum_a_re;
  assign x_im[0] = spectrum_a_im;
  assign x_re[1] = spectrum_b_re;
  assign x_im[1] = spectrum_b_im;

  // Signs of the x_re and x_im products by k mod 4, ready with the products
  //   window A: k = 0 +re -im, 1 +re +im, 2 -re +im, 3 -re -im
  //   window B: k = 0 +re +im, 1 -re +im, 2 -re -im, 3 +re -im
  logic negate_re [2];
  logic negate_im [2];

  always_ff @(posedge clk) begin
    negate_re[0] <= quarter_1[1];
    negate_im[0] <= quarter_1[1] == quarter_1[0];
    negate_re[1] <= quarter_1[1] ^ quarter_1[0];
    negate_im[1] <= quarter_1[1];
  end

  // Beam b, window w in entry 2*b + w
  logic signed [20:0] value [4];

  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic signed [15:0] w_first;
    logic signed [15:0] w_second;

    assign w_first = weight[32*b +: 16];
    assign w_second = weight[32*b + 16 +: 16];

    for (genvar w = 0; w < 2; w++) begin : g_window
      logic signed [15:0] w_for_re;
      logic signed [15:0] w_for_im;
      logic signed [31:0] product_re;
      logic signed [31:0] product_im;
      logic [31:0]        term_re;
      logic [31:0]        term_im;
      logic [31:0]        total;
      logic signed [20:0] total_q;

      assign w_for_re = w == 0 ? w_first : w_second;
      assign w_for_im = w == 0 ? w_second : w_first;

      dbf_multiplier #(
        .A_BITS (16),
        .B_BITS (16)
      ) u_multiply_re (
        .clk     (clk),
        .a       (x_re[w]),
        .b       (w_for_re),
        .product (product_re)
      );

      dbf_multiplier #(
        .A_BITS (16),
        .B_BITS (16)
      ) u_multiply_im (
        .clk     (clk),
        .a       (x_im[w]),
        .b       (w_for_im),
        .product (product_im)
      );

      // Only bits 31:11 are kept, so the sum may wrap at 32 bits
      assign term_re = product_re ^ {32{negate_re[w]}};
      assign term_im = product_im ^ {32{negate_im[w]}};
      assign total = term_re + term_im + 32'(negate_re[w]) + 32'(negate_im[w]);

      always_ff @(posedge clk) begin
        total_q <= total[31:11];
      end

      assign value[2*b + w] = total_q;
    end
  end

  assign beam0_i = value[0];
  assign beam0_q = value[1];
  assign beam1_i = value[2];
  assign beam1_q = value[3];

endmodule
