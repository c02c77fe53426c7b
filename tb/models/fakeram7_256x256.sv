// Behavioural model of the 256x256 single-port library macro
`include "tb/models/dbf_tb_memory_fault.svh"

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  `DBF_TB_MEMORY_FAULT_HOOK(256)

  // Write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= port_word(1'b1, wd_in);
    end
  end

  // Read, registered, held between reads
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= port_word(1'b0, memory[addr_in]);
    end
  end

endmodule
