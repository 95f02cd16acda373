`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real ADC_PERIOD = 34.72;
  localparam real SCK_PERIOD = 100.0;
  localparam real RESET_NS   = 70.0;
  localparam real WATCH_NS   = 20000.0;

  reg        clk = 1'b0;
  reg        adc_clk = 1'b0;
  reg        spi_sck = 1'b0;
  reg        rst_n;
  reg        test_mode;
  reg        scan_en;
  reg  [4:0] scan_in;
  reg  [9:0] adc_i;
  reg  [9:0] adc_q;
  reg        spi_cs_n;
  reg        spi_mosi;
  reg        bist_en;
  wire [4:0] scan_out;
  wire       spi_miso;
  wire       sym_clk;
  wire       sym_valid;
  wire [9:0] sym_data;
  wire       lock;
  wire       irq;
  wire       bist_done;
  wire       bist_fail;

  dmd_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .lock      (lock),
    .irq       (irq),
    .bist_en   (bist_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  always #(SCK_PERIOD / 2) spi_sck = ~spi_sck;

  always @(negedge adc_clk) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
  end

  wire [6:0] controls = {lock, irq, sym_valid, sym_clk, spi_miso, bist_done, bist_fail};
  string names [7] = '{"bist_fail", "bist_done", "spi_miso", "sym_clk", "sym_valid", "irq", "lock"};

  bit watching = 1'b0;
  int checks = 0;
  int unknown = 0;

  task automatic check_controls();
    checks++;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
        unknown++;
        if (unknown <= 20)
          $error("fourstate: %s is %b at %t", names[bit_index], controls[bit_index], $realtime);
      end
    end
  endtask

  always @(negedge clk)
    if (watching)
      check_controls();

  // Inputs leave X after time 0, so that every asynchronous reset sees an edge; a level
  // set at time 0 would be missed and leave its registers unknown.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;
    adc_i = 10'd0;
    adc_q = 10'd0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    bist_en = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #0.001;
    check_controls();
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;
    if (unknown == 0)
      $display("fourstate: PASS, 7 control outputs known at %0d checks from the release of rst_n to %t", checks, $realtime);
    else
      $error("fourstate: FAIL, %0d unknown values in %0d checks", unknown, checks);
    $finish;
  end

endmodule
