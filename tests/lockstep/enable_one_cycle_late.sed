/^  clock_gate u_output_gate (/i\
  reg select_valid_late;\
\
  always @(posedge clk) select_valid_late <= select_valid;\

/^  clock_gate u_output_gate (/,/);/s/\.enable      (select_valid),/.enable      (select_valid_late),/
