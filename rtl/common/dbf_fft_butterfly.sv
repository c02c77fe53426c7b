// Radix-2 butterfly stage of the SDF FFT with a feedback delay of DELAY samples
// The first DELAY samples of each 2*DELAY group fill the delay line while it sends the
// previous differences on. The next DELAY samples meet their partners at the line's end,
// the halved sums leave at once and the halved differences go into the line. With ROTATE
// set, the second half of each 4*DELAY group is turned by -j (+j for the inverse)
// inside the adders. Between blocks the stage only passes its line on.
module dbf_fft_butterfly #(
  parameter int DELAY = 8,
  parameter bit ROTATE = 1'b0,
  parameter bit INVERSE = 1'b0,
  parameter bit AHEAD = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int PHASE_BIT = $clog2(DELAY);

  // Block position. With AHEAD set, start leads the block by one cycle and the stage's
  // controls are registered, which takes them off the adder paths.
  logic       active;
  logic [3:0] position;
  logic       combine_next;
  logic       rotate_next;
  logic       combine;
  logic       rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      position <= 4'd1;
    end else if (active) begin
      active <= position != 4'd15;
      position <= position + 4'd1;
    end
  end

  assign combine_next = !start && active && position[PHASE_BIT];
  assign rotate_next = ROTATE && !start && position[(PHASE_BIT + 1) % 4];

  if (AHEAD) begin : g_ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        combine <= 1'b0;
        rotate <= 1'b0;
      end else begin
        combine <= combine_next;
        rotate <= rotate_next;
      end
    end
  end else begin : g_now
    assign combine = combine_next;
    assign rotate = rotate_next;
  end

  // Feedback delay line
  logic signed [15:0] line_re [DELAY];
  logic signed [15:0] line_im [DELAY];
  logic signed [15:0] line_in_re;
  logic signed [15:0] line_in_im;

  always_ff @(posedge clk) begin
    line_re[0] <= line_in_re;
    line_im[0] <= line_in_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // Partner of the delayed sample, swapped for the rotation
  logic signed [16:0] early_re;
  logic signed [16:0] early_im;
  logic signed [16:0] late_re;
  logic signed [16:0] late_im;

  assign early_re = 17'(line_re[DELAY-1]);
  assign early_im = 17'(line_im[DELAY-1]);
  assign late_re = rotate ? 17'(in_im) : 17'(in_re);
  assign late_im = rotate ? 17'(in_re) : 17'(in_im);

  // Full-width sums; the rotation only flips which part is subtracted
  logic               subtract_re;
  logic               subtract_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign subtract_re = rotate && INVERSE;
  assign subtract_im = rotate && !INVERSE;
  assign sum_re = subtract_re ? early_re - late_re : early_re + late_re;
  assign sum_im = subtract_im ? early_im - late_im : early_im + late_im;
  assign difference_re = subtract_re ? early_re + late_re : early_re - late_re;
  assign difference_im = subtract_im ? early_im + late_im : early_im - late_im;

  assign line_in_re = combine ? 16'(difference_re >>> 1) : in_re;
  assign line_in_im = combine ? 16'(difference_im >>> 1) : in_im;

  // Output register
  always_ff @(posedge clk) begin
    if (combine) begin
      out_re <= 16'(sum_re >>> 1);
      out_im <= 16'(sum_im >>> 1);
    end else begin
      out_re <= line_re[DELAY-1];
      out_im <= line_im[DELAY-1];
    end
  end

endmodule
