// Puts the two beams of a frame through the one IFFT back to back.
// Beam 0 goes straight to the IFFT input register, while beam 1 waits 16 cycles in a
// delay line, so its block follows beam 0's block without a gap. The delay line's data
// is clocked only while it holds or takes a valid sample.
module dbf_synth_ifft_feed (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               scan_en,
  input  logic               beam_valid,
  input  logic               beam_sof,
  input  logic signed [15:0] beam0_re,
  input  logic signed [15:0] beam0_im,
  input  logic signed [15:0] beam1_re,
  input  logic signed [15:0] beam1_im,
  output logic               ifft_valid,
  output logic               ifft_sof,
  output logic               ifft_beam,
  output logic signed [15:0] ifft_re,
  output logic signed [15:0] ifft_im
);

  // Beam 1 delay line
  logic [15:0]        delay_valid;
  logic [15:0]        delay_sof;
  logic signed [15:0] delay_re [16];
  logic signed [15:0] delay_im [16];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      delay_valid <= '0;
      delay_sof <= '0;
    end else begin
      delay_valid <= {delay_valid[14:0], beam_valid};
      delay_sof <= {delay_sof[14:0], beam_sof};
    end
  end

  logic delay_enable;
  logic delay_clk;

  assign delay_enable = beam_valid | (|delay_valid);

  dbf_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_re[0] <= beam1_re;
    delay_im[0] <= beam1_im;
    for (int i = 1; i < 16; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // IFFT input register
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      ifft_valid <= 1'b0;
      ifft_sof <= 1'b0;
    end else begin
      ifft_valid <= beam_valid | delay_valid[15];
      ifft_sof <= beam_valid ? beam_sof : delay_sof[15];
    end
  end

  always_ff @(posedge clk) begin
    ifft_beam <= !beam_valid;
    ifft_re <= beam_valid ? beam0_re : delay_re[15];
    ifft_im <= beam_valid ? beam0_im : delay_im[15];
  end

endmodule
