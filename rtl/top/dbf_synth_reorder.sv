// Reorder buffer between the IFFT and the synthesis filter. The IFFT delivers sample
// p = {beam, t} of a frame at time index bitrev4(t), and the filter takes the samples in
// output order, slot s = 2*j + beam, which is the 5-bit reversal of p, one every other
// cycle. We reorder in place: the write address alternates each frame between p and its
// reversal, so the next frame writes the entries in the order they are read, and with
// frames at least 64 cycles apart every write comes after the read of its entry.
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
  output logic [4:0]         fetch_line,
  output logic               sample_valid,
  output logic               sample_sof,
  output logic [4:0]         sample_line,
  output logic signed [15:0] sample_re,
  output logic signed [15:0] sample_im
);

  // Slot 3 (p = 24) is written 24 cycles after the frame's first sample and is read 6
  // cycles after slot 0, so reading starts 19 cycles after the first write. The history
  // fetch of a slot runs 2 cycles ahead of its read.
  localparam int READ_START = 19;
  localparam int FETCH_AHEAD = 2;
  localparam int FETCH_START = READ_START - FETCH_AHEAD;

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [4:0] slot_line(input logic [4:0] slot);
    return {slot[0], slot[4:1]};
  endfunction

  // Write map, flipped at each frame start (beam 0's block start)
  logic       frame_start;
  logic       frame_map;
  logic       write_map;
  logic [4:0] write_address;

  assign frame_start = in_valid && in_sof && !in_beam;
  assign write_map = frame_start ? !frame_map : frame_map;
  assign write_address = write_map ? reverse5({in_beam, in_slot}) : {in_beam, in_slot};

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

  // Read sequence start
  logic [4:0] start_count;
  logic       sequence_start;

  assign sequence_start = start_count == 5'(FETCH_START - 1);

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

  // Fetch sequence, one slot on every even count
  logic       sequence_active;
  logic [5:0] sequence_count;
  logic       read_map;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sequence_active <= 1'b0;
      sequence_count <= '0;
    end else if (sequence_start) begin
      sequence_active <= 1'b1;
      sequence_count <= '0;
    end else if (sequence_active) begin
      sequence_active <= sequence_count != 6'd62;
      sequence_count <= sequence_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      read_map <= frame_map;
    end
  end

  assign fetch_valid = sequence_active && !sequence_count[0];
  assign fetch_line = slot_line(sequence_count[5:1]);

  // Read, FETCH_AHEAD cycles behind the fetch. The address is mapped at the fetch,
  // because the next frame's map is taken before this frame's last read.
  logic       delay_valid [FETCH_AHEAD];
  logic       delay_sof [FETCH_AHEAD];
  logic [4:0] delay_line [FETCH_AHEAD];
  logic [4:0] delay_address [FETCH_AHEAD];
  logic [4:0] read_address;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      for (int i = 0; i < FETCH_AHEAD; i++) begin
        delay_valid[i] <= 1'b0;
        delay_sof[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= fetch_valid;
      delay_sof[0] <= fetch_valid && sequence_count == '0;
      for (int i = 1; i < FETCH_AHEAD; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_sof[i] <= delay_sof[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_line[0] <= fetch_line;
    delay_address[0] <= read_map ? sequence_count[5:1] : reverse5(sequence_count[5:1]);
    for (int i = 1; i < FETCH_AHEAD; i++) begin
      delay_line[i] <= delay_line[i-1];
      delay_address[i] <= delay_address[i-1];
    end
  end

  assign read_address = delay_address[FETCH_AHEAD-1];

  // Sample register, loaded on reads only
  logic sample_clk;

  dbf_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (delay_valid[FETCH_AHEAD-1]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_re <= entry[read_address][15:0];
    sample_im <= entry[read_address][31:16];
    sample_line <= delay_line[FETCH_AHEAD-1];
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sample_valid <= 1'b0;
      sample_sof <= 1'b0;
    end else begin
      sample_valid <= delay_valid[FETCH_AHEAD-1];
      sample_sof <= delay_sof[FETCH_AHEAD-1];
    end
  end

endmodule
