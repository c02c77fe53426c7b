// Band-switch control.
// A start reads the library at addresses 0 to 255, one per cycle, and the switch then
// waits until every partition has swapped banks, which we see as a change of its
// wt_bank. A change of wt_bank also marks that partition's weights known again, and a
// core reset or BIST enable marks them unknown. BIST enable abandons a running switch.
module dbf_band_switch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       start,
  input  logic       band,
  output logic       read,
  output logic       read_band,
  output logic [7:0] read_address,
  output logic       reading,
  output logic       running,
  output logic       weights_known,
  output logic [3:0] bank,
  input  logic [3:0] wt_bank
);

  logic [7:0] address;
  logic       band_in_use;
  logic [3:0] swapped;
  logic [3:0] known;
  logic       bank_valid;
  logic [3:0] bank_changed;

  // Library reads
  assign read = start || reading;
  assign read_band = start ? band : band_in_use;
  assign read_address = start ? 8'd0 : address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      address <= '0;
      band_in_use <= 1'b0;
    end else if (bist_en) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      address <= 8'd1;
      band_in_use <= band;
    end else if (reading) begin
      address <= address + 8'd1;
      if (address == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  // Swap detection
  // bank follows wt_bank every cycle and is compared only once it holds a value taken
  // after reset, because the partitions leave reset at the same edge.
  assign bank_changed = bank_valid ? wt_bank ^ bank : 4'd0;
  assign weights_known = &known;

  always_ff @(posedge clk) begin
    bank <= wt_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      running <= 1'b0;
      swapped <= '0;
      known <= '0;
    end else begin
      bank_valid <= 1'b1;
      known <= known | bank_changed;
      swapped <= swapped | bank_changed;
      if (bist_en) begin
        running <= 1'b0;
        known <= '0;
      end else if (start) begin
        running <= 1'b1;
        swapped <= '0;
      end else if (&(swapped | bank_changed)) begin
        running <= 1'b0;
      end
    end
  end

endmodule
