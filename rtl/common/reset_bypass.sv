// Reset test bypass
module reset_bypass (
  input  logic test_mode,
  input  logic test_rst_n,
  input  logic func_rst_n,
  output logic rst_out_n
);

  logic func_select;

  // Build the select from kit cells, so that with test_mode at 0 no path
  // from test_rst_n is left. Synthesis maps a plain mux with a consensus term.
  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(test_mode),
    .A2(test_rst_n),
    .B1(func_select),
    .B2(func_rst_n),
    .Y (rst_out_n)
  );

endmodule
