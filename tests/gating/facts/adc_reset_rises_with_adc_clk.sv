module fact (
  input wire clk,
  input wire adc_clk,
  input wire spi_sck,
  input wire rst_n,
  input wire test_mode,
  input wire spi_cs_n,
  input wire reg_fe_reset,
  input wire reg_acq_reset,
  input wire reg_trk_reset,
  input wire sp_phase
);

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

  clock_reset u_clock_reset (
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

  reg started = 1'b0;
  reg adc_clk_before = 1'b0;
  reg adc_before = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    adc_clk_before <= adc_clk;
    adc_before <= rst_adc_n;
  end

  // functional mode, every other input free in every step
  always @* begin
    assume(!test_mode);
    if (started && rst_adc_n && !adc_before) assert(adc_clk && !adc_clk_before);
  end

endmodule
