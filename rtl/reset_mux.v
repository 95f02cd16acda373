module reset_mux (
  input  wire rst_func_n,
  input  wire rst_test_n,
  input  wire select_test,
  output wire rst_out_n
);

  sg13g2_mux2_2 u_cell (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (select_test),
    .X  (rst_out_n)
  );

endmodule
