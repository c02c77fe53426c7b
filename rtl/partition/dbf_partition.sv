// Washita-DBF partition: four elements, 16 subbands, two beams
// Each element block of 16 samples runs through the two windows of the analysis filter
// and an FFT for each, every subband is weighted for both beams from the active bank and
// turned into one real value per window, and the four elements' values are summed per
// subband and sent as one 16-cycle burst per frame.
// Frame timing is carried by counters that start when a frame's first sample reaches
// each stage, so the pipeline drains on its own when the input stops.
module dbf_partition (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [23:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_sof,
  output logic [91:0] sum_data,
  output logic        sum_valid,
  output logic        sum_sof,
  input  logic        wt_valid,
  input  logic [7:0]  wt_addr,
  input  logic [63:0] wt_data,
  input  logic        wt_swap,
  input  logic [1:0]  wt_state,
  output logic        wt_bank,
  input  logic        bist_en,
  input  logic        bist_start,
  input  logic [5:0]  bist_sel,
  output logic [5:0]  bist_done,
  output logic [5:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Slot position at which a frame's first sample reaches the weight-read stage:
  // analysis 7 cycles, FFT 22, less the weight read and its output register, 4 cycles.
  localparam int WEIGHT_OFFSET = 25;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // BIST control
  logic       bist_en_q;
  logic       bist_start_q;
  logic       bist_start_last;
  logic [5:0] bist_sel_q;
  logic       bist_run;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_start_last <= 1'b0;
      bist_sel_q <= 6'd0;
    end else begin
      bist_en_q <= bist_en;
      bist_start_q <= bist_start;
      bist_start_last <= bist_start_q;
      bist_sel_q <= bist_sel;
    end
  end

  assign bist_run = bist_en_q && bist_start_q && !bist_start_last;

  // Input register and frame slots
  logic               slot_valid;
  logic [5:0]         slot_position;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic               weight_start;
  logic               frame_good;
  logic               clear_active;
  logic [5:0]         clear_address;

  dbf_part_frame #(
    .WEIGHT_OFFSET (WEIGHT_OFFSET)
  ) u_frame (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en_q),
    .elem_data     (elem_data),
    .elem_valid    (elem_valid),
    .elem_sof      (elem_sof),
    .slot_valid    (slot_valid),
    .slot_position (slot_position),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .weight_start  (weight_start),
    .frame_good    (frame_good),
    .clear_active  (clear_active),
    .clear_address (clear_address)
  );

  // Analysis filter
  logic               u_valid;
  logic               u_block_start;
  logic signed [15:0] window_a_re;
  logic signed [15:0] window_a_im;
  logic signed [15:0] window_b_re;
  logic signed [15:0] window_b_im;

  dbf_part_analysis u_analysis (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_position (slot_position),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .bist_en       (bist_en_q),
    .bist_start    (bist_run),
    .bist_select   (bist_sel_q[3:2]),
    .bist_done     (bist_done[3:2]),
    .bist_fail     (bist_fail[3:2]),
    .u_valid       (u_valid),
    .u_block_start (u_block_start),
    .window_a_re   (window_a_re),
    .window_a_im   (window_a_im),
    .window_b_re   (window_b_re),
    .window_b_im   (window_b_im)
  );

  // FFTs, one a window, in step
  logic [3:0]         subband_slot;
  logic signed [15:0] spectrum_a_re;
  logic signed [15:0] spectrum_a_im;
  logic signed [15:0] spectrum_b_re;
  logic signed [15:0] spectrum_b_im;

  dbf_fft16 #(
    .INVERSE (1'b0),
    .SIDE    (1)
  ) u_fft_a (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (u_valid),
    .in_sof    (u_block_start),
    .in_re     (window_a_re),
    .in_im     (window_a_im),
    .in_side   (1'b0),
    .out_valid (),
    .out_sof   (),
    .out_index (subband_slot),
    .out_re    (spectrum_a_re),
    .out_im    (spectrum_a_im),
    .out_side  ()
  );

  dbf_fft16 #(
    .INVERSE (1'b0),
    .SIDE    (1)
  ) u_fft_b (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (u_valid),
    .in_sof    (u_block_start),
    .in_re     (window_b_re),
    .in_im     (window_b_im),
    .in_side   (1'b0),
    .out_valid (),
    .out_sof   (),
    .out_index (),
    .out_re    (spectrum_b_re),
    .out_im    (spectrum_b_im),
    .out_side  ()
  );

  // Weights
  logic        frame_known;
  logic [63:0] weight;

  dbf_part_weights u_weights (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .weight_start (weight_start),
    .wt_valid     (wt_valid),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data),
    .wt_swap      (wt_swap),
    .wt_state     (wt_state),
    .wt_bank      (wt_bank),
    .frame_known  (frame_known),
    .weight       (weight),
    .bist_en      (bist_en_q),
    .bist_start   (bist_run),
    .bist_select  (bist_sel_q[1:0]),
    .bist_done    (bist_done[1:0]),
    .bist_fail    (bist_fail[1:0])
  );

  // Weight multiply
  logic signed [20:0] beam0_i;
  logic signed [20:0] beam0_q;
  logic signed [20:0] beam1_i;
  logic signed [20:0] beam1_q;

  dbf_part_multiply u_multiply (
    .clk           (core_clk),
    .subband_slot  (subband_slot),
    .spectrum_a_re (spectrum_a_re),
    .spectrum_a_im (spectrum_a_im),
    .spectrum_b_re (spectrum_b_re),
    .spectrum_b_im (spectrum_b_im),
    .weight        (weight),
    .beam0_i       (beam0_i),
    .beam0_q       (beam0_q),
    .beam1_i       (beam1_i),
    .beam1_q       (beam1_q)
  );

  // Element sums and read-out
  dbf_part_sums u_sums (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .weight_start (weight_start),
    .frame_known  (frame_known),
    .frame_good   (frame_good),
    .beam0_i      (beam0_i),
    .beam0_q      (beam0_q),
    .beam1_i      (beam1_i),
    .beam1_q      (beam1_q),
    .sum_data     (sum_data),
    .sum_valid    (sum_valid),
    .sum_sof      (sum_sof),
    .bist_en      (bist_en_q),
    .bist_start   (bist_run),
    .bist_select  (bist_sel_q[5:4]),
    .bist_done    (bist_done[5:4]),
    .bist_fail    (bist_fail[5:4])
  );

endmodule
