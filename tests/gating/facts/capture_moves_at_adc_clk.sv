module fact (
  input wire       adc_clk,
  input wire       rst_adc_n,
  input wire [9:0] adc_i,
  input wire [9:0] adc_q
);

  wire       cap_valid;
  wire [9:0] cap_i;
  wire [9:0] cap_q;

  adc_capture u_adc_capture (
    .adc_clk   (adc_clk),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .cap_valid (cap_valid),
    .cap_i     (cap_i),
    .cap_q     (cap_q)
  );

  reg        started = 1'b0;
  reg        adc_clk_before = 1'b0;
  reg [20:0] capture_before = 21'd0;

  always @($global_clock) begin
    started <= 1'b1;
    adc_clk_before <= adc_clk;
    capture_before <= {cap_valid, cap_i, cap_q};
  end

  // the outputs move only where adc_clk rises or while rst_adc_n clears them
  always @* begin
    if (started && rst_adc_n && !(adc_clk && !adc_clk_before)) assert({cap_valid, cap_i, cap_q} == capture_before);
  end

endmodule
