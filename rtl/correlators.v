module correlators (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire        dec_valid,
  input  wire [7:0]  dec_trk_i,
  input  wire [7:0]  dec_trk_q,
  input  wire        dec_invalid,
  input  wire        rst_fe_busy,

  input  wire        lc_code_load,
  input  wire        lc_tracking,

  input  wire        cg_valid,
  input  wire        cg_early,
  input  wire        cg_prompt,
  input  wire        cg_late,
  input  wire        cg_start,
  input  wire        cg_first_half,
  input  wire        cg_tail,
  input  wire [9:0]  cg_symbol,

  output reg         cr_dump,
  output reg  [18:0] cr_e_i,
  output reg  [18:0] cr_e_q,
  output reg  [18:0] cr_p_i,
  output reg  [18:0] cr_p_q,
  output reg  [18:0] cr_l_i,
  output reg  [18:0] cr_l_q,
  output reg  [18:0] cr_p1_i,
  output reg  [18:0] cr_p1_q,
  output reg  [18:0] cr_p2_i,
  output reg  [18:0] cr_p2_q,
  output reg  [9:0]  cr_symbol,
  output reg         cr_invalid
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // sample held until its chips arrive
  wire sample_clk;

  clock_gate u_sample_gate (
    .clk         (unit_clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  reg [7:0] sample_i;
  reg [7:0] sample_q;
  reg       sample_invalid;

  always @(posedge sample_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      sample_i <= 8'd0;
      sample_q <= 8'd0;
      sample_invalid <= 1'b0;
    end else begin
      sample_i <= dec_trk_i;
      sample_q <= dec_trk_q;
      sample_invalid <= dec_invalid;
    end
  end

  // window state
  reg       window_open;
  reg       window_invalid;
  reg [9:0] window_symbol;

  wire restart = cg_valid & cg_start;
  wire accumulate = cg_valid & window_open & ~cg_tail;
  wire dump = restart & window_open;

  // an open window also follows the front-end reset and the end of tracking
  assign unit_enable = dec_valid | cg_valid | cr_dump | (window_open & (rst_fe_busy | ~lc_tracking));

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      window_open <= 1'b0;
      window_invalid <= 1'b0;
      window_symbol <= 10'd0;
    end else begin
      if (lc_code_load | ~lc_tracking) begin
        window_open <= 1'b0;
      end else if (restart) begin
        window_open <= 1'b1;
      end

      // tail samples and a front-end reset at any time inside the window spoil it too
      if (restart) begin
        window_invalid <= sample_invalid | rst_fe_busy;
      end else if (cg_valid && window_open) begin
        window_invalid <= window_invalid | sample_invalid | rst_fe_busy;
      end else if (window_open) begin
        window_invalid <= window_invalid | rst_fe_busy;
      end

      if (restart) begin
        window_symbol <= cg_symbol;
      end
    end
  end

  // chip products, bit 1 is the chip -1
  wire signed [18:0] wide_i = {{11{sample_i[7]}}, sample_i};
  wire signed [18:0] wide_q = {{11{sample_q[7]}}, sample_q};

  wire signed [18:0] early_i = cg_early ? -wide_i : wide_i;
  wire signed [18:0] early_q = cg_early ? -wide_q : wide_q;
  wire signed [18:0] prompt_i = cg_prompt ? -wide_i : wide_i;
  wire signed [18:0] prompt_q = cg_prompt ? -wide_q : wide_q;
  wire signed [18:0] late_i = cg_late ? -wide_i : wide_i;
  wire signed [18:0] late_q = cg_late ? -wide_q : wide_q;

  // accumulators
  wire sum_clk;

  clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (restart | accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  reg signed [18:0] sum_e_i;
  reg signed [18:0] sum_e_q;
  reg signed [18:0] sum_p_i;
  reg signed [18:0] sum_p_q;
  reg signed [18:0] sum_l_i;
  reg signed [18:0] sum_l_q;
  reg signed [18:0] sum_p1_i;
  reg signed [18:0] sum_p1_q;

  wire signed [18:0] base_e_i = restart ? 19'sd0 : sum_e_i;
  wire signed [18:0] base_e_q = restart ? 19'sd0 : sum_e_q;
  wire signed [18:0] base_p_i = restart ? 19'sd0 : sum_p_i;
  wire signed [18:0] base_p_q = restart ? 19'sd0 : sum_p_q;
  wire signed [18:0] base_l_i = restart ? 19'sd0 : sum_l_i;
  wire signed [18:0] base_l_q = restart ? 19'sd0 : sum_l_q;
  wire signed [18:0] base_p1_i = restart ? 19'sd0 : sum_p1_i;
  wire signed [18:0] base_p1_q = restart ? 19'sd0 : sum_p1_q;

  always @(posedge sum_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      sum_e_i <= 19'sd0;
      sum_e_q <= 19'sd0;
      sum_p_i <= 19'sd0;
      sum_p_q <= 19'sd0;
      sum_l_i <= 19'sd0;
      sum_l_q <= 19'sd0;
      sum_p1_i <= 19'sd0;
      sum_p1_q <= 19'sd0;
    end else begin
      sum_e_i <= base_e_i + early_i;
      sum_e_q <= base_e_q + early_q;
      sum_p_i <= base_p_i + prompt_i;
      sum_p_q <= base_p_q + prompt_q;
      sum_l_i <= base_l_i + late_i;
      sum_l_q <= base_l_q + late_q;
      sum_p1_i <= cg_first_half ? base_p1_i + prompt_i : base_p1_i;
      sum_p1_q <= cg_first_half ? base_p1_q + prompt_q : base_p1_q;
    end
  end

  // dump registers
  wire dump_clk;

  clock_gate u_dump_gate (
    .clk         (unit_clk),
    .enable      (dump),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cr_dump <= 1'b0;
    end else begin
      cr_dump <= dump;
    end
  end

  always @(posedge dump_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cr_e_i <= 19'd0;
      cr_e_q <= 19'd0;
      cr_p_i <= 19'd0;
      cr_p_q <= 19'd0;
      cr_l_i <= 19'd0;
      cr_l_q <= 19'd0;
      cr_p1_i <= 19'd0;
      cr_p1_q <= 19'd0;
      cr_p2_i <= 19'd0;
      cr_p2_q <= 19'd0;
      cr_symbol <= 10'd0;
      cr_invalid <= 1'b0;
    end else begin
      cr_e_i <= sum_e_i;
      cr_e_q <= sum_e_q;
      cr_p_i <= sum_p_i;
      cr_p_q <= sum_p_q;
      cr_l_i <= sum_l_i;
      cr_l_q <= sum_l_q;
      cr_p1_i <= sum_p1_i;
      cr_p1_q <= sum_p1_q;
      cr_p2_i <= sum_p_i - sum_p1_i;
      cr_p2_q <= sum_p_q - sum_p1_q;
      cr_symbol <= window_symbol;
      cr_invalid <= window_invalid | rst_fe_busy;
    end
  end

endmodule
