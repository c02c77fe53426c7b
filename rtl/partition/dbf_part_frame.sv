// Input register, frame slots and history sweep control
// A frame starts when elem_valid and elem_sof are high outside a slot and then owns
// exactly 64 cycles, in which elem_sof is ignored. A cycle of the slot without elem_valid
// drops the frame: that sample and the rest of the slot go on as zeros, so every history
// line still advances, and the frame is marked not to be sent. No frame is accepted while
// the history lines are swept with zeros after reset and each time BIST enable falls.
module dbf_part_frame #(
  parameter int WEIGHT_OFFSET = 23
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_en,
  input  logic [23:0]       elem_data,
  input  logic              elem_valid,
  input  logic              elem_sof,
  output logic              slot_valid,
  output logic [5:0]        slot_position,
  output logic signed [11:0] sample_re,
  output logic signed [11:0] sample_im,
  output logic              weight_start,
  output logic              frame_good,
  output logic              clear_active,
  output logic [5:0]        clear_address
);

  // Input register
  logic [23:0] data_q;
  logic        valid_q;
  logic        sof_q;

  always_ff @(posedge clk) begin
    data_q <= elem_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
    end else begin
      valid_q <= elem_valid;
      sof_q <= elem_sof;
    end
  end

  // History sweep, restarted by reset and held while BIST is enabled
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      clear_count <= 7'd0;
    end else if (!clear_count[6]) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  assign clear_active = !clear_count[6];
  assign clear_address = clear_count[5:0];

  // Slot
  logic       slot_active;
  logic [5:0] slot_count;
  logic       slot_dropped;
  logic       slot_start;
  logic       drop_now;

  assign slot_start = !slot_active && valid_q && sof_q && clear_count[6];
  assign slot_valid = slot_start || slot_active;
  assign slot_position = slot_start ? 6'd0 : slot_count;
  assign drop_now = slot_active && (slot_dropped || !valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      slot_active <= 1'b0;
      slot_count <= 6'd0;
      slot_dropped <= 1'b0;
    end else if (slot_valid) begin
      slot_active <= slot_position != 6'd63;
      slot_count <= slot_position + 6'd1;
      slot_dropped <= drop_now;
    end
  end

  // Dropped samples are zero
  assign sample_re = drop_now ? 12'sd0 : data_q[11:0];
  assign sample_im = drop_now ? 12'sd0 : data_q[23:12];

  // Outcome of the last completed slot, held until the next one ends
  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      frame_good <= 1'b0;
    end else if (slot_active && slot_position == 6'd63) begin
      frame_good <= !drop_now;
    end
  end

  // Slot 0 of the frame reaches the weight-read stage
  assign weight_start = slot_active && slot_position == 6'(WEIGHT_OFFSET);

endmodule
