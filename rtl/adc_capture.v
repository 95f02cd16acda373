module adc_capture (
  input  wire       adc_clk,
  input  wire       rst_adc_n,
  input  wire [9:0] adc_i,
  input  wire [9:0] adc_q,
  output reg        cap_valid,
  output reg  [9:0] cap_i,
  output reg  [9:0] cap_q
);

  // offset binary to two's complement
  always @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      cap_valid <= 1'b0;
      cap_i <= 10'd0;
      cap_q <= 10'd0;
    end else begin
      cap_valid <= 1'b1;
      cap_i <= {~adc_i[9], adc_i[8:0]};
      cap_q <= {~adc_q[9], adc_q[8:0]};
    end
  end

endmodule
