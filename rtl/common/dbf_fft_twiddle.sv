// Twiddle multiply between the two radix-2^2 halves of the 16-point FFT
// Block position q = 8*k1 + 4*k2 + n3 takes W[n3 * (k1 + 2*k2)], a Q14 twiddle, and the
// product is shifted right by 15. The twiddle is picked one cycle ahead (start_ahead
// leads the block by one cycle) and registered, so both multiplier inputs come straight
// from flops. The products take two cycles and the final add a third.
module dbf_fft_twiddle #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_ahead,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Block position, one cycle ahead of the data
  logic       active;
  logic [3:0] position;
  logic [3:0] current_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 4'd0;
    end else if (start_ahead) begin
      active <= 1'b1;
      position <= 4'd1;
    end else if (active) begin
      active <= position != 4'd15;
      position <= position + 4'd1;
    end
  end

  assign current_position = start_ahead ? 4'd0 : position;

  // Twiddle table, W[i] = round(16384 * exp(-2j*pi*i/16))
  logic signed [15:0] twiddle_re_next;
  logic signed [15:0] twiddle_im_next;

  always_comb begin
    case (current_position)
      4'd9: begin
        twiddle_re_next = 16'sd15137;
        twiddle_im_next = -16'sd6270;
      end
      4'd5, 4'd10: begin
        twiddle_re_next = 16'sd11585;
        twiddle_im_next = -16'sd11585;
      end
      4'd11, 4'd13: begin
        twiddle_re_next = 16'sd6270;
        twiddle_im_next = -16'sd15137;
      end
      4'd6: begin
        twiddle_re_next = 16'sd0;
        twiddle_im_next = -16'sd16384;
      end
      4'd7, 4'd14: begin
        twiddle_re_next = -16'sd11585;
        twiddle_im_next = -16'sd11585;
      end
      4'd15: begin
        twiddle_re_next = -16'sd15137;
        twiddle_im_next = 16'sd6270;
      end
      default: begin
        twiddle_re_next = 16'sd16384;
        twiddle_im_next = 16'sd0;
      end
    endcase
  end

  // The inverse uses the conjugate
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  always_ff @(posedge clk) begin
    twiddle_re <= twiddle_re_next;
    twiddle_im <= INVERSE ? -twiddle_im_next : twiddle_im_next;
  end

  // Products, two cycles
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;

  dbf_multiplier #(
    .A_BITS (16),
    .B_BITS (16)
  ) u_multiply_rr (
    .clk     (clk),
    .a       (in_re),
    .b       (twiddle_re),
    .product (product_rr)
  );

  dbf_multiplier #(
    .A_BITS (16),
    .B_BITS (16)
  ) u_multiply_ii (
    .clk     (clk),
    .a       (in_im),
    .b       (twiddle_im),
    .product (product_ii)
  );

  dbf_multiplier #(
    .A_BITS (16),
    .B_BITS (16)
  ) u_multiply_ri (
    .clk     (clk),
    .a       (in_re),
    .b       (twiddle_im),
    .product (product_ri)
  );

  dbf_multiplier #(
    .A_BITS (16),
    .B_BITS (16)
  ) u_multiply_ir (
    .clk     (clk),
    .a       (in_im),
    .b       (twiddle_re),
    .product (product_ir)
  );

  // Sum and scale; |W| <= 16384, so neither sum overflows 32 bits
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  assign sum_re = product_rr - product_ii;
  assign sum_im = product_ri + product_ir;

  always_ff @(posedge clk) begin
    out_re <= 16'(sum_re >>> 15);
    out_im <= 16'(sum_im >>> 15);
  end

endmodule
