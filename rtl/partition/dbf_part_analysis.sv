// Analysis polyphase filter, two staggered windows
// Sample j of an element block meets the TAPS older samples of line {element, j}, read
// from the history macros (I in one, Q in the other). Window A sums the new sample and
// the TAPS-1 samples before it against the prototype. Window B ends half a block
// earlier, so it takes the coefficients half a block on and, from j = 8, the samples one
// frame older. The TAPS newest samples are written back at once and read again only by
// the next frame. BIST and the sweep after reset share the macro input registers with
// the filter.
module dbf_part_analysis
  import dbf_pkg::TAPS;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_valid,
  input  logic [5:0]         slot_position,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  input  logic               clear_active,
  input  logic [5:0]         clear_address,
  input  logic               bist_en,
  input  logic               bist_start,
  input  logic [1:0]         bist_select,
  output logic [1:0]         bist_done,
  output logic [1:0]         bist_fail,
  output logic               u_valid,
  output logic               u_block_start,
  output logic signed [15:0] window_a_re,
  output logic signed [15:0] window_a_im,
  output logic signed [15:0] window_b_re,
  output logic signed [15:0] window_b_im
);

  localparam int HISTORY = 12 * TAPS;

  // Prototype table, h[i] in bits 16*i+15:16*i
  localparam int TABLE_BITS = 16 * 16 * TAPS;

  function automatic logic [TABLE_BITS-1:0] coeff_table();
    for (int i = 0; i < 16 * TAPS; i++) begin
      coeff_table[16*i +: 16] = dbf_coeff_pkg::proto_coeff(TAPS, i);
    end
  endfunction

  localparam logic [TABLE_BITS-1:0] COEFF = coeff_table();

  // Sample pipeline
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic [3:0]         valid_late;
  logic [3:0]         block_start_late;
  logic [5:0]         position_1;
  logic [5:0]         position_2;
  logic [5:0]         position_3;
  logic signed [11:0] x_re_1;
  logic signed [11:0] x_im_1;
  logic signed [11:0] x_re_2;
  logic signed [11:0] x_im_2;
  logic signed [11:0] x_re_3;
  logic signed [11:0] x_im_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_late <= 4'd0;
      block_start_late <= 4'd0;
    end else begin
      valid_1 <= slot_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_late <= {valid_late[2:0], valid_3};
      block_start_late <= {block_start_late[2:0], valid_3 && position_3[3:0] == 4'd0};
    end
  end

  assign u_valid = valid_late[3];
  assign u_block_start = block_start_late[3];

  always_ff @(posedge clk) begin
    position_1 <= slot_position;
    position_2 <= position_1;
    position_3 <= position_2;
    x_re_1 <= sample_re;
    x_im_1 <= sample_im;
    x_re_2 <= x_re_1;
    x_im_2 <= x_im_1;
    x_re_3 <= x_re_2;
    x_im_3 <= x_im_2;
  end

  // BIST engines, history I then Q
  logic        bist_read_en [2];
  logic [5:0]  bist_read_addr [2];
  logic        bist_write_en [2];
  logic [5:0]  bist_write_addr [2];
  logic [63:0] bist_write_data [2];
  logic [63:0] history_q [2];

  for (genvar m = 0; m < 2; m++) begin : g_bist
    dbf_bist_march #(
      .ADDR_BITS    (6),
      .DATA_BITS    (64),
      .TWO_PORT     (1'b1),
      .READ_LATENCY (3)
    ) u_bist (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (bist_en),
      .start      (bist_start),
      .select     (bist_select[m]),
      .busy       (),
      .done       (bist_done[m]),
      .fail       (bist_fail[m]),
      .read_en    (bist_read_en[m]),
      .read_addr  (bist_read_addr[m]),
      .write_en   (bist_write_en[m]),
      .write_addr (bist_write_addr[m]),
      .write_data (bist_write_data[m]),
      .read_data  (history_q[m])
    );
  end

  // New line: the sample enters at the bottom and the oldest one leaves
  logic [63:0] line_next [2];

  assign line_next[0] = 64'({history_q[0][HISTORY-13:0], x_re_3});
  assign line_next[1] = 64'({history_q[1][HISTORY-13:0], x_im_3});

  // History macros with their port registers
  for (genvar m = 0; m < 2; m++) begin : g_history
    logic        read_en_q;
    logic [5:0]  read_addr_q;
    logic        read_done;
    logic        write_en_q;
    logic [5:0]  write_addr_q;
    logic [63:0] write_data_q;
    logic [63:0] read_data;
    logic [63:0] read_q;
    logic        gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_en_q <= 1'b0;
        write_en_q <= 1'b0;
        read_done <= 1'b0;
      end else begin
        read_en_q <= bist_en ? bist_read_en[m] : slot_valid;
        write_en_q <= bist_en ? bist_write_en[m] : clear_active || valid_3;
        read_done <= read_en_q;
      end
    end

    always_ff @(posedge clk) begin
      read_addr_q <= bist_en ? bist_read_addr[m] : slot_position;
    end

    always_ff @(posedge clk) begin
      if (bist_en) begin
        write_addr_q <= bist_write_addr[m];
        write_data_q <= bist_write_data[m];
      end else if (clear_active) begin
        write_addr_q <= clear_address;
        write_data_q <= 64'd0;
      end else begin
        write_addr_q <= position_3;
        write_data_q <= line_next[m];
      end
    end

    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .wen_in    (write_en_q),
      .waddr_in  (write_addr_q),
      .wdata_in  (write_data_q),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read_en_q),
      .raddr_in  (read_addr_q),
      .rdata_out (read_data)
    );

    // Output register, clocked only after a read
    dbf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      read_q <= read_data;
    end

    assign history_q[m] = read_q;
  end

  // Line taps: 0 is the new sample, t the sample of t frames before
  logic signed [11:0] line_re [TAPS+1];
  logic signed [11:0] line_im [TAPS+1];

  always_comb begin
    line_re[0] = x_re_3;
    line_im[0] = x_im_3;
    for (int t = 1; t <= TAPS; t++) begin
      line_re[t] = history_q[0][12*(t-1) +: 12];
      line_im[t] = history_q[1][12*(t-1) +: 12];
    end
  end

  // Windows A and B from the same read
  localparam int PAIRS = (TAPS + 1) / 2;

  logic signed [15:0] result_re [2];
  logic signed [15:0] result_im [2];

  for (genvar w = 0; w < 2; w++) begin : g_window
    // Window B is window A moved on by half a block. Its coefficient column is therefore
    // j xor 8, and from j = 8 on its taps are one frame older.
    logic [3:0]         column;
    logic               older;
    logic signed [15:0] coeff [TAPS];
    logic signed [11:0] tap_re [TAPS];
    logic signed [11:0] tap_im [TAPS];
    logic signed [27:0] product_re [TAPS];
    logic signed [27:0] product_im [TAPS];

    assign column = w == 0 ? position_2[3:0] : position_2[3:0] ^ 4'd8;
    assign older = w == 1 && position_3[3];

    // Coefficients for the sample now at stage 2, ready beside it at stage 3. Tap t
    // takes h[16*(TAPS-1-t) + column], so the oldest tap takes the first block.
    always_ff @(posedge clk) begin
      for (int t = 0; t < TAPS; t++) begin
        coeff[t] <= COEFF[16 * (16*(TAPS-1-t) + int'(column)) +: 16];
      end
    end

    always_comb begin
      for (int t = 0; t < TAPS; t++) begin
        tap_re[t] = older ? line_re[t+1] : line_re[t];
        tap_im[t] = older ? line_im[t+1] : line_im[t];
      end
    end

    // Products
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      dbf_multiplier #(
        .A_BITS (12),
        .B_BITS (16)
      ) u_multiply_re (
        .clk     (clk),
        .a       (tap_re[t]),
        .b       (coeff[t]),
        .product (product_re[t])
      );

      dbf_multiplier #(
        .A_BITS (12),
        .B_BITS (16)
      ) u_multiply_im (
        .clk     (clk),
        .a       (tap_im[t]),
        .b       (coeff[t]),
        .product (product_im[t])
      );
    end

    // Sums of tap pairs, then the total. Modulo 2**28 is enough for wrap16(acc >>> 12).
    logic signed [27:0] pair_re [PAIRS];
    logic signed [27:0] pair_im [PAIRS];

    for (genvar i = 0; i < PAIRS; i++) begin : g_pair
      logic signed [27:0] sum_re;
      logic signed [27:0] sum_im;

      if (2*i + 1 < TAPS) begin : g_two
        assign sum_re = product_re[2*i] + product_re[2*i + 1];
        assign sum_im = product_im[2*i] + product_im[2*i + 1];
      end else begin : g_one
        assign sum_re = product_re[2*i];
        assign sum_im = product_im[2*i];
      end

      always_ff @(posedge clk) begin
        pair_re[i] <= sum_re;
        pair_im[i] <= sum_im;
      end
    end

    logic signed [27:0] acc_re;
    logic signed [27:0] acc_im;

    always_comb begin
      acc_re = '0;
      acc_im = '0;
      for (int i = 0; i < PAIRS; i++) begin
        acc_re = acc_re + pair_re[i];
        acc_im = acc_im + pair_im[i];
      end
    end

    logic signed [15:0] out_re;
    logic signed [15:0] out_im;

    always_ff @(posedge clk) begin
      out_re <= acc_re[27:12];
      out_im <= acc_im[27:12];
    end

    assign result_re[w] = out_re;
    assign result_im[w] = out_im;
  end

  assign window_a_re = result_re[0];
  assign window_a_im = result_im[0];
  assign window_b_re = result_re[1];
  assign window_b_im = result_im[1];

endmodule
