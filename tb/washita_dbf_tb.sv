`timescale 1ns/1ps
// Self-checking top-level testbench of washita_dbf
module washita_dbf_tb;

  // Latencies of the RTL. T_WR is the west-edge register, the partition's input register
  // and its weight-read offset of 25 slot cycles.
  localparam int T_WR = 27;
  localparam int T_OUT = 0;
  localparam int T_READY = 96;

  localparam int FRAME = 64;
  localparam int SWITCH_LAST_WRITE_MIN = 260;
  localparam int SWITCH_LAST_WRITE_MAX = 263;
  localparam int BIST_CYCLES_MAX = 2700;
  localparam int BIST_SLACK = 8;
  // Synchronizers at both ends of a BIST run and the poll: five tck periods
  localparam int BIST_SYNC = 5 * 21;
  localparam int WATCHDOG_NS = 1000000;
  localparam longint TCK_PS = 20000;

  localparam logic [14:0] ADDR_ID = 15'h4000;
  localparam logic [14:0] ADDR_STEER = 15'h4004;
  localparam logic [14:0] ADDR_BAND_SWITCH = 15'h4008;
  localparam logic [14:0] ADDR_STATUS = 15'h400C;
  localparam logic [31:0] ID_VALUE = 32'h44424631;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DBF0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [27:0] ALL_MACROS = 28'hFFFFFFF;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Frame actions in the case files
  localparam int ACT_SWITCH = 1;
  localparam int ACT_SWITCH_REFUSED = 2;
  localparam int ACT_STEER = 3;
  localparam int ACT_LIBRARY_WRITE = 4;
  localparam int ACT_STATUS_RUNNING = 5;
  localparam int ACT_CORE_RESET = 6;
  localparam int ACT_HCLK_RESET = 7;
  localparam int ACT_TAP_RESET = 8;
  localparam int ACT_BIST_ENABLE = 9;
  localparam int ACT_SWITCH_SWEPT = 10;

  localparam int MAX_FRAMES = 512;
  localparam int MAX_LIBRARY = 8192;
  localparam int PLAN_WORDS = 256;

  // Clocks
  real    period_ns;
  longint core_half_ps;
  longint core_period_ps;
  longint core_first_ps;
  longint hclk_first_ps;
  longint hclk_period_ps;
  logic   core_clk;
  logic   hclk;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    core_half_ps = longint'(period_ns * 500.0 + 0.5);
    core_period_ps = 2 * core_half_ps;
    // Core edges fall on odd picoseconds and hclk edges on even ones, so no two coincide
    core_first_ps = core_half_ps | 1;
    #(core_first_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_half_ps / 1000.0);
      core_clk = 1'b0;
      #(core_half_ps / 1000.0);
    end
  end

  initial begin
    hclk = 1'b0;
    hclk_period_ps = 4000;
    hclk_first_ps = 1300;
    #(hclk_first_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #(hclk_period_ps / 2000.0);
      hclk = 1'b0;
      #(hclk_period_ps / 2000.0);
    end
  end

  // Design
  logic        core_rst_n;
  logic [95:0] elem_data;
  logic        elem_valid;
  logic        elem_sof;
  logic [31:0] beam_data;
  logic        beam_valid;
  logic        beam_id;
  logic        beam_sof;
  logic        hresetn;
  logic        hsel;
  logic [14:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  washita_dbf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .elem_data  (elem_data),
    .elem_valid (elem_valid),
    .elem_sof   (elem_sof),
    .beam_data  (beam_data),
    .beam_valid (beam_valid),
    .beam_id    (beam_id),
    .beam_sof   (beam_sof),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  dbf_tb_ahb_master u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_first_ps  (core_first_ps),
    .core_period_ps (core_period_ps),
    .hclk_period_ps (hclk_period_ps),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp)
  );

  dbf_tb_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  dbf_tb_beam_checker #(.T_OUT(T_OUT)) u_check (
    .core_clk       (core_clk),
    .core_first_ps  (core_first_ps),
    .core_period_ps (core_period_ps),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .beam_id        (beam_id),
    .beam_sof       (beam_sof)
  );

  // Time and core cycles
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
  endfunction

  // $realtime goes into a real on its own: inside an expression it loses its fraction
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Core cycle k is the rising edge at core_first_ps + k * core_period_ps
  function automatic longint cycle_at(input longint t_ps);
    return (t_ps - core_first_ps) / core_period_ps;
  endfunction

  function automatic longint cycle_now();
    return cycle_at(now_ps());
  endfunction

  // Rising edge that samples what the next falling-edge drive puts on the inputs
  function automatic longint next_drive_edge();
    longint first_fall;
    longint t;
    t = now_ps();
    first_fall = core_first_ps + core_half_ps;
    if (t < first_fall)
      return 1;
    return (t - first_fall) / core_period_ps + 2;
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (cycle_now() < cycle)
      @(negedge core_clk);
  endtask

  // Case files
  string test_name;
  string case_dir;

  logic [95:0] frame_mem [MAX_FRAMES * FRAME];
  logic [63:0] sched_mem [MAX_FRAMES];
  logic [47:0] library_mem [MAX_LIBRARY];
  logic [31:0] plan_mem [PLAN_WORDS];
  int group_start [32];
  int group_count [32];
  int segment_first [64];
  int segment_count [64];
  int segment_expect [64];
  int segments_total = 0;
  string path_list [5] = '{"plan.hex", "frames.hex", "sched.hex", "library.hex", "expect.hex"};

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    int groups;
    int segments;
    int p;
    string path;
    case_dir = {"tests/cases/", test_name};
    for (int i = 0; i < PLAN_WORDS; i++)
      plan_mem[i] = '0;
    foreach (sched_mem[i])
      sched_mem[i] = '0;
    foreach (library_mem[i])
      library_mem[i] = '0;
    foreach (frame_mem[i])
      frame_mem[i] = '0;
    foreach (path_list[i]) begin
      path = {case_dir, "/", path_list[i]};
      if (!file_exists(path))
        fail($sformatf("case file %s missing", path));
    end
    $readmemh({case_dir, "/plan.hex"}, plan_mem);
    $readmemh({case_dir, "/frames.hex"}, frame_mem);
    $readmemh({case_dir, "/sched.hex"}, sched_mem);
    $readmemh({case_dir, "/library.hex"}, library_mem);
    u_check.load({case_dir, "/expect.hex"});
    groups = plan_mem[0];
    p = 1;
    for (int g = 0; g < groups; g++) begin
      group_start[g] = plan_mem[p];
      group_count[g] = plan_mem[p + 1];
      p += 2;
    end
    segments = plan_mem[p];
    segments_total = segments;
    p++;
    for (int s = 0; s < segments; s++) begin
      segment_first[s] = plan_mem[p];
      segment_count[s] = plan_mem[p + 1];
      segment_expect[s] = plan_mem[p + 2];
      p += 3;
    end
    if (groups == 0 && segments == 0)
      fail($sformatf("case %s has no plan", test_name));
  endtask

  // Schedule word of a frame
  function automatic int s_gap(input logic [63:0] w);
    return int'(w[15:0]);
  endfunction
  function automatic bit s_anchored(input logic [63:0] w);
    return w[16];
  endfunction
  function automatic bit s_sent(input logic [63:0] w);
    return w[17];
  endfunction
  function automatic bit s_measure(input logic [63:0] w);
    return w[18];
  endfunction
  function automatic bit s_pulse(input logic [63:0] w);
    return w[19];
  endfunction
  function automatic bit s_extra_sof(input logic [63:0] w);
    return w[20];
  endfunction
  function automatic bit s_ghost(input logic [63:0] w);
    return w[21];
  endfunction
  function automatic bit s_nostart(input logic [63:0] w);
    return w[22];
  endfunction
  function automatic bit s_after(input logic [63:0] w);
    return w[29];
  endfunction
  function automatic int s_drop(input logic [63:0] w);
    return int'(w[28:23]);
  endfunction
  function automatic int s_gen(input logic [63:0] w);
    return int'(w[35:32]);
  endfunction
  function automatic int s_action(input logic [63:0] w);
    return int'(w[39:36]);
  endfunction
  function automatic int s_value(input logic [63:0] w);
    return int'(w[51:40]);
  endfunction
  function automatic int s_distance(input logic [63:0] w);
    return int'(w[63:52]);
  endfunction

  // Band switches accepted so far, by the core cycle of edge E
  longint switch_edge [256];
  longint switch_edge_ps [256];
  bit     switch_exact [256];
  int     switch_count = 0;
  int     switch_figure = -1;
  int     bank_bits = -1;

  function automatic void record_switch(input longint edge_ps);
    switch_edge[switch_count % 256] = cycle_at(edge_ps);
    switch_edge_ps[switch_count % 256] = edge_ps;
    switch_exact[switch_count % 256] = 0;
    switch_count++;
  endfunction

  // Phase sweep. Each swept switch gets its own distance from E to the weight read of its
  // first new frame, 264 to 327 cycles, so that E meets each phase of the frame once. E
  // falls only on an hclk edge, which only 15 or 16 of a frame's 64 cycles hold, so the
  // distances are matched to the switches over the cycles that do.
  int     sweep_distance [MAX_FRAMES];
  int     sweep_frame [FRAME];
  longint sweep_read [FRAME];
  int     sweep_owner [FRAME];
  int     sweep_taken [FRAME];
  int     sweep_count = 0;
  int     sweep_hits [FRAME];

  // Cycle of the frame, counted from the edge that samples elem_sof, in which E falls
  function automatic int sweep_phase(input longint distance);
    return int'(((T_WR - distance) % FRAME + FRAME) % FRAME);
  endfunction

  // Every frame's weight read is checked against the switch windows when it happens: a
  // frame of the newest band must start its weight reads at least 264 cycles after E, a
  // frame of the band before at most 259 cycles after E. The last shadow write lands 260
  // to 263 cycles after E, so only these placements are predictable. A swept switch is
  // held to the exact boundary instead, with the last write at 263 cycles, because its E
  // is placed on a known hclk edge and the request is caught at the next core edge.
  longint gen_read [$];
  int     gen_frame [$];
  int     gen_value [$];
  bit     gen_measure [$];

  always @(negedge core_clk) begin
    while (gen_read.size() > 0 && cycle_now() >= gen_read[0]) begin
      check_generation(gen_read[0], gen_frame[0], gen_value[0], gen_measure[0]);
      void'(gen_read.pop_front());
      void'(gen_frame.pop_front());
      void'(gen_value.pop_front());
      void'(gen_measure.pop_front());
    end
  end

  function automatic void check_generation(input longint read_cycle, input int frame, input int gen,
                                           input bit measure);
    longint distance;
    bit exact;
    if (switch_count == 0) begin
      if (gen != 0)
        fail($sformatf("frame %0d expects switch %0d before any switch", frame, gen));
      return;
    end
    distance = read_cycle - switch_edge[(switch_count - 1) % 256];
    exact = switch_exact[(switch_count - 1) % 256];
    if (gen == switch_count % 16) begin
      if (distance < SWITCH_LAST_WRITE_MAX + 1)
        fail($sformatf("frame %0d reads weights %0d cycles after E, too early for the new band",
                       frame, distance));
      if (measure && exact) begin
        $display("band switch: frame %0d reads the new band %0d cycles after E, E in cycle %0d of a frame",
                 frame, distance, sweep_phase(distance));
        if (distance <= SWITCH_LAST_WRITE_MAX + FRAME)
          sweep_hits[distance - SWITCH_LAST_WRITE_MAX - 1]++;
      end else if (measure) begin
        $display("band switch: frame %0d reads the new band %0d cycles after E", frame, distance);
      end
      if (measure && distance > switch_figure)
        switch_figure = int'(distance);
    end else if (gen == (switch_count - 1) % 16) begin
      if (distance > (exact ? SWITCH_LAST_WRITE_MAX : SWITCH_LAST_WRITE_MIN - 1))
        fail($sformatf("frame %0d reads weights %0d cycles after E, too late for the old band",
                       frame, distance));
    end else begin
      fail($sformatf("frame %0d expects switch %0d, %0d switches accepted", frame, gen, switch_count));
    end
  endfunction

  // Element input
  bit     stream_stop = 0;
  longint last_drive_edge = 0;
  longint frame_sof [MAX_FRAMES];
  bit     launched [MAX_FRAMES];
  int     actions_running = 0;

  task automatic drive_core(input logic valid, input logic sof, input logic [95:0] data);
    @(negedge core_clk);
    elem_valid = valid;
    elem_sof = sof;
    elem_data = data;
    last_drive_edge = cycle_now() + 1;
  endtask

  function automatic logic [95:0] noise96();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Between frames: stray elem_valid without elem_sof, or elem_sof without elem_valid
  task automatic drive_gap();
    int pick;
    pick = $urandom_range(0, 7);
    drive_core(pick == 0, pick == 1, noise96());
  endtask

  task automatic drive_idle();
    elem_valid = 1'b0;
    elem_sof = 1'b0;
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
        drive_idle();
        return;
      end
      if (s_nostart(w)) begin
        valid = (c != 0);
        sof = (c == 0);
      end else begin
        valid = !(drop != 0 && (s_pulse(w) ? c == drop : c >= drop));
        sof = (c == 0) || (s_extra_sof(w) && c == 20);
      end
      drive_core(valid, sof, valid ? frame_mem[i * FRAME + c] : noise96());
      if (c == 0) begin
        if (last_drive_edge != frame_sof[i])
          fail($sformatf("frame %0d driven at cycle %0d, planned %0d", i, last_drive_edge, frame_sof[i]));
        if (!s_ghost(w) && !s_nostart(w)) begin
          if (s_sent(w))
            u_check.expect_frame(frame_sof[i]);
          gen_read.push_back(frame_sof[i] + T_WR);
          gen_frame.push_back(i);
          gen_value.push_back(s_gen(w));
          gen_measure.push_back(s_measure(w));
        end
      end
    end
  endtask

  // Starts the actions of the frames whose start is known from here
  task automatic plan_ahead(input int i, input int last);
    longint sof;
    logic [63:0] w;
    sof = frame_sof[i];
    for (int j = i; j <= last; j++) begin
      w = sched_mem[j];
      if (j > i) begin
        if (s_anchored(w))
          break;
        sof = sof + FRAME + s_gap(w);
      end
      if (s_action(w) != 0 && !launched[j]) begin
        automatic int frame = j;
        automatic longint target = s_after(w) ? sof + s_distance(w) : sof + T_WR - s_distance(w);
        if (s_action(w) == ACT_SWITCH_SWEPT)
          target = sof + T_WR - sweep_distance[j];
        launched[j] = 1;
        actions_running++;
        fork
          frame_action(frame, target);
        join_none
      end
    end
  endtask

  // Phase sweep plan, made when a segment's first frame is placed
  function automatic bit hclk_edge_in(input longint cycle);
    longint start_ps;
    longint edge_ps;
    start_ps = core_first_ps + cycle * core_period_ps;
    edge_ps = hclk_first_ps + (start_ps - hclk_first_ps + hclk_period_ps - 1) / hclk_period_ps * hclk_period_ps;
    return cycle_at(edge_ps) == cycle;
  endfunction

  // Augmenting path from switch s, breadth first over the phases
  function automatic bit sweep_augment(input int s);
    int queue [FRAME];
    int from [FRAME];
    bit tried [FRAME];
    int tail;
    int owner;
    int d;
    int previous;
    foreach (tried[e])
      tried[e] = 0;
    tail = 0;
    owner = s;
    for (int head = 0; head <= tail; head++) begin
      for (int e = 0; e < FRAME; e++) begin
        if (!tried[e] && hclk_edge_in(sweep_read[owner] - SWITCH_LAST_WRITE_MAX - 1 - e)) begin
          tried[e] = 1;
          from[e] = owner;
          queue[tail] = e;
          tail++;
        end
      end
      if (head == tail)
        return 0;
      d = queue[head];

      // Free phase: each switch on the path takes the phase through which it was reached
      if (sweep_owner[d] < 0) begin
        for (int step = 0; step < FRAME; step++) begin
          owner = from[d];
          previous = sweep_taken[owner];
          sweep_owner[d] = owner;
          sweep_taken[owner] = d;
          if (owner == s)
            return 1;
          d = previous;
        end
      end
      owner = sweep_owner[d];
    end
    return 0;
  endfunction

  function automatic void sweep_plan(input int first, input int last);
    longint sof;
    logic [63:0] w;
    int matched;
    sweep_count = 0;
    sof = frame_sof[first];
    for (int j = first; j <= last; j++) begin
      w = sched_mem[j];
      if (j > first) begin
        if (s_anchored(w))
          break;
        sof = sof + FRAME + s_gap(w);
      end
      if (s_action(w) == ACT_SWITCH_SWEPT) begin
        // mid-window until matched
        sweep_distance[j] = SWITCH_LAST_WRITE_MAX + 1 + FRAME / 2;
        if (sweep_count < FRAME) begin
          sweep_frame[sweep_count] = j;
          sweep_read[sweep_count] = sof + T_WR;
        end
        sweep_count++;
      end
    end
    if (sweep_count == 0)
      return;
    if (sweep_count != FRAME)
      fail($sformatf("%0d swept switches in a segment, expected one per phase", sweep_count));

    foreach (sweep_owner[d]) begin
      sweep_owner[d] = -1;
      sweep_taken[d] = -1;
    end
    matched = 0;
    for (int s = 0; s < sweep_count && s < FRAME; s++)
      matched += int'(sweep_augment(s));
    if (matched != FRAME)
      fail($sformatf("hclk edges give only %0d of the %0d phases to the swept switches", matched, FRAME));
    foreach (sweep_owner[d])
      if (sweep_owner[d] >= 0)
        sweep_distance[sweep_frame[sweep_owner[d]]] = SWITCH_LAST_WRITE_MAX + 1 + d;
    foreach (sweep_hits[d])
      sweep_hits[d] = 0;
  endfunction

  // Every phase must have given exactly one first new frame
  function automatic void sweep_report();
    int longest;
    longest = -1;
    foreach (sweep_hits[d]) begin
      if (sweep_hits[d] != 1)
        fail($sformatf("%0d swept switches read the new band %0d cycles after E, expected one", sweep_hits[d],
                       SWITCH_LAST_WRITE_MAX + 1 + d));
      else
        longest = SWITCH_LAST_WRITE_MAX + 1 + d;
    end
    if (longest >= 0)
      $display("band switch sweep: longest %0d cycles after E, with E in cycle %0d of a frame", longest,
               sweep_phase(longest));
  endfunction

  // One process drives every segment, so the frame code is built only once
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
    logic [63:0] w;
    first = segment_first[s];
    last = first + segment_count[s] - 1;
    stream_stop = 0;
    u_check.set_next(segment_expect[s]);
    for (int i = first; i <= last; i++)
      launched[i] = 0;
    for (int i = first; i <= last; i++) begin
      if (stream_stop)
        break;
      w = sched_mem[i];
      if (s_anchored(w)) begin
        if (switch_count == 0)
          fail($sformatf("frame %0d placed after a switch that never came", i));
        frame_sof[i] = switch_edge[(switch_count - 1) % 256] + s_gap(w) - T_WR;
      end else if (i == first) begin
        frame_sof[i] = next_drive_edge() + s_gap(w);
        sweep_plan(first, last);
      end else begin
        frame_sof[i] = frame_sof[i - 1] + FRAME + s_gap(w);
      end
      plan_ahead(i, last);
      while (!stream_stop && next_drive_edge() < frame_sof[i])
        drive_gap();
      if (stream_stop)
        break;
      drive_frame(i);
    end
    if (!stream_stop)
      drive_core(1'b0, 1'b0, noise96());
    drive_idle();
  endtask

  // Outputs of every frame sent so far, then quiet; and every action finished
  task automatic drain();
    longint limit;
    limit = cycle_now() + 4000;
    while ((!u_check.idle() || actions_running != 0) && cycle_now() < limit)
      @(negedge core_clk);
    if (!u_check.idle())
      fail("frames due at the beam output never came");
    if (actions_running != 0)
      fail("frame actions still running");
    core_cycles(100);
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    stream_stop = 1;
    core_rst_n = 1'b0;
    u_check.abort();
    gen_read.delete();
    gen_frame.delete();
    gen_value.delete();
    gen_measure.delete();
    bank_bits = -1;
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic start_up(input bit release_trst);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    elem_valid = 1'b0;
    elem_sof = 1'b0;
    elem_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    // Outputs are judged once the core reset has acted
    core_cycles(20);
    u_check.armed = 1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (release_trst) begin
      #5;
      trst_n = 1'b1;
      u_tap.test_logic_reset();
      u_tap.idle(1);
      u_tap.park();
    end
    bridge_ready();
    core_cycles(2 * T_READY);
  endtask

  // After a core reset the bridge answers ERROR until the AHB half has seen the reset end
  task automatic bridge_ready();
    logic error;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      u_ahb.transfer(1'b0, 3'd2, ADDR_ID, '0, error, data);
      tries++;
    end while (error && tries < 50);
    if (error)
      fail("bridge answers ERROR long after the core reset");
    else if (data !== ID_VALUE)
      fail($sformatf("ID 0x%08h", data));
  endtask

  // Library and switches
  task automatic load_group(input int g);
    int n;
    int k;
    k = 0;
    while (k < group_count[g]) begin
      n = group_count[g] - k;
      if (n > 8)
        n = 8;
      u_ahb.acquire();
      for (int i = 0; i < n; i++) begin
        logic [47:0] entry;
        entry = library_mem[group_start[g] + k + i];
        u_ahb.set(i, 1'b1, NONSEQ, 1'b1, 3'd2, entry[46:32], entry[31:0], 0);
      end
      u_ahb.run(n, -1);
      for (int i = 0; i < n; i++)
        if (u_ahb.res_error[i])
          fail($sformatf("library write %0d of group %0d answered ERROR", k + i, g));
      k += n;
    end
  endtask

  function automatic logic [14:0] entry_address(input int index);
    return library_mem[index][46:32];
  endfunction

  function automatic logic [31:0] entry_data(input int index);
    return library_mem[index][31:0];
  endfunction

  task automatic switch_command(input logic band);
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'(band), 0);
    u_ahb.run(1, -1);
    if (u_ahb.res_error[0])
      fail($sformatf("BAND_SWITCH %0d answered ERROR", band));
    else
      record_switch(u_ahb.res_edge_ps[0]);
  endtask

  task automatic wait_switch_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 60);
    if (status[0])
      fail("switch never completes");
    if (!status[1])
      fail("STATUS shows unknown weights after a switch");
    if (status[7:4] != 4'h0 && status[7:4] != 4'hF)
      fail($sformatf("partitions on different banks: STATUS 0x%08h", status));
    if (bank_bits >= 0 && status[7:4] == 4'(bank_bits))
      fail("STATUS shows no bank swap after a switch");
    bank_bits = status[7:4];
  endtask

  task automatic switch_idle(input logic band);
    switch_command(band);
    wait_switch_done();
  endtask

  task automatic status_check(input logic [31:0] mask, input logic [31:0] value);
    u_ahb.read_check(ADDR_STATUS, mask, value);
  endtask

  // Frame actions
  bit          act_error [MAX_FRAMES];
  bit          act_reset_seen [MAX_FRAMES];
  bit          post_error [MAX_FRAMES];
  bit          post_done [MAX_FRAMES];

  task automatic frame_action(input int j, input longint target);
    logic [63:0] w;
    int value;
    logic [31:0] data;
    w = sched_mem[j];
    value = s_value(w);
    act_error[j] = 0;
    act_reset_seen[j] = 0;
    post_error[j] = 0;
    post_done[j] = 0;
    case (s_action(w))
      ACT_SWITCH, ACT_SWITCH_SWEPT, ACT_SWITCH_REFUSED, ACT_STEER, ACT_LIBRARY_WRITE, ACT_STATUS_RUNNING: begin
        wait_cycle(target - 30);
        u_ahb.acquire();
        case (s_action(w))
          ACT_STEER:
            u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'(value), 0);
          ACT_LIBRARY_WRITE:
            u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, entry_address(value), entry_data(value), 0);
          ACT_STATUS_RUNNING:
            u_ahb.set(0, 1'b1, NONSEQ, 1'b0, 3'd2, ADDR_STATUS, '0, 0);
          default:
            u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'(value), 0);
        endcase
        u_ahb.run(1, target);
        act_error[j] = u_ahb.res_error[0];
        act_reset_seen[j] = u_ahb.reset_seen;
        data = u_ahb.res_rdata[0];
        case (s_action(w))
          ACT_SWITCH: begin
            if (act_error[j])
              fail($sformatf("BAND_SWITCH %0d before frame %0d answered ERROR", value, j));
            else
              record_switch(u_ahb.res_edge_ps[0]);
          end
          ACT_SWITCH_SWEPT: begin
            if (act_error[j]) begin
              fail($sformatf("swept BAND_SWITCH %0d before frame %0d answered ERROR", value, j));
            end else begin
              record_switch(u_ahb.res_edge_ps[0]);
              switch_exact[(switch_count - 1) % 256] = 1;
              if (cycle_at(u_ahb.res_edge_ps[0]) != target)
                fail($sformatf("swept BAND_SWITCH before frame %0d has E at cycle %0d, planned %0d", j,
                               cycle_at(u_ahb.res_edge_ps[0]), target));
            end
          end
          ACT_SWITCH_REFUSED: begin
            if (!act_error[j]) begin
              fail($sformatf("BAND_SWITCH %0d during a running switch accepted", value));
              record_switch(u_ahb.res_edge_ps[0]);
            end
          end
          ACT_STEER: begin
            if (act_error[j])
              fail("STEER write answered ERROR");
          end
          ACT_STATUS_RUNNING: begin
            if (act_error[j] || !data[0])
              fail($sformatf("STATUS 0x%08h during a switch", data));
          end
          default: ;
        endcase
      end
      ACT_CORE_RESET: begin
        wait_cycle(target - 1);
        core_reset(value & 255);
        if (value & 256) begin
          u_ahb.acquire();
          u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd3, 0);
          u_ahb.run(1, -1);
          post_error[j] = u_ahb.res_error[0];
          post_done[j] = 1;
        end
      end
      ACT_HCLK_RESET: begin
        wait_cycle(target);
        hclk_reset(value & 255, (value & 256) != 0, 32'd2, post_error[j]);
        post_done[j] = (value & 256) != 0;
      end
      // BIST_CTRL is already in the IR; from the Update-DR edge on no frame may come out
      ACT_BIST_ENABLE: begin
        longint last_update;
        logic [63:0] out;
        wait_cycle(target);
        last_update = u_tap.update_ps;
        fork
          u_tap.scan_dr(30, {34'd0, ALL_MACROS, 1'b0, 1'b1}, out);
          begin
            wait (u_tap.update_ps != last_update);
            u_check.abort();
          end
        join
      end
      ACT_TAP_RESET: begin
        wait_cycle(target);
        u_tap.park();
        trst_n = 1'b0;
        #(10.0 * value);
        trst_n = 1'b1;
      end
      default:
        fail($sformatf("frame %0d: unknown action", j));
    endcase
    actions_running--;
  endtask

  // hresetn alone for `cycles` hclk periods; with `post`, a STEER write is on the bus in
  // the first cycle after the release
  task automatic hclk_reset(input int cycles, input bit post, input logic [31:0] steer,
                            output bit error);
    error = 0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles - 1) @(negedge hclk);
    if (post) begin
      u_ahb.acquire();
      u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, steer, 0);
      fork
        begin
          @(negedge hclk);
          hresetn = 1'b1;
        end
        u_ahb.run(1, -1);
      join
      error = u_ahb.res_error[0];
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
  endtask

  task automatic wait_actions();
    longint limit;
    limit = cycle_now() + 4000;
    while (actions_running != 0 && cycle_now() < limit)
      @(negedge core_clk);
    if (actions_running != 0)
      fail("frame actions still running");
  endtask

  // TAP
  task automatic bist_ctrl(input logic enable, input logic start, input logic [27:0] select);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.scan_ir(IR_BIST_CTRL, captured);
    u_tap.scan_dr(30, {34'd0, select, start, enable}, out);
  endtask

  task automatic bist_status(output logic [27:0] done, output logic [27:0] failed);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    u_tap.scan_dr(56, '0, out);
    done = out[27:0];
    failed = out[55:28];
  endtask

  // Starts a run and waits for bist_done; returns core cycles from Update-DR to bist_done
  task automatic bist_run(input logic [27:0] select, output int cycles);
    longint start_cycle;
    bit low_seen;
    int polls;
    bist_ctrl(1'b1, 1'b0, select);
    bist_ctrl(1'b1, 1'b1, select);
    start_cycle = cycle_at(u_tap.update_ps);
    low_seen = 0;
    polls = 0;
    while (!(low_seen && bist_done) && polls < 3000) begin
      u_tap.idle(1);
      if (!bist_done)
        low_seen = 1;
      polls++;
    end
    cycles = int'(cycle_now() - start_cycle);
    if (!low_seen)
      fail("bist_done never fell after start");
    if (!bist_done)
      fail($sformatf("BIST of 0x%07h never done", select));
    if (bist_fail)
      fail($sformatf("BIST of 0x%07h fails", select));
  endtask

  function automatic int macro_words(input int macro);
    if (macro >= 26)
      return 64;
    if (macro >= 24)
      return 256;
    case (macro % 6)
      0, 1: return 256;
      2, 3: return 64;
      default: return 32;
    endcase
  endfunction

  function automatic int macro_bits(input int macro);
    if (macro >= 26)
      return 64;
    if (macro >= 24)
      return 256;
    return macro % 6 >= 4 ? 46 : 64;
  endfunction

  function automatic bit macro_two_port(input int macro);
    return macro >= 26 || (macro < 24 && macro % 6 >= 2);
  endfunction

  // Instance names as the BIST description gives them, with / between levels
  function automatic string macro_instance(input int macro);
    int part;
    if (macro >= 26)
      return $sformatf("u_beam_synth/u_history/g_macro[%0d].u_history", macro - 26);
    if (macro >= 24)
      return $sformatf("u_band_library/u_library_%0d", macro - 24);
    part = macro / 6;
    case (macro % 6)
      0, 1: return $sformatf("u_part%0d/u_weights.g_bank[%0d].u_macro", part, macro % 6);
      2, 3: return $sformatf("u_part%0d/u_analysis.g_history[%0d].u_macro", part, macro % 6 - 2);
      default: return $sformatf("u_part%0d/u_sums.g_sum[%0d].u_macro", part, macro % 6 - 4);
    endcase
  endfunction

  // Wait of a single-macro sequence in core cycles from Update-DR: the start stages (five
  // to a partition's engines, four at the top), the engine's 10N + 4 and one more
  function automatic int macro_wait(input int macro);
    return (macro < 24 ? 5 : 4) + 10 * macro_words(macro) + 4 + 1;
  endfunction

  // BIST_STATUS read at chosen times in a run of all 28: an engine is done no earlier than
  // 10N cycles after the start, and by 10N plus the slack and the synchronizers. The done
  // bits are captured at the edge that leaves Capture-DR.
  task automatic bist_snapshots(input int at [2]);
    longint start_cycle;
    logic [3:0] captured;
    logic [63:0] out;
    int polls;
    bist_ctrl(1'b1, 1'b0, ALL_MACROS);
    bist_ctrl(1'b1, 1'b1, ALL_MACROS);
    start_cycle = cycle_at(u_tap.update_ps);
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    foreach (at[i]) begin
      longint t;
      wait_cycle(start_cycle + at[i] - 54);
      u_tap.scan_dr(28, '0, out);
      t = cycle_at(u_tap.capture_ps) - start_cycle;
      for (int m = 0; m < 28; m++) begin
        if (out[m] && t < 10 * macro_words(m))
          fail($sformatf("macro %0d of %0d words done %0d cycles after the start", m, macro_words(m), t));
        if (!out[m] && t > 10 * macro_words(m) + BIST_SLACK + BIST_SYNC)
          fail($sformatf("macro %0d of %0d words not done %0d cycles after the start", m, macro_words(m), t));
      end
      $display("BIST_STATUS %0d cycles after the start: done 0x%07h", t, out[27:0]);
    end
    polls = 0;
    while (!bist_done && polls < 200) begin
      u_tap.idle(1);
      polls++;
    end
    if (!bist_done)
      fail("BIST of all macros never done");
    if (bist_fail)
      fail("BIST of all macros fails");
  endtask

  // One macro's sequence of the BIST description with one bit of that macro stuck, on its
  // read data or on the data it stores. The wait is the description's, and only this
  // macro may read done and failing, on the pins, in BIST_STATUS and again with all 28
  // selected.
  task automatic bist_fault_run(input int macro, input bit write_port);
    localparam int STATUS_TCK = 3;
    string name;
    string port;
    int index;
    int position;
    bit value;
    logic [27:0] select;
    logic [29:0] control;
    logic [55:0] expected;
    logic [3:0] captured;
    logic [63:0] status;
    logic [63:0] status_all;
    longint start_cycle;
    int captured_at;

    name = macro_instance(macro);
    index = dbf_tb_memory_fault::find(name);
    if (index < 0) begin
      fail($sformatf("macro %0d: %s is not one memory model", macro, name));
      return;
    end
    if (write_port)
      port = "write";
    else
      port = "read";
    position = (7 * macro + 29 * write_port) % macro_bits(macro);
    value = 1'((macro + write_port) % 2);
    dbf_tb_memory_fault::place(index, write_port, position, value);

    // Steps 1 to 4, then the wait of step 5
    select = 28'd1 << macro;
    control = {select, 1'b1, 1'b1};
    bist_ctrl(1'b1, 1'b0, select);
    bist_ctrl(1'b1, 1'b1, select);
    start_cycle = cycle_at(u_tap.update_ps);
    wait_cycle(start_cycle + macro_wait(macro));
    u_tap.idle(STATUS_TCK);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("macro %0d: bist_done %b bist_fail %b after the wait", macro, bist_done, bist_fail));

    // Steps 6 and 7
    expected = (56'd1 << macro) | (56'd1 << (28 + macro));
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    u_tap.scan_dr(56, '0, status);
    captured_at = int'(cycle_at(u_tap.capture_ps) - start_cycle);
    if (status[55:0] !== expected)
      fail($sformatf("macro %0d: BIST_STATUS 0x%014h, expected 0x%014h", macro, status[55:0], expected));

    // No other engine ran
    bist_ctrl(1'b1, 1'b0, ALL_MACROS);
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    u_tap.scan_dr(56, '0, status_all);
    if (status_all[55:0] !== expected)
      fail($sformatf("macro %0d: BIST_STATUS 0x%014h with all 28 selected, expected 0x%014h", macro,
                     status_all[55:0], expected));
    dbf_tb_memory_fault::clear();

    $display("BIST fault: macro %0d %s, %s bit %0d stuck at %0d, select %0d (BIST_CTRL 0x%08h), ",
             macro, name, port, position, value, macro + 2, control,
             "cycles %0d, wait core %0d tck %0d, BIST_STATUS 0x%014h captured %0d cycles after Update-DR",
             10 * macro_words(macro) + 4, macro_wait(macro), STATUS_TCK, status[55:0], captured_at);
  endtask

  // A run of every macro of `words` words (macro 0 aside) stopped at the first read of March
  // C- element k + 1. With c1 the first core edge after the start's BIST_CTRL update, enable
  // must fall between edges c1 + E - 1 and c1 + E, E = 2 + N + 2N*k, so the stop comes
  // exactly E core periods after that update. A stop by trst_n clears BIST_CTRL at once. A
  // stop by scan shifts two bits, which moves select bit 0 into enable; its update edge is
  // the same kind of edge as the start's, so the distance holds whichever edge loads
  // BIST_CTRL. The status is then read with the same macros selected and start 0.
  task automatic bist_stop(input int words, input int k, input bit by_scan);
    logic [27:0] select;
    logic [27:0] done;
    logic [27:0] failed;
    logic [63:0] out;
    longint stop_ps;
    int distance;
    string how;
    select = '0;
    for (int m = 1; m < 28; m++)
      select[m] = macro_words(m) == words;
    distance = 2 + words + 2 * words * k;
    how = by_scan ? "a BIST_CTRL scan" : "trst_n";
    bist_ctrl(1'b1, 1'b0, select);
    bist_ctrl(1'b1, 1'b1, select);
    stop_ps = u_tap.update_ps + distance * core_period_ps;
    if (by_scan) begin
      u_tap.scan_dr_at(2, '0, stop_ps, out);
      if (out[1:0] != 2'b11)
        fail($sformatf("stop scan captured start and enable %b", out[1:0]));
    end else begin
      if (stop_ps < now_ps())
        fail($sformatf("trst_n %0d cycles after the start comes too late", distance));
      else
        #((stop_ps - now_ps()) / 1000.0);
      trst_n = 1'b0;
      #20;
      u_tap.park();
      trst_n = 1'b1;
      u_tap.idle(1);
    end
    bist_ctrl(1'b0, 1'b0, select);
    bist_status(done, failed);
    if (done != 28'd0 || failed != 28'd0 || bist_fail !== 1'b0)
      fail($sformatf("BIST of 0x%07h (%0d words) stopped by %s %0d cycles after the start: %s", select, words,
                     how, distance, $sformatf("done 0x%07h fail 0x%07h bist_fail %b", done, failed, bist_fail)));
  endtask

  // Tests
  task automatic test_workload();
    longint first_ns;
    longint last_ns;
    longint broadcast_start_ps;
    longint broadcast_end_ps;
    longint stream_start;
    longint stream_end;
    int a;
    int b;
    longint per_kcycle;
    start_up(1);
    load_group(0);
    load_group(1);
    switch_idle(1'b0);
    first_ns = longint'($realtime);
    stream(0);
    drain();
    last_ns = longint'($realtime);

    // Broadcast of the switch inside the stream, from edge E to the core edge of its last
    // shadow write; the input must carry frames back to back all through it
    if (switch_count != 2) begin
      fail($sformatf("%0d switches in the workload, expected one before the stream and one in it",
                     switch_count));
    end else begin
      broadcast_start_ps = switch_edge_ps[1];
      broadcast_end_ps = core_first_ps + (switch_edge[1] + SWITCH_LAST_WRITE_MAX) * core_period_ps;
      stream_start = frame_sof[segment_first[0]];
      stream_end = frame_sof[segment_first[0] + segment_count[0] - 1] + FRAME;
      if (switch_edge[1] < stream_start || switch_edge[1] + SWITCH_LAST_WRITE_MAX > stream_end)
        fail($sformatf("broadcast from cycle %0d to %0d outside the stream, cycles %0d to %0d", switch_edge[1],
                       switch_edge[1] + SWITCH_LAST_WRITE_MAX, stream_start, stream_end));
      $display("FIGURE broadcast_start_ns %0d", broadcast_start_ps / 1000);
      $display("FIGURE broadcast_end_ns %0d", (broadcast_end_ps + 999) / 1000);
    end

    // Throughput over whole frames, first sample of frame a to first sample of frame b
    a = 1;
    b = u_check.frames_done - 1;
    if (b - a < 32) begin
      fail($sformatf("only %0d frames came out", u_check.frames_done));
    end else begin
      per_kcycle = (u_check.samples_before[b] - u_check.samples_before[a]) * 1000
                   / (u_check.frame_start[b] - u_check.frame_start[a]);
      $display("FIGURE beam_samples_per_kcycle %0d", per_kcycle);
      if (per_kcycle < 500)
        fail($sformatf("%0d beam samples per 1000 cycles", per_kcycle));
    end
    $display("FIGURE workload_start_ns %0d", first_ns);
    $display("FIGURE workload_end_ns %0d", last_ns);
  endtask

  task automatic test_band_switch();
    int banks;
    start_up(1);
    load_group(0);
    load_group(1);
    switch_idle(1'b0);

    // Back to back with the input idle: the next command as soon as the first has
    // swapped, and a frame at the first cycle that must see the new band
    switch_command(1'b1);
    stream(0);
    drain();
    wait_switch_done();
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h1);

    // Worst frame phase: the frame before the swap reads 255 to 259 cycles after E
    stream(1);
    drain();
    wait_switch_done();

    // Commands refused while a switch runs or waits to swap
    stream(2);
    drain();
    wait_switch_done();
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h1);

    // Phase sweep: frames back to back and a switch every six frames, bands alternating,
    // with E at each phase of the frame once. An even number of swaps leaves every
    // partition on the bank it started from.
    banks = bank_bits;
    stream(3);
    drain();
    bank_bits = -1;
    wait_switch_done();
    if (bank_bits != banks)
      fail($sformatf("banks 0x%0h after the sweep, 0x%0h before it", bank_bits, banks));
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h1);
    sweep_report();
  endtask

  task automatic test_switch_after_write();
    start_up(1);
    load_group(0);
    load_group(1);
    load_group(2);
    switch_idle(1'b0);

    // STEER write, then BAND_SWITCH on the next transfer
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd1, 0);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'd1, 0);
    u_ahb.run(2, -1);
    if (u_ahb.res_error[0] || u_ahb.res_error[1])
      fail("STEER then BAND_SWITCH answered ERROR");
    else
      record_switch(u_ahb.res_edge_ps[1]);
    stream(0);
    drain();
    wait_switch_done();
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h1);

    // Library write, then BAND_SWITCH of that band on the next transfer
    u_ahb.write(ADDR_STEER, 32'd0);
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, entry_address(group_start[3]), entry_data(group_start[3]), 0);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'd0, 0);
    u_ahb.run(2, -1);
    if (u_ahb.res_error[0] || u_ahb.res_error[1])
      fail("library write then BAND_SWITCH answered ERROR");
    else
      record_switch(u_ahb.res_edge_ps[1]);
    stream(1);
    drain();
    wait_switch_done();
    u_ahb.read_check(entry_address(group_start[3]), '1, entry_data(group_start[3]));

    // Library write behind a switch waits for the library, so the broadcast keeps the old
    // word. The frame after the switch is placed while the write still waits.
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'd1, 0);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b1, 3'd2, entry_address(group_start[4]), entry_data(group_start[4]), 0);
    u_ahb.res_done[0] = 0;
    fork
      u_ahb.run(2, -1);
      begin
        wait (u_ahb.res_done[0]);
        if (u_ahb.res_error[0])
          fail("BAND_SWITCH answered ERROR");
        else
          record_switch(u_ahb.res_edge_ps[0]);
        stream(2);
      end
    join
    if (u_ahb.res_error[1])
      fail("library write behind a switch answered ERROR");
    else if (cycle_at(u_ahb.res_end_ps[1]) < switch_edge[(switch_count - 1) % 256] + 256)
      fail($sformatf("library write done %0d cycles after E, before the switch read word 255",
                     cycle_at(u_ahb.res_end_ps[1]) - switch_edge[(switch_count - 1) % 256]));
    drain();
    wait_switch_done();
    u_ahb.read_check(entry_address(group_start[4]), '1, entry_data(group_start[4]));

    // The next switch of that band carries the new word
    switch_idle(1'b1);
    stream(3);
    drain();

    // Library read behind a switch waits too, and reads the written word
    switch_command(1'b0);
    u_ahb.read_check(entry_address(group_start[4]), '1, entry_data(group_start[4]));
    if (cycle_now() < switch_edge[(switch_count - 1) % 256] + 256)
      fail("library read done before the switch read word 255");
    wait_switch_done();
    stream(4);
    drain();
  endtask

  task automatic test_steering();
    start_up(1);
    for (int g = 0; g < 4; g++)
      load_group(g);
    switch_idle(1'b0);

    // Changes at frame boundaries, some in consecutive frames
    stream(0);
    drain();

    // A change while the weight-read stage holds no frame
    u_ahb.write(ADDR_STEER, 32'd2);
    stream(1);
    drain();
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h2);
  endtask

  task automatic test_ahb();
    int words [6] = '{0, 1, 37, 128, 254, 255};
    start_up(1);

    // Reset values
    u_ahb.read_check(ADDR_ID, '1, ID_VALUE);
    u_ahb.read_check(ADDR_STATUS, '1, 32'h0);
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h0);
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h0);

    // Registers
    for (int s = 1; s <= 4; s++) begin
      u_ahb.write(ADDR_STEER, 32'(s % 4));
      u_ahb.read_check(ADDR_STEER, 32'h3, 32'(s % 4));
    end

    // Library lanes of both bands, no aliasing between them
    for (int band = 0; band < 2; band++)
      foreach (words[i])
        for (int lane = 0; lane < 8; lane++)
          u_ahb.write(15'(band * 'h2000 + words[i] * 32 + lane * 4), lane_pattern(band, words[i], lane));
    for (int band = 0; band < 2; band++)
      foreach (words[i])
        for (int lane = 0; lane < 8; lane++)
          u_ahb.read_check(15'(band * 'h2000 + words[i] * 32 + lane * 4), '1, lane_pattern(band, words[i], lane));

    // ERROR cases, each without effect
    u_ahb.write(ADDR_STEER, 32'd1);
    u_ahb.expect_error(1'b1, 3'd0, ADDR_STEER, 32'd2);
    u_ahb.expect_error(1'b1, 3'd1, ADDR_STEER, 32'd2);
    u_ahb.expect_error(1'b1, 3'd3, ADDR_STEER, 32'd2);
    u_ahb.expect_error(1'b0, 3'd0, ADDR_STEER, 32'd0);
    u_ahb.expect_error(1'b0, 3'd1, ADDR_STEER, 32'd0);
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h1);
    u_ahb.expect_error(1'b1, 3'd1, 15'h0024, 32'hDEAD_BEEF);
    u_ahb.expect_error(1'b1, 3'd0, 15'h3000, 32'hDEAD_BEEF);
    u_ahb.read_check(15'h0024, '1, lane_pattern(0, 1, 1));
    u_ahb.read_check(15'h3000, '1, lane_pattern(1, 128, 0));
    u_ahb.expect_error(1'b1, 3'd2, 15'h4010, 32'd0);
    u_ahb.expect_error(1'b1, 3'd2, 15'h4FFC, 32'd0);
    u_ahb.expect_error(1'b1, 3'd2, 15'h7FFC, 32'd0);
    u_ahb.expect_error(1'b0, 3'd2, 15'h4010, 32'd0);
    u_ahb.expect_error(1'b0, 3'd2, 15'h6000, 32'd0);
    u_ahb.expect_error(1'b1, 3'd2, ADDR_ID, 32'd0);
    u_ahb.expect_error(1'b1, 3'd2, ADDR_STATUS, 32'hFFFF_FFFF);
    u_ahb.read_check(ADDR_ID, '1, ID_VALUE);
    u_ahb.read_check(ADDR_STATUS, '1, 32'h0);

    // IDLE and BUSY complete at once, also between transfers
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, IDLE, 1'b1, 3'd2, ADDR_STEER, 32'd3, 0);
    u_ahb.set(1, 1'b1, BUSY, 1'b1, 3'd2, ADDR_STEER, 32'd3, 0);
    u_ahb.set(2, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd2, 0);
    u_ahb.set(3, 1'b1, IDLE, 1'b0, 3'd2, ADDR_STEER, 32'd0, 0);
    u_ahb.set(4, 1'b1, NONSEQ, 1'b0, 3'd2, ADDR_STEER, 32'd0, 0);
    u_ahb.run(5, -1);
    if (u_ahb.res_error[2] || u_ahb.res_error[4] || u_ahb.res_rdata[4][1:0] != 2'd2)
      fail("transfers around IDLE and BUSY");

    // Back to back: a read sees the write before it, and an ERROR does not disturb the next
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd3, 0);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b0, 3'd2, ADDR_STEER, 32'd0, 0);
    u_ahb.set(2, 1'b1, NONSEQ, 1'b1, 3'd2, 15'h2004, 32'h1234_5678, 0);
    u_ahb.set(3, 1'b1, NONSEQ, 1'b0, 3'd2, 15'h2004, 32'd0, 0);
    u_ahb.set(4, 1'b1, NONSEQ, 1'b1, 3'd2, 15'h4010, 32'd0, 0);
    u_ahb.set(5, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd1, 0);
    u_ahb.set(6, 1'b1, NONSEQ, 1'b0, 3'd2, ADDR_STEER, 32'd0, 0);
    u_ahb.run(7, -1);
    if (u_ahb.res_error[0] || u_ahb.res_error[1] || u_ahb.res_rdata[1][1:0] != 2'd3)
      fail("STEER read after write on the next transfer");
    if (u_ahb.res_error[2] || u_ahb.res_error[3] || u_ahb.res_rdata[3] != 32'h1234_5678)
      fail("library read after write on the next transfer");
    if (!u_ahb.res_error[4])
      fail("unmapped write answered OKAY");
    if (u_ahb.res_error[5] || u_ahb.res_error[6] || u_ahb.res_rdata[6][1:0] != 2'd1)
      fail("write after an ERROR");

    // hready from another slave: its wait states must hold our address phase
    u_ahb.acquire();
    u_ahb.set(0, 1'b0, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd1, 5);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd2, 0);
    u_ahb.set(2, 1'b0, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd3, 3);
    u_ahb.set(3, 1'b1, NONSEQ, 1'b0, 3'd2, ADDR_STEER, 32'd0, 0);
    u_ahb.set(4, 1'b0, NONSEQ, 1'b0, 3'd2, 15'h4008, 32'd0, 0);
    u_ahb.set(5, 1'b1, NONSEQ, 1'b0, 3'd2, 15'h2004, 32'd0, 0);
    u_ahb.run(6, -1);
    if (u_ahb.res_error[1] || u_ahb.res_error[3] || u_ahb.res_rdata[3][1:0] != 2'd2)
      fail("STEER write behind another slave's wait states");
    if (u_ahb.res_error[5] || u_ahb.res_rdata[5] != 32'h1234_5678)
      fail("library read behind another slave's transfer");

    // A command captured twice would start a switch and then be refused
    u_ahb.acquire();
    u_ahb.set(0, 1'b0, NONSEQ, 1'b1, 3'd2, 15'h4008, 32'd0, 7);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_BAND_SWITCH, 32'd1, 0);
    u_ahb.run(2, -1);
    if (u_ahb.res_error[1])
      fail("BAND_SWITCH behind another slave's wait states answered ERROR");
    else
      record_switch(u_ahb.res_edge_ps[1]);
    wait_switch_done();
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h1);

    // hresetn alone, and a transfer in the first cycle after it
    for (int k = 0; k < 3; k++) begin
      logic error;
      hclk_reset(3, 1'b1, 32'(k), error);
      if (error)
        fail("first transfer after hresetn answered ERROR");
      u_ahb.read_check(ADDR_STEER, 32'h3, 32'(k));
    end
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    u_ahb.acquire();
    u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, 15'h2FFC, 32'hCAFE_0001, 0);
    u_ahb.set(1, 1'b1, NONSEQ, 1'b0, 3'd2, 15'h2FFC, 32'd0, 0);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      u_ahb.run(2, -1);
    join
    if (u_ahb.res_error[0] || u_ahb.res_error[1] || u_ahb.res_rdata[1] != 32'hCAFE_0001)
      fail("library write and read in the first cycles after hresetn");
  endtask

  function automatic logic [31:0] lane_pattern(input int band, input int word, input int lane);
    return {4'(band + 1), 4'(lane), 8'(word), 8'(~word), 4'(lane + 5), 4'(band * 3 + 2)};
  endfunction

  task automatic test_resets();
    int a;
    start_up(1);
    load_group(0);
    load_group(1);
    switch_idle(1'b0);

    // After one completed switch: hresetn alone, trst_n alone, then a one-cycle core
    // reset while a second switch runs and a library write waits behind it
    stream(0);
    wait_actions();
    core_cycles(2 * T_READY);
    a = segment_first[0] + 2;
    if (!act_error[a])
      fail("library write cut by a core reset answered OKAY");
    bridge_ready();
    status_check(32'h3, 32'h0);
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h0);
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h0);
    u_ahb.read_check(entry_address(group_start[2] + 1), '1, entry_data(group_start[2] + 1));

    // Unknown weights send nothing until a switch completes, on cleared histories
    stream(1);
    drain();
    wait_switch_done();

    // After two completed switches: a core reset with a STEER write in the first hclk
    // cycle after it; a write answered ERROR must not be carried out
    stream(2);
    wait_actions();
    core_cycles(2 * T_READY);
    a = segment_first[2] + 4;
    bridge_ready();
    if (!post_done[a]) begin
      fail("no transfer after the core reset");
    end else begin
      $display("STEER write in the first hclk cycle after the core reset: %s", post_error[a] ? "ERROR" : "OKAY");
      u_ahb.read_check(ADDR_STEER, 32'h3, post_error[a] ? 32'h0 : 32'h3);
    end
    u_ahb.write(ADDR_STEER, 32'd0);
    status_check(32'h3, 32'h0);

    // Core resets while a STEER write is in flight: ERROR and no effect, unless the
    // transfer ends before the AHB half can have seen the reset
    for (int k = 0; k < 3; k++) begin
      longint reset_cycle;
      u_ahb.acquire();
      u_ahb.set(0, 1'b1, NONSEQ, 1'b1, 3'd2, ADDR_STEER, 32'd1, 0);
      u_ahb.res_edge_ps[0] = 0;
      fork
        u_ahb.run(1, -1);
        begin
          wait (u_ahb.res_edge_ps[0] != 0);
          wait_cycle(cycle_at(u_ahb.res_edge_ps[0]) + 4 + 6 * k);
          reset_cycle = cycle_now();
          core_reset(1);
        end
      join
      $display("STEER write with a core reset %0d cycles after E: %s after %0d more cycles", 4 + 6 * k,
               u_ahb.res_error[0] ? "ERROR" : "OKAY", cycle_at(u_ahb.res_end_ps[0]) - reset_cycle);
      if (!u_ahb.res_error[0] && cycle_at(u_ahb.res_end_ps[0]) > reset_cycle + 16)
        fail("STEER write cut by a core reset answered OKAY");
      core_cycles(2 * T_READY);
      bridge_ready();
      u_ahb.read_check(ADDR_STEER, 32'h3, 32'h0);
    end
    stream(3);
    drain();
    status_check(32'h3, 32'h0);
    switch_idle(1'b0);
    stream(4);
    drain();

    // hresetn alone while a library write waits behind a switch; the write completes in
    // the core, its response is dropped, and a STEER write right after the reset is done
    stream(5);
    drain();
    a = segment_first[5] + 6;
    if (!post_done[a] || post_error[a])
      fail("STEER write in the first cycle after hresetn not completed with OKAY");
    a = segment_first[5] + 7;
    if (!act_reset_seen[a])
      fail("library write was not in flight when hresetn came");
    wait_switch_done();
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h2);
    u_ahb.read_check(entry_address(group_start[3]), '1, entry_data(group_start[3]));
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h0);
    u_ahb.write(ADDR_STEER, 32'd0);
    stream(6);
    drain();

    // hresetn and trst_n alone in mid-traffic after several switches start nothing
    stream(7);
    drain();
    status_check(32'h3, 32'h2);
    u_ahb.read_check(ADDR_BAND_SWITCH, 32'h1, 32'h0);

    // A core reset while the STEER write after an hresetn waits for the core half
    stream(8);
    wait_actions();
    core_cycles(2 * T_READY);
    bridge_ready();
    a = segment_first[8] + 6;
    if (!post_done[a] || !post_error[a])
      fail("STEER write waiting through a core reset not answered ERROR");
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h0);
    status_check(32'h3, 32'h0);

    // trst_n during a BIST run drops BIST enable and hands the macros back
    u_tap.test_logic_reset();
    u_tap.idle(1);
    bist_ctrl(1'b1, 1'b0, 28'h000003C | 28'hC000000);
    bist_ctrl(1'b1, 1'b1, 28'h000003C | 28'hC000000);
    u_tap.idle(3);
    u_tap.park();
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    core_cycles(2 * T_READY);
    u_ahb.read_check(entry_address(group_start[0]), '1, entry_data(group_start[0]));
    status_check(32'h3, 32'h0);
    bank_bits = -1;
    switch_idle(1'b1);
    stream(9);
    drain();

    // Core resets in the sum burst of a frame alone, in its output burst, and in mid
    // stream, where they meet one frame's sums and the frame before it at the output;
    // nothing of the cut frames comes out
    for (int s = 10; s < 13; s++) begin
      stream(s);
      drain();
      recover_reset(1'b1);
    end
    stream(13);
    drain();
  endtask

  task automatic test_tap();
    logic [3:0] captured;
    logic [63:0] out;
    logic error;
    logic [31:0] data;
    logic [15:0] pattern;
    logic [3:0] codes [4] = '{4'b1111, 4'b0000, 4'b0110, 4'b1011};

    // TRST low from the start with TCK stopped; BIST must be off
    start_up(0);
    load_group(0);
    switch_idle(1'b0);
    stream(0);
    drain();

    // TMS high at the release, then 0, 1, 1, 0, 0 reaches Shift-IR
    #7;
    trst_n = 1'b1;
    #3;
    u_tap.step(1'b0);
    u_tap.scan_ir(IR_IDCODE, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR capture %b right after TRST", captured));
    u_tap.scan_dr(32, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h", out[31:0]));

    // BYPASS on its own code and on unused codes
    foreach (codes[i]) begin
      pattern = 16'($urandom);
      u_tap.scan_ir(codes[i], captured);
      if (captured != 4'b0001)
        fail($sformatf("IR capture %b", captured));
      u_tap.scan_dr(17, {47'd0, 1'b0, pattern}, out);
      if (out[0] != 1'b0 || out[16:1] != pattern)
        fail($sformatf("BYPASS with IR %b", codes[i]));
    end

    // Scans through Pause and Exit2, and an IR update with no shift
    u_tap.scan_ir_paused(IR_BYPASS, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR capture %b in a paused scan", captured));
    pattern = 16'($urandom);
    u_tap.scan_dr_paused(17, 7, {47'd0, 1'b0, pattern}, out);
    if (out[0] != 1'b0 || out[16:1] != pattern)
      fail("BYPASS after a paused IR scan, in a paused DR scan");
    u_tap.scan_ir_pause_update(IR_IDCODE, captured);
    u_tap.scan_dr_paused(32, 13, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h in a paused DR scan", out[31:0]));
    u_tap.scan_ir(IR_BYPASS, captured);
    u_tap.ir_capture_only();
    u_tap.scan_dr_pause_update(32, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after an IR update with no shift", out[31:0]));

    // Test-Logic-Reset selects IDCODE
    u_tap.test_logic_reset();
    u_tap.idle(1);
    u_tap.scan_dr(32, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after Test-Logic-Reset", out[31:0]));

    // BIST enabled, the TAP left in a random state with TCK stopped low, then TRST
    bist_ctrl(1'b1, 1'b0, ALL_MACROS);
    core_cycles(100);
    u_ahb.expect_error(1'b0, 3'd2, entry_address(group_start[0]), '0);
    stream(1);
    drain();
    u_tap.random_walk(11);
    u_tap.park();
    trst_n = 1'b0;
    #200;
    trst_n = 1'b1;
    core_cycles(2 * T_READY);
    u_ahb.read_check(entry_address(group_start[0]), '1, entry_data(group_start[0]));
    status_check(32'h3, 32'h0);
    bank_bits = -1;
    switch_idle(1'b0);
    stream(2);
    drain();

    // The same with TCK stopped high in Shift-DR
    u_tap.step(1'b0);
    bist_ctrl(1'b1, 1'b0, ALL_MACROS);
    u_tap.steps(32'b001, 3);
    u_tap.steps(32'b0, 5);
    u_tap.stop_high(1'b0);
    u_tap.park();
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    u_tap.resume_low();
    core_cycles(2 * T_READY);
    u_ahb.read_check(entry_address(group_start[0]), '1, entry_data(group_start[0]));
    bank_bits = -1;
    switch_idle(1'b0);
    stream(3);
    drain();

    // BIST_CTRL loads on the falling TCK edge in Update-DR and holds while TCK stays low
    // there: enable closes the library to AHB, and enable 0 opens it again
    u_tap.idle(1);
    u_tap.scan_ir(IR_BIST_CTRL, captured);
    u_tap.scan_dr_hold(30, {34'd0, 28'd0, 1'b0, 1'b1}, out);
    core_cycles(100);
    u_ahb.transfer(1'b0, 3'd2, entry_address(group_start[0]), '0, error, data);
    if (!error)
      fail("library read answered OKAY with TCK held low in Update-DR after BIST_CTRL enable");
    u_tap.leave_update();
    u_tap.scan_dr_hold(30, 64'd0, out);
    core_cycles(100);
    u_ahb.transfer(1'b0, 3'd2, entry_address(group_start[0]), '0, error, data);
    if (error || data !== entry_data(group_start[0]))
      fail($sformatf("library read answered %s 0x%08h with TCK held low in Update-DR after BIST_CTRL 0",
                     error ? "ERROR" : "OKAY", data));
    u_tap.leave_update();

    // The instruction loaded with TCK held low in Update-IR selects its register in a scan
    // that goes from Update-IR straight to Select-DR
    u_tap.scan_ir_hold(IR_IDCODE, captured);
    core_cycles(100);
    u_tap.scan_dr(32, '0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after a stop in Update-IR", out[31:0]));
  endtask

  task automatic test_bist();
    logic [27:0] done;
    logic [27:0] failed;
    int cycles;
    logic [27:0] subsets [3] = '{28'h5555555, 28'h0003FFF, 28'hAAAAAAA};
    int kind_macro [5] = '{7, 14, 23, 24, 27};
    start_up(1);

    // All 28 macros; registers stay reachable, the library does not
    bist_ctrl(1'b1, 1'b0, ALL_MACROS);
    core_cycles(100);
    u_ahb.expect_error(1'b1, 3'd2, 15'h0000, 32'd1);
    u_ahb.expect_error(1'b0, 3'd2, 15'h2000, 32'd0);
    u_ahb.expect_error(1'b1, 3'd2, ADDR_BAND_SWITCH, 32'd0);
    u_ahb.write(ADDR_STEER, 32'd1);
    u_ahb.read_check(ADDR_STEER, 32'h3, 32'h1);
    u_ahb.write(ADDR_STEER, 32'd0);
    fork
      bist_run(ALL_MACROS, cycles);
      stream(0);
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_CYCLES_MAX + 5 * 21)
      fail($sformatf("BIST of all macros took %0d cycles", cycles));
    bist_status(done, failed);
    if (done != ALL_MACROS || failed != 28'd0)
      fail($sformatf("BIST_STATUS done 0x%07h fail 0x%07h", done, failed));

    // A core reset with enable and start left high starts no new run
    core_reset(2);
    core_cycles(2 * T_READY);
    bridge_ready();
    core_cycles(3500);
    u_tap.idle(4);
    if (bist_done)
      fail("BIST ran again after a core reset with start left high");

    // The reset has cleared the status of the completed run
    bist_status(done, failed);
    if (done != 28'd0 || failed != 28'd0)
      fail($sformatf("BIST_STATUS done 0x%07h fail 0x%07h after a core reset", done, failed));

    // Subsets, each read out per macro
    foreach (subsets[i]) begin
      bist_run(subsets[i], cycles);
      bist_status(done, failed);
      if (done != subsets[i] || failed != 28'd0)
        fail($sformatf("BIST_STATUS done 0x%07h fail 0x%07h after a run of 0x%07h", done, failed, subsets[i]));
    end

    // One macro of each kind alone: the length of its run, and every other macro not
    // done, read with all 28 selected
    foreach (kind_macro[k]) begin
      logic [27:0] select;
      int words;
      select = 28'd1 << kind_macro[k];
      words = macro_words(kind_macro[k]);
      bist_run(select, cycles);
      $display("BIST of macro %0d alone, %0d words: bist_done %0d cycles after the start", kind_macro[k],
               words, cycles);
      if (cycles < 10 * words || cycles > 10 * words + BIST_SLACK + BIST_SYNC)
        fail($sformatf("BIST of macro %0d (%0d words) done %0d cycles after the start", kind_macro[k], words,
                       cycles));
      bist_ctrl(1'b1, 1'b0, ALL_MACROS);
      bist_status(done, failed);
      if (done != select || failed != 28'd0)
        fail($sformatf("BIST_STATUS done 0x%07h fail 0x%07h after a run of macro %0d", done, failed,
                       kind_macro[k]));
    end

    // Every engine against its own length
    bist_snapshots('{300, 1500});
    bist_snapshots('{630, 2550});

    // Back to the data path: weights reloaded and switched in
    bist_ctrl(1'b0, 1'b0, 28'd0);
    drain();
    core_cycles(2 * T_READY);
    u_ahb.read_check(15'h0A4C, '1, 32'h0);
    status_check(32'h3, 32'h0);
    load_group(0);
    switch_idle(1'b0);
    stream(1);
    drain();

    // Start with enable low runs nothing: the weights stay known and the frames go on
    bist_ctrl(1'b0, 1'b1, ALL_MACROS);
    bist_ctrl(1'b0, 1'b0, ALL_MACROS);
    core_cycles(3000);
    status_check(32'h3, 32'h2);
    u_ahb.read_check(entry_address(group_start[0]), '1, entry_data(group_start[0]));
    stream(2);
    drain();
  endtask

  task automatic test_bist_enable();
    logic [3:0] captured;
    int sizes [3] = '{256, 64, 32};
    int order [4] = '{3, 1, 2, 0};
    start_up(1);
    load_group(0);
    switch_idle(1'b0);

    // BIST enabled while frames stream: no frame comes out from the Update-DR edge on,
    // not even one already waiting at the output
    u_tap.scan_ir(IR_BIST_CTRL, captured);
    stream(0);
    drain();

    // Enable dropped again: unknown weights until a switch, then cleared histories
    bist_ctrl(1'b0, 1'b0, 28'd0);
    core_cycles(2 * T_READY);
    status_check(32'h3, 32'h0);
    u_ahb.read_check(entry_address(group_start[0]), '1, entry_data(group_start[0]));
    bank_bits = -1;
    switch_idle(1'b0);
    stream(1);
    drain();

    // BIST enabled in the sum burst of a frame alone, and in an output burst in mid stream
    for (int s = 2; s < 4; s++) begin
      u_tap.scan_ir(IR_BIST_CTRL, captured);
      stream(s);
      drain();
      recover_bist();
    end
    stream(4);
    drain();

    // Runs stopped at each March C- element boundary. A scan stop comes at least seven TCK
    // periods after the start, so it cannot reach the first boundaries of the small macros.
    // Element 1 goes last, right after a stop in element 3, so that the output registers
    // hold ones.
    foreach (sizes[i]) begin
      foreach (order[j]) begin
        if ((2 + sizes[i] + 2 * sizes[i] * order[j]) * core_period_ps >= 7 * TCK_PS)
          bist_stop(sizes[i], order[j], 1'b1);
        bist_stop(sizes[i], order[j], 1'b0);
      end
    end
    bist_ctrl(1'b0, 1'b0, 28'd0);
  endtask

  // Every macro in the order of its number, both ports of a two-port macro, then all 28 with
  // write-through reads and the hand-back
  task automatic test_bist_faults();
    int runs;
    int cycles;
    logic [27:0] done;
    logic [27:0] failed;
    start_up(1);
    runs = 0;
    for (int macro = 0; macro < 28; macro++) begin
      bist_fault_run(macro, 1'b0);
      runs++;
      if (macro_two_port(macro)) begin
        bist_fault_run(macro, 1'b1);
        runs++;
      end
    end
    $display("%0d BIST runs, each with one stuck bit", runs);
    if (runs != 46)
      fail($sformatf("%0d BIST runs with a fault", runs));

    // An engine makes one operation a cycle, so it never reads a word in the cycle that
    // writes it. Every two-port model now returns the new word on such a read, and all 28
    // engines must still pass.
    dbf_tb_memory_fault::write_through = 1;
    bist_run(ALL_MACROS, cycles);
    bist_status(done, failed);
    dbf_tb_memory_fault::clear();
    if (done != ALL_MACROS || failed != 28'd0)
      fail($sformatf("BIST with write-through reads: done 0x%07h fail 0x%07h", done, failed));
    $display("BIST with write-through reads on every two-port macro: %0d cycles, done 0x%07h fail 0x%07h",
             cycles, done, failed);
    bist_ctrl(1'b0, 1'b0, 28'd0);
  endtask

  task automatic test_gap();
    start_up(1);
    load_group(0);
    load_group(1);
    switch_idle(1'b0);
    for (int s = 0; s < segments_total - 1; s++) begin
      stream(s);
      drain();
      wait_switch_done();
    end

    // Frames 1 to 15 cycles after the previous slot ends
    stream(segments_total - 1);
    drain();
  endtask

  // After a core reset: the bridge answers again, the weights are unknown, and a switch
  // from the kept library brings them back
  task automatic recover_reset(input logic band);
    core_cycles(2 * T_READY);
    bridge_ready();
    status_check(32'h3, 32'h0);
    switch_idle(band);
  endtask

  task automatic recover_bist();
    bist_ctrl(1'b0, 1'b0, 28'd0);
    core_cycles(2 * T_READY);
    status_check(32'h3, 32'h0);
    bank_bits = -1;
    switch_idle(1'b0);
  endtask

  task automatic test_dropped();
    start_up(1);
    load_group(0);
    switch_idle(1'b0);
    stream(0);
    drain();
  endtask

  // Reconstruction: with the same unit weight in every subband a beam must give back its
  // element's signal, delayed and scaled. Element 0 of partition 0 carries white noise from
  // a fixed seed, every other element 0, and both beams of partition 0 weight element 0 by
  // 0x7FFF in band 0. The delay is searched up to 16 * 5 + 64 samples, enough for every
  // TAPS allowed, and the first samples of that length are left out at every delay.
  localparam int RECON_FRAMES = 120;
  localparam int RECON_SAMPLES = 16 * RECON_FRAMES;
  localparam int RECON_SEARCH = 16 * 5 + 64;
  localparam real RECON_RMS = 300.0;

  int unsigned noise_state = 32'h2545_F491;
  int          recon_in_re [RECON_SAMPLES];
  int          recon_in_im [RECON_SAMPLES];
  int          recon_out_re [2][RECON_SAMPLES];
  int          recon_out_im [2][RECON_SAMPLES];
  int          recon_count [2] = '{0, 0};
  bit          recon_capture = 0;

  // xorshift32, so that the noise does not depend on the simulator's seed
  function automatic real noise_uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state) + 1.0) / 4294967296.0;
  endfunction

  // Box-Muller, rounded and clipped to the 12-bit input
  function automatic int noise_sample();
    real value;
    int sample;
    value = $sqrt(-2.0 * $ln(noise_uniform())) * $cos(2.0 * 3.14159265358979 * noise_uniform());
    sample = int'(value * RECON_RMS);
    if (sample > 2047)
      sample = 2047;
    if (sample < -2048)
      sample = -2048;
    return sample;
  endfunction

  always @(negedge core_clk) begin
    if (recon_capture && beam_valid === 1'b1 && recon_count[beam_id] < RECON_SAMPLES) begin
      recon_out_re[beam_id][recon_count[beam_id]] = int'($signed(beam_data[15:0]));
      recon_out_im[beam_id][recon_count[beam_id]] = int'($signed(beam_data[31:16]));
      recon_count[beam_id]++;
    end
  end

  // Best delay and least-squares complex gain of one beam against the input; returns the
  // ratio of the beam's power to the error's in dB
  function automatic real reconstruction(input int beam, output int delay, output real gain_re,
                                         output real gain_im);
    real best;
    best = -1000.0;
    for (int d = 0; d <= RECON_SEARCH; d++) begin
      real sxx;
      real syy;
      real sxy_re;
      real sxy_im;
      real error;
      real ratio;
      sxx = 0.0;
      syy = 0.0;
      sxy_re = 0.0;
      sxy_im = 0.0;
      for (int m = RECON_SEARCH; m < recon_count[beam]; m++) begin
        real xr;
        real xi;
        real yr;
        real yi;
        xr = recon_in_re[m - d];
        xi = recon_in_im[m - d];
        yr = recon_out_re[beam][m];
        yi = recon_out_im[beam][m];
        sxx += xr * xr + xi * xi;
        syy += yr * yr + yi * yi;
        sxy_re += yr * xr + yi * xi;
        sxy_im += yi * xr - yr * xi;
      end
      error = syy - (sxy_re * sxy_re + sxy_im * sxy_im) / sxx;
      if (error < 1.0e-9 * syy)
        error = 1.0e-9 * syy;
      ratio = 10.0 * $log10(syy / error);
      if (ratio > best) begin
        best = ratio;
        delay = d;
        gain_re = sxy_re / sxx;
        gain_im = sxy_im / sxx;
      end
    end
    return best;
  endfunction

  task automatic test_reconstruct();
    real min_db;
    real worst;
    // The specification's figure, above the 30 dB that it requires
    if (!$value$plusargs("reconstruct_min_db=%f", min_db))
      min_db = 37.0;
    start_up(1);
    // The checker has no expected samples here; the beams are captured below
    u_check.armed = 0;

    // Band 0, steering state 0
    for (int word = 0; word < 64; word++) begin
      u_ahb.acquire();
      for (int lane = 0; lane < 8; lane++)
        u_ahb.set(lane, 1'b1, NONSEQ, 1'b1, 3'd2, 15'(word * 32 + lane * 4),
                  word < 16 && lane < 2 ? 32'h0000_7FFF : 32'h0, 0);
      u_ahb.run(8, -1);
      for (int lane = 0; lane < 8; lane++)
        if (u_ahb.res_error[lane])
          fail($sformatf("library write of word %0d lane %0d answered ERROR", word, lane));
    end
    switch_idle(1'b0);

    // Frames back to back
    recon_capture = 1;
    for (int f = 0; f < RECON_FRAMES; f++) begin
      for (int c = 0; c < FRAME; c++) begin
        logic [95:0] data;
        data = '0;
        if (c < 16) begin
          int n;
          n = 16 * f + c;
          recon_in_re[n] = noise_sample();
          recon_in_im[n] = noise_sample();
          data[11:0] = 12'(recon_in_re[n]);
          data[23:12] = 12'(recon_in_im[n]);
        end
        drive_core(1'b1, c == 0, data);
      end
    end
    drive_core(1'b0, 1'b0, '0);
    drive_idle();
    for (int i = 0; i < 1000 && (recon_count[0] < RECON_SAMPLES || recon_count[1] < RECON_SAMPLES); i++)
      @(negedge core_clk);
    recon_capture = 0;

    worst = 1000.0;
    for (int beam = 0; beam < 2; beam++) begin
      int delay;
      real gain_re;
      real gain_im;
      real ratio;
      if (recon_count[beam] < RECON_SAMPLES) begin
        fail($sformatf("beam %0d: %0d of %0d samples came out", beam, recon_count[beam], RECON_SAMPLES));
        continue;
      end
      ratio = reconstruction(beam, delay, gain_re, gain_im);
      $display("reconstruction beam %0d: error %0.2f dB below the beam at a delay of %0d samples, gain %0.5f %0.5fj",
               beam, ratio, delay, gain_re, gain_im);
      if (ratio < worst)
        worst = ratio;
      if (ratio < min_db)
        fail($sformatf("beam %0d: error only %0.2f dB below the beam, %0.1f dB required", beam, ratio, min_db));
    end
    $display("FIGURE reconstruction_db %0.2f", worst);
  endtask

  // Run
  bit test_start = 0;

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    elem_valid = 1'b0;
    elem_sof = 1'b0;
    elem_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #0.1;
    $display("test %s, core clock period %0d ps, T_WR %0d", test_name, core_period_ps, T_WR);
    if (!(test_name inside {"ahb", "bist_faults", "reconstruct"}))
      load_case();
    test_start = 1;
  end

  // One process per test keeps each test's code apart

  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "band_switch") begin
      test_band_switch();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "switch_after_write") begin
      test_switch_after_write();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "steering") begin
      test_steering();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "ahb") begin
      test_ahb();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "resets") begin
      test_resets();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "tap") begin
      test_tap();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "bist") begin
      test_bist();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "bist_enable") begin
      test_bist_enable();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "bist_faults") begin
      test_bist_faults();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "gap") begin
      test_gap();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "dropped") begin
      test_dropped();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reconstruct") begin
      test_reconstruct();
      finish();
    end
  end

  initial begin
    wait (test_start);
    if (!(test_name inside {"workload", "band_switch", "switch_after_write", "steering", "ahb", "resets",
                            "tap", "bist", "bist_enable", "bist_faults", "gap", "dropped", "reconstruct"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail("watchdog");
    finish();
  end

  function automatic void finish();
    int total;
    if (switch_figure >= 0)
      $display("FIGURE band_switch_cycles %0d", switch_figure);
    total = errors + u_ahb.errors + u_tap.errors + u_check.errors;
    $display("%0d frames compared, %0d switches, %0d core cycles", u_check.frames_done, switch_count, cycle_now());
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

endmodule
