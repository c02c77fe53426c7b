// March C- engine for one macro
// The six elements (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) run one
// operation a cycle on all-zero and all-one words. Read data returns READ_LATENCY cycles
// after its request and is checked there, so a run is done once its last read is checked.
// With TWO_PORT clear the read enable is the chip enable of a single-port macro and is
// therefore also high on writes.
module dbf_bist_march #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT = 1'b0,
  parameter int READ_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 start,
  input  logic                 select,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic                 read_en,
  output logic [ADDR_BITS-1:0] read_addr,
  output logic                 write_en,
  output logic [ADDR_BITS-1:0] write_addr,
  output logic [DATA_BITS-1:0] write_data,
  input  logic [DATA_BITS-1:0] read_data
);

  logic                    gated_clk;
  logic                    running;
  logic                    ending;
  logic [2:0]              element;
  logic                    second;
  logic [ADDR_BITS-1:0]    address;
  logic [READ_LATENCY-1:0] check_pending;
  logic [READ_LATENCY-1:0] check_ones;

  // Element decode
  logic has_read;
  logic has_write;
  logic read_ones;
  logic write_ones;
  logic descending;
  logic next_descending;
  logic op_read;
  logic op_write;
  logic address_done;
  logic last_address;
  logic mismatch;

  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign write_ones = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;

  // Running clears only on the edge after enable falls, but the wrapper's port registers
  // follow the data path at once. Requests and read checks are gated by enable too, so a
  // read that is never made is never checked against a stale output register.
  assign op_read = running && enable && has_read && !second;
  assign op_write = running && enable && has_write && (second || !has_read);
  assign address_done = op_write || (op_read && !has_write);
  assign last_address = descending ? address == '0 : address == '1;

  // Macro requests
  assign read_en = TWO_PORT ? op_read : op_read || op_write;
  assign read_addr = address;
  assign write_en = op_write;
  assign write_addr = address;
  assign write_data = {DATA_BITS{write_ones}};
  assign busy = running || ending;

  // Clock only while reset, starting, running or checking
  dbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start || running || ending || |check_pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Read check
  assign mismatch = read_data != {DATA_BITS{check_ones[READ_LATENCY-1]}};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_pending <= '0;
    end else begin
      check_pending <= READ_LATENCY'({check_pending, op_read});
    end
  end

  always_ff @(posedge gated_clk) begin
    check_ones <= READ_LATENCY'({check_ones, read_ones});
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (check_pending[READ_LATENCY-1] && mismatch) begin
      fail <= 1'b1;
    end
  end

  // Sequencer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ending <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (!enable) begin
      running <= 1'b0;
      ending <= 1'b0;
    end else if (start) begin
      running <= select;
      ending <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (op_read && has_write) begin
        second <= 1'b1;
      end
      if (address_done) begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
          if (!has_write) begin
            running <= 1'b0;
            ending <= 1'b1;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end else if (ending && check_pending == '0) begin
      ending <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
