`timescale 1ns / 1ps

module fe_datapath_tb;

  reg clk = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_fe_n = 1'b1;

  always #4.34 clk = !clk;

  // sample strobe as the FIFO gives it: every fourth cycle, data held between
  reg        smp_valid = 1'b0;
  reg [9:0]  smp_i = 10'd0;
  reg [9:0]  smp_q = 10'd0;
  reg        smp_invalid = 1'b1;
  reg [31:0] cfg_carrier_freq = 32'd0;
  reg [31:0] pl_carrier_adjust = 32'd0;
  reg [2:0]  cfg_dec_shift = 3'd3;

  wire [7:0]  nco_cos;
  wire [7:0]  nco_sin;
  wire        mix_valid;
  wire [10:0] mix_i;
  wire [10:0] mix_q;
  wire        mix_invalid;
  wire        dec_valid;
  wire [3:0]  dec_acq_i;
  wire [3:0]  dec_acq_q;
  wire [7:0]  dec_trk_i;
  wire [7:0]  dec_trk_q;
  wire        dec_invalid;
  wire [16:0] dec_index;

  carrier_nco u_nco (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .smp_valid         (smp_valid),
    .cfg_carrier_freq  (cfg_carrier_freq),
    .pl_carrier_adjust (pl_carrier_adjust),
    .nco_cos           (nco_cos),
    .nco_sin           (nco_sin)
  );

  complex_mixer u_mixer (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .scan_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_invalid (smp_invalid),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin),
    .mix_valid   (mix_valid),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .mix_invalid (mix_invalid)
  );

  decimator u_decimator (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (1'b0),
    .mix_valid     (mix_valid),
    .mix_i         (mix_i),
    .mix_q         (mix_q),
    .mix_invalid   (mix_invalid),
    .cfg_dec_shift (cfg_dec_shift),
    .dec_valid     (dec_valid),
    .dec_acq_i     (dec_acq_i),
    .dec_acq_q     (dec_acq_q),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .dec_index     (dec_index)
  );

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // behavioural reference, from the formulas
  function automatic integer quarter(input integer j);
    real value;
    value = 127.0 * $sin(2.0 * 3.14159265358979 * (j + 0.5) / 256.0);
    return $rtoi(value + 0.5);
  endfunction

  function automatic integer floor_shift(input integer value, input integer shift);
    integer result;
    result = value;
    for (int k = 0; k < shift; k++) begin
      result = (result >= 0) ? result / 2 : -((-result + 1) / 2);
    end
    return result;
  endfunction

  function automatic integer saturate(input integer value, input integer low, input integer high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  reg [31:0] model_phase = 32'd0;
  integer    model_count = 0;
  integer    mix_queue_i [$];
  integer    mix_queue_q [$];
  bit        mix_queue_invalid [$];
  integer    dec_queue_t_i [$];
  integer    dec_queue_t_q [$];
  integer    dec_queue_a_i [$];
  integer    dec_queue_a_q [$];
  bit        dec_queue_invalid [$];
  integer    pair_i;
  integer    pair_q;
  bit        pair_invalid;
  integer    mix_bad = 0;
  integer    dec_bad = 0;
  integer    index_bad = 0;
  integer    mixes = 0;
  integer    decimated = 0;
  integer    expected_index = 0;
  integer    max_abs_mix = 0;
  bit        skip_data = 1'b0;

  always @(posedge clk) begin
    if (rst_core_n && smp_valid) begin
      integer p;
      integer h;
      integer j;
      integer sine;
      integer cosine;
      integer xi;
      integer xq;
      integer mi;
      integer mq;
      integer s_i;
      integer s_q;
      p = model_phase[31:24];
      h = p / 64;
      j = p % 64;
      case (h)
        0: begin sine = quarter(j); cosine = quarter(63 - j); end
        1: begin sine = quarter(63 - j); cosine = -quarter(j); end
        2: begin sine = -quarter(j); cosine = -quarter(63 - j); end
        default: begin sine = -quarter(63 - j); cosine = quarter(j); end
      endcase
      xi = $signed(smp_i);
      xq = $signed(smp_q);
      mi = floor_shift(xi * cosine + xq * sine, 7);
      mq = floor_shift(xq * cosine - xi * sine, 7);
      if (smp_invalid) begin
        mi = 0;
        mq = 0;
      end
      mix_queue_i.push_back(mi);
      mix_queue_q.push_back(mq);
      mix_queue_invalid.push_back(smp_invalid);
      if (model_count % 2 == 0) begin
        pair_i = mi;
        pair_q = mq;
        pair_invalid = smp_invalid;
      end else begin
        s_i = pair_i + mi;
        s_q = pair_q + mq;
        dec_queue_t_i.push_back(saturate(floor_shift(s_i, cfg_dec_shift), -128, 127));
        dec_queue_t_q.push_back(saturate(floor_shift(s_q, cfg_dec_shift), -128, 127));
        dec_queue_a_i.push_back(saturate(floor_shift(s_i, cfg_dec_shift + 2), -8, 7));
        dec_queue_a_q.push_back(saturate(floor_shift(s_q, cfg_dec_shift + 2), -8, 7));
        dec_queue_invalid.push_back(pair_invalid || smp_invalid);
      end
      model_count = model_count + 1;
      model_phase = model_phase + cfg_carrier_freq + pl_carrier_adjust;
    end
  end

  always @(posedge clk) begin
    if (rst_core_n && mix_valid) begin
      integer mi;
      integer mq;
      bit     inv;
      mi = mix_queue_i.pop_front();
      mq = mix_queue_q.pop_front();
      inv = mix_queue_invalid.pop_front();
      mixes = mixes + 1;
      if (!skip_data && ($signed(mix_i) != mi || $signed(mix_q) != mq || mix_invalid != inv)) begin
        mix_bad = mix_bad + 1;
        if (mix_bad < 5) $display("mix %0d,%0d,%0d expected %0d,%0d,%0d", $signed(mix_i), $signed(mix_q), mix_invalid, mi, mq, inv);
      end
      if (mi > max_abs_mix) max_abs_mix = mi;
      if (-mi > max_abs_mix) max_abs_mix = -mi;
    end
    if (rst_core_n && dec_valid) begin
      integer ti;
      integer tq;
      integer ai;
      integer aq;
      bit     inv;
      ti = dec_queue_t_i.pop_front();
      tq = dec_queue_t_q.pop_front();
      ai = dec_queue_a_i.pop_front();
      aq = dec_queue_a_q.pop_front();
      inv = dec_queue_invalid.pop_front();
      decimated = decimated + 1;
      if (dec_index != expected_index[16:0]) begin
        index_bad = index_bad + 1;
      end
      expected_index = expected_index + 1;
      if (skip_data) begin
        if (!dec_invalid) dec_bad = dec_bad + 1;
      end else if (dec_invalid != inv || (!inv && ($signed(dec_trk_i) != ti || $signed(dec_trk_q) != tq || $signed(dec_acq_i) != ai || $signed(dec_acq_q) != aq))) begin
        dec_bad = dec_bad + 1;
        if (dec_bad < 5) $display("dec %0d,%0d,%0d,%0d expected %0d,%0d,%0d,%0d", $signed(dec_trk_i), $signed(dec_trk_q), $signed(dec_acq_i), $signed(dec_acq_q), ti, tq, ai, aq);
      end
    end
  end

  // stimulus: strobe every fourth cycle with random samples
  integer strobe_phase = 0;
  integer invalid_percent = 0;
  bit     force_invalid = 1'b0;

  always @(posedge clk) begin
    if (rst_core_n) begin
      strobe_phase <= (strobe_phase + 1) % 4;
      smp_valid <= (strobe_phase == 3);
      if (strobe_phase == 3) begin
        if (force_invalid || $urandom_range(99) < invalid_percent) begin
          smp_invalid <= 1'b1;
          smp_i <= 10'd0;
          smp_q <= 10'd0;
        end else begin
          smp_invalid <= 1'b0;
          smp_i <= $urandom;
          smp_q <= $urandom;
        end
      end
    end
  end

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;

    // full-scale random samples, fixed rate, every shift
    cfg_carrier_freq = 32'h0123_4567;
    for (int shift = 0; shift < 8; shift++) begin
      @(negedge clk);
      while (smp_valid !== 1'b1) @(negedge clk);
      cfg_dec_shift = shift;
      repeat (800) @(posedge clk);
    end

    // rate changes at any cycle, with invalid samples
    invalid_percent = 10;
    for (int step = 0; step < 400; step++) begin
      @(negedge clk);
      pl_carrier_adjust = $urandom;
      cfg_carrier_freq = $urandom;
      repeat ($urandom_range(13)) @(posedge clk);
    end
    repeat (100) @(posedge clk);
    check(mixes > 2000, "mixer outputs seen");
    check(decimated > 1000, "decimated outputs seen");
    check(mix_bad == 0, "mixer output bit-exact to the formula");
    check(dec_bad == 0, "decimated samples bit-exact to the formula");
    check(index_bad == 0, "J counts every decimated strobe from zero");
    check(max_abs_mix <= 1023, "mixer output inside 11 bits");

    // front-end reset: strobes and J continue, data invalid, then exact again;
    // the FIFO sends invalid strobes until it restarts, as here
    @(negedge clk);
    skip_data = 1'b1;
    force_invalid = 1'b1;
    rst_fe_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_fe_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    force_invalid = 1'b0;
    skip_data = 1'b0;
    repeat (400) @(posedge clk);
    check(mix_bad == 0, "mixer exact after a front-end reset, carrier phase kept");
    check(dec_bad == 0, "decimated samples invalid during the front-end reset and exact after");
    check(index_bad == 0, "J unmoved by the front-end reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_datapath_tb failed");
    end
    $finish;
  end

endmodule
