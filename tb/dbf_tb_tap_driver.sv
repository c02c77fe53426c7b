`timescale 1ns/1ps
// IEEE 1149.1 TAP driver; TCK runs only while a sequence is clocked
module dbf_tb_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam real HALF_NS = 10.0;
  localparam int STEPS = 128;
  // Edge on which Update-IR and Update-DR load their registers, as the interface gives it:
  // the rising edge that leaves the state (0) or the falling edge in it (1). update_ps is
  // set on that edge.
  localparam bit UPDATE_ON_FALL = 1'b1;

  longint update_ps = 0;
  longint capture_ps = 0;
  int errors = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // $realtime goes into a real on its own: inside an expression it loses its fraction
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %0.1f ns tap: %s", $realtime, text);
  endfunction

  // One process clocks every sequence. Each TCK period starts low: TMS and TDI change
  // after the falling edge, and TDO is taken just before the rising edge because the TAP
  // moves it on the falling edge.
  bit                 request = 0;
  int                 request_n = 0;
  int                 request_update = -1;
  int                 request_capture = -1;
  logic [STEPS-1:0]   request_tms;
  logic [STEPS-1:0]   request_tdi;
  logic [STEPS-1:0]   response_tdo;

  initial begin
    forever begin
      wait (request == 1);
      if (tck)
        fail("sequence started with TCK high");
      response_tdo = '0;
      for (int i = 0; i < request_n; i++) begin
        tms = request_tms[i];
        tdi = request_tdi[i];
        #(HALF_NS);
        response_tdo[i] = tdo;
        tck = 1'b1;
        if (!UPDATE_ON_FALL && request_update >= 0 && i == request_update + 1)
          update_ps = now_ps();
        if (i == request_capture)
          capture_ps = now_ps();
        #(HALF_NS);
        tck = 1'b0;
        if (UPDATE_ON_FALL && request_update >= 0 && i == request_update)
          update_ps = now_ps();
      end
      request = 0;
    end
  end

  // Each instruction and data register scan as it is clocked, for the comparison of the BIST
  // runs with the generated description
  function automatic void log_ir(input logic [3:0] code);
    $display("TAP IR %b", code);
  endfunction

  function automatic void log_dr(input int n, input logic [63:0] data_in, input logic [63:0] data_out);
    logic [63:0] mask;
    mask = n < 64 ? (64'd1 << n) - 1 : '1;
    $display("TAP DR %0d in %h out %h", n, data_in & mask, data_out);
  endfunction

  task automatic clock_steps(input int n, input logic [STEPS-1:0] modes, input logic [STEPS-1:0] data,
                          input int update_step, output logic [STEPS-1:0] out);
    request_n = n;
    request_tms = modes;
    request_tdi = data;
    request_update = update_step;
    request = 1;
    wait (request == 0);
    out = response_tdo;
  endtask

  task automatic steps(input logic [STEPS-1:0] modes, input int n);
    logic [STEPS-1:0] out;
    clock_steps(n, modes, '0, -1, out);
  endtask

  task automatic step(input logic mode);
    steps(STEPS'(mode), 1);
  endtask

  task automatic test_logic_reset();
    steps(STEPS'(5'h1F), 5);
    $display("TAP RESET");
  endtask

  task automatic idle(input int n);
    steps('0, n);
  endtask

  task automatic random_walk(input int n);
    steps({$urandom, $urandom, $urandom, $urandom}, n);
    $display("TAP WALK %0d", n);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [STEPS-1:0] out;
    clock_steps(10, STEPS'(10'b01_1000_0011), STEPS'({code, 4'b0000}), -1, out);
    captured = out[7:4];
    log_ir(code);
  endtask

  // A DR scan from Run-Test/Idle started so that its update edge comes at update_at
  function automatic longint scan_dr_lead_ps(input int n);
    return longint'((2 * (n + 4) + (UPDATE_ON_FALL ? 0 : 1)) * HALF_NS * 1000.0);
  endfunction

  task automatic scan_dr_at(input int n, input logic [63:0] data_in, input longint update_at,
                            output logic [63:0] data_out);
    longint start;
    start = update_at - scan_dr_lead_ps(n);
    if (start < now_ps())
      fail($sformatf("DR scan for an update at %0d ps starts too late", update_at));
    else
      #((start - now_ps()) / 1000.0);
    scan_dr(n, data_in, data_out);
    if (update_ps != update_at)
      fail($sformatf("DR scan updated at %0d ps, planned %0d ps", update_ps, update_at));
  endtask

  // Select-DR, Capture-DR, Shift-DR for n bits, Exit1-DR, Update-DR, Run-Test/Idle; the
  // rising edge that leaves Capture-DR sets capture_ps, and the update edge sets update_ps
  task automatic scan_dr(input int n, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [STEPS-1:0] modes;
    logic [STEPS-1:0] data;
    logic [STEPS-1:0] out;
    modes = STEPS'(1) | (STEPS'(3) << (n + 2));
    data = STEPS'(data_in) << 3;
    request_capture = 2;
    clock_steps(n + 5, modes, data, n + 3, out);
    request_capture = -1;
    data_out = 64'(out >> 3);
    if (n < 64)
      data_out = data_out & ((64'd1 << n) - 1);
    log_dr(n, data_in, data_out);
  endtask

  // The same two scans with a stop in Pause-IR or Pause-DR halfway, so the scan passes
  // Exit1, Pause and Exit2 before shifting on
  task automatic scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic [STEPS-1:0] out;
    logic [13:0] data;
    data = '0;
    data[4] = code[0];
    data[5] = code[1];
    data[10] = code[2];
    data[11] = code[3];
    clock_steps(14, STEPS'(14'b01_1001_0010_0011), STEPS'(data), -1, out);
    captured = {out[11], out[10], out[5], out[4]};
    log_ir(code);
  endtask

  task automatic scan_dr_paused(input int n, input int first, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    logic [STEPS-1:0] modes;
    logic [STEPS-1:0] data;
    logic [STEPS-1:0] out;
    int second;
    second = n - first;
    modes = STEPS'(1) | (STEPS'(1) << (first + 2)) | (STEPS'(1) << (first + 5))
            | (STEPS'(3) << (first + 6 + second));
    data = (STEPS'(data_in & ((64'd1 << first) - 1)) << 3) | (STEPS'(data_in >> first) << (first + 7));
    clock_steps(n + 9, modes, data, n + 7, out);
    data_out = 64'((out >> 3) & ((STEPS'(1) << first) - 1)) | (64'(out >> (first + 7)) << first);
    if (n < 64)
      data_out = data_out & ((64'd1 << n) - 1);
    log_dr(n, data_in, data_out);
  endtask

  // Scans that leave Pause through Exit2 straight to Update
  task automatic scan_ir_pause_update(input logic [3:0] code, output logic [3:0] captured);
    logic [STEPS-1:0] out;
    clock_steps(12, STEPS'(12'b0110_1000_0011), STEPS'({code, 4'b0000}), -1, out);
    captured = out[7:4];
    log_ir(code);
  endtask

  task automatic scan_dr_pause_update(input int n, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [STEPS-1:0] modes;
    logic [STEPS-1:0] out;
    modes = STEPS'(1) | (STEPS'(1) << (n + 2)) | (STEPS'(3) << (n + 4));
    clock_steps(n + 7, modes, STEPS'(data_in) << 3, n + 5, out);
    data_out = 64'(out >> 3);
    if (n < 64)
      data_out = data_out & ((64'd1 << n) - 1);
    log_dr(n, data_in, data_out);
  endtask

  // The same two scans stopped in Update-IR or Update-DR with TCK low after its falling
  // edge; leave_update then goes on to Run-Test/Idle, and a DR scan can follow at once
  task automatic scan_ir_hold(input logic [3:0] code, output logic [3:0] captured);
    logic [STEPS-1:0] out;
    clock_steps(9, STEPS'(9'b1_1000_0011), STEPS'({code, 4'b0000}), -1, out);
    captured = out[7:4];
    log_ir(code);
  endtask

  task automatic scan_dr_hold(input int n, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [STEPS-1:0] modes;
    logic [STEPS-1:0] out;
    modes = STEPS'(1) | (STEPS'(3) << (n + 2));
    request_capture = 2;
    clock_steps(n + 4, modes, STEPS'(data_in) << 3, n + 3, out);
    request_capture = -1;
    data_out = 64'(out >> 3);
    if (n < 64)
      data_out = data_out & ((64'd1 << n) - 1);
    log_dr(n, data_in, data_out);
  endtask

  task automatic leave_update();
    steps('0, 1);
    if (!UPDATE_ON_FALL)
      update_ps = now_ps() - longint'(HALF_NS * 1000.0);
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR, which loads the capture value 0001
  task automatic ir_capture_only();
    steps(STEPS'(6'b01_1011), 6);
    log_ir(4'b0001);
  endtask

  // Stops TCK high after a rising edge
  task automatic stop_high(input logic mode);
    tms = mode;
    #(HALF_NS);
    tck = 1'b1;
    #(HALF_NS);
  endtask

  // TMS high, as it must be while TRST rises
  task automatic park();
    tms = 1'b1;
  endtask

  task automatic resume_low();
    tck = 1'b0;
    #(HALF_NS);
  endtask

endmodule
