module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift must never reset a domain, so test mode takes the pin itself
  reset_mux u_bypass (
    .rst_func_n  (stage2),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_out_n)
  );

endmodule
