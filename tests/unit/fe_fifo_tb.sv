`timescale 1ns / 1ps

module fe_fifo_tb;

  real clk_half = 4.34;
  real adc_half = 17.36;

  reg clk = 1'b0;
  reg adc_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_fe_reset = 1'b0;
  reg [9:0] adc_count = 10'd0;

  always #(clk_half) clk = !clk;
  always #(adc_half) adc_clk = !adc_clk;

  // the ADC sends a counter, I as the count and Q as its complement
  always @(posedge adc_clk) begin
    adc_count <= adc_count + 10'd1;
  end

  wire       adc_clk_int;
  wire       spi_sck_int;
  wire       rst_core_n;
  wire       rst_fe_n;
  wire       rst_adc_n;
  wire       rst_acq_n;
  wire       rst_trk_n;
  wire       rst_sym_n;
  wire       rst_spi_n;
  wire       rst_spi_bit_n;
  wire       rst_fe_busy;
  wire       cap_valid;
  wire [9:0] cap_i;
  wire [9:0] cap_q;
  wire       smp_valid;
  wire [9:0] smp_i;
  wire [9:0] smp_q;
  wire       smp_invalid;
  wire       smp_fifo_error;
  wire       smp_started;

  clock_reset u_clock_reset (
    .clk           (clk),
    .adc_clk       (adc_clk),
    .spi_sck       (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spi_cs_n      (1'b1),
    .reg_fe_reset  (reg_fe_reset),
    .reg_acq_reset (1'b0),
    .reg_trk_reset (1'b0),
    .sp_phase      (1'b0),
    .adc_clk_int   (adc_clk_int),
    .spi_sck_int   (spi_sck_int),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .rst_adc_n     (rst_adc_n),
    .rst_acq_n     (rst_acq_n),
    .rst_trk_n     (rst_trk_n),
    .rst_sym_n     (rst_sym_n),
    .rst_spi_n     (rst_spi_n),
    .rst_spi_bit_n (rst_spi_bit_n),
    .rst_fe_busy   (rst_fe_busy)
  );

  adc_capture u_capture (
    .adc_clk   (adc_clk_int),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_count ^ 10'h200),
    .adc_q     (~adc_count ^ 10'h200),
    .cap_valid (cap_valid),
    .cap_i     (cap_i),
    .cap_q     (cap_q)
  );

  sample_fifo u_fifo (
    .adc_clk        (adc_clk_int),
    .rst_adc_n      (rst_adc_n),
    .cap_valid      (cap_valid),
    .cap_i          (cap_i),
    .cap_q          (cap_q),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_invalid    (smp_invalid),
    .smp_fifo_error (smp_fifo_error),
    .smp_started    (smp_started)
  );

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // every strobe, four cycles apart, and the rules at each strobe
  integer cycle = 0;
  integer last_strobe = -1;
  integer strobe_gaps_bad = 0;
  integer strobes = 0;
  integer valid_samples = 0;
  integer errors_seen = 0;
  integer overflows = 0;
  integer underflows = 0;
  integer start_bad = 0;
  integer recentre_bad = 0;
  integer data_bad = 0;
  integer gaps = 0;
  integer expect_gap = 0;
  reg [9:0] last_i;
  reg have_last = 1'b0;
  reg check_recentre = 1'b0;
  reg [4:0] fill_at_strobe;
  reg started_at_strobe;

  // the error pulse shares its cycle with smp_valid, the cycle after the strobe
  integer error_off_valid = 0;

  always @(posedge clk) begin
    if (smp_fifo_error && !smp_valid) begin
      error_off_valid = error_off_valid + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (check_recentre) begin
      if (u_fifo.write_count_sync - u_fifo.read_count != 5'd8 && u_fifo.write_count_sync - u_fifo.read_count != 5'd9) begin
        recentre_bad <= recentre_bad + 1;
      end
      check_recentre <= 1'b0;
    end
    if (rst_core_n && u_fifo.strobe) begin
      fill_at_strobe <= u_fifo.fill;
      started_at_strobe <= smp_started;
    end
    if (rst_core_n && smp_valid) begin
      strobes <= strobes + 1;
      if (last_strobe >= 0 && cycle - last_strobe != 4) begin
        strobe_gaps_bad <= strobe_gaps_bad + 1;
      end
      last_strobe <= cycle;
      // start rule: the strobe that sees 8 or more starts, and carries invalid
      if (!started_at_strobe) begin
        if (smp_started != (fill_at_strobe >= 5'd8) && rst_fe_n) begin
          start_bad <= start_bad + 1;
        end
        if (!smp_invalid) begin
          start_bad <= start_bad + 1;
        end
      end else if (fill_at_strobe == 5'd0) begin
        underflows <= underflows + 1;
        if (!smp_invalid || smp_started || !smp_fifo_error) begin
          recentre_bad <= recentre_bad + 1;
        end
      end else if (fill_at_strobe >= 5'd12) begin
        overflows <= overflows + 1;
        expect_gap <= fill_at_strobe - 8;
        check_recentre <= 1'b1;
        if (!smp_invalid || !smp_fifo_error) begin
          recentre_bad <= recentre_bad + 1;
        end
      end else if (smp_invalid || smp_fifo_error) begin
        recentre_bad <= recentre_bad + 1;
      end
      if (smp_fifo_error) begin
        errors_seen <= errors_seen + 1;
      end
      if (smp_invalid) begin
        if (smp_i != 10'd0 || smp_q != 10'd0) begin
          data_bad <= data_bad + 1;
        end
      end else begin
        valid_samples <= valid_samples + 1;
        if (smp_q != ~smp_i) begin
          data_bad <= data_bad + 1;
        end
        if (have_last && smp_i != last_i + 10'd1) begin
          gaps <= gaps + 1;
          if (expect_gap == 0 || smp_i != last_i + 10'd1 + expect_gap[9:0]) begin
            data_bad <= data_bad + 1;
            $display("data jump %0d -> %0d, expected gap %0d", last_i, smp_i, expect_gap);
          end
          expect_gap <= 0;
        end
        last_i <= smp_i;
        have_last <= 1'b1;
      end
    end
  end

  task automatic clear_counts;
    strobe_gaps_bad = 0;
    valid_samples = 0;
    errors_seen = 0;
    overflows = 0;
    underflows = 0;
    start_bad = 0;
    recentre_bad = 0;
    data_bad = 0;
    gaps = 0;
  endtask

  initial begin
    // a real falling edge, so that every flop with a non-zero reset value
    // is reset in a two-state simulator too
    #30;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;

    // equal rates: start at half full, no error, every sample in order
    repeat (4000) @(posedge clk);
    check(smp_started, "FIFO started after reset");
    check(errors_seen == 0, "no FIFO error at equal rates after reset");
    check(underflows == 0 && overflows == 0, "no underflow or overflow at equal rates");
    check(start_bad == 0, "start at the first strobe with a fill of 8");
    check(data_bad == 0 && gaps == 0, "samples in order at equal rates");
    check(valid_samples > 950, "samples flow at equal rates");
    check(strobe_gaps_bad == 0, "strobe every fourth cycle");

    // front-end reset: strobes go on, restart without error
    clear_counts();
    @(posedge clk);
    reg_fe_reset <= 1'b1;
    @(posedge clk);
    reg_fe_reset <= 1'b0;
    have_last = 1'b0;
    repeat (3) @(posedge clk);
    check(!rst_fe_n && !rst_adc_n, "front-end reset reaches both domains");
    repeat (2000) @(posedge clk);
    check(smp_started, "FIFO restarted after the front-end reset");
    check(errors_seen == 0, "no FIFO error after the front-end reset");
    check(strobe_gaps_bad == 0, "strobes continue through the front-end reset");
    check(start_bad == 0 && data_bad == 0, "restart and data after the front-end reset");

    // fast ADC: overflows recentre to 8 and skip the excess
    clear_counts();
    adc_half = 17.36 * (1.0 - 0.004);
    repeat (30000) @(posedge clk);
    check(overflows > 0, "fast ADC clock overflows");
    check(underflows == 0, "fast ADC clock never underflows");
    check(errors_seen == overflows, "one FIFO error per overflow");
    check(recentre_bad == 0, "overflow recentres to 8 and carries invalid");
    check(data_bad == 0, "overflow skips exactly the excess samples");
    check(strobe_gaps_bad == 0, "strobes continue through overflows");
    $display("overflows %0d in 30000 cycles", overflows);

    // slow ADC: underflows stop the FIFO, which restarts at 8
    clear_counts();
    adc_half = 17.36 * (1.0 + 0.004);
    repeat (30000) @(posedge clk);
    check(underflows > 0, "slow ADC clock underflows");
    check(overflows == 0, "slow ADC clock never overflows");
    check(errors_seen == underflows, "one FIFO error per underflow");
    check(recentre_bad == 0, "underflow stops the FIFO and carries invalid");
    check(start_bad == 0, "restart at the first strobe with a fill of 8");
    check(data_bad == 0, "no sample lost or repeated around underflows");
    check(strobe_gaps_bad == 0, "strobes continue through underflows");
    $display("underflows %0d in 30000 cycles", underflows);
    check(error_off_valid == 0, "FIFO error only in a smp_valid cycle");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_fifo_tb failed");
    end
    $finish;
  end

endmodule
