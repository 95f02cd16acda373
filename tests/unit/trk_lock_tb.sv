`timescale 1ns / 10ps

module trk_lock_tb;

  localparam MF_TAPS = 128;
  localparam CODE_LOG2 = 10;
  localparam SYMBOLS = 8;
  localparam SPACING = 2;
  localparam PILOTS = 4;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.34 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  integer cycle = 0;

  // the first 30 failures are shown, and after them the first of every other message
  reg [1023:0] failed_labels [0:63];
  integer failed_kinds = 0;

  task check(input condition, input [1023:0] label);
    integer kind;
    reg known;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        known = 1'b0;
        for (kind = 0; kind < failed_kinds; kind = kind + 1) begin
          known = known | (failed_labels[kind] == label);
        end
        if (failed < 30 || !known) begin
          $display("FAIL at cycle %0d: %0s", cycle, label);
        end
        if (!known && failed_kinds < 64) begin
          failed_labels[failed_kinds] = label;
          failed_kinds = failed_kinds + 1;
        end
      end
    end
  endtask

  reg         cfg_run = 1'b0;
  reg  [3:0]  cfg_verify_dwells = 4'd1;
  reg  [8:0]  cfg_search_start = 9'd5;
  reg  [7:0]  cfg_sync_pilots = 8'd8;
  reg  [4:0]  cfg_pilot_spacing = 5'd2;
  reg         smp_fifo_error = 1'b0;
  reg         dec_valid = 1'b0;
  reg  [16:0] dec_index = 17'd0;
  reg         ps_done = 1'b0;
  reg  [31:0] ps_max = 32'd0;
  reg  [31:0] ps_second = 32'd0;
  reg  [31:0] ps_mean = 32'd0;
  reg  [7:0]  ps_n = 8'd0;
  reg  [2:0]  ps_d = 3'd0;
  reg  [15:0] ps_k = 16'd0;
  reg  [16:0] ps_j0 = 17'd0;
  reg  [8:0]  ps_window = 9'd0;
  reg         ps_invalid = 1'b0;
  reg         cr_dump = 1'b0;
  reg  [18:0] cr_p_i = 19'd0;
  reg  [18:0] cr_p_q = 19'd0;
  reg  [9:0]  cr_symbol = 10'd0;
  reg         cr_invalid = 1'b0;
  reg         pl_update = 1'b0;
  reg  [15:0] pl_error = 16'd0;
  reg         reg_pilot_req = 1'b0;
  reg  [7:0]  reg_pilot_addr = 8'd0;
  reg  [15:0] reg_pilot_wdata = 16'd0;

  wire        lc_search_enable;
  wire [8:0]  lc_search_window;
  wire        lc_search_return;
  wire        lc_search_repeat;
  wire        lc_search_start;
  wire        lc_code_load;
  wire [15:0] lc_code_chip;
  wire [31:0] lc_code_frac;
  wire        lc_tracking;
  wire        lc_fll_mode;
  wire        lc_carrier_load;
  wire [31:0] lc_carrier_value;
  wire        lc_pilot_known;
  wire        lc_pilot_bit;
  wire        lc_polarity;
  wire        lc_pilot_req;
  wire [7:0]  lc_pilot_addr;
  wire        pm_lc_gnt;
  wire        pm_lc_rvalid;
  wire [15:0] pm_lc_rdata;
  wire        lc_symbol_valid;
  wire [9:0]  lc_symbol;
  wire [2:0]  lc_state;
  wire        lc_lock;
  wire [2:0]  lc_candidate;
  wire [3:0]  lc_lock_count;
  wire [15:0] lc_symbol_count;
  wire        lc_detect;
  wire        lc_lock_gained;
  wire        lc_lock_lost;
  wire        lock;

  lock_control #(.MF_TAPS(MF_TAPS)) u_lock (
    .clk               (clk),
    .rst_trk_n         (rst_n),
    .scan_en           (1'b0),
    .cfg_run           (cfg_run),
    .cfg_code_log2     (5'd10),
    .cfg_dwell_segs    (8'd2),
    .cfg_acq_thresh    (8'd96),
    .cfg_search_start  (cfg_search_start),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .cfg_verify_dwells (cfg_verify_dwells),
    .cfg_fll_thresh    (16'd1024),
    .cfg_lock_thresh   (16'd256),
    .cfg_sync_pilots   (cfg_sync_pilots),
    .cfg_sym_shift     (4'd6),
    .smp_fifo_error    (smp_fifo_error),
    .dec_valid         (dec_valid),
    .dec_index         (dec_index),
    .ps_done           (ps_done),
    .ps_max            (ps_max),
    .ps_second         (ps_second),
    .ps_mean           (ps_mean),
    .ps_n              (ps_n),
    .ps_d              (ps_d),
    .ps_k              (ps_k),
    .ps_j0             (ps_j0),
    .ps_window         (ps_window),
    .ps_invalid        (ps_invalid),
    .mf_dwell_start    (1'b0),
    .mf_dwell_window   (9'd0),
    .lc_search_enable  (lc_search_enable),
    .lc_search_window  (lc_search_window),
    .lc_search_return  (lc_search_return),
    .lc_search_repeat  (lc_search_repeat),
    .lc_search_start   (lc_search_start),
    .lc_code_load      (lc_code_load),
    .lc_code_chip      (lc_code_chip),
    .lc_code_frac      (lc_code_frac),
    .lc_tracking       (lc_tracking),
    .lc_fll_mode       (lc_fll_mode),
    .lc_carrier_load   (lc_carrier_load),
    .lc_carrier_value  (lc_carrier_value),
    .lc_pilot_known    (lc_pilot_known),
    .lc_pilot_bit      (lc_pilot_bit),
    .lc_polarity       (lc_polarity),
    .cr_dump           (cr_dump),
    .cr_p_i            (cr_p_i),
    .cr_p_q            (cr_p_q),
    .cr_symbol         (cr_symbol),
    .cr_invalid        (cr_invalid),
    .pl_update         (pl_update),
    .pl_error          (pl_error),
    .lc_pilot_req      (lc_pilot_req),
    .lc_pilot_addr     (lc_pilot_addr),
    .pm_lc_gnt         (pm_lc_gnt),
    .pm_lc_rvalid      (pm_lc_rvalid),
    .pm_lc_rdata       (pm_lc_rdata),
    .lc_symbol_valid   (lc_symbol_valid),
    .lc_symbol         (lc_symbol),
    .lc_state          (lc_state),
    .lc_lock           (lc_lock),
    .lc_candidate      (lc_candidate),
    .lc_lock_count     (lc_lock_count),
    .lc_symbol_count   (lc_symbol_count),
    .lc_detect         (lc_detect),
    .lc_lock_gained    (lc_lock_gained),
    .lc_lock_lost      (lc_lock_lost),
    .lock              (lock)
  );

  wire        pm_reg_gnt;
  wire        pm_reg_rvalid;
  wire [15:0] pm_reg_rdata;
  wire        pilot_men;
  wire        pilot_wen;
  wire        pilot_ren;
  wire [7:0]  pilot_addr;
  wire [15:0] pilot_din;
  wire [15:0] pilot_dout;

  pilot_memory u_pilot (
    .clk             (clk),
    .rst_core_n      (rst_n),
    .scan_en         (1'b0),
    .lc_pilot_req    (lc_pilot_req),
    .lc_pilot_addr   (lc_pilot_addr),
    .pm_lc_gnt       (pm_lc_gnt),
    .pm_lc_rvalid    (pm_lc_rvalid),
    .pm_lc_rdata     (pm_lc_rdata),
    .reg_pilot_req   (reg_pilot_req),
    .reg_pilot_we    (1'b1),
    .reg_pilot_addr  (reg_pilot_addr),
    .reg_pilot_wdata (reg_pilot_wdata),
    .pm_reg_gnt      (pm_reg_gnt),
    .pm_reg_rvalid   (pm_reg_rvalid),
    .pm_reg_rdata    (pm_reg_rdata),
    .pilot_men       (pilot_men),
    .pilot_wen       (pilot_wen),
    .pilot_ren       (pilot_ren),
    .pilot_addr      (pilot_addr),
    .pilot_din       (pilot_din),
    .pilot_dout      (pilot_dout)
  );

  sram_256x16 u_ram_pilot (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .men       (pilot_men),
    .wen       (pilot_wen),
    .ren       (pilot_ren),
    .addr      (pilot_addr),
    .din       (pilot_din),
    .dout      (pilot_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (16'd0)
  );

  // decimated strobe and sample index
  integer phase = 0;

  always @(negedge clk) begin
    phase = (phase + 1) % 8;
    dec_valid <= phase == 0;
    if (phase == 1) begin
      dec_index <= dec_index + 17'd1;
    end
  end

  // events seen by the bench
  integer detects = 0;
  integer returns = 0;
  integer starts = 0;
  integer loads = 0;
  integer gained = 0;
  integer lost = 0;
  integer symbols_seen = 0;
  reg [9:0] last_symbol = 10'd0;
  reg [15:0] load_chip = 16'd0;
  reg [31:0] load_frac = 32'd0;
  reg [16:0] load_index = 17'd0;
  reg [31:0] carrier_value = 32'd0;
  reg carrier_loaded = 1'b0;
  integer carrier_loads = 0;

  integer error_cycle = 0;
  reg error_seen = 1'b0;
  integer pilot_returns = 0;
  integer last_return = 0;
  integer closed_returns = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && smp_fifo_error) begin
      error_cycle = cycle;
      error_seen = 1'b1;
    end
    if (rst_n) begin
      detects = detects + lc_detect;
      returns = returns + lc_search_return;
      starts = starts + lc_search_start;
      gained = gained + lc_lock_gained;
      lost = lost + lc_lock_lost;
      if (lc_code_load) begin
        check(dec_valid, "code load with the strobe");
        loads = loads + 1;
        load_chip = lc_code_chip;
        load_frac = lc_code_frac;
        load_index = dec_index;
      end
      if (lc_carrier_load) begin
        carrier_value = lc_carrier_value;
        carrier_loaded = 1'b1;
        carrier_loads = carrier_loads + 1;
      end
      if (lc_symbol_valid) begin
        symbols_seen = symbols_seen + 1;
        last_symbol = lc_symbol;
      end
      if (pm_lc_rvalid) begin
        pilot_returns = pilot_returns + 1;
        last_return = cycle;
        // read at the gate's pin, because the gate can receive less than unit_enable
        closed_returns = closed_returns + !u_lock.u_unit_gate.enable;
      end
    end
  end

  // cycle of the last loss and the LOST states seen, sampled between edges
  integer lost_cycle = 0;
  integer lost_states = 0;
  integer track_states = 0;
  integer sync_states = 0;
  integer lock_after_error = 0;

  always @(negedge clk) begin
    if (rst_n && lc_lock_lost) begin
      lost_cycle = cycle;
    end
    if (rst_n && lc_state == 3'd6) begin
      lost_states = lost_states + 1;
    end
    if (rst_n && lc_state == 3'd5) begin
      track_states = track_states + 1;
    end
    if (rst_n && lc_state == 3'd4) begin
      sync_states = sync_states + 1;
    end
    if (rst_n && error_seen && lock) begin
      lock_after_error = lock_after_error + 1;
    end
  end

  reg [15:0] pilot_words [0:255];

  function pilot_bit(input integer index);
    pilot_bit = pilot_words[(index % 4096) / 16][index % 16];
  endfunction

  task dwell_result(input [31:0] maximum, input [31:0] second, input [31:0] mean, input [7:0] n,
                    input [2:0] d, input [15:0] k, input [16:0] j0, input [8:0] window, input invalid);
    begin
      ps_done <= 1'b1;
      ps_max <= maximum;
      ps_second <= second;
      ps_mean <= mean;
      ps_n <= n;
      ps_d <= d;
      ps_k <= k;
      ps_j0 <= j0;
      ps_window <= window;
      ps_invalid <= invalid;
      @(negedge clk);
      ps_done <= 1'b0;
      ps_max <= 32'hx;
      ps_n <= 8'hx;
      repeat (12) @(negedge clk);
    end
  endtask

  // one correlator window: the dump, the carrier loop update 15 cycles later, then time to decide
  integer pilot_checks = 0;

  task track_window(input integer k, input integer prompt_i, input integer prompt_q, input invalid,
                    input [15:0] error, input check_known, input expect_known, input expect_bit);
    begin
      cr_symbol <= k;
      cr_p_i <= prompt_i;
      cr_p_q <= prompt_q;
      cr_invalid <= invalid;
      cr_dump <= 1'b1;
      #0.5;
      if (check_known) begin
        check(lc_pilot_known == expect_known, "pilot known for the dumped window");
        if (expect_known) begin
          check(lc_pilot_bit == expect_bit, "pilot bit for the dumped window");
          pilot_checks = pilot_checks + 1;
        end
      end
      @(negedge clk);
      cr_dump <= 1'b0;
      repeat (14) @(negedge clk);
      pl_update <= 1'b1;
      pl_error <= error;
      @(negedge clk);
      pl_update <= 1'b0;
      repeat (100) @(negedge clk);
    end
  endtask

  integer index;
  integer window;
  integer k;
  integer period;
  integer first_period;
  integer frame_period;
  integer expected_count;
  integer symbol_value;
  integer prompt;
  integer half_chips;
  integer seed = 9;
  integer lost_before;
  integer dump_cycle;
  integer count_loss_delay;
  integer offset;
  integer variant;
  integer stop_cycle;
  integer sweep_request;
  integer sweep_end;

  // soft symbol at SYM_SHIFT 6
  function [9:0] soft_symbol(input integer prompt_i, input negative);
    integer value;
    begin
      value = (negative ? -prompt_i : prompt_i) >>> 6;
      value = value > 511 ? 511 : (value < -512 ? -512 : value);
      soft_symbol = value[9:0];
    end
  endfunction

  // A FIFO error pulse and one window, the error offset cycles after the dump (negative: before
  // it). As in the core, the dump and the loop update come only while lock control tracks.
  integer symbols_before;
  integer count_before;
  integer gained_before;
  integer track_lost_before;
  integer returns_before;

  task window_near_error(input integer symbol_k, input integer prompt_i, input integer prompt_q, input invalid,
                         input [15:0] error, input integer error_offset, input with_window);
    integer relative;
    reg dumped;
    begin
      dumped = 1'b0;
      error_seen = 1'b0;
      lock_after_error = 0;
      lost_states = 0;
      track_states = 0;
      sync_states = 0;
      symbols_before = symbols_seen;
      count_before = lc_symbol_count;
      gained_before = gained;
      track_lost_before = lost;
      returns_before = pilot_returns;
      for (relative = error_offset < 0 ? error_offset : 0; relative <= 40; relative = relative + 1) begin
        smp_fifo_error <= relative == error_offset;
        cr_dump <= 1'b0;
        pl_update <= 1'b0;
        if (relative == 0 && with_window && lc_tracking) begin
          cr_symbol <= symbol_k;
          cr_p_i <= prompt_i;
          cr_p_q <= prompt_q;
          cr_invalid <= invalid;
          cr_dump <= 1'b1;
          dumped = 1'b1;
        end
        if (relative == 15 && dumped && lc_tracking) begin
          pl_update <= 1'b1;
          pl_error <= error;
        end
        @(negedge clk);
      end
      smp_fifo_error <= 1'b0;
      cr_dump <= 1'b0;
      pl_update <= 1'b0;
      repeat (60) @(negedge clk);
    end
  endtask

  // The window machine decides 21 cycles after the dump and is idle again after one predict
  // step, 4 cycles more with the next window's pilot bit read in track, 12 more with the eight
  // candidate reads of a sync pilot, and 9 more again for the candidate choice.
  localparam IDLE_PLAIN = 23;
  localparam IDLE_READ = 27;
  localparam IDLE_SYNC = 35;
  localparam IDLE_CHOICE = 44;
  localparam IDLE_CHOICE_READ = 48;

  // LOST 13 cycles after the error if the machine is idle then, at the decision of a window
  // dumped up to 12 cycles after the error, or else when the machine is idle again
  function integer lost_due(input integer error_offset, input with_window, input integer idle);
    begin
      lost_due = 13;
      if (with_window && error_offset >= -12) begin
        if (21 - error_offset >= 13) begin
          lost_due = 21 - error_offset;
        end else if (idle - error_offset > 13) begin
          lost_due = idle - error_offset;
        end
      end
    end
  endfunction

  // every pilot bit read after the window returns before LOST, none when LOST comes at the decision
  task check_reads(input integer error_offset, input integer reads, input [511:0] label);
    begin
      if (error_offset >= -12 && 21 - error_offset >= 13) begin
        reads = 0;
      end
      check(pilot_returns - returns_before == reads && (reads == 0 || last_return < lost_cycle), label);
    end
  endtask

  // delays from the error to LOST by situation, seen and due
  integer longest [0:6];
  integer longest_offset [0:6];
  integer longest_due [0:6];
  integer expected_delay;
  integer situation;

  function [319:0] situation_name(input integer number);
    case (number)
      0: situation_name = "data window in track";
      1: situation_name = "pilot window in track";
      2: situation_name = "sync pilot";
      3: situation_name = "last sync pilot";
      4: situation_name = "last sync pilot, pilot bit read next";
      5: situation_name = "fourth small FLL error in pull-in";
      default: situation_name = "16th window of pull-in";
    endcase
  endfunction

  task note_delay(input integer number, input integer error_offset, input integer due);
    begin
      $display("FIFO error %0d cycles after a dump, %0s: LOST %0d cycles after the error", error_offset,
               situation_name(number), lost_cycle - error_cycle);
      if (lost_cycle - error_cycle > longest[number]) begin
        longest[number] = lost_cycle - error_cycle;
        longest_offset[number] = error_offset;
      end
      if (due > longest_due[number]) begin
        longest_due[number] = due;
      end
    end
  endtask

  integer step_window;

  task start_pullin;
    begin
      cfg_run <= 1'b0;
      repeat (3) @(negedge clk);
      cfg_run <= 1'b1;
      repeat (3) @(negedge clk);
      dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd24000, 9'd44, 1'b0);
      repeat (10) @(negedge clk);
    end
  endtask

  // a new pull-in, its first first_weak windows below LOCK_THRESH, then pilot sync on the
  // first pilot with the polarity asked for (SYNC_PILOTS is 1 here)
  task enter_track(input negative, input integer first_weak);
    begin
      start_pullin;
      for (step_window = 0; step_window < 4; step_window = step_window + 1) begin
        track_window(k % SYMBOLS, step_window < first_weak ? 100 : 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      for (step_window = 0; step_window < 4 && lc_state == 3'd4; step_window = step_window + 1) begin
        prompt = 3000;
        if ((k % SYMBOLS) % SPACING == 0) begin
          prompt = (pilot_bit((k % SYMBOLS) / SPACING) ^ negative) ? -3000 : 3000;
        end
        track_window(k % SYMBOLS, prompt, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
    end
  endtask

  // good windows in track up to a lock count of 15 and lock
  task fill_lock;
    begin
      for (step_window = 0; step_window < 8 && !(lock && lc_lock_count == 4'd15); step_window = step_window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
    end
  endtask

  // the next window a data window (odd k) or a pilot
  task align_window(input data);
    begin
      if (((k % SYMBOLS) % SPACING != 0) != data) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
    end
  endtask

  // a new pilot sync with a counted pilot window next
  task reach_sync_pilot;
    begin
      start_pullin;
      for (step_window = 0; step_window < 4; step_window = step_window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      align_window(1'b0);
      check(lc_state == 3'd4 && (k % SYMBOLS) % SPACING == 0, "pilot sync at a pilot window before RUN = 0");
    end
  endtask

  // track with lock, the next window a data window whose decision reads the pilot bit after it
  task reach_track_read;
    begin
      enter_track(1'b0, 0);
      fill_lock;
      align_window(1'b1);
      check(lc_state == 3'd5 && lock && (k % SYMBOLS) % SPACING != 0, "track at a data window before a pilot for RUN = 0");
    end
  endtask

  // One window with RUN written 0 from stop cycles after the dump on, or never when stop is
  // negative. A value sampled at relative cycle r is the one that the edge ending cycle r acts
  // on, so whatever the stop edge sets is seen from stop + 1 on.
  integer first_request;
  integer last_pilot_return;
  integer pilot_requests;
  integer run_returns;
  integer busy_after_stop;
  integer lock_after_stop;
  integer known_after_stop;
  integer symbols_after_stop;
  integer closed_before;

  task window_run_stop(input integer symbol_k, input integer prompt_i, input integer prompt_q, input integer stop);
    integer relative;
    reg dumped;
    begin
      dumped = 1'b0;
      first_request = -1;
      last_pilot_return = -1;
      pilot_requests = 0;
      run_returns = 0;
      busy_after_stop = 0;
      lock_after_stop = 0;
      known_after_stop = 0;
      symbols_after_stop = 0;
      symbols_before = symbols_seen;
      gained_before = gained;
      track_lost_before = lost;
      closed_before = closed_returns;
      carrier_loads = 0;
      for (relative = 0; relative <= 60; relative = relative + 1) begin
        if (lc_pilot_req) begin
          first_request = first_request < 0 ? relative : first_request;
          pilot_requests = pilot_requests + 1;
        end
        if (pm_lc_rvalid) begin
          last_pilot_return = relative;
          run_returns = run_returns + 1;
        end
        if (stop >= 0 && relative > stop) begin
          busy_after_stop = busy_after_stop + (lc_state != 3'd0);
          lock_after_stop = lock_after_stop + (lock || lc_lock);
          known_after_stop = known_after_stop + lc_pilot_known;
        end
        // a window decided at the stop edge still gives its symbol
        if (stop >= 0 && relative > stop + 1) begin
          symbols_after_stop = symbols_after_stop + lc_symbol_valid;
        end
        cfg_run <= stop < 0 || relative < stop;
        cr_dump <= 1'b0;
        pl_update <= 1'b0;
        if (relative == 0 && lc_tracking) begin
          cr_symbol <= symbol_k;
          cr_p_i <= prompt_i;
          cr_p_q <= prompt_q;
          cr_invalid <= 1'b0;
          cr_dump <= 1'b1;
          dumped = 1'b1;
        end
        if (relative == 15 && dumped && lc_tracking) begin
          pl_update <= 1'b1;
          pl_error <= 16'd10;
        end
        @(negedge clk);
      end
      cr_dump <= 1'b0;
      pl_update <= 1'b0;
    end
  endtask

  // what RUN = 0 leaves behind, labelled by its cycle from the first request
  reg [1023:0] stop_label;
  reg [511:0] stop_place;

  task check_run_stop(input integer stop, input integer request, input [127:0] situation);
    begin
      if (stop >= request) begin
        $sformat(stop_place, "RUN = 0 at request +%0d, %0s", stop - request, situation);
      end else begin
        $sformat(stop_place, "RUN = 0 at request -%0d, %0s", request - stop, situation);
      end
      $sformat(stop_label, "pilot return with the root gate open, %0s", stop_place);
      check(closed_returns == closed_before, stop_label);
      $sformat(stop_label, "idle from the write on, %0s", stop_place);
      check(busy_after_stop == 0 && lc_state == 3'd0 && !lc_tracking, stop_label);
      $sformat(stop_label, "lock low from the write on, %0s", stop_place);
      check(lock_after_stop == 0 && !lock, stop_label);
      $sformat(stop_label, "no symbol or lock pulse after the write, %0s", stop_place);
      check(symbols_after_stop == 0 && gained == gained_before && lost == track_lost_before, stop_label);
      $sformat(stop_label, "one carrier clear, %0s", stop_place);
      check(carrier_loads == 1 && carrier_value == 32'd0, stop_label);
      $sformat(stop_label, "no pilot bit taken, %0s", stop_place);
      check(known_after_stop == 0 && !lc_pilot_known, stop_label);
    end
  endtask

  initial begin
    for (situation = 0; situation < 7; situation = situation + 1) begin
      longest[situation] = 0;
      longest_offset[situation] = 0;
      longest_due[situation] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (index = 0; index < 256; index = index + 1) begin
      pilot_words[index] = $random(seed);
      reg_pilot_req <= 1'b1;
      reg_pilot_addr <= index;
      reg_pilot_wdata <= pilot_words[index];
      @(negedge clk);
    end
    reg_pilot_req <= 1'b0;
    repeat (4) @(negedge clk);
    check(lc_state == 3'd0 && !lc_search_enable && !lc_tracking && lc_lock_count == 4'd0, "idle after reset");

    // search starts at SEARCH_START
    cfg_run <= 1'b1;
    repeat (3) @(negedge clk);
    check(lc_state == 3'd1 && lc_search_enable && !lc_search_repeat, "search");
    check(lc_search_window == 9'd5 && starts == 1, "search start pulse at SEARCH_START");

    // no detection: a weak peak, then a peak too close to the second, then an invalid dwell
    dwell_result(32'd1000, 32'd100, 32'd200, 8'd10, 3'd1, 16'd640, 17'd3000, 9'd5, 1'b0);
    dwell_result(32'd100000, 32'd81000, 32'd100, 8'd10, 3'd1, 16'd640, 17'd3512, 9'd7, 1'b0);
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd10, 3'd1, 16'd640, 17'd4024, 9'd9, 1'b1);
    check(lc_state == 3'd1 && detects == 0, "no detection on weak, ambiguous or invalid dwells");

    // a detection that fails verification on its Doppler bin (two bins away)
    dwell_result(32'd100000, 32'd79000, 32'd100, 8'd100, 3'd6, 16'd1408, 17'd4536, 9'd11, 1'b0);
    check(lc_state == 3'd2 && lc_search_repeat && returns == 1 && detects == 1, "verify after a detection");
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd100, 3'd4, 16'd1664, 17'd5304, 9'd15, 1'b0);
    check(lc_state == 3'd1 && detects == 2, "failed verification returns to search");

    // a detection, a stale dwell from before the return, then a passing verify dwell
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd100, 3'd6, 16'd1920, 17'd6000, 9'd17, 1'b0);
    check(lc_state == 3'd2 && returns == 2, "second verify");
    dwell_result(32'd1, 32'd1, 32'd100, 8'd3, 3'd0, 16'd2176, 17'd6256, 9'd19, 1'b0);
    check(lc_state == 3'd2, "dwell started before the return is ignored");
    // the neighbouring Doppler bin still verifies
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd102, 3'd7, 16'd2432, 17'd6768, 9'd21, 1'b0);
    check(lc_state == 3'd3 && lc_tracking && lc_fll_mode && !lc_search_enable, "pull-in after verification");
    check(loads == 1 && lc_lock_count == 4'd8, "code load and lock count 8");

    // the loaded phase is (H + J) in half chips, H = 2K - J0 - n + 2T - 2
    half_chips = (2 * 2432 - 6768 - 102 + 2 * MF_TAPS - 2 + load_index + 4 * 2048) % 2048;
    check(load_chip == half_chips / 2 && load_frac == (half_chips % 2) * 32'h80000000, "loaded code phase");
    check(carrier_loaded && carrier_value == 32'd25165824, "carrier offset of bin 7, from the last verify dwell");

    // pull-in: four windows with a small FLL error, one large in between restarts the count
    k = 3;
    track_window(k, 3000, 2000, 1'b0, 16'd500, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    track_window(k, 3000, 2000, 1'b0, 16'hf000, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    for (window = 0; window < 3; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, -2000, 1'b0, -16'sd900, 1'b0, 1'b0, 1'b0);
      k = k + 1;
      check(lc_state == 3'd3, "still pulling in");
    end
    track_window(k % SYMBOLS, 3000, 2000, 1'b0, 16'd1023, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    check(lc_state == 3'd4 && !lc_fll_mode && lc_lock_count == 4'd14, "pilot sync after four small errors");

    // pilot sync: the signal is frame period 5 at the first pilot, inverted
    period = 0;
    first_period = -1;
    for (window = 0; window < 40 && lc_state == 3'd4; window = window + 1) begin
      if (k % SYMBOLS == 0) begin
        period = period + 1;
      end
      if ((k % SYMBOLS) % SPACING == 0 && first_period < 0) begin
        first_period = period;
      end
      frame_period = (5 + period - first_period) % 8;
      prompt = 5000;
      if ((k % SYMBOLS) % SPACING == 0 && pilot_bit(frame_period * PILOTS + (k % SYMBOLS) / SPACING) == 1'b0) begin
        prompt = -5000;
      end
      track_window(k % SYMBOLS, prompt, 100, 1'b0, 16'd10, 1'b1, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd5 && lc_candidate == 3'd5 && lc_polarity, "track with candidate 5 and negative polarity");
    check(lc_lock_count == 4'd15 && !lock, "lock waits for a window in track");

    // track: pilots known ahead of their dumps, data symbols sent, lock rises
    expected_count = 0;
    for (window = 0; window < 24; window = window + 1) begin
      if (k % SYMBOLS == 0) begin
        period = period + 1;
      end
      frame_period = (5 + period - first_period) % 8;
      prompt = -3000 - 2000 * window;
      if ((k % SYMBOLS) % SPACING == 0) begin
        prompt = pilot_bit(frame_period * PILOTS + (k % SYMBOLS) / SPACING) ? 5000 : -5000;
      end
      track_window(k % SYMBOLS, prompt, 100, window == 9,
                   16'd10, window != 0, (k % SYMBOLS) % SPACING == 0,
                   pilot_bit(frame_period * PILOTS + (k % SYMBOLS) / SPACING));
      if ((k % SYMBOLS) % SPACING != 0 && window != 9) begin
        expected_count = expected_count + 1;
        symbol_value = (-prompt) >>> 6;
        symbol_value = symbol_value > 511 ? 511 : symbol_value;
        check(last_symbol == symbol_value[9:0], "soft symbol value");
      end
      check(symbols_seen == expected_count, "one symbol per valid data window");
      if (window == 0) begin
        check(lock && lc_lock && gained == 1, "lock rises in track");
      end
      k = k + 1;
    end
    check(lc_symbol_count == expected_count && pilot_checks > 8, "symbol count and pilot checks");

    // weak windows drain the lock count, then lost and a new search at SEARCH_START
    starts = 0;
    for (window = 0; window < 8; window = window + 1) begin
      track_window(k % SYMBOLS, 100, 50, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lost == 1 && !lock && lc_state == 3'd1 && starts == 1, "lost, then search again");
    check(lc_search_window == 9'd5 && carrier_value == 32'd0, "search restarts at SEARCH_START");

    // straight to pull-in without verification, then a FIFO error loses the signal
    cfg_verify_dwells <= 4'd0;
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd2, 16'd640, 17'd9000, 9'd31, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3 && loads == 2 && carrier_value == 32'hff000000, "pull-in at once, carrier of bin 2");
    smp_fifo_error <= 1'b1;
    @(negedge clk);
    smp_fifo_error <= 1'b0;
    repeat (20) @(negedge clk);
    check(lost == 2 && lc_state == 3'd1, "FIFO error in tracking goes to lost");
    check(lost_cycle - error_cycle == 13, "LOST 13 cycles after a FIFO error in pull-in");

    // one counted pilot ties every candidate at |a_c| = 1, so the lowest candidate wins
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd12000, 9'd33, 1'b0);
    repeat (10) @(negedge clk);
    cfg_sync_pilots <= 8'd1;
    k = 4;
    for (window = 0; window < 4; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd4, "pilot sync again");
    prompt = pilot_bit((k % SYMBOLS) / SPACING) ? -3000 : 3000;
    track_window(k % SYMBOLS, prompt, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
    check(lc_state == 3'd5 && lc_candidate == 3'd0 && !lc_polarity, "a tie goes to the lowest candidate");

    // RUN cleared returns to idle, with one carrier load
    carrier_loads = 0;
    cfg_run <= 1'b0;
    repeat (3) @(negedge clk);
    check(lc_state == 3'd0 && !lc_search_enable, "idle when RUN is cleared");
    repeat (10) @(negedge clk);
    check(carrier_loads == 1 && carrier_value == 32'd0, "one carrier clear on leaving TRACK for IDLE");

    // RUN cleared two cycles into a search
    cfg_run <= 1'b1;
    repeat (2) @(negedge clk);
    check(lc_state == 3'd1, "search again");
    carrier_loads = 0;
    cfg_run <= 1'b0;
    repeat (12) @(negedge clk);
    check(lc_state == 3'd0 && carrier_loads == 1, "one carrier clear on leaving SEARCH for IDLE");

    // a pull-in drained by weak windows shows the count 0 that lost lock, until the next pull-in
    cfg_run <= 1'b1;
    repeat (3) @(negedge clk);
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd14000, 9'd35, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3 && lc_lock_count == 4'd8, "pull-in with lock count 8");
    lost_before = lost;
    lost_states = 0;
    for (window = 0; window < 4; window = window + 1) begin
      dump_cycle = cycle;
      track_window(k % SYMBOLS, 100, 50, 1'b0, 16'd5000, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    count_loss_delay = lost_cycle - dump_cycle;
    check(lost == lost_before + 1 && lost_states == 1 && lc_state == 3'd1, "pull-in lost at a lock count of 0");
    check(lc_lock_count == 4'd0, "lock count 0 after a loss in pull-in");
    dwell_result(32'd1000, 32'd100, 32'd200, 8'd10, 3'd1, 16'd640, 17'd15000, 9'd5, 1'b0);
    repeat (200) @(negedge clk);
    check(lc_state == 3'd1 && lc_lock_count == 4'd0, "lock count 0 held in search");

    // from track, the count falls 15, 13, ..., 1 and then 0 at the losing window
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd16000, 9'd37, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3 && lc_lock_count == 4'd8, "next pull-in loads 8");
    for (window = 0; window < 4; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    for (window = 0; window < 8 && lc_state == 3'd4; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    for (window = 0; window < 4; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd5 && lc_lock_count == 4'd15, "track with lock count 15");
    lost_before = lost;
    for (window = 0; window < 7; window = window + 1) begin
      track_window(k % SYMBOLS, 100, 50, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd5 && lc_lock_count == 4'd1 && lost == lost_before, "track at lock count 1");
    track_window(k % SYMBOLS, 100, 50, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    check(lost == lost_before + 1 && lc_state == 3'd1, "track lost from lock count 1");
    check(lc_lock_count == 4'd0, "lock count 0 after a loss in track");
    repeat (200) @(negedge clk);
    check(lc_lock_count == 4'd0, "lock count 0 held after the loss in track");

    // a strong envelope with FLL errors of an eighth of a turn or more ends pull-in in LOST at
    // its 16th window. an invalid window and a run of three small errors count among the 16,
    // and one near window at the end is not enough
    cfg_run <= 1'b0;
    repeat (3) @(negedge clk);
    cfg_run <= 1'b1;
    repeat (3) @(negedge clk);
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd18000, 9'd39, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3, "pull-in for the window bound");
    lost_before = lost;
    lost_states = 0;
    starts = 0;
    for (window = 1; window <= 15; window = window + 1) begin
      if (window == 5) begin
        track_window(k % SYMBOLS, 0, 0, 1'b1, 16'd0, 1'b0, 1'b0, 1'b0);
      end else if (window >= 10 && window <= 12) begin
        track_window(k % SYMBOLS, 3000, 2000, 1'b0, 16'd100, 1'b0, 1'b0, 1'b0);
      end else begin
        track_window(k % SYMBOLS, 3000, 2000, 1'b0, window % 2 ? 16'd9000 : -16'sd9000, 1'b0, 1'b0, 1'b0);
      end
      k = k + 1;
      check(lc_state == 3'd3 && lost == lost_before, "pull-in kept through window 15 of the bound");
    end
    check(lc_lock_count == 4'd15, "strong windows fill the lock count in pull-in");
    dump_cycle = cycle;
    track_window(k % SYMBOLS, 3000, 2000, 1'b0, 16'd2000, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    check(lost == lost_before + 1 && lost_states == 1, "LOST at the 16th window of pull-in");
    check(lost_cycle - dump_cycle == count_loss_delay, "loss at the 16th window's decision");
    check(lc_state == 3'd1 && starts == 1 && lc_search_window == 9'd5 && !lc_tracking,
          "search again at SEARCH_START after the window bound");
    check(lc_lock_count == 4'd15, "lock count of the window that reached the bound");

    // the handover at the 16th window's update wins over the bound
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd20000, 9'd41, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3 && lc_lock_count == 4'd8, "pull-in again, count of windows restarted");
    lost_before = lost;
    lost_states = 0;
    for (window = 1; window <= 16; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 2000, 1'b0, window >= 13 ? 16'd100 : 16'd3000, 1'b0, 1'b0, 1'b0);
      k = k + 1;
      if (window < 16) begin
        check(lc_state == 3'd3 && lost == lost_before, "pull-in kept before the handover");
      end
    end
    check(lc_state == 3'd4 && !lc_fll_mode && lost == lost_before && lost_states == 0,
          "pilot sync at the 16th window, no loss");
    for (window = 0; window < 4; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check((lc_state == 3'd4 || lc_state == 3'd5) && lost == lost_before, "no loss after a handover at the bound");

    // FLL errors above FLL_THRESH but below an eighth of a turn in the last four windows hand
    // over at the 16th window's decision
    cfg_run <= 1'b0;
    repeat (3) @(negedge clk);
    cfg_run <= 1'b1;
    repeat (3) @(negedge clk);
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd21000, 9'd42, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3, "pull-in for a near handover");
    lost_before = lost;
    lost_states = 0;
    for (window = 1; window <= 16; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 2000, 1'b0, window <= 12 ? 16'd9000 : (window % 2 ? 16'd8000 : -16'sd8000),
                   1'b0, 1'b0, 1'b0);
      k = k + 1;
      if (window < 16) begin
        check(lc_state == 3'd3 && lost == lost_before, "pull-in kept before the near handover");
      end
    end
    check(lc_state == 3'd4 && !lc_fll_mode && lost == lost_before && lost_states == 0,
          "pilot sync at the 16th window after four near windows");

    // an early handover leaves the bound behind, and tracking goes on past 16 windows
    cfg_run <= 1'b0;
    repeat (3) @(negedge clk);
    cfg_run <= 1'b1;
    repeat (3) @(negedge clk);
    dwell_result(32'd100000, 32'd100, 32'd100, 8'd40, 3'd4, 16'd640, 17'd22000, 9'd43, 1'b0);
    repeat (10) @(negedge clk);
    check(lc_state == 3'd3, "pull-in for an early handover");
    lost_before = lost;
    for (window = 1; window <= 24; window = window + 1) begin
      track_window(k % SYMBOLS, 3000, 0, 1'b0, window <= 2 ? 16'd3000 : 16'd100, 1'b0, 1'b0, 1'b0);
      k = k + 1;
      if (window == 6) begin
        check(lc_state == 3'd4, "pilot sync after the sixth window");
      end
    end
    check(lc_state == 3'd5 && lost == lost_before, "track 24 windows after the start of pull-in");

    // a data window in track whose own decision empties the lock count sends its symbol
    enter_track(1'b1, 0);
    fill_lock;
    check(lc_state == 3'd5 && lock && lc_lock_count == 4'd15 && lc_polarity, "track with lock before a loss by the count");
    align_window(1'b0);
    for (window = 0; window < 7; window = window + 1) begin
      track_window(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd5 && lc_lock_count == 4'd1 && (k % SYMBOLS) % SPACING != 0, "data window next at lock count 1");
    lost_before = lost;
    symbols_before = symbols_seen;
    count_before = lc_symbol_count;
    track_window(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    check(symbols_seen == symbols_before + 1 && last_symbol == soft_symbol(5000, 1'b1),
          "symbol of the data window that empties the lock count");
    check(lc_symbol_count == count_before + 1, "symbol count steps for the window that empties the lock count");
    check(lost == lost_before + 1 && lc_state == 3'd1 && !lock && lc_lock_count == 4'd0,
          "LOST with lock low and count 0 after a data window");

    // a pilot window that empties the count sends nothing
    enter_track(1'b0, 0);
    fill_lock;
    align_window(1'b1);
    for (window = 0; window < 7; window = window + 1) begin
      track_window(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
      k = k + 1;
    end
    check(lc_state == 3'd5 && lc_lock_count == 4'd1 && (k % SYMBOLS) % SPACING == 0, "pilot window next at lock count 1");
    lost_before = lost;
    symbols_before = symbols_seen;
    count_before = lc_symbol_count;
    track_window(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, 1'b0, 1'b0, 1'b0);
    k = k + 1;
    check(symbols_seen == symbols_before && lc_symbol_count == count_before, "no symbol from the pilot window that empties the count");
    check(lost == lost_before + 1 && lc_state == 3'd1 && lc_lock_count == 4'd0, "LOST with count 0 after a pilot window");

    // a FIFO error near the dump of a data window in track: the window is decided in full, a good
    // one at 15 and a bad one at 13, lock falls at the error, and LOST follows the decision
    for (offset = -12; offset <= 20; offset = offset + 1) begin
      for (variant = 0; variant < 2; variant = variant + 1) begin
        enter_track(offset < 0, 0);
        fill_lock;
        align_window(1'b1);
        window_near_error(k % SYMBOLS, 5000, variant ? 4000 : 100, 1'b0, 16'd10, offset, 1'b1);
        k = k + 1;
        if (variant == 0) begin
          note_delay(0, offset, lost_due(offset, 1'b1, IDLE_READ));
        end
        check_reads(offset, 1, "next pilot bit returned before LOST in track");
        check(symbols_seen == symbols_before + 1 && last_symbol == soft_symbol(5000, offset < 0),
              "symbol of a data window dumped near a FIFO error");
        check(lc_symbol_count == count_before + 1, "symbol count of a data window dumped near a FIFO error");
        check(lost == track_lost_before + 1 && lost_states == 1 && lc_state == 3'd1, "one LOST after a FIFO error in track");
        check(lost_cycle - error_cycle == lost_due(offset, 1'b1, IDLE_READ), "LOST at the decision of a window dumped near a FIFO error");
        check(lc_lock_count == (variant ? 4'd13 : 4'd15), "lock count of a window dumped near a FIFO error");
        check(lock_after_error == 0 && !lock, "lock low from the FIFO error on");
      end
    end

    // an invalid window dumped near the error sends nothing and leaves the count
    for (offset = -12; offset <= 12; offset = offset + 12) begin
      enter_track(1'b0, 0);
      fill_lock;
      align_window(1'b1);
      window_near_error(k % SYMBOLS, 5000, 100, 1'b1, 16'd10, offset, 1'b1);
      k = k + 1;
      check(symbols_seen == symbols_before && lc_symbol_count == count_before && lc_lock_count == 4'd15,
            "nothing from an invalid window near a FIFO error");
      check(lost == track_lost_before + 1 && lost_cycle - error_cycle == lost_due(offset, 1'b1, IDLE_READ),
            "LOST at the decision of an invalid window near a FIFO error");
    end

    // a pilot window in track near the error gives its count and no symbol, and reads nothing after it
    for (offset = -12; offset <= 20; offset = offset + 1) begin
      enter_track(1'b0, 0);
      fill_lock;
      align_window(1'b0);
      window_near_error(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, offset, 1'b1);
      k = k + 1;
      expected_delay = lost_due(offset, 1'b1, IDLE_PLAIN);
      note_delay(1, offset, expected_delay);
      check(symbols_seen == symbols_before && lc_symbol_count == count_before && lc_lock_count == 4'd13,
            "pilot window near a FIFO error counted without a symbol");
      check(lost == track_lost_before + 1 && lost_states == 1 && lost_cycle - error_cycle == expected_delay
            && pilot_returns == returns_before, "LOST after a FIFO error near a pilot window in track");
    end

    // a window that brings the count to 15 while the error waits raises no lock
    for (offset = -12; offset <= 20; offset = offset + 8) begin
      enter_track(1'b0, 1);
      for (window = 0; window < 8 && lc_lock_count < 4'd14; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd5 && !lock && lc_lock_count == 4'd14, "track without lock at a count of 14");
      align_window(1'b1);
      window_near_error(k % SYMBOLS, 3000, 0, 1'b0, 16'd10, offset, 1'b1);
      k = k + 1;
      check(lock_after_error == 0 && gained == gained_before, "no lock gained while a FIFO error waits");
      check(lc_lock_count == 4'd15 && lost == track_lost_before + 1 && lost_cycle - error_cycle == lost_due(offset, 1'b1, IDLE_READ),
            "count 15 from the window decided while an error waits, then LOST");
    end

    // in pull-in, a bad window whose loop update would hand over is decided, and LOST follows
    // without pilot sync. From 16 cycles after the dump the update comes first and hands over.
    for (offset = -12; offset <= 15; offset = offset + 1) begin
      start_pullin;
      for (window = 0; window < 3; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd3 && lc_lock_count == 4'd11, "pull-in at a count of 11 after three small errors");
      window_near_error(k % SYMBOLS, 100, 0, 1'b0, 16'd0, offset, 1'b1);
      k = k + 1;
      expected_delay = lost_due(offset, 1'b1, IDLE_PLAIN);
      note_delay(5, offset, expected_delay);
      check(lost == track_lost_before + 1 && lost_states == 1 && lc_state == 3'd1 && track_states == 0,
            "LOST after a FIFO error in pull-in with a window in flight");
      check(lost_cycle - error_cycle == expected_delay && lc_lock_count == 4'd9 && symbols_seen == symbols_before,
            "pull-in window decided before LOST");
      check(sync_states == 0 && lost == track_lost_before + 1 && lost_cycle - error_cycle == expected_delay,
            "pull-in kept until LOST while a FIFO error waits");
    end

    // at the 16th window of a pull-in, near FLL errors hand over, but not while an error waits
    for (offset = -12; offset <= 21; offset = offset + 1) begin
      start_pullin;
      for (window = 1; window <= 15; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 2000, 1'b0, window <= 12 ? 16'd9000 : (window % 2 ? 16'd8000 : -16'sd8000),
                     1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd3 && lc_lock_count == 4'd15, "pull-in at its 16th window after near errors");
      window_near_error(k % SYMBOLS, 3000, 2000, 1'b0, -16'sd8000, offset, 1'b1);
      k = k + 1;
      expected_delay = lost_due(offset, 1'b1, IDLE_PLAIN);
      note_delay(6, offset, expected_delay);
      check(sync_states == 0 && lost_states == 1 && lost == track_lost_before + 1 && lost_cycle - error_cycle == expected_delay,
            "pull-in kept until LOST at its 16th window while an error waits");
    end

    // in pilot sync, an ordinary pilot is decided and read for its candidates before LOST
    cfg_sync_pilots <= 8'd2;
    for (offset = -12; offset <= 28; offset = offset + 1) begin
      start_pullin;
      for (window = 0; window < 4; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd4, "pilot sync for a FIFO error");
      align_window(1'b0);
      expected_count = lc_lock_count;
      window_near_error(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, offset, 1'b1);
      k = k + 1;
      expected_delay = lost_due(offset, 1'b1, IDLE_SYNC);
      note_delay(2, offset, expected_delay);
      check(lost == track_lost_before + 1 && lost_states == 1 && track_states == 0 && lost_cycle - error_cycle == expected_delay
            && lc_lock_count == expected_count - 2, "sync pilot decided before LOST");
      check_reads(offset, 8, "candidate reads returned before LOST in pilot sync");
    end
    cfg_sync_pilots <= 8'd1;

    // in pilot sync, the pilot that would end it is decided, and LOST follows instead of track
    for (offset = -12; offset <= 36; offset = offset + 1) begin
      start_pullin;
      for (window = 0; window < 4; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd4, "pilot sync for a FIFO error");
      align_window(1'b0);
      expected_count = lc_lock_count;
      window_near_error(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, offset, 1'b1);
      k = k + 1;
      check(lost == track_lost_before + 1 && lc_state == 3'd1 && track_states == 0,
            "LOST after a FIFO error in pilot sync, no track");
      expected_delay = lost_due(offset, 1'b1, IDLE_CHOICE);
      note_delay(3, offset, expected_delay);
      check(lost_cycle - error_cycle == expected_delay && lc_lock_count == expected_count - 2
            && symbols_seen == symbols_before, "pilot decided before LOST in pilot sync");
      check(track_states == 0 && lost_states == 1 && lost == track_lost_before + 1 && lost_cycle - error_cycle == expected_delay,
            "pilot sync kept until LOST after the last sync pilot");
      check_reads(offset, 8, "candidate reads returned before LOST in pilot sync");
    end

    // Every window is a pilot at a spacing of 1, so the last sync pilot at the end of the period
    // is followed by the next window's pilot bit read, the longest wait of the window machine.
    cfg_pilot_spacing <= 5'd1;
    for (offset = -12; offset <= 36; offset = offset + 1) begin
      k = k - k % SYMBOLS + SYMBOLS + 3;
      start_pullin;
      for (window = 0; window < 4; window = window + 1) begin
        track_window(k % SYMBOLS, 3000, 0, 1'b0, 16'd0, 1'b0, 1'b0, 1'b0);
        k = k + 1;
      end
      check(lc_state == 3'd4 && k % SYMBOLS == SYMBOLS - 1, "pilot sync at the last window of the period");
      expected_count = lc_lock_count;
      window_near_error(k % SYMBOLS, 5000, 4000, 1'b0, 16'd10, offset, 1'b1);
      k = k + 1;
      expected_delay = lost_due(offset, 1'b1, IDLE_CHOICE_READ);
      note_delay(4, offset, expected_delay);
      check(lost_cycle - error_cycle == expected_delay && lc_lock_count == expected_count - 2
            && symbols_seen == symbols_before, "pilot decided before LOST in pilot sync");
      check(track_states == 0 && lost_states == 1 && lost == track_lost_before + 1 && lost_cycle - error_cycle == expected_delay,
            "pilot sync kept until LOST after the last sync pilot");
      check_reads(offset, 9, "candidate reads and the next pilot bit returned before LOST");
    end
    cfg_pilot_spacing <= 5'd2;

    // no window in flight: LOST 13 cycles after the error, nothing sent
    enter_track(1'b0, 0);
    fill_lock;
    check(lc_state == 3'd5 && lock, "track with lock before a lone FIFO error");
    window_near_error(k % SYMBOLS, 0, 0, 1'b0, 16'd0, 0, 1'b0);
    check(lost == track_lost_before + 1 && lost_cycle - error_cycle == 13, "LOST 13 cycles after a lone FIFO error in track");
    check(symbols_seen == symbols_before && lc_symbol_count == count_before && lc_lock_count == 4'd15
          && lock_after_error == 0, "nothing sent and lock low after a lone FIFO error");

    expected_delay = 0;
    offset = 0;
    for (situation = 0; situation < 7; situation = situation + 1) begin
      $display("longest delay from a FIFO error to LOST, %0s: %0d cycles, the error %0d cycles after the dump",
               situation_name(situation), longest[situation], longest_offset[situation]);
      check(longest[situation] == longest_due[situation], "longest delay from a FIFO error to LOST");
      if (longest[situation] > expected_delay) begin
        expected_delay = longest[situation];
        offset = situation;
      end
    end
    $display("longest delay from a FIFO error to LOST: %0d cycles, %0s", expected_delay, situation_name(offset));

    // RUN = 0 in each cycle from before a window's first pilot request to after its last return,
    // on a counted sync pilot (eight candidate reads) and in track on the read of the next
    // window's pilot bit. A run without the write gives the cycles of the reads.
    cfg_sync_pilots <= 8'd2;
    reach_sync_pilot;
    window_run_stop(k % SYMBOLS, 5000, 4000, -1);
    k = k + 1;
    $display("sync pilot: requests %0d to %0d cycles after the dump, returns up to %0d", first_request,
             first_request + pilot_requests - 1, last_pilot_return);
    check(pilot_requests == 8 && run_returns == 8 && closed_returns == closed_before,
          "eight candidate reads of a sync pilot without RUN = 0");
    sweep_request = first_request;
    sweep_end = last_pilot_return + 2;
    for (stop_cycle = sweep_request - 2; stop_cycle <= sweep_end; stop_cycle = stop_cycle + 1) begin
      reach_sync_pilot;
      window_run_stop(k % SYMBOLS, 5000, 4000, stop_cycle);
      k = k + 1;
      check_run_stop(stop_cycle, sweep_request, "pilot sync");
    end
    cfg_sync_pilots <= 8'd1;

    reach_track_read;
    window_run_stop(k % SYMBOLS, 5000, 100, -1);
    k = k + 1;
    $display("next pilot bit in track: request %0d cycles after the dump, return at %0d", first_request,
             last_pilot_return);
    check(pilot_requests == 1 && run_returns == 1 && lc_pilot_known && closed_returns == closed_before,
          "next pilot bit read in track without RUN = 0");
    sweep_request = first_request;
    sweep_end = last_pilot_return + 2;
    for (stop_cycle = sweep_request - 2; stop_cycle <= sweep_end; stop_cycle = stop_cycle + 1) begin
      reach_track_read;
      window_run_stop(k % SYMBOLS, 5000, 100, stop_cycle);
      k = k + 1;
      check_run_stop(stop_cycle, sweep_request, "track");
    end
    check(closed_returns == 0, "pilot return with the root gate open, whole bench");

    cfg_run <= 1'b0;
    repeat (3) @(negedge clk);
    check(lc_state == 3'd0, "idle at the end");

    $display("trk_lock: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_lock failed");
    end
    $finish;
  end

endmodule
