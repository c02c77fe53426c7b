// Output buffer that sends each frame's 32 filter outputs in time order, beams
// interleaved, one every other cycle. The filter delivers sample index p = {beam, t},
// whose output slot is the 5-bit reversal of p. We reorder in place: the write address
// alternates each frame between p and its reversal, so the next frame writes every entry
// exactly in the order in which the current frame reads them out.
module dbf_synth_output (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic [4:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic [31:0]        beam_data,
  output logic               beam_valid,
  output logic               beam_id,
  output logic               beam_sof
);

  // Slot 3 (p = 24) is written 24 cycles after the frame's first sample and is sent 6
  // cycles after slot 0, so sending starts 19 cycles after the first write.
  localparam int START_DELAY = 19;

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Write map, flipped at each frame start
  logic       frame_map;
  logic       write_map;
  logic [4:0] write_address;

  assign write_map = in_sof ? !frame_map : frame_map;
  assign write_address = write_map ? reverse5(in_index) : in_index;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      frame_map <= 1'b0;
    end else if (in_valid) begin
      frame_map <= write_map;
    end
  end

  // Buffer entries, each on its own gated clock
  logic [31:0] entry [32];

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic entry_clk;

    dbf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_address == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] sample;

    always_ff @(posedge entry_clk) begin
      sample <= {in_im, in_re};
    end

    assign entry[i] = sample;
  end

  // Send start, START_DELAY cycles after the first write
  logic [4:0] start_count;
  logic       send_active;
  logic [5:0] send_count;
  logic       read_map;
  logic [4:0] read_slot;
  logic [4:0] read_address;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      start_count <= '0;
    end else if (in_valid && in_sof) begin
      start_count <= 5'd1;
    end else if (start_count == 5'(START_DELAY - 1)) begin
      start_count <= '0;
    end else if (start_count != '0) begin
      start_count <= start_count + 5'd1;
    end
  end

  // Send sequence, one sample on every even count
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      send_active <= 1'b0;
      send_count <= '0;
    end else if (start_count == 5'(START_DELAY - 1)) begin
      send_active <= 1'b1;
      send_count <= '0;
    end else if (send_active) begin
      send_active <= send_count != 6'd62;
      send_count <= send_count == 6'd62 ? '0 : send_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_count == 5'(START_DELAY - 1)) begin
      read_map <= frame_map;
    end
  end

  assign read_slot = send_count[5:1];
  assign read_address = read_map ? read_slot : reverse5(read_slot);

  // Output registers
  always_ff @(posedge clk) begin
    beam_data <= entry[read_address];
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      beam_valid <= 1'b0;
      beam_id <= 1'b0;
      beam_sof <= 1'b0;
    end else begin
      beam_valid <= send_active && !send_count[0];
      beam_id <= send_count[1];
      beam_sof <= send_active && send_count == '0;
    end
  end

endmodule
