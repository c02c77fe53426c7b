`timescale 1ns/1ps
// AHB-Lite master with a second slave on the same bus, and the slave protocol checks
module dbf_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  longint      core_first_ps,
  input  longint      core_period_ps,
  input  longint      hclk_period_ps,
  output logic        hsel,
  output logic [14:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int SLOTS = 16;
  localparam int HUNG_CYCLES = 2000;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Transfers of one sequence, issued back to back
  logic [14:0] req_addr   [SLOTS];
  logic        req_write  [SLOTS];
  logic [2:0]  req_size   [SLOTS];
  logic [1:0]  req_trans  [SLOTS];
  logic        req_sel    [SLOTS];
  int          req_wait   [SLOTS];
  logic [31:0] req_wdata  [SLOTS];

  logic        res_done   [SLOTS];
  logic        res_error  [SLOTS];
  logic [31:0] res_rdata  [SLOTS];
  int          res_cycles [SLOTS];
  longint      res_edge_ps[SLOTS];
  longint      res_end_ps [SLOTS];

  int errors = 0;
  bit owned = 0;
  bit reset_seen = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
  end

  // $realtime goes into a real on its own: inside an expression it loses its fraction
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic longint cycle_at(input longint t_ps);
    return (t_ps - core_first_ps) / core_period_ps;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %0.1f ns ahb: %s", $realtime, text);
  endfunction

  task automatic acquire();
    while (owned)
      @(negedge hclk);
    owned = 1;
  endtask

  task automatic set(input int i, input logic sel, input logic [1:0] trans, input logic write,
                     input logic [2:0] size, input logic [14:0] addr, input logic [31:0] data,
                     input int wait_states);
    req_sel[i] = sel;
    req_trans[i] = trans;
    req_write[i] = write;
    req_size[i] = size;
    req_addr[i] = addr;
    req_wdata[i] = data;
    req_wait[i] = wait_states;
  endtask

  // Runs slots 0 to n-1 back to back and releases the bus. With target_cycle set, the
  // first address phase is placed so that edge E falls on the latest hclk edge at or
  // before that core cycle. One process does the work, so the sequence is built only once.
  bit     request = 0;
  int     request_n = 0;
  longint request_target = -1;
  bit     request_single = 0;
  int     single_kind = 0;
  logic   single_write = 0;
  logic [2:0]  single_size = 0;
  logic [14:0] single_addr = 0;
  logic [31:0] single_data = 0;
  logic [31:0] single_mask = 0;

  task automatic run(input int n, input longint target_cycle);
    request_n = n;
    request_target = target_cycle;
    request_single = 0;
    request = 1;
    wait (request == 0);
  endtask

  initial begin
    forever begin
      wait (request == 1);
      if (request_single)
        set(0, 1'b1, NONSEQ, single_write, single_size, single_addr, single_data, 0);
      execute(request_n, request_target);
      if (request_single)
        check_single();
      request = 0;
    end
  end

  task automatic execute(input int n, input longint target_cycle);
    int ap;
    int dp;
    int next;
    int dp_cycles;
    bit error_first;
    bit stop;
    longint t_edge;

    if (!owned)
      fail("sequence run without the bus");
    for (int i = 0; i < n; i++) begin
      res_done[i] = 0;
      res_error[i] = 0;
      res_rdata[i] = '0;
      res_cycles[i] = 0;
      res_edge_ps[i] = 0;
      res_end_ps[i] = 0;
    end
    ap = -1;
    dp = -1;
    next = 0;
    dp_cycles = 0;
    error_first = 0;
    stop = 0;
    reset_seen = 0;

    while (!stop && (next < n || ap >= 0 || dp >= 0)) begin
      @(negedge hclk);
      t_edge = now_ps() + hclk_period_ps / 2;

      // address phase
      if (ap < 0 && next < n) begin
        if (next == 0 && target_cycle >= 0) begin
          if (cycle_at(t_edge + hclk_period_ps) > target_cycle) begin
            fail($sformatf("timed transfer late for core cycle %0d", target_cycle));
            ap = next;
            next++;
          end else if (cycle_at(t_edge + 2 * hclk_period_ps) > target_cycle) begin
            ap = next;
            next++;
          end
        end else begin
          ap = next;
          next++;
        end
      end
      if (ap >= 0) begin
        hsel = req_sel[ap];
        haddr = req_addr[ap];
        htrans = req_trans[ap];
        hwrite = req_write[ap];
        hsize = req_size[ap];
      end else begin
        hsel = 1'b0;
        haddr = 15'($urandom);
        htrans = IDLE;
        hwrite = 1'($urandom);
        hsize = 3'd2;
      end
      if (dp >= 0 && req_write[dp])
        hwdata = req_wdata[dp];
      else
        hwdata = $urandom;

      #0.5;
      if (dp < 0)
        hready = 1'b1;
      else if (req_sel[dp])
        hready = hreadyout;
      else
        hready = (dp_cycles + 1 > req_wait[dp]);

      if (!hresetn) begin
        reset_seen = 1;
        stop = 1;
        hsel = 1'b0;
        htrans = IDLE;
        hready = 1'b1;
      end else begin

        // data phase
        if (dp >= 0) begin
          dp_cycles++;
          if (req_sel[dp]) begin
            if (hresp && !hready) begin
              if (error_first)
                fail($sformatf("ERROR first cycle repeated at 0x%04h", req_addr[dp]));
              error_first = 1;
            end else if (hresp && hready) begin
              if (!error_first)
                fail($sformatf("one-cycle ERROR at 0x%04h", req_addr[dp]));
            end else if (error_first) begin
              fail($sformatf("ERROR response without its second cycle at 0x%04h", req_addr[dp]));
              error_first = 0;
            end
            if ((req_trans[dp] == IDLE || req_trans[dp] == BUSY) && (!hready || hresp))
              fail($sformatf("IDLE or BUSY transfer at 0x%04h not completed at once with OKAY", req_addr[dp]));
            if (dp_cycles > HUNG_CYCLES) begin
              fail($sformatf("transfer at 0x%04h never completes", req_addr[dp]));
              stop = 1;
            end
          end
          if (hready) begin
            res_done[dp] = 1;
            res_error[dp] = req_sel[dp] && hresp;
            res_rdata[dp] = hrdata;
            res_cycles[dp] = dp_cycles;
            res_end_ps[dp] = t_edge;
            dp = -1;
          end
        end

        if (hready && ap >= 0) begin
          if (req_trans[ap] == NONSEQ || req_sel[ap]) begin
            dp = ap;
            dp_cycles = 0;
            error_first = 0;
            res_edge_ps[dp] = t_edge + hclk_period_ps;
          end else begin
            res_done[ap] = 1;
          end
          ap = -1;
        end
      end
    end
    owned = 0;
  endtask

  // Single transfers, checked by the same process that runs them
  localparam int SINGLE_ANY = 0;
  localparam int SINGLE_WRITE = 1;
  localparam int SINGLE_READ = 2;
  localparam int SINGLE_READ_CHECK = 3;
  localparam int SINGLE_ERROR = 4;

  task automatic access(input int kind, input logic write, input logic [2:0] size, input logic [14:0] addr,
                        input logic [31:0] data, input logic [31:0] mask);
    acquire();
    single_kind = kind;
    single_write = write;
    single_size = size;
    single_addr = addr;
    single_data = data;
    single_mask = mask;
    request_n = 1;
    request_target = -1;
    request_single = 1;
    request = 1;
    wait (request == 0);
  endtask

  function automatic void check_single();
    case (single_kind)
      SINGLE_WRITE:
        if (res_error[0])
          fail($sformatf("write of 0x%08h to 0x%04h answered ERROR", single_data, single_addr));
      SINGLE_READ:
        if (res_error[0])
          fail($sformatf("read of 0x%04h answered ERROR", single_addr));
      SINGLE_READ_CHECK:
        if (res_error[0])
          fail($sformatf("read of 0x%04h answered ERROR", single_addr));
        else if ((res_rdata[0] & single_mask) !== (single_data & single_mask))
          fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                         single_addr, res_rdata[0], single_data, single_mask));
      SINGLE_ERROR:
        if (!res_error[0])
          fail($sformatf("%s of 0x%04h size %0d answered OKAY, expected ERROR",
                         single_write ? "write" : "read", single_addr, single_size));
      default: ;
    endcase
  endfunction

  task automatic transfer(input logic write, input logic [2:0] size, input logic [14:0] addr,
                          input logic [31:0] data, output logic error, output logic [31:0] rdata);
    access(SINGLE_ANY, write, size, addr, data, '0);
    error = res_error[0];
    rdata = res_rdata[0];
  endtask

  task automatic write(input logic [14:0] addr, input logic [31:0] data);
    access(SINGLE_WRITE, 1'b1, 3'd2, addr, data, '0);
  endtask

  task automatic read(input logic [14:0] addr, output logic [31:0] data);
    access(SINGLE_READ, 1'b0, 3'd2, addr, '0, '0);
    data = res_rdata[0];
  endtask

  task automatic read_check(input logic [14:0] addr, input logic [31:0] mask, input logic [31:0] value);
    access(SINGLE_READ_CHECK, 1'b0, 3'd2, addr, value, mask);
  endtask

  task automatic expect_error(input logic write, input logic [2:0] size, input logic [14:0] addr,
                              input logic [31:0] data);
    access(SINGLE_ERROR, write, size, addr, data, '0);
  endtask

endmodule
