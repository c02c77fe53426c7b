`timescale 1ns/1ps
// Four-state reset check: control outputs known after each reset, flops starting at X
module fourstate_tb;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic        trst_n = 1'bx;
  logic [95:0] elem_data = '0;
  logic        elem_valid = 1'b0;
  logic        elem_sof = 1'b0;
  logic [31:0] beam_data;
  logic        beam_valid;
  logic        beam_id;
  logic        beam_sof;
  logic        hsel = 1'b0;
  logic [14:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  bit          tck_running = 1'b0;
  int          errors = 0;

  washita_dbf dut (.*);

  always #0.47059 core_clk = !core_clk;
  always #2 hclk = !hclk;
  always #10 if (tck_running) tck = !tck;

  task automatic check(input string when);
    logic [7:0] control;
    control = {beam_valid, beam_id, beam_sof, hreadyout, hresp, bist_done, bist_fail, ^scan_out};
    if ($isunknown(control)) begin
      errors++;
      $display("FAIL %s: beam_valid %b beam_id %b beam_sof %b hreadyout %b hresp %b bist_done %b bist_fail %b scan_out %h",
               when, beam_valid, beam_id, beam_sof, hreadyout, hresp, bist_done, bist_fail, scan_out);
    end
  endtask

  initial begin
    // Power-up: resets unknown, then asserted with TCK stopped
    // +no_tap_reset never asserts trst_n, which must leave the BIST pins unknown
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = $test$plusargs("no_tap_reset") ? 1'b1 : 1'b0;
    #200;
    check("during reset, tck stopped");

    // Each reset released in turn
    core_rst_n = 1'b1;
    #300;
    check("after core reset");
    hresetn = 1'b1;
    #100;
    check("after hclk reset");
    trst_n = 1'b1;
    #200;
    check("after tap reset, tck stopped");
    tck_running = 1'b1;
    #200;
    check("after tap reset");

    // Each reset alone again
    core_rst_n = 1'b0;
    #2;
    core_rst_n = 1'b1;
    #300;
    check("after a short core reset");
    hresetn = 1'b0;
    #8;
    hresetn = 1'b1;
    #100;
    check("after hclk reset alone");
    trst_n = 1'b0;
    #5;
    trst_n = 1'b1;
    #200;
    check("after tap reset alone");

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d checks", errors);
    $finish;
  end

endmodule
