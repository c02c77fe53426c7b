`timescale 1ns/1ps
// Beam output against the model's samples, with the frame latency and the output cadence
module dbf_tb_beam_checker #(
  parameter int T_OUT = 0,
  parameter int MAX_WORDS = 65536
) (
  input  logic        core_clk,
  input  longint      core_first_ps,
  input  longint      core_period_ps,
  input  logic [31:0] beam_data,
  input  logic        beam_valid,
  input  logic        beam_id,
  input  logic        beam_sof
);

  localparam int SAMPLES = 32;
  localparam int MAX_FRAMES = 4096;

  logic [31:0] expect_mem [MAX_WORDS];

  longint pending_sof [$];
  int     pending_index [$];
  int     next_index = 0;

  bit     active = 0;
  int     active_index = 0;
  longint active_start = 0;
  int     sample = 0;
  int     grace = 0;

  bit     armed = 0;
  bit     data_seen = 0;
  logic [31:0] data_last;
  int     latency = T_OUT;
  int     errors = 0;
  int     frames_done = 0;
  longint samples_total = 0;
  longint frame_start [MAX_FRAMES];
  longint samples_before [MAX_FRAMES];

  function automatic longint cycle_now();
    real t;
    t = $realtime;
    return (longint'(t * 1000.0) - core_first_ps) / core_period_ps;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %0.1f ns beam: %s", $realtime, text);
  endfunction

  task automatic load(input string path);
    int fd;
    for (int i = 0; i < MAX_WORDS; i++)
      expect_mem[i] = '0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
    end else begin
      $fclose(fd);
      $readmemh(path, expect_mem);
    end
  endtask

  function automatic void set_next(input int index);
    next_index = index;
  endfunction

  // A frame that must come out, by the core cycle of its elem_sof
  function automatic void expect_frame(input longint sof_cycle);
    pending_sof.push_back(sof_cycle);
    pending_index.push_back(next_index);
    next_index++;
  endfunction

  // Core reset: frames in flight are lost, and the output gets a few cycles to stop
  function automatic void abort();
    pending_sof.delete();
    pending_index.delete();
    active = 0;
    grace = 8;
  endfunction

  function automatic bit idle();
    return !active && pending_sof.size() == 0;
  endfunction

  function automatic void check_sample(input longint cycle);
    logic [31:0] expected;
    expected = expect_mem[active_index * SAMPLES + sample];
    if (beam_id !== sample[0])
      fail($sformatf("frame %0d sample %0d: beam_id %b", active_index, sample, beam_id));
    if (beam_sof !== (sample == 0))
      fail($sformatf("frame %0d sample %0d: beam_sof %b", active_index, sample, beam_sof));
    if (beam_data !== expected)
      fail($sformatf("frame %0d sample %0d (beam %0d, time %0d): I %0d Q %0d, expected I %0d Q %0d",
                     active_index, sample, sample % 2, sample / 2,
                     $signed(beam_data[15:0]), $signed(beam_data[31:16]),
                     $signed(expected[15:0]), $signed(expected[31:16])));
    samples_total++;
    sample++;
    if (sample == SAMPLES) begin
      active = 0;
      frames_done++;
    end
  endfunction

  // Outputs are taken at the falling edge, so they are the values after rising edge `cycle`
  always @(negedge core_clk) begin
    if (armed)
      check_cycle(cycle_now());
  end

  function automatic void check_cycle(input longint cycle);
    if (beam_sof && !beam_valid)
      fail("beam_sof without beam_valid");

    // Between samples beam_id is low and beam_data holds the last sample sent
    if (beam_valid !== 1'b1) begin
      if (beam_id !== 1'b0)
        fail($sformatf("beam_id %b without beam_valid", beam_id));
      if (data_seen && beam_data !== data_last)
        fail($sformatf("beam_data changed to %08h without beam_valid, last sample %08h", beam_data,
                       data_last));
    end else begin
      data_last = beam_data;
      data_seen = 1;
    end

    if (grace > 0) begin
      grace--;
    end else if (active) begin
      if (cycle == active_start + 2 * sample) begin
        if (!beam_valid)
          fail($sformatf("frame %0d sample %0d missing", active_index, sample));
        else
          check_sample(cycle);
      end else if (beam_valid) begin
        fail($sformatf("frame %0d: beam_valid in a gap after sample %0d", active_index, sample));
      end
    end else if (beam_valid) begin
      if (pending_sof.size() == 0) begin
        fail("beam_valid with no frame due");
      end else if (!beam_sof) begin
        fail("frame starts without beam_sof");
      end else begin
        active = 1;
        active_index = pending_index.pop_front();
        active_start = cycle;
        sample = 0;
        if (latency == 0) begin
          latency = int'(cycle - pending_sof[0]);
          $display("T_OUT measured: %0d cycles", latency);
        end else if (cycle - pending_sof[0] != latency) begin
          fail($sformatf("frame %0d out %0d cycles after its elem_sof, earlier frames %0d",
                         active_index, cycle - pending_sof[0], latency));
        end
        void'(pending_sof.pop_front());
        if (frames_done < MAX_FRAMES) begin
          frame_start[frames_done] = cycle;
          samples_before[frames_done] = samples_total;
        end
        check_sample(cycle);
      end
    end else if (pending_sof.size() != 0 && latency != 0 && cycle > pending_sof[0] + latency) begin
      fail($sformatf("frame %0d did not come out %0d cycles after its elem_sof", pending_index[0], latency));
      void'(pending_sof.pop_front());
      void'(pending_index.pop_front());
    end
  endfunction

endmodule
