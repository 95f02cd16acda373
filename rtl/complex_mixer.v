module complex_mixer (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_fe_n,
  input  wire        scan_en,
  input  wire        smp_valid,
  input  wire [9:0]  smp_i,
  input  wire [9:0]  smp_q,
  input  wire        smp_invalid,
  input  wire [7:0]  nco_cos,
  input  wire [7:0]  nco_sin,
  output reg         mix_valid,
  output reg  [10:0] mix_i,
  output reg  [10:0] mix_q,
  output reg         mix_invalid
);

  // strobe pipeline, which survives a front-end reset
  reg multiply_enable;
  reg sum_enable;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      multiply_enable <= 1'b0;
      sum_enable <= 1'b0;
      mix_valid <= 1'b0;
    end else begin
      multiply_enable <= smp_valid;
      sum_enable <= multiply_enable;
      mix_valid <= sum_enable;
    end
  end

  // products; an invalid strobe already carries a zero sample, so it mixes to zero
  wire multiply_clk;
  reg signed [17:0] i_cos;
  reg signed [17:0] q_sin;
  reg signed [17:0] q_cos;
  reg signed [17:0] i_sin;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always @(posedge multiply_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      i_cos <= 18'sd0;
      q_sin <= 18'sd0;
      q_cos <= 18'sd0;
      i_sin <= 18'sd0;
    end else begin
      i_cos <= $signed(smp_i) * $signed(nco_cos);
      q_sin <= $signed(smp_q) * $signed(nco_sin);
      q_cos <= $signed(smp_q) * $signed(nco_cos);
      i_sin <= $signed(smp_i) * $signed(nco_sin);
    end
  end

  // the table keeps |cos| + |sin| at 180 or less, so the sums fit 18 bits
  wire sum_clk;
  wire signed [17:0] sum_i;
  wire signed [17:0] sum_q;

  assign sum_i = i_cos + q_sin;
  assign sum_q = q_cos - i_sin;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      mix_i <= 11'd0;
      mix_q <= 11'd0;
      mix_invalid <= 1'b1;
    end else begin
      mix_i <= sum_i[17:7];
      mix_q <= sum_q[17:7];
      mix_invalid <= smp_invalid;
    end
  end

endmodule
