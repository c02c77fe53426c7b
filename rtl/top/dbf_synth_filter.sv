// Synthesis filter in transposed form, shared by both beams and by the I and Q parts.
// Each pair of IFFT values is separated into the window A and window B values, I part in
// one cycle and Q part in the next. Every (beam, time index, part) keeps TAPS partial sums
// of 25 bits in a 128-bit record across the two history macros: the A and B products of
// the new values are added to them, the oldest sum leaves as the output sample, and the
// record is written back one frame older.
module dbf_synth_filter #(
  parameter int TAPS = dbf_pkg::TAPS
) (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               scan_en,
  input  logic               fetch_valid,
  input  logic               fetch_beam,
  input  logic [3:0]         fetch_index,
  input  logic               pair_valid,
  input  logic               pair_sof,
  input  logic               pair_beam,
  input  logic [3:0]         pair_index,
  input  logic [31:0]        pair_p,
  input  logic [31:0]        pair_q,
  output logic               read_enable,
  output logic [5:0]         read_address,
  input  logic [63:0]        read_data_low,
  input  logic [63:0]        read_data_high,
  output logic               write_enable,
  output logic [5:0]         write_address,
  output logic [63:0]        write_data_low,
  output logic [63:0]        write_data_high,
  output logic [31:0]        beam_data,
  output logic               beam_valid,
  output logic               beam_id,
  output logic               beam_sof
);

  // Record fetch: I part with the pair read, Q part one cycle later. The address is
  // {beam, time index, part}.
  assign read_enable = fetch_valid || pair_valid;
  assign read_address = fetch_valid ? {fetch_beam, fetch_index, 1'b0} : {pair_beam, pair_index, 1'b1};

  // Separation, I part then Q part of the pair
  logic               pair_part;
  logic signed [15:0] p_part;
  logic signed [15:0] q_part;
  logic signed [16:0] pair_sum;
  logic signed [16:0] pair_difference;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      pair_part <= 1'b0;
    end else begin
      pair_part <= pair_valid;
    end
  end

  assign p_part = pair_part ? pair_p[31:16] : pair_p[15:0];
  assign q_part = pair_part ? pair_q[31:16] : pair_q[15:0];
  assign pair_sum = 17'(p_part) + 17'(q_part) + 17'sd1;
  assign pair_difference = 17'(p_part) - 17'(q_part) + 17'sd1;

  // Operand registers: A = (p.I + q.I + 1) >>> 1 and B = (p.I - q.I + 1) >>> 1 for the
  // I part, A = (p.Q - q.Q + 1) >>> 1 and B = (p.Q + q.Q + 1) >>> 1 for the Q part
  logic               operand_valid;
  logic               operand_part;
  logic               operand_sof;
  logic               operand_beam;
  logic [3:0]         operand_index;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= pair_part ? pair_difference[16:1] : pair_sum[16:1];
    operand_b <= pair_part ? pair_sum[16:1] : pair_difference[16:1];
    operand_part <= pair_part;
    operand_sof <= pair_sof;
    operand_beam <= pair_beam;
    operand_index <= pair_index;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pair_valid || pair_part;
    end
  end

  // Coefficients of the time index, held for both parts. Multiplier t takes h[16*t + j]
  // for window A and h[16*t + (j ^ 8)] for window B, which is j + 8 for j < 8 and j - 8
  // above.
  logic               coeff_clk;
  logic signed [15:0] coeff_a [TAPS];
  logic signed [15:0] coeff_b [TAPS];

  dbf_clock_gate u_coeff_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coeff_a[t] <= dbf_coeff_pkg::proto_coeff(TAPS, 16 * t + int'(pair_index));
      coeff_b[t] <= dbf_coeff_pkg::proto_coeff(TAPS, 16 * t + int'({~pair_index[3], pair_index[2:0]}));
    end
  end

  // First product stage, each coefficient byte apart. Only (product >>> 5) is used, and
  // the low byte's product adds no carry into it beyond its own (low >>> 5), so that is
  // all we keep of it.
  logic               slice_valid;
  logic               slice_part;
  logic               slice_sof;
  logic               slice_beam;
  logic [3:0]         slice_index;
  logic signed [19:0] a_low [TAPS];
  logic signed [23:0] a_high [TAPS];
  logic signed [19:0] b_low [TAPS];
  logic signed [23:0] b_high [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_slice
    logic signed [24:0] a_low_product;
    logic signed [24:0] b_low_product;

    assign a_low_product = operand_a * $signed({1'b0, coeff_a[t][7:0]});
    assign b_low_product = operand_b * $signed({1'b0, coeff_b[t][7:0]});

    always_ff @(posedge clk) begin
      a_low[t] <= a_low_product[24:5];
      a_high[t] <= operand_a * $signed(coeff_a[t][15:8]);
      b_low[t] <= b_low_product[24:5];
      b_high[t] <= operand_b * $signed(coeff_b[t][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    slice_part <= operand_part;
    slice_sof <= operand_sof;
    slice_beam <= operand_beam;
    slice_index <= operand_index;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= operand_valid;
    end
  end

  // Second product stage with the record. Lane i takes (h * A) >>> 5 of multiplier i-1,
  // and lane 0 the rounding constant of the output. The B products go to lane t+1 in the
  // first half of the block and to lane t in the second, and are added in the next stage.
  logic [127:0]       record;
  logic signed [24:0] partial [TAPS];
  logic signed [26:0] a_term [TAPS];
  logic signed [25:0] b_term [TAPS];
  logic signed [25:0] b_routed [TAPS+1];

  assign record = {read_data_high, read_data_low};

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      partial[t] = record[25*t +: 25];
      a_term[t] = (27'(a_high[t]) <<< 3) + 27'(a_low[t]);
      b_term[t] = (26'(b_high[t]) <<< 3) + 26'(b_low[t]);
    end
    for (int i = 0; i <= TAPS; i++) begin
      b_routed[i] = '0;
      if (slice_index[3] && i < TAPS) begin
        b_routed[i] = b_term[i];
      end else if (!slice_index[3] && i > 0) begin
        b_routed[i] = b_term[i-1];
      end
    end
  end

  logic               sum_valid;
  logic               sum_part;
  logic               sum_sof;
  logic               sum_beam;
  logic [3:0]         sum_index;
  logic signed [26:0] lane_sum [TAPS+1];
  logic signed [25:0] lane_b [TAPS+1];

  always_ff @(posedge clk) begin
    lane_sum[0] <= 27'(partial[0]) + 27'sd128;
    for (int i = 1; i < TAPS; i++) begin
      lane_sum[i] <= 27'(partial[i]) + a_term[i-1];
    end
    lane_sum[TAPS] <= a_term[TAPS-1];
    for (int i = 0; i <= TAPS; i++) begin
      lane_b[i] <= b_routed[i];
    end
  end

  always_ff @(posedge clk) begin
    sum_part <= slice_part;
    sum_sof <= slice_sof;
    sum_beam <= slice_beam;
    sum_index <= slice_index;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slice_valid;
    end
  end

  // Lane totals. Lane 0 leaves as sat16(T[0] >>> 8), lanes 1 to TAPS are kept as sat25.
  logic signed [27:0] total [TAPS+1];
  logic [25*TAPS-1:0] record_next;

  always_comb begin
    for (int i = 0; i <= TAPS; i++) begin
      total[i] = 28'(lane_sum[i]) + 28'(lane_b[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      if (total[i+1] > 28'sd16777215) begin
        record_next[25*i +: 25] = 25'h0ffffff;
      end else if (total[i+1] < -28'sd16777216) begin
        record_next[25*i +: 25] = 25'h1000000;
      end else begin
        record_next[25*i +: 25] = total[i+1][24:0];
      end
    end
  end

  // Record write-back. The register keeps the adders and saturation off the path to the
  // history macros' input registers, which stand at the macros.
  logic [25*TAPS-1:0] write_record;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {sum_beam, sum_index, sum_part};
    write_record <= record_next;
  end

  assign write_data_low = 64'(write_record);
  assign write_data_high = 64'(128'(write_record) >> 64);

  // Output sample
  logic signed [19:0] scaled;
  logic signed [15:0] limited;

  assign scaled = total[0][27:8];

  always_comb begin
    if (scaled > 20'sd32767) begin
      limited = 16'sh7fff;
    end else if (scaled < -20'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = scaled[15:0];
    end
  end

  // Output registers, the I part held one cycle for its Q part
  logic               result_i_clk;
  logic               result_clk;
  logic signed [15:0] result_i;

  dbf_clock_gate u_result_i_gate (
    .clk         (clk),
    .enable      (sum_valid && !sum_part),
    .test_enable (scan_en),
    .gated_clk   (result_i_clk)
  );

  always_ff @(posedge result_i_clk) begin
    result_i <= limited;
  end

  dbf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_part && clear_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    beam_data <= {limited, result_i};
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      beam_valid <= 1'b0;
      beam_id <= 1'b0;
      beam_sof <= 1'b0;
    end else begin
      beam_valid <= sum_valid && sum_part;
      beam_id <= sum_valid && sum_part && sum_beam;
      beam_sof <= sum_valid && sum_part && sum_sof;
    end
  end

endmodule
