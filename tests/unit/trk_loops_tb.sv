`timescale 1ns / 10ps

module trk_loops_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.34 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task check(input condition, input [511:0] label);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed < 20) begin
          $display("FAIL at cycle %0d: %0s", cycle, label);
        end
      end
    end
  endtask

  reg  [7:0]  cfg_fll_gain = 8'd128;
  reg  [7:0]  cfg_pll_gain1 = 8'd64;
  reg  [7:0]  cfg_pll_gain2 = 8'd4;
  reg  [7:0]  cfg_dll_gain = 8'd16;
  reg  [15:0] cfg_code_aid = 16'd472;
  reg  [15:0] cfg_code_floor = 16'd64;
  reg         lc_tracking = 1'b0;
  reg         lc_fll_mode = 1'b0;
  reg         lc_carrier_load = 1'b0;
  reg  [31:0] lc_carrier_value = 32'd0;
  reg         lc_pilot_known = 1'b0;
  reg         lc_pilot_bit = 1'b0;
  reg         lc_polarity = 1'b0;
  reg         cr_dump = 1'b0;
  reg  [18:0] cr_e_i = 19'd0;
  reg  [18:0] cr_e_q = 19'd0;
  reg  [18:0] cr_p_i = 19'd0;
  reg  [18:0] cr_p_q = 19'd0;
  reg  [18:0] cr_l_i = 19'd0;
  reg  [18:0] cr_l_q = 19'd0;
  reg  [18:0] cr_p1_i = 19'd0;
  reg  [18:0] cr_p1_q = 19'd0;
  reg  [18:0] cr_p2_i = 19'd0;
  reg  [18:0] cr_p2_q = 19'd0;
  reg         cr_invalid = 1'b0;

  wire [31:0] pl_carrier_adjust;
  wire [31:0] pl_carrier_next;
  wire        pl_update;
  wire [15:0] pl_error;
  wire [31:0] cl_code_rate;

  costas_loop u_costas (
    .clk               (clk),
    .rst_trk_n         (rst_n),
    .scan_en           (1'b0),
    .cfg_fll_gain      (cfg_fll_gain),
    .cfg_pll_gain1     (cfg_pll_gain1),
    .cfg_pll_gain2     (cfg_pll_gain2),
    .lc_tracking       (lc_tracking),
    .lc_fll_mode       (lc_fll_mode),
    .lc_carrier_load   (lc_carrier_load),
    .lc_carrier_value  (lc_carrier_value),
    .lc_pilot_known    (lc_pilot_known),
    .lc_pilot_bit      (lc_pilot_bit),
    .lc_polarity       (lc_polarity),
    .cr_dump           (cr_dump),
    .cr_p_i            (cr_p_i),
    .cr_p_q            (cr_p_q),
    .cr_p1_i           (cr_p1_i),
    .cr_p1_q           (cr_p1_q),
    .cr_p2_i           (cr_p2_i),
    .cr_p2_q           (cr_p2_q),
    .cr_invalid        (cr_invalid),
    .pl_carrier_adjust (pl_carrier_adjust),
    .pl_carrier_next   (pl_carrier_next),
    .pl_update         (pl_update),
    .pl_error          (pl_error)
  );

  code_loop u_code (
    .clk             (clk),
    .rst_trk_n       (rst_n),
    .scan_en         (1'b0),
    .cfg_dll_gain    (cfg_dll_gain),
    .cfg_code_aid    (cfg_code_aid),
    .cfg_code_floor  (cfg_code_floor),
    .lc_tracking     (lc_tracking),
    .cr_dump         (cr_dump),
    .cr_e_i          (cr_e_i),
    .cr_e_q          (cr_e_q),
    .cr_l_i          (cr_l_i),
    .cr_l_q          (cr_l_q),
    .cr_invalid      (cr_invalid),
    .pl_carrier_next (pl_carrier_next),
    .cl_code_rate    (cl_code_rate)
  );

  // behavioural computation of the loop arithmetic
  function automatic longint wrap(input longint value, input integer bits);
    longint low;
    begin
      low = value & ((64'sd1 <<< bits) - 1);
      wrap = (low >= (64'sd1 <<< (bits - 1))) ? low - (64'sd1 <<< bits) : low;
    end
  endfunction

  function automatic longint signed19(input [18:0] value);
    signed19 = wrap(value, 19);
  endfunction

  function automatic longint atan2q(input longint y_in, input longint x_in);
    longint x;
    longint y;
    longint x_shifted;
    longint y_shifted;
    longint z;
    integer i;
    integer angle [0:13];
    begin
      angle[0] = 8192;
      angle[1] = 4836;
      angle[2] = 2555;
      angle[3] = 1297;
      angle[4] = 651;
      angle[5] = 326;
      angle[6] = 163;
      angle[7] = 81;
      angle[8] = 41;
      angle[9] = 20;
      angle[10] = 10;
      angle[11] = 5;
      angle[12] = 3;
      angle[13] = 1;
      x = wrap(x_in, 28);
      y = wrap(y_in, 28);
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 32768;
      end
      for (i = 0; i < 14; i = i + 1) begin
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        if (y < 0) begin
          x = wrap(x - y_shifted, 30);
          y = wrap(y + x_shifted, 30);
          z = z - angle[i];
        end else begin
          x = wrap(x + y_shifted, 30);
          y = wrap(y - x_shifted, 30);
          z = z + angle[i];
        end
      end
      atan2q = wrap(z, 16);
    end
  endfunction

  function automatic longint envelope(input longint value_i, input longint value_q);
    longint magnitude_i;
    longint magnitude_q;
    begin
      magnitude_i = value_i < 0 ? -value_i : value_i;
      magnitude_q = value_q < 0 ? -value_q : value_q;
      if (magnitude_i > magnitude_q) begin
        envelope = magnitude_i + (magnitude_q >>> 1);
      end else begin
        envelope = magnitude_q + (magnitude_i >>> 1);
      end
    end
  endfunction

  longint model_adjust = 0;
  longint model_integral = 0;
  longint model_rate = 64'h80000000;
  longint expected_error = 0;
  integer near_misses = 0;

  task model_window;
    longint error;
    longint sign;
    longint cross_term;
    longint dot_term;
    longint early;
    longint late;
    longint numerator;
    longint denominator;
    longint quotient;
    longint adjust;
    longint integral;
    real exact;
    real turn;
    real size;
    begin
      if (lc_fll_mode) begin
        cross_term = (signed19(cr_p1_i) >>> 6) * (signed19(cr_p2_q) >>> 6) - (signed19(cr_p1_q) >>> 6) * (signed19(cr_p2_i) >>> 6);
        dot_term = (signed19(cr_p1_i) >>> 6) * (signed19(cr_p2_i) >>> 6) + (signed19(cr_p1_q) >>> 6) * (signed19(cr_p2_q) >>> 6);
        error = atan2q(cross_term, dot_term);
        exact = $atan2(1.0 * cross_term, 1.0 * dot_term);
        size = (cross_term < 0 ? -1.0 * cross_term : 1.0 * cross_term) + (dot_term < 0 ? -1.0 * dot_term : 1.0 * dot_term);
      end else begin
        if (lc_pilot_known) begin
          sign = (lc_pilot_bit ^ lc_polarity) ? -1 : 1;
        end else begin
          sign = signed19(cr_p_i) < 0 ? -1 : 1;
        end
        error = atan2q(sign * signed19(cr_p_q), sign * signed19(cr_p_i));
        exact = $atan2(1.0 * sign * signed19(cr_p_q), 1.0 * sign * signed19(cr_p_i));
        size = 1.0 * envelope(signed19(cr_p_i), signed19(cr_p_q));
      end
      expected_error = error;

      // CORDIC against the real angle, within a few units of 2^-16 turn where the vector is not tiny
      turn = exact * 65536.0 / 6.283185307179586;
      if (turn > 32767.0) begin
        turn = turn - 65536.0;
      end
      if ((turn - error > 6.0 || error - turn > 6.0) && !(turn > 32760.0 || turn < -32760.0) && size > 4096.0) begin
        near_misses = near_misses + 1;
      end

      if (lc_fll_mode) begin
        adjust = wrap(model_adjust + error * cfg_fll_gain, 32);
        integral = adjust;
      end else begin
        integral = wrap(model_integral + ((error * cfg_pll_gain2) >>> 1), 32);
        adjust = wrap(integral + ((error * cfg_pll_gain1) >>> 1), 32);
      end

      early = envelope(signed19(cr_e_i), signed19(cr_e_q));
      late = envelope(signed19(cr_l_i), signed19(cr_l_q));
      numerator = (early - late) <<< 10;
      denominator = (early + late > cfg_code_floor) ? early + late : cfg_code_floor;
      if (denominator == 0) begin
        quotient = 0;
      end else begin
        quotient = (numerator < 0 ? -numerator : numerator) / denominator;
        quotient = numerator < 0 ? -quotient : quotient;
      end

      if (!cr_invalid) begin
        model_adjust = adjust;
        model_integral = integral;
        model_rate = wrap((64'sd1 <<< 31) + ((adjust * cfg_code_aid) >>> 16) + quotient * cfg_dll_gain * 256, 32);
      end
    end
  endtask

  function [18:0] random19(input integer scale);
    integer value;
    begin
      value = $random % scale;
      random19 = value;
    end
  endfunction

  integer window;
  integer cycles;
  integer scale;
  integer updates = 0;
  integer fll_windows = 0;
  integer pilot_windows = 0;
  integer invalid_windows = 0;
  integer floor_windows = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    lc_tracking <= 1'b1;
    lc_carrier_load <= 1'b1;
    lc_carrier_value <= 32'hff800000;
    model_adjust = wrap(32'hff800000, 32);
    model_integral = model_adjust;
    @(negedge clk);
    lc_carrier_load <= 1'b0;
    repeat (3) @(negedge clk);

    for (window = 0; window < 600; window = window + 1) begin
      scale = (window % 5 == 0) ? 262144 : ((window % 5 == 1) ? 64 : 20000);
      cr_e_i <= random19(scale);
      cr_e_q <= random19(scale);
      cr_l_i <= random19(scale);
      cr_l_q <= random19(scale);
      cr_p_i <= random19(scale);
      cr_p_q <= random19(scale);
      cr_p1_i <= random19(scale);
      cr_p1_q <= random19(scale);
      cr_p2_i <= random19(scale);
      cr_p2_q <= random19(scale);
      cr_invalid <= ($random & 15) == 0;
      lc_fll_mode <= (window / 50) % 2 == 0;
      lc_pilot_known <= $random & 1;
      lc_pilot_bit <= $random & 1;
      lc_polarity <= $random & 1;
      cfg_fll_gain <= $random;
      cfg_pll_gain1 <= $random;
      cfg_pll_gain2 <= $random;
      cfg_dll_gain <= $random;
      cfg_code_aid <= $random;
      cfg_code_floor <= (window % 37 == 0) ? 16'd0 : $random;
      if (window % 37 == 0) begin
        cr_e_i <= 19'd0;
        cr_e_q <= 19'd0;
        cr_l_i <= 19'd0;
        cr_l_q <= 19'd0;
      end
      if (window % 211 == 7) begin
        cr_e_i <= 19'h40000;
        cr_e_q <= 19'h40000;
        cr_p_i <= 19'h40000;
        cr_p_q <= 19'h40000;
        cr_p1_i <= 19'h40000;
        cr_p2_q <= 19'h40000;
      end
      @(negedge clk);

      cr_dump <= 1'b1;
      #0.5;
      model_window;
      fll_windows = fll_windows + lc_fll_mode;
      pilot_windows = pilot_windows + (!lc_fll_mode && lc_pilot_known);
      invalid_windows = invalid_windows + cr_invalid;
      floor_windows = floor_windows + (cfg_code_floor == 0);
      @(negedge clk);
      cr_dump <= 1'b0;

      // the update must land exactly 15 cycles after the dump
      for (cycles = 1; cycles < 15; cycles = cycles + 1) begin
        check(!pl_update, "no update before cycle 15");
        @(negedge clk);
      end
      check(pl_update, "update at cycle 15");
      check(pl_error == expected_error[15:0], "error angle");
      check(pl_carrier_adjust == model_adjust[31:0], "carrier_adjust");
      check(cl_code_rate == model_rate[31:0], "code_rate");
      updates = updates + pl_update;
      repeat (1 + ($unsigned($random) % 20)) @(negedge clk);
      check(pl_carrier_adjust == model_adjust[31:0] && cl_code_rate == model_rate[31:0], "rates hold");
    end

    // a carrier load sets carrier_adjust and freq_int, leaving tracking resets the code rate
    lc_carrier_load <= 1'b1;
    lc_carrier_value <= 32'h00800000;
    @(negedge clk);
    lc_carrier_load <= 1'b0;
    lc_tracking <= 1'b0;
    @(negedge clk);
    check(pl_carrier_adjust == 32'h00800000, "carrier load");
    check(cl_code_rate == 32'h80000000, "nominal code rate outside tracking");

    // a FIFO error long after the last dump: the clear that comes as tracking ends
    lc_tracking <= 1'b1;
    lc_carrier_load <= 1'b1;
    lc_carrier_value <= 32'h00040000;
    @(negedge clk);
    lc_carrier_load <= 1'b0;
    repeat (300) @(negedge clk);
    check(pl_carrier_adjust == 32'h00040000, "carrier held between dumps");
    lc_tracking <= 1'b0;
    lc_carrier_load <= 1'b1;
    lc_carrier_value <= 32'd0;
    @(negedge clk);
    lc_carrier_load <= 1'b0;
    @(negedge clk);
    check(pl_carrier_adjust == 32'd0 && u_costas.freq_int == 32'd0, "carrier cleared as tracking ends");

    // a tracker reset in tracking clears the code rate and its load flag
    lc_tracking <= 1'b1;
    lc_fll_mode <= 1'b0;
    cr_invalid <= 1'b0;
    cr_e_i <= 19'd20000;
    cr_l_i <= 19'd1000;
    cfg_code_floor <= 16'd0;
    @(negedge clk);
    cr_dump <= 1'b1;
    @(negedge clk);
    cr_dump <= 1'b0;
    repeat (20) @(negedge clk);
    check(u_code.rate_loaded && cl_code_rate != 32'h80000000, "code rate loaded in tracking");
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    check(!u_code.rate_loaded && cl_code_rate == 32'h80000000, "load flag clear after the tracker reset");
    cr_dump <= 1'b1;
    @(negedge clk);
    cr_dump <= 1'b0;
    repeat (20) @(negedge clk);
    check(u_code.rate_loaded && cl_code_rate != 32'h80000000, "code rate loaded after the tracker reset");
    lc_tracking <= 1'b0;
    repeat (2) @(negedge clk);
    check(!u_code.rate_loaded && cl_code_rate == 32'h80000000, "nominal code rate when tracking ends");

    check(near_misses == 0, "CORDIC within 6 units of the real angle");
    check(updates == 600 && fll_windows > 100 && pilot_windows > 50 && invalid_windows > 10 && floor_windows > 5,
          "modes were exercised");

    $display("trk_loops: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_loops failed");
    end
    $finish;
  end

endmodule
