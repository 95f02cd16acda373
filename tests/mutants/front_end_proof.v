module front_end_proof (
  input wire       adc_clk,
  input wire       clk,
  input wire       rst_adc_n,
  input wire       rst_core_n,
  input wire       rst_fe_n,
  input wire       scan_en,
  input wire [9:0] adc_i,
  input wire [9:0] adc_q
);

  wire outputs_agree;
  wire state_agree;

  front_end_miter u_miter (
    .adc_clk       (adc_clk),
    .clk           (clk),
    .rst_adc_n     (rst_adc_n),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .outputs_agree (outputs_agree),
    .state_agree   (state_agree)
  );

  // every reset asserted in the first step, then free
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_adc_n && !rst_core_n && !rst_fe_n);
    end
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
    assert (outputs_agree);
    assert (state_agree);
  end

endmodule
