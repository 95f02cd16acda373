// proof model of the kit's two-input multiplexer, for the clock and reset muxes
module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
