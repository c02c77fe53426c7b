// Synthesis polyphase filter, shared by both beams and by the I and Q parts.
// Samples arrive in output order every other cycle, and their history lines are fetched
// two cycles ahead, so one set of TAPS multipliers takes the I part in one cycle and the
// Q part in the next. The products with h[16*t + j] are summed in two levels, shifted by
// 14 and saturated, and each line is written back shifted by one sample with v in front.
module dbf_synth_filter
  import dbf_pkg::TAPS;
(
  input  logic               clk,
  input  logic               clear_n,
  input  logic               scan_en,
  input  logic               fetch_valid,
  input  logic [4:0]         fetch_line,
  input  logic               sample_valid,
  input  logic               sample_sof,
  input  logic [4:0]         sample_line,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  output logic               read_enable,
  output logic [4:0]         read_line,
  input  logic [63:0]        read_data_i,
  input  logic [63:0]        read_data_q,
  output logic               write_enable,
  output logic [4:0]         write_line,
  output logic [63:0]        write_data_i,
  output logic [63:0]        write_data_q,
  output logic [31:0]        beam_data,
  output logic               beam_valid,
  output logic               beam_id,
  output logic               beam_sof
);

  localparam int GROUPS = (TAPS + 1) / 2;

  // History fetch and write-back
  assign read_enable = fetch_valid;
  assign read_line = fetch_line;

  assign write_enable = sample_valid;
  assign write_line = sample_line;
  assign write_data_i = 64'({read_data_i[16*(TAPS-2)-1:0], sample_re});
  assign write_data_q = 64'({read_data_q[16*(TAPS-2)-1:0], sample_im});

  // Multiplier operands. The Q part is taken one cycle after the I part from the same
  // sample and history registers, which hold until the next slot two cycles later.
  logic signed [15:0] operand [TAPS];

  always_ff @(posedge clk) begin
    operand[0] <= sample_valid ? sample_re : sample_im;
    for (int t = 1; t < TAPS; t++) begin
      operand[t] <= sample_valid ? read_data_i[16*(t-1) +: 16] : read_data_q[16*(t-1) +: 16];
    end
  end

  // Coefficients of the branch, held for both parts
  logic               coeff_clk;
  logic signed [15:0] coeff [TAPS];

  dbf_clock_gate u_coeff_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (coeff_clk)
  );

  always_ff @(posedge coeff_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coeff[t] <= dbf_coeff_pkg::proto_coeff(TAPS, 16 * t + int'(sample_line[3:0]));
    end
  end

  // Products in two stages, first with each byte of the coefficient
  logic signed [24:0] product_low [TAPS];
  logic signed [23:0] product_high [TAPS];
  logic signed [31:0] product [TAPS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product_low[t] <= operand[t] * $signed({1'b0, coeff[t][7:0]});
      product_high[t] <= operand[t] * $signed(coeff[t][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product[t] <= (32'(product_high[t]) <<< 8) + 32'(product_low[t]);
    end
  end

  // First sum level, products in pairs
  logic signed [32:0] group [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (2 * g + 1 < TAPS) begin : g_pair
      always_ff @(posedge clk) begin
        group[g] <= 33'(product[2*g]) + 33'(product[2*g+1]);
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        group[g] <= 33'(product[2*g]);
      end
    end
  end

  // Second sum level and sat16(acc >>> 14)
  logic signed [34:0] acc;
  logic signed [20:0] scaled;
  logic signed [15:0] limited;

  always_comb begin
    acc = '0;
    for (int g = 0; g < GROUPS; g++) begin
      acc = acc + 35'(group[g]);
    end
  end

  assign scaled = acc[34:14];

  always_comb begin
    if (scaled > 21'sd32767) begin
      limited = 16'sh7fff;
    end else if (scaled < -21'sd32768) begin
      limited = 16'sh8000;
    end else begin
      limited = scaled[15:0];
    end
  end

  // Control beside the arithmetic: the I part reaches the limiter 4 cycles after the
  // sample, and the Q part one cycle later
  logic [5:1] part_valid;
  logic [5:1] part_sof;
  logic [5:1] part_beam;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      part_valid <= '0;
      part_sof <= '0;
    end else begin
      part_valid <= {part_valid[4:1], sample_valid};
      part_sof <= {part_sof[4:1], sample_valid && sample_sof};
    end
  end

  always_ff @(posedge clk) begin
    part_beam <= {part_beam[4:1], sample_line[4]};
  end

  // Output registers, the I part held one cycle for its Q part
  logic               result_i_clk;
  logic               result_clk;
  logic signed [15:0] result_i;

  dbf_clock_gate u_result_i_gate (
    .clk         (clk),
    .enable      (part_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (result_i_clk)
  );

  always_ff @(posedge result_i_clk) begin
    result_i <= limited;
  end

  dbf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (part_valid[5] && clear_n),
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
      beam_valid <= part_valid[5];
      beam_id <= part_valid[5] && part_beam[5];
      beam_sof <= part_sof[5];
    end
  end

endmodule
