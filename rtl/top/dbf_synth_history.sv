// Partial-sum store of the synthesis filter: the low 64 bits of each record in one 64x64
// two-port macro and the high 64 bits in the other, record {beam, time index, part} at
// the same address in both. After a reset and after BIST enable falls, a sweep writes
// zeros to all 64 records. The BIST engines, the sweep and the filter are multiplexed
// ahead of the macro input registers, and read data is registered straight from the
// macro outputs.
module dbf_synth_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data_low,
  output logic [63:0] read_data_high,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data_low,
  input  logic [63:0] write_data_high,
  input  logic        bist_en,
  input  logic        bist_start,
  input  logic [1:0]  bist_sel,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  // Clear sweep, held at address 0 through reset and BIST
  logic       sweep_active;
  logic [5:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

  // One macro per record half, low then high
  logic [63:0] functional_write_data [2];
  logic [63:0] macro_read_data [2];

  assign functional_write_data[0] = write_data_low;
  assign functional_write_data[1] = write_data_high;
  assign read_data_low = macro_read_data[0];
  assign read_data_high = macro_read_data[1];

  for (genvar half = 0; half < 2; half++) begin : g_macro
    logic        march_read_en;
    logic [5:0]  march_read_addr;
    logic        march_write_en;
    logic [5:0]  march_write_addr;
    logic [63:0] march_write_data;

    dbf_bist_march #(
      .ADDR_BITS    (6),
      .DATA_BITS    (64),
      .TWO_PORT     (1'b1),
      .READ_LATENCY (3)
    ) u_march (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (bist_en),
      .start      (bist_start),
      .select     (bist_sel[half]),
      .busy       (),
      .done       (bist_done[half]),
      .fail       (bist_fail[half]),
      .read_en    (march_read_en),
      .read_addr  (march_read_addr),
      .write_en   (march_write_en),
      .write_addr (march_write_addr),
      .write_data (march_write_data),
      .read_data  (macro_read_data[half])
    );

    // Request select
    logic        next_read_enable;
    logic [5:0]  next_read_address;
    logic        next_write_enable;
    logic [5:0]  next_write_address;
    logic [63:0] next_write_data;

    always_comb begin
      if (bist_en) begin
        next_read_enable = march_read_en;
        next_read_address = march_read_addr;
        next_write_enable = march_write_en;
        next_write_address = march_write_addr;
        next_write_data = march_write_data;
      end else if (sweep_active) begin
        next_read_enable = 1'b0;
        next_read_address = read_address;
        next_write_enable = 1'b1;
        next_write_address = sweep_address;
        next_write_data = '0;
      end else begin
        next_read_enable = read_enable;
        next_read_address = read_address;
        next_write_enable = write_enable;
        next_write_address = write_address;
        next_write_data = functional_write_data[half];
      end
    end

    // Macro input registers
    logic        pin_read_enable;
    logic [5:0]  pin_read_address;
    logic        pin_write_enable;
    logic [5:0]  pin_write_address;
    logic [63:0] pin_write_data;
    logic        read_pending;
    logic        write_clk;
    logic        read_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_read_enable <= 1'b0;
        pin_write_enable <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        pin_read_enable <= next_read_enable;
        pin_write_enable <= next_write_enable;
        read_pending <= pin_read_enable;
      end
    end

    always_ff @(posedge clk) begin
      pin_read_address <= next_read_address;
    end

    dbf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (next_write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      pin_write_address <= next_write_address;
      pin_write_data <= next_write_data;
    end

    // Macro and its read data register
    logic [63:0] macro_output;

    fakeregfile_64x64 u_history (
      .wclk      (clk),
      .wen_in    (pin_write_enable),
      .waddr_in  (pin_write_address),
      .wdata_in  (pin_write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (pin_read_enable),
      .raddr_in  (pin_read_address),
      .rdata_out (macro_output)
    );

    dbf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [63:0] read_data;

    always_ff @(posedge read_clk) begin
      read_data <= macro_output;
    end

    assign macro_read_data[half] = read_data;
  end

endmodule
