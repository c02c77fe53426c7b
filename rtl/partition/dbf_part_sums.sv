// Element sums and read-out
// Sum macro b holds beam b's 23-bit I and Q at {half, subband}, frames alternating
// halves. Element 0 writes its products, elements 1 to 3 read, add and write back, and
// the next element reads a word 16 cycles after the last one did, long after that write
// has landed. Once element 3's last read
// has been issued, the read-out takes the read port for 16 cycles, while the next frame's
// element 0 only writes, and sends the half in natural subband order. Its own count
// starts it, so a frame is sent without waiting for the next one.
module dbf_part_sums (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               weight_start,
  input  logic               frame_known,
  input  logic               frame_good,
  input  logic signed [20:0] beam0_i,
  input  logic signed [20:0] beam0_q,
  input  logic signed [20:0] beam1_i,
  input  logic signed [20:0] beam1_q,
  output logic [91:0]        sum_data,
  output logic               sum_valid,
  output logic               sum_sof,
  input  logic               bist_en,
  input  logic               bist_start,
  input  logic [1:0]         bist_select,
  output logic [1:0]         bist_done,
  output logic [1:0]         bist_fail
);

  // Stage starts: reads 4 cycles after the weight read, writes 3 cycles after the reads
  logic [3:0] read_delay;
  logic [2:0] write_delay;
  logic       read_start;
  logic       write_start;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      read_delay <= 4'd0;
      write_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[2:0], weight_start};
      write_delay <= {write_delay[1:0], read_start};
    end
  end

  assign read_start = read_delay[3];
  assign write_start = write_delay[2];

  // Read stage
  logic       read_active;
  logic [5:0] read_count;
  logic [5:0] read_position;
  logic       read_half;
  logic       read_known;
  logic       element_read;
  logic [4:0] element_address;

  assign read_position = read_start ? 6'd0 : read_count;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      read_active <= 1'b0;
      read_count <= 6'd0;
      read_half <= 1'b0;
      read_known <= 1'b0;
    end else begin
      if (read_start || read_active) begin
        read_active <= read_position != 6'd63;
        read_count <= read_position + 6'd1;
      end
      if (read_start) begin
        read_half <= !read_half;
        read_known <= frame_known;
      end
    end
  end

  assign element_read = (read_start || read_active) && read_position[5:4] != 2'd0;
  assign element_address = {read_half, read_position[0], read_position[1], read_position[2], read_position[3]};

  // Write stage
  logic       write_active;
  logic [5:0] write_count;
  logic [5:0] write_position;
  logic       write_half;
  logic       write_en;
  logic [4:0] write_address;

  assign write_position = write_start ? 6'd0 : write_count;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      write_active <= 1'b0;
      write_count <= 6'd0;
      write_half <= 1'b0;
    end else begin
      if (write_start || write_active) begin
        write_active <= write_position != 6'd63;
        write_count <= write_position + 6'd1;
      end
      if (write_start) begin
        write_half <= read_half;
      end
    end
  end

  assign write_en = write_start || write_active;
  assign write_address = {write_start ? read_half : write_half, write_position[0], write_position[1], write_position[2], write_position[3]};

  // Read-out of a frame that was neither dropped nor weighted from an unknown bank
  logic       readout_active;
  logic [3:0] readout_count;
  logic       readout_half;
  logic [2:0] out_valid;
  logic [2:0] out_sof;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      readout_active <= 1'b0;
      readout_count <= 4'd0;
      readout_half <= 1'b0;
      out_valid <= 3'd0;
      out_sof <= 3'd0;
    end else begin
      if (read_active && read_position == 6'd63) begin
        readout_active <= read_known && frame_good;
        readout_count <= 4'd0;
        readout_half <= read_half;
      end else if (readout_active) begin
        readout_active <= readout_count != 4'd15;
        readout_count <= readout_count + 4'd1;
      end
      out_valid <= {out_valid[1:0], readout_active};
      out_sof <= {out_sof[1:0], readout_active && readout_count == 4'd0};
    end
  end

  // BIST engines, beam 0 then beam 1
  logic        bist_read_en [2];
  logic [4:0]  bist_read_addr [2];
  logic        bist_write_en [2];
  logic [4:0]  bist_write_addr [2];
  logic [45:0] bist_write_data [2];
  logic [45:0] sum_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_bist
    dbf_bist_march #(
      .ADDR_BITS    (5),
      .DATA_BITS    (46),
      .TWO_PORT     (1'b1),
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
      .write_addr (bist_write_addr[b]),
      .write_data (bist_write_data[b]),
      .read_data  (sum_q[b])
    );
  end

  // New words: element 0 starts the sum, the others add to it
  logic signed [20:0] value_i [2];
  logic signed [20:0] value_q [2];
  logic [45:0]        word_next [2];

  assign value_i[0] = beam0_i;
  assign value_q[0] = beam0_q;
  assign value_i[1] = beam1_i;
  assign value_q[1] = beam1_q;

  for (genvar b = 0; b < 2; b++) begin : g_add
    logic signed [22:0] base_i;
    logic signed [22:0] base_q;
    logic signed [22:0] total_i;
    logic signed [22:0] total_q;

    assign base_i = write_position[5:4] == 2'd0 ? 23'sd0 : sum_q[b][45:23];
    assign base_q = write_position[5:4] == 2'd0 ? 23'sd0 : sum_q[b][22:0];
    assign total_i = base_i + 23'(value_i[b]);
    assign total_q = base_q + 23'(value_q[b]);
    assign word_next[b] = {total_i, total_q};
  end

  // New words are registered before the write port registers
  logic        total_valid;
  logic [4:0]  total_address;
  logic [45:0] total [2];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    total_address <= write_address;
    total[0] <= word_next[0];
    total[1] <= word_next[1];
  end

  // Sum macros with their port registers
  for (genvar b = 0; b < 2; b++) begin : g_sum
    logic        read_en_q;
    logic [4:0]  read_addr_q;
    logic        read_done;
    logic        write_en_q;
    logic [4:0]  write_addr_q;
    logic [45:0] write_data_q;
    logic [45:0] read_data;
    logic [45:0] read_q;
    logic        read_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_en_q <= 1'b0;
        write_en_q <= 1'b0;
        read_done <= 1'b0;
      end else begin
        if (bist_en) begin
          read_en_q <= bist_read_en[b];
          write_en_q <= bist_write_en[b];
        end else begin
          read_en_q <= readout_active || element_read;
          write_en_q <= total_valid;
        end
        read_done <= read_en_q;
      end
    end

    always_ff @(posedge clk) begin
      if (bist_en) begin
        read_addr_q <= bist_read_addr[b];
        write_addr_q <= bist_write_addr[b];
        write_data_q <= bist_write_data[b];
      end else begin
        read_addr_q <= readout_active ? {readout_half, readout_count} : element_address;
        write_addr_q <= total_address;
        write_data_q <= total[b];
      end
    end

    fakeregfile_32x46 u_macro (
      .wclk      (clk),
      .wen_in    (write_en_q),
      .waddr_in  (write_addr_q),
      .wdata_in  (write_data_q),
      .wmask_in  ({46{1'b1}}),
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
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= read_data;
    end

    assign sum_q[b] = read_q;
  end

  // Partition output register
  logic out_clk;

  dbf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sum_data <= {sum_q[1], sum_q[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      sum_valid <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      sum_valid <= out_valid[2];
      sum_sof <= out_sof[2];
    end
  end

endmodule
