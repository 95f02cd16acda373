module costas_loop (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire [7:0]  cfg_fll_gain,
  input  wire [7:0]  cfg_pll_gain1,
  input  wire [7:0]  cfg_pll_gain2,

  input  wire        lc_tracking,
  input  wire        lc_fll_mode,
  input  wire        lc_carrier_load,
  input  wire [31:0] lc_carrier_value,
  input  wire        lc_pilot_known,
  input  wire        lc_pilot_bit,
  input  wire        lc_polarity,

  input  wire        cr_dump,
  input  wire [18:0] cr_p_i,
  input  wire [18:0] cr_p_q,
  input  wire [18:0] cr_p1_i,
  input  wire [18:0] cr_p1_q,
  input  wire [18:0] cr_p2_i,
  input  wire [18:0] cr_p2_q,
  input  wire        cr_invalid,

  output reg  [31:0] pl_carrier_adjust,
  output reg  [31:0] pl_carrier_next,
  output reg         pl_update,
  output reg  [15:0] pl_error
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // one CORDIC iteration; x is never negative after the half-plane step
  function [69:0] rotate;
    input [26:0] x;
    input [26:0] y;
    input [15:0] z;
    input [3:0]  shift;
    input [15:0] angle;
    reg   [26:0] x_shifted;
    reg   [26:0] y_shifted;
    begin
      x_shifted = x >> shift;
      y_shifted = $signed(y) >>> shift;
      if (y[26]) begin
        rotate = {x - y_shifted, y + x_shifted, z - angle};
      end else begin
        rotate = {x + y_shifted, y - x_shifted, z + angle};
      end
    end
  endfunction

  // update token: stage[n] is high in cycle n + 1 after the dump
  reg [13:0] stage;
  reg        fll_window;
  reg        invalid_window;

  wire cancel = lc_carrier_load | ~lc_tracking;
  wire start = cr_dump & ~cancel;

  assign unit_enable = cr_dump | lc_carrier_load | (|stage) | pl_update;

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      stage <= 14'd0;
      fll_window <= 1'b0;
      invalid_window <= 1'b0;
    end else begin
      stage <= cancel ? 14'd0 : {stage[12:0], cr_dump};
      if (cr_dump) begin
        fll_window <= lc_fll_mode;
        invalid_window <= cr_invalid;
      end
    end
  end

  wire pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (unit_clk),
    .enable      (start | (|stage)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // FLL products, the cross terms in the dump cycle and the dot terms after it
  wire signed [12:0] first_i = cr_p1_i[18:6];
  wire signed [12:0] first_q = cr_p1_q[18:6];
  wire signed [12:0] second_i = cr_p2_i[18:6];
  wire signed [12:0] second_q = cr_p2_q[18:6];

  wire signed [12:0] factor_a = start ? second_q : second_i;
  wire signed [12:0] factor_b = start ? second_i : second_q;

  reg signed [25:0] product_a;
  reg signed [25:0] product_b;

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      product_a <= 26'sd0;
      product_b <= 26'sd0;
    end else if (start || stage[0]) begin
      product_a <= first_i * factor_a;
      product_b <= first_q * factor_b;
    end
  end

  // Costas sign: the known pilot bit after the polarity, else the sign of P_i
  wire negate = lc_pilot_known ? (lc_pilot_bit ^ lc_polarity) : cr_p_i[18];

  // CORDIC, half-plane step and 14 iterations in five stages
  // products and prompts reach it below 2^25, so x stays below 2^26.3 and y
  // loses about a bit per iteration. each stage carries y only as wide as its
  // range, which gives exactly the results of the 30-bit steps
  reg [26:0] start_x;
  reg [26:0] start_y;
  reg [15:0] start_z;
  reg [26:0] cordic_x [1:4];
  reg [25:0] stage_2_y;
  reg [22:0] stage_3_y;
  reg [19:0] stage_4_y;
  reg [16:0] stage_5_y;
  reg [15:0] cordic_z [1:5];

  wire [69:0] step_1_0 = rotate(start_x, start_y, start_z, 4'd0, 16'd8192);
  wire [69:0] step_1_1 = rotate(step_1_0[69:43], step_1_0[42:16], step_1_0[15:0], 4'd1, 16'd4836);
  wire [69:0] step_1_2 = rotate(step_1_1[69:43], step_1_1[42:16], step_1_1[15:0], 4'd2, 16'd2555);
  wire [69:0] step_2_0 = rotate(cordic_x[1], {{1{stage_2_y[25]}}, stage_2_y}, cordic_z[1], 4'd3, 16'd1297);
  wire [69:0] step_2_1 = rotate(step_2_0[69:43], step_2_0[42:16], step_2_0[15:0], 4'd4, 16'd651);
  wire [69:0] step_2_2 = rotate(step_2_1[69:43], step_2_1[42:16], step_2_1[15:0], 4'd5, 16'd326);
  wire [69:0] step_3_0 = rotate(cordic_x[2], {{4{stage_3_y[22]}}, stage_3_y}, cordic_z[2], 4'd6, 16'd163);
  wire [69:0] step_3_1 = rotate(step_3_0[69:43], step_3_0[42:16], step_3_0[15:0], 4'd7, 16'd81);
  wire [69:0] step_3_2 = rotate(step_3_1[69:43], step_3_1[42:16], step_3_1[15:0], 4'd8, 16'd41);
  wire [69:0] step_4_0 = rotate(cordic_x[3], {{7{stage_4_y[19]}}, stage_4_y}, cordic_z[3], 4'd9, 16'd20);
  wire [69:0] step_4_1 = rotate(step_4_0[69:43], step_4_0[42:16], step_4_0[15:0], 4'd10, 16'd10);
  wire [69:0] step_4_2 = rotate(step_4_1[69:43], step_4_1[42:16], step_4_1[15:0], 4'd11, 16'd5);
  wire [69:0] step_5_0 = rotate(cordic_x[4], {{10{stage_5_y[16]}}, stage_5_y}, cordic_z[4], 4'd12, 16'd3);
  wire [69:0] step_5_1 = rotate(step_5_0[69:43], step_5_0[42:16], step_5_0[15:0], 4'd13, 16'd1);

  // y is the cross product or the prompt's q, x the dot product or its i
  wire [26:0] cross_sum = {product_a[25], product_a} - {product_b[25], product_b};
  wire [26:0] dot_sum = {product_a[25], product_a} + {product_b[25], product_b};
  wire [26:0] prompt_i = {{8{cr_p_i[18]}}, cr_p_i};
  wire [26:0] prompt_q = {{8{cr_p_q[18]}}, cr_p_q};

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      start_x <= 27'd0;
      start_y <= 27'd0;
      start_z <= 16'd0;
    end else if (start) begin
      start_x <= negate ? -prompt_i : prompt_i;
      start_y <= negate ? -prompt_q : prompt_q;
    end else if (stage[0] && fll_window) begin
      start_y <= cross_sum;
    end else if (stage[1] && fll_window) begin
      start_x <= dot_sum;
    end else if (stage[2]) begin
      start_x <= start_x[26] ? -start_x : start_x;
      start_y <= start_x[26] ? -start_y : start_y;
      start_z <= start_x[26] ? 16'h8000 : 16'h0000;
    end
  end

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cordic_x[1] <= 27'd0;
      cordic_x[2] <= 27'd0;
      cordic_x[3] <= 27'd0;
      cordic_x[4] <= 27'd0;
      stage_2_y <= 26'd0;
      stage_3_y <= 23'd0;
      stage_4_y <= 20'd0;
      stage_5_y <= 17'd0;
      cordic_z[1] <= 16'd0;
      cordic_z[2] <= 16'd0;
      cordic_z[3] <= 16'd0;
      cordic_z[4] <= 16'd0;
      cordic_z[5] <= 16'd0;
    end else begin
      cordic_x[1] <= step_1_2[69:43];
      stage_2_y <= step_1_2[41:16];
      cordic_z[1] <= step_1_2[15:0];
      cordic_x[2] <= step_2_2[69:43];
      stage_3_y <= step_2_2[38:16];
      cordic_z[2] <= step_2_2[15:0];
      cordic_x[3] <= step_3_2[69:43];
      stage_4_y <= step_3_2[35:16];
      cordic_z[3] <= step_3_2[15:0];
      cordic_x[4] <= step_4_2[69:43];
      stage_5_y <= step_4_2[32:16];
      cordic_z[4] <= step_4_2[15:0];
      cordic_z[5] <= step_5_1[15:0];
    end
  end

  wire signed [15:0] error = cordic_z[5];

  // loop filter: one multiplier takes the FLL or integral gain, then the proportional gain
  wire [7:0] gain = stage[8] ? (fll_window ? cfg_fll_gain : cfg_pll_gain2) : cfg_pll_gain1;
  wire signed [23:0] gain_product = error * $signed({1'b0, gain});

  reg signed [23:0] term;
  reg [31:0] freq_int;
  reg [31:0] integral_next;

  wire [31:0] fll_next = pl_carrier_adjust + {{8{term[23]}}, term};
  wire [31:0] costas_next = freq_int + {{9{term[23]}}, term[23:1]};

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      term <= 24'sd0;
      integral_next <= 32'd0;
      pl_carrier_next <= 32'd0;
    end else begin
      if (stage[8] || stage[9]) begin
        term <= gain_product;
      end
      if (stage[9]) begin
        integral_next <= fll_window ? fll_next : costas_next;
      end
      if (stage[10]) begin
        pl_carrier_next <= fll_window ? integral_next : integral_next + {{9{term[23]}}, term[23:1]};
      end
    end
  end

  // rate registers, loaded 15 cycles after the dump
  wire last_stage = stage[13] & ~cancel;

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      pl_carrier_adjust <= 32'd0;
      freq_int <= 32'd0;
      pl_update <= 1'b0;
      pl_error <= 16'd0;
    end else begin
      pl_update <= last_stage;
      if (last_stage) begin
        pl_error <= error;
      end

      if (lc_carrier_load) begin
        pl_carrier_adjust <= lc_carrier_value;
        freq_int <= lc_carrier_value;
      end else if (last_stage && !invalid_window) begin
        pl_carrier_adjust <= pl_carrier_next;
        freq_int <= fll_window ? pl_carrier_next : integral_next;
      end
    end
  end

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of this register, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the register, so synthesis drops it with its start value
  reg [16:0] trk_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      trk_reset_seen <= {trk_reset_seen[15:0], 1'b1};
    end else begin
      trk_reset_seen <= {trk_reset_seen[15:0], trk_reset_seen[0]};
    end
  end

  // the CORDIC widths hold for inputs below 2^25
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    stage[2] |-> (start_x[26] == start_x[25] && start_y[26] == start_y[25]));

  // the update lands exactly 15 cycles after the dump
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    ($past(cr_dump && lc_tracking && !lc_carrier_load, 15) && $past(lc_tracking)) |-> pl_update);

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    pl_update |-> $past(cr_dump, 15));

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    (pl_carrier_adjust != $past(pl_carrier_adjust)) |-> (pl_update || $past(lc_carrier_load)));

  // a carrier load, the clear on leaving tracking included, lands at the next edge
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    $past(lc_carrier_load) |-> (pl_carrier_adjust == $past(lc_carrier_value) && freq_int == $past(lc_carrier_value)));

endmodule
