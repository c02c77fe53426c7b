// BIST control in the core domain: enable and start from BIST_CTRL, and the macro
// select taken with each start
module dbf_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [29:0] bist_ctrl,
  output logic        bist_en,
  output logic        bist_start,
  output logic [27:0] bist_sel
);

  logic enable_sync;
  logic start_sync;
  logic start_delayed;
  logic start_seen;
  logic start_rise;

  dbf_sync #(.WIDTH(2)) u_ctrl_sync (
    .clk (clk),
    .d   (bist_ctrl[1:0]),
    .q   ({start_sync, enable_sync})
  );

  // Start edge
  // Enable and start can be written together, so we look at start one cycle late to
  // let an enable that resolved a cycle later catch up. Both delay flops reset to one,
  // so a start left high in BIST_CTRL does not start a run after a core reset.
  assign start_rise = start_delayed && !start_seen && enable_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b1;
      start_seen <= 1'b1;
    end else begin
      start_delayed <= start_sync;
      start_seen <= start_delayed;
    end
  end

  // The select is held in BIST_CTRL from before start rose, so it is stable here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_start <= 1'b0;
      bist_sel <= '0;
    end else begin
      bist_en <= enable_sync;
      bist_start <= start_rise;
      if (start_rise) begin
        bist_sel <= bist_ctrl[29:2];
      end
    end
  end

endmodule
