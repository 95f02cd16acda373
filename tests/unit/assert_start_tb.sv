`timescale 1ns / 1ps

module assert_start_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b1;

  always #4.34 clk = !clk;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // before their first reset the units run from their start state (X in a
  // four-state simulator, zero or random in a two-state one) under inputs
  // that break their assertions, such as a second matched filter output
  // inside the eight bins, a grant that was never asked for or a symbol in
  // every cycle. none of this may fail an assertion. with +late the same
  // inputs come after the reset, where they must fail the run
  reg       bad = 1'b0;
  reg [3:0] tick = 4'd0;

  always @(posedge clk) begin
    tick <= tick + 4'd1;
  end

  // tracking drops for one cycle between a dump and its update
  wire tracking = bad && tick != 4'd8;

  // acquisition
  wire        mf_valid;
  wire        dc_valid;
  wire [23:0] dc_mag;
  wire [7:0]  dc_n;
  wire [2:0]  dc_d;
  wire        dc_first;
  wire        dc_last;
  wire        mf_code_req;
  wire        ig_valid;
  wire [3:0]  integ_men;

  doppler_combiner u_doppler_combiner (
    .clk        (clk),
    .rst_acq_n  (rst_n),
    .scan_en    (1'b0),
    .mf_valid   (bad),
    .mf_psum_i  (72'd0),
    .mf_psum_q  (72'd0),
    .mf_n       (8'd0),
    .mf_first   (1'b0),
    .mf_last    (1'b0),
    .mf_k       (16'd0),
    .mf_j0      (17'd0),
    .mf_window  (9'd0),
    .mf_invalid (1'b0),
    .dc_valid   (dc_valid),
    .dc_mag     (dc_mag),
    .dc_n       (dc_n),
    .dc_d       (dc_d),
    .dc_first   (dc_first),
    .dc_last    (dc_last),
    .dc_k       (),
    .dc_j0      (),
    .dc_window  (),
    .dc_invalid ()
  );

  integrator u_integrator (
    .clk             (clk),
    .rst_acq_n       (rst_n),
    .scan_en         (1'b0),
    .dc_valid        (bad),
    .dc_mag          (24'd0),
    .dc_n            (8'd0),
    .dc_d            (3'd2),
    .dc_first        (1'b0),
    .dc_last         (1'b0),
    .dc_k            (16'd0),
    .dc_j0           (17'd0),
    .dc_window       (9'd0),
    .dc_invalid      (1'b0),
    .lc_search_start (1'b0),
    .integ_men       (integ_men),
    .integ_wen       (),
    .integ_ren       (),
    .integ_addr      (),
    .integ_din       (),
    .integ_dout      (128'd0),
    .ig_valid        (ig_valid),
    .ig_value        (),
    .ig_n            (),
    .ig_d            (),
    .ig_last         (),
    .ig_k            (),
    .ig_j0           (),
    .ig_window       (),
    .ig_invalid      (),
    .ig_hyp_count    (),
    .ig_hyp_cycles   ()
  );

  matched_filter u_matched_filter (
    .clk               (clk),
    .rst_acq_n         (rst_n),
    .scan_en           (1'b0),
    .dec_valid         (1'b0),
    .dec_acq_i         (4'd0),
    .dec_acq_q         (4'd0),
    .dec_invalid       (1'b0),
    .dec_index         (17'd0),
    .lc_search_enable  (1'b0),
    .lc_search_window  (9'd0),
    .lc_search_return  (1'b0),
    .lc_search_repeat  (1'b0),
    .cfg_code_log2     (5'd16),
    .cfg_dwell_segs    (8'd4),
    .mf_code_req       (mf_code_req),
    .mf_code_addr      (),
    .cm_mf_gnt         (bad),
    .cm_mf_rvalid      (bad),
    .cm_mf_rdata       (64'd0),
    .mf_valid          (mf_valid),
    .mf_psum_i         (),
    .mf_psum_q         (),
    .mf_n              (),
    .mf_first          (),
    .mf_last           (),
    .mf_k              (),
    .mf_j0             (),
    .mf_window         (),
    .mf_invalid        (),
    .mf_dwell_start    (),
    .mf_dwell_window   ()
  );

  // memories
  wire cm_trk_rvalid;
  wire cm_mf_gnt;
  wire code0_men;
  wire code1_men;
  wire pm_lc_gnt;
  wire pilot_men;

  code_memory u_code_memory (
    .clk            (clk),
    .rst_core_n     (rst_n),
    .scan_en        (1'b0),
    .cg_code_req    (bad),
    .cg_code_addr   (10'd0),
    .cm_trk_rvalid  (cm_trk_rvalid),
    .cm_trk_rdata   (),
    .mf_code_req    (bad),
    .mf_code_addr   (10'd0),
    .cm_mf_gnt      (cm_mf_gnt),
    .cm_mf_rvalid   (),
    .cm_mf_rdata    (),
    .reg_code_req   (1'b0),
    .reg_code_we    (1'b0),
    .reg_code_addr  (10'd0),
    .reg_code_wdata (64'd0),
    .cm_reg_gnt     (),
    .cm_reg_rvalid  (),
    .cm_reg_rdata   (),
    .code0_men      (code0_men),
    .code0_wen      (),
    .code0_ren      (),
    .code0_addr     (),
    .code0_din      (),
    .code0_dout     (64'd0),
    .code1_men      (code1_men),
    .code1_wen      (),
    .code1_ren      (),
    .code1_addr     (),
    .code1_din      (),
    .code1_dout     (64'd0)
  );

  pilot_memory u_pilot_memory (
    .clk             (clk),
    .rst_core_n      (rst_n),
    .scan_en         (1'b0),
    .lc_pilot_req    (bad),
    .lc_pilot_addr   (8'd0),
    .pm_lc_gnt       (pm_lc_gnt),
    .pm_lc_rvalid    (),
    .pm_lc_rdata     (),
    .reg_pilot_req   (bad),
    .reg_pilot_we    (1'b0),
    .reg_pilot_addr  (8'd0),
    .reg_pilot_wdata (16'd0),
    .pm_reg_gnt      (),
    .pm_reg_rvalid   (),
    .pm_reg_rdata    (),
    .pilot_men       (pilot_men),
    .pilot_wen       (),
    .pilot_ren       (),
    .pilot_addr      (),
    .pilot_din       (),
    .pilot_dout      (16'd0)
  );

  // tracking
  wire        cn_valid;
  wire [15:0] cn_chip;
  wire        cg_code_req;
  wire        cg_valid;
  wire [31:0] cl_code_rate;
  wire [31:0] pl_carrier_adjust;
  wire [31:0] pl_carrier_next;
  wire        pl_update;
  wire [2:0]  lc_state;
  wire        lc_tracking;
  wire        lc_pilot_req;
  wire        lc_symbol_valid;

  code_nco u_code_nco (
    .clk           (clk),
    .rst_trk_n     (rst_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (5'd16),
    .dec_valid     (1'b0),
    .lc_code_load  (bad),
    .lc_code_chip  (16'd0),
    .lc_code_frac  (32'd0),
    .cl_code_rate  (32'h8000_0000),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       ()
  );

  code_generator u_code_generator (
    .clk           (clk),
    .rst_trk_n     (rst_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (5'd16),
    .lc_code_load  (bad),
    .lc_tracking   (bad),
    .cn_valid      (bad),
    .cn_chip       (16'd0),
    .cn_half       (1'b0),
    .cg_code_req   (cg_code_req),
    .cg_code_addr  (),
    .cm_trk_rvalid (1'b0),
    .cm_trk_rdata  (64'd0),
    .cg_valid      (cg_valid),
    .cg_early      (),
    .cg_prompt     (),
    .cg_late       (),
    .cg_start      (),
    .cg_first_half (),
    .cg_tail       (),
    .cg_symbol     ()
  );

  code_loop u_code_loop (
    .clk             (clk),
    .rst_trk_n       (rst_n),
    .scan_en         (1'b0),
    .cfg_dll_gain    (8'd16),
    .cfg_code_aid    (16'd472),
    .cfg_code_floor  (16'd64),
    .lc_tracking     (tracking),
    .cr_dump         (bad),
    .cr_e_i          (19'd300),
    .cr_e_q          (19'd0),
    .cr_l_i          (19'd100),
    .cr_l_q          (19'd0),
    .cr_invalid      (1'b0),
    .pl_carrier_next (32'd0),
    .cl_code_rate    (cl_code_rate)
  );

  costas_loop u_costas_loop (
    .clk               (clk),
    .rst_trk_n         (rst_n),
    .scan_en           (1'b0),
    .cfg_fll_gain      (8'd85),
    .cfg_pll_gain1     (8'd171),
    .cfg_pll_gain2     (8'd43),
    .lc_tracking       (tracking),
    .lc_fll_mode       (1'b1),
    .lc_carrier_load   (1'b0),
    .lc_carrier_value  (32'd0),
    .lc_pilot_known    (1'b0),
    .lc_pilot_bit      (1'b0),
    .lc_polarity       (1'b0),
    .cr_dump           (bad),
    .cr_p_i            (19'd500),
    .cr_p_q            (19'd100),
    .cr_p1_i           (19'd250),
    .cr_p1_q           (19'd0),
    .cr_p2_i           (19'd0),
    .cr_p2_q           (19'd250),
    .cr_invalid        (1'b0),
    .pl_carrier_adjust (pl_carrier_adjust),
    .pl_carrier_next   (pl_carrier_next),
    .pl_update         (pl_update),
    .pl_error          ()
  );

  lock_control u_lock_control (
    .clk               (clk),
    .rst_trk_n         (rst_n),
    .scan_en           (1'b0),
    .cfg_run           (1'b0),
    .cfg_code_log2     (5'd16),
    .cfg_dwell_segs    (8'd4),
    .cfg_acq_thresh    (8'd96),
    .cfg_search_start  (9'd0),
    .cfg_pilot_spacing (5'd4),
    .cfg_verify_dwells (4'd1),
    .cfg_fll_thresh    (16'd1536),
    .cfg_lock_thresh   (16'd256),
    .cfg_sync_pilots   (8'd16),
    .cfg_sym_shift     (4'd6),
    .smp_fifo_error    (1'b0),
    .dec_valid         (1'b0),
    .dec_index         (17'd0),
    .ps_done           (1'b0),
    .ps_max            (32'd0),
    .ps_second         (32'd0),
    .ps_mean           (32'd0),
    .ps_n              (8'd0),
    .ps_d              (3'd0),
    .ps_k              (16'd0),
    .ps_j0             (17'd0),
    .ps_window         (9'd0),
    .ps_invalid        (1'b0),
    .mf_dwell_start    (1'b0),
    .mf_dwell_window   (9'd0),
    .lc_search_enable  (),
    .lc_search_window  (),
    .lc_search_return  (),
    .lc_search_repeat  (),
    .lc_search_start   (),
    .lc_code_load      (),
    .lc_code_chip      (),
    .lc_code_frac      (),
    .lc_tracking       (lc_tracking),
    .lc_fll_mode       (),
    .lc_carrier_load   (),
    .lc_carrier_value  (),
    .lc_pilot_known    (),
    .lc_pilot_bit      (),
    .lc_polarity       (),
    .cr_dump           (bad),
    .cr_p_i            (19'd0),
    .cr_p_q            (19'd0),
    .cr_symbol         (10'd0),
    .cr_invalid        (1'b0),
    .pl_update         (1'b0),
    .pl_error          (16'd0),
    .lc_pilot_req      (lc_pilot_req),
    .lc_pilot_addr     (),
    .pm_lc_gnt         (1'b0),
    .pm_lc_rvalid      (1'b0),
    .pm_lc_rdata       (16'd0),
    .lc_symbol_valid   (lc_symbol_valid),
    .lc_symbol         (),
    .lc_state          (lc_state),
    .lc_lock           (),
    .lc_candidate      (),
    .lc_lock_count     (),
    .lc_symbol_count   (),
    .lc_detect         (),
    .lc_lock_gained    (),
    .lc_lock_lost      (),
    .lock              ()
  );

  // symbol port
  wire       sym_clk;
  wire       sym_valid;
  wire [9:0] sym_data;
  wire       sp_phase;

  symbol_port u_symbol_port (
    .clk             (clk),
    .rst_core_n      (rst_n),
    .rst_sym_n       (rst_n),
    .scan_en         (1'b0),
    .lc_symbol_valid (bad),
    .lc_symbol       (10'h155),
    .sym_clk         (sym_clk),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sp_phase        (sp_phase)
  );

  // idle outputs after the reset
  task automatic check_idle(input string when);
    check(!dc_valid && !ig_valid && integ_men == 4'd0, {when, ": acquisition idle"});
    check(!mf_valid && !mf_code_req, {when, ": matched filter idle"});
    check(!code0_men && !code1_men && !pilot_men && !cm_trk_rvalid && !cm_mf_gnt && !pm_lc_gnt, {when, ": memories idle"});
    check(!cn_valid && !cg_code_req && !cg_valid, {when, ": code NCO and generator idle"});
    check(cl_code_rate == 32'h8000_0000, {when, ": code rate at half a chip per sample"});
    check(pl_carrier_adjust == 32'd0 && !pl_update, {when, ": carrier loop idle"});
    check(lc_state == 3'd0 && !lc_tracking && !lc_pilot_req && !lc_symbol_valid, {when, ": lock control in IDLE"});
    check(!sym_valid, {when, ": no symbol sent"});
  endtask

  initial begin
    // before the first reset
    repeat (2) @(negedge clk);
    bad = 1'b1;
    repeat (24) @(negedge clk);
    bad = 1'b0;
    repeat (3) @(negedge clk);

    // the first reset, then idle
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    check(code0_men === 1'b0 && lc_state === 3'd0 && !sym_valid, "units in reset");
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    check_idle("after the first reset");

    // a second reset changes nothing
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    check_idle("after a second reset");

    // the assertions still hold after the reset: these inputs must fail the run
    if ($test$plusargs("late")) begin
      bad = 1'b1;
      repeat (24) @(negedge clk);
      bad = 1'b0;
      $display("late bad inputs gave no assertion failure");
      failed = failed + 1;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "assert_start_tb failed");
    end
    $finish;
  end

endmodule
