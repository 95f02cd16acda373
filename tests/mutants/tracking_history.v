module tracking_history (
  input  wire clk,
  input  wire lc_tracking,
  output reg  tracking_1,
  output reg  tracking_2,
  output wire returns
);

  // lc_tracking at the last two edges
  initial tracking_1 = 1'b0;
  initial tracking_2 = 1'b0;

  always @(posedge clk) begin
    tracking_1 <= lc_tracking;
    tracking_2 <= tracking_1;
  end

  // fallen at the last edge, risen again at this one
  assign returns = tracking_2 && !tracking_1 && lc_tracking;

endmodule
