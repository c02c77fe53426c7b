// Test clock mux: select high passes test_clk
module dbf_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (select),
    .B1 (functional_clk),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
