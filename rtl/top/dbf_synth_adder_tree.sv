// Sum of the four partitions' element sums, scaled to the synthesis bank's 16 bits.
// The sum buses are registered first with no logic ahead, then added in two levels.
// A subband counts as received only when all four partitions send it.
module dbf_synth_adder_tree (
  input  logic                clk,
  input  logic                clear_n,
  input  logic [367:0]        sum_data,
  input  logic [3:0]          sum_valid,
  input  logic [3:0]          sum_sof,
  output logic                beam_valid,
  output logic                beam_sof,
  output logic signed [15:0]  beam0_re,
  output logic signed [15:0]  beam0_im,
  output logic signed [15:0]  beam1_re,
  output logic signed [15:0]  beam1_im
);

  // Input registers
  logic [367:0] data_q;
  logic [3:0]   valid_q;
  logic [3:0]   sof_q;

  always_ff @(posedge clk) begin
    data_q <= sum_data;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      valid_q <= '0;
      sof_q <= '0;
    end else begin
      valid_q <= sum_valid;
      sof_q <= sum_sof;
    end
  end

  // Field c of partition p: 0 beam 0 Q, 1 beam 0 I, 2 beam 1 Q, 3 beam 1 I
  logic signed [22:0] field [4][4];

  for (genvar p = 0; p < 4; p++) begin : g_part
    for (genvar c = 0; c < 4; c++) begin : g_field
      assign field[p][c] = data_q[92*p+23*c +: 23];
    end
  end

  // First adder level, with the rounding constant of the scaling in the low pair
  logic signed [24:0] pair_low [4];
  logic signed [23:0] pair_high [4];
  logic               level1_valid;
  logic               level1_sof;

  for (genvar c = 0; c < 4; c++) begin : g_level1
    always_ff @(posedge clk) begin
      pair_low[c] <= 25'(field[0][c]) + 25'(field[1][c]) + 25'sd4;
      pair_high[c] <= 24'(field[2][c]) + 24'(field[3][c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      level1_valid <= 1'b0;
      level1_sof <= 1'b0;
    end else begin
      level1_valid <= &valid_q;
      level1_sof <= &(valid_q & sof_q);
    end
  end

  // Second adder level and sat16((Z + 4) >>> 3)
  logic signed [25:0] total [4];
  logic signed [22:0] scaled [4];
  logic signed [15:0] limited [4];

  for (genvar c = 0; c < 4; c++) begin : g_level2
    assign total[c] = 26'(pair_low[c]) + 26'(pair_high[c]);
    assign scaled[c] = total[c][25:3];

    always_comb begin
      if (scaled[c] > 23'sd32767) begin
        limited[c] = 16'sh7fff;
      end else if (scaled[c] < -23'sd32768) begin
        limited[c] = 16'sh8000;
      end else begin
        limited[c] = scaled[c][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    beam0_im <= limited[0];
    beam0_re <= limited[1];
    beam1_im <= limited[2];
    beam1_re <= limited[3];
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      beam_valid <= 1'b0;
      beam_sof <= 1'b0;
    end else begin
      beam_valid <= level1_valid;
      beam_sof <= level1_sof;
    end
  end

endmodule
