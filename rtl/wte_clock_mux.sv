module wte_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // the kit has no mux cell, so the mux is an AO22 with an inverted select
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (func_clk),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
