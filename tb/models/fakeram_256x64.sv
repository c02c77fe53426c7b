// Behavioural model of the fakeram_256x64 macro (single port, registered read)
`include "tb/models/dbf_tb_memory_fault.svh"

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  `DBF_TB_MEMORY_FAULT_HOOK(64)

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= port_word(1'b1, wd_in);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= port_word(1'b0, mem[addr_in]);
    end
  end

endmodule
