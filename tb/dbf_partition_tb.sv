`timescale 1ns/1ps
// Self-checking testbench of dbf_partition at its own ports
module dbf_partition_tb;

  localparam int FRAME = 64;
  localparam int SUBBANDS = 16;
  localparam int T_READY = 96;
  localparam int BANK_WORDS = 256;
  localparam int SWAP_WINDOW = 66;
  localparam int BIST_SLACK = 8;
  localparam int WATCHDOG_NS = 400000;

  localparam int MAX_FRAMES = 128;
  localparam int MAX_GROUPS = 8;
  localparam int MAX_SEGMENTS = 16;

  // Frame actions in the case files
  localparam int ACT_LOAD = 1;
  localparam int ACT_SWAP = 2;
  localparam int ACT_STATE = 3;
  localparam int ACT_RESET = 4;
  localparam int ACT_BIST_ENABLE = 5;

  // Clock
  real    period_ns;
  longint half_ps;
  logic   core_clk;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    half_ps = longint'(period_ns * 500.0 + 0.5);
    #(half_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(half_ps / 1000.0);
      core_clk = 1'b0;
      #(half_ps / 1000.0);
    end
  end

  // Design
  logic        rst_n;
  logic [23:0] elem_data;
  logic        elem_valid;
  logic        elem_sof;
  logic [91:0] sum_data;
  logic        sum_valid;
  logic        sum_sof;
  logic        wt_valid;
  logic [7:0]  wt_addr;
  logic [63:0] wt_data;
  logic        wt_swap;
  logic [1:0]  wt_state;
  logic        wt_bank;
  logic        bist_en;
  logic        bist_start;
  logic [5:0]  bist_sel;
  logic [5:0]  bist_done;
  logic [5:0]  bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dbf_partition dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .elem_data  (elem_data),
    .elem_valid (elem_valid),
    .elem_sof   (elem_sof),
    .sum_data   (sum_data),
    .sum_valid  (sum_valid),
    .sum_sof    (sum_sof),
    .wt_valid   (wt_valid),
    .wt_addr    (wt_addr),
    .wt_data    (wt_data),
    .wt_swap    (wt_swap),
    .wt_state   (wt_state),
    .wt_bank    (wt_bank),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_sel   (bist_sel),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Cycles: at a falling edge `cycle` is the number of the rising edge just passed, and
  // inputs driven there are sampled by rising edge cycle + 1
  longint cycle = 0;
  logic   rst_sampled = 1'b1;
  logic   bist_sampled = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    rst_sampled = rst_n;
    bist_sampled = bist_en;
  end

  int errors = 0;
  bit armed = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_cycle(input longint k);
    while (cycle < k)
      @(negedge core_clk);
  endtask

  // Case files
  string test_name;
  string case_dir;

  logic [23:0] frame_mem [MAX_FRAMES * FRAME];
  logic [63:0] sched_mem [MAX_FRAMES];
  logic [63:0] weight_mem [MAX_GROUPS * BANK_WORDS];
  logic [91:0] expect_mem [MAX_FRAMES * SUBBANDS];
  logic [31:0] plan_mem [1 + 3 * MAX_SEGMENTS];
  int segment_first [MAX_SEGMENTS];
  int segment_count [MAX_SEGMENTS];
  int segment_expect [MAX_SEGMENTS];
  string path_list [5] = '{"plan.hex", "frames.hex", "sched.hex", "weights.hex", "expect.hex"};

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    int segments;
    string path;
    case_dir = {"tests/cases/partition/", test_name};
    foreach (plan_mem[i])
      plan_mem[i] = '0;
    foreach (sched_mem[i])
      sched_mem[i] = '0;
    foreach (frame_mem[i])
      frame_mem[i] = '0;
    foreach (weight_mem[i])
      weight_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    foreach (path_list[i]) begin
      path = {case_dir, "/", path_list[i]};
      if (!file_exists(path))
        fail($sformatf("case file %s missing", path));
    end
    $readmemh({case_dir, "/plan.hex"}, plan_mem);
    $readmemh({case_dir, "/frames.hex"}, frame_mem);
    $readmemh({case_dir, "/sched.hex"}, sched_mem);
    $readmemh({case_dir, "/weights.hex"}, weight_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    segments = plan_mem[0];
    if (segments == 0 || segments > MAX_SEGMENTS)
      fail($sformatf("case %s has %0d segments", test_name, segments));
    for (int s = 0; s < segments && s < MAX_SEGMENTS; s++) begin
      segment_first[s] = plan_mem[1 + 3 * s];
      segment_count[s] = plan_mem[2 + 3 * s];
      segment_expect[s] = plan_mem[3 + 3 * s];
    end
  endtask

  // Schedule word of a frame
  function automatic int s_gap(input logic [63:0] w);
    return int'(w[15:0]);
  endfunction
  function automatic bit s_sent(input logic [63:0] w);
    return w[16];
  endfunction
  function automatic bit s_pulse(input logic [63:0] w);
    return w[17];
  endfunction
  function automatic bit s_extra_sof(input logic [63:0] w);
    return w[18];
  endfunction
  function automatic bit s_nostart(input logic [63:0] w);
    return w[19];
  endfunction
  function automatic int s_drop(input logic [63:0] w);
    return int'(w[25:20]);
  endfunction
  function automatic bit s_from_burst(input logic [63:0] w);
    return w[27];
  endfunction
  function automatic int s_action(input logic [63:0] w);
    return int'(w[31:28]);
  endfunction
  function automatic int s_offset(input logic [63:0] w);
    return int'($signed(w[47:32]));
  endfunction
  function automatic int s_value(input logic [63:0] w);
    return int'(w[63:48]);
  endfunction

  // Weight port: one process drives wt_* from requests keyed by the sampling edge. Between
  // writes wt_addr and wt_data carry noise, which must not reach a bank.
  int     load_word [longint];
  bit     swap_at [longint];
  int     state_at [longint];
  longint swap_due [$];

  always @(negedge core_clk) begin
    longint e;
    e = cycle + 1;
    if (load_word.exists(e)) begin
      wt_valid = 1'b1;
      wt_addr = 8'(load_word[e] % BANK_WORDS);
      wt_data = weight_mem[load_word[e]];
      load_word.delete(e);
    end else begin
      wt_valid = 1'b0;
      wt_addr = 8'($urandom);
      wt_data = {$urandom, $urandom};
    end
    wt_swap = swap_at.exists(e);
    if (swap_at.exists(e)) begin
      swap_at.delete(e);
      swap_due.push_back(e);
    end
    if (state_at.exists(e)) begin
      wt_state = 2'(state_at[e]);
      state_at.delete(e);
    end
  end

  // Writes of a group at edges first .. first + 255, the swap right after the last one
  function automatic void plan_load(input int group, input longint first);
    for (int a = 0; a < BANK_WORDS; a++)
      load_word[first + a] = group * BANK_WORDS + a;
    swap_at[first + BANK_WORDS] = 1;
  endfunction

  // With the input idle: load and swap, and wait until the swap has been taken
  task automatic load_idle(input int group);
    longint first;
    first = cycle + 2;
    plan_load(group, first);
    wait_cycle(first + BANK_WORDS + SWAP_WINDOW + 4);
  endtask

  task automatic swap_idle();
    longint e;
    e = cycle + 2;
    swap_at[e] = 1;
    wait_cycle(e + SWAP_WINDOW + 4);
  endtask

  task automatic state_idle(input int state);
    longint e;
    e = cycle + 2;
    state_at[e] = state;
    wait_cycle(e + 4);
  endtask

  // Active bank: after a reset and after BIST enable falls it is bank 0, and it changes
  // once for every wt_swap, within SWAP_WINDOW cycles; while BIST is enabled it is not
  // judged
  logic   bank_expect = 1'b0;
  longint bank_free_until = 0;

  always @(negedge core_clk) begin
    if (armed)
      check_bank();
  end

  function automatic void check_bank();
    if (!rst_sampled) begin
      swap_due.delete();
      bank_expect = 1'b0;
      if (wt_bank !== 1'b0)
        fail("wt_bank not 0 after a reset");
      return;
    end
    if (bist_sampled) begin
      swap_due.delete();
      bank_free_until = cycle + 2;
      return;
    end
    if (cycle <= bank_free_until) begin
      bank_expect = 1'b0;
      return;
    end
    if (wt_bank !== bank_expect) begin
      if (swap_due.size() > 0 && cycle > swap_due[0]) begin
        bank_expect = wt_bank;
        void'(swap_due.pop_front());
      end else begin
        fail($sformatf("wt_bank %b without a swap, expected %b", wt_bank, bank_expect));
        bank_expect = wt_bank;
      end
    end else if (swap_due.size() > 0 && cycle >= swap_due[0] + SWAP_WINDOW) begin
      fail($sformatf("swap at cycle %0d not taken within %0d cycles", swap_due[0], SWAP_WINDOW));
      void'(swap_due.pop_front());
    end
  endfunction

  // Element sums against the model: each sent frame is a burst of 16 cycles, a fixed
  // number of cycles after its elem_sof, measured on the first frame
  longint due_sof [$];
  int     due_index [$];
  int     next_index = 0;
  int     latency = 0;
  bit     burst_active = 0;
  int     burst_index = 0;
  int     burst_subband = 0;
  longint quiet_from = 0;
  int     frames_done = 0;

  always @(negedge core_clk) begin
    if (armed)
      check_sums();
  end

  function automatic void check_subband();
    logic [91:0] expected;
    expected = expect_mem[burst_index * SUBBANDS + burst_subband];
    if (sum_sof !== (burst_subband == 0))
      fail($sformatf("frame %0d subband %0d: sum_sof %b", burst_index, burst_subband, sum_sof));
    if (sum_data !== expected)
      fail($sformatf("frame %0d subband %0d: sum_data %023h, expected %023h", burst_index,
                     burst_subband, sum_data, expected));
    burst_subband++;
    if (burst_subband == SUBBANDS) begin
      burst_active = 0;
      frames_done++;
    end
  endfunction

  function automatic void check_sums();
    if (sum_sof === 1'b1 && sum_valid !== 1'b1)
      fail("sum_sof without sum_valid");
    if (cycle < quiet_from)
      return;
    if (burst_active) begin
      if (sum_valid !== 1'b1) begin
        fail($sformatf("frame %0d subband %0d missing", burst_index, burst_subband));
        burst_active = 0;
      end else begin
        check_subband();
      end
    end else if (sum_valid !== 1'b0) begin
      if (due_sof.size() == 0) begin
        fail("sum_valid with no frame due");
      end else if (sum_sof !== 1'b1) begin
        fail("burst without sum_sof");
      end else begin
        if (latency == 0) begin
          latency = int'(cycle - due_sof[0]);
          $display("sum latency from elem_sof: %0d cycles", latency);
          if (latency < FRAME || latency > 4 * FRAME)
            fail($sformatf("sum latency %0d cycles", latency));
        end else if (cycle - due_sof[0] != latency) begin
          fail($sformatf("frame %0d out %0d cycles after its elem_sof, earlier frames %0d",
                         due_index[0], cycle - due_sof[0], latency));
        end
        burst_active = 1;
        burst_index = due_index.pop_front();
        burst_subband = 0;
        void'(due_sof.pop_front());
        check_subband();
      end
    end else if (due_sof.size() > 0 && latency != 0 && cycle > due_sof[0] + latency) begin
      fail($sformatf("frame %0d did not come out %0d cycles after its elem_sof", due_index[0], latency));
      void'(due_sof.pop_front());
      void'(due_index.pop_front());
    end
  endfunction

  // Frames in flight are lost at `edge`; from edge + grace on nothing may come out
  function automatic void abort_sums(input longint edge_cycle, input int grace);
    due_sof.delete();
    due_index.delete();
    burst_active = 0;
    quiet_from = edge_cycle + grace;
  endfunction

  function automatic bit sums_idle();
    return !burst_active && due_sof.size() == 0;
  endfunction

  // Element input
  bit     stream_stop = 0;
  longint frame_sof [MAX_FRAMES];
  int     actions_running = 0;

  task automatic drive(input logic valid, input logic sof, input logic [23:0] data);
    @(negedge core_clk);
    elem_valid = valid;
    elem_sof = sof;
    elem_data = data;
  endtask

  // Between frames: stray elem_valid without elem_sof, or elem_sof without elem_valid
  task automatic drive_gap();
    int pick;
    pick = $urandom_range(0, 7);
    drive(pick == 0, pick == 1, 24'($urandom));
  endtask

  task automatic drive_frame(input int i);
    logic [63:0] w;
    logic valid;
    logic sof;
    int drop;
    w = sched_mem[i];
    drop = s_drop(w);
    for (int c = 0; c < FRAME; c++) begin
      if (stream_stop) begin
        elem_valid = 1'b0;
        elem_sof = 1'b0;
        return;
      end
      if (s_nostart(w)) begin
        valid = (c != 0);
        sof = (c == 0);
      end else begin
        valid = !(drop != 0 && (s_pulse(w) ? c == drop : c >= drop));
        sof = (c == 0) || (s_extra_sof(w) && c == 20);
      end
      drive(valid, sof, valid ? frame_mem[i * FRAME + c] : 24'($urandom));
      if (c == 0) begin
        if (cycle + 1 != frame_sof[i])
          fail($sformatf("frame %0d driven for edge %0d, planned %0d", i, cycle + 1, frame_sof[i]));
        if (s_sent(w)) begin
          due_sof.push_back(frame_sof[i]);
          due_index.push_back(next_index);
          next_index++;
        end
      end
    end
  endtask

  // Waits for the falling edge after rising edge k, which drives what edge k + 1 samples
  task automatic wait_action(input int i, input longint k);
    if (cycle >= k)
      fail($sformatf("frame %0d: action planned for edge %0d, now %0d", i, k + 1, cycle));
    wait_cycle(k);
  endtask

  task automatic frame_action(input int i);
    logic [63:0] w;
    longint target;
    int value;
    w = sched_mem[i];
    value = s_value(w);
    if (s_from_burst(w)) begin
      wait_cycle(frame_sof[i]);
      if (latency == 0)
        fail($sformatf("frame %0d: action in the sum burst before the latency is known", i));
      target = frame_sof[i] + latency + s_offset(w);
    end else begin
      target = frame_sof[i] + s_offset(w);
    end
    case (s_action(w))
      ACT_LOAD: begin
        wait_action(i, target - BANK_WORDS - 2);
        if (!stream_stop)
          plan_load(value, target - BANK_WORDS);
      end
      ACT_SWAP: begin
        wait_action(i, target - 2);
        if (!stream_stop)
          swap_at[target] = 1;
      end
      ACT_STATE: begin
        wait_action(i, target - 2);
        if (!stream_stop)
          state_at[target] = value;
      end
      ACT_RESET: begin
        wait_action(i, target - 1);
        stream_stop = 1;
        rst_n = 1'b0;
        abort_sums(target, 0);
        // With a group in the high byte, a shadow load from the first cycle after the reset
        if (value >> 8 != 0)
          plan_load((value >> 8) - 1, target + (value & 255));
        core_cycles(value & 255);
        rst_n = 1'b1;
        if (value >> 8 != 0)
          wait_cycle(target + (value & 255) + BANK_WORDS + SWAP_WINDOW + 4);
      end
      ACT_BIST_ENABLE: begin
        wait_action(i, target - 1);
        stream_stop = 1;
        bist_en = 1'b1;
        abort_sums(target, 1);
        core_cycles(value);
        bist_en = 1'b0;
      end
      default:
        fail($sformatf("frame %0d: unknown action %0d", i, s_action(w)));
    endcase
    actions_running--;
  endtask

  // One process drives every segment
  bit stream_request = 0;
  int stream_segment = 0;

  task automatic stream(input int s);
    stream_segment = s;
    stream_request = 1;
    wait (stream_request == 0);
  endtask

  initial begin
    forever begin
      wait (stream_request == 1);
      stream_body(stream_segment);
      stream_request = 0;
    end
  end

  task automatic stream_body(input int s);
    int first;
    int last;
    first = segment_first[s];
    last = first + segment_count[s] - 1;
    stream_stop = 0;
    next_index = segment_expect[s];
    // From a falling edge the next drive is sampled two rising edges on
    @(negedge core_clk);
    for (int i = first; i <= last; i++) begin
      if (i == first)
        frame_sof[i] = cycle + 2 + s_gap(sched_mem[i]);
      else
        frame_sof[i] = frame_sof[i - 1] + FRAME + s_gap(sched_mem[i]);
    end
    for (int i = first; i <= last; i++) begin
      if (s_action(sched_mem[i]) != 0) begin
        automatic int frame = i;
        actions_running++;
        fork
          frame_action(frame);
        join_none
      end
    end
    for (int i = first; i <= last; i++) begin
      while (!stream_stop && cycle + 2 < frame_sof[i])
        drive_gap();
      if (stream_stop)
        break;
      drive_frame(i);
    end
    drive(1'b0, 1'b0, 24'($urandom));
  endtask

  // Every frame due has come out, every action has finished, and the output is quiet
  task automatic drain();
    longint limit;
    limit = cycle + 4000;
    while ((!sums_idle() || actions_running != 0) && cycle < limit)
      @(negedge core_clk);
    if (!sums_idle())
      fail("frames due at sum_data never came");
    if (actions_running != 0)
      fail("frame actions still running");
    core_cycles(100);
  endtask

  // After a cut: the actions have ended, then the history sweep
  task automatic recover();
    drain();
    core_cycles(2 * T_READY);
  endtask

  // Reset and start-up
  task automatic start_up();
    rst_n = 1'b0;
    elem_valid = 1'b0;
    elem_sof = 1'b0;
    elem_data = '0;
    wt_state = 2'd0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    bist_sel = 6'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    // Outputs are judged once the reset has acted
    core_cycles(20);
    armed = 1;
    if (sum_valid !== 1'b0 || wt_bank !== 1'b0 || bist_done !== 6'd0 || bist_fail !== 6'd0)
      fail($sformatf("in reset: sum_valid %b wt_bank %b bist_done %b bist_fail %b", sum_valid,
                     wt_bank, bist_done, bist_fail));
    @(negedge core_clk);
    rst_n = 1'b1;
    core_cycles(2 * T_READY);
  endtask

  task automatic pulse_reset(input int cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    abort_sums(cycle + 1, 0);
    core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // BIST: one run of the selected engines. Every status bit is cleared at the start, a
  // selected engine is done 10N to 10N + 8 cycles after the edge that samples the start,
  // and no other engine becomes done. With `hold`, start stays high until well after the
  // run, and no engine may start again.
  function automatic int bist_words(input int macro);
    case (macro)
      0, 1: return 256;
      2, 3: return 64;
      default: return 32;
    endcase
  endfunction

  task automatic bist_run(input logic [5:0] select, input bit hold);
    longint start_edge;
    longint done_edge [6];
    longint last_edge;
    logic [5:0] previous;
    last_edge = 0;
    for (int m = 0; m < 6; m++) begin
      done_edge[m] = -1;
      if (select[m] && 10 * bist_words(m) + BIST_SLACK > last_edge)
        last_edge = 10 * bist_words(m) + BIST_SLACK;
    end
    @(negedge core_clk);
    bist_sel = select;
    core_cycles(2);
    bist_start = 1'b1;
    start_edge = cycle + 1;
    last_edge += start_edge;
    if (!hold) begin
      @(negedge core_clk);
      bist_start = 1'b0;
    end
    previous = bist_done;
    while (cycle < last_edge + 40) begin
      @(negedge core_clk);
      if (bist_fail !== 6'd0)
        fail($sformatf("bist_fail %b in a run of %b", bist_fail, select));
      if (cycle == start_edge + 2 && bist_done !== 6'd0)
        fail($sformatf("bist_done %b not cleared by the start of a run of %b", bist_done, select));
      if (cycle > start_edge + 2) begin
        for (int m = 0; m < 6; m++) begin
          if (bist_done[m] === 1'b1 && previous[m] !== 1'b1) begin
            if (!select[m])
              fail($sformatf("macro %0d done in a run of %b", m, select));
            else if (done_edge[m] >= 0)
              fail($sformatf("macro %0d done twice", m));
            done_edge[m] = cycle;
          end else if (bist_done[m] !== 1'b1 && previous[m] === 1'b1) begin
            fail($sformatf("macro %0d no longer done, run of %b", m, select));
          end
        end
      end
      previous = bist_done;
    end
    for (int m = 0; m < 6; m++) begin
      if (select[m]) begin
        if (done_edge[m] < 0)
          fail($sformatf("macro %0d never done", m));
        else if (done_edge[m] - start_edge < 10 * bist_words(m)
                 || done_edge[m] - start_edge > 10 * bist_words(m) + BIST_SLACK)
          fail($sformatf("macro %0d of %0d words done %0d cycles after the start", m, bist_words(m),
                         done_edge[m] - start_edge));
        else
          $display("BIST of macro %0d: done %0d cycles after the start", m, done_edge[m] - start_edge);
      end
    end
    if (hold) begin
      @(negedge core_clk);
      bist_start = 1'b0;
      core_cycles(20);
      if (bist_done !== select)
        fail($sformatf("bist_done %b after start fell, run of %b", bist_done, select));
    end
  endtask

  // A run stopped by enable. The engines take the start one edge after the partition samples
  // it, write N words in the first element and then run 2N operations an element, so an
  // enable sampled low at start_edge + 1 + N + 2N*k meets the first read of element k + 1.
  // Nothing may read done or failing afterwards.
  task automatic bist_stop(input int first, input int k, input int offset);
    logic [5:0] select;
    longint start_edge;
    longint stop_edge;
    int words;
    select = 6'(3 << first);
    words = bist_words(first);
    @(negedge core_clk);
    bist_en = 1'b1;
    bist_sel = select;
    core_cycles(2);
    bist_start = 1'b1;
    start_edge = cycle + 1;
    @(negedge core_clk);
    bist_start = 1'b0;
    stop_edge = start_edge + 1 + words + 2 * words * k + offset;
    wait_cycle(stop_edge - 1);
    bist_en = 1'b0;
    repeat (12) begin
      @(negedge core_clk);
      if ((bist_done & select) !== 6'd0 || bist_fail !== 6'd0) begin
        fail($sformatf("BIST of %b stopped %0d cycles after the start (%0d from element %0d): %s %b %s %b",
                       select, stop_edge - start_edge, offset, k + 1, "bist_done", bist_done, "bist_fail",
                       bist_fail));
        break;
      end
    end
  endtask

  // Status held for `cycles`
  task automatic bist_hold(input logic [5:0] done, input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (bist_done !== done || bist_fail !== 6'd0)
        fail($sformatf("bist_done %b bist_fail %b, expected done %b", bist_done, bist_fail, done));
    end
  endtask

  // Tests
  task automatic test_stream();
    start_up();
    load_idle(0);
    stream(0);
    drain();
    stream(1);
    drain();
  endtask

  task automatic test_switch();
    start_up();
    load_idle(0);
    stream(0);
    drain();
    state_idle(0);
    load_idle(3);
    stream(1);
    drain();
    swap_idle();
    stream(2);
    drain();
  endtask

  task automatic test_dropped();
    start_up();
    load_idle(0);
    stream(0);
    drain();
  endtask

  task automatic test_bist();
    start_up();
    bist_en = 1'b1;
    core_cycles(4);

    // One macro at a time, with frames at the input during the first runs
    fork
      stream(0);
      for (int m = 0; m < 6; m++)
        bist_run(6'(1 << m), 1'b0);
    join
    drain();

    // All six with start held high: each runs once
    bist_run(6'h3F, 1'b1);

    // Enable low: the status stays, and a start runs nothing
    @(negedge core_clk);
    bist_en = 1'b0;
    bist_hold(6'h3F, 20);
    bist_start = 1'b1;
    bist_hold(6'h3F, 4);
    bist_start = 1'b0;
    bist_hold(6'h3F, 100);

    // A reset clears the status
    pulse_reset(1);
    core_cycles(2);
    bist_hold(6'h00, 200);

    // Data path back: banks reloaded, cleared histories
    core_cycles(2 * T_READY);
    load_idle(0);
    stream(1);
    drain();
  endtask

  // Stops at each March C- element boundary of both macros of each kind, and a cycle either
  // side. The boundaries go from the last to the first, so that the stops at element 1 find
  // the output registers holding ones, as they can after live data, and not the zeros that a
  // March C- run reads first.
  task automatic test_bist_stop();
    int first [3] = '{0, 2, 4};
    start_up();
    foreach (first[i])
      for (int k = 3; k >= 0; k--)
        for (int offset = -1; offset <= 1; offset++)
          bist_stop(first[i], k, offset);
  endtask

  task automatic test_cut();
    start_up();
    load_idle(0);
    stream(0);
    recover();
    swap_idle();
    stream(1);
    recover();
    load_idle(1);
    stream(2);
    recover();
    stream(3);
    recover();
    load_idle(2);
    stream(4);
    recover();
    load_idle(1);
    stream(5);
    drain();
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    elem_valid = 1'b0;
    elem_sof = 1'b0;
    elem_data = '0;
    wt_state = 2'd0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    bist_sel = 6'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    #0.1;
    $display("test %s, core clock period %0d ps", test_name, 2 * half_ps);
    if (test_name != "bist_stop")
      load_case();
    case (test_name)
      "stream": test_stream();
      "switch": test_switch();
      "dropped": test_dropped();
      "bist": test_bist();
      "cut": test_cut();
      "bist_stop": test_bist_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail("watchdog");
    finish();
  end

  function automatic void finish();
    $display("%0d frames compared, %0d core cycles", frames_done, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
