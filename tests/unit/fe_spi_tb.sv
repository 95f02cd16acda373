`timescale 1ns / 1ps

module fe_spi_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;

  always #4.34 clk = !clk;

  // status and event inputs of the register file
  reg        smp_started = 1'b0;
  reg        smp_fifo_error = 1'b0;
  reg [2:0]  lc_state = 3'd0;
  reg        lc_lock = 1'b0;
  reg [2:0]  lc_candidate = 3'd0;
  reg        lc_polarity = 1'b0;
  reg [3:0]  lc_lock_count = 4'd0;
  reg [15:0] lc_symbol_count = 16'd0;
  reg        lc_detect = 1'b0;
  reg        lc_lock_gained = 1'b0;
  reg        lc_lock_lost = 1'b0;
  reg        ps_done = 1'b0;
  reg [31:0] ps_max = 32'd0;
  reg [31:0] ps_mean = 32'd0;
  reg [7:0]  ps_n = 8'd0;
  reg [2:0]  ps_d = 3'd0;
  reg [8:0]  ps_window = 9'd0;
  reg        ps_invalid = 1'b0;
  reg [31:0] pl_carrier_adjust = 32'd0;
  reg [31:0] ig_hyp_count = 32'd0;
  reg [31:0] ig_hyp_cycles = 32'd0;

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
  wire spi_miso;
  wire spi_reg_wr;
  wire spi_reg_rd;
  wire spi_reg_taken;
  wire [6:0] spi_reg_addr;
  wire [15:0] spi_reg_wdata;
  wire reg_rvalid;
  wire [15:0] reg_rdata;
  wire cfg_run;
  wire [4:0] cfg_code_log2;
  wire [7:0] cfg_dwell_segs;
  wire [7:0] cfg_acq_thresh;
  wire [8:0] cfg_search_start;
  wire [31:0] cfg_carrier_freq;
  wire [2:0] cfg_dec_shift;
  wire [4:0] cfg_pilot_spacing;
  wire [3:0] cfg_verify_dwells;
  wire [7:0] cfg_fll_gain;
  wire [7:0] cfg_pll_gain1;
  wire [7:0] cfg_pll_gain2;
  wire [7:0] cfg_dll_gain;
  wire [15:0] cfg_code_aid;
  wire [15:0] cfg_fll_thresh;
  wire [15:0] cfg_lock_thresh;
  wire [15:0] cfg_code_floor;
  wire [7:0] cfg_sync_pilots;
  wire [3:0] cfg_sym_shift;
  wire reg_fe_reset;
  wire reg_acq_reset;
  wire reg_trk_reset;
  wire irq;
  wire reg_code_req;
  wire reg_code_we;
  wire [9:0] reg_code_addr;
  wire [63:0] reg_code_wdata;
  reg cm_reg_gnt;
  reg cm_reg_rvalid = 1'b0;
  reg [63:0] cm_reg_rdata = 64'd0;
  wire reg_pilot_req;
  wire reg_pilot_we;
  wire [7:0] reg_pilot_addr;
  wire [15:0] reg_pilot_wdata;
  reg pm_reg_gnt;
  reg pm_reg_rvalid = 1'b0;
  reg [15:0] pm_reg_rdata = 16'd0;

  clock_reset u_clock_reset (
    .clk           (clk),
    .adc_clk       (1'b0),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spi_cs_n      (spi_cs_n),
    .reg_fe_reset  (reg_fe_reset),
    .reg_acq_reset (reg_acq_reset),
    .reg_trk_reset (reg_trk_reset),
    .sp_phase      (1'b1),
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

  spi_slave u_spi (
    .spi_sck       (spi_sck_int),
    .rst_spi_n     (rst_spi_n),
    .rst_spi_bit_n (rst_spi_bit_n),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .spi_reg_wr    (spi_reg_wr),
    .spi_reg_rd    (spi_reg_rd),
    .spi_reg_taken (spi_reg_taken),
    .spi_reg_addr  (spi_reg_addr),
    .spi_reg_wdata (spi_reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata)
  );

  register_file u_registers (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .spi_reg_wr        (spi_reg_wr),
    .spi_reg_rd        (spi_reg_rd),
    .spi_reg_taken     (spi_reg_taken),
    .spi_reg_addr      (spi_reg_addr),
    .spi_reg_wdata     (spi_reg_wdata),
    .reg_rvalid        (reg_rvalid),
    .reg_rdata         (reg_rdata),
    .smp_started       (smp_started),
    .smp_fifo_error    (smp_fifo_error),
    .lc_state          (lc_state),
    .lc_lock           (lc_lock),
    .lc_candidate      (lc_candidate),
    .lc_polarity       (lc_polarity),
    .lc_lock_count     (lc_lock_count),
    .lc_symbol_count   (lc_symbol_count),
    .lc_detect         (lc_detect),
    .lc_lock_gained    (lc_lock_gained),
    .lc_lock_lost      (lc_lock_lost),
    .ps_done           (ps_done),
    .ps_max            (ps_max),
    .ps_mean           (ps_mean),
    .ps_n              (ps_n),
    .ps_d              (ps_d),
    .ps_window         (ps_window),
    .ps_invalid        (ps_invalid),
    .pl_carrier_adjust (pl_carrier_adjust),
    .ig_hyp_count      (ig_hyp_count),
    .ig_hyp_cycles     (ig_hyp_cycles),
    .cfg_run           (cfg_run),
    .cfg_code_log2     (cfg_code_log2),
    .cfg_dwell_segs    (cfg_dwell_segs),
    .cfg_acq_thresh    (cfg_acq_thresh),
    .cfg_search_start  (cfg_search_start),
    .cfg_carrier_freq  (cfg_carrier_freq),
    .cfg_dec_shift     (cfg_dec_shift),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .cfg_verify_dwells (cfg_verify_dwells),
    .cfg_fll_gain      (cfg_fll_gain),
    .cfg_pll_gain1     (cfg_pll_gain1),
    .cfg_pll_gain2     (cfg_pll_gain2),
    .cfg_dll_gain      (cfg_dll_gain),
    .cfg_code_aid      (cfg_code_aid),
    .cfg_fll_thresh    (cfg_fll_thresh),
    .cfg_lock_thresh   (cfg_lock_thresh),
    .cfg_code_floor    (cfg_code_floor),
    .cfg_sync_pilots   (cfg_sync_pilots),
    .cfg_sym_shift     (cfg_sym_shift),
    .reg_fe_reset      (reg_fe_reset),
    .reg_acq_reset     (reg_acq_reset),
    .reg_trk_reset     (reg_trk_reset),
    .irq               (irq),
    .reg_code_req      (reg_code_req),
    .reg_code_we       (reg_code_we),
    .reg_code_addr     (reg_code_addr),
    .reg_code_wdata    (reg_code_wdata),
    .cm_reg_gnt        (cm_reg_gnt),
    .cm_reg_rvalid     (cm_reg_rvalid),
    .cm_reg_rdata      (cm_reg_rdata),
    .reg_pilot_req     (reg_pilot_req),
    .reg_pilot_we      (reg_pilot_we),
    .reg_pilot_addr    (reg_pilot_addr),
    .reg_pilot_wdata   (reg_pilot_wdata),
    .pm_reg_gnt        (pm_reg_gnt),
    .pm_reg_rvalid     (pm_reg_rvalid),
    .pm_reg_rdata      (pm_reg_rdata)
  );

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // a bench that waits for an answer that never comes fails within 10 ms
  // instead of running into the simulator's time-out
  initial begin
    #10_000_000;
    check(1'b0, "bench finished within 10 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "fe_spi_tb failed");
  end

  // code and pilot memories: the grant waits while a busy pattern holds the
  // SRAM, read data follows three cycles after the grant
  reg [63:0] code_store [0:1023];
  reg [15:0] pilot_store [0:255];
  reg [2:0]  code_read_pipe = 3'd0;
  reg [2:0]  pilot_read_pipe = 3'd0;
  reg [9:0]  code_read_addr [0:2];
  reg [7:0]  pilot_read_addr [0:2];
  reg        memory_busy = 1'b0;
  integer    code_writes = 0;
  integer    pilot_writes = 0;

  always @(*) begin
    cm_reg_gnt = reg_code_req && !memory_busy;
    pm_reg_gnt = reg_pilot_req && !memory_busy;
  end

  always @(posedge clk) begin
    memory_busy <= ($urandom_range(3) == 0);
    code_read_pipe <= {code_read_pipe[1:0], cm_reg_gnt && !reg_code_we};
    pilot_read_pipe <= {pilot_read_pipe[1:0], pm_reg_gnt && !reg_pilot_we};
    code_read_addr[0] <= reg_code_addr;
    code_read_addr[1] <= code_read_addr[0];
    code_read_addr[2] <= code_read_addr[1];
    pilot_read_addr[0] <= reg_pilot_addr;
    pilot_read_addr[1] <= pilot_read_addr[0];
    pilot_read_addr[2] <= pilot_read_addr[1];
    cm_reg_rvalid <= code_read_pipe[1];
    cm_reg_rdata <= code_read_pipe[1] ? code_store[code_read_addr[1]] : 64'hdead_beef_dead_beef;
    pm_reg_rvalid <= pilot_read_pipe[1];
    pm_reg_rdata <= pilot_read_pipe[1] ? pilot_store[pilot_read_addr[1]] : 16'hdead;
    if (cm_reg_gnt && reg_code_we) begin
      code_store[reg_code_addr] <= reg_code_wdata;
      code_writes = code_writes + 1;
    end
    if (pm_reg_gnt && reg_pilot_we) begin
      pilot_store[reg_pilot_addr] <= reg_pilot_wdata;
      pilot_writes = pilot_writes + 1;
    end
  end

  // access counters and read latency
  integer writes = 0;
  integer reads = 0;
  integer takens = 0;
  integer fe_pulses = 0;
  integer acq_pulses = 0;
  integer trk_pulses = 0;
  integer read_start = 0;
  integer read_latency_max = 0;
  reg [31:0] count_at_read [$];

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (spi_reg_wr) writes = writes + 1;
    if (spi_reg_taken) takens = takens + 1;
    if (reg_fe_reset) fe_pulses = fe_pulses + 1;
    if (reg_acq_reset) acq_pulses = acq_pulses + 1;
    if (reg_trk_reset) trk_pulses = trk_pulses + 1;
    if (spi_reg_rd) begin
      reads = reads + 1;
      read_start = cycle;
      count_at_read.push_back(ig_hyp_cycles);
    end
    if (reg_rvalid && cycle - read_start > read_latency_max) begin
      read_latency_max = cycle - read_start;
    end
  end

  // SPI host, mode 0 at 10 MHz
  task automatic spi_begin();
    spi_cs_n = 1'b0;
    #50;
  endtask

  task automatic spi_end();
    #50;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_bits(input integer count, input [15:0] data_out, output [15:0] data_in);
    data_in = 16'd0;
    for (int k = count - 1; k >= 0; k--) begin
      spi_mosi = data_out[k];
      #50;
      spi_sck = 1'b1;
      data_in = {data_in[14:0], spi_miso};
      #50;
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input [6:0] address, input [15:0] data [$]);
    reg [15:0] unused;
    spi_begin();
    spi_bits(8, {8'd0, 1'b0, address}, unused);
    foreach (data[k]) begin
      spi_bits(16, data[k], unused);
    end
    spi_end();
  endtask

  task automatic spi_read(input [6:0] address, input integer words, output reg [15:0] data [$]);
    reg [15:0] value;
    data = {};
    spi_begin();
    spi_bits(8, {8'd0, 1'b1, address}, value);
    spi_bits(8, 16'h00a5, value);
    for (int k = 0; k < words; k++) begin
      spi_bits(16, 16'h5a5a, value);
      data.push_back(value);
    end
    spi_end();
  endtask

  task automatic write1(input [6:0] address, input [15:0] value);
    reg [15:0] data [$];
    data = {value};
    spi_write(address, data);
  endtask

  task automatic read1(input [6:0] address, output reg [15:0] value);
    reg [15:0] data [$];
    spi_read(address, 1, data);
    value = data[0];
  endtask

  // register map
  localparam integer MAP_SIZE = 24;
  int unsigned map_address [MAP_SIZE] = '{8'h01, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h30, 8'h00, 8'h02};
  int unsigned map_reset [MAP_SIZE] = '{0, 0, 16, 4, 96, 0, 0, 0, 3, 4, 1, 85, 171, 43, 16, 472, 1536, 256, 64, 16, 6, 0, 16'h4d44, 0};
  int unsigned map_mask [MAP_SIZE] = '{16'h0001, 16'h001f, 16'h001f, 16'h00ff, 16'h00ff, 16'h01ff, 16'hffff, 16'hffff, 16'h0007, 16'h001f, 16'h000f, 16'h00ff, 16'h00ff, 16'h00ff, 16'h00ff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'h00ff, 16'h000f, 16'h83ff, 0, 0};

  reg [15:0] value;
  reg [15:0] words [$];
  reg [15:0] expected;
  integer    count_before;
  integer    before_reads;
  integer    before_takens;

  initial begin
    for (int k = 0; k < 1024; k++) code_store[k] = {$urandom, $urandom};
    for (int k = 0; k < 256; k++) pilot_store[k] = $urandom;
    // a real falling edge, so that every flop with a non-zero reset value
    // is reset in a two-state simulator too
    #30;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #300;

    // the first transfer after reset, spi_cs_n high at the release
    read1(7'h00, value);
    check(value == 16'h4d44, "first transfer after rst_n with spi_cs_n high");

    // reset values
    for (int k = 0; k < MAP_SIZE; k++) begin
      read1(map_address[k], value);
      check(value == map_reset[k], $sformatf("reset value of 0x%02x is 0x%04x", map_address[k], value));
    end
    for (int address = 8'h18; address < 8'h30; address++) begin
      read1(address, value);
      check(value == 16'd0, $sformatf("0x%02x reads 0 after reset", address));
    end

    // write and read back every RW register, reserved bits read 0
    for (int k = 0; k < 22; k++) begin
      expected = $urandom;
      case (map_address[k])
        8'h05: expected[4:0] = 5'd7 + ($urandom % 10);
        8'h06, 8'h16: expected[7:0] = 8'd1 + ($urandom % 255);
        8'h0c: expected[4:0] = 5'd1 + ($urandom % 16);
        default: ;
      endcase
      write1(map_address[k], expected);
      read1(map_address[k], value);
      check(value == (expected & map_mask[k]), $sformatf("read back 0x%02x: 0x%04x for 0x%04x", map_address[k], value, expected));
    end
    write1(7'h01, 16'h0000);

    // clamps
    write1(7'h05, 16'd3);
    check(cfg_code_log2 == 5'd7, "CODE_LOG2 below 7 clamps to 7");
    write1(7'h05, 16'd25);
    check(cfg_code_log2 == 5'd16, "CODE_LOG2 above 16 clamps to 16");
    read1(7'h05, value);
    check(value == 16'd16, "CODE_LOG2 reads its clamped value");
    write1(7'h06, 16'h0100);
    check(cfg_dwell_segs == 8'd1, "DWELL_SEGS 0 reads as 1");
    write1(7'h0c, 16'd0);
    check(cfg_pilot_spacing == 5'd1, "PILOT_SPACING 0 reads as 1");
    write1(7'h0c, 16'd29);
    check(cfg_pilot_spacing == 5'd16, "PILOT_SPACING above 16 clamps to 16");
    write1(7'h16, 16'd0);
    check(cfg_sync_pilots == 8'd1, "SYNC_PILOTS 0 reads as 1");

    // status fields
    lc_state = 3'd5;
    lc_lock = 1'b1;
    smp_started = 1'b1;
    lc_candidate = 3'd6;
    lc_polarity = 1'b1;
    lc_lock_count = 4'd11;
    lc_symbol_count = 16'hbeef;
    read1(7'h02, value);
    check(value == {3'd0, 4'd11, 1'b1, 3'd6, 1'b1, 1'b1, 3'd5}, "STATUS fields");
    read1(7'h2c, value);
    check(value == 16'hbeef, "SYMBOL_COUNT");

    // software resets: one pulse each, RUN written with them
    write1(7'h01, 16'h0001);
    fe_pulses = 0;
    acq_pulses = 0;
    trk_pulses = 0;
    write1(7'h01, 16'h000f);
    check(fe_pulses == 1 && acq_pulses == 1 && trk_pulses == 1, "one pulse per reset bit");
    check(cfg_run, "RUN kept by a reset write with bit 0 set");
    read1(7'h01, value);
    check(value == 16'h0001, "reset bits read 0");
    write1(7'h01, 16'h0004);
    check(fe_pulses == 1 && acq_pulses == 2 && trk_pulses == 1, "ACQ_RESET alone");
    check(!cfg_run, "RUN cleared by a write of 0");
    write1(7'h01, 16'h0008);
    repeat (10) @(posedge clk);
    check(fe_pulses == 1 && acq_pulses == 2 && trk_pulses == 2, "TRK_RESET alone is a one-cycle pulse");

    // interrupts: events set, write 1 clears, irq from status and enable
    write1(7'h04, 16'h001f);
    @(negedge clk);
    smp_fifo_error = 1'b1;
    lc_lock_gained = 1'b1;
    @(negedge clk);
    smp_fifo_error = 1'b0;
    lc_lock_gained = 1'b0;
    ps_done = 1'b1;
    ps_invalid = 1'b1;
    @(negedge clk);
    ps_done = 1'b0;
    ps_invalid = 1'b0;
    repeat (3) @(posedge clk);
    check(irq, "irq with a set and enabled bit");
    read1(7'h03, value);
    check(value == 16'h0005, "IRQ_STATUS has FIFO_ERR and LOCK_GAINED, not an invalid dwell");
    write1(7'h03, 16'h0001);
    read1(7'h03, value);
    check(value == 16'h0004, "write 1 clears FIFO_ERR alone");
    write1(7'h04, 16'h0003);
    repeat (3) @(posedge clk);
    check(!irq, "irq low with the set bit disabled");
    write1(7'h03, 16'h001f);
    read1(7'h03, value);
    check(value == 16'h0000, "all cleared");
    // an event in the cycle of the clearing write keeps its bit
    fork
      write1(7'h03, 16'h0002);
      begin
        @(posedge spi_reg_wr);
        @(negedge clk);
        lc_detect = 1'b1;
        @(negedge clk);
        lc_detect = 1'b0;
      end
    join
    read1(7'h03, value);
    check(value == 16'h0002, "event in the clearing cycle stays set");
    write1(7'h03, 16'h001f);

    // dwell results: only valid ones are kept
    @(negedge clk);
    ps_max = 32'h1234_5678;
    ps_mean = 32'h0000_9abc;
    ps_n = 8'd200;
    ps_d = 3'd5;
    ps_window = 9'd300;
    ps_done = 1'b1;
    @(negedge clk);
    ps_done = 1'b0;
    ps_max = 32'hffff_ffff;
    ps_mean = 32'hffff_ffff;
    ps_n = 8'd1;
    ps_done = 1'b1;
    ps_invalid = 1'b1;
    @(negedge clk);
    ps_done = 1'b0;
    ps_invalid = 1'b0;
    read1(7'h20, value);
    check(value == 16'h5678, "PEAK_MAX low");
    read1(7'h21, value);
    check(value == 16'h1234, "PEAK_MAX high");
    read1(7'h22, value);
    check(value == 16'h9abc, "PEAK_MEAN low");
    read1(7'h23, value);
    check(value == 16'h0000, "PEAK_MEAN high");
    read1(7'h24, value);
    check(value == {5'd0, 3'd5, 8'd200}, "PEAK_POS");
    read1(7'h25, value);
    check(value == 16'd300, "PEAK_WINDOW");
    read1(7'h03, value);
    check(value == 16'h0010, "DWELL_DONE for the valid result");

    // 32-bit pair: the high half is the one of the low half the host took,
    // although the slave reads one word ahead
    pl_carrier_adjust = 32'hcafe_0001;
    read1(7'h26, value);
    pl_carrier_adjust = 32'h1111_2222;
    read1(7'h27, expected);
    check(value == 16'h0001 && expected == 16'hcafe, "CARRIER_ADJUST pair latched by the low half");
    count_at_read = {};
    fork
      begin
        read1(7'h2a, value);
      end
      begin
        wait (!spi_cs_n);
        while (!spi_cs_n) begin
          @(negedge clk);
          ig_hyp_cycles = ig_hyp_cycles + 32'h0000_1000;
        end
      end
    join
    read1(7'h2b, expected);
    check(count_at_read.size() >= 2, "read ahead seen");
    check({expected, value} == count_at_read[0], $sformatf("HYP_CYCLES pair 0x%04x%04x is the value read 0x%08x", expected, value, count_at_read[0]));
    check(count_at_read[1][31:16] != count_at_read[0][31:16], "high half moved between the reads, so the pair test is sharp");
    ig_hyp_count = 32'h0007_0008;
    read1(7'h28, value);
    read1(7'h29, expected);
    check({expected, value} == 32'h0007_0008, "HYP_COUNT pair");

    // burst reads repeat the access; the slave reads one word ahead
    before_reads = reads;
    before_takens = takens;
    spi_read(7'h00, 3, words);
    check(words.size() == 3 && words[0] == 16'h4d44 && words[1] == 16'h4d44 && words[2] == 16'h4d44, "burst read of CHIP_ID");
    repeat (10) @(posedge clk);
    check(reads - before_reads == 4 && takens - before_takens == 3, "three words taken, one read ahead");
    check(read_latency_max <= 40, $sformatf("reads answered within 40 cycles (%0d)", read_latency_max));

    // single and burst writes: one access per word, none at spi_cs_n rising
    for (int count = 1; count <= 4; count++) begin
      reg [15:0] data [$];
      data = {};
      for (int k = 0; k < count; k++) data.push_back(16'h0100 + k);
      count_before = writes;
      spi_write(7'h08, data);
      repeat (20) @(posedge clk);
      check(writes - count_before == count, $sformatf("%0d-word write gives %0d accesses", count, writes - count_before));
      check(cfg_search_start == 9'h100 + count - 1, "burst write leaves the last word");
    end

    // memory window: code words in four parts, most significant first
    write1(7'h30, 16'd5);
    count_before = code_writes;
    words = {16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555, 16'h6666, 16'h7777, 16'h8888};
    spi_write(7'h31, words);
    repeat (20) @(posedge clk);
    check(code_writes - count_before == 2, "two code words written");
    check(code_store[5] == 64'h1111_2222_3333_4444 && code_store[6] == 64'h5555_6666_7777_8888, "code words in part order");
    read1(7'h30, value);
    check(value == 16'd7, "MEM_ADDR advanced by the writes");
    write1(7'h30, 16'd5);
    spi_read(7'h31, 3, words);
    check(words[0] == 16'h1111 && words[1] == 16'h2222 && words[2] == 16'h3333, "first three parts read");
    spi_read(7'h31, 5, words);
    check(words[0] == 16'h4444 && words[1] == 16'h5555 && words[2] == 16'h6666 && words[3] == 16'h7777 && words[4] == 16'h8888, "parts continue across transfers");
    read1(7'h30, value);
    check(value == 16'd7, "MEM_ADDR advanced by the reads, not by the read ahead");
    write1(7'h30, 16'd900);
    spi_read(7'h31, 4, words);
    check({words[0], words[1], words[2], words[3]} == code_store[900], "code word read from the memory");

    // writing MEM_ADDR restarts the part count
    write1(7'h30, 16'd10);
    words = {16'haaaa, 16'hbbbb};
    spi_write(7'h31, words);
    write1(7'h30, 16'd10);
    words = {16'h0102, 16'h0304, 16'h0506, 16'h0708};
    spi_write(7'h31, words);
    repeat (20) @(posedge clk);
    check(code_store[10] == 64'h0102_0304_0506_0708, "MEM_ADDR write restarts the part count");

    // one part per transfer, each transfer straight after a MEM_ADDR write
    write1(7'h30, 16'd12);
    words = {16'h0c01, 16'h0c02, 16'h0c03, 16'h0c04};
    spi_write(7'h31, words);
    read1(7'h30, value);
    check(value == 16'd13, "MEM_ADDR after a word written straight after MEM_ADDR");
    write1(7'h30, 16'd12);
    for (int k = 0; k < 4; k++) begin
      read1(7'h31, value);
      check(value == 16'h0c01 + k, $sformatf("part %0d read alone after a MEM_ADDR write is 0x%04x", k, value));
    end
    read1(7'h30, value);
    check(value == 16'd13, "MEM_ADDR after four single-part reads");
    write1(7'h30, 16'h8000 | 16'd40);
    write1(7'h31, 16'h2840);
    write1(7'h30, 16'h8000 | 16'd40);
    read1(7'h31, value);
    check(value == 16'h2840 && pilot_store[40] == 16'h2840, "pilot word written and read straight after MEM_ADDR");

    // pilot words: one part each
    write1(7'h30, 16'h8000 | 16'd254);
    count_before = pilot_writes;
    words = {16'hf00d, 16'hbeef, 16'h1234};
    spi_write(7'h31, words);
    repeat (20) @(posedge clk);
    check(pilot_writes - count_before == 3, "three pilot words written");
    check(pilot_store[254] == 16'hf00d && pilot_store[255] == 16'hbeef && pilot_store[0] == 16'h1234, "pilot words in order, address wraps");
    write1(7'h30, 16'h8000 | 16'd254);
    spi_read(7'h31, 3, words);
    check(words[0] == 16'hf00d && words[1] == 16'hbeef && words[2] == 16'h1234, "pilot words read back");
    read1(7'h30, value);
    check(value == (16'h8000 | 16'd257), "MEM_ADDR after three pilot reads");

    // spi_cs_n raised in the middle of a word: that word is dropped
    write1(7'h07, 16'h0011);
    count_before = writes;
    spi_begin();
    spi_bits(8, 16'h0007, value);
    spi_bits(16, 16'h0022, value);
    spi_bits(9, 16'h01ff, value);
    spi_end();
    repeat (20) @(posedge clk);
    check(writes - count_before == 1, "cut word not written");
    check(cfg_acq_thresh == 8'h22, "complete word written before the cut");
    read1(7'h00, value);
    check(value == 16'h4d44, "next transfer after a cut works");

    // rst_n in the middle of a byte, the host clocking on: nothing accepted.
    // The slave restarts its bit count at the third edge after the fork, so
    // the bits from there on form a complete write it must refuse.
    write1(7'h07, 16'h0033);
    count_before = writes;
    spi_begin();
    spi_bits(5, 16'h0000, value);
    fork
      begin
        spi_bits(2, 16'h0000, value);
        spi_bits(8, 16'h0007, value);
        spi_bits(16, 16'h00ee, value);
        spi_bits(16, 16'h00ef, value);
      end
      begin
        #120;
        rst_n = 1'b0;
        #70;
        rst_n = 1'b1;
      end
    join
    spi_end();
    repeat (20) @(posedge clk);
    check(writes - count_before == 0, "no word accepted from a transfer cut by rst_n");
    check(cfg_acq_thresh == 8'd96, "register at its reset value after rst_n");
    write1(7'h07, 16'h0044);
    check(cfg_acq_thresh == 8'h44, "a new transfer after rst_n works");
    read1(7'h07, value);
    check(value == 16'h0044, "read after rst_n works");

    // register access in the first cycles after the software resets end
    write1(7'h01, 16'h000e);
    read1(7'h00, value);
    check(value == 16'h4d44, "access right after software resets");

    $display("longest read answer %0d cycles", read_latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_spi_tb failed");
    end
    $finish;
  end

endmodule
