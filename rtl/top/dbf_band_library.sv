// Band library: the two 256x256 macros, their shared port registers and the broadcast register
// The band mux sits ahead of the broadcast register, which drives the partitions' wt_*
// ports and also returns words for AHB reads and read-modify-write. The BIST engines of
// both macros run in lock step through the shared port registers. Engine 24 checks its
// reads in the broadcast register and engine 25 in the write-data register, which March
// C- never needs for a write in the cycle that such a read returns.
module dbf_band_library (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         switch_read,
  input  logic         switch_band,
  input  logic [7:0]   switch_address,
  input  logic         access_read,
  input  logic         access_stage,
  input  logic         access_write,
  input  logic         access_band,
  input  logic [7:0]   access_address,
  input  logic [7:0]   access_lane,
  input  logic [31:0]  access_wdata,
  output logic [255:0] word,
  output logic         wt_valid,
  output logic [7:0]   wt_addr,
  output logic         wt_swap,
  input  logic         bist_en,
  input  logic         bist_start,
  input  logic [1:0]   bist_sel,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail
);

  // Port registers
  logic [7:0]   port_address;
  logic         port_enable_0;
  logic         port_enable_1;
  logic         port_write;
  logic [255:0] port_wdata;
  logic         port_switch;
  logic         port_bist;

  // Read pipeline
  logic         read_0;
  logic         read_1;
  logic         read_switch;
  logic         read_bist;
  logic [7:0]   read_address;
  logic [255:0] rd_out_0;
  logic [255:0] rd_out_1;

  // BIST engines
  logic         bist_busy_0;
  logic         bist_read_0;
  logic         bist_write_0;
  logic [7:0]   bist_address_0;
  logic [255:0] bist_data_0;
  logic         bist_read_1;
  logic         bist_write_1;
  logic [7:0]   bist_address_1;
  logic [255:0] bist_data_1;

  dbf_bist_march #(
    .ADDR_BITS    (8),
    .DATA_BITS    (256),
    .TWO_PORT     (1'b0),
    .READ_LATENCY (3)
  ) u_bist_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bist_en),
    .start      (bist_start),
    .select     (bist_sel[0]),
    .busy       (bist_busy_0),
    .done       (bist_done[0]),
    .fail       (bist_fail[0]),
    .read_en    (bist_read_0),
    .read_addr  (bist_address_0),
    .write_en   (bist_write_0),
    .write_addr (),
    .write_data (bist_data_0),
    .read_data  (word)
  );

  dbf_bist_march #(
    .ADDR_BITS    (8),
    .DATA_BITS    (256),
    .TWO_PORT     (1'b0),
    .READ_LATENCY (3)
  ) u_bist_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bist_en),
    .start      (bist_start),
    .select     (bist_sel[1]),
    .busy       (),
    .done       (bist_done[1]),
    .fail       (bist_fail[1]),
    .read_en    (bist_read_1),
    .read_addr  (bist_address_1),
    .write_en   (bist_write_1),
    .write_addr (),
    .write_data (bist_data_1),
    .read_data  (port_wdata)
  );

  // Port register inputs, BIST ahead of the functional requests
  logic         next_enable_0;
  logic         next_enable_1;
  logic         bist_write;
  logic [255:0] merged_word;
  logic         capture_1;
  logic         wdata_load;
  logic [255:0] next_wdata;

  assign next_enable_0 = bist_en ? bist_read_0
                       : (switch_read && !switch_band) || ((access_read || access_write) && !access_band);
  assign next_enable_1 = bist_en ? bist_read_1
                       : (switch_read && switch_band) || ((access_read || access_write) && access_band);
  assign bist_write = bist_write_0 || bist_write_1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged_word[32*lane +: 32] = access_lane[lane] ? access_wdata : word[32*lane +: 32];
    end
  end

  assign capture_1 = read_1 && read_bist;
  assign wdata_load = capture_1 || (bist_en ? bist_write : access_stage);

  // The BIST pattern is chosen by which engine runs rather than by its write request,
  // so the 256 selects stay off the engines' request decode
  always_comb begin
    if (capture_1) begin
      next_wdata = rd_out_1;
    end else if (bist_en) begin
      next_wdata = bist_busy_0 ? bist_data_0 : bist_data_1;
    end else begin
      next_wdata = merged_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_0 <= 1'b0;
      port_enable_1 <= 1'b0;
      port_write <= 1'b0;
      port_switch <= 1'b0;
      port_bist <= 1'b0;
    end else begin
      port_enable_0 <= next_enable_0;
      port_enable_1 <= next_enable_1;
      port_write <= bist_en ? bist_write : access_write;
      port_switch <= !bist_en && switch_read;
      port_bist <= bist_en;
    end
  end

  // The address is loaded every cycle, since it matters only with a chip enable
  always_ff @(posedge clk) begin
    if (bist_en) begin
      port_address <= bist_read_0 ? bist_address_0 : bist_address_1;
    end else if (switch_read) begin
      port_address <= switch_address;
    end else begin
      port_address <= access_address;
    end
  end

  logic wdata_clk;

  dbf_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata <= next_wdata;
  end

  // Library macros
  fakeram7_256x256 u_library_0 (
    .clk     (clk),
    .ce_in   (port_enable_0),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_wdata),
    .rd_out  (rd_out_0)
  );

  fakeram7_256x256 u_library_1 (
    .clk     (clk),
    .ce_in   (port_enable_1),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_wdata),
    .rd_out  (rd_out_1)
  );

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_0 <= 1'b0;
      read_1 <= 1'b0;
      read_switch <= 1'b0;
      read_bist <= 1'b0;
    end else begin
      read_0 <= port_enable_0 && !port_write;
      read_1 <= port_enable_1 && !port_write;
      read_switch <= port_switch;
      read_bist <= port_bist;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= port_address;
  end

  // Band mux and broadcast register
  logic select_1;
  logic word_load;
  logic word_clk;

  assign select_1 = read_1 && !read_bist;
  assign word_load = read_0 || select_1;

  dbf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= select_1 ? rd_out_1 : rd_out_0;
  end

  always_ff @(posedge clk) begin
    wt_addr <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      wt_swap <= 1'b0;
    end else begin
      wt_valid <= read_switch;
      wt_swap <= wt_valid && wt_addr == 8'd255;
    end
  end

endmodule
