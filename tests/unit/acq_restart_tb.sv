`timescale 1ns / 10ps

module acq_restart_tb;

  localparam CODE_LOG2 = 11;
  localparam DWELL_SEGS = 2;
  localparam SEARCH_START = 3;
  localparam SEGMENT_CYCLES = 2048;

  // a dwell's result is flagged about 16 cycles into the next dwell, and a register
  // write acts about 280 cycles after its transfer starts
  localparam RESULT_DELAY = 16;
  localparam WRITE_CYCLES = 280;

  localparam [6:0] CHIP_ID = 7'h00;
  localparam [6:0] CONTROL = 7'h01;
  localparam [6:0] STATUS = 7'h02;
  localparam [6:0] IRQ_STATUS = 7'h03;
  localparam [6:0] IRQ_ENABLE = 7'h04;
  localparam [6:0] CODE_LOG2_ADDR = 7'h05;
  localparam [6:0] DWELL_SEGS_ADDR = 7'h06;
  localparam [6:0] ACQ_THRESH = 7'h07;
  localparam [6:0] SEARCH_START_ADDR = 7'h08;
  localparam [6:0] PEAK_WINDOW = 7'h25;
  localparam [6:0] MEM_ADDR = 7'h30;
  localparam [6:0] MEM_DATA = 7'h31;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg adc_clk = 1'b0;
  reg [9:0] adc_i = 10'd512;
  reg [9:0] adc_q = 10'd512;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b0;
  reg spi_mosi = 1'b0;

  wire [4:0] scan_out;
  wire       spi_miso;
  wire       sym_clk;
  wire       sym_valid;
  wire [9:0] sym_data;
  wire       lock;
  wire       irq;
  wire       bist_done;
  wire       bist_fail;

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
        if (failed < 30) begin
          $display("FAIL at cycle %0d: %0s", cycle, label);
        end
      end
    end
  endtask

  dmd_core u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (5'd0),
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
    .bist_en   (1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // adc_clk at a quarter of clk, 2.5 ns after a rising edge of clk
  reg adc_toggle = 1'b0;

  always @(posedge clk) begin
    adc_toggle <= ~adc_toggle;
    if (adc_toggle) begin
      adc_clk <= #2.5 ~adc_clk;
    end
  end

  // random samples, no signal
  integer seed = 29;

  always @(posedge adc_clk) begin
    adc_i <= #5 $random(seed);
    adc_q <= #5 $random(seed);
  end

  // SPI master, mode 0 at 10 MHz
  reg [15:0] words [0:127];

  task spi_transfer(input read, input [6:0] address, input integer count, output [15:0] data);
    integer position;
    integer bits;
    begin
      bits = 8 + (read ? 8 : 0) + 16 * count;
      data = 16'd0;
      spi_cs_n = 1'b0;
      for (position = 0; position < bits; position = position + 1) begin
        if (position == 0) begin
          spi_mosi = read;
        end else if (position < 8) begin
          spi_mosi = address[7 - position];
        end else if (read) begin
          spi_mosi = 1'b0;
        end else begin
          spi_mosi = words[(position - 8) / 16][15 - (position - 8) % 16];
        end
        #40;
        if (read && position >= 16) begin
          data = {data[14:0], spi_miso};
        end
        spi_sck = 1'b1;
        #50;
        spi_sck = 1'b0;
        #10;
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #200;
    end
  endtask

  reg [15:0] unused;

  task reg_write(input [6:0] address, input [15:0] value);
    begin
      words[0] = value;
      spi_transfer(1'b0, address, 1, unused);
    end
  endtask

  task reg_read(input [6:0] address, output [15:0] value);
    begin
      spi_transfer(1'b1, address, 1, value);
    end
  endtask

  // next DWELL_DONE: its cycle, window and the DETECT bit beside it
  integer result_cycle;
  reg [15:0] irq_bits;
  reg [15:0] window;

  task next_result(input [511:0] label);
    integer waited;
    begin
      waited = 0;
      while (!irq && waited < 4 * DWELL_SEGS * SEGMENT_CYCLES) begin
        @(negedge clk);
        waited = waited + 1;
      end
      check(irq, label);
      result_cycle = cycle;
      reg_read(IRQ_STATUS, irq_bits);
      check(irq_bits[4] && !irq_bits[1], "dwell done without a detection");
      reg_write(IRQ_STATUS, irq_bits);
      reg_read(PEAK_WINDOW, window);
      $display("dwell result at cycle %0d: window %0d", result_cycle, window);
    end
  endtask

  // a control word written so that it acts in the middle of the second segment of the dwell
  // during whose first segment the last result came
  task write_in_segment(input [15:0] value);
    begin
      while (cycle < result_cycle - RESULT_DELAY + SEGMENT_CYCLES + SEGMENT_CYCLES / 2 - WRITE_CYCLES) begin
        @(negedge clk);
      end
      reg_write(CONTROL, value);
    end
  endtask

  integer index;
  reg [15:0] status;

  initial begin
    // rst_n falls after some clock edges so that the reset nets see an edge, and
    // spi_cs_n rises while it is low
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #100;
    spi_cs_n = 1'b1;
    #100;
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    reg_read(CHIP_ID, status);
    check(status == 16'h4d44, "chip identification");

    // search setup and a random code. ACQ_THRESH is at its maximum so that no noise dwell
    // can be a detection
    reg_write(CODE_LOG2_ADDR, CODE_LOG2);
    reg_write(DWELL_SEGS_ADDR, DWELL_SEGS);
    reg_write(ACQ_THRESH, 16'd255);
    reg_write(SEARCH_START_ADDR, SEARCH_START);
    reg_write(IRQ_ENABLE, 16'h0010);
    reg_write(MEM_ADDR, 16'h0000);
    for (index = 0; index < 4 << (CODE_LOG2 - 6); index = index + 1) begin
      words[index] = $random(seed);
    end
    spi_transfer(1'b0, MEM_DATA, 4 << (CODE_LOG2 - 6), unused);

    status = 16'd0;
    for (index = 0; index < 100 && !status[4]; index = index + 1) begin
      reg_read(STATUS, status);
    end
    check(status[4], "sample FIFO started");
    reg_write(CONTROL, 16'h0001);

    // dwells step by DWELL_SEGS + 1 windows from SEARCH_START
    next_result("first dwell result");
    check(window == SEARCH_START, "first dwell at SEARCH_START");
    next_result("second dwell result");
    check(window == SEARCH_START + 3, "second dwell three windows on");
    next_result("third dwell result");
    check(window == SEARCH_START + 6, "third dwell three windows on");

    // ACQ_RESET in the second segment of the dwell of window 12
    write_in_segment(16'h0005);
    reg_read(STATUS, status);
    check(status[2:0] == 3'd1, "search goes on after the acquisition reset");
    next_result("dwell result after the acquisition reset");
    check(window == SEARCH_START + 9, "acquisition reset restarts at the cut dwell's window");
    next_result("second dwell result after the acquisition reset");
    check(window == SEARCH_START + 12, "search steps on from the restarted window");

    // with the tracker reset the search starts again at SEARCH_START
    write_in_segment(16'h000d);
    next_result("dwell result after both resets");
    check(window == SEARCH_START, "tracker and acquisition reset restart at SEARCH_START");
    next_result("second dwell result after both resets");
    check(window == SEARCH_START + 3, "search steps on from SEARCH_START");

    $display("acq_restart: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "acq_restart failed");
    end
    $finish;
  end

endmodule
