// IEEE 1149.1 TAP with IDCODE, BYPASS, BIST_CTRL and BIST_STATUS.
// The instruction is loaded in Update-IR, or set to IDCODE in Test-Logic-Reset, and
// BIST_CTRL is loaded in Update-DR, each on the falling tck edge in that state. The
// controller, the instruction register and BIST_CTRL are reset by trst_n asynchronously,
// and trst_n is used without a release synchronizer because tms is high while it rises.
// BIST status comes from the core through synchronizers, and bist_done is held low for a
// few tck cycles after each BIST_CTRL update, until the status of a new run has had time
// to arrive.
module dbf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [29:0] bist_ctrl,
  input  logic [27:0] core_done,
  input  logic [27:0] core_fail,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_CTRL   = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1DBF0001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [55:0] data_shift;
  logic [1:0]  done_mask;
  logic [27:0] done_sync;
  logic [27:0] fail_sync;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Status from the core
  dbf_sync #(.WIDTH(56)) u_status_sync (
    .clk (tck),
    .d   ({core_fail, core_done}),
    .q   ({fail_sync, done_sync})
  );

  logic [27:0] done_selected;
  logic [27:0] fail_selected;

  assign done_selected = done_sync & bist_ctrl[29:2];
  assign fail_selected = fail_sync & bist_ctrl[29:2];

  // Data registers, sharing one shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift[31:0] <= IDCODE_VALUE;
        BIST_CTRL:   data_shift[29:0] <= bist_ctrl;
        BIST_STATUS: data_shift <= {fail_selected, done_selected};
        default:     data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      data_shift[31:0] <= {tdi, data_shift[31:1]};
        BIST_CTRL:   data_shift[29:0] <= {tdi, data_shift[29:1]};
        BIST_STATUS: data_shift <= {tdi, data_shift[55:1]};
        default:     data_shift[0] <= tdi;
      endcase
    end
  end

  // BIST_CTRL
  logic control_update;

  assign control_update = state == UPDATE_DR && instruction == BIST_CTRL;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_ctrl <= '0;
    end else if (control_update) begin
      bist_ctrl <= data_shift[29:0];
    end
  end

  // Done hold
  // The hold starts on the rising edge that leaves Update-DR, half a cycle after the load,
  // so the first status that bist_done shows was sampled 30 ns after the load.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_mask <= '0;
    end else if (control_update) begin
      done_mask <= 2'd2;
    end else if (done_mask != 2'd0) begin
      done_mask <= done_mask - 2'd1;
    end
  end

  // BIST result pins
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (control_update || done_mask != 2'd0) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &(done_sync | ~bist_ctrl[29:2]);
      bist_fail <= |fail_selected;
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
