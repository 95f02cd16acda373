`timescale 1ns / 1ps

module fe_reset_tb;

  reg clk = 1'b0;
  reg adc_clk = 1'b0;
  reg spi_sck = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b0;
  reg spi_cs_n = 1'b1;
  reg reg_fe_reset = 1'b0;
  reg reg_acq_reset = 1'b0;
  reg reg_trk_reset = 1'b0;
  reg sp_phase = 1'b0;

  always #4.34 clk = !clk;

  // adc_clk runs at a quarter of clk, with an offset
  real adc_offset = 3.0;

  initial begin
    #(adc_offset);
    forever #17.36 adc_clk = !adc_clk;
  end

  wire adc_clk_int;
  wire spi_sck_int;
  wire rst_core_n;
  wire rst_fe_n;
  wire rst_adc_n;
  wire rst_acq_n;
  wire rst_trk_n;
  wire rst_sym_n;
  wire rst_spi_n;
  wire rst_spi_bit_n;
  wire rst_fe_busy;

  clock_reset u_dut (
    .clk           (clk),
    .adc_clk       (adc_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .spi_cs_n      (spi_cs_n),
    .reg_fe_reset  (reg_fe_reset),
    .reg_acq_reset (reg_acq_reset),
    .reg_trk_reset (reg_trk_reset),
    .sp_phase      (sp_phase),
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

  // symbol port phase: the cycle after a divide-by-4 sym_clk rises
  reg [1:0] divider = 2'd0;

  always @(posedge clk) begin
    if (rst_core_n) begin
      divider <= divider + 2'd1;
      sp_phase <= (divider == 2'd1);
    end else begin
      divider <= 2'd0;
      sp_phase <= 1'b0;
    end
  end

  // low-time counters, sampled just after each clk edge
  integer fe_low = 0;
  integer acq_low = 0;
  integer trk_low = 0;
  integer sym_low = 0;
  integer busy_high = 0;
  integer fe_last = 0;
  integer acq_last = 0;
  integer trk_last = 0;
  integer sym_last = 0;
  integer busy_last = 0;
  integer sym_phase_bad = 0;
  reg     sym_before = 1'b0;
  reg     phase_before = 1'b0;

  always @(posedge clk) begin
    #1;
    if (rst_core_n) begin
      if (!rst_fe_n) fe_low = fe_low + 1;
      else if (fe_low != 0) begin fe_last = fe_low; fe_low = 0; end
      if (!rst_acq_n) acq_low = acq_low + 1;
      else if (acq_low != 0) begin acq_last = acq_low; acq_low = 0; end
      if (!rst_trk_n) trk_low = trk_low + 1;
      else if (trk_low != 0) begin trk_last = trk_low; trk_low = 0; end
      if (!rst_sym_n) sym_low = sym_low + 1;
      else if (sym_low != 0) begin sym_last = sym_low; sym_low = 0; end
      if (rst_fe_busy) busy_high = busy_high + 1;
      else if (busy_high != 0) begin busy_last = busy_high; busy_high = 0; end
      // rst_sym_n may change only at the edge that ends an sp_phase cycle
      if (rst_sym_n != sym_before && !phase_before) sym_phase_bad = sym_phase_bad + 1;
    end
    sym_before = rst_sym_n;
    phase_before = sp_phase;
  end

  task automatic pulse(input integer which);
    @(negedge clk);
    reg_fe_reset = which[0];
    reg_acq_reset = which[1];
    reg_trk_reset = which[2];
    @(negedge clk);
    reg_fe_reset = 1'b0;
    reg_acq_reset = 1'b0;
    reg_trk_reset = 1'b0;
  endtask

  realtime released;
  realtime adc_released;
  realtime core_released;

  initial begin
    #30;
    rst_n = 1'b0;
    #5;
    check(!rst_core_n && !rst_fe_n && !rst_acq_n && !rst_trk_n && !rst_sym_n && !rst_adc_n, "rst_n asserts every clk and adc_clk reset at once");
    check(!rst_spi_n && !rst_spi_bit_n, "rst_n asserts the SPI resets");

    // release through two stages in clk and in adc_clk
    #65;
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    @(posedge rst_core_n);
    core_released = $realtime;
    check(core_released - released > 8.0 && core_released - released < 9.0 + 8.68, "rst_core_n released at the second clk edge");
    @(posedge rst_adc_n);
    adc_released = $realtime;
    check(adc_released > core_released, "rst_adc_n released after the core reset");
    check(adc_released - core_released < 4 * 34.72, "rst_adc_n released within the adc_clk synchronizer time");
    repeat (8) @(posedge clk);
    check(rst_fe_n && rst_acq_n && rst_trk_n && rst_sym_n, "clk resets released");
    check(rst_spi_n && !rst_spi_bit_n, "spi_cs_n high holds the SPI bit reset");
    spi_cs_n = 1'b0;
    #1;
    check(rst_spi_bit_n, "spi_cs_n low releases the SPI bit reset");
    spi_cs_n = 1'b1;
    #1;
    check(!rst_spi_bit_n, "spi_cs_n high asserts the SPI bit reset at once");

    // each software reset alone, exactly 16 cycles; the stretchers let go
    // one cycle after the core reset, which is not counted
    fe_last = 0;
    acq_last = 0;
    trk_last = 0;
    sym_last = 0;
    busy_last = 0;
    pulse(1);
    @(posedge clk);
    #2;
    check(!rst_adc_n, "front-end reset reaches adc_clk");
    repeat (40) @(posedge clk);
    check(fe_last == 16 && busy_last == 16, $sformatf("FE_RESET lasts %0d cycles, busy %0d", fe_last, busy_last));
    check(rst_adc_n, "adc_clk reset released after FE_RESET");
    check(rst_acq_n && rst_trk_n, "FE_RESET alone");
    pulse(2);
    repeat (40) @(posedge clk);
    check(acq_last == 16, $sformatf("ACQ_RESET lasts %0d cycles", acq_last));
    check(fe_last == 16 && trk_last == 0, "ACQ_RESET alone");

    // tracker reset in each phase of the symbol port
    for (int phase = 0; phase < 4; phase++) begin
      trk_last = 0;
      sym_last = 0;
      pulse(4);
      repeat (40 + phase) @(posedge clk);
      check(trk_last == 16, $sformatf("TRK_RESET lasts %0d cycles", trk_last));
      check(sym_last == 16, $sformatf("symbol port reset lasts %0d cycles", sym_last));
    end
    check(sym_phase_bad == 0, "rst_sym_n changes only after sp_phase");

    // all three together
    fe_last = 0;
    acq_last = 0;
    trk_last = 0;
    pulse(7);
    repeat (40) @(posedge clk);
    check(fe_last == 16 && acq_last == 16 && trk_last == 16, "software resets together, 16 cycles each");

    // rst_n released in each phase of adc_clk against clk
    for (int step = 0; step < 8; step++) begin
      rst_n = 1'b0;
      #(70 + step * 4.34);
      rst_n = 1'b1;
      @(posedge rst_adc_n);
      repeat (4) @(posedge clk);
      check(rst_core_n && rst_fe_n && rst_adc_n, $sformatf("release at offset %0d", step));
    end

    // test mode: every reset is rst_n, and both clocks come from clk
    test_mode = 1'b1;
    #20;
    pulse(7);
    #1;
    check(rst_fe_n && rst_acq_n && rst_trk_n && rst_sym_n && rst_adc_n && rst_spi_bit_n && rst_core_n, "software resets bypassed in test mode");
    rst_n = 1'b0;
    #1;
    check(!rst_core_n && !rst_fe_n && !rst_acq_n && !rst_trk_n && !rst_sym_n && !rst_adc_n && !rst_spi_n && !rst_spi_bit_n, "rst_n asserts every reset in test mode");
    rst_n = 1'b1;
    #1;
    check(rst_core_n && rst_fe_n && rst_acq_n && rst_trk_n && rst_sym_n && rst_adc_n && rst_spi_n && rst_spi_bit_n, "rst_n releases every reset at once in test mode");
    check(adc_clk_int == clk && spi_sck_int == clk, "test clocks from clk");
    @(posedge clk);
    #1;
    check(adc_clk_int == clk && spi_sck_int == clk, "test clocks follow clk");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_reset_tb failed");
    end
    $finish;
  end

endmodule
