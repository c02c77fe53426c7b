// Beam synthesis data path of the top level.
// The four partitions' subband sums are added and scaled, and both beams go through one
// IFFT in turn. A block buffer holds each frame's IFFT output and gives its values in
// mirrored pairs, beams interleaved, and the transposed synthesis filter turns each pair
// into one output sample every other cycle. BIST enable clears every valid flag in the
// path, so no frame in flight is sent after the macros have been taken.
module dbf_beam_synth #(
  parameter int TAPS = dbf_pkg::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [367:0] sum_data,
  input  logic [3:0]   sum_valid,
  input  logic [3:0]   sum_sof,
  output logic [31:0]  beam_data,
  output logic         beam_valid,
  output logic         beam_id,
  output logic         beam_sof,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic [1:0]   bist_sel,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  logic clear_n;

  assign clear_n = rst_n && !bist_en;

  // Adder tree and scaling
  logic               scaled_valid;
  logic               scaled_sof;
  logic signed [15:0] beam0_re;
  logic signed [15:0] beam0_im;
  logic signed [15:0] beam1_re;
  logic signed [15:0] beam1_im;

  dbf_synth_adder_tree u_adder_tree (
    .clk        (clk),
    .clear_n    (clear_n),
    .sum_data   (sum_data),
    .sum_valid  (sum_valid),
    .sum_sof    (sum_sof),
    .beam_valid (scaled_valid),
    .beam_sof   (scaled_sof),
    .beam0_re   (beam0_re),
    .beam0_im   (beam0_im),
    .beam1_re   (beam1_re),
    .beam1_im   (beam1_im)
  );

  // Beam 1 wait and IFFT input
  logic               ifft_in_valid;
  logic               ifft_in_sof;
  logic               ifft_in_beam;
  logic signed [15:0] ifft_in_re;
  logic signed [15:0] ifft_in_im;

  dbf_synth_ifft_feed u_ifft_feed (
    .clk        (clk),
    .clear_n    (clear_n),
    .scan_en    (scan_en),
    .beam_valid (scaled_valid),
    .beam_sof   (scaled_sof),
    .beam0_re   (beam0_re),
    .beam0_im   (beam0_im),
    .beam1_re   (beam1_re),
    .beam1_im   (beam1_im),
    .ifft_valid (ifft_in_valid),
    .ifft_sof   (ifft_in_sof),
    .ifft_beam  (ifft_in_beam),
    .ifft_re    (ifft_in_re),
    .ifft_im    (ifft_in_im)
  );

  // IFFT
  logic               ifft_out_valid;
  logic               ifft_out_sof;
  logic [3:0]         ifft_out_slot;
  logic               ifft_out_beam;
  logic signed [15:0] ifft_out_re;
  logic signed [15:0] ifft_out_im;

  dbf_fft16 #(
    .INVERSE (1'b1),
    .SIDE    (1)
  ) u_ifft (
    .clk       (clk),
    .rst_n     (clear_n),
    .in_valid  (ifft_in_valid),
    .in_sof    (ifft_in_sof),
    .in_re     (ifft_in_re),
    .in_im     (ifft_in_im),
    .in_side   (ifft_in_beam),
    .out_valid (ifft_out_valid),
    .out_sof   (ifft_out_sof),
    .out_index (ifft_out_slot),
    .out_re    (ifft_out_re),
    .out_im    (ifft_out_im),
    .out_side  (ifft_out_beam)
  );

  // Block buffer, pairs in output order
  logic        fetch_valid;
  logic        fetch_beam;
  logic [3:0]  fetch_index;
  logic        pair_valid;
  logic        pair_sof;
  logic        pair_beam;
  logic [3:0]  pair_index;
  logic [31:0] pair_p;
  logic [31:0] pair_q;

  dbf_synth_reorder u_reorder (
    .clk         (clk),
    .clear_n     (clear_n),
    .scan_en     (scan_en),
    .in_valid    (ifft_out_valid),
    .in_sof      (ifft_out_sof),
    .in_beam     (ifft_out_beam),
    .in_slot     (ifft_out_slot),
    .in_re       (ifft_out_re),
    .in_im       (ifft_out_im),
    .fetch_valid (fetch_valid),
    .fetch_beam  (fetch_beam),
    .fetch_index (fetch_index),
    .pair_valid  (pair_valid),
    .pair_sof    (pair_sof),
    .pair_beam   (pair_beam),
    .pair_index  (pair_index),
    .pair_p      (pair_p),
    .pair_q      (pair_q)
  );

  // Synthesis filter and its partial sums
  logic        history_read_enable;
  logic [5:0]  history_read_address;
  logic [63:0] history_read_low;
  logic [63:0] history_read_high;
  logic        history_write_enable;
  logic [5:0]  history_write_address;
  logic [63:0] history_write_low;
  logic [63:0] history_write_high;

  dbf_synth_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk             (clk),
    .clear_n         (clear_n),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_beam      (fetch_beam),
    .fetch_index     (fetch_index),
    .pair_valid      (pair_valid),
    .pair_sof        (pair_sof),
    .pair_beam       (pair_beam),
    .pair_index      (pair_index),
    .pair_p          (pair_p),
    .pair_q          (pair_q),
    .read_enable     (history_read_enable),
    .read_address    (history_read_address),
    .read_data_low   (history_read_low),
    .read_data_high  (history_read_high),
    .write_enable    (history_write_enable),
    .write_address   (history_write_address),
    .write_data_low  (history_write_low),
    .write_data_high (history_write_high),
    .beam_data       (beam_data),
    .beam_valid      (beam_valid),
    .beam_id         (beam_id),
    .beam_sof        (beam_sof)
  );

  dbf_synth_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable     (history_read_enable),
    .read_address    (history_read_address),
    .read_data_low   (history_read_low),
    .read_data_high  (history_read_high),
    .write_enable    (history_write_enable),
    .write_address   (history_write_address),
    .write_data_low  (history_write_low),
    .write_data_high (history_write_high),
    .bist_en         (bist_en),
    .bist_start      (bist_start),
    .bist_sel        (bist_sel),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
