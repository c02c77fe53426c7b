// Synthesis polyphase filter, shared by both beams.
// Each IFFT output v of branch j meets its line's TAPS-1 older samples, which are read
// from the history three cycles ahead of the multiply while v waits in a short delay.
// The TAPS products with h[16*t + j] are summed in two levels, shifted by 14 and
// saturated, and the line is written back shifted by one sample with v in front.
module dbf_synth_filter
  import dbf_pkg::TAPS;
(
  input  logic               clk,
  input  logic               clear_n,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_beam,
  input  logic [3:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               read_enable,
  output logic [4:0]         read_line,
  input  logic [63:0]        read_data_i,
  input  logic [63:0]        read_data_q,
  output logic               write_enable,
  output logic [4:0]         write_line,
  output logic [63:0]        write_data_i,
  output logic [63:0]        write_data_q,
  output logic               out_valid,
  output logic               out_sof,
  output logic [4:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int GROUPS = (TAPS + 1) / 2;

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // History read for the incoming sample
  assign read_enable = in_valid;
  assign read_line = {in_beam, bitrev4(in_slot)};

  // Sample delay to meet the history read data. Only beam 0's block start is kept, as
  // the frame start.
  logic               stage_valid [1:3];
  logic               stage_sof [1:3];
  logic [4:0]         stage_index [1:3];
  logic signed [15:0] stage_re [1:3];
  logic signed [15:0] stage_im [1:3];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_sof[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      stage_sof[1] <= in_sof && !in_beam;
      for (int s = 2; s <= 3; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_sof[s] <= stage_sof[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[1] <= {in_beam, in_slot};
    stage_re[1] <= in_re;
    stage_im[1] <= in_im;
    for (int s = 2; s <= 3; s++) begin
      stage_index[s] <= stage_index[s-1];
      stage_re[s] <= stage_re[s-1];
      stage_im[s] <= stage_im[s-1];
    end
  end

  // Coefficients of the branch
  logic [3:0]         coeff_branch;
  logic signed [15:0] coeff [TAPS];

  assign coeff_branch = bitrev4(stage_index[2][3:0]);

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coeff[t] <= dbf_coeff_pkg::proto_coeff(TAPS, 16 * t + int'(coeff_branch));
    end
  end

  // Line write-back
  assign write_enable = stage_valid[3];
  assign write_line = {stage_index[3][4], bitrev4(stage_index[3][3:0])};
  assign write_data_i = 64'({read_data_i[16*(TAPS-2)-1:0], stage_re[3]});
  assign write_data_q = 64'({read_data_q[16*(TAPS-2)-1:0], stage_im[3]});

  // Products
  logic signed [15:0] tap_re [TAPS];
  logic signed [15:0] tap_im [TAPS];
  logic signed [31:0] product_re [TAPS];
  logic signed [31:0] product_im [TAPS];
  logic               product_valid;
  logic               product_sof;
  logic [4:0]         product_index;

  assign tap_re[0] = stage_re[3];
  assign tap_im[0] = stage_im[3];

  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    assign tap_re[t] = read_data_i[16*(t-1) +: 16];
    assign tap_im[t] = read_data_q[16*(t-1) +: 16];
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product_re[t] <= tap_re[t] * coeff[t];
      product_im[t] <= tap_im[t] * coeff[t];
    end
  end

  // First sum level, products in pairs
  logic signed [32:0] group_re [GROUPS];
  logic signed [32:0] group_im [GROUPS];
  logic               group_valid;
  logic               group_sof;
  logic [4:0]         group_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (2 * g + 1 < TAPS) begin : g_pair
      always_ff @(posedge clk) begin
        group_re[g] <= 33'(product_re[2*g]) + 33'(product_re[2*g+1]);
        group_im[g] <= 33'(product_im[2*g]) + 33'(product_im[2*g+1]);
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        group_re[g] <= 33'(product_re[2*g]);
        group_im[g] <= 33'(product_im[2*g]);
      end
    end
  end

  // Second sum level and sat16(acc >>> 14)
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;
  logic signed [20:0] scaled_re;
  logic signed [20:0] scaled_im;

  always_comb begin
    acc_re = '0;
    acc_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      acc_re = acc_re + 35'(group_re[g]);
      acc_im = acc_im + 35'(group_im[g]);
    end
  end

  assign scaled_re = acc_re[34:14];
  assign scaled_im = acc_im[34:14];

  always_ff @(posedge clk) begin
    out_re <= saturate(scaled_re);
    out_im <= saturate(scaled_im);
    out_index <= group_index;
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Control along the arithmetic
  always_ff @(posedge clk) begin
    product_index <= stage_index[3];
    group_index <= product_index;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      product_valid <= 1'b0;
      product_sof <= 1'b0;
      group_valid <= 1'b0;
      group_sof <= 1'b0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      product_valid <= stage_valid[3];
      product_sof <= stage_sof[3];
      group_valid <= product_valid;
      group_sof <= product_sof;
      out_valid <= group_valid;
      out_sof <= group_sof;
    end
  end

endmodule
