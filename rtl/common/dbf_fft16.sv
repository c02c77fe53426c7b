// 16-point radix-2^2 single-path delay feedback FFT, or IFFT with INVERSE set
// A block of 16 samples enters in natural order, one a cycle, and leaves in bit-reversed
// order (out_index t carries bin bitrev4(t)). Every butterfly halves its outputs and the
// twiddle multiply halves once more, so the result is the DFT over 32. Valid, start and
// side bits travel LATENCY cycles beside the data, and each stage takes its phase from
// the block start that reaches it, so blocks may follow each other with any gap.
module dbf_fft16 #(
  parameter bit INVERSE = 1'b0,
  parameter int SIDE = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [SIDE-1:0]    in_side,
  output logic               out_valid,
  output logic               out_sof,
  output logic [3:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [SIDE-1:0]    out_side
);

  // Stage latencies: butterflies DELAY + 1, twiddle 3
  localparam int LATENCY = 22;
  localparam int AT_STAGE2 = 9;
  localparam int AT_TWIDDLE = 14;
  localparam int AT_STAGE4 = 17;
  localparam int AT_STAGE5 = 20;

  // Block starts, valid and side bits beside the data
  logic            block_start;
  logic            sof_line [LATENCY];
  logic            valid_line [LATENCY];
  logic [SIDE-1:0] side_line [LATENCY];

  assign block_start = in_sof && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        sof_line[i] <= 1'b0;
        valid_line[i] <= 1'b0;
      end
    end else begin
      sof_line[0] <= block_start;
      valid_line[0] <= in_valid;
      for (int i = 1; i < LATENCY; i++) begin
        sof_line[i] <= sof_line[i-1];
        valid_line[i] <= valid_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_line[0] <= in_side;
    for (int i = 1; i < LATENCY; i++) begin
      side_line[i] <= side_line[i-1];
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_sof = sof_line[LATENCY-1];
  assign out_side = side_line[LATENCY-1];

  always_ff @(posedge clk) begin
    if (sof_line[LATENCY-2]) begin
      out_index <= 4'd0;
    end else begin
      out_index <= out_index + 4'd1;
    end
  end

  // Stages
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;

  dbf_fft_butterfly #(
    .DELAY   (8),
    .ROTATE  (1'b0),
    .INVERSE (INVERSE),
    .AHEAD   (1'b0)
  ) u_stage1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (block_start),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (a_re),
    .out_im (a_im)
  );

  dbf_fft_butterfly #(
    .DELAY   (4),
    .ROTATE  (1'b1),
    .INVERSE (INVERSE),
    .AHEAD   (1'b1)
  ) u_stage2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (sof_line[AT_STAGE2-2]),
    .in_re  (a_re),
    .in_im  (a_im),
    .out_re (b_re),
    .out_im (b_im)
  );

  dbf_fft_twiddle #(
    .INVERSE (INVERSE)
  ) u_twiddle (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_ahead (sof_line[AT_TWIDDLE-2]),
    .in_re       (b_re),
    .in_im       (b_im),
    .out_re      (c_re),
    .out_im      (c_im)
  );

  dbf_fft_butterfly #(
    .DELAY   (2),
    .ROTATE  (1'b0),
    .INVERSE (INVERSE),
    .AHEAD   (1'b0)
  ) u_stage4 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (sof_line[AT_STAGE4-1]),
    .in_re  (c_re),
    .in_im  (c_im),
    .out_re (d_re),
    .out_im (d_im)
  );

  dbf_fft_butterfly #(
    .DELAY   (1),
    .ROTATE  (1'b1),
    .INVERSE (INVERSE),
    .AHEAD   (1'b1)
  ) u_stage5 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (sof_line[AT_STAGE5-2]),
    .in_re  (d_re),
    .in_im  (d_im),
    .out_re (out_re),
    .out_im (out_im)
  );

endmodule
