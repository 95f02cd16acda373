module code_loop (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire [7:0]  cfg_dll_gain,
  input  wire [15:0] cfg_code_aid,
  input  wire [15:0] cfg_code_floor,

  input  wire        lc_tracking,

  input  wire        cr_dump,
  input  wire [18:0] cr_e_i,
  input  wire [18:0] cr_e_q,
  input  wire [18:0] cr_l_i,
  input  wire [18:0] cr_l_q,
  input  wire        cr_invalid,

  input  wire [31:0] pl_carrier_next,

  output reg  [31:0] cl_code_rate
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // update token: stage[n] is high in cycle n + 1 after the dump
  reg [13:0] stage;
  reg        invalid_window;

  wire start = cr_dump & lc_tracking;

  // The rate returns to its reset value when tracking ends, so the gate opens
  // then if the rate was loaded since tracking began.
  reg rate_loaded;

  assign unit_enable = cr_dump | (|stage) | (rate_loaded & ~lc_tracking);

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      stage <= 14'd0;
      invalid_window <= 1'b0;
    end else begin
      stage <= lc_tracking ? {stage[12:0], cr_dump} : 14'd0;
      if (cr_dump) begin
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

  // magnitudes, in the dump cycle
  wire [18:0] early_i_abs = cr_e_i[18] ? -cr_e_i : cr_e_i;
  wire [18:0] early_q_abs = cr_e_q[18] ? -cr_e_q : cr_e_q;
  wire [18:0] late_i_abs = cr_l_i[18] ? -cr_l_i : cr_l_i;
  wire [18:0] late_q_abs = cr_l_q[18] ? -cr_l_q : cr_l_q;

  reg [18:0] early_large;
  reg [17:0] early_half;
  reg [18:0] late_large;
  reg [17:0] late_half;

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      early_large <= 19'd0;
      early_half <= 18'd0;
      late_large <= 19'd0;
      late_half <= 18'd0;
    end else if (start) begin
      early_large <= (early_i_abs > early_q_abs) ? early_i_abs : early_q_abs;
      early_half <= (early_i_abs > early_q_abs) ? early_q_abs[18:1] : early_i_abs[18:1];
      late_large <= (late_i_abs > late_q_abs) ? late_i_abs : late_q_abs;
      late_half <= (late_i_abs > late_q_abs) ? late_q_abs[18:1] : late_i_abs[18:1];
    end
  end

  // envelopes
  reg [19:0] early_envelope;
  reg [19:0] late_envelope;

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      early_envelope <= 20'd0;
      late_envelope <= 20'd0;
    end else if (stage[0]) begin
      early_envelope <= {1'b0, early_large} + {2'b0, early_half};
      late_envelope <= {1'b0, late_large} + {2'b0, late_half};
    end
  end

  // long division of |e_E - e_L| << 10 by the floored sum: |D| <= 1024, so the
  // remainder starts at the numerator's top 18 bits and 11 quotient bits follow,
  // two per cycle
  wire [19:0] envelope_sum = early_envelope + late_envelope;
  wire        late_wins = late_envelope > early_envelope;
  wire [18:0] difference = late_wins ? late_envelope[18:0] - early_envelope[18:0] : early_envelope[18:0] - late_envelope[18:0];

  reg        negative;
  reg [19:0] divisor;
  reg        low_bit;
  reg [19:0] remainder;
  reg [10:0] quotient;

  wire [20:0] trial_high = {remainder, low_bit} - {1'b0, divisor};
  wire [19:0] remainder_high = trial_high[20] ? {remainder[18:0], low_bit} : trial_high[19:0];
  wire [20:0] trial_low = {remainder_high, 1'b0} - {1'b0, divisor};
  wire [19:0] remainder_low = trial_low[20] ? {remainder_high[18:0], 1'b0} : trial_low[19:0];

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      negative <= 1'b0;
      divisor <= 20'd0;
      low_bit <= 1'b0;
      remainder <= 20'd0;
      quotient <= 11'd0;
    end else if (stage[1]) begin
      negative <= late_wins;
      divisor <= (envelope_sum > {4'd0, cfg_code_floor}) ? envelope_sum : {4'd0, cfg_code_floor};
      low_bit <= difference[0];
      remainder <= {2'd0, difference[18:1]};
      quotient <= 11'd0;
    end else if (stage[2] || stage[3] || stage[4] || stage[5] || stage[6]) begin
      low_bit <= 1'b0;
      remainder <= remainder_low;
      quotient <= {quotient[8:0], ~trial_high[20], ~trial_low[20]};
    end else if (stage[7]) begin
      remainder <= remainder_high;
      quotient <= {quotient[9:0], ~trial_high[20]};
    end
  end

  // signed discriminator and the loop term; a zero divisor (CODE_FLOOR 0 on an empty window) gives 0
  reg signed [11:0] discriminator;
  reg signed [19:0] code_term;

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      discriminator <= 12'sd0;
      code_term <= 20'sd0;
    end else begin
      if (stage[8]) begin
        discriminator <= (divisor == 20'd0) ? 12'sd0 : (negative ? -{1'b0, quotient} : {1'b0, quotient});
      end
      if (stage[9]) begin
        code_term <= discriminator * $signed({1'b0, cfg_dll_gain});
      end
    end
  end

  // carrier aiding from the update's new carrier_adjust, one 32 x 8 multiplier used twice
  wire [7:0] aid_part = stage[11] ? cfg_code_aid[7:0] : cfg_code_aid[15:8];
  wire signed [39:0] aid_product = $signed(pl_carrier_next) * $signed({1'b0, aid_part});

  reg signed [39:0] aid_low;
  reg signed [39:0] aid_high;

  always @(posedge pipe_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      aid_low <= 40'sd0;
      aid_high <= 40'sd0;
    end else begin
      if (stage[11]) begin
        aid_low <= aid_product;
      end
      if (stage[12]) begin
        aid_high <= aid_product;
      end
    end
  end

  // one three-input sum, so the floor of the aiding shift needs no second carry chain
  wire [31:0] rate_base = 32'h80000000 + {{4{code_term[19]}}, code_term, 8'd0};
  wire [47:0] rate_sum = {{8{aid_low[39]}}, aid_low} + {aid_high, 8'd0} + {rate_base, 16'd0};

  // rate register, loaded 15 cycles after the dump
  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cl_code_rate <= 32'h80000000;
      rate_loaded <= 1'b0;
    end else if (!lc_tracking) begin
      cl_code_rate <= 32'h80000000;
      rate_loaded <= 1'b0;
    end else if (stage[13] && !invalid_window) begin
      cl_code_rate <= rate_sum[47:16];
      rate_loaded <= 1'b1;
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

  // the new rate is visible exactly 15 cycles after the dump
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    ($past(cr_dump && lc_tracking, 15) && $past(lc_tracking)) |-> $past(stage[13]));

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    (cl_code_rate != $past(cl_code_rate)) |-> ($past(cr_dump, 15) || !$past(lc_tracking)));

  // the rate is at its reset value whenever no load is recorded
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    !rate_loaded |-> cl_code_rate == 32'h80000000);

endmodule
