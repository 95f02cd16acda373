module dmd_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [4:0] scan_in,
  output wire [4:0] scan_out,
  input  wire       adc_clk,
  input  wire [9:0] adc_i,
  input  wire [9:0] adc_q,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       sym_clk,
  output wire       sym_valid,
  output wire [9:0] sym_data,
  output wire       lock,
  output wire       irq,
  input  wire       bist_en,
  output wire       bist_done,
  output wire       bist_fail
);

  wire       core_clk;
  wire       core_rst_n;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [4:0] core_scan_in;
  wire [4:0] core_scan_out;
  wire       core_adc_clk;
  wire [9:0] core_adc_i;
  wire [9:0] core_adc_q;
  wire       core_spi_sck;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_sym_clk;
  wire       core_sym_valid;
  wire [9:0] core_sym_data;
  wire       core_lock;
  wire       core_irq;
  wire       core_bist_en;
  wire       core_bist_done;
  wire       core_bist_fail;

  // pad ring, listed side by side from the south-west corner
  // the scan inputs drive nothing until the chains are stitched, so they are kept
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w2 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_w2 ();
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_pad_lock (.pad(lock), .c2p(core_lock));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  sg13g2_IOPadOut16mA u_pad_sym_data_0 (.pad(sym_data[0]), .c2p(core_sym_data[0]));
  sg13g2_IOPadOut16mA u_pad_sym_data_1 (.pad(sym_data[1]), .c2p(core_sym_data[1]));
  sg13g2_IOPadOut16mA u_pad_sym_data_2 (.pad(sym_data[2]), .c2p(core_sym_data[2]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  sg13g2_IOPadOut16mA u_pad_sym_data_3 (.pad(sym_data[3]), .c2p(core_sym_data[3]));
  sg13g2_IOPadOut16mA u_pad_sym_data_4 (.pad(sym_data[4]), .c2p(core_sym_data[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n3 ();
  sg13g2_IOPadOut16mA u_pad_sym_clk (.pad(sym_clk), .c2p(core_sym_clk));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n3 ();
  sg13g2_IOPadOut16mA u_pad_sym_valid (.pad(sym_valid), .c2p(core_sym_valid));
  sg13g2_IOPadOut16mA u_pad_sym_data_5 (.pad(sym_data[5]), .c2p(core_sym_data[5]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n3 ();
  sg13g2_IOPadOut16mA u_pad_sym_data_6 (.pad(sym_data[6]), .c2p(core_sym_data[6]));
  sg13g2_IOPadOut16mA u_pad_sym_data_7 (.pad(sym_data[7]), .c2p(core_sym_data[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n3 ();
  sg13g2_IOPadOut16mA u_pad_sym_data_8 (.pad(sym_data[8]), .c2p(core_sym_data[8]));
  sg13g2_IOPadOut16mA u_pad_sym_data_9 (.pad(sym_data[9]), .c2p(core_sym_data[9]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e4 ();
  sg13g2_IOPadIn u_pad_adc_i_9 (.pad(adc_i[9]), .p2c(core_adc_i[9]));
  sg13g2_IOPadIn u_pad_adc_i_8 (.pad(adc_i[8]), .p2c(core_adc_i[8]));
  sg13g2_IOPadIn u_pad_adc_i_7 (.pad(adc_i[7]), .p2c(core_adc_i[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e4 ();
  sg13g2_IOPadIn u_pad_adc_i_6 (.pad(adc_i[6]), .p2c(core_adc_i[6]));
  sg13g2_IOPadIn u_pad_adc_i_5 (.pad(adc_i[5]), .p2c(core_adc_i[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e4 ();
  sg13g2_IOPadIn u_pad_adc_i_4 (.pad(adc_i[4]), .p2c(core_adc_i[4]));
  sg13g2_IOPadIn u_pad_adc_i_3 (.pad(adc_i[3]), .p2c(core_adc_i[3]));
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(core_adc_clk));
  sg13g2_IOPadIn u_pad_adc_i_2 (.pad(adc_i[2]), .p2c(core_adc_i[2]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_e4 ();
  sg13g2_IOPadIn u_pad_adc_i_1 (.pad(adc_i[1]), .p2c(core_adc_i[1]));
  sg13g2_IOPadIn u_pad_adc_i_0 (.pad(adc_i[0]), .p2c(core_adc_i[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e5 ();
  sg13g2_IOPadIn u_pad_adc_q_9 (.pad(adc_q[9]), .p2c(core_adc_q[9]));
  sg13g2_IOPadIn u_pad_adc_q_8 (.pad(adc_q[8]), .p2c(core_adc_q[8]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e5 ();
  sg13g2_IOPadIn u_pad_adc_q_7 (.pad(adc_q[7]), .p2c(core_adc_q[7]));
  sg13g2_IOPadIn u_pad_adc_q_6 (.pad(adc_q[6]), .p2c(core_adc_q[6]));
  sg13g2_IOPadIn u_pad_adc_q_5 (.pad(adc_q[5]), .p2c(core_adc_q[5]));
  sg13g2_IOPadIn u_pad_adc_q_4 (.pad(adc_q[4]), .p2c(core_adc_q[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s5 ();
  sg13g2_IOPadIn u_pad_adc_q_3 (.pad(adc_q[3]), .p2c(core_adc_q[3]));
  sg13g2_IOPadIn u_pad_adc_q_2 (.pad(adc_q[2]), .p2c(core_adc_q[2]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s5 ();
  sg13g2_IOPadIn u_pad_adc_q_1 (.pad(adc_q[1]), .p2c(core_adc_q[1]));
  sg13g2_IOPadIn u_pad_adc_q_0 (.pad(adc_q[0]), .p2c(core_adc_q[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s6 ();
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s6 ();
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s6 ();
  sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(core_bist_en));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s6 ();
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));

  dmd_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out),
    .adc_clk   (core_adc_clk),
    .adc_i     (core_adc_i),
    .adc_q     (core_adc_q),
    .spi_sck   (core_spi_sck),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .sym_clk   (core_sym_clk),
    .sym_valid (core_sym_valid),
    .sym_data  (core_sym_data),
    .lock      (core_lock),
    .irq       (core_irq),
    .bist_en   (core_bist_en),
    .bist_done (core_bist_done),
    .bist_fail (core_bist_fail)
  );

endmodule
