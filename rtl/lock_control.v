module lock_control #(
  parameter MF_TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire        cfg_run,
  input  wire [4:0]  cfg_code_log2,
  input  wire [7:0]  cfg_dwell_segs,
  input  wire [7:0]  cfg_acq_thresh,
  input  wire [8:0]  cfg_search_start,
  input  wire [4:0]  cfg_pilot_spacing,
  input  wire [3:0]  cfg_verify_dwells,
  input  wire [15:0] cfg_fll_thresh,
  input  wire [15:0] cfg_lock_thresh,
  input  wire [7:0]  cfg_sync_pilots,
  input  wire [3:0]  cfg_sym_shift,

  input  wire        smp_fifo_error,
  input  wire        dec_valid,
  input  wire [16:0] dec_index,

  input  wire        ps_done,
  input  wire [31:0] ps_max,
  input  wire [31:0] ps_second,
  input  wire [31:0] ps_mean,
  input  wire [7:0]  ps_n,
  input  wire [2:0]  ps_d,
  input  wire [15:0] ps_k,
  input  wire [16:0] ps_j0,
  input  wire [8:0]  ps_window,
  input  wire        ps_invalid,

  input  wire        mf_dwell_start,
  input  wire [8:0]  mf_dwell_window,

  output wire        lc_search_enable,
  output reg  [8:0]  lc_search_window,
  output reg         lc_search_return,
  output wire        lc_search_repeat,
  output reg         lc_search_start,

  output wire        lc_code_load,
  output wire [15:0] lc_code_chip,
  output wire [31:0] lc_code_frac,
  output wire        lc_tracking,
  output wire        lc_fll_mode,
  output wire        lc_carrier_load,
  output wire [31:0] lc_carrier_value,
  output reg         lc_pilot_known,
  output reg         lc_pilot_bit,
  output reg         lc_polarity,

  input  wire        cr_dump,
  input  wire [18:0] cr_p_i,
  input  wire [18:0] cr_p_q,
  input  wire [9:0]  cr_symbol,
  input  wire        cr_invalid,

  input  wire        pl_update,
  input  wire [15:0] pl_error,

  output reg         lc_pilot_req,
  output reg  [7:0]  lc_pilot_addr,
  input  wire        pm_lc_gnt,
  input  wire        pm_lc_rvalid,
  input  wire [15:0] pm_lc_rdata,

  output reg         lc_symbol_valid,
  output reg  [9:0]  lc_symbol,

  output wire [2:0]  lc_state,
  output reg         lc_lock,
  output reg  [2:0]  lc_candidate,
  output wire [3:0]  lc_lock_count,
  output reg  [15:0] lc_symbol_count,
  output reg         lc_detect,
  output reg         lc_lock_gained,
  output reg         lc_lock_lost,
  output wire        lock
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  localparam IDLE = 3'd0;
  localparam SEARCH = 3'd1;
  localparam VERIFY = 3'd2;
  localparam PULLIN = 3'd3;
  localparam PILOT_SYNC = 3'd4;
  localparam TRACK = 3'd5;
  localparam LOST = 3'd6;

  // carrier offset of each Doppler bin, (d - 4) * 2^30 / T truncated
  localparam signed [63:0] BIN_0 = (-64'sd4 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_1 = (-64'sd3 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_2 = (-64'sd2 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_3 = (-64'sd1 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_5 = (64'sd1 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_6 = (64'sd2 <<< 30) / MF_TAPS;
  localparam signed [63:0] BIN_7 = (64'sd3 <<< 30) / MF_TAPS;

  // symbols per code period, floor(L / T)
  localparam [9:0] SYMBOLS_7 = (1 << 7) / MF_TAPS;
  localparam [9:0] SYMBOLS_8 = (1 << 8) / MF_TAPS;
  localparam [9:0] SYMBOLS_9 = (1 << 9) / MF_TAPS;
  localparam [9:0] SYMBOLS_10 = (1 << 10) / MF_TAPS;
  localparam [9:0] SYMBOLS_11 = (1 << 11) / MF_TAPS;
  localparam [9:0] SYMBOLS_12 = (1 << 12) / MF_TAPS;
  localparam [9:0] SYMBOLS_13 = (1 << 13) / MF_TAPS;
  localparam [9:0] SYMBOLS_14 = (1 << 14) / MF_TAPS;
  localparam [9:0] SYMBOLS_15 = (1 << 15) / MF_TAPS;
  localparam [9:0] SYMBOLS_16 = (1 << 16) / MF_TAPS;

  localparam [16:0] H_OFFSET = 2 * MF_TAPS - 2;

  reg [9:0] symbols;

  always @(*) begin
    case (cfg_code_log2)
      5'd7:    symbols = SYMBOLS_7;
      5'd8:    symbols = SYMBOLS_8;
      5'd9:    symbols = SYMBOLS_9;
      5'd10:   symbols = SYMBOLS_10;
      5'd11:   symbols = SYMBOLS_11;
      5'd12:   symbols = SYMBOLS_12;
      5'd13:   symbols = SYMBOLS_13;
      5'd14:   symbols = SYMBOLS_14;
      5'd15:   symbols = SYMBOLS_15;
      default: symbols = SYMBOLS_16;
    endcase
  end

  // half-chip mask, 2L - 1
  wire [16:0] phase_mask = 17'h1ffff >> (5'd16 - cfg_code_log2);

  reg [2:0] state;

  wire searching = (state == SEARCH) | (state == VERIFY);
  wire tracking = (state == PULLIN) | (state == PILOT_SYNC) | (state == TRACK);

  assign lc_search_enable = searching;
  assign lc_search_repeat = state == VERIFY;
  assign lc_tracking = tracking;
  assign lc_fll_mode = state == PULLIN;
  assign lock = lc_lock;

  // dwell result, taken at ps_done while searching
  reg load_pending;

  wire take_result = ps_done & searching;

  wire result_clk;

  clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (take_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  reg [31:0] result_max;
  reg        result_peak_ok;
  reg        result_invalid;
  reg [16:0] result_h;
  reg [16:0] result_j0;
  reg [16:0] result_first_j0;
  reg [7:0]  result_n;
  reg [2:0]  result_d;
  reg [8:0]  result_window;

  wire [32:0] second_bound = {1'b0, ps_second} + {3'b0, ps_second[31:2]};
  wire [16:0] phase_sum = {ps_k, 1'b0} - ps_j0 - {9'd0, ps_n} + H_OFFSET;

  always @(posedge result_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      result_max <= 32'd0;
      result_peak_ok <= 1'b0;
      result_invalid <= 1'b0;
      result_h <= 17'd0;
      result_j0 <= 17'd0;
      result_first_j0 <= 17'd0;
      result_n <= 8'd0;
      result_d <= 3'd0;
      result_window <= 9'd0;
    end else begin
      result_max <= ps_max;
      result_peak_ok <= {1'b0, ps_max} > second_bound;
      result_invalid <= ps_invalid;
      result_h <= phase_sum & phase_mask;
      result_j0 <= ps_j0;
      result_first_j0 <= ps_j0 - {1'b0, cfg_dwell_segs - 8'd1, 8'd0};
      result_n <= ps_n;
      result_d <= ps_d;
      result_window <= ps_window;
    end
  end

  // ACQ_THRESH * mean by shift and add, one factor bit per cycle, well
  // inside the 32 segment samples that the return may take
  reg [3:0]  scale_count;
  reg [39:0] scaled_mean;
  reg [7:0]  scale_factor;
  reg [39:0] result_threshold;
  reg        result_ready;

  wire scale_busy = scale_count != 4'd0;

  wire scale_clk;

  clock_gate u_scale_gate (
    .clk         (unit_clk),
    .enable      (take_result | scale_busy),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always @(posedge scale_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      scaled_mean <= 40'd0;
      scale_factor <= 8'd0;
      result_threshold <= 40'd0;
    end else if (take_result) begin
      scaled_mean <= {8'd0, ps_mean};
      scale_factor <= cfg_acq_thresh;
      result_threshold <= 40'd0;
    end else begin
      scaled_mean <= {scaled_mean[38:0], 1'b0};
      scale_factor <= {1'b0, scale_factor[7:1]};
      result_threshold <= scale_factor[0] ? result_threshold + scaled_mean : result_threshold;
    end
  end

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      scale_count <= 4'd0;
      result_ready <= 1'b0;
    end else begin
      result_ready <= (scale_count == 4'd8) & searching;
      if (take_result) begin
        scale_count <= 4'd1;
      end else if (scale_busy) begin
        scale_count <= (scale_count == 4'd8) ? 4'd0 : scale_count + 4'd1;
      end
    end
  end

  // detection test, and the verify rules against the first detection
  reg [7:0]  detect_n;
  reg [2:0]  detect_d;
  reg [16:0] verify_start;
  reg [3:0]  verify_count;

  wire detection = result_ready & ~result_invalid & result_peak_ok & ({4'd0, result_max, 4'd0} > result_threshold);
  wire [16:0] verify_age = result_first_j0 - verify_start;
  wire [7:0] n_distance = (result_n > detect_n) ? result_n - detect_n : detect_n - result_n;
  wire verify_dwell = result_ready & ~result_invalid & (verify_age < 17'h10000);
  wire [2:0] d_distance = (result_d > detect_d) ? result_d - detect_d : detect_d - result_d;
  wire verify_pass = detection & (n_distance <= 8'd2) & (d_distance <= 3'd1);

  // state machine
  reg [2:0] state_next;
  reg [3:0] lock_count;
  reg [2:0] step;
  reg [3:0] count;
  reg [2:0] fll_run;
  reg [2:0] near_run;
  reg [3:0] pullin_windows;

  localparam STEP_IDLE = 3'd0;
  localparam STEP_PILOTS = 3'd1;
  localparam STEP_SYMBOL = 3'd2;
  localparam STEP_DECIDE = 3'd3;
  localparam STEP_SYNC = 3'd4;
  localparam STEP_CHOOSE = 3'd5;
  localparam STEP_PREDICT = 3'd6;

  wire window_valid = ~cr_invalid;
  wire [15:0] error_magnitude = pl_error[15] ? -pl_error : pl_error;
  wire fll_small = error_magnitude < cfg_fll_thresh;
  wire fll_done = pl_update & window_valid & fll_small & (fll_run == 3'd3);
  wire fll_near = error_magnitude < 16'h2000;
  wire [3:0] count_next;
  wire window_lost = (step == STEP_DECIDE) & (count_next == 4'd0);
  wire pullin_expired;
  wire sync_done = (step == STEP_CHOOSE) & (count == 4'd8);

  // A FIFO error in tracking goes to LOST once every window that ended
  // before its sample is decided. The strobe comes with the sample that the
  // FIFO could not give; the dump of a window that the sample before it
  // closes comes at most 12 cycles after the strobe (4 to the decimator's
  // first sample of a pair, 4 to its output, 4 through the code NCO, the
  // code generator and the correlators), so the error waits 12 cycles and
  // then for a decide step or the idle step. No pilot read is out at either,
  // so LOST never cuts a read short.
  reg       error_pending;
  reg [3:0] error_wait;
  wire error_due = error_pending & (error_wait == 4'd0) & ((step == STEP_IDLE) | (step == STEP_DECIDE));

  // lock falls with the error itself, and no handover starts while it waits
  wire error_seen = error_pending | (smp_fifo_error & tracking);

  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (detection && cfg_verify_dwells == 4'd0) begin
          state_next = PULLIN;
        end else if (detection) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (verify_dwell && !verify_pass) begin
          state_next = SEARCH;
        end else if (verify_dwell && verify_count + 4'd1 == cfg_verify_dwells) begin
          state_next = PULLIN;
        end
      end
      PULLIN: begin
        if (error_due || window_lost) begin
          state_next = LOST;
        end else if (fll_done && !error_seen) begin
          state_next = PILOT_SYNC;
        end else if (pullin_expired && !error_seen) begin
          state_next = (near_run == 3'd4) ? PILOT_SYNC : LOST;
        end
      end
      PILOT_SYNC: begin
        if (error_due || window_lost) begin
          state_next = LOST;
        end else if (sync_done && !error_seen) begin
          state_next = TRACK;
        end
      end
      TRACK: begin
        if (error_due || window_lost) begin
          state_next = LOST;
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase

    if (!cfg_run) begin
      state_next = IDLE;
    end
  end

  wire entering = state_next != state;
  wire start_search = entering & (state_next == SEARCH) & ((state == IDLE) | (state == LOST));
  wire tracking_next = (state_next == PULLIN) | (state_next == PILOT_SYNC) | (state_next == TRACK);

  reg carrier_clear;

  wire take_window = mf_dwell_start & (state == SEARCH);

  // clock only for a state change, a dwell start or result, a window step, a
  // FIFO error waiting, a pulse to end or a returning pilot bit. RUN = 0 can
  // end the window steps with reads out, so a bit can return after every other
  // term has fallen
  assign unit_enable = (cfg_run ^ (state != IDLE)) | (state == LOST)
                     | take_result | scale_busy | result_ready | take_window
                     | cr_dump | (step != STEP_IDLE) | pl_update | smp_fifo_error | error_pending
                     | load_pending | carrier_clear | lc_search_start | lc_search_return | lc_detect | pm_lc_rvalid;

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      state <= IDLE;
      carrier_clear <= 1'b0;
      lc_search_window <= 9'd0;
      lc_search_return <= 1'b0;
      lc_search_start <= 1'b0;
      lc_detect <= 1'b0;
      lc_lock_lost <= 1'b0;
      load_pending <= 1'b0;
      detect_n <= 8'd0;
      detect_d <= 3'd0;
      verify_start <= 17'd0;
      verify_count <= 4'd0;
      fll_run <= 3'd0;
      near_run <= 3'd0;
      error_pending <= 1'b0;
      error_wait <= 4'd0;
    end else begin
      state <= state_next;
      carrier_clear <= entering & ((state_next == IDLE) | (state_next == LOST));
      lc_search_return <= (state == SEARCH) & (state_next == VERIFY);
      lc_search_start <= start_search;
      lc_detect <= detection;
      lc_lock_lost <= entering & (state_next == LOST);

      if (start_search) begin
        lc_search_window <= cfg_search_start;
      end else if (detection) begin
        lc_search_window <= result_window;
      end else if (take_window) begin
        lc_search_window <= mf_dwell_window;
      end

      if (entering && state_next == PULLIN) begin
        load_pending <= 1'b1;
      end else if (dec_valid || !tracking) begin
        load_pending <= 1'b0;
      end

      if (detection && state == SEARCH) begin
        detect_n <= result_n;
        detect_d <= result_d;
        verify_start <= result_j0 + 17'd512;
        verify_count <= 4'd0;
      end else if (state == VERIFY && verify_dwell && verify_pass) begin
        verify_count <= verify_count + 4'd1;
      end

      if (state != PULLIN) begin
        fll_run <= 3'd0;
        near_run <= 3'd0;
      end else if (pl_update && window_valid) begin
        fll_run <= fll_small ? fll_run + 3'd1 : 3'd0;
        near_run <= !fll_near ? 3'd0 : (near_run == 3'd4) ? near_run : near_run + 3'd1;
      end

      if (!tracking_next) begin
        error_pending <= 1'b0;
        error_wait <= 4'd0;
      end else if (smp_fifo_error && tracking && !error_pending) begin
        error_pending <= 1'b1;
        error_wait <= 4'd12;
      end else if (error_pending && error_wait != 4'd0) begin
        error_wait <= error_wait - 4'd1;
      end
    end
  end

  assign lc_state = state;
  assign lc_lock_count = lock_count;

  // code phase and carrier for the first tracked sample
  wire [16:0] load_phase = (result_h + dec_index) & phase_mask;

  reg [31:0] bin_offset;

  always @(*) begin
    case (result_d)
      3'd0:    bin_offset = BIN_0[31:0];
      3'd1:    bin_offset = BIN_1[31:0];
      3'd2:    bin_offset = BIN_2[31:0];
      3'd3:    bin_offset = BIN_3[31:0];
      3'd5:    bin_offset = BIN_5[31:0];
      3'd6:    bin_offset = BIN_6[31:0];
      3'd7:    bin_offset = BIN_7[31:0];
      default: bin_offset = 32'd0;
    endcase
  end

  assign lc_code_load = load_pending & dec_valid & tracking;
  assign lc_code_chip = load_phase[16:1];
  assign lc_code_frac = {load_phase[0], 31'd0};
  assign lc_carrier_load = lc_code_load | carrier_clear;
  assign lc_carrier_value = lc_code_load ? bin_offset : 32'd0;

  // window sequence: P_p = ceil(S / PILOT_SPACING), then k / PILOT_SPACING,
  // then the window's decisions, pilot sync reads and the next window's pilot
  reg [2:0]  window_state;
  reg [9:0]  divide_quotient;
  reg [4:0]  divide_remainder;
  reg [9:0]  pilots_per_period;
  reg        window_level;
  reg        window_phase;
  reg [19:0] symbol_signed;
  reg [9:0]  symbol_value;
  reg [2:0]  period_offset;
  reg        first_pilot;
  reg [7:0]  pilot_count;
  reg        track_next;
  reg [3:0]  request_count;
  reg [2:0]  return_count;
  reg [3:0]  bit_delay [0:3];
  reg signed [8:0] score [0:7];
  reg [8:0]  best_magnitude;
  reg [2:0]  best_candidate;
  reg        best_negative;

  wire [9:0] pilot_index = divide_quotient;
  wire window_pilot = divide_remainder == 5'd0;
  wire last_symbol = (cr_symbol + 10'd1) == symbols;
  wire [2:0] window_offset = (cr_symbol == 10'd0) ? period_offset + 3'd1 : period_offset;
  wire counted_pilot = (window_state == PILOT_SYNC) & (state == PILOT_SYNC) & window_pilot & window_valid;
  wire [2:0] sync_offset = (counted_pilot & first_pilot) ? 3'd0 : window_offset;

  // next window's pilot position
  wire [4:0] phase_step = divide_remainder + 5'd1;
  wire phase_wraps = phase_step == cfg_pilot_spacing;
  wire next_pilot = last_symbol | phase_wraps;
  wire [9:0] next_index = last_symbol ? 10'd0 : pilot_index + {9'd0, phase_wraps};
  wire [2:0] next_period = lc_candidate + period_offset + {2'd0, last_symbol};

  // pilot bit address (c P_p + i) for a sync candidate or the next window
  wire [2:0]  address_period = (step == STEP_SYNC) ? request_count[2:0] + period_offset : next_period;
  wire [9:0]  address_index = (step == STEP_SYNC) ? pilot_index : next_index;
  wire [11:0] address_product = address_period * pilots_per_period;
  wire [11:0] pilot_address = address_product + {2'd0, address_index};

  // lock detector
  wire [18:0] prompt_i_abs = cr_p_i[18] ? -cr_p_i : cr_p_i;
  wire [18:0] prompt_q_abs = cr_p_q[18] ? -cr_p_q : cr_p_q;
  wire [18:0] prompt_large = (prompt_i_abs > prompt_q_abs) ? prompt_i_abs : prompt_q_abs;
  wire [17:0] prompt_half = (prompt_i_abs > prompt_q_abs) ? prompt_q_abs[18:1] : prompt_i_abs[18:1];
  wire [19:0] prompt_envelope = {1'b0, prompt_large} + {2'd0, prompt_half};

  wire good = window_level & (window_phase | (window_state == PULLIN));
  wire [3:0] count_up = (lock_count == 4'd15) ? 4'd15 : lock_count + 4'd1;
  wire [3:0] count_down = (lock_count < 4'd2) ? 4'd0 : lock_count - 4'd2;

  assign count_next = window_valid ? (good ? count_up : count_down) : lock_count;

  // a pull-in still running at its 16th window hands over if the last four
  // valid windows each had |f| below an eighth of a turn, and is lost otherwise
  assign pullin_expired = (step == STEP_DECIDE) & (window_state == PULLIN) & (pullin_windows == 4'd15);

  // soft symbol, sat10((polarity * P_i) >>> SYM_SHIFT)
  wire [19:0] symbol_shifted = $signed(symbol_signed) >>> cfg_sym_shift;
  wire symbol_high = ~symbol_shifted[19] & (symbol_shifted[18:9] != 10'd0);
  wire symbol_low = symbol_shifted[19] & (symbol_shifted[18:9] != 10'h3ff);

  // restoring divider, one quotient bit per cycle
  // count runs past 9 outside the divide steps, so the dividend is padded to
  // 16 entries and such a read gives 0 rather than a bit past its end
  wire [9:0]  divide_dividend = (step == STEP_PILOTS) ? symbols + {5'd0, cfg_pilot_spacing} - 10'd1 : cr_symbol;
  wire [15:0] divide_padded = {6'd0, divide_dividend};
  wire        divide_bit = divide_padded[4'd9 - count];
  wire [5:0]  divide_trial = {divide_remainder, divide_bit} - {1'b0, cfg_pilot_spacing};
  wire [9:0]  quotient_next = {divide_quotient[8:0], ~divide_trial[5]};
  wire [4:0]  remainder_next = divide_trial[5] ? {divide_remainder[3:0], divide_bit} : divide_trial[4:0];

  // candidate scores
  wire [3:0] arriving_bit = bit_delay[3];
  wire arriving_value = pm_lc_rdata[arriving_bit];
  wire pilot_match = arriving_value == cr_p_i[18];
  wire signed [8:0] scan_score = score[count[2:0]];
  wire [8:0] scan_magnitude = scan_score[8] ? -scan_score : scan_score;

  wire window_clk;

  clock_gate u_window_gate (
    .clk         (unit_clk),
    .enable      (step != STEP_IDLE),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      window_level <= 1'b0;
      window_phase <= 1'b0;
      symbol_signed <= 20'd0;
      symbol_value <= 10'd0;
    end else begin
      window_level <= prompt_envelope > {4'd0, cfg_lock_thresh};
      window_phase <= !prompt_q_abs[18] && prompt_i_abs > {prompt_q_abs[17:0], 1'b0};
      symbol_signed <= lc_polarity ? -{cr_p_i[18], cr_p_i} : {cr_p_i[18], cr_p_i};
      symbol_value <= symbol_high ? 10'h1ff : (symbol_low ? 10'h200 : symbol_shifted[9:0]);
    end
  end

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      step <= STEP_IDLE;
      window_state <= IDLE;
      count <= 4'd0;
      divide_quotient <= 10'd0;
      divide_remainder <= 5'd0;
      pilots_per_period <= 10'd0;
      period_offset <= 3'd0;
      first_pilot <= 1'b0;
      pilot_count <= 8'd0;
      track_next <= 1'b0;
      request_count <= 4'd0;
      return_count <= 3'd0;
      lc_pilot_req <= 1'b0;
      lc_pilot_addr <= 8'd0;
      lc_pilot_known <= 1'b0;
      lc_pilot_bit <= 1'b0;
      lc_polarity <= 1'b0;
      lc_candidate <= 3'd0;
      best_magnitude <= 9'd0;
      best_candidate <= 3'd0;
      best_negative <= 1'b0;
      lock_count <= 4'd0;
      pullin_windows <= 4'd0;
      lc_lock <= 1'b0;
      lc_lock_gained <= 1'b0;
      lc_symbol_valid <= 1'b0;
      lc_symbol <= 10'd0;
      lc_symbol_count <= 16'd0;
    end else begin
      lc_pilot_req <= 1'b0;
      lc_lock_gained <= 1'b0;
      lc_symbol_valid <= 1'b0;

      // a window is decided in full also when it leaves tracking, so that
      // STATUS shows the count of the window that lost lock and a data window
      // dumped in TRACK gives its symbol
      if (step == STEP_DECIDE) begin
        lock_count <= count_next;
        if (window_state == TRACK && window_valid && !window_pilot) begin
          lc_symbol_valid <= 1'b1;
          lc_symbol <= symbol_value;
          lc_symbol_count <= lc_symbol_count + 16'd1;
        end
      end

      if (!tracking_next) begin
        step <= STEP_IDLE;
      end else begin
        case (step)
          STEP_IDLE: begin
            if (cr_dump) begin
              step <= STEP_PILOTS;
              window_state <= state;
              count <= 4'd0;
              divide_remainder <= 5'd0;
            end
          end

          STEP_PILOTS: begin
            count <= count + 4'd1;
            divide_quotient <= quotient_next;
            divide_remainder <= remainder_next;
            if (count == 4'd9) begin
              step <= STEP_SYMBOL;
              count <= 4'd0;
              pilots_per_period <= quotient_next;
              divide_remainder <= 5'd0;
            end
          end

          STEP_SYMBOL: begin
            count <= count + 4'd1;
            divide_quotient <= quotient_next;
            divide_remainder <= remainder_next;
            if (count == 4'd9) begin
              step <= STEP_DECIDE;
            end
          end

          STEP_DECIDE: begin
            period_offset <= sync_offset;
            request_count <= 4'd0;
            return_count <= 3'd0;
            track_next <= state == TRACK;

            if (window_state == TRACK && state == TRACK && count_next == 4'd15 && !lc_lock && !error_seen) begin
              lc_lock <= 1'b1;
              lc_lock_gained <= 1'b1;
            end

            if (counted_pilot) begin
              first_pilot <= 1'b0;
              step <= STEP_SYNC;
            end else begin
              step <= STEP_PREDICT;
            end
          end

          STEP_SYNC: begin
            if (request_count != 4'd8) begin
              lc_pilot_req <= 1'b1;
              lc_pilot_addr <= pilot_address[11:4];
              request_count <= request_count + 4'd1;
            end
            if (pm_lc_rvalid) begin
              return_count <= return_count + 3'd1;
            end
            if (pm_lc_rvalid && return_count == 3'd7) begin
              pilot_count <= pilot_count + 8'd1;
              request_count <= 4'd0;
              count <= 4'd0;
              step <= (pilot_count + 8'd1 == cfg_sync_pilots) ? STEP_CHOOSE : STEP_PREDICT;
            end
          end

          STEP_CHOOSE: begin
            count <= count + 4'd1;
            if (count == 4'd8) begin
              lc_candidate <= best_candidate;
              lc_polarity <= best_negative;
              track_next <= 1'b1;
              step <= STEP_PREDICT;
            end else if (count == 4'd0 || scan_magnitude > best_magnitude) begin
              best_magnitude <= scan_magnitude;
              best_candidate <= count[2:0];
              best_negative <= scan_score[8];
            end
          end

          default: begin
            if (!track_next || !next_pilot) begin
              lc_pilot_known <= 1'b0;
              step <= STEP_IDLE;
            end else if (request_count == 4'd0) begin
              lc_pilot_req <= 1'b1;
              lc_pilot_addr <= pilot_address[11:4];
              request_count <= 4'd1;
            end else if (pm_lc_rvalid) begin
              lc_pilot_known <= 1'b1;
              lc_pilot_bit <= arriving_value;
              step <= STEP_IDLE;
            end
          end
        endcase
      end

      if (state_next == PULLIN && state != PULLIN) begin
        lock_count <= 4'd8;
        pullin_windows <= 4'd0;
        lc_polarity <= 1'b0;
        lc_candidate <= 3'd0;
      end else if (step == STEP_DECIDE && window_state == PULLIN) begin
        pullin_windows <= pullin_windows + 4'd1;
      end

      if (state_next == PILOT_SYNC && state != PILOT_SYNC) begin
        first_pilot <= 1'b1;
        pilot_count <= 8'd0;
      end

      if (state_next != TRACK) begin
        lc_lock <= 1'b0;
        lc_pilot_known <= 1'b0;
      end

      if (error_seen) begin
        lc_lock <= 1'b0;
      end
    end
  end

  // pilot bit positions follow their requests through the memory
  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      bit_delay[0] <= 4'd0;
      bit_delay[1] <= 4'd0;
      bit_delay[2] <= 4'd0;
      bit_delay[3] <= 4'd0;
    end else begin
      bit_delay[0] <= pilot_address[3:0];
      bit_delay[1] <= bit_delay[0];
      bit_delay[2] <= bit_delay[1];
      bit_delay[3] <= bit_delay[2];
    end
  end

  // candidate scores a_c
  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      score[0] <= 9'sd0;
      score[1] <= 9'sd0;
      score[2] <= 9'sd0;
      score[3] <= 9'sd0;
      score[4] <= 9'sd0;
      score[5] <= 9'sd0;
      score[6] <= 9'sd0;
      score[7] <= 9'sd0;
    end else if (state_next == PILOT_SYNC && state != PILOT_SYNC) begin
      score[0] <= 9'sd0;
      score[1] <= 9'sd0;
      score[2] <= 9'sd0;
      score[3] <= 9'sd0;
      score[4] <= 9'sd0;
      score[5] <= 9'sd0;
      score[6] <= 9'sd0;
      score[7] <= 9'sd0;
    end else if (step == STEP_SYNC && pm_lc_rvalid) begin
      score[return_count] <= pilot_match ? score[return_count] + 9'sd1 : score[return_count] - 9'sd1;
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

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    lc_pilot_req |-> pm_lc_gnt);

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    cr_dump |-> step == STEP_IDLE);

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    lc_code_load |-> dec_valid);

  // the root gate is open for every state change, every pilot bit that returns
  // and every dwell start in SEARCH
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    !unit_enable |-> (state_next == state && !pm_lc_rvalid && !(mf_dwell_start && state == SEARCH)));

  // every pulse and pilot request falls at the next edge
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    (lc_symbol_valid || lc_lock_gained || lc_lock_lost || lc_pilot_req || carrier_clear
     || lc_search_start || lc_search_return || lc_detect) |-> unit_enable);

  // A loop update comes while the window steps run, or in the cycle that
  // leaves tracking, so the pl_update term never opens the gate alone.
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    pl_update |-> (step != STEP_IDLE || state == LOST || carrier_clear));

endmodule
