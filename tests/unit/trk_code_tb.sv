`timescale 1ns / 10ps

module trk_code_tb #(
  parameter MF_TAPS = 128,
  parameter CODE_LOG2 = 10,
  parameter SAMPLES = 12000
);

  localparam LENGTH = 1 << CODE_LOG2;
  localparam SYMBOLS = LENGTH / MF_TAPS;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.34 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task check(input condition, input [511:0] label);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed < 20) begin
          $display("FAIL at cycle %0d: %0s", cycle, label);
        end
      end
    end
  endtask

  // stimulus
  reg         dec_valid = 1'b0;
  reg  [7:0]  dec_trk_i = 8'd0;
  reg  [7:0]  dec_trk_q = 8'd0;
  reg         dec_invalid = 1'b0;
  reg         rst_fe_busy = 1'b0;
  reg         lc_code_load = 1'b0;
  reg  [15:0] lc_code_chip = 16'd0;
  reg  [31:0] lc_code_frac = 32'd0;
  reg         lc_tracking = 1'b0;
  reg  [31:0] cl_code_rate = 32'h80000000;
  reg         reg_code_req = 1'b0;
  reg  [9:0]  reg_code_addr = 10'd0;
  reg  [63:0] reg_code_wdata = 64'd0;

  wire [4:0] cfg_code_log2 = CODE_LOG2;

  // units under test
  wire        cn_valid;
  wire [15:0] cn_chip;
  wire        cn_half;
  wire        cg_code_req;
  wire [9:0]  cg_code_addr;
  wire        cm_trk_rvalid;
  wire [63:0] cm_trk_rdata;
  wire        cg_valid;
  wire        cg_early;
  wire        cg_prompt;
  wire        cg_late;
  wire        cg_start;
  wire        cg_first_half;
  wire        cg_tail;
  wire [9:0]  cg_symbol;
  wire        cr_dump;
  wire [18:0] cr_e_i;
  wire [18:0] cr_e_q;
  wire [18:0] cr_p_i;
  wire [18:0] cr_p_q;
  wire [18:0] cr_l_i;
  wire [18:0] cr_l_q;
  wire [18:0] cr_p1_i;
  wire [18:0] cr_p1_q;
  wire [18:0] cr_p2_i;
  wire [18:0] cr_p2_q;
  wire [9:0]  cr_symbol;
  wire        cr_invalid;

  code_nco u_nco (
    .clk           (clk),
    .rst_trk_n     (rst_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (cfg_code_log2),
    .dec_valid     (dec_valid),
    .lc_code_load  (lc_code_load),
    .lc_code_chip  (lc_code_chip),
    .lc_code_frac  (lc_code_frac),
    .cl_code_rate  (cl_code_rate),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half)
  );

  code_generator #(.MF_TAPS(MF_TAPS)) u_generator (
    .clk           (clk),
    .rst_trk_n     (rst_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (cfg_code_log2),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .cg_code_req   (cg_code_req),
    .cg_code_addr  (cg_code_addr),
    .cm_trk_rvalid (cm_trk_rvalid),
    .cm_trk_rdata  (cm_trk_rdata),
    .cg_valid      (cg_valid),
    .cg_early      (cg_early),
    .cg_prompt     (cg_prompt),
    .cg_late       (cg_late),
    .cg_start      (cg_start),
    .cg_first_half (cg_first_half),
    .cg_tail       (cg_tail),
    .cg_symbol     (cg_symbol)
  );

  correlators u_correlators (
    .clk           (clk),
    .rst_trk_n     (rst_n),
    .scan_en       (1'b0),
    .dec_valid     (dec_valid),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .rst_fe_busy   (rst_fe_busy),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cg_valid      (cg_valid),
    .cg_early      (cg_early),
    .cg_prompt     (cg_prompt),
    .cg_late       (cg_late),
    .cg_start      (cg_start),
    .cg_first_half (cg_first_half),
    .cg_tail       (cg_tail),
    .cg_symbol     (cg_symbol),
    .cr_dump       (cr_dump),
    .cr_e_i        (cr_e_i),
    .cr_e_q        (cr_e_q),
    .cr_p_i        (cr_p_i),
    .cr_p_q        (cr_p_q),
    .cr_l_i        (cr_l_i),
    .cr_l_q        (cr_l_q),
    .cr_p1_i       (cr_p1_i),
    .cr_p1_q       (cr_p1_q),
    .cr_p2_i       (cr_p2_i),
    .cr_p2_q       (cr_p2_q),
    .cr_symbol     (cr_symbol),
    .cr_invalid    (cr_invalid)
  );

  wire        code0_men;
  wire        code0_wen;
  wire        code0_ren;
  wire [8:0]  code0_addr;
  wire [63:0] code0_din;
  wire [63:0] code0_dout;
  wire        code1_men;
  wire        code1_wen;
  wire        code1_ren;
  wire [8:0]  code1_addr;
  wire [63:0] code1_din;
  wire [63:0] code1_dout;
  wire        cm_mf_gnt;
  wire        cm_mf_rvalid;
  wire [63:0] cm_mf_rdata;
  wire        cm_reg_gnt;
  wire        cm_reg_rvalid;
  wire [63:0] cm_reg_rdata;

  code_memory u_memory (
    .clk            (clk),
    .rst_core_n     (rst_n),
    .scan_en        (1'b0),
    .cg_code_req    (cg_code_req),
    .cg_code_addr   (cg_code_addr),
    .cm_trk_rvalid  (cm_trk_rvalid),
    .cm_trk_rdata   (cm_trk_rdata),
    .mf_code_req    (1'b0),
    .mf_code_addr   (10'd0),
    .cm_mf_gnt      (cm_mf_gnt),
    .cm_mf_rvalid   (cm_mf_rvalid),
    .cm_mf_rdata    (cm_mf_rdata),
    .reg_code_req   (reg_code_req),
    .reg_code_we    (1'b1),
    .reg_code_addr  (reg_code_addr),
    .reg_code_wdata (reg_code_wdata),
    .cm_reg_gnt     (cm_reg_gnt),
    .cm_reg_rvalid  (cm_reg_rvalid),
    .cm_reg_rdata   (cm_reg_rdata),
    .code0_men      (code0_men),
    .code0_wen      (code0_wen),
    .code0_ren      (code0_ren),
    .code0_addr     (code0_addr),
    .code0_din      (code0_din),
    .code0_dout     (code0_dout),
    .code1_men      (code1_men),
    .code1_wen      (code1_wen),
    .code1_ren      (code1_ren),
    .code1_addr     (code1_addr),
    .code1_din      (code1_din),
    .code1_dout     (code1_dout)
  );

  sram_512x64 u_ram_code0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .men       (code0_men),
    .wen       (code0_wen),
    .ren       (code0_ren),
    .addr      (code0_addr),
    .din       (code0_din),
    .dout      (code0_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  sram_512x64 u_ram_code1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .men       (code1_men),
    .wen       (code1_wen),
    .ren       (code1_ren),
    .addr      (code1_addr),
    .din       (code1_din),
    .dout      (code1_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  // behavioural replica of the code NCO, the chips and the window sums
  reg [63:0] code_words [0:1023];

  function code_bit(input integer chip);
    code_bit = code_words[chip / 64][chip % 64];
  endfunction

  integer model_chip = 0;
  reg [31:0] model_frac = 32'd0;
  integer previous_chip = -1;
  reg model_armed = 1'b0;
  integer window_symbol = -1;
  reg window_invalid = 1'b0;
  integer sum [0:7];

  // expected generator outputs and dumps, in order
  reg [15:0] chips_expected [0:255];
  integer chips_head = 0;
  integer chips_tail = 0;
  reg [200:0] dump_expected [0:63];
  integer dump_head = 0;
  integer dump_tail = 0;
  integer starts = 0;
  integer tails = 0;
  integer invalid_dumps = 0;

  function integer wrap19(input integer value);
    wrap19 = ((value + 262144) % 524288 + 524288) % 524288 - 262144;
  endfunction

  task model_sample(input loaded, input integer sample_i, input integer sample_q, input invalid);
    integer half;
    integer early;
    integer prompt;
    integer late;
    integer entered;
    integer offset;
    integer index;
    reg [9:0] symbol;
    reg [18:0] second_i;
    reg [18:0] second_q;
    reg [32:0] total;
    begin
      half = model_frac[31];
      early = code_bit((model_chip + half) % LENGTH);
      prompt = code_bit(model_chip);
      late = code_bit((model_chip - 1 + half + LENGTH) % LENGTH);
      entered = !loaded && previous_chip >= 0 && model_chip != previous_chip;
      previous_chip = model_chip;

      if (!loaded && model_armed) begin
        symbol = model_chip / MF_TAPS;
        offset = model_chip - symbol * MF_TAPS;
        chips_expected[chips_tail % 256] = {symbol, early[0], prompt[0], late[0],
                                            entered && offset == 0 && model_chip / MF_TAPS < SYMBOLS,
                                            offset < MF_TAPS / 2, model_chip / MF_TAPS >= SYMBOLS};
        chips_tail = chips_tail + 1;

        if (entered && offset == 0 && model_chip / MF_TAPS < SYMBOLS) begin
          starts = starts + 1;
          if (window_symbol >= 0) begin
            second_i = wrap19(sum[2] - sum[6]);
            second_q = wrap19(sum[3] - sum[7]);
            dump_expected[dump_tail % 64] = {window_symbol[9:0], window_invalid,
                                             sum[0][18:0], sum[1][18:0], sum[2][18:0], sum[3][18:0],
                                             sum[4][18:0], sum[5][18:0], sum[6][18:0], sum[7][18:0],
                                             second_i, second_q};
            dump_tail = dump_tail + 1;
          end
          window_symbol = model_chip / MF_TAPS;
          window_invalid = 1'b0;
          for (index = 0; index < 8; index = index + 1) begin
            sum[index] = 0;
          end
        end

        if (window_symbol >= 0) begin
          window_invalid = window_invalid | invalid;
          if (model_chip / MF_TAPS >= SYMBOLS) begin
            tails = tails + 1;
          end else begin
            sum[0] = wrap19(sum[0] + (early ? -sample_i : sample_i));
            sum[1] = wrap19(sum[1] + (early ? -sample_q : sample_q));
            sum[2] = wrap19(sum[2] + (prompt ? -sample_i : sample_i));
            sum[3] = wrap19(sum[3] + (prompt ? -sample_q : sample_q));
            sum[4] = wrap19(sum[4] + (late ? -sample_i : sample_i));
            sum[5] = wrap19(sum[5] + (late ? -sample_q : sample_q));
            if (offset < MF_TAPS / 2) begin
              sum[6] = wrap19(sum[6] + (prompt ? -sample_i : sample_i));
              sum[7] = wrap19(sum[7] + (prompt ? -sample_q : sample_q));
            end
          end
        end
      end

      total = {1'b0, model_frac} + {1'b0, cl_code_rate};
      model_frac = total[31:0];
      model_chip = (model_chip + total[32]) % LENGTH;
    end
  endtask

  // compare the generator and the correlators with the replica
  always @(posedge clk) begin
    if (cg_valid) begin
      check(chips_head < chips_tail, "chip output expected");
      check({cg_symbol, cg_early, cg_prompt, cg_late, cg_start, cg_first_half, cg_tail}
            === chips_expected[chips_head % 256], "early, prompt, late chips and marks");
      chips_head = chips_head + 1;
    end
    if (cr_dump) begin
      check(dump_head < dump_tail, "dump expected");
      check({cr_symbol, cr_invalid, cr_e_i, cr_e_q, cr_p_i, cr_p_q, cr_l_i, cr_l_q, cr_p1_i, cr_p1_q, cr_p2_i, cr_p2_q}
            === dump_expected[dump_head % 64], "window sums");
      if (cr_invalid) begin
        invalid_dumps = invalid_dumps + 1;
      end
      dump_head = dump_head + 1;
    end
  end

  // a load fetches three words in three cycles, a new word one
  integer load_cycle = -10;
  integer fetch_start = 0;
  integer fetch_cycles = 0;
  reg tracking_over = 1'b0;

  always @(posedge clk) begin
    if (lc_code_load) begin
      load_cycle = cycle;
    end
    if (cg_code_req) begin
      if (fetch_cycles == 0) begin
        fetch_start = cycle;
      end
      fetch_cycles = fetch_cycles + 1;
    end else if (fetch_cycles != 0) begin
      if (fetch_start == load_cycle + 2) begin
        check(fetch_cycles == 3, "fetch after a code load lasts three cycles");
      end else begin
        check(fetch_cycles == 1, "fetch of a new word lasts one cycle");
      end
      fetch_cycles = 0;
    end
    if (tracking_over) begin
      check(!cg_code_req && !cg_valid, "no fetch or chip after tracking ends");
    end
  end

  // front-end resets last 16 cycles, as the clock and reset unit holds them
  integer fe_reset_cycles = 0;
  reg fe_reset_done = 1'b0;

  always @(negedge clk) begin
    if (rst_fe_busy) begin
      fe_reset_cycles = fe_reset_cycles + 1;
      if (fe_reset_cycles == 16) begin
        rst_fe_busy <= 1'b0;
      end
    end
  end

  integer sample;
  integer word;
  integer seed = 5;
  integer value_i;
  integer value_q;
  reg load_now;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (word = 0; word < LENGTH / 64; word = word + 1) begin
      code_words[word] = {$random(seed), $random(seed)};
      reg_code_req <= 1'b1;
      reg_code_addr <= word;
      reg_code_wdata <= code_words[word];
      @(negedge clk);
    end
    reg_code_req <= 1'b0;
    lc_tracking <= 1'b1;
    repeat (5) @(negedge clk);

    for (sample = 0; sample < SAMPLES; sample = sample + 1) begin
      load_now = sample == 3 || sample == SAMPLES / 2;
      value_i = $random(seed) % 128;
      value_q = $random(seed) % 128;
      dec_valid <= 1'b1;
      dec_trk_i <= value_i;
      dec_trk_q <= value_q;
      dec_invalid <= ($random(seed) % 700) == 0;
      lc_code_load <= load_now;
      if (load_now) begin
        lc_code_chip <= (sample == 3) ? $unsigned($random(seed)) % LENGTH : (4 * LENGTH - 2 * MF_TAPS - 20) % LENGTH;
        lc_code_frac <= {$random(seed) & 1, 31'd0};
      end
      if (sample % 97 == 0) begin
        cl_code_rate <= 32'h80000000 + ($random(seed) % 32'h04000000);
      end
      #0.5;
      if (load_now) begin
        model_chip = lc_code_chip;
        model_frac = lc_code_frac;
        previous_chip = -1;
        window_symbol = -1;
        model_armed = 1'b1;
      end
      model_sample(load_now, value_i, value_q, dec_invalid | rst_fe_busy);
      @(negedge clk);
      dec_valid <= 1'b0;
      lc_code_load <= 1'b0;
      repeat (4) @(negedge clk);

      // Release 1.1 clocked the window registers at every edge, and the outputs cannot show a
      // late update, so the window state is read directly. A front-end reset that starts between
      // strobes must spoil the open window at its first edge. It starts five cycles after a
      // sample strobe, so it spans the chip strobes of exactly the samples taken during it.
      if (!fe_reset_done && sample >= SAMPLES / 4 && u_correlators.window_open
          && !u_correlators.window_invalid && !cg_valid && !cr_dump) begin
        rst_fe_busy <= 1'b1;
        fe_reset_done = 1'b1;
        window_invalid = 1'b1;
        @(negedge clk);
        check(u_correlators.window_invalid, "window invalid at the first edge of a front-end reset");
        repeat (2) @(negedge clk);
      end else begin
        repeat (3) @(negedge clk);
      end
    end

    // tracking ends two cycles before a strobe whose prompt enters a new word
    while (!tracking_over) begin
      value_i = $random(seed) % 128;
      value_q = $random(seed) % 128;
      dec_valid <= 1'b1;
      dec_trk_i <= value_i;
      dec_trk_q <= value_q;
      dec_invalid <= 1'b0;
      #0.5;
      model_sample(1'b0, value_i, value_q, 1'b0);
      @(negedge clk);
      dec_valid <= 1'b0;
      repeat (5) @(negedge clk);
      if (model_chip / 64 != previous_chip / 64) begin
        check(u_correlators.window_open && !cg_valid && !cr_dump, "window open and no strobe as tracking ends");
        lc_tracking <= 1'b0;
        model_armed = 1'b0;
        tracking_over = 1'b1;
      end
      @(negedge clk);

      // as in release 1.1 the open window closes at the first edge without tracking
      if (tracking_over) begin
        check(!u_correlators.window_open, "window closed one edge after tracking ends");
        check(!dec_valid && !cg_valid && !cr_dump, "no strobe in the cycle after tracking ends");
      end
      @(negedge clk);
    end
    for (sample = 0; sample < 4; sample = sample + 1) begin
      dec_valid <= 1'b1;
      dec_trk_i <= $random(seed) % 128;
      dec_trk_q <= $random(seed) % 128;
      @(negedge clk);
      dec_valid <= 1'b0;
      repeat (7) @(negedge clk);
    end

    repeat (8) @(negedge clk);
    check(chips_head == chips_tail, "every sample reached the correlators");
    check(dump_head == dump_tail, "every window dumped");
    check(dump_tail > 4 && invalid_dumps > 0, "windows and invalid windows were exercised");
    check(SYMBOLS * MF_TAPS == LENGTH || tails > 0, "tail samples were exercised");
    check(fe_reset_done, "a front-end reset inside a window was exercised");

    $display("trk_code T=%0d L=%0d: %0d windows, %0d passed, %0d failed", MF_TAPS, LENGTH, dump_tail, passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_code failed");
    end
    $finish;
  end

endmodule
