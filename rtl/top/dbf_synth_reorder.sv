// Block buffer between the IFFT and the synthesis filter. The IFFT delivers beam 0's
// block and then beam 1's in bit-reversed order, and the filter takes the pairs
// v[(j+4) mod 16], v[(12-j) mod 16] for j = 0 to 15, beams interleaved, one every other
// cycle. The 32 entries hold one frame. With frames at least 64 cycles apart the next
// frame writes each entry only after its last read, because six late beam-0 values trade
// entries with six early beam-1 values in every other frame (address XOR 5'b10110).
module dbf_synth_reorder (
  input  logic               clk,
  input  logic               clear_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_beam,
  input  logic [3:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               fetch_valid,
  output logic               fetch_beam,
  output logic [3:0]         fetch_index,
  output logic               pair_valid,
  output logic               pair_sof,
  output logic               pair_beam,
  output logic [3:0]         pair_index,
  output logic [31:0]        pair_p,
  output logic [31:0]        pair_q
);

  // First pair read, in cycles after the frame's first IFFT output. Beam 1's slot 13
  // (time index 11) is written in cycle 29 and read for j = 1, the fourth pair, in
  // cycle 30, so no earlier start is possible. The traded entries suit this start and
  // the next one, and any later start overwrites values before their last read.
  localparam int READ_START = 24;

  // Traded entries {beam, slot}: beam 0 slots 0, 4, 7, 8, 11, 12 and beam 1 slots 1, 2,
  // 6, 10, 13, 14
  localparam logic [31:0] TRADED = 32'h6446_1991;
  localparam logic [4:0] TRADE = 5'b10110;

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [4:0] place(input logic map, input logic [4:0] entry);
    return (map && TRADED[entry]) ? entry ^ TRADE : entry;
  endfunction

  // Write map, flipped at each frame start (beam 0's slot 0)
  logic       frame_start;
  logic       frame_map;
  logic       write_map;
  logic [4:0] write_address;

  assign frame_start = in_valid && in_sof && !in_beam;
  assign write_map = frame_start ? !frame_map : frame_map;
  assign write_address = place(write_map, {in_beam, in_slot});

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      frame_map <= 1'b0;
    end else begin
      frame_map <= write_map;
    end
  end

  // Buffer entries, each on its own gated clock
  logic [31:0] entry [32];

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic entry_clk;
    logic [31:0] value;

    dbf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_address == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_im, in_re};
    end

    assign entry[i] = value;
  end

  // Read sequence start, one cycle ahead of the first read
  logic [4:0] start_count;
  logic       sequence_start;

  assign sequence_start = start_count == 5'(READ_START - 2);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      start_count <= '0;
    end else if (frame_start) begin
      start_count <= 5'd1;
    end else if (sequence_start) begin
      start_count <= '0;
    end else if (start_count != '0) begin
      start_count <= start_count + 5'd1;
    end
  end

  // Address sequence, one pair on every even count
  logic       sequence_active;
  logic [5:0] sequence_count;
  logic       read_map;
  logic       address_valid;
  logic       address_beam;
  logic [3:0] address_index;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sequence_active <= 1'b0;
      sequence_count <= '0;
    end else if (sequence_start) begin
      sequence_active <= 1'b1;
      sequence_count <= '0;
    end else if (sequence_active) begin
      sequence_active <= sequence_count != 6'd63;
      sequence_count <= sequence_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      read_map <= frame_map;
    end
  end

  assign address_valid = sequence_active && !sequence_count[0];
  assign address_beam = sequence_count[1];
  assign address_index = sequence_count[5:2];

  // Entry addresses of the pair, registered ahead of the read
  logic [4:0] read_address_p;
  logic [4:0] read_address_q;
  logic       fetch_sof;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      fetch_sof <= sequence_count == '0;
      fetch_beam <= address_beam;
      fetch_index <= address_index;
      read_address_p <= place(read_map, {address_beam, reverse4(address_index + 4'd4)});
      read_address_q <= place(read_map, {address_beam, reverse4(4'd12 - address_index)});
    end
  end

  // Pair registers, loaded on reads only
  logic pair_clk;

  dbf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_p <= entry[read_address_p];
    pair_q <= entry[read_address_q];
    pair_sof <= fetch_sof;
    pair_beam <= fetch_beam;
    pair_index <= fetch_index;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= fetch_valid;
    end
  end

endmodule
