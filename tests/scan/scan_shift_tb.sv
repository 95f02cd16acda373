`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam real PERIOD = 40.0;

  reg                clk = 1'b0;
  reg                rst_n;
  reg                test_mode;
  reg                scan_en;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg                adc_clk;
  reg                spi_sck;
  reg                spi_cs_n;
  reg                spi_mosi;
  reg                bist_en;
  reg  [9:0]         adc_i;
  reg  [9:0]         adc_q;
  wire               spi_miso;
  wire               sym_clk;
  wire               sym_valid;
  wire [9:0]         sym_data;
  wire               lock;
  wire               irq;
  wire               bist_done;
  wire               bist_fail;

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

  always #(PERIOD / 2) clk = ~clk;

  int lengths [CHAINS];
  int longest = 0;
  int shifts;
  bit pattern [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "scan: no length for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    shifts = 2 * longest;

    // reset once with every input leaving X, then hold rst_n high while shifting
    #1;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    adc_clk = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    bist_en = 1'b0;
    adc_i = '0;
    adc_q = '0;
    #(2 * PERIOD);
    rst_n = 1'b1;

    // drive scan_in after each falling edge, read scan_out before the next one, so that
    // a chain that starts with falling-edge flops has the same length in cycles
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(posedge clk);
      #(PERIOD * 3 / 8);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
      @(negedge clk);
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(posedge clk);
    #(PERIOD * 3 / 8);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);

    begin
      int failures;
      int mismatches;
      int compared;
      failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        mismatches = 0;
        compared = 0;
        for (int cycle = lengths[chain]; cycle <= shifts; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== pattern[chain][cycle - lengths[chain]]) begin
            mismatches++;
            if (mismatches <= 5)
              $error("scan: chain %0d cycle %0d: scan_out %b, shifted in %b", chain, cycle,
                     seen[chain][cycle], pattern[chain][cycle - lengths[chain]]);
          end
        end
        $display("scan: chain %0d length %0d, %0d bits compared, %0d mismatches", chain, lengths[chain],
                 compared, mismatches);
        failures += mismatches;
      end
      if (failures == 0)
        $display("scan: PASS, %0d chains at %0d shifts of %0.1f ns", CHAINS, shifts, PERIOD);
      else
        $error("scan: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
