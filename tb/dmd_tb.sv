`timescale 1ns/1ps

module dmd_tb;

  // register map
  localparam [6:0] REG_CHIP_ID        = 7'h00;
  localparam [6:0] REG_CONTROL        = 7'h01;
  localparam [6:0] REG_STATUS         = 7'h02;
  localparam [6:0] REG_IRQ_STATUS     = 7'h03;
  localparam [6:0] REG_IRQ_ENABLE     = 7'h04;
  localparam [6:0] REG_CODE_LOG2      = 7'h05;
  localparam [6:0] REG_DWELL_SEGS     = 7'h06;
  localparam [6:0] REG_ACQ_THRESH     = 7'h07;
  localparam [6:0] REG_SEARCH_START   = 7'h08;
  localparam [6:0] REG_CARRIER_FREQ   = 7'h09;
  localparam [6:0] REG_DEC_SHIFT      = 7'h0B;
  localparam [6:0] REG_PILOT_SPACING  = 7'h0C;
  localparam [6:0] REG_VERIFY_DWELLS  = 7'h0D;
  localparam [6:0] REG_FLL_GAIN       = 7'h0E;
  localparam [6:0] REG_PLL_GAIN1      = 7'h0F;
  localparam [6:0] REG_PLL_GAIN2      = 7'h10;
  localparam [6:0] REG_DLL_GAIN       = 7'h11;
  localparam [6:0] REG_CODE_AID       = 7'h12;
  localparam [6:0] REG_FLL_THRESH     = 7'h13;
  localparam [6:0] REG_LOCK_THRESH    = 7'h14;
  localparam [6:0] REG_CODE_FLOOR     = 7'h15;
  localparam [6:0] REG_SYNC_PILOTS    = 7'h16;
  localparam [6:0] REG_SYM_SHIFT      = 7'h17;
  localparam [6:0] REG_PEAK_MAX       = 7'h20;
  localparam [6:0] REG_PEAK_MEAN      = 7'h22;
  localparam [6:0] REG_PEAK_POS       = 7'h24;
  localparam [6:0] REG_PEAK_WINDOW    = 7'h25;
  localparam [6:0] REG_CARRIER_ADJUST = 7'h26;
  localparam [6:0] REG_HYP_COUNT      = 7'h28;
  localparam [6:0] REG_HYP_CYCLES     = 7'h2A;
  localparam [6:0] REG_SYMBOL_COUNT   = 7'h2C;
  localparam [6:0] REG_MEM_ADDR       = 7'h30;
  localparam [6:0] REG_MEM_DATA       = 7'h31;

  localparam [15:0] CONTROL_RUN       = 16'h0001;
  localparam [15:0] CONTROL_FE_RESET  = 16'h0002;
  localparam [15:0] CONTROL_ACQ_RESET = 16'h0004;
  localparam [15:0] CONTROL_TRK_RESET = 16'h0008;

  localparam [15:0] IRQ_FIFO_ERR    = 16'h0001;
  localparam [15:0] IRQ_DETECT      = 16'h0002;
  localparam [15:0] IRQ_LOCK_GAINED = 16'h0004;
  localparam [15:0] IRQ_LOCK_LOST   = 16'h0008;
  localparam [15:0] IRQ_DWELL_DONE  = 16'h0010;

  localparam int STATE_IDLE       = 0;
  localparam int STATE_SEARCH     = 1;
  localparam int STATE_VERIFY     = 2;
  localparam int STATE_PULLIN     = 3;
  localparam int STATE_PILOT_SYNC = 4;
  localparam int STATE_TRACK      = 5;
  localparam int STATE_LOST       = 6;

  localparam int CHIP_T = 96;

  // front-end timeline after rst_n, by the clk cycle of an adc_clk period in which it is released.
  // At phase 0 the FIFO starts at the first strobe that sees the synchronized write pointer, and
  // every later phase waits one cycle more for its strobe, so the decimated strobe of a sample
  // comes 36 + phase cycles after the clk edge that leads its capture edge.
  localparam real STROBE_START_CYCLES = 3.0;
  localparam int  POP_LATENCY_CYCLES = 36;
  localparam int  RELEASE_PHASE = 1;
  localparam real PI = 3.14159265358979323846;

  // pins
  reg        clk;
  reg        rst_n;
  reg        test_mode;
  reg        scan_en;
  reg  [4:0] scan_in;
  wire [4:0] scan_out;
  reg        adc_clk;
  reg  [9:0] adc_i;
  reg  [9:0] adc_q;
  reg        spi_sck;
  reg        spi_cs_n;
  reg        spi_mosi;
  wire       spi_miso;
  wire       sym_clk;
  wire       sym_valid;
  wire [9:0] sym_data;
  wire       lock;
  wire       irq;
  reg        bist_en;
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

  // run state
  string  test_name;
  int     errors;
  longint cycle;
  real    clk_period;
  bit     finishing;

  bit stop_requested;
  longint checked_symbols;
  longint symbol_delay_max;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("%0.2f ns ERROR %s", $realtime, message);
    if (errors >= 30) begin
      stop_requested = 1'b1;
    end
  endtask

  // ends the run
  task automatic give_up(input string message);
    fail(message);
    stop_requested = 1'b1;
    wait (finishing);
  endtask

  task automatic note(input string message);
    $display("%0.2f ns %s", $realtime, message);
  endtask

  // monitors that wait for finishing report before the verdict
  task automatic finish_run();
    finishing = 1'b1;
    #0;
    if (checked_symbols > 0) begin
      note($sformatf("%0d symbols checked, the latest %0d chips after its window", checked_symbols, symbol_delay_max));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // power-on reset
  bit power_on_done;
  bit monitor_on;

  // a two-state start resets a flop only on an edge of its reset net, so rst_n is high for a few
  // cycles first, which clocks ones into the reset synchronizers, and spi_cs_n rises while rst_n is low
  initial begin
    power_on_done = 1'b0;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    repeat (16) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #50.0;
    monitor_on = 1'b1;
    #50.0;
    spi_cs_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    power_on_done = 1'b1;
  end

  // clocks; clk stops low for clk_pause_cycles once they are set
  int clk_pause_cycles;

  initial begin
    clk_pause_cycles = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.68;
    end
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (!clk && clk_pause_cycles > 0) begin
        #(clk_pause_cycles * clk_period);
        clk_pause_cycles = 0;
      end
    end
  end

  real adc_period;
  real adc_skew;
  bit  adc_hold;
  bit  adc_running;

  // adc_clk, adc_skew after a clk edge
  initial begin
    adc_clk = 1'b0;
    adc_hold = 1'b0;
    adc_running = 1'b0;
    #0.001;
    adc_period = 4.0 * clk_period;
    adc_skew = 2.5;
    #(clk_period / 2.0 + adc_skew - 0.001);
    adc_running = 1'b1;
    forever begin
      adc_clk = 1'b1;
      #(adc_period / 2.0);
      adc_clk = 1'b0;
      #(adc_period / 2.0);
      if (adc_hold) begin
        adc_running = 1'b0;
        wait (!adc_hold);
        @(posedge clk);
        #(adc_skew);
        adc_running = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // case file
  reg [31:0] case_words [0:8191];
  int        code_log2;
  int        code_length;
  longint    start_quarter;
  int        carrier_offset;
  int        amplitude;
  int        noise_amplitude;
  bit [31:0] noise_seed;
  int        frame_start;
  int        case_frame;
  int        pilot_spacing;
  int        dwell_segs;
  int        search_start;
  int        acq_thresh;
  int        sync_pilots;
  int        expect_window;
  int        expect_dmax;
  int        expect_nmax;
  int        expect_candidate;
  int        expect_polarity;
  int        taps;
  int        symbols_per_period;
  int        pilots_per_period;
  int        windows;
  int        expect_pullin_sample;
  int        expect_lock_sample;
  int        expect_losses;
  int        expect_lost_sample;
  int        expect_pullin_dmax;
  int        track_entries;

  // case file, or +case=NAME
  task automatic load_case(input string name);
    string path;
    string chosen;
    if ($value$plusargs("case=%s", chosen)) begin
      name = chosen;
    end
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < 8192; index++) begin
      case_words[index] = 32'd0;
    end
    $readmemh(path, case_words);
    if (case_words[0] !== 32'h444D4401) begin
      give_up($sformatf("case %s: no case data in %s (word 0 is %h)", name, path, case_words[0]));
    end
    code_log2 = case_words[1];
    code_length = 1 << code_log2;
    start_quarter = case_words[2];
    carrier_offset = $signed(case_words[3]);
    amplitude = case_words[4];
    noise_amplitude = case_words[5];
    noise_seed = case_words[6];
    frame_start = case_words[7];
    case_frame = frame_start;
    pilot_spacing = (case_words[8] == 0) ? 1 : case_words[8];
    dwell_segs = (case_words[9] == 0) ? 1 : case_words[9];
    search_start = case_words[10];
    acq_thresh = case_words[11];
    sync_pilots = (case_words[12] == 0) ? 1 : case_words[12];
    expect_window = case_words[13];
    expect_dmax = case_words[14];
    expect_nmax = case_words[15];
    expect_candidate = case_words[16];
    expect_polarity = case_words[17];
    taps = case_words[18];
    expect_pullin_sample = case_words[20];
    expect_lock_sample = case_words[21];
    expect_losses = case_words[22];
    expect_lost_sample = case_words[23];
    track_entries = (case_words[24] > 400) ? 400 : case_words[24];
    expect_pullin_dmax = case_words[25];
    if (case_words[19] != 0) begin
      give_up($sformatf("case %s has a second carrier offset, which the bench does not generate", name));
    end
    if (taps != CHIP_T) begin
      give_up($sformatf("case %s was made for MF_TAPS %0d, the chip has %0d", name, taps, CHIP_T));
    end
    if (code_log2 < 7 || code_log2 > 16) begin
      give_up($sformatf("case %s: CODE_LOG2 %0d out of range", name, code_log2));
    end
    symbols_per_period = code_length / taps;
    pilots_per_period = (symbols_per_period + pilot_spacing - 1) / pilot_spacing;
    windows = code_length / 128;
    note($sformatf("case %s: L %0d, start %0d quarter chips, offset %0d, A %0d, N %0d, frame %0d, window %0d, d_max %0d, n_max %0d, candidate %0d, polarity %0d",
                   name, code_length, start_quarter, carrier_offset, amplitude, noise_amplitude,
                   frame_start, expect_window, expect_dmax, expect_nmax, expect_candidate, expect_polarity));
  endtask

  function automatic int code_bit(input longint chip);
    longint word = chip >> 6;
    int     bit_index = int'(chip % 64);
    return case_words[32 + 2 * word + bit_index / 32][bit_index % 32];
  endfunction

  function automatic int pilot_bit(input longint index);
    return case_words[2080 + ((index % 4096) >> 4)][index % 16];
  endfunction

  function automatic int data_bit(input longint symbol);
    return case_words[2336 + (symbol % 4096)][0];
  endfunction

  function automatic logic [63:0] code_word(input int word);
    return {case_words[33 + 2 * word], case_words[32 + 2 * word]};
  endfunction

  // symbol bit at an absolute chip count
  function automatic int signal_symbol_bit(input longint chip_count);
    longint chip = chip_count % code_length;
    longint period = chip_count / code_length;
    int     frame_period = int'((frame_start + period) % 8);
    int     symbol = int'(chip / taps);
    if (symbol >= symbols_per_period) begin
      return 0;
    end
    if (symbol % pilot_spacing == 0) begin
      return pilot_bit(frame_period * pilots_per_period + symbol / pilot_spacing);
    end
    return data_bit(frame_period * symbols_per_period + symbol);
  endfunction

  function automatic int round_half_away(input real value);
    if (value >= 0.0) begin
      return $rtoi($floor(value + 0.5));
    end
    return -$rtoi($floor(-value + 0.5));
  endfunction

  // test signal on the ADC pins, else a constant level
  int        dc_i;
  int        dc_q;
  bit        signal_enable;
  longint    signal_next;
  longint    signal_on_pins;
  longint    signal_captured;
  bit [31:0] carrier_phase;
  bit [31:0] noise_state;
  int        signal_amplitude;
  real       signal_first_capture;

  function automatic int draw_noise();
    longint span;
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    span = 2 * noise_amplitude + 1;
    return int'(longint'(noise_state) % span) - noise_amplitude;
  endfunction

  task automatic next_sample(output logic [9:0] value_i, output logic [9:0] value_q);
    longint quarter = start_quarter + signal_next;
    longint chip_count = quarter >> 2;
    int     chip_value = 1 - 2 * code_bit(chip_count % code_length);
    int     symbol_value = 1 - 2 * signal_symbol_bit(chip_count);
    int     sign = chip_value * symbol_value;
    real    angle = 2.0 * PI * real'(carrier_phase) / 4294967296.0;
    int     noise_i = 0;
    int     noise_q = 0;
    int     sample_i;
    int     sample_q;
    if (noise_amplitude > 0) begin
      noise_i = draw_noise();
      noise_q = draw_noise();
    end
    sample_i = round_half_away(real'(signal_amplitude * sign) * $cos(angle)) + noise_i;
    sample_q = round_half_away(real'(signal_amplitude * sign) * $sin(angle)) + noise_q;
    if (sample_i > 511) sample_i = 511;
    if (sample_i < -512) sample_i = -512;
    if (sample_q > 511) sample_q = 511;
    if (sample_q < -512) sample_q = -512;
    value_i = 10'(sample_i + 512);
    value_q = 10'(sample_q + 512);
    carrier_phase = carrier_phase + carrier_offset;
    signal_next = signal_next + 1;
  endtask

  // ADC pins, 3 ns after the edge
  always @(posedge adc_clk) begin
    logic [9:0] value_i;
    logic [9:0] value_q;
    if (signal_on_pins >= 0) begin
      signal_captured = signal_on_pins;
      if (signal_on_pins == 0) begin
        signal_first_capture = $realtime;
      end
    end
    #3.0;
    if (signal_enable) begin
      signal_on_pins = signal_next;
      next_sample(value_i, value_q);
      adc_i <= value_i;
      adc_q <= value_q;
    end else begin
      signal_on_pins = -1;
      adc_i <= 10'(512 + dc_i);
      adc_q <= 10'(512 + dc_q);
    end
  end

  // sample 0 goes out after the next adc_clk edge
  task automatic start_signal(input int frame_override);
    @(posedge adc_clk);
    signal_enable = 1'b0;
    signal_next = 0;
    signal_captured = -1;
    carrier_phase = 32'd0;
    noise_state = noise_seed;
    signal_amplitude = amplitude;
    frame_start = (frame_override >= 0) ? frame_override : case_frame;
    signal_enable = 1'b1;
  endtask

  task automatic stop_signal();
    @(posedge adc_clk);
    signal_enable = 1'b0;
  endtask

  function automatic longint quarter_now();
    return start_quarter + signal_captured;
  endfunction

  // register shadows
  logic [15:0] irq_enable_shadow;
  bit          irq_enable_settled;
  bit          run_shadow;

  // SPI host, mode 0 at 10 MHz
  bit          spi_busy;
  logic [15:0] spi_words [0:2047];
  int          spi_transfers;
  real         spi_last_edge;
  longint      spi_last_edge_cycle;
  real         spi_gap;
  logic        spi_irq_at_start;
  logic        spi_lock_at_start;
  logic [15:0] spi_enable_at_start;

  // one host process shifts every transfer, so that callers stay small where Verilator inlines them
  bit          spi_request;
  bit          spi_request_read;
  logic [6:0]  spi_request_address;
  int          spi_request_count;
  int          spi_request_cut;
  int          spi_request_base;

  task automatic spi_transfer(input bit read, input logic [6:0] address, input int count,
                              input int cut_bits = -1, input int base = 0);
    while (spi_busy) begin
      @(posedge clk);
    end
    spi_busy = 1'b1;
    spi_request_read = read;
    spi_request_address = address;
    spi_request_count = count;
    spi_request_cut = cut_bits;
    spi_request_base = base;
    spi_request = 1'b1;
    wait (!spi_request);
    spi_busy = 1'b0;
  endtask

  initial begin : spi_host
    int   total_bits;
    int   word_bits;
    logic bit_value;
    logic received;
    logic [15:0] word_in;
    spi_request = 1'b0;
    forever begin
      wait (spi_request);
      spi_irq_at_start = irq;
      spi_lock_at_start = lock;
      spi_enable_at_start = irq_enable_shadow;
      total_bits = 8 + (spi_request_read ? 8 : 0) + 16 * spi_request_count;
      if (spi_request_cut >= 0 && spi_request_cut < total_bits) begin
        total_bits = spi_request_cut;
      end
      if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b before a transfer", spi_miso));
      end
      spi_cs_n = 1'b0;
      word_in = 16'd0;
      for (int position = 0; position < total_bits; position++) begin
        if (position < 8) begin
          bit_value = (position == 0) ? spi_request_read : spi_request_address[7 - position];
        end else if (spi_request_read && position < 16) begin
          bit_value = 1'b1;
        end else begin
          word_bits = position - (spi_request_read ? 16 : 8);
          bit_value = spi_words[spi_request_base + word_bits / 16][15 - word_bits % 16];
        end
        spi_mosi = bit_value;
        #40.0;
        received = spi_miso;
        spi_sck = 1'b1;
        spi_last_edge = $realtime;
        spi_last_edge_cycle = cycle;
        if (spi_request_read && position >= 16) begin
          word_bits = position - 16;
          word_in = {word_in[14:0], received};
          if (word_bits % 16 == 15) begin
            spi_words[spi_request_base + word_bits / 16] = word_in;
          end
        end else if (received !== 1'b0) begin
          fail($sformatf("spi_miso is %b at bit %0d outside the data words of a read", received, position));
        end
        #50.0;
        spi_sck = 1'b0;
        #10.0;
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_transfers = spi_transfers + 1;

      // status reads
      if (spi_request_read && spi_request_cut < 0) begin
        word_in = spi_words[spi_request_base];
        if ($isunknown(word_in)) begin
          fail($sformatf("register %02h read %h", spi_request_address, word_in));
        end
        if (spi_request_address == REG_IRQ_STATUS) begin
          check_irq_status(word_in, spi_enable_at_start, spi_irq_at_start);
        end
        if (spi_request_address == REG_STATUS) begin
          check_status(word_in, spi_lock_at_start);
        end
      end
      #(spi_gap);
      spi_request = 1'b0;
    end
  end

  // the word buffer may already hold a caller's data words, so it is kept
  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] kept;
    kept = spi_words[0];
    if (address == REG_IRQ_ENABLE) begin
      irq_enable_settled = 1'b0;
      irq_enable_shadow = irq_enable_shadow | value;
    end
    if (address == REG_CONTROL) begin
      run_shadow = value[0];
    end
    spi_words[0] = value;
    spi_transfer(1'b0, address, 1);
    spi_words[0] = kept;
    if (address == REG_IRQ_ENABLE) begin
      wait_cycles(8);
      irq_enable_shadow = value & 16'h001F;
      irq_enable_settled = 1'b1;
    end
  endtask

  task automatic reg_write_words(input logic [6:0] address, input int count);
    spi_transfer(1'b0, address, count);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 1);
    value = spi_words[0];
  endtask

  task automatic reg_read32(input logic [6:0] address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(address, low);
    reg_read(address + 7'd1, high);
    value = {high, low};
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic control_write(input logic [15:0] resets);
    reg_write(REG_CONTROL, resets | (run_shadow ? CONTROL_RUN : 16'h0000));
  endtask

  // status bits stay set until cleared, so irq at either end of the read is known
  task automatic check_irq_status(input logic [15:0] value, input logic [15:0] enable, input logic irq_before);
    if (value[15:5] != 0) begin
      fail($sformatf("IRQ_STATUS reserved bits set: %h", value));
    end
    if (!irq_enable_settled) begin
      return;
    end
    if ((value & enable) != 0 && irq !== 1'b1) begin
      fail($sformatf("irq low while IRQ_STATUS %h and IRQ_ENABLE %h", value, enable));
    end
    if ((value & enable) == 0 && irq_before !== 1'b0) begin
      fail($sformatf("irq high while IRQ_STATUS %h and IRQ_ENABLE %h", value, enable));
    end
  endtask

  int          last_state;
  int          last_candidate;
  int          last_polarity;
  int          last_lock_count;
  bit          last_fifo_started;
  logic [15:0] last_status;

  task automatic check_status(input logic [15:0] value, input logic lock_before);
    last_status = value;
    last_state = value[2:0];
    last_fifo_started = value[4];
    last_candidate = value[7:5];
    last_polarity = value[8];
    last_lock_count = value[12:9];
    if (value[15:13] != 0) begin
      fail($sformatf("STATUS reserved bits set: %h", value));
    end
    if (value[2:0] == 3'd7) begin
      fail($sformatf("STATUS lock state 7: %h", value));
    end
    if (value[3] && value[2:0] != STATE_TRACK) begin
      fail($sformatf("STATUS lock set outside TRACK: %h", value));
    end
    if (lock_before === lock && value[3] !== lock) begin
      fail($sformatf("STATUS lock bit %b while the lock pin is %b", value[3], lock));
    end
  endtask

  task automatic read_status();
    logic [15:0] value;
    reg_read(REG_STATUS, value);
  endtask

  task automatic clear_irq(input logic [15:0] bits);
    reg_write(REG_IRQ_STATUS, bits);
  endtask

  // pin monitors, mid-cycle
  bit          reset_hit;
  longint      reset_release_cycle;
  logic        sample_sym_clk;
  logic        sample_sym_valid;
  logic [9:0]  sample_sym_data;
  int          sym_clk_run;
  bit          sym_clk_started;
  bit          sym_clk_rose;
  int          valid_run;
  bit          lock_must_hold;
  string       lock_hold_reason;
  longint      symbols_received;
  longint      lock_fall_cycle;
  longint      last_symbol_cycle;
  longint      last_present_cycle;

  // after rst_n no symbol may come before a search has reached pull-in
  bit symbols_expected;

  always @(negedge rst_n) begin
    reset_hit = 1'b1;
    symbols_expected = 1'b0;
  end

  real release_time;

  longint rst_n_release_cycle;
  bit     release_in_test_mode;

  always @(posedge rst_n) begin
    reset_release_cycle = cycle;
    rst_n_release_cycle = cycle;
    release_in_test_mode = test_mode;
    release_time = $realtime;
  end

  always @(negedge lock) begin
    lock_fall_cycle = cycle;
  end

  longint last_sym_rise_cycle;

  always @(posedge sym_clk) begin
    last_sym_rise_cycle = cycle;
  end

  always @(negedge clk) begin
    if (!monitor_on) begin
      sample_sym_clk = sym_clk;
      sample_sym_valid = sym_valid;
      sample_sym_data = sym_data;
    end else if (!rst_n || reset_hit) begin
      if (!rst_n && {sym_clk, sym_valid, sym_data, lock, irq, spi_miso} !== 15'd0) begin
        fail($sformatf("while rst_n is low: sym_clk %b sym_valid %b sym_data %h lock %b irq %b spi_miso %b",
                       sym_clk, sym_valid, sym_data, lock, irq, spi_miso));
      end
      if (!rst_n && !bist_en && {bist_done, bist_fail} !== 2'b00) begin
        fail($sformatf("while rst_n is low: bist_done %b bist_fail %b", bist_done, bist_fail));
      end
      reset_hit = 1'b0;
      sym_clk_started = 1'b0;
      sym_clk_rose = 1'b0;
      sym_clk_run = 0;
      valid_run = 0;
      sample_sym_clk = sym_clk;
      sample_sym_valid = sym_valid;
      sample_sym_data = sym_data;
    end else begin
      check_pins();
    end
  end

  // the divider starts from its reset at every release, so sym_clk keeps one phase to it
  int sym_clk_phase;

  // test_mode bypasses the two-stage reset synchronizer, so the divider starts two cycles earlier
  task automatic check_sym_clk_phase();
    int phase = int'((cycle - rst_n_release_cycle + (release_in_test_mode ? 2 : 0)) % 4);
    if (sym_clk_phase < 0) begin
      sym_clk_phase = phase;
    end else if (phase != sym_clk_phase) begin
      fail($sformatf("sym_clk rose %0d cycles mod 4 after the release of rst_n, %0d after the first release",
                     phase, sym_clk_phase));
    end
  endtask

  task automatic check_pins();
    bit rose;
    // spi_miso only between transfers; the host checks it bit by bit
    if ($isunknown({sym_clk, sym_valid, sym_data, lock, irq, bist_done, bist_fail, spi_miso | !spi_cs_n})) begin
      if (cycle - reset_release_cycle > 8) begin
        fail($sformatf("unknown output: sym_clk %b sym_valid %b sym_data %b lock %b irq %b bist_done %b bist_fail %b spi_miso %b",
                       sym_clk, sym_valid, sym_data, lock, irq, bist_done, bist_fail, spi_miso));
      end
    end

    // sym_clk two high, two low
    rose = (sym_clk === 1'b1 && sample_sym_clk === 1'b0);
    if (sym_clk === sample_sym_clk) begin
      sym_clk_run = sym_clk_run + 1;
      if (sym_clk_started && sym_clk_run > 2) begin
        fail($sformatf("sym_clk stayed %b for %0d cycles", sym_clk, sym_clk_run));
        sym_clk_started = 1'b0;
        reset_release_cycle = cycle;
      end
    end else begin
      if (sym_clk_started && sym_clk_run != 2) begin
        fail($sformatf("sym_clk was %b for %0d cycles", sample_sym_clk, sym_clk_run));
      end
      if (rose && !sym_clk_started) begin
        check_sym_clk_phase();
      end
      if (rose) begin
        sym_clk_started = 1'b1;
      end
      sym_clk_run = 1;
    end
    if (!sym_clk_started && cycle - reset_release_cycle > 16) begin
      fail("sym_clk does not run");
      reset_release_cycle = cycle;
    end

    // symbol port phase
    if (sym_valid !== sample_sym_valid || sym_data !== sample_sym_data) begin
      if (!sym_clk_rose) begin
        fail($sformatf("sym_valid/sym_data changed (%b %h -> %b %h) outside the cycle after sym_clk rose",
                       sample_sym_valid, sample_sym_data, sym_valid, sym_data));
      end
    end
    if (sym_valid === 1'b1 && sample_sym_valid !== 1'b1) begin
      last_present_cycle = cycle;
    end
    if (sym_valid === 1'b1) begin
      valid_run = valid_run + 1;
    end else begin
      if (valid_run != 0 && valid_run != 4) begin
        fail($sformatf("sym_valid was high for %0d cycles", valid_run));
      end
      valid_run = 0;
    end

    // symbol taken at sym_clk rising
    if (rose && sym_valid === 1'b1) begin
      receive_symbol($signed(sym_data));
    end

    if (lock_must_hold && lock !== 1'b1) begin
      fail($sformatf("lock fell: %s", lock_hold_reason));
      lock_must_hold = 1'b0;
    end
    if (irq_enable_settled && irq_enable_shadow == 0 && irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
      irq_enable_settled = 1'b0;
    end

    sym_clk_rose = rose;
    sample_sym_clk = sym_clk;
    sample_sym_valid = sym_valid;
    sample_sym_data = sym_data;
  endtask

  // symbol checks, by the window that ended last before each symbol arrived
  bit     symbol_check_on;
  bit     symbol_signs_checked;
  bit     allow_symbol_gaps;
  longint last_checked_window;
  real    magnitude_sum;
  longint magnitude_count;
  longint forbidden_window_first;
  longint forbidden_window_last;
  longint forbidden_hits;
  longint gap_first;
  longint gap_last;

  // ADC pins to symbol port, with the code loop's error
  localparam int SYMBOL_DELAY_CHIPS = 8;

  // the last window of a period runs through the skipped tail to the code epoch
  function automatic longint window_of_chip(input longint chip_count);
    longint symbol = (chip_count % code_length) / taps;
    if (symbol >= symbols_per_period) begin
      symbol = symbols_per_period - 1;
    end
    return (chip_count / code_length) * symbols_per_period + symbol;
  endfunction

  function automatic longint window_end_chip(input longint window);
    longint period = window / symbols_per_period;
    longint symbol = window % symbols_per_period;
    if (symbol == symbols_per_period - 1) begin
      return (period + 1) * code_length;
    end
    return period * code_length + (symbol + 1) * taps;
  endfunction

  function automatic int window_frame_period(input longint window);
    return int'((frame_start + window / symbols_per_period) % 8);
  endfunction

  function automatic bit window_is_pilot(input longint window);
    return ((window % symbols_per_period) % pilot_spacing) == 0;
  endfunction

  function automatic int window_data_bit(input longint window);
    return data_bit(window_frame_period(window) * symbols_per_period + window % symbols_per_period);
  endfunction

  function automatic bit symbol_matches(input int value, input longint window);
    if (window < 0 || window_is_pilot(window)) begin
      return 1'b0;
    end
    return (value < 0) == (window_data_bit(window) == 1);
  endfunction

  task automatic reset_symbol_check();
    last_checked_window = -1;
  endtask

  task automatic receive_symbol(input int value);
    longint chip_count;
    longint window;
    longint delay;
    symbols_received = symbols_received + 1;
    last_symbol_cycle = cycle;
    if (!symbols_expected) begin
      fail($sformatf("symbol %0d after rst_n, before any search reached pull-in", value));
    end
    if (!symbol_check_on) begin
      return;
    end
    if (signal_captured < 0) begin
      fail($sformatf("symbol %0d with no signal on the ADC pins", value));
      return;
    end
    chip_count = quarter_now() >> 2;
    window = window_of_chip(chip_count) - 1;
    if (window < 0) begin
      fail($sformatf("symbol %0d before the first window of the signal ended", value));
      return;
    end
    delay = chip_count - window_end_chip(window);
    if (delay > symbol_delay_max) begin
      symbol_delay_max = delay;
    end
    if (delay > SYMBOL_DELAY_CHIPS) begin
      fail($sformatf("symbol %0d arrived %0d chips after the end of window %0d (period %0d, symbol %0d)",
                     value, delay, window, window / symbols_per_period, window % symbols_per_period));
    end
    check_one_symbol(value, window);
    check_model_symbol(value, window);
  endtask

  task automatic check_one_symbol(input int value, input longint window);
    longint expected_window;
    if (window_is_pilot(window)) begin
      fail($sformatf("symbol %0d sent for pilot window %0d", value, window));
    end else if (symbol_signs_checked && !symbol_matches(value, window)) begin
      fail($sformatf("symbol %0d in window %0d (period %0d, symbol %0d) against data bit %0d",
                     value, window, window / symbols_per_period, window % symbols_per_period, window_data_bit(window)));
    end
    if (window >= forbidden_window_first && window <= forbidden_window_last) begin
      forbidden_hits = forbidden_hits + 1;
    end
    if (last_checked_window >= 0) begin
      if (window <= last_checked_window) begin
        fail($sformatf("symbol for window %0d follows window %0d", window, last_checked_window));
      end
      // missing symbols only where a front-end reset touched the window
      for (expected_window = last_checked_window + 1; expected_window < window; expected_window++) begin
        if (!window_is_pilot(expected_window)
            && !(allow_symbol_gaps && expected_window >= gap_first && expected_window <= gap_last)) begin
          fail($sformatf("no symbol for data window %0d", expected_window));
        end
      end
    end
    last_checked_window = window;
    checked_symbols = checked_symbols + 1;
    if (symbol_signs_checked) begin
      magnitude_sum = magnitude_sum + ((value < 0) ? -value : value);
      magnitude_count = magnitude_count + 1;
    end
  endtask

  // mean soft symbol size
  task automatic check_symbol_size(input int dec_shift, input int sym_shift);
    real expected;
    real mean;
    if (magnitude_count == 0 && symbol_signs_checked) begin
      fail("no soft symbol was checked");
      return;
    end
    if (magnitude_count == 0) begin
      note("the size of the symbols is not checked after a tie in pilot sync");
      return;
    end
    expected = 2.0 * taps * (2.0 * amplitude * 127.0 / 128.0) / (2.0 ** dec_shift) / (2.0 ** sym_shift);
    mean = magnitude_sum / magnitude_count;
    note($sformatf("%0d symbols checked, mean size %0.2f, expected about %0.2f", magnitude_count, mean, expected));
    if (mean < 0.5 * expected || mean > 1.3 * expected) begin
      fail($sformatf("mean soft symbol size %0.2f, expected %0.2f", mean, expected));
    end
    magnitude_sum = 0.0;
    magnitude_count = 0;
  endtask

  // waits
  bit acquisition_failed;

  task automatic wait_lock(input longint timeout_cycles, input string what);
    longint limit = cycle + timeout_cycles;
    while (lock !== 1'b1 && cycle < limit) begin
      @(posedge clk);
    end
    if (lock !== 1'b1) begin
      read_status();
      fail($sformatf("%s: no lock within %0d cycles (STATUS %h)", what, timeout_cycles, last_status));
      acquisition_failed = 1'b1;
    end
  endtask

  task automatic wait_symbols(input longint count, input longint timeout_cycles, input string what);
    longint target = checked_symbols + count;
    longint limit = cycle + timeout_cycles;
    while (checked_symbols < target && cycle < limit) begin
      @(posedge clk);
    end
    if (checked_symbols < target) begin
      fail($sformatf("%s: %0d symbols checked of %0d within %0d cycles", what,
                     checked_symbols - (target - count), count, timeout_cycles));
    end
  endtask

  task automatic wait_irq(input longint timeout_cycles);
    longint limit = cycle + timeout_cycles;
    while (irq !== 1'b1 && cycle < limit) begin
      @(posedge clk);
    end
  endtask

  // reset and set-up; the resets run turns the release phase over 0 to 3, or over fewer
  // with +release_phases=N
  int release_phase;
  int release_phases;
  int reset_phase;
  bit rotate_phases;
  int phase_turn;

  task automatic chip_reset(input real low_ns = 200.0, input int adc_phase = -1);
    if (adc_phase < 0 && rotate_phases) begin
      adc_phase = phase_turn % release_phases;
      phase_turn = phase_turn + 1;
    end else if (adc_phase < 0) begin
      adc_phase = release_phase;
    end
    reset_phase = adc_phase;
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #(low_ns);
    @(posedge adc_clk);
    repeat (adc_phase) @(posedge clk);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    irq_enable_shadow = 16'h0000;
    irq_enable_settled = 1'b1;
    run_shadow = 1'b0;
    symbols_received = 0;
    wait_cycles(20);
  endtask

  task automatic load_code();
    reg_write(REG_MEM_ADDR, 16'h0000);
    for (int word = 0; word < code_length / 64; word++) begin
      logic [63:0] value = code_word(word);
      spi_words[4 * word]     = value[63:48];
      spi_words[4 * word + 1] = value[47:32];
      spi_words[4 * word + 2] = value[31:16];
      spi_words[4 * word + 3] = value[15:0];
    end
    reg_write_words(REG_MEM_DATA, 4 * (code_length / 64));
  endtask

  function automatic int pilot_words_used();
    int count = (8 * pilots_per_period + 15) / 16;
    return (count > 256) ? 256 : count;
  endfunction

  task automatic load_pilots();
    reg_write(REG_MEM_ADDR, 16'h8000);
    for (int word = 0; word < pilot_words_used(); word++) begin
      spi_words[word] = case_words[2080 + word][15:0];
    end
    reg_write_words(REG_MEM_DATA, pilot_words_used());
  endtask

  int sync_pilots_set;

  task automatic configure(input int first_window, input int sync_count = -1);
    sync_pilots_set = (sync_count > 0) ? sync_count : sync_pilots;
    reg_write(REG_CODE_LOG2, 16'(code_log2));
    reg_write(REG_DWELL_SEGS, 16'(dwell_segs));
    reg_write(REG_ACQ_THRESH, 16'(acq_thresh));
    reg_write(REG_SEARCH_START, 16'(first_window));
    reg_write(REG_PILOT_SPACING, 16'(pilot_spacing));
    reg_write(REG_SYNC_PILOTS, 16'(sync_pilots_set));
  endtask

  // case timeline: decimated sample J0 = 0 mod 256 holds ADC samples 0 and 1, and the first
  // dwell starts at J0 + 512 when RUN lands from J0 + 259 - 2T to J0 + 514 - 2T, so RUN is
  // aimed at the middle of that span
  real    strobe_start_cycles;
  real    pop_latency_samples;
  longint run_quarter;
  int     configured_window;
  int     detect_window;
  int     detect_nmax;
  int     detect_dmax;
  int     detections;
  logic [31:0] hyp_count;
  logic [31:0] hyp_cycles;
  int          first_window_expected;
  int          first_window_repeats;

  task automatic start_search(input int frame_override);
    real    first_edge = ($ceil((release_time - clk_period / 2.0) / clk_period) + 0.5) * clk_period;
    real    strobe_zero = first_edge + (strobe_start_cycles - 1.0) * clk_period;
    real    pair_time = 8.0 * clk_period;
    real    pop_latency = (real'(POP_LATENCY_CYCLES + reset_phase) * clk_period - adc_skew) / adc_period;
    longint first_pair;
    real    capture_zero;
    real    run_time;
    reset_symbol_check();
    if (pop_latency_samples >= 0.0) begin
      pop_latency = pop_latency_samples;
    end
    first_pair = longint'($ceil(($realtime + 2.0 * adc_period + pop_latency * adc_period - strobe_zero) / pair_time));
    first_pair = ((first_pair + 255) / 256) * 256;
    timeline_zero = strobe_zero;
    timeline_first_pair = first_pair;
    capture_zero = strobe_zero + first_pair * pair_time - pop_latency * adc_period;
    run_time = strobe_zero + (first_pair + 386 - 2 * taps) * pair_time;
    fork
      begin
        #(capture_zero - 1.5 * adc_period - $realtime);
        start_signal(frame_override);
      end
      begin
        #(run_time - 2340.0 - $realtime);
        reg_write(REG_CONTROL, CONTROL_RUN);
      end
    join
    run_quarter = start_quarter + signal_captured;
    first_window_expected = configured_window;
    note($sformatf("release phase %0d, FIFO latency %0.3f samples: sample 0 captured at %0.2f ns for decimated sample %0d, RUN at %0.2f ns",
                   reset_phase, pop_latency, signal_first_capture, first_pair, spi_last_edge));
  endtask

  // search, on DETECT interrupts
  longint pullin_cycle;
  longint quiet_from_cycle;

  // a search from SEARCH_START names it in its first dwell, and a dwell repeated after an invalid
  // one is numbered DWELL_SEGS on
  function automatic bit first_window_fits(input int window);
    for (int repeats = 0; repeats <= first_window_repeats; repeats++) begin
      if (window == (first_window_expected + repeats * dwell_segs) % windows) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ACQ_RESET landing right after the verify dwell's result: lock control keeps the result that
  // the search gave, so the chip must enter PULLIN on it and not wait for another dwell. The
  // verify dwell ends DWELL_SEGS + 1 segments after the first detection's result, and the DETECT
  // interrupt follows each result after IRQ_RESULT_CYCLES. The write's last bit comes
  // ACQ_RESET_LAST_BIT cycles after the result, so the reset acts about 6 cycles after it, in
  // the middle of the 11 cycles before lock control has loaded the code NCO from the result.
  localparam int IRQ_RESULT_CYCLES = 12;
  localparam int ACQ_RESET_LAST_BIT = 1;

  bit     acq_reset_after_verify;
  longint verify_result_cycle;

  task automatic schedule_acq_reset(input longint irq_cycle);
    longint write_cycle;
    if (!acq_reset_after_verify || verify_result_cycle >= 0) begin
      return;
    end
    verify_result_cycle = irq_cycle - IRQ_RESULT_CYCLES + (dwell_segs + 1) * 2048;
    write_cycle = verify_result_cycle + ACQ_RESET_LAST_BIT - longint'($ceil(2340.0 / clk_period));
    fork
      begin
        while (cycle < write_cycle) begin
          @(posedge clk);
        end
        control_write(CONTROL_ACQ_RESET);
        note($sformatf("ACQ_RESET written %0d cycles after the verify dwell's result was due",
                       spi_last_edge_cycle - verify_result_cycle));
      end
    join_none
  endtask

  task automatic check_verify_judged(input longint irq_cycle, input string what);
    if (!acq_reset_after_verify || verify_result_cycle < 0) begin
      return;
    end
    acq_reset_after_verify = 1'b0;
    if (irq_cycle < verify_result_cycle || irq_cycle > verify_result_cycle + IRQ_RESULT_CYCLES + 8) begin
      fail($sformatf("%s: PULLIN %0d cycles after the verify dwell's result, which ACQ_RESET followed",
                     what, irq_cycle - verify_result_cycle));
    end
  endtask

  task automatic follow_search(input longint timeout_cycles, input string what);
    longint      limit = cycle + timeout_cycles;
    longint      start_cycle = cycle;
    logic [15:0] status;
    logic [15:0] position;
    logic [15:0] window;
    logic [31:0] peak;
    logic [31:0] mean;
    longint      irq_cycle;
    bit          done = 1'b0;
    detections = 0;
    detect_window = -1;
    reg_write(REG_IRQ_ENABLE, IRQ_DETECT | ((first_window_expected >= 0) ? IRQ_DWELL_DONE : 16'h0000));
    while (!done && cycle < limit) begin
      wait_irq(limit - cycle);
      if (irq !== 1'b1) begin
        break;
      end
      irq_cycle = cycle;
      reg_read(REG_IRQ_STATUS, status);
      if ((status & IRQ_DWELL_DONE) && first_window_expected >= 0) begin
        reg_read(REG_PEAK_WINDOW, window);
        if (!first_window_fits(window)) begin
          fail($sformatf("%s: the first valid dwell searched window %0d, SEARCH_START is %0d and %0d invalid dwells are allowed",
                         what, window, first_window_expected, first_window_repeats));
        end
        first_window_expected = -1;
        first_window_repeats = 0;
        reg_write(REG_IRQ_ENABLE, IRQ_DETECT);
        clear_irq(IRQ_DWELL_DONE);
      end else if (!(status & IRQ_DETECT)) begin
        fail($sformatf("irq with IRQ_STATUS %h and only DETECT enabled", status));
        clear_irq(status);
      end
      if (status & IRQ_DETECT) begin
        reg_read(REG_PEAK_WINDOW, window);
        reg_read(REG_PEAK_POS, position);
        reg_read32(REG_PEAK_MAX, peak);
        reg_read32(REG_PEAK_MEAN, mean);
        if (16 * longint'(peak) <= longint'(acq_thresh) * longint'(mean)) begin
          fail($sformatf("%s: detection with PEAK_MAX %0d and PEAK_MEAN %0d at ACQ_THRESH %0d", what, peak, mean, acq_thresh));
        end
        clear_irq(IRQ_DETECT);
        read_status();
        detections = detections + 1;
        if (last_state == STATE_VERIFY) begin
          schedule_acq_reset(irq_cycle);
          detect_window = window[8:0];
          detect_nmax = position[7:0];
          detect_dmax = position[10:8];
          note($sformatf("%s: detection in window %0d, n_max %0d, d_max %0d", what, detect_window, detect_nmax, detect_dmax));
        end else if (last_state >= STATE_PULLIN) begin
          check_verify_judged(irq_cycle, what);
          done = 1'b1;
          pullin_cycle = irq_cycle;
          pullin_dmax = position[10:8];
        end
        if (window[15:9] != 0 || position[15:11] != 0) begin
          fail($sformatf("reserved bits set: PEAK_WINDOW %h PEAK_POS %h", window, position));
        end
      end
    end
    if (last_symbol_cycle > ((quiet_from_cycle >= 0) ? quiet_from_cycle : start_cycle + 100)) begin
      fail($sformatf("%s: symbol sent during the search", what));
    end
    quiet_from_cycle = -1;
    if (first_window_expected >= 0) begin
      fail($sformatf("%s: no valid dwell seen before PULLIN", what));
      first_window_expected = -1;
      first_window_repeats = 0;
    end
    if (!done) begin
      read_status();
      fail($sformatf("%s: the search did not reach PULLIN within %0d cycles (STATUS %h)", what, timeout_cycles, last_status));
      acquisition_failed = 1'b1;
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  task automatic check_detection(input int window, input string what, input bit check_window = 1'b1);
    int distance = detect_nmax - expect_nmax;
    if (check_window && detect_window != window) begin
      fail($sformatf("%s: detection window %0d, expected %0d", what, detect_window, window));
    end
    if (detect_dmax < expect_dmax - 1 || detect_dmax > expect_dmax + 1) begin
      fail($sformatf("%s: d_max %0d, expected %0d +-1", what, detect_dmax, expect_dmax));
    end
    if (distance < -2 || distance > 2) begin
      fail($sformatf("%s: n_max %0d, expected %0d +-2", what, detect_nmax, expect_nmax));
    end
  endtask

  // lock counts after some windows, each adding 1 or taking 2 within 0 to 15, or invalid
  function automatic logic [15:0] lock_counts_after(input int start, input longint cycles);
    logic [15:0] counts = 16'd1 << start;
    logic [15:0] next;
    for (longint window = 0; window < (cycles + taps * 16 - 1) / (taps * 16) && window < 16; window++) begin
      next = counts;
      for (int value = 0; value < 16; value++) begin
        if (counts[value]) begin
          next[(value == 15) ? 15 : value + 1] = 1'b1;
          next[(value < 2) ? 0 : value - 2] = 1'b1;
        end
      end
      counts = next;
    end
    return counts;
  endfunction

  // STATUS polls bracket the last start of pilot sync
  longint     sync_chip_before;
  longint     sync_chip_seen;
  bit         lost_on_the_way;
  int         sync_candidate;
  int         sync_polarity;
  logic [7:0] sync_winners;
  logic [7:0] sync_true_winners;

  task automatic follow_to_lock(input longint timeout_cycles, input string what);
    longint limit = cycle + timeout_cycles;
    longint chip_start;
    longint read_end = cycle;
    longint poll_cycle;
    real    poll_sample;
    longint count_cycle;
    int     count_before = -1;
    int     state_before = STATE_TRACK;
    bit     in_pullin = 1'b0;
    sync_chip_before = -1;
    sync_chip_seen = -1;
    lost_on_the_way = 1'b0;
    symbols_expected = 1'b1;
    while (lock !== 1'b1 && cycle < limit) begin
      chip_start = quarter_now() >> 2;
      poll_cycle = cycle;
      poll_sample = model_sample_now();
      read_status();
      if (last_state >= STATE_PULLIN && last_state <= STATE_TRACK) begin
        if (count_before >= 0 && !lock_counts_after(count_before, poll_cycle - count_cycle + 400)[last_lock_count]) begin
          fail($sformatf("%s: lock count %0d, %0d cycles after %0d", what, last_lock_count, poll_cycle - count_cycle, count_before));
        end
        if (count_before < 0 && !lost_on_the_way && !lock_counts_after(8, poll_cycle - pullin_cycle + 400)[last_lock_count]) begin
          fail($sformatf("%s: lock count %0d, %0d cycles after pull-in began", what, last_lock_count, poll_cycle - pullin_cycle));
        end
        count_before = last_lock_count;
        count_cycle = poll_cycle;
      end else begin
        count_before = -1;
      end
      if (last_state != STATE_TRACK && state_before != STATE_TRACK && last_symbol_cycle > read_end) begin
        fail($sformatf("%s: symbol sent between two reads of state %0d and %0d", what, state_before, last_state));
      end
      state_before = last_state;
      read_end = cycle;
      if (last_state == STATE_PULLIN) begin
        sync_chip_before = chip_start;
        in_pullin = 1'b1;
      end else if (last_state == STATE_PILOT_SYNC || last_state == STATE_TRACK) begin
        if (in_pullin) begin
          sync_chip_seen = quarter_now() >> 2;
          note($sformatf("%s: pilot sync began between signal chips %0d and %0d (frame periods %0d and %0d)", what,
                         sync_chip_before, sync_chip_seen, window_frame_period(window_of_chip(sync_chip_before)),
                         window_frame_period(window_of_chip(sync_chip_seen))));
          find_sync_winners();
          if (sync_winners != sync_true_winners) begin
            note($sformatf("%s: a candidate can win a tie, so the signs of the symbols wait for the one chosen", what));
            symbol_signs_checked = 1'b0;
          end
        end
        in_pullin = 1'b0;
      end else begin
        if (!lost_on_the_way) begin
          note($sformatf("%s: state %0d on the way to lock", what, last_state));
        end
        lost_on_the_way = 1'b1;
        sync_chip_seen = -1;
        in_pullin = 1'b0;
        reset_symbol_check();
      end
      check_loop_state(poll_sample, what);
      wait_cycles(300);
    end
    if (lock !== 1'b1) begin
      read_status();
      fail($sformatf("%s: no lock within %0d cycles (STATUS %h)", what, timeout_cycles, last_status));
      acquisition_failed = 1'b1;
    end
  endtask

  // winner of pilot sync from its first pilot, with every pilot decided right
  function automatic int sync_winner(input longint first_window);
    int sent_period = window_frame_period(first_window);
    int first_index = int'((first_window % symbols_per_period) / pilot_spacing);
    int counts [0:7];
    int best = -1;
    int winner = 0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      counts[candidate] = 0;
    end
    for (int count = 0; count < sync_pilots_set; count++) begin
      int elapsed = (first_index + count) / pilots_per_period;
      int index = (first_index + count) % pilots_per_period;
      int sent = pilot_bit(((sent_period + elapsed) % 8) * pilots_per_period + index);
      for (int candidate = 0; candidate < 8; candidate++) begin
        counts[candidate] += (pilot_bit(((candidate + elapsed) % 8) * pilots_per_period + index) == sent) ? 1 : -1;
      end
    end
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (counts[candidate] > best || -counts[candidate] > best) begin
        best = (counts[candidate] < 0) ? -counts[candidate] : counts[candidate];
        winner = candidate;
      end
    end
    return winner;
  endfunction

  // the first pilot counted is the first to end after pilot sync began, which the polls place
  // within a few chips, and a tie can make the winner another period than that pilot's
  task automatic find_sync_winners();
    longint earliest = (sync_chip_before > 8) ? sync_chip_before - 8 : 0;
    longint latest = sync_chip_seen + 8;
    longint window = window_of_chip(earliest);
    int     winner;
    sync_winners = 8'd0;
    sync_true_winners = 8'd0;
    for (int count = 0; count < 4 * symbols_per_period; count++) begin
      if (window_is_pilot(window)) begin
        winner = sync_winner(window);
        sync_winners[winner] = 1'b1;
        if (winner == window_frame_period(window)) begin
          sync_true_winners[winner] = 1'b1;
        end
        if (window_end_chip(window) > latest) begin
          break;
        end
      end
      window = window + 1;
    end
  endtask

  // the polarity is judged by the soft symbols, whose signs must match the data bits
  task automatic check_pilot_sync(input string what);
    read_status();
    sync_candidate = last_candidate;
    sync_polarity = last_polarity;
    note($sformatf("%s: pilot candidate %0d, polarity %0d (the model's run of the case gave %0d and %0d)",
                   what, last_candidate, last_polarity, expect_candidate, expect_polarity));
    if (last_state != STATE_TRACK) begin
      fail($sformatf("%s: state %0d after lock, expected TRACK", what, last_state));
    end
    if (sync_chip_seen < 0 || sync_chip_before < 0) begin
      fail($sformatf("%s: the start of pilot sync was not seen, so the pilot candidate is not checked", what));
      return;
    end
    find_sync_winners();
    if (!sync_winners[last_candidate]) begin
      fail($sformatf("%s: pilot candidate %0d, expected one of %b (a bit for each candidate)",
                     what, last_candidate, sync_winners));
    end else if (!sync_true_winners[last_candidate]) begin
      note($sformatf("%s: candidate %0d wins a tie against the frame period of the first pilot, so the signs and size of the symbols are not checked",
                     what, last_candidate));
      symbol_signs_checked = 1'b0;
    end else if (!symbol_signs_checked) begin
      note($sformatf("%s: the signs of the symbols are checked from here on", what));
      symbol_signs_checked = 1'b1;
    end
  endtask

  task automatic check_sync_kept(input string what);
    read_status();
    if (last_state != STATE_TRACK || last_candidate != sync_candidate || last_polarity != sync_polarity) begin
      fail($sformatf("%s: STATUS %h in lock, pilot sync gave candidate %0d and polarity %0d",
                     what, last_status, sync_candidate, sync_polarity));
    end
  endtask

  // comparison with the model's run of the case: its loop state after each window of the first
  // pull-in, at TRACK_BASE in the case file, and its soft symbols
  localparam int TRACK_BASE = 6432;

  // a model J reaches the pins within a few samples of this estimate
  localparam real SAMPLE_MARGIN = 3.0;

  // lock rises about 5 samples after the dump of the window that fills the lock count
  localparam real LOCK_MARGIN = 8.0;

  real    timeline_zero;
  longint timeline_first_pair;
  int     pullin_dmax;
  bit     model_compare;
  bit     model_compare_done;
  bit     model_has_symbols;
  longint loop_matches;
  longint model_symbol_matches;
  int     compare_errors;
  bit [3:0] phases_checked;
  real    loss_seen_sample;
  real    lock_rise_sample;

  function automatic real model_sample_now();
    return ($realtime - timeline_zero) / (8.0 * clk_period) - real'(timeline_first_pair);
  endfunction

  always @(posedge lock) begin
    lock_rise_sample = model_sample_now();
  end

  function automatic int track_sample(input int entry);
    return $signed(case_words[TRACK_BASE + 4 * entry]);
  endfunction

  // both new rates are in use from the decimated sample J + 3 of the dump at J
  function automatic real track_in_use(input int entry);
    return real'(track_sample(entry) + 3);
  endfunction

  task automatic start_model_compare(input bit on);
    model_compare = on;
    compare_errors = errors;
    model_compare_done = 1'b0;
    model_has_symbols = 1'b0;
    loop_matches = 0;
    model_symbol_matches = 0;
    loss_seen_sample = -1.0;
    lock_rise_sample = -1.0;
    if (on && track_entries == 0) begin
      fail("the case file holds no loop state of the model");
      model_compare = 1'b0;
    end
    for (int entry = 0; entry < track_entries; entry++) begin
      if (case_words[TRACK_BASE + 4 * entry + 3][16]) begin
        model_has_symbols = 1'b1;
      end
    end
  endtask

  // loop update check: CARRIER_ADJUST and STATUS against every model entry that can be in use
  // between the STATUS poll and the end of the CARRIER_ADJUST read
  task automatic check_loop_state(input real poll_sample, input string what);
    logic [31:0] adjust;
    real         read_end;
    int          first = 0;
    int          last = -1;
    bit          carrier_match = 1'b0;
    bit          status_match = 1'b0;
    if (!model_compare || model_compare_done) begin
      return;
    end
    if (last_state < STATE_PULLIN || last_state > STATE_TRACK || lost_on_the_way) begin
      if (loss_seen_sample < 0.0 && last_state != STATE_IDLE) begin
        loss_seen_sample = poll_sample;
      end
      return;
    end
    reg_read32(REG_CARRIER_ADJUST, adjust);
    read_end = model_sample_now();
    for (int entry = 0; entry < track_entries; entry++) begin
      if (track_in_use(entry) <= poll_sample - SAMPLE_MARGIN) begin
        first = entry;
      end
      if (track_in_use(entry) <= read_end + SAMPLE_MARGIN) begin
        last = entry;
      end
    end
    if (last < 0) begin
      fail($sformatf("%s: loop state read at model sample %0.1f, before the model's pull-in at %0d",
                     what, poll_sample, expect_pullin_sample));
      return;
    end
    if (last == track_entries - 1 && read_end > track_in_use(last) + 2.0 * taps) begin
      note($sformatf("%s: the model's loop state ends at sample %0d", what, track_sample(last)));
      model_compare_done = 1'b1;
      return;
    end
    for (int entry = first; entry <= last; entry++) begin
      logic [31:0] status = case_words[TRACK_BASE + 4 * entry + 2];
      if (case_words[TRACK_BASE + 4 * entry + 1] == adjust) begin
        carrier_match = 1'b1;
      end
      if (status[15:8] == last_state && status[7:0] == last_lock_count) begin
        status_match = 1'b1;
      end
    end
    if (!carrier_match) begin
      fail($sformatf("%s: CARRIER_ADJUST %0d at model samples %0.1f to %0.1f, the model has %0d after sample %0d",
                     what, $signed(adjust), poll_sample, read_end, $signed(case_words[TRACK_BASE + 4 * last + 1]), track_sample(last)));
    end
    if (!status_match) begin
      fail($sformatf("%s: state %0d and lock count %0d at model samples %0.1f to %0.1f, the model has %0h after sample %0d",
                     what, last_state, last_lock_count, poll_sample, read_end, case_words[TRACK_BASE + 4 * last + 2], track_sample(last)));
    end
    if (carrier_match && status_match) begin
      loop_matches = loop_matches + 1;
    end
  endtask

  // replica check: each soft symbol equals the model's for its window, whose dump J follows
  // from the window's last chip
  task automatic check_model_symbol(input int value, input longint window);
    real dump_sample;
    if (!model_compare || model_compare_done || window < 0) begin
      return;
    end
    dump_sample = (4.0 * real'(window_end_chip(window)) - real'(start_quarter)) / 2.0;
    if (track_entries == 0 || dump_sample > real'(track_sample(track_entries - 1)) + SAMPLE_MARGIN) begin
      return;
    end
    for (int entry = 0; entry < track_entries; entry++) begin
      logic [31:0] word = case_words[TRACK_BASE + 4 * entry + 3];
      real         distance = real'(track_sample(entry)) - dump_sample;
      if (distance >= -SAMPLE_MARGIN && distance <= SAMPLE_MARGIN) begin
        if (!word[16]) begin
          fail($sformatf("symbol %0d for window %0d, where the model sends none (model sample %0d)",
                         value, window, track_sample(entry)));
        end else if ($signed(word[9:0]) != value) begin
          fail($sformatf("symbol %0d for window %0d, the model sends %0d", value, window, $signed(word[9:0])));
        end else begin
          model_symbol_matches = model_symbol_matches + 1;
        end
        return;
      end
    end
    fail($sformatf("symbol %0d for window %0d, which ends at model sample %0.1f, between the model's dumps", value, window, dump_sample));
  endtask

  task automatic check_model_sync(input string what);
    if (!model_compare) begin
      return;
    end
    if (last_candidate != expect_candidate || last_polarity != expect_polarity) begin
      fail($sformatf("%s: pilot candidate %0d and polarity %0d, the model gives %0d and %0d",
                     what, last_candidate, last_polarity, expect_candidate, expect_polarity));
    end
  endtask

  task automatic end_model_compare(input string what);
    if (!model_compare) begin
      return;
    end
    note($sformatf("%s: %0d loop state reads and %0d soft symbols equal the model's", what, loop_matches, model_symbol_matches));
    if (loop_matches == 0) begin
      fail($sformatf("%s: no loop state was compared with the model", what));
    end
    if (model_has_symbols && model_symbol_matches == 0) begin
      fail($sformatf("%s: no soft symbol was compared with the model", what));
    end
    if (expect_lock_sample > 0 && lock_rise_sample >= 0.0) begin
      note($sformatf("%s: lock rose at model sample %0.1f, the model's lock window ends at %0d", what, lock_rise_sample, expect_lock_sample));
      if (lock_rise_sample < real'(expect_lock_sample) || lock_rise_sample > real'(expect_lock_sample) + LOCK_MARGIN) begin
        fail($sformatf("%s: lock rose at model sample %0.1f, expected within %0.0f samples after %0d",
                       what, lock_rise_sample, LOCK_MARGIN, expect_lock_sample));
      end
    end
    if (errors == compare_errors && loop_matches > 0 && (model_symbol_matches > 0 || !model_has_symbols)) begin
      phases_checked[reset_phase] = 1'b1;
    end
    model_compare = 1'b0;
  endtask

  // pull-in to lock
  task automatic pullin_to_lock(input string what);
    logic [15:0] status;
    logic [31:0] adjust;
    longint      error;
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED);
    follow_to_lock(600000, what);
    if (acquisition_failed) begin
      return;
    end
    reg_read(REG_IRQ_STATUS, status);
    if (!(status & IRQ_LOCK_GAINED)) begin
      fail($sformatf("%s: LOCK_GAINED not set after lock rose (IRQ_STATUS %h)", what, status));
    end
    clear_irq(16'h001F);
    reg_expect(REG_IRQ_STATUS, 16'h0000, "after W1C of every bit");
    if (irq !== 1'b0) begin
      fail("irq high after every IRQ_STATUS bit was cleared");
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    check_pilot_sync(what);
    check_model_sync(what);

    // the carrier loop follows the offset to well within a bin
    reg_read32(REG_CARRIER_ADJUST, adjust);
    error = longint'($signed(adjust)) - longint'(carrier_offset);
    if (error < 0) begin
      error = -error;
    end
    if (error > (longint'(1) << 30) / taps / 8) begin
      fail($sformatf("%s: CARRIER_ADJUST %0d in lock, the offset is %0d", what, $signed(adjust), carrier_offset));
    end
  endtask

  // acquisition on the case timeline
  task automatic acquire(input bit load_memories, input int frame_override,
                         input int symbol_count, input string what, input int sync_count = -1);
    chip_reset();
    if (load_memories) begin
      load_code();
      load_pilots();
    end
    configure(search_start, sync_count);
    configured_window = search_start;
    symbol_check_on = 1'b1;
    symbol_signs_checked = 1'b1;
    acquisition_failed = 1'b0;
    start_model_compare(frame_override < 0 && sync_count <= 0);
    start_search(frame_override);
    follow_search(40 * 2048 * dwell_segs + 20000, what);
    if (acquisition_failed) begin
      return;
    end

    // other data bits can add a false detection
    check_detection(expect_window, what, frame_override < 0);
    pullin_to_lock(what);
    if (acquisition_failed) begin
      return;
    end
    if (symbol_count > 0) begin
      wait_symbols(symbol_count, 2048 * (symbol_count * pilot_spacing + 8), what);
      check_sync_kept(what);
    end
    end_model_compare(what);
  endtask

  // search start for a quick reacquisition

  function automatic longint floor_divide(input longint value, input longint divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int predict_window(input longint quarter_at_start);
    int     dwell = -1;
    longint chips;
    longint steps;
    for (int index = 0; index < windows && dwell < 0; index++) begin
      if ((configured_window + index * (dwell_segs + 1)) % windows == detect_window) begin
        dwell = index;
      end
    end
    if (dwell < 0) begin
      return configured_window;
    end
    chips = (quarter_at_start - run_quarter) / 4;
    steps = -floor_divide(detect_nmax - 2 * chips, 256);
    // one window early, so that a small error costs a dwell and not a full turn
    return int'(((configured_window + dwell + steps - 1) % windows + windows) % windows);
  endfunction

  task automatic restart_search(input logic [15:0] resets);
    int window = predict_window(quarter_now() + 4 * 300);
    reg_write(REG_SEARCH_START, 16'(window));
    configured_window = window;
    control_write(resets);
    clear_irq(IRQ_DWELL_DONE);
    run_quarter = quarter_now();
    first_window_expected = window;
  endtask

  task automatic reacquire(input int symbol_count, input string what);
    reset_symbol_check();
    symbol_check_on = 1'b1;
    symbol_signs_checked = 1'b1;
    acquisition_failed = 1'b0;
    follow_search(40 * 2048 * dwell_segs + 20000, what);
    if (acquisition_failed) begin
      give_up($sformatf("%s: no reacquisition", what));
    end
    if (detect_dmax < expect_dmax - 1 || detect_dmax > expect_dmax + 1) begin
      fail($sformatf("%s: d_max %0d, expected %0d +-1", what, detect_dmax, expect_dmax));
    end
    follow_to_lock(400000, what);
    if (acquisition_failed) begin
      give_up($sformatf("%s: no reacquisition", what));
    end
    check_pilot_sync(what);
    if (symbol_count > 0) begin
      wait_symbols(symbol_count, 2048 * (symbol_count * pilot_spacing + 8), what);
      check_sync_kept(what);
    end
  endtask

  task automatic check_no_fifo_error(input string what);
    logic [15:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if (status & IRQ_FIFO_ERR) begin
      fail($sformatf("%s: FIFO_ERR set (IRQ_STATUS %h)", what, status));
    end
  endtask

  task automatic check_symbol_count(input string what);
    longint seen_before = symbols_received;
    logic [15:0] value;
    reg_read(REG_SYMBOL_COUNT, value);
    if (value < 16'(seen_before) || value > 16'(symbols_received)) begin
      fail($sformatf("%s: SYMBOL_COUNT %0d, %0d to %0d symbols seen at the pins", what, value, seen_before, symbols_received));
    end
  endtask

  // reset values, with the FIFO started in STATUS
  localparam int RESET_CHECKS = 35;
  localparam logic [6:0] RESET_ADDRESS [0:RESET_CHECKS-1] = '{
    7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B,
    7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17,
    7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h2C, 7'h30, 7'h31};
  localparam logic [15:0] RESET_VALUE [0:RESET_CHECKS-1] = '{
    16'h4D44, 16'h0000, 16'h0010, 16'h0000, 16'h0000, 16'd16, 16'd4, 16'd96, 16'd0, 16'd0, 16'd0, 16'd3,
    16'd4, 16'd1, 16'd85, 16'd171, 16'd43, 16'd16, 16'd472, 16'd1536, 16'd256, 16'd64, 16'd16, 16'd6,
    16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};

  // MEM_DATA, the last entry, is left out because a read takes a memory part
  task automatic check_reset_values(input string what, input bit read_only = 1'b0);
    logic [15:0] value;
    for (int index = 0; index < RESET_CHECKS - 1; index++) begin
      if (read_only && (RESET_ADDRESS[index] == REG_CONTROL
                        || (RESET_ADDRESS[index] >= REG_IRQ_ENABLE && RESET_ADDRESS[index] <= REG_SYM_SHIFT))) begin
        continue;
      end
      reg_read(RESET_ADDRESS[index], value);
      if (value !== RESET_VALUE[index]) begin
        fail($sformatf("%s: register %02h reads %h, expected %h", what, RESET_ADDRESS[index], value, RESET_VALUE[index]));
      end
    end
    for (int address = 'h28; address <= 'h2B; address++) begin
      reg_read(7'(address), value);
      if (value !== 16'h0000) begin
        fail($sformatf("%s: register %02h reads %h, expected 0000", what, address, value));
      end
    end
  endtask

  // workload
  task automatic test_workload();
    longint      dwells;
    real         rate;
    load_case("workload");
    if (expect_window == search_start) begin
      fail("the workload case puts the signal in the first window");
    end
    chip_reset();
    load_code();
    load_pilots();
    configure(search_start);
    configured_window = search_start;
    symbol_check_on = 1'b1;
    symbol_signs_checked = 1'b1;
    acquisition_failed = 1'b0;
    start_model_compare(1'b1);
    start_search(-1);
    follow_search(40 * 2048 * dwell_segs + 20000, "workload");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    check_detection(expect_window, "workload");

    reg_read32(REG_HYP_COUNT, hyp_count);
    reg_read32(REG_HYP_CYCLES, hyp_cycles);
    dwells = 0;
    while ((search_start + dwells * (dwell_segs + 1)) % windows != expect_window && dwells < windows) begin
      dwells = dwells + 1;
    end
    if (hyp_cycles == 0) begin
      fail("HYP_CYCLES is 0 after the search");
      rate = 0.0;
    end else begin
      rate = real'(hyp_count) / real'(hyp_cycles);
    end
    $display("FIGURE hypotheses_per_cycle %0.4f", rate);
    note($sformatf("HYP_COUNT %0d, HYP_CYCLES %0d, %0d dwells before the detecting one", hyp_count, hyp_cycles, dwells));
    if (rate < 1.0) begin
      fail($sformatf("hypotheses per cycle %0.4f, below 1.0", rate));
    end
    if (hyp_count < (dwells + 1) * dwell_segs * 2048 + 2048 + dwell_segs * 2048) begin
      fail($sformatf("HYP_COUNT %0d is less than the %0d dwells searched and verified", hyp_count, dwells + 2));
    end

    pullin_to_lock("workload");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    lock_must_hold = 1'b1;
    lock_hold_reason = "tracking a steady signal";
    wait_symbols(16, 2048 * (16 * pilot_spacing + 8), "workload");
    check_sync_kept("workload");
    end_model_compare("workload");
    lock_must_hold = 1'b0;
    check_symbol_size(3, 6);
    check_symbol_count("workload");
    check_no_fifo_error("workload");
  endtask

  // Doppler bin d of eight equal partial sums, by the combiner's rotations
  function automatic longint constant_bin(input int part_i, input int part_q, input int bin);
    int sum_i = 0;
    int sum_q = 0;
    for (int segment = 0; segment < 8; segment++) begin
      int turn = (segment * (bin - 4) % 8 + 8) % 8;
      int u_i = part_i;
      int u_q = part_q;
      int swap;
      for (int quarter = 0; quarter < turn / 2; quarter++) begin
        swap = u_i;
        u_i = u_q;
        u_q = -swap;
      end
      if (turn % 2) begin
        swap = u_i;
        u_i = ((swap + u_q) * 181) >>> 8;
        u_q = ((u_q - swap) * 181) >>> 8;
      end
      sum_i += u_i;
      sum_q += u_q;
    end
    return longint'(sum_i) * sum_i + longint'(sum_q) * sum_q;
  endfunction

  // a constant input through a code of +1 chips, a dwell of one segment, the NCO held at phase 0
  // from rst_n (sine 2, cosine 127) and DEC_SHIFT 0; I 254 and Q 4 put mix_q on a rounding edge,
  // where one LSB of either product shows
  task automatic check_constant_search();
    int          mix_i = (254 * 127 + 4 * 2) >>> 7;
    int          mix_q = (4 * 127 - 254 * 2) >>> 7;
    int          sample_i = 2 * mix_i >>> 2;
    int          sample_q = 2 * mix_q >>> 2;
    longint      bin_values [0:7];
    longint      total = 0;
    logic [15:0] value;
    logic [31:0] peak;
    logic [31:0] mean;
    sample_i = (sample_i > 7) ? 7 : (sample_i < -8) ? -8 : sample_i;
    sample_q = (sample_q > 7) ? 7 : (sample_q < -8) ? -8 : sample_q;
    for (int bin = 0; bin < 8; bin++) begin
      bin_values[bin] = constant_bin(sample_i * CHIP_T / 8, sample_q * CHIP_T / 8, bin);
      total += bin_values[bin];
    end

    chip_reset();
    reg_write(REG_MEM_ADDR, 16'h0000);
    for (int index = 0; index < 64; index++) begin
      spi_words[index] = 16'h0000;
    end
    reg_write_words(REG_MEM_DATA, 64);
    reg_write(REG_CODE_LOG2, 16'd10);
    reg_write(REG_DWELL_SEGS, 16'd1);
    reg_write(REG_SEARCH_START, 16'd0);
    reg_write(REG_DEC_SHIFT, 16'd0);
    dc_i = 254;
    dc_q = 4;
    wait_cycles(400);
    clear_irq(16'h001F);
    reg_write(REG_IRQ_ENABLE, IRQ_DWELL_DONE);
    reg_write(REG_CONTROL, CONTROL_RUN);
    wait_irq(5 * 2048);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== IRQ_DWELL_DONE) begin
      fail($sformatf("IRQ_STATUS %h after a dwell of a constant input, expected DWELL_DONE alone", value));
    end
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    dc_i = 0;
    dc_q = 0;

    // the high half stays as the last low-half read latched it
    reg_read(REG_PEAK_MAX + 7'd1, value);
    if (value !== 16'h0000) begin
      fail($sformatf("high half of PEAK_MAX reads %h before its low half was read", value));
    end
    reg_read32(REG_PEAK_MAX, peak);
    reg_read32(REG_PEAK_MEAN, mean);
    if (peak !== 32'(bin_values[4]) || mean !== 32'(256 * total >> 11)) begin
      fail($sformatf("constant input: PEAK_MAX %0d, PEAK_MEAN %0d, expected %0d and %0d", peak, mean, bin_values[4], 256 * total >> 11));
    end
    reg_expect(REG_PEAK_POS, 16'h0400, "n_max and d_max of a constant input");
    reg_expect(REG_PEAK_WINDOW, 16'h0000, "window of the first dwell from SEARCH_START 0");
    reg_write(REG_DEC_SHIFT, 16'd3);
  endtask

  // spi
  task automatic write_expect(input logic [6:0] address, input logic [15:0] value, input logic [15:0] expected);
    reg_write(address, value);
    reg_expect(address, expected, $sformatf("write %h", value));
  endtask

  task automatic mem_write_words(input logic [15:0] address, input int count);
    reg_write(REG_MEM_ADDR, address);
    reg_write_words(REG_MEM_DATA, count);
  endtask

  task automatic code_read(input int word, output logic [63:0] value);
    logic [15:0] part;
    reg_write(REG_MEM_ADDR, 16'(word));
    for (int index = 0; index < 4; index++) begin
      reg_read(REG_MEM_DATA, part);
      value = {value[47:0], part};
    end
  endtask

  task automatic code_expect(input int word, input logic [63:0] expected, input string what);
    logic [63:0] value;
    code_read(word, value);
    if (value !== expected) begin
      fail($sformatf("%s: code word %0d reads %h, expected %h", what, word, value, expected));
    end
  endtask

  task automatic pilot_expect(input int word, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_write(REG_MEM_ADDR, 16'h8000 | 16'(word));
    reg_read(REG_MEM_DATA, value);
    if (value !== expected) begin
      fail($sformatf("%s: pilot word %0d reads %h, expected %h", what, word, value, expected));
    end
  endtask

  localparam int WRITE_CHECKS = 44;
  localparam logic [6:0] WRITE_ADDRESS [0:WRITE_CHECKS-1] = '{
    REG_IRQ_ENABLE, REG_IRQ_ENABLE,
    REG_CODE_LOG2, REG_CODE_LOG2, REG_CODE_LOG2, REG_CODE_LOG2, REG_CODE_LOG2,
    REG_DWELL_SEGS, REG_DWELL_SEGS, REG_DWELL_SEGS,
    REG_ACQ_THRESH, REG_ACQ_THRESH,
    REG_SEARCH_START, REG_SEARCH_START, REG_SEARCH_START,
    REG_CARRIER_FREQ, REG_CARRIER_FREQ, 7'h0A, 7'h0A,
    REG_DEC_SHIFT, REG_DEC_SHIFT,
    REG_PILOT_SPACING, REG_PILOT_SPACING, REG_PILOT_SPACING,
    REG_VERIFY_DWELLS, REG_VERIFY_DWELLS,
    REG_FLL_GAIN, REG_FLL_GAIN, REG_PLL_GAIN1, REG_PLL_GAIN1, REG_PLL_GAIN2, REG_PLL_GAIN2,
    REG_DLL_GAIN, REG_DLL_GAIN,
    REG_SYNC_PILOTS, REG_SYNC_PILOTS, REG_SYNC_PILOTS,
    REG_SYM_SHIFT, REG_SYM_SHIFT,
    REG_MEM_ADDR, REG_MEM_ADDR,
    REG_CONTROL, REG_CONTROL, REG_CONTROL};
  localparam logic [15:0] WRITE_VALUE [0:WRITE_CHECKS-1] = '{
    16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000, 16'h0006, 16'h0011, 16'h000B,
    16'hFFFF, 16'h0000, 16'h0003,
    16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000, 16'h0155,
    16'hFFFF, 16'hA5C3, 16'hFFFF, 16'h3C5A,
    16'hFFFF, 16'h0000,
    16'hFFF0, 16'h0000, 16'h0009,
    16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000, 16'h0033,
    16'hFFFF, 16'h0000,
    16'hFFFF, 16'h0000,
    16'hFFF0, 16'h0000, 16'hFFF0};
  localparam logic [15:0] WRITE_EXPECT [0:WRITE_CHECKS-1] = '{
    16'h001F, 16'h0000,
    16'd16, 16'd7, 16'd7, 16'd16, 16'd11,
    16'h00FF, 16'd1, 16'd3,
    16'h00FF, 16'h0000,
    16'h01FF, 16'h0000, 16'h0155,
    16'hFFFF, 16'hA5C3, 16'hFFFF, 16'h3C5A,
    16'h0007, 16'h0000,
    16'd16, 16'd1, 16'd9,
    16'h000F, 16'h0000,
    16'h00FF, 16'h0000, 16'h00FF, 16'h0000, 16'h00FF, 16'h0000,
    16'h00FF, 16'h0000,
    16'h00FF, 16'd1, 16'h0033,
    16'h000F, 16'h0000,
    16'h83FF, 16'h0000,
    16'h0000, 16'h0000, 16'h0000};

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] pattern [0:7];
    logic [63:0] word_value;
    chip_reset();
    check_reset_values("reset value");

    // RW registers
    for (int index = 0; index < WRITE_CHECKS; index++) begin
      reg_write(WRITE_ADDRESS[index], WRITE_VALUE[index]);
      reg_read(WRITE_ADDRESS[index], value);
      if (value !== WRITE_EXPECT[index]) begin
        fail($sformatf("register %02h written %h reads %h, expected %h",
                       WRITE_ADDRESS[index], WRITE_VALUE[index], value, WRITE_EXPECT[index]));
      end
    end
    for (int index = 0; index < 8; index++) begin
      logic [6:0] address = (index % 4 == 0) ? REG_CODE_AID : (index % 4 == 1) ? REG_FLL_THRESH
                          : (index % 4 == 2) ? REG_LOCK_THRESH : REG_CODE_FLOOR;
      pattern[index] = 16'($urandom);
      reg_write(address, pattern[index]);
      reg_read(address, value);
      if (value !== pattern[index]) begin
        fail($sformatf("register %02h written %h reads %h", address, pattern[index], value));
      end
    end

    // read-only registers
    reg_write(REG_CHIP_ID, 16'hFFFF);
    reg_write(REG_STATUS, 16'hFFFF);
    for (int address = 'h20; address <= 'h2C; address++) begin
      reg_write(7'(address), 16'hFFFF);
    end
    check_reset_values("read-only registers after a write of all ones", 1'b1);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after W1C of clear bits");

    // three-word read
    spi_transfer(1'b1, REG_CHIP_ID, 3);
    for (int index = 0; index < 3; index++) begin
      if (spi_words[index] !== 16'h4D44) begin
        fail($sformatf("word %0d of a three-word CHIP_ID read is %h", index, spi_words[index]));
      end
    end

    // W1C, from a short search of an idle input
    reg_write(REG_CODE_LOG2, 16'd10);
    reg_write(REG_DWELL_SEGS, 16'd1);
    reg_write(REG_CONTROL, CONTROL_RUN);
    reg_expect(REG_CONTROL, CONTROL_RUN, "CONTROL with RUN");
    read_status();
    if (last_state != STATE_SEARCH) begin
      fail($sformatf("state %0d after RUN, expected SEARCH", last_state));
    end

    // high halves as latched by their low halves, after the counts have passed 65,536
    reg_read(REG_HYP_COUNT, value);
    reg_read(REG_HYP_CYCLES, value);
    wait_cycles(70000);
    for (int index = 0; index < 4; index++) begin
      reg_read(((index % 2) ? REG_HYP_CYCLES : REG_HYP_COUNT) + 7'd1, value);
      if (value !== 16'h0000) begin
        fail($sformatf("high half of register %02h reads %h, 70,000 cycles after its low half latched it",
                       ((index % 2) ? REG_HYP_CYCLES : REG_HYP_COUNT), value));
      end
    end
    reg_read32(REG_HYP_COUNT, hyp_count);
    reg_read32(REG_HYP_CYCLES, hyp_cycles);
    if (hyp_count < 32'd65536 || hyp_cycles < 32'd65536) begin
      fail($sformatf("HYP_COUNT %0d and HYP_CYCLES %0d after 70,000 cycles of search", hyp_count, hyp_cycles));
    end
    reg_write(REG_CONTROL, 16'h0000);
    wait_cycles(3 * 2048);
    read_status();
    if (last_state != STATE_IDLE) begin
      fail($sformatf("state %0d after RUN 0, expected IDLE", last_state));
    end
    reg_expect(REG_IRQ_STATUS, IRQ_DWELL_DONE, "IRQ_STATUS after dwells of an idle input");
    reg_expect(REG_PEAK_MAX, 16'd0, "PEAK_MAX of an idle input");
    reg_write(REG_IRQ_ENABLE, IRQ_DWELL_DONE);
    wait_cycles(4);
    if (irq !== 1'b1) begin
      fail("irq low with DWELL_DONE set and enabled");
    end
    clear_irq(16'h0000);
    reg_expect(REG_IRQ_STATUS, IRQ_DWELL_DONE, "after W1C of no bit");
    clear_irq(16'hFFEF);
    reg_expect(REG_IRQ_STATUS, IRQ_DWELL_DONE, "after W1C of the other bits");
    clear_irq(IRQ_DWELL_DONE);
    reg_expect(REG_IRQ_STATUS, 16'h0000, "after W1C of DWELL_DONE");
    if (irq !== 1'b0) begin
      fail("irq high after DWELL_DONE was cleared");
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // code words
    word_value = {32'($urandom), 32'($urandom)};
    spi_words[0] = word_value[63:48];
    spi_words[1] = word_value[47:32];
    spi_words[2] = word_value[31:16];
    spi_words[3] = word_value[15:0];
    mem_write_words(16'd5, 4);
    reg_expect(REG_MEM_ADDR, 16'd6, "MEM_ADDR after one code word");
    reg_write(REG_MEM_ADDR, 16'd5);
    for (int index = 0; index < 4; index++) begin
      reg_expect(REG_MEM_DATA, word_value[63 - 16 * index -: 16], $sformatf("code part %0d", index));
    end
    reg_expect(REG_MEM_ADDR, 16'd6, "MEM_ADDR after reading one code word");
    for (int index = 0; index < 8; index++) begin
      spi_words[index] = 16'($urandom);
      pattern[index] = spi_words[index];
    end
    mem_write_words(16'd1022, 8);
    reg_expect(REG_MEM_ADDR, 16'd0, "MEM_ADDR after the last code word");
    reg_write(REG_MEM_ADDR, 16'd1022);
    spi_transfer(1'b1, REG_MEM_DATA, 8);
    for (int index = 0; index < 8; index++) begin
      if (spi_words[index] !== pattern[index]) begin
        fail($sformatf("part %0d of an eight-part read is %h, expected %h", index, spi_words[index], pattern[index]));
      end
    end
    reg_expect(REG_MEM_ADDR, 16'd0, "MEM_ADDR after an eight-part read");

    // part count restart
    spi_words[0] = 16'h1111;
    spi_words[1] = 16'h2222;
    mem_write_words(16'd7, 2);
    for (int index = 0; index < 4; index++) begin
      spi_words[index] = pattern[index];
    end
    mem_write_words(16'd7, 4);
    reg_expect(REG_MEM_ADDR, 16'd8, "MEM_ADDR after a restarted word");
    code_expect(7, {pattern[0], pattern[1], pattern[2], pattern[3]}, "restarted write");
    reg_write(REG_MEM_ADDR, 16'd5);
    reg_read(REG_MEM_DATA, value);
    reg_read(REG_MEM_DATA, value);
    code_expect(5, word_value, "restarted read");

    // pilot words
    for (int index = 0; index < 3; index++) begin
      spi_words[index] = pattern[4 + index];
    end
    mem_write_words(16'h8000 | 16'd252, 3);
    reg_expect(REG_MEM_ADDR, 16'h8000 | 16'd255, "MEM_ADDR after pilot words");
    pilot_expect(252, pattern[4], "pilot word");
    pilot_expect(253, pattern[5], "pilot word");
    pilot_expect(254, pattern[6], "pilot word");

    // one, three and two words per transfer
    for (int index = 0; index < 8; index++) begin
      spi_words[index] = 16'hC000 | 16'(index);
    end
    mem_write_words(16'h8000 | 16'd20, 8);
    reg_write(REG_MEM_ADDR, 16'h8000 | 16'd20);
    spi_words[0] = 16'h0A00;
    reg_write_words(REG_MEM_DATA, 1);
    spi_words[0] = 16'h0A01;
    spi_words[1] = 16'h0A02;
    spi_words[2] = 16'h0A03;
    reg_write_words(REG_MEM_DATA, 3);
    spi_words[0] = 16'h0A04;
    spi_words[1] = 16'h0A05;
    reg_write_words(REG_MEM_DATA, 2);
    reg_expect(REG_MEM_ADDR, 16'h8000 | 16'd26, "MEM_ADDR after 1, 3 and 2 pilot words");
    for (int index = 0; index < 8; index++) begin
      pilot_expect(20 + index, (index < 6) ? (16'h0A00 | 16'(index)) : (16'hC000 | 16'(index)), "R1 pilot words");
    end
    for (int index = 0; index < 12; index++) begin
      spi_words[index] = 16'hB000 | 16'(index);
    end
    mem_write_words(16'd40, 12);
    reg_write(REG_MEM_ADDR, 16'd40);
    spi_words[0] = 16'h0100;
    reg_write_words(REG_MEM_DATA, 1);
    spi_words[0] = 16'h0101;
    spi_words[1] = 16'h0102;
    spi_words[2] = 16'h0103;
    reg_write_words(REG_MEM_DATA, 3);
    spi_words[0] = 16'h0104;
    spi_words[1] = 16'h0105;
    reg_write_words(REG_MEM_DATA, 2);
    spi_words[0] = 16'h0106;
    spi_words[1] = 16'h0107;
    reg_write_words(REG_MEM_DATA, 2);
    reg_expect(REG_MEM_ADDR, 16'd42, "MEM_ADDR after 1, 3, 2 and 2 code parts");
    code_expect(40, 64'h0100_0101_0102_0103, "R1 code word");
    code_expect(41, 64'h0104_0105_0106_0107, "R1 code word");
    code_expect(42, 64'hB008_B009_B00A_B00B, "R1 untouched code word");

    // spi_cs_n cuts
    spi_words[0] = 16'h1234;
    spi_words[1] = 16'hFFFF;
    spi_transfer(1'b0, REG_FLL_THRESH, 2, 8 + 16 + 7);
    reg_expect(REG_FLL_THRESH, 16'h1234, "write cut in its second word");
    reg_write(REG_SEARCH_START, 16'h00AA);
    spi_words[0] = 16'h0055;
    spi_transfer(1'b0, REG_SEARCH_START, 1, 5);
    reg_expect(REG_SEARCH_START, 16'h00AA, "write cut in its command byte");
    spi_words[0] = 16'h0A10;
    spi_words[1] = 16'h0A11;
    reg_write(REG_MEM_ADDR, 16'h8000 | 16'd20);
    spi_transfer(1'b0, REG_MEM_DATA, 2, 8 + 16 + 9);
    reg_expect(REG_MEM_ADDR, 16'h8000 | 16'd21, "MEM_ADDR after a pilot write cut in its second word");
    pilot_expect(20, 16'h0A10, "pilot word before the cut");
    pilot_expect(21, 16'h0A01, "pilot word at the cut");

    // rst_n in a command byte, the host clocking on; a slip of four or five bits would write
    // CODE_LOG2 or DEC_SHIFT
    reg_write(REG_PLL_GAIN1, 16'h00AA);
    spi_words[0] = 16'h5A5A;
    spi_words[1] = 16'h0000;
    spi_words[2] = 16'h0000;
    fork
      spi_transfer(1'b0, REG_PLL_GAIN2, 3);
      begin
        repeat (4) @(posedge spi_sck);
        #20.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        irq_enable_shadow = 16'h0000;
        run_shadow = 1'b0;
      end
    join
    check_reset_values("after a transfer cut by rst_n");
    write_expect(REG_DEC_SHIFT, 16'd5, 16'd5);
    check_no_fifo_error("spi");
    check_constant_search();
  endtask

  // resets
  task automatic pulse_rst_n(input real low_ns);
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    irq_enable_shadow = 16'h0000;
    irq_enable_settled = 1'b1;
    run_shadow = 1'b0;
    symbols_received = 0;
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] status;
    logic [31:0] mean;
    bit          read_accepted;
    bit          write_accepted;
    longint      write_cycle;
    load_case("workload");

    // power-on reset alone
    wait_cycles(20);
    irq_enable_settled = 1'b1;
    check_reset_values("after the power-on reset");
    rotate_phases = 1'b1;

    // release in each adc_clk phase
    for (int phase = 0; phase < 4; phase++) begin
      string what = $sformatf("release in adc_clk phase %0d", phase);
      chip_reset(200.0, phase);
      reg_write(REG_CODE_LOG2, 16'(code_log2));
      reg_write(REG_DWELL_SEGS, 16'd1);
      start_signal(-1);
      signal_amplitude = 0;
      reg_write(REG_IRQ_ENABLE, IRQ_DWELL_DONE | IRQ_FIFO_ERR);
      reg_write(REG_CONTROL, CONTROL_RUN);
      wait_irq(3 * 2048 + 2000);
      // a dwell of noise passes the detection test now and then
      reg_read(REG_IRQ_STATUS, status);
      if ((status & ~IRQ_DETECT) != IRQ_DWELL_DONE) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected DWELL_DONE, with DETECT or without", what, status));
      end
      reg_read32(REG_PEAK_MEAN, mean);
      if (mean == 0) begin
        fail($sformatf("%s: PEAK_MEAN 0, no samples reached the search", what));
      end
      read_status();
      if (!last_fifo_started || !(last_state == STATE_SEARCH || (last_state == STATE_VERIFY && (status & IRQ_DETECT)))) begin
        fail($sformatf("%s: STATUS %h", what, last_status));
      end
      reg_write(REG_CONTROL, 16'h0000);
      reg_write(REG_IRQ_ENABLE, 16'h0000);
      stop_signal();
    end

    // shortest rst_n, then a transfer at once
    reg_write(REG_SEARCH_START, 16'h0033);
    reg_write(REG_DEC_SHIFT, 16'h0001);
    pulse_rst_n(70.0);
    @(posedge clk);
    spi_transfer(1'b1, REG_CHIP_ID, 1);
    value = spi_words[0];
    if (value !== 16'h4D44 && value !== 16'h0000) begin
      fail($sformatf("CHIP_ID read right after rst_n gave %h", value));
    end
    read_accepted = (value === 16'h4D44);
    wait_cycles(20);
    check_reset_values("after a 70 ns rst_n");
    pulse_rst_n(70.0);
    @(posedge clk);
    spi_words[0] = 16'h0055;
    spi_transfer(1'b0, REG_SEARCH_START, 1);
    reg_read(REG_SEARCH_START, value);
    if (value !== 16'h0055 && value !== 16'h0000) begin
      fail($sformatf("SEARCH_START written right after rst_n reads %h", value));
    end
    write_accepted = (value === 16'h0055);
    if (read_accepted != write_accepted) begin
      fail("a read and a write right after rst_n were treated differently");
    end
    if (read_accepted) begin
      note("a transfer starting in the first cycle after rst_n is accepted");
    end else begin
      note("a transfer starting in the first cycle after rst_n is refused");
    end
    reg_expect(REG_CHIP_ID, 16'h4D44, "read after the first transfer after rst_n");

    // software resets alone in TRACK, on the noise-free case, which pulls in quickly
    load_case("clean");
    acquire(1'b1, -1, 4, "resets");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    allow_symbol_gaps = 1'b1;
    gap_first = window_of_chip(quarter_now() / 4);
    gap_last = window_of_chip(quarter_now() / 4 + 64);
    lock_must_hold = 1'b1;
    lock_hold_reason = "FE_RESET of 16 cycles in TRACK";
    spi_gap = 100.0;
    control_write(CONTROL_FE_RESET);
    read_status();
    spi_gap = 150.0;
    if (last_state != STATE_TRACK) begin
      fail($sformatf("state %0d right after FE_RESET in TRACK", last_state));
    end
    wait_symbols(3, 2048 * (3 * pilot_spacing + 8), "after FE_RESET");
    check_no_fifo_error("FE_RESET in TRACK");

    allow_symbol_gaps = 1'b0;
    reset_symbol_check();
    lock_hold_reason = "ACQ_RESET in TRACK";
    spi_gap = 100.0;
    control_write(CONTROL_ACQ_RESET);
    read_status();
    spi_gap = 150.0;
    if (last_state != STATE_TRACK) begin
      fail($sformatf("state %0d right after ACQ_RESET in TRACK", last_state));
    end
    wait_symbols(9, 2048 * (9 * pilot_spacing + 8), "after ACQ_RESET");

    // spi_cs_n cut in TRACK
    lock_hold_reason = "spi_cs_n cut in TRACK";
    spi_words[0] = 16'h0005;
    spi_words[1] = 16'h01FF;
    spi_gap = 100.0;
    spi_transfer(1'b0, REG_SEARCH_START, 2, 8 + 16 + 3);
    spi_gap = 150.0;
    reg_expect(REG_SEARCH_START, 16'h0005, "SEARCH_START after a cut second word");
    lock_must_hold = 1'b0;

    // TRK_RESET, then ACQ_RESET and FE_RESET in the search
    spi_gap = 100.0;
    restart_search(CONTROL_TRK_RESET);
    write_cycle = cycle;
    read_status();
    spi_gap = 150.0;
    if (lock !== 1'b0 || lock_fall_cycle < write_cycle - 400) begin
      fail("lock did not fall at TRK_RESET");
    end
    if (last_state != STATE_SEARCH) begin
      fail($sformatf("state %0d right after TRK_RESET with RUN set, expected SEARCH", last_state));
    end
    wait_cycles(3000);
    control_write(CONTROL_ACQ_RESET);
    wait_cycles(1000);
    control_write(CONTROL_FE_RESET);
    first_window_repeats = 2;
    reacquire(4, "after TRK_RESET");
    check_no_fifo_error("FE_RESET in SEARCH");

    // software resets together
    reg_write(REG_IRQ_ENABLE, IRQ_DWELL_DONE);
    clear_irq(16'h001F);
    write_cycle = cycle;
    control_write(CONTROL_FE_RESET | CONTROL_ACQ_RESET | CONTROL_TRK_RESET);
    read_status();
    if (lock !== 1'b0 || lock_fall_cycle < write_cycle) begin
      fail("lock did not fall at the three software resets");
    end
    if (last_state != STATE_SEARCH) begin
      fail($sformatf("state %0d after the three software resets, expected SEARCH", last_state));
    end
    wait_irq(3 * 2048 * dwell_segs + 2000);
    reg_read(REG_IRQ_STATUS, status);
    if ((status & ~IRQ_DETECT) != IRQ_DWELL_DONE) begin
      fail($sformatf("IRQ_STATUS %h after the three software resets, expected DWELL_DONE, with DETECT or without", status));
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // rst_n during a read
    fork
      spi_transfer(1'b1, REG_HYP_COUNT, 4);
      begin
        #3000.0;
        pulse_rst_n(200.0);
      end
    join
    if (lock !== 1'b0 || sym_valid !== 1'b0) begin
      fail("lock or sym_valid high after rst_n");
    end
    wait_cycles(20);
    check_reset_values("after rst_n during a transfer");

    // resets in each cycle of a handover, together, and in test_mode
    reset_in_spi_handover();
    reset_in_fifo_transfer();
    reset_all_together();
    reset_in_test_mode();

    // resets in TRACK, after an ACQ_RESET right behind the verify dwell's result
    load_case("clean");
    acq_reset_after_verify = 1'b1;
    verify_result_cycle = -1;
    acquire(1'b0, -1, 2, "resets in TRACK");
    if (acq_reset_after_verify) begin
      fail("resets in TRACK: no verify dwell was seen for the ACQ_RESET behind its result");
    end
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    fe_reset_phases_in_track();
    reset_in_symbol_handover();

    // every release phase behind an acquisition that matched the model
    note($sformatf("release phases checked against the model: %0d of 4 (phases 3 to 0: %b)",
                   $countones(phases_checked), phases_checked));
    if (phases_checked != 4'b1111) begin
      fail($sformatf("release phases checked against the model: %b, expected all four", phases_checked));
    end
  endtask

  // rst_n at 70 ns in each clk cycle of an SPI word handover; the transfer goes on after the
  // release, and neither of its words may land
  task automatic reset_in_spi_handover();
    logic [15:0] value;
    for (int offset = 0; offset < 8; offset++) begin
      string what = $sformatf("rst_n %0d cycles after the last bit of a word", offset);
      spi_words[0] = 16'h0055;
      spi_words[1] = 16'h00AA;
      fork
        spi_transfer(1'b0, REG_SEARCH_START, 2);
        begin
          repeat (24) @(posedge spi_sck);
          repeat (offset) @(posedge clk);
          pulse_rst_n(70.0);
        end
      join
      reg_read(REG_SEARCH_START, value);
      if (value !== 16'h0000) begin
        fail($sformatf("%s: SEARCH_START reads %h, expected its reset value", what, value));
      end
      reg_expect(REG_CHIP_ID, 16'h4D44, what);
    end
  endtask

  // rst_n at 70 ns in each clk cycle of an adc_clk period while the FIFO runs
  task automatic reset_in_fifo_transfer();
    logic [15:0] status;
    for (int phase = 0; phase < 4; phase++) begin
      string what = $sformatf("rst_n %0d cycles after an adc_clk edge", phase);
      wait_cycles(500);
      @(posedge adc_clk);
      repeat (phase) @(posedge clk);
      pulse_rst_n(70.0);
      wait_cycles(400);
      read_status();
      if (last_status !== 16'h0010) begin
        fail($sformatf("%s: STATUS %h, expected the FIFO started and nothing else", what, last_status));
      end
      reg_read(REG_IRQ_STATUS, status);
      if (status !== 16'h0000) begin
        fail($sformatf("%s: IRQ_STATUS %h", what, status));
      end
    end
  endtask

  // rst_n of 70 ns inside the 16 cycles of all three software resets, with spi_cs_n high and
  // samples flowing into a search
  task automatic reset_all_together();
    logic [15:0] status;
    logic [31:0] mean;
    reg_write(REG_CODE_LOG2, 16'd10);
    reg_write(REG_DWELL_SEGS, 16'd1);
    reg_write(REG_CONTROL, CONTROL_RUN);
    wait_cycles(3000);
    spi_words[0] = CONTROL_RUN | CONTROL_FE_RESET | CONTROL_ACQ_RESET | CONTROL_TRK_RESET;
    fork
      spi_transfer(1'b0, REG_CONTROL, 1);
      begin
        repeat (24) @(posedge spi_sck);
        repeat (12) @(posedge clk);
        pulse_rst_n(70.0);
      end
    join
    wait_cycles(20);
    check_reset_values("after rst_n with the three software resets");

    // the chip searches noise again from its reset values
    load_case("workload");
    start_signal(-1);
    signal_amplitude = 0;
    reg_write(REG_CODE_LOG2, 16'd10);
    reg_write(REG_DWELL_SEGS, 16'd1);
    reg_write(REG_IRQ_ENABLE, IRQ_DWELL_DONE | IRQ_FIFO_ERR);
    reg_write(REG_CONTROL, CONTROL_RUN);
    wait_irq(3 * 2048 + 2000);
    reg_read(REG_IRQ_STATUS, status);
    if ((status & ~IRQ_DETECT) != IRQ_DWELL_DONE) begin
      fail($sformatf("search after the resets together: IRQ_STATUS %h, expected DWELL_DONE", status));
    end
    reg_read32(REG_PEAK_MEAN, mean);
    if (mean == 0) begin
      fail("search after the resets together: PEAK_MEAN 0, no samples reached the search");
    end
    reg_write(REG_CONTROL, 16'h0000);
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    stop_signal();
  endtask

  // a scan-test reset: test_mode rises with rst_n, and function mode resumes some cycles after
  // the release, before the FIFO can fill at the clk rate that its write side then runs at
  task automatic pulse_rst_n_in_test_mode(input real low_ns, input int test_cycles);
    @(posedge clk);
    #1.0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    irq_enable_shadow = 16'h0000;
    irq_enable_settled = 1'b1;
    run_shadow = 1'b0;
    symbols_received = 0;
    repeat (test_cycles) @(posedge clk);
    #1.0;
    test_mode = 1'b0;
  endtask

  // In test_mode every reset is rst_n itself, so a rst_n pulse there clears the ADC capture and
  // the FIFO write side too, although adc_clk is then clk. The pulse falls while the FIFO runs.
  task automatic reset_in_test_mode();
    logic [15:0] status;
    chip_reset();
    wait_cycles(72);
    pulse_rst_n_in_test_mode(400.0, 4);
    wait_cycles(400);
    reg_read(REG_IRQ_STATUS, status);
    if (status !== 16'h0000) begin
      fail($sformatf("after a test_mode reset: IRQ_STATUS %h, expected no FIFO error", status));
    end
    check_reset_values("after a test_mode reset");
  endtask

  // FE_RESET in TRACK landing in each clk cycle of an adc_clk period: lock holds, and only
  // the windows that it touches lose their symbols
  task automatic fe_reset_phases_in_track();
    lock_must_hold = 1'b1;
    lock_hold_reason = "FE_RESET phases in TRACK";
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge adc_clk);
      repeat (phase) @(posedge clk);
      #1.0;
      reset_symbol_check();
      allow_symbol_gaps = 1'b1;
      gap_first = window_of_chip(quarter_now() / 4);
      gap_last = window_of_chip(quarter_now() / 4 + 64);
      spi_words[0] = CONTROL_RUN | CONTROL_FE_RESET;
      spi_transfer(1'b0, REG_CONTROL, 1);
      wait_symbols(3, 2048 * (3 * pilot_spacing + 8), $sformatf("FE_RESET %0d cycles after an adc_clk edge", phase));
    end
    allow_symbol_gaps = 1'b0;
    lock_must_hold = 1'b0;
    check_no_fifo_error("FE_RESET phases in TRACK");
  endtask

  // rst_n at 70 ns in TRACK, in each of the four cycles before a symbol reaches the port, then
  // in test_mode in the last two; no symbol may follow the release
  task automatic reset_in_symbol_handover();
    for (int attempt = 0; attempt < 6; attempt++) begin
      bit     in_test_mode = attempt >= 4;
      int     offset = attempt + 1;
      string  what = in_test_mode ? "rst_n in test_mode while a symbol waits for the port"
                                  : $sformatf("rst_n %0d cycles before a symbol", offset);
      longint symbols = symbols_received;
      longint window;
      longint next_window;
      longint presented;
      if (in_test_mode) begin
        reset_while_symbol_waits(what);
      end else begin
        while (symbols_received == symbols) begin
          @(posedge clk);
        end
        window = window_of_chip(quarter_now() >> 2) - 1;
        next_window = window + 1;
        while (window_is_pilot(next_window)) begin
          next_window = next_window + 1;
        end
        presented = last_symbol_cycle + (window_end_chip(next_window) - window_end_chip(window)) * 16 - 3;
        while (cycle < presented - offset - 1) begin
          @(posedge clk);
        end
        pulse_rst_n(70.0);
      end
      wait_cycles(400);
      if (symbols_received != 0) begin
        fail($sformatf("%s: %0d symbols after the release", what, symbols_received));
      end
      reg_expect(REG_SYMBOL_COUNT, 16'h0000, what);
      if (attempt < 5) begin
        acquire(1'b0, -1, 2, what);
        if (acquisition_failed) begin
          give_up("no acquisition, the rest of the run is skipped");
        end
      end
    end
  endtask

  // A symbol waits in the port's buffer for the four cycles before the edge that presents it,
  // and rst_n in test_mode must clear it there. Window ends move by a decimated sample (8
  // cycles) from one window to the next, so each presentation is predicted from the one before
  // and the reset aims at the latest offset seen so far; while a symbol still comes earlier than
  // that, the next one is tried.
  localparam int PRESENT_LEARN = 6;
  localparam int PRESENT_TRIES = 40;

  task automatic reset_while_symbol_waits(input string what);
    longint presented = last_present_cycle;
    longint expected = -1;
    longint latest = 0;
    longint window;
    longint next_window;
    int     seen = 0;
    bit     fired = 1'b0;
    for (int symbol = 0; symbol < PRESENT_TRIES && !fired; symbol++) begin
      while (last_present_cycle == presented && !fired) begin
        @(posedge clk);
        #1.0;
        if (seen >= PRESENT_LEARN && cycle == expected + latest - 3) begin
          pulse_rst_n_in_test_mode(70.0, 8);
          fired = 1'b1;
        end
      end
      if (!fired) begin
        if (expected >= 0) begin
          if (seen == 0 || last_present_cycle - expected > latest) begin
            latest = last_present_cycle - expected;
          end
          seen = seen + 1;
        end
        presented = last_present_cycle;
        window = window_of_chip(quarter_now() >> 2) - 1;
        next_window = window + 1;
        while (window_is_pilot(next_window)) begin
          next_window = next_window + 1;
        end
        expected = presented + (window_end_chip(next_window) - window_end_chip(window)) * 16;
      end
    end
    if (!fired) begin
      fail($sformatf("%s: no symbol came late enough to be reset in the buffer", what));
    end else begin
      note($sformatf("%s: rst_n fell 2 cycles before a presentation %0d cycles after the one before", what,
                     expected + latest - presented));
    end
  endtask

  // taps96 has an odd CODE_LOG2, so a 32-chip tail
  task automatic test_pullin();
    string names [0:3];
    names[0] = "pullin_0";
    names[1] = "pullin_p20k";
    names[2] = "pullin_m27k";
    names[3] = "taps96";
    for (int index = 0; index < 4; index++) begin
      load_case(names[index]);
      acquire(1'b1, -1, 4, names[index]);
      check_symbol_size(3, 6);
      check_symbol_count(names[index]);
      check_no_fifo_error(names[index]);
    end
  endtask

  // pull-in from the bin next to the nearest one, which the verify dwells of these cases pick;
  // the offbin_p and offbin_m cases start inside the FLL's range and must lock without a loss,
  // offbin_lost starts beyond it and must lose the signal, search again and lock
  localparam real LOSS_WINDOWS = 16.0;

  task automatic check_offbin(input string what);
    int  nearest = 4 + int'($floor(real'(carrier_offset) * taps / 1073741824.0 + 0.5));
    real loss_limit = real'(expect_pullin_sample) + LOSS_WINDOWS * 2.0 * taps;
    if (pullin_dmax != expect_pullin_dmax) begin
      fail($sformatf("%s: pull-in from bin %0d, the model's run pulls in from %0d", what, pullin_dmax, expect_pullin_dmax));
    end
    if (pullin_dmax != nearest - 1 && pullin_dmax != nearest + 1) begin
      fail($sformatf("%s: pull-in from bin %0d, not next to the nearest bin %0d", what, pullin_dmax, nearest));
    end
    if (expect_losses == 0) begin
      if (lost_on_the_way) begin
        fail($sformatf("%s: the signal was lost, a start inside the FLL's range must lock", what));
      end
      return;
    end
    if (loss_seen_sample < 0.0) begin
      fail($sformatf("%s: no loss seen, a start beyond the FLL's range must go to LOST", what));
    end else begin
      note($sformatf("%s: loss seen at model sample %0.1f, the model loses the signal after the window ending at %0d",
                     what, loss_seen_sample, expect_lost_sample));
      if (loss_seen_sample < real'(expect_lost_sample) || loss_seen_sample > loss_limit) begin
        fail($sformatf("%s: loss seen at model sample %0.1f, expected from %0d on and before %0.1f (16 windows of pull-in)",
                       what, loss_seen_sample, expect_lost_sample, loss_limit));
      end
    end
  endtask

  task automatic test_offbin();
    string names [0:2];
    names[0] = "offbin_p20k";
    names[1] = "offbin_m20k";
    names[2] = "offbin_lost";
    for (int index = 0; index < 3; index++) begin
      load_case(names[index]);
      acquire(1'b1, -1, 4, names[index]);
      check_offbin(names[index]);
      check_symbol_count(names[index]);
      check_no_fifo_error(names[index]);
    end
  endtask

  task automatic test_pilot();
    string frames;
    int    frame;
    int    count;
    if (!$value$plusargs("frames=%s", frames)) begin
      frames = "01234567";
    end
    // the noise-free case pulls in within a few windows, and from 12 pilots on no candidate of
    // its pilot memory ties with the frame period of the first pilot, wherever pilot sync starts
    if (!$value$plusargs("sync_pilots=%d", count)) begin
      count = 12;
    end
    load_case("clean");
    for (int index = 0; index < frames.len(); index++) begin
      frame = frames[index] - "0";
      acquire(index == 0, frame, 4, $sformatf("frame period %0d at the start", frame), count);
    end
    check_symbol_size(3, 6);
  endtask

  // clk stopped for 28 samples while adc_clk runs: the write side fills the FIFO and then drops
  // samples, so the read side finds 16 when clk resumes and must flag an overflow. A write pointer
  // that ran on would be 36 ahead, which the 5-bit pointers read as a fill level of 4. The pause
  // lies outside the board's clock rules; it is the only way found to a full FIFO, because a rate
  // offset within them recentres the read pointer at 12 before the write side can see 16.
  localparam int PAUSE_SAMPLES = 28;

  task automatic overflow_with_clk_stopped();
    logic [15:0] status;
    reg_write(REG_IRQ_ENABLE, IRQ_FIFO_ERR);
    @(posedge clk);
    clk_pause_cycles = 4 * PAUSE_SAMPLES;
    wait_cycles(2);
    wait_irq(100);
    if (irq !== 1'b1) begin
      fail($sformatf("no irq within 100 cycles after clk stopped for %0d samples", PAUSE_SAMPLES));
    end
    reg_read(REG_IRQ_STATUS, status);
    if (!(status & IRQ_FIFO_ERR)) begin
      fail($sformatf("IRQ_STATUS %h after clk stopped for %0d samples, expected FIFO_ERR", status, PAUSE_SAMPLES));
    end
    clear_irq(16'h001F);
    read_status();
    if (last_state != STATE_SEARCH || !last_fifo_started) begin
      fail($sformatf("STATUS %h after the overflow in SEARCH", last_status));
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // fifo
  task automatic test_fifo();
    logic [15:0] status;
    load_case("workload");
    chip_reset();
    wait_cycles(3000);
    read_status();
    if (!last_fifo_started) begin
      fail("FIFO not started 3000 cycles after reset");
    end
    check_no_fifo_error("reset with adc_clk running");
    control_write(CONTROL_FE_RESET);
    wait_cycles(3000);
    read_status();
    if (!last_fifo_started) begin
      fail("FIFO not started 3000 cycles after FE_RESET");
    end
    check_no_fifo_error("FE_RESET with adc_clk running");

    // underflow in SEARCH
    load_code();
    load_pilots();
    configure(search_start);
    configured_window = search_start;
    start_search(-1);
    reg_write(REG_IRQ_ENABLE, IRQ_FIFO_ERR);
    wait_cycles(1000);
    adc_hold = 1'b1;
    #(16 * adc_period);
    adc_hold = 1'b0;
    wait_irq(200);
    if (irq !== 1'b1) begin
      fail("no irq after adc_clk stopped for 16 samples");
    end
    reg_read(REG_IRQ_STATUS, status);
    if (!(status & IRQ_FIFO_ERR)) begin
      fail($sformatf("FIFO_ERR not set after adc_clk stopped (IRQ_STATUS %h)", status));
    end
    clear_irq(16'h001F);
    if (irq !== 1'b0) begin
      fail("irq still high after FIFO_ERR was cleared");
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    overflow_with_clk_stopped();
    first_window_repeats = 3;
    reacquire(4, "after an underflow in SEARCH");

    // overflow in TRACK, adc_clk 600 ppm fast
    clear_irq(16'h001F);
    reg_write(REG_IRQ_ENABLE, IRQ_FIFO_ERR);
    adc_period = 4.0 * clk_period * (1.0 - 600.0e-6);
    wait_irq(120000);
    adc_period = 4.0 * clk_period;
    if (irq !== 1'b1) begin
      fail("no FIFO error with adc_clk 600 ppm fast");
    end else begin
      note($sformatf("FIFO error after adc_clk ran fast"));
    end
    wait_cycles(8);
    if (lock !== 1'b0) begin
      fail("lock still high 8 cycles after the FIFO error irq");
    end
    reg_read(REG_IRQ_STATUS, status);
    if (!(status & IRQ_FIFO_ERR) || !(status & IRQ_LOCK_LOST)) begin
      fail($sformatf("IRQ_STATUS %h after a FIFO error in TRACK, expected FIFO_ERR and LOCK_LOST", status));
    end
    clear_irq(16'h001F);
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // LOST restarts the search at SEARCH_START, and no symbol comes before TRACK
    first_window_expected = configured_window;
    reacquire(6, "after an overflow in TRACK");
    check_no_fifo_error("after recovery");
  endtask

  // symreset

  task automatic test_symreset();
    bit     phase_seen [0:3];
    int     phase;
    longint symbols;
    longint reset_latency = 6;
    load_case("clean");
    acquire(1'b1, -1, 2, "symreset");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end

    // port timing only from here on
    symbol_check_on = 1'b0;
    for (int shift = 0; shift < 4; shift++) begin
      phase_seen[shift] = 1'b0;
    end
    for (int shift = 0; shift < 4; shift++) begin
      longint window;
      longint next_window;
      longint presented;
      longint landing;
      int     offset = 0;
      symbols = symbols_received;
      while (symbols_received == symbols) begin
        @(posedge clk);
      end
      window = window_of_chip(quarter_now() >> 2) - 1;
      next_window = window + 1;
      while (window_is_pilot(next_window)) begin
        next_window = next_window + 1;
      end
      presented = last_symbol_cycle + (window_end_chip(next_window) - window_end_chip(window)) * 16 - 3;
      window = predict_window(quarter_now() + 4 * (presented - cycle) / 16);
      reg_write(REG_SEARCH_START, 16'(window));
      configured_window = window;

      // the reset lands 0 to 3 cycles before the next symbol would be presented, at a phase to
      // sym_clk not yet seen
      while (offset < 3 && phase_seen[int'((presented - offset - last_sym_rise_cycle + 4000) % 4)]) begin
        offset = offset + 1;
      end
      landing = presented - offset;
      while (cycle < landing - reset_latency - longint'(2341.0 / clk_period)) begin
        @(posedge clk);
      end
      #1.0;
      acquisition_failed = 1'b0;
      control_write(CONTROL_TRK_RESET);
      reset_latency = lock_fall_cycle - spi_last_edge_cycle;
      quiet_from_cycle = lock_fall_cycle + 6;
      clear_irq(IRQ_DWELL_DONE);
      run_quarter = quarter_now();
      first_window_expected = window;
      wait_cycles(100);
      if (lock !== 1'b0 || sym_valid !== 1'b0) begin
        fail($sformatf("lock %b sym_valid %b after TRK_RESET", lock, sym_valid));
      end
      phase = int'((lock_fall_cycle - last_sym_rise_cycle + 4000) % 4);
      note($sformatf("TRK_RESET %0d reached lock %0d cycles after sym_clk rose, %0d before a symbol was due",
                     shift, phase, presented - lock_fall_cycle));
      phase_seen[phase] = 1'b1;

      // symbols again
      follow_search(40 * 2048 * dwell_segs + 20000, "symreset");
      if (acquisition_failed) begin
        give_up("no reacquisition, the rest of the run is skipped");
      end
      symbols = symbols_received;
      while (symbols_received == symbols && cycle < last_symbol_cycle + 300000) begin
        @(posedge clk);
      end
      if (symbols_received == symbols) begin
        fail($sformatf("no symbol after TRK_RESET %0d", shift));
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (!phase_seen[index]) begin
        fail($sformatf("no TRK_RESET fell %0d cycles after sym_clk rose", index));
      end
    end
  endtask

  // invalidwin

  task automatic test_invalidwin();
    longint symbols;
    longint start_quarter_now;
    longint first_pulse_chip;
    longint last_pulse_chip;
    int     words;
    load_case("clean");
    acquire(1'b1, -1, 2, "invalidwin");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    lock_must_hold = 1'b1;
    lock_hold_reason = "FE_RESET over one window in TRACK";
    symbols = symbols_received;
    while (symbols_received == symbols) begin
      @(posedge clk);
    end
    wait_cycles(1024);

    // one FE_RESET per word, from mid-window to past the end of the next window
    words = int'(real'(3 * taps / 2 + 48) * 4.0 * adc_period / 1600.0) + 1;
    for (int index = 0; index < words; index++) begin
      spi_words[index] = CONTROL_RUN | CONTROL_FE_RESET;
    end
    start_quarter_now = quarter_now();
    first_pulse_chip = (start_quarter_now + longint'(2340.0 / adc_period)) / 4;
    last_pulse_chip = (start_quarter_now + longint'((40.0 + 100.0 * (8 + 16 * words - 1)) / adc_period)) / 4;
    forbidden_window_first = window_of_chip(first_pulse_chip + 8) + 1;
    forbidden_window_last = window_of_chip(last_pulse_chip - 8) - 1;
    gap_first = window_of_chip(first_pulse_chip - 8);
    gap_last = window_of_chip(last_pulse_chip + 24);
    if (forbidden_window_last < forbidden_window_first) begin
      fail("the FE_RESET burst covers no full window");
    end
    allow_symbol_gaps = 1'b1;
    forbidden_hits = 0;
    reg_write_words(REG_CONTROL, words);
    wait_symbols(6, 2048 * (6 * pilot_spacing + 8 + 4), "after the FE_RESET burst");
    if (forbidden_hits != 0) begin
      fail($sformatf("%0d symbols from windows that the FE_RESET burst covered", forbidden_hits));
    end
    lock_must_hold = 1'b0;
    check_no_fifo_error("invalidwin");
    read_status();
    if (last_state != STATE_TRACK || !last_status[3]) begin
      fail($sformatf("STATUS %h after the FE_RESET burst", last_status));
    end
  endtask

  // bist
  // March C- takes ten operations on each of 512 words, and bist_done follows after about 5,200 cycles
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 5200;

  task automatic run_bist(input bit expect_fail, input string what);
    longint start = cycle;
    longint limit = cycle + 60000;
    bist_en = 1'b1;
    while (bist_done !== 1'b1 && cycle < limit) begin
      if (bist_fail === 1'b1 && !expect_fail) begin
        fail($sformatf("%s: bist_fail before bist_done", what));
        break;
      end
      @(posedge clk);
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done not raised", what));
    end else if (cycle - start < BIST_MIN_CYCLES || cycle - start > BIST_MAX_CYCLES) begin
      fail($sformatf("%s: bist_done %0d cycles after bist_en rose", what, cycle - start));
    end else begin
      note($sformatf("%s: bist_done %0d cycles after bist_en rose", what, cycle - start));
    end
    wait_cycles(100);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
      fail($sformatf("%s: bist_done %b bist_fail %b, expected 1 and %b", what, bist_done, bist_fail, expect_fail));
    end
    bist_en = 1'b0;
    wait_cycles(10);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("%s: bist_done %b bist_fail %b after bist_en fell", what, bist_done, bist_fail));
    end
  endtask

  task automatic test_bist();
    bit faulty = $test$plusargs("sram_fault=");
    chip_reset();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail high after reset");
    end
    run_bist(faulty, faulty ? "BIST with a stuck bit" : "BIST");
    if (faulty) begin
      return;
    end
    run_bist(1'b0, "second BIST");

    load_case("clean");
    acquire(1'b1, -1, 2, "bist");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    symbol_check_on = 1'b0;
    run_bist(1'b0, "BIST in TRACK");
    load_code();
    load_pilots();
    restart_search(CONTROL_ACQ_RESET | CONTROL_TRK_RESET);
    reacquire(6, "after BIST in TRACK");
  endtask

  // contention: SPI rewrites the memories with their own contents
  bit rewrite_active;

  task automatic rewrite_memories();
    int word = 0;
    // own part of the word buffer, because the test reads registers meanwhile
    while (rewrite_active) begin
      logic [63:0] value = code_word(word);
      spi_words[1024] = 16'(word);
      spi_transfer(1'b0, REG_MEM_ADDR, 1, -1, 1024);
      spi_words[1024] = value[63:48];
      spi_words[1025] = value[47:32];
      spi_words[1026] = value[31:16];
      spi_words[1027] = value[15:0];
      spi_transfer(1'b0, REG_MEM_DATA, 4, -1, 1024);
      if (word % 4 == 0) begin
        spi_words[1024] = 16'h8000 | 16'(word / 4 % pilot_words_used());
        spi_transfer(1'b0, REG_MEM_ADDR, 1, -1, 1024);
        spi_words[1024] = case_words[2080 + word / 4 % pilot_words_used()][15:0];
        spi_transfer(1'b0, REG_MEM_DATA, 1, -1, 1024);
      end
      word = (word + 1) % (code_length / 64);
      #2000.0;
    end
  endtask

  task automatic test_contention();
    int first_window;
    logic [63:0] spare;
    load_case("workload");
    first_window = search_start;
    chip_reset();
    load_code();
    load_pilots();
    configure(first_window);
    configured_window = first_window;
    symbol_check_on = 1'b1;
    symbol_signs_checked = 1'b1;
    acquisition_failed = 1'b0;
    start_search(-1);
    rewrite_active = 1'b1;
    fork
      rewrite_memories();
    join_none
    follow_search(40 * 2048 * dwell_segs + 20000, "contention");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    check_detection(expect_window, "contention");
    follow_to_lock(400000, "contention");
    if (acquisition_failed) begin
      give_up("no acquisition, the rest of the run is skipped");
    end
    check_pilot_sync("contention");
    lock_must_hold = 1'b1;
    lock_hold_reason = "SPI rewrites the code and pilot memories in TRACK";
    wait_symbols(6, 2048 * (6 * pilot_spacing + 8), "contention");
    rewrite_active = 1'b0;
    wait (!spi_busy);
    wait_cycles(200);

    // reads and a spare word in TRACK
    for (int word = 0; word < code_length / 64; word++) begin
      code_expect(word, code_word(word), "code read in TRACK");
    end
    for (int word = 0; word < pilot_words_used(); word++) begin
      pilot_expect(word, case_words[2080 + word][15:0], "pilot read in TRACK");
    end
    spare = {32'($urandom), 32'($urandom)};
    spi_words[0] = spare[63:48];
    spi_words[1] = spare[47:32];
    spi_words[2] = spare[31:16];
    spi_words[3] = spare[15:0];
    mem_write_words(16'(code_length / 64 + 3), 4);
    code_expect(code_length / 64 + 3, spare, "spare code word written in TRACK");
    lock_must_hold = 1'b0;
    check_symbol_count("contention");
    check_no_fifo_error("contention");
  endtask

  // run selection
  initial begin : main
    errors = 0;
    cycle = 0;
    finishing = 1'b0;
    stop_requested = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    bist_en = 1'b0;
    adc_i = 10'd512;
    adc_q = 10'd512;
    spi_busy = 1'b0;
    spi_gap = 150.0;
    spi_transfers = 0;
    signal_enable = 1'b0;
    dc_i = 0;
    dc_q = 0;
    signal_on_pins = -1;
    signal_captured = -1;
    irq_enable_shadow = 16'h0000;
    irq_enable_settled = 1'b0;
    run_shadow = 1'b0;
    monitor_on = 1'b0;
    reset_hit = 1'b0;
    reset_release_cycle = 0;
    lock_must_hold = 1'b0;
    symbols_received = 0;
    checked_symbols = 0;
    last_symbol_cycle = 0;
    last_present_cycle = 0;
    acq_reset_after_verify = 1'b0;
    verify_result_cycle = -1;
    lock_fall_cycle = 0;
    rotate_phases = 1'b0;
    phase_turn = 0;
    phases_checked = 4'b0000;
    symbol_check_on = 1'b0;
    symbol_delay_max = 0;
    allow_symbol_gaps = 1'b0;
    magnitude_sum = 0.0;
    magnitude_count = 0;
    forbidden_window_first = -1;
    forbidden_window_last = -2;
    forbidden_hits = 0;
    gap_first = -1;
    gap_last = -2;
    rewrite_active = 1'b0;
    symbols_expected = 1'b0;
    sym_clk_phase = -1;
    first_window_expected = -1;
    first_window_repeats = 0;
    quiet_from_cycle = -1;
    reset_symbol_check();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    wait (adc_running && power_on_done);
    if (!$value$plusargs("release_phase=%d", release_phase)) begin
      release_phase = RELEASE_PHASE;
    end
    if (!$value$plusargs("release_phases=%d", release_phases) || release_phases < 1 || release_phases > 4) begin
      release_phases = 4;
    end
    if (!$value$plusargs("strobe_start_cycles=%f", strobe_start_cycles)) begin
      strobe_start_cycles = STROBE_START_CYCLES;
    end
    // +pop_latency_samples=X fixes the FIFO latency for every release phase
    if (!$value$plusargs("pop_latency_samples=%f", pop_latency_samples)) begin
      pop_latency_samples = -1.0;
    end
    #100.0;
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "workload":   test_workload();
      "spi":        test_spi();
      "resets":     test_resets();
      "pullin":     test_pullin();
      "offbin":     test_offbin();
      "pilot":      test_pilot();
      "fifo":       test_fifo();
      "symreset":   test_symreset();
      "invalidwin": test_invalidwin();
      "bist":       test_bist();
      "contention": test_contention();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : stopper
    wait (stop_requested);
    $display("run stopped");
    finish_run();
  end

  // watchdog limits in core cycles, about twice a passing run
  function automatic longint run_budget(input string name);
    case (name)
      "workload":   return 500000;
      "spi":        return 500000;
      "resets":     return 1600000;
      "pullin":     return 1500000;
      "offbin":     return 1500000;
      "pilot":      return 2000000;
      "fifo":       return 700000;
      "symreset":   return 1000000;
      "invalidwin": return 300000;
      "bist":       return 500000;
      "contention": return 500000;
      default:      return 100000;
    endcase
  endfunction

  initial begin : watchdog
    longint limit;
    wait (adc_running && power_on_done);
    if (!$value$plusargs("watchdog_cycles=%d", limit)) begin
      limit = run_budget(test_name);
    end
    #(real'(limit) * clk_period);
    fail($sformatf("watchdog: the run is still going after %0d cycles", limit));
    finish_run();
  end
endmodule
