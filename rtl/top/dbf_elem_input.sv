// West-edge element input registers
module dbf_elem_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] elem_data,
  input  logic        elem_valid,
  input  logic        elem_sof,
  output logic [95:0] part_data,
  output logic        part_valid,
  output logic        part_sof
);

  always_ff @(posedge clk) begin
    part_data <= elem_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_sof <= 1'b0;
    end else begin
      part_valid <= elem_valid;
      part_sof <= elem_sof;
    end
  end

endmodule
