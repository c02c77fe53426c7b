// Behavioural model of the fakeregfile_32x46 macro (two port, bit write mask, registered read)
`include "tb/models/dbf_tb_memory_fault.svh"

module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [32];

  `DBF_TB_MEMORY_FAULT_HOOK(46)

  logic [45:0] written;

  assign written = (mem[waddr_in] & ~wmask_in) | (port_word(1'b1, wdata_in) & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= written;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= port_word(1'b0, read_word(wen_in && waddr_in == raddr_in, mem[raddr_in], written));
    end
  end

endmodule
