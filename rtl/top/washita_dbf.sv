// Washita-DBF top: four partitions, the synthesis bank, the band library, the
// configuration bridge and the TAP
module washita_dbf (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [95:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_sof,
  output logic [31:0] beam_data,
  output logic        beam_valid,
  output logic        beam_id,
  output logic        beam_sof,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [14:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Core reset
  logic rst_n;

  dbf_sync #(.WIDTH(1)) u_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (rst_n)
  );

  // AHB clock, core_clk in test mode
  logic ahb_clk;

  dbf_clock_mux u_ahb_clock_mux (
    .functional_clk (hclk),
    .test_clk       (core_clk),
    .select         (test_mode),
    .clk_out        (ahb_clk)
  );

  // West-edge element registers
  logic [95:0] part_elem_data;
  logic        part_elem_valid;
  logic        part_elem_sof;

  dbf_elem_input u_elem_input (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .elem_data  (elem_data),
    .elem_valid (elem_valid),
    .elem_sof   (elem_sof),
    .part_data  (part_elem_data),
    .part_valid (part_elem_valid),
    .part_sof   (part_elem_sof)
  );

  // Bridge
  logic        request;
  logic [12:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        reset_ack;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_busy;
  logic        core_reset_pending;

  dbf_ahb_bridge u_ahb_bridge (
    .hclk               (ahb_clk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .reset_ack          (reset_ack),
    .core_ack           (core_ack),
    .core_error         (core_error),
    .core_rdata         (core_rdata),
    .core_busy          (core_busy),
    .core_reset_pending (core_reset_pending)
  );

  logic [1:0]   steer;
  logic         switch_start;
  logic         switch_band;
  logic         switch_running;
  logic         switch_reading;
  logic         weights_known;
  logic [3:0]   bank;
  logic         access_read;
  logic         access_stage;
  logic         access_write;
  logic         access_band;
  logic [7:0]   access_address;
  logic [7:0]   access_lane;
  logic [31:0]  access_wdata;
  logic [255:0] library_word;
  logic         bist_en;
  logic         bist_start;
  logic [27:0]  bist_sel;
  logic [27:0]  core_bist_done;
  logic [27:0]  core_bist_fail;

  dbf_bridge_core u_bridge_core (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .reset_ack       (reset_ack),
    .ack             (core_ack),
    .error           (core_error),
    .rdata           (core_rdata),
    .busy            (core_busy),
    .reset_pending   (core_reset_pending),
    .steer           (steer),
    .switch_start    (switch_start),
    .switch_band     (switch_band),
    .switch_running  (switch_running),
    .switch_reading  (switch_reading),
    .weights_known   (weights_known),
    .bank            (bank),
    .bist_en         (bist_en),
    .access_read     (access_read),
    .access_stage    (access_stage),
    .access_write    (access_write),
    .access_band     (access_band),
    .access_address  (access_address),
    .access_lane     (access_lane),
    .access_wdata    (access_wdata),
    .library_word    (library_word)
  );

  // Band switch and library
  logic       switch_read;
  logic       switch_read_band;
  logic [7:0] switch_read_address;
  logic       wt_valid;
  logic [7:0] wt_addr;
  logic       wt_swap;
  logic [3:0] wt_bank;

  dbf_band_switch u_band_switch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .start         (switch_start),
    .band          (switch_band),
    .read          (switch_read),
    .read_band     (switch_read_band),
    .read_address  (switch_read_address),
    .reading       (switch_reading),
    .running       (switch_running),
    .weights_known (weights_known),
    .bank          (bank),
    .wt_bank       (wt_bank)
  );

  dbf_band_library u_band_library (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .switch_read    (switch_read),
    .switch_band    (switch_read_band),
    .switch_address (switch_read_address),
    .access_read    (access_read),
    .access_stage   (access_stage),
    .access_write   (access_write),
    .access_band    (access_band),
    .access_address (access_address),
    .access_lane    (access_lane),
    .access_wdata   (access_wdata),
    .word           (library_word),
    .wt_valid       (wt_valid),
    .wt_addr        (wt_addr),
    .wt_swap        (wt_swap),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_sel       (bist_sel[25:24]),
    .bist_done      (core_bist_done[25:24]),
    .bist_fail      (core_bist_fail[25:24])
  );

  // Partitions
  logic [367:0] sum_data;
  logic [3:0]   sum_valid;
  logic [3:0]   sum_sof;

  dbf_partition u_part0 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .elem_data  (part_elem_data[23:0]),
    .elem_valid (part_elem_valid),
    .elem_sof   (part_elem_sof),
    .sum_data   (sum_data[91:0]),
    .sum_valid  (sum_valid[0]),
    .sum_sof    (sum_sof[0]),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (library_word[63:0]),
    .wt_swap    (wt_swap),
    .wt_state   (steer),
    .wt_bank    (wt_bank[0]),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel[5:0]),
    .bist_done  (core_bist_done[5:0]),
    .bist_fail  (core_bist_fail[5:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  dbf_partition u_part1 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .elem_data  (part_elem_data[47:24]),
    .elem_valid (part_elem_valid),
    .elem_sof   (part_elem_sof),
    .sum_data   (sum_data[183:92]),
    .sum_valid  (sum_valid[1]),
    .sum_sof    (sum_sof[1]),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (library_word[127:64]),
    .wt_swap    (wt_swap),
    .wt_state   (steer),
    .wt_bank    (wt_bank[1]),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel[11:6]),
    .bist_done  (core_bist_done[11:6]),
    .bist_fail  (core_bist_fail[11:6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  dbf_partition u_part2 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .elem_data  (part_elem_data[71:48]),
    .elem_valid (part_elem_valid),
    .elem_sof   (part_elem_sof),
    .sum_data   (sum_data[275:184]),
    .sum_valid  (sum_valid[2]),
    .sum_sof    (sum_sof[2]),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (library_word[191:128]),
    .wt_swap    (wt_swap),
    .wt_state   (steer),
    .wt_bank    (wt_bank[2]),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel[17:12]),
    .bist_done  (core_bist_done[17:12]),
    .bist_fail  (core_bist_fail[17:12]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  dbf_partition u_part3 (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .elem_data  (part_elem_data[95:72]),
    .elem_valid (part_elem_valid),
    .elem_sof   (part_elem_sof),
    .sum_data   (sum_data[367:276]),
    .sum_valid  (sum_valid[3]),
    .sum_sof    (sum_sof[3]),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (library_word[255:192]),
    .wt_swap    (wt_swap),
    .wt_state   (steer),
    .wt_bank    (wt_bank[3]),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel[23:18]),
    .bist_done  (core_bist_done[23:18]),
    .bist_fail  (core_bist_fail[23:18]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  // Synthesis bank
  dbf_beam_synth u_beam_synth (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sum_data   (sum_data),
    .sum_valid  (sum_valid),
    .sum_sof    (sum_sof),
    .beam_data  (beam_data),
    .beam_valid (beam_valid),
    .beam_id    (beam_id),
    .beam_sof   (beam_sof),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel[27:26]),
    .bist_done  (core_bist_done[27:26]),
    .bist_fail  (core_bist_fail[27:26])
  );

  // BIST control and TAP
  logic [29:0] bist_ctrl;

  dbf_bist_control u_bist_control (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .bist_ctrl  (bist_ctrl),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel)
  );

  dbf_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_ctrl (bist_ctrl),
    .core_done (core_bist_done),
    .core_fail (core_bist_fail),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;

endmodule
