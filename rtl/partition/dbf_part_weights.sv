// Weight banks, bank swap and steering state
// The active bank is read at {state, element, subband} one slot per cycle from the cycle
// in which a frame start reaches the weight-read stage, and the shadow bank takes the
// writes from the wt_* port. A swap armed by wt_swap, and a new steering state, are
// taken only at a frame start in this stage or while it holds no frame, so a frame never
// mixes banks or states. Reset and BIST make bank 0 active and mark it unknown until the
// next swap.
module dbf_part_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        weight_start,
  input  logic        wt_valid,
  input  logic [7:0]  wt_addr,
  input  logic [63:0] wt_data,
  input  logic        wt_swap,
  input  logic [1:0]  wt_state,
  output logic        wt_bank,
  output logic        frame_known,
  output logic [63:0] weight,
  input  logic        bist_en,
  input  logic        bist_start,
  input  logic [1:0]  bist_select,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  // Port registers
  logic       swap_q;
  logic [1:0] state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      state_q <= 2'd0;
    end else begin
      swap_q <= wt_swap;
      state_q <= wt_state;
    end
  end

  // Weight-read stage
  logic       read_active;
  logic [5:0] read_count;
  logic [5:0] read_position;
  logic       frame_edge;

  assign read_position = weight_start ? 6'd0 : read_count;
  assign frame_edge = weight_start || !read_active;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      read_active <= 1'b0;
      read_count <= 6'd0;
    end else if (weight_start || read_active) begin
      read_active <= read_position != 6'd63;
      read_count <= read_position + 6'd1;
    end
  end

  // Swap, steering state and known flag
  logic       armed;
  logic       known;
  logic       swap_pending;
  logic       swap_now;
  logic       active_bank;
  logic [1:0] state;
  logic [1:0] state_now;

  assign swap_pending = armed || swap_q;
  assign swap_now = swap_pending && frame_edge;
  assign active_bank = wt_bank ^ swap_now;
  assign state_now = frame_edge ? state_q : state;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      armed <= 1'b0;
    end else begin
      armed <= swap_pending && !frame_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      wt_bank <= 1'b0;
      state <= 2'd0;
    end else begin
      wt_bank <= active_bank;
      state <= state_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      known <= 1'b0;
      frame_known <= 1'b0;
    end else begin
      known <= known || swap_now;
      if (weight_start) begin
        frame_known <= known || swap_now;
      end
    end
  end

  // Read address {state, element, subband}, subbands in the FFT's bit-reversed order
  logic [7:0] read_address;

  assign read_address = {state_now, read_position[5:4], read_position[0], read_position[1], read_position[2], read_position[3]};

  // Bank and subband parity of each read, kept until its data is in the output register
  logic [2:0] read_bank;
  logic [2:0] read_odd;

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], active_bank};
    read_odd <= {read_odd[1:0], read_position[3]};
  end

  // Banks
  logic        bist_read_en [2];
  logic [7:0]  bist_read_addr [2];
  logic        bist_write_en [2];
  logic [63:0] bist_write_data [2];
  logic [63:0] bank_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        is_active;
    logic        write_next;
    logic        chip_en_q;
    logic        write_en_q;
    logic [7:0]  addr_q;
    logic [63:0] write_data_q;
    logic [63:0] read_data;
    logic [63:0] read_q;
    logic        read_done;
    logic        write_clk;
    logic        read_clk;

    dbf_bist_march #(
      .ADDR_BITS    (8),
      .DATA_BITS    (64),
      .TWO_PORT     (1'b0),
      .READ_LATENCY (3)
    ) u_bist (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (bist_en),
      .start      (bist_start),
      .select     (bist_select[b]),
      .busy       (),
      .done       (bist_done[b]),
      .fail       (bist_fail[b]),
      .read_en    (bist_read_en[b]),
      .read_addr  (bist_read_addr[b]),
      .write_en   (bist_write_en[b]),
      .write_addr (),
      .write_data (bist_write_data[b]),
      .read_data  (bank_q[b])
    );

    assign is_active = active_bank == 1'(b);
    assign write_next = bist_en ? bist_write_en[b] : !is_active && wt_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chip_en_q <= 1'b0;
        write_en_q <= 1'b0;
        read_done <= 1'b0;
      end else begin
        if (bist_en) begin
          chip_en_q <= bist_read_en[b];
        end else if (is_active) begin
          chip_en_q <= weight_start || read_active;
        end else begin
          chip_en_q <= wt_valid;
        end
        write_en_q <= write_next;
        read_done <= chip_en_q && !write_en_q;
      end
    end

    always_ff @(posedge clk) begin
      if (bist_en) begin
        addr_q <= bist_read_addr[b];
      end else if (is_active) begin
        addr_q <= read_address;
      end else begin
        addr_q <= wt_addr;
      end
    end

    // Write data register, clocked only for a write
    dbf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data_q <= bist_en ? bist_write_data[b] : wt_data;
    end

    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_en_q),
      .we_in   (write_en_q),
      .addr_in (addr_q),
      .wd_in   (write_data_q),
      .rd_out  (read_data)
    );

    // Output register, clocked only after a read
    dbf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= read_data;
    end

    assign bank_q[b] = read_q;
  end

  // Weight register ahead of the multipliers. For an odd subband each beam's real and
  // imaginary halves are exchanged, which puts the operands in the order that the
  // weight multiply needs, so no select sits in front of its multipliers.
  logic [63:0] word;

  assign word = read_bank[2] ? bank_q[1] : bank_q[0];

  always_ff @(posedge clk) begin
    weight <= read_odd[2] ? {word[47:32], word[63:48], word[15:0], word[31:16]} : word;
  end

endmodule
