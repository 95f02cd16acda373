`timescale 1ns / 10ps

module trk_loss_tb;

  localparam CODE_LOG2 = 9;
  localparam LENGTH = 1 << CODE_LOG2;
  localparam TAPS = 96;
  localparam SYMBOLS = LENGTH / TAPS;
  localparam SPACING = 2;
  localparam PILOTS = (SYMBOLS + SPACING - 1) / SPACING;
  localparam WINDOW_CYCLES = 16 * TAPS;
  localparam AMPLITUDE = 100;
  localparam [31:0] CARRIER_OFFSET = 32'd12315222;

  localparam [6:0] CHIP_ID = 7'h00;
  localparam [6:0] CONTROL = 7'h01;
  localparam [6:0] STATUS = 7'h02;
  localparam [6:0] IRQ_STATUS = 7'h03;
  localparam [6:0] IRQ_ENABLE = 7'h04;
  localparam [6:0] CODE_LOG2_ADDR = 7'h05;
  localparam [6:0] DWELL_SEGS_ADDR = 7'h06;
  localparam [6:0] PILOT_SPACING_ADDR = 7'h0c;
  localparam [6:0] SYNC_PILOTS_ADDR = 7'h16;
  localparam [6:0] SYMBOL_COUNT = 7'h2c;
  localparam [6:0] MEM_ADDR = 7'h30;
  localparam [6:0] MEM_DATA = 7'h31;

  localparam [2:0] STATE_TRACK = 3'd5;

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

  // adc_clk at a quarter of clk, 2.5 ns after a rising edge of clk. While adc_hold is high it
  // stays low, and the sample slots of real time count on.
  reg adc_toggle = 1'b0;
  reg adc_level = 1'b0;
  reg adc_hold = 1'b0;
  integer sample_time = 0;

  always @(posedge clk) begin
    adc_toggle <= ~adc_toggle;
    if (adc_toggle) begin
      adc_level <= ~adc_level;
      adc_clk <= #2.5 ~adc_level & ~adc_hold;
      if (!adc_level) begin
        sample_time = sample_time + 1;
      end
    end
  end

  // test signal: code chips of 4 samples, pilot and data symbols, inverted, at a carrier offset
  // of +82.58 kHz, plus uniform noise
  reg [63:0] code_words [0:LENGTH / 64 - 1];
  reg [15:0] pilot_words [0:1];
  reg        data_bits [0:8 * SYMBOLS - 1];
  integer    amplitude = AMPLITUDE;
  integer    noise = 0;
  integer    seed = 33;

  function integer round_half_away(input real value);
    begin
      round_half_away = value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
    end
  endfunction

  function integer signal_sign(input integer time_index);
    integer chip_count;
    integer chip;
    integer period;
    integer k;
    integer pilot_index;
    reg     symbol_bit;
    begin
      chip_count = time_index / 4;
      chip = chip_count % LENGTH;
      period = (chip_count / LENGTH) % 8;
      k = chip / TAPS;
      pilot_index = period * PILOTS + k / SPACING;
      if (k >= SYMBOLS) begin
        symbol_bit = 1'b0;
      end else if (k % SPACING == 0) begin
        symbol_bit = pilot_words[pilot_index / 16][pilot_index % 16];
      end else begin
        symbol_bit = data_bits[period * SYMBOLS + k];
      end
      signal_sign = (code_words[chip / 64][chip % 64] ^ symbol_bit) ? 1 : -1;
    end
  endfunction

  function integer noise_sample(input integer dummy);
    integer draw;
    begin
      draw = $random(seed);
      noise_sample = draw < 0 ? -draw : draw;
      noise_sample = noise_sample % (2 * noise + 1) - noise;
    end
  endfunction

  always @(posedge adc_clk) begin
    integer sign;
    integer value_i;
    integer value_q;
    real angle;
    sign = signal_sign(sample_time);
    angle = 6.283185307179586 * $itor((sample_time * CARRIER_OFFSET) & 32'hffffffff) / 4294967296.0;
    value_i = round_half_away(amplitude * sign * $cos(angle)) + noise_sample(0);
    value_q = round_half_away(amplitude * sign * $sin(angle)) + noise_sample(0);
    value_i = value_i > 511 ? 511 : (value_i < -512 ? -512 : value_i);
    value_q = value_q > 511 ? 511 : (value_q < -512 ? -512 : value_q);
    adc_i <= #5 value_i + 512;
    adc_q <= #5 value_q + 512;
  end

  // SPI master, mode 0 at 10 MHz
  reg [15:0] words [0:63];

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

  // core events, each by the clk edge that samples it
  integer dump_edge = 0;
  integer dump_k = 0;
  integer dump_p_i = 0;
  integer dump_p_q = 0;
  reg     dump_invalid = 1'b0;
  reg     dump_tracked = 1'b0;
  integer error_edge = 0;
  integer lost_edge = 0;
  integer losses = 0;
  integer strobe_edge = 0;
  integer pilot_returns = 0;
  integer return_edge = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (u_core.dec_valid) begin
      strobe_edge = cycle;
    end
    if (u_core.cr_dump) begin
      dump_edge = cycle;
      dump_k = u_core.cr_symbol;
      dump_p_i = $signed(u_core.cr_p_i);
      dump_p_q = $signed(u_core.cr_p_q);
      dump_invalid = u_core.cr_invalid;
      dump_tracked = u_core.lc_state == STATE_TRACK;
    end
    if (u_core.smp_fifo_error) begin
      error_edge = cycle;
    end
    if (u_core.lc_lock_lost) begin
      lost_edge = cycle - 1;
      losses = losses + 1;
    end
    if (u_core.pm_lc_rvalid) begin
      pilot_returns = pilot_returns + 1;
      return_edge = cycle;
    end
  end

  // symbols at the port
  integer port_symbols = 0;
  reg [9:0] port_symbol = 10'd0;

  always @(posedge sym_clk) begin
    if (sym_valid) begin
      port_symbols = port_symbols + 1;
      port_symbol = sym_data;
    end
  end

  function [9:0] soft_symbol(input integer prompt_i, input negative);
    integer value;
    begin
      value = (negative ? -prompt_i : prompt_i) >>> 6;
      value = value > 511 ? 511 : (value < -512 ? -512 : value);
      soft_symbol = value[9:0];
    end
  endfunction

  // good by the lock detector's rule, LOCK_THRESH 256
  function good_window(input integer prompt_i, input integer prompt_q);
    integer size_i;
    integer size_q;
    integer envelope;
    begin
      size_i = prompt_i < 0 ? -prompt_i : prompt_i;
      size_q = prompt_q < 0 ? -prompt_q : prompt_q;
      envelope = size_i > size_q ? size_i + size_q / 2 : size_q + size_i / 2;
      good_window = envelope > 256 && size_i > 2 * size_q;
    end
  endfunction

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  task wait_until(input integer target);
    begin
      while (cycle < target) begin
        @(negedge clk);
      end
    end
  endtask

  task wait_lock(input [511:0] label);
    integer waited;
    begin
      waited = 0;
      while (!(lock && u_core.lc_state == STATE_TRACK && u_core.lc_lock_count == 4'd15) && waited < 400000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      check(lock, label);
    end
  endtask

  // the dump of the next window with index k, in track with lock
  task wait_dump(input integer k);
    integer seen;
    integer waited;
    begin
      seen = dump_edge;
      waited = 0;
      while (!(dump_edge != seen && dump_k == k && dump_tracked && lock) && waited < 100000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      check(waited < 100000, "dump of the window before the error");
    end
  endtask

  // The dump of window k as the code phase puts it, 4 cycles after the decimated strobe of the
  // first sample whose prompt enters the next window or the code epoch. The phase register holds
  // the phase of the next strobe's sample, and the rate holds until the window's own update.
  function integer code_phase_dump(input integer k);
    reg [47:0] phase;
    integer target;
    integer steps;
    begin
      target = (k + 1) % SYMBOLS * TAPS;
      phase = {u_core.u_code_nco.chip, u_core.u_code_nco.frac};
      steps = 0;
      while (phase[47:32] % LENGTH != target && steps < 2 * LENGTH) begin
        phase = phase + u_core.cl_code_rate;
        steps = steps + 1;
      end
      code_phase_dump = strobe_edge + 8 * (steps + 1) + 4;
    end
  endfunction

  // One FIFO underflow, its error sampled target cycles after the dump of window k. The window
  // ended before the error's sample when its dump comes at most 12 cycles after the error: the
  // first sample after a window reaches its decimated strobe 8 cycles after its own strobe, and
  // the dump follows 4 cycles later. The dump is taken from the code phase, because a lock
  // control that left tracking at the error would not see it. Lock control decides a window 21
  // cycles after its dump and is idle again 2 cycles later, or 6 when it reads the next window's
  // pilot bit.
  integer stop_delay = 40;
  integer offsets_seen [0:52];
  reg [15:0] status;
  reg [15:0] symbols_read;

  task error_trial(input integer k, input integer target, input bad);
    integer window_dump;
    integer stop_edge;
    integer count_before;
    integer symbols_before;
    integer returns_before;
    integer reads;
    integer offset;
    integer due;
    integer idle;
    reg     decided;
    reg     dumped;
    integer prompt_i;
    integer prompt_q;
    reg [15:0] count_read;
    begin
      wait_dump((k + SYMBOLS - 2) % SYMBOLS);
      losses = 0;

      // the signal goes before the window starts, so that the whole window is bad
      if (bad) begin
        wait_until(dump_edge + WINDOW_CYCLES - 120);
        amplitude = 0;
      end
      wait_dump((k + SYMBOLS - 1) % SYMBOLS);
      wait_cycles(64);
      window_dump = code_phase_dump(k);
      check(window_dump > dump_edge + WINDOW_CYCLES - 16 && window_dump < dump_edge + WINDOW_CYCLES + 16,
            "next dump a window on by the code phase");
      count_before = u_core.lc_lock_count;
      symbols_before = port_symbols;
      reg_read(SYMBOL_COUNT, count_read);
      returns_before = pilot_returns;

      wait_until(window_dump + target - stop_delay - 1);
      adc_hold = 1'b1;
      stop_edge = cycle + 1;
      while (error_edge < stop_edge && cycle < stop_edge + 200) begin
        @(negedge clk);
      end
      adc_hold = 1'b0;
      amplitude = AMPLITUDE;
      check(error_edge >= stop_edge, "FIFO underflow after adc_clk stopped");
      wait_cycles(2);
      check(!lock, "lock low after the underflow");

      wait_cycles(100);
      offset = error_edge - window_dump;
      stop_delay = error_edge - stop_edge;
      decided = offset >= -12;
      dumped = dump_edge == window_dump;
      check(dump_edge < window_dump || dumped, "dump where the code phase puts it");
      prompt_i = dump_p_i;
      prompt_q = dump_p_q;
      due = error_edge + 13;
      idle = window_dump + ((k + 1) % SYMBOLS % SPACING == 0 ? 27 : 23);
      if (decided && window_dump + 21 >= due) begin
        due = window_dump + 21;
      end else if (decided && idle > due) begin
        due = idle;
      end
      if (offset >= -24 && offset <= 28) begin
        offsets_seen[offset + 24] = 1;
      end
      $display("underflow %0d cycles after the dump of window %0d: LOST %0d cycles after it, %0s",
               offset, k, lost_edge - error_edge, decided ? "decided" : "touched");
      check(losses == 1 && lost_edge == due, "LOST after the underflow at the window's decision");
      check(!decided || dumped, "dump of the window that ended before the error");
      reads = (decided && due != window_dump + 21 && (k + 1) % SYMBOLS % SPACING == 0) ? 1 : 0;
      check(pilot_returns - returns_before == reads && (reads == 0 || return_edge < lost_edge),
            "next pilot bit returned before LOST after the underflow");
      check(!dumped || !dump_invalid, "window before the error valid");
      check(!dumped || good_window(prompt_i, prompt_q) == !bad, "window good with the signal and bad without");

      wait_cycles(2000);
      reg_read(STATUS, status);
      reg_read(SYMBOL_COUNT, symbols_read);
      if (decided && k % SPACING != 0) begin
        check(port_symbols == symbols_before + 1 && symbols_read == count_read + 1,
              "one symbol from the data window before the error");
        check(port_symbol == soft_symbol(prompt_i, status[8]), "soft symbol of the window before the error");
      end else begin
        check(port_symbols == symbols_before && symbols_read == count_read, "no symbol after the error");
      end
      if (decided) begin
        check(status[12:9] == (bad ? count_before - 2 : (count_before == 15 ? 15 : count_before + 1)),
              "lock count of the window before the error");
      end else begin
        check(status[12:9] == count_before, "lock count held by the window the error touched");
      end
      check((status[2:0] == 3'd1 || status[2:0] == 3'd2) && irq, "search again with LOCK_LOST after the error");
      reg_write(IRQ_STATUS, 16'h001f);
    end
  endtask

  integer index;
  integer target;
  integer symbols_before;
  integer data_dumps;
  integer start;
  reg [15:0] count_read;

  initial begin
    for (index = 0; index < LENGTH / 64; index = index + 1) begin
      code_words[index] = {$random(seed), $random(seed)};
    end
    pilot_words[0] = $random(seed);
    pilot_words[1] = $random(seed);
    for (index = 0; index < 8 * SYMBOLS; index = index + 1) begin
      data_bits[index] = $random(seed);
    end
    for (index = 0; index <= 52; index = index + 1) begin
      offsets_seen[index] = 0;
    end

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
    reg_write(CODE_LOG2_ADDR, CODE_LOG2);
    reg_write(DWELL_SEGS_ADDR, 16'd2);
    reg_write(PILOT_SPACING_ADDR, SPACING);
    reg_write(SYNC_PILOTS_ADDR, 16'd12);
    reg_write(IRQ_ENABLE, 16'h0008);

    // code words go most significant part first, then the two pilot words
    reg_write(MEM_ADDR, 16'h0000);
    for (index = 0; index < LENGTH / 16; index = index + 1) begin
      words[index] = code_words[index / 4][63 - 16 * (index % 4) -: 16];
    end
    spi_transfer(1'b0, MEM_DATA, LENGTH / 16, unused);
    reg_write(MEM_ADDR, 16'h8000);
    words[0] = pilot_words[0];
    words[1] = pilot_words[1];
    spi_transfer(1'b0, MEM_DATA, 2, unused);

    status = 16'd0;
    for (index = 0; index < 100 && !status[4]; index = index + 1) begin
      reg_read(STATUS, status);
    end
    check(status[4], "sample FIFO started");
    reg_write(CONTROL, 16'h0001);
    wait_lock("lock on the clean signal");

    // underflows around the dump of data window 3, then of pilot window 2, and with the
    // signal removed for data window 3
    for (target = -20; target <= 24; target = target + 4) begin
      for (index = 0; index < 3 && !offsets_seen[target + 24]; index = index + 1) begin
        error_trial(3, target, 1'b0);
        wait_lock("lock again after the underflow");
      end
      check(offsets_seen[target + 24], "underflow placed at its offset");
    end
    for (target = -12; target <= 24; target = target + 12) begin
      offsets_seen[target + 24] = 0;
      for (index = 0; index < 3 && !offsets_seen[target + 24]; index = index + 1) begin
        error_trial(3, target, 1'b1);
        wait_lock("lock again after the underflow of a bad window");
      end
      check(offsets_seen[target + 24], "underflow of a bad window placed at its offset");
    end
    offsets_seen[24] = 0;
    for (index = 0; index < 3 && !offsets_seen[24]; index = index + 1) begin
      error_trial(2, 0, 1'b0);
      wait_lock("lock again after the underflow of a pilot window");
    end
    check(offsets_seen[24], "underflow of a pilot window placed at its offset");

    // noise alone: the lock count falls by 2 a window, and the data window that empties it
    // sends its symbol. The signal goes before window 4, so that the eighth bad window is data.
    wait_dump(2);
    start = dump_edge;
    losses = 0;
    wait_cycles(64);
    reg_read(SYMBOL_COUNT, count_read);
    symbols_before = port_symbols;
    data_dumps = 0;
    while (losses == 0 && cycle < start + 20 * WINDOW_CYCLES) begin
      @(negedge clk);
      if (cycle == start + WINDOW_CYCLES - 120) begin
        amplitude = 0;
        noise = 40;
      end
      if (u_core.cr_dump && u_core.lc_state == STATE_TRACK && !u_core.cr_invalid && u_core.cr_symbol % SPACING != 0) begin
        data_dumps = data_dumps + 1;
      end
    end
    wait_cycles(2000);
    reg_read(STATUS, status);
    reg_read(SYMBOL_COUNT, symbols_read);
    check(losses == 1 && lost_edge == dump_edge + 21 && dump_k % SPACING != 0, "noise empties the count at a data window");
    check(status[12:9] == 4'd0 && irq, "lock count 0 and LOCK_LOST after the noise");
    check(port_symbols == symbols_before + data_dumps && symbols_read == count_read + data_dumps,
          "one symbol per data window in noise, the last one included");
    check(port_symbol == soft_symbol(dump_p_i, status[8]), "soft symbol of the window that empties the count");

    $display("trk_loss: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_loss failed");
    end
    $finish;
  end

  // about twice a passing run
  initial begin
    #20000000;
    $display("FAIL at cycle %0d: run time out", cycle);
    $display("trk_loss: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "trk_loss failed");
  end

endmodule
