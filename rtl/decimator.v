module decimator (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        rst_fe_n,
  input  wire        scan_en,
  input  wire        mix_valid,
  input  wire [10:0] mix_i,
  input  wire [10:0] mix_q,
  input  wire        mix_invalid,
  input  wire [2:0]  cfg_dec_shift,
  output reg         dec_valid,
  output reg  [3:0]  dec_acq_i,
  output reg  [3:0]  dec_acq_q,
  output reg  [7:0]  dec_trk_i,
  output reg  [7:0]  dec_trk_q,
  output reg         dec_invalid,
  output reg  [16:0] dec_index
);

  // pair phase, which survives a front-end reset
  reg  second;
  wire first_enable;
  wire output_enable;

  assign first_enable = mix_valid && !second;
  assign output_enable = mix_valid && second;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      if (mix_valid) begin
        second <= !second;
      end
      dec_valid <= output_enable;
    end
  end

  // first sample of the pair
  wire       first_clk;
  reg [10:0] first_i;
  reg [10:0] first_q;
  reg        first_invalid;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      first_i <= 11'd0;
      first_q <= 11'd0;
      first_invalid <= 1'b1;
    end else begin
      first_i <= mix_i;
      first_q <= mix_q;
      first_invalid <= mix_invalid;
    end
  end

  // pair sum and requantization
  // The acquisition sample takes the scaled sum two bits further down. Floor
  // shifts compose, so this equals the shift by DEC_SHIFT + 2.
  wire signed [11:0] sum_i;
  wire signed [11:0] sum_q;
  wire signed [11:0] scaled_i;
  wire signed [11:0] scaled_q;
  wire signed [11:0] coarse_i;
  wire signed [11:0] coarse_q;

  assign sum_i = $signed({first_i[10], first_i}) + $signed({mix_i[10], mix_i});
  assign sum_q = $signed({first_q[10], first_q}) + $signed({mix_q[10], mix_q});
  assign scaled_i = sum_i >>> cfg_dec_shift;
  assign scaled_q = sum_q >>> cfg_dec_shift;
  assign coarse_i = scaled_i >>> 2;
  assign coarse_q = scaled_q >>> 2;

  function [7:0] saturate8;
    input signed [11:0] value;
    begin
      if (value > 12'sd127) begin
        saturate8 = 8'h7f;
      end else if (value < -12'sd128) begin
        saturate8 = 8'h80;
      end else begin
        saturate8 = value[7:0];
      end
    end
  endfunction

  function [3:0] saturate4;
    input signed [11:0] value;
    begin
      if (value > 12'sd7) begin
        saturate4 = 4'h7;
      end else if (value < -12'sd8) begin
        saturate4 = 4'h8;
      end else begin
        saturate4 = value[3:0];
      end
    end
  endfunction

  // decimated outputs and sample index J
  wire output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      dec_trk_i <= 8'd0;
      dec_trk_q <= 8'd0;
      dec_acq_i <= 4'd0;
      dec_acq_q <= 4'd0;
      dec_invalid <= 1'b1;
    end else begin
      dec_trk_i <= saturate8(scaled_i);
      dec_trk_q <= saturate8(scaled_q);
      dec_acq_i <= saturate4(coarse_i);
      dec_acq_q <= saturate4(coarse_q);
      dec_invalid <= first_invalid || mix_invalid;
    end
  end

  // the index starts at all ones, so the first decimated sample is J = 0
  always @(posedge output_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dec_index <= 17'h1ffff;
    end else begin
      dec_index <= dec_index + 17'd1;
    end
  end

endmodule
