module clock_reset (
  input  wire clk,
  input  wire adc_clk,
  input  wire spi_sck,
  input  wire rst_n,
  input  wire test_mode,
  input  wire spi_cs_n,
  input  wire reg_fe_reset,
  input  wire reg_acq_reset,
  input  wire reg_trk_reset,
  input  wire sp_phase,
  output wire adc_clk_int,
  output wire spi_sck_int,
  output wire rst_core_n,
  output wire rst_fe_n,
  output wire rst_adc_n,
  output wire rst_acq_n,
  output wire rst_trk_n,
  output wire rst_sym_n,
  output wire rst_spi_n,
  output wire rst_spi_bit_n,
  output wire rst_fe_busy
);

  // test clocks
  clock_mux u_adc_clk_mux (
    .clk_func    (adc_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (adc_clk_int)
  );

  clock_mux u_spi_sck_mux (
    .clk_func    (spi_sck),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_sck_int)
  );

  // core reset
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // software reset stretchers, bit 0 front end, 1 acquisition, 2 tracker
  wire [2:0] reset_request;
  wire [2:0] stretch_n;

  assign reset_request = {reg_trk_reset, reg_acq_reset, reg_fe_reset};

  genvar unit;
  generate
    for (unit = 0; unit < 3; unit = unit + 1) begin : g_stretch
      reg       active_n;
      reg [3:0] count;

      always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          active_n <= 1'b0;
          count <= 4'd0;
        end else if (reset_request[unit]) begin
          active_n <= 1'b0;
          count <= 4'd15;
        end else if (count != 4'd0) begin
          count <= count - 4'd1;
        end else begin
          active_n <= 1'b1;
        end
      end

      assign stretch_n[unit] = active_n;
    end
  endgenerate

  assign rst_fe_busy = ~stretch_n[0];

  // symbol port reset moves only in the phase after sym_clk rises
  reg symbol_n;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbol_n <= 1'b0;
    end else if (sp_phase) begin
      symbol_n <= stretch_n[2];
    end
  end

  // clk domain resets
  reset_mux u_fe_mux (
    .rst_func_n  (stretch_n[0]),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_fe_n)
  );

  reset_mux u_acq_mux (
    .rst_func_n  (stretch_n[1]),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_acq_n)
  );

  reset_mux u_trk_mux (
    .rst_func_n  (stretch_n[2]),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_trk_n)
  );

  reset_mux u_sym_mux (
    .rst_func_n  (symbol_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_sym_n)
  );

  // adc_clk domain reset
  // The stretcher flop is a scan flop, so its term is muxed away before the
  // synchronizer to keep shift from resetting the ADC domain.
  wire adc_source_n;

  reset_mux u_adc_source_mux (
    .rst_func_n  (rst_n & stretch_n[0]),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (adc_source_n)
  );

  reset_sync u_adc_sync (
    .clk       (adc_clk_int),
    .rst_n     (adc_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_n)
  );

  // spi_sck domain resets
  // spi_sck stops between transfers, so these are not synchronized.
  assign rst_spi_n = rst_n;

  reset_mux u_spi_bit_mux (
    .rst_func_n  (rst_n & ~spi_cs_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (rst_spi_bit_n)
  );

endmodule
