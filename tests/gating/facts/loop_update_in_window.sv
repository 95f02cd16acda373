// a loop update reaches lock control only while the window steps run, in LOST
// or with carrier_clear, so that pl_update never opens its root gate alone
// (assumed by the lock_control variant updates)
module fact (
  input wire        clk,
  input wire        rst_trk_n,

  input wire        cfg_run,
  input wire [4:0]  cfg_code_log2,
  input wire [7:0]  cfg_dwell_segs,
  input wire [7:0]  cfg_acq_thresh,
  input wire [8:0]  cfg_search_start,
  input wire [4:0]  cfg_pilot_spacing,
  input wire [3:0]  cfg_verify_dwells,
  input wire [15:0] cfg_fll_thresh,
  input wire [15:0] cfg_lock_thresh,
  input wire [7:0]  cfg_sync_pilots,
  input wire [3:0]  cfg_sym_shift,
  input wire [7:0]  cfg_fll_gain,
  input wire [7:0]  cfg_pll_gain1,
  input wire [7:0]  cfg_pll_gain2,

  input wire        smp_fifo_error,
  input wire        dec_valid,
  input wire [16:0] dec_index,

  input wire        ps_done,
  input wire [31:0] ps_max,
  input wire [31:0] ps_second,
  input wire [31:0] ps_mean,
  input wire [7:0]  ps_n,
  input wire [2:0]  ps_d,
  input wire [15:0] ps_k,
  input wire [16:0] ps_j0,
  input wire [8:0]  ps_window,
  input wire        ps_invalid,

  input wire        mf_dwell_start,
  input wire [8:0]  mf_dwell_window,

  input wire        cr_dump,
  input wire [18:0] cr_p_i,
  input wire [18:0] cr_p_q,
  input wire [18:0] cr_p1_i,
  input wire [18:0] cr_p1_q,
  input wire [18:0] cr_p2_i,
  input wire [18:0] cr_p2_q,
  input wire [9:0]  cr_symbol,
  input wire        cr_invalid,

  input wire [15:0] pl_error,

  input wire        pm_lc_gnt,
  input wire        pm_lc_rvalid,
  input wire [15:0] pm_lc_rdata
);

  wire        lc_tracking;
  wire        lc_fll_mode;
  wire        lc_carrier_load;
  wire [31:0] lc_carrier_value;
  wire        lc_pilot_known;
  wire        lc_pilot_bit;
  wire        lc_polarity;
  wire        lc_pilot_req;
  wire        pl_update;
  wire [2:0]  step;
  wire [2:0]  state;
  wire        carrier_clear;
  wire [3:0]  count;
  wire [3:0]  request_count;
  wire [2:0]  return_count;
  wire [13:0] stage;

  // The loop error is left free rather than taken from the Costas loop, which
  // keeps the CORDIC out of the proof and covers every error that it gives.
  lock_control u_lock_control (
    .clk               (clk),
    .rst_trk_n         (rst_trk_n),
    .scan_en           (1'b0),
    .cfg_run           (cfg_run),
    .cfg_code_log2     (cfg_code_log2),
    .cfg_dwell_segs    (cfg_dwell_segs),
    .cfg_acq_thresh    (cfg_acq_thresh),
    .cfg_search_start  (cfg_search_start),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .cfg_verify_dwells (cfg_verify_dwells),
    .cfg_fll_thresh    (cfg_fll_thresh),
    .cfg_lock_thresh   (cfg_lock_thresh),
    .cfg_sync_pilots   (cfg_sync_pilots),
    .cfg_sym_shift     (cfg_sym_shift),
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
    .mf_dwell_start    (mf_dwell_start),
    .mf_dwell_window   (mf_dwell_window),
    .lc_search_enable  (),
    .lc_search_window  (),
    .lc_search_return  (),
    .lc_search_repeat  (),
    .lc_search_start   (),
    .lc_code_load      (),
    .lc_code_chip      (),
    .lc_code_frac      (),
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
    .lc_pilot_addr     (),
    .pm_lc_gnt         (pm_lc_gnt),
    .pm_lc_rvalid      (pm_lc_rvalid),
    .pm_lc_rdata       (pm_lc_rdata),
    .lc_symbol_valid   (),
    .lc_symbol         (),
    .lc_state          (),
    .lc_lock           (),
    .lc_candidate      (),
    .lc_lock_count     (),
    .lc_symbol_count   (),
    .lc_detect         (),
    .lc_lock_gained    (),
    .lc_lock_lost      (),
    .lock              (),
    .step              (step),
    .state             (state),
    .carrier_clear     (carrier_clear),
    .count             (count),
    .request_count     (request_count),
    .return_count      (return_count)
  );

  costas_loop u_costas_loop (
    .clk               (clk),
    .rst_trk_n         (rst_trk_n),
    .scan_en           (1'b0),
    .cfg_fll_gain      (cfg_fll_gain),
    .cfg_pll_gain1     (cfg_pll_gain1),
    .cfg_pll_gain2     (cfg_pll_gain2),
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
    .cr_p1_i           (cr_p1_i),
    .cr_p1_q           (cr_p1_q),
    .cr_p2_i           (cr_p2_i),
    .cr_p2_q           (cr_p2_q),
    .cr_invalid        (cr_invalid),
    .pl_carrier_adjust (),
    .pl_carrier_next   (),
    .pl_update         (pl_update),
    .pl_error          (),
    .stage             (stage)
  );

  // steps as in the gating proofs: clk toggles, inputs change where it rises
  reg started = 1'b0;
  reg clk_before = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
  end

  wire rising = started && clk && !clk_before;

  // cycles since the last dump, and pilot reads in flight
  reg [6:0] dump_age = 7'd64;
  reg [2:0] pilot_requests = 3'd0;
  reg [1:0] cycles_since_reset = 2'd0;

  always @($global_clock) begin
    if (!rst_trk_n) begin
      dump_age <= 7'd64;
      pilot_requests <= 3'd0;
      cycles_since_reset <= 2'd0;
    end else if (started && !clk) begin
      dump_age <= cr_dump ? 7'd1 : (dump_age == 7'd64 ? 7'd64 : dump_age + 7'd1);
      pilot_requests <= {pilot_requests[1:0], lc_pilot_req};
      if (cycles_since_reset != 2'd3) cycles_since_reset <= cycles_since_reset + 2'd1;
    end
  end

  always @($global_clock) begin
    if (started) assume(clk != $past(clk));
    if (started && !rising) begin
      assume(!rst_trk_n || $past(rst_trk_n));
      assume(cfg_run == $past(cfg_run));
      assume(cfg_code_log2 == $past(cfg_code_log2));
      assume(cfg_dwell_segs == $past(cfg_dwell_segs));
      assume(cfg_acq_thresh == $past(cfg_acq_thresh));
      assume(cfg_search_start == $past(cfg_search_start));
      assume(cfg_pilot_spacing == $past(cfg_pilot_spacing));
      assume(cfg_verify_dwells == $past(cfg_verify_dwells));
      assume(cfg_fll_thresh == $past(cfg_fll_thresh));
      assume(cfg_lock_thresh == $past(cfg_lock_thresh));
      assume(cfg_sync_pilots == $past(cfg_sync_pilots));
      assume(cfg_sym_shift == $past(cfg_sym_shift));
      assume(cfg_fll_gain == $past(cfg_fll_gain));
      assume(cfg_pll_gain1 == $past(cfg_pll_gain1));
      assume(cfg_pll_gain2 == $past(cfg_pll_gain2));
      assume(smp_fifo_error == $past(smp_fifo_error));
      assume(dec_valid == $past(dec_valid));
      assume(dec_index == $past(dec_index));
      assume(ps_done == $past(ps_done));
      assume(ps_max == $past(ps_max));
      assume(ps_second == $past(ps_second));
      assume(ps_mean == $past(ps_mean));
      assume(ps_n == $past(ps_n));
      assume(ps_d == $past(ps_d));
      assume(ps_k == $past(ps_k));
      assume(ps_j0 == $past(ps_j0));
      assume(ps_window == $past(ps_window));
      assume(ps_invalid == $past(ps_invalid));
      assume(mf_dwell_start == $past(mf_dwell_start));
      assume(mf_dwell_window == $past(mf_dwell_window));
      assume(cr_p_i == $past(cr_p_i));
      assume(cr_p_q == $past(cr_p_q));
      assume(cr_p1_i == $past(cr_p1_i));
      assume(cr_p1_q == $past(cr_p1_q));
      assume(cr_p2_i == $past(cr_p2_i));
      assume(cr_p2_q == $past(cr_p2_q));
      assume(cr_symbol == $past(cr_symbol));
      assume(cr_invalid == $past(cr_invalid));
      assume(pl_error == $past(pl_error));
      assume(pm_lc_gnt == $past(pm_lc_gnt));
      assume(pm_lc_rdata == $past(pm_lc_rdata));
    end

    // the dump and the pilot read valid move only where clk rises, and no dump
    // comes under the tracker reset (asserted in the correlators and pilot
    // memory gating proofs)
    if (started && !rising && rst_trk_n) assume(cr_dump == $past(cr_dump));
    if (started && !rising && rst_trk_n) assume(pm_lc_rvalid == $past(pm_lc_rvalid));
  end

  // Dumps come at least 64 cycles apart (the fact dumps_apart), more than the
  // longest window sequence of lock control (47 cycles). The pilot memory
  // returns a read three cycles after its request (the fact
  // pilot_read_latency).
  always @* begin
    if (!started) assume(!clk && !rst_trk_n);
    if (!rst_trk_n) assume(!cr_dump);
    if (rising && rst_trk_n) assume(!cr_dump || dump_age == 7'd64);
    if (rising && rst_trk_n && cycles_since_reset == 2'd3) assume(pm_lc_rvalid == pilot_requests[2]);
  end

  always @* begin
    if (started) assert(!pl_update || step != 3'd0 || state == 3'd6 || carrier_clear);
  end

  // Invariants, so that induction closes at a small depth. Every step of a
  // window falls at a fixed age of its dump, the pilot reads included, and the
  // last step ends 47 cycles after the dump. The update token of the Costas
  // loop sits in the steps PILOTS and SYMBOL of the same window, or in the one
  // cycle that leaves tracking.
  wire [6:0] age = dump_age;
  wire [3:0] in_flight = {pilot_requests, lc_pilot_req};
  wire tracking = state == 3'd3 || state == 3'd4 || state == 3'd5;
  wire leaving = (state == 3'd0 || state == 3'd6) && carrier_clear && step == 3'd0;

  always @* begin
    if (rising && rst_trk_n) begin
      assert(age >= 7'd1 && age <= 7'd64 && step <= 3'd6);
      if (step != 3'd0) assert(age >= 7'd3 ? cycles_since_reset == 2'd3 : cycles_since_reset >= age);

      // PILOTS, SYMBOL, DECIDE
      if (step == 3'd1) begin
        assert(count <= 4'd9 && age == count + 7'd1 && !lc_pilot_req);
        assert((age < 7'd2 || !pilot_requests[0]) && (age < 7'd3 || !pilot_requests[1])
               && (age < 7'd4 || !pilot_requests[2]));
      end
      if (step == 3'd2) assert(count <= 4'd9 && age == count + 7'd11 && in_flight == 4'd0);
      if (step == 3'd3) assert(age == 7'd21 && in_flight == 4'd0);

      // SYNC, eight reads three cycles each
      if (step == 3'd4) begin
        assert(age >= 7'd22 && age <= 7'd33);
        assert(request_count == (age >= 7'd30 ? 7'd8 : age - 7'd22));
        assert(return_count == (age >= 7'd26 ? age - 7'd26 : 7'd0));
        assert(lc_pilot_req == (age >= 7'd23 && age <= 7'd30));
        assert(pilot_requests[0] == (age >= 7'd24 && age <= 7'd31));
        assert(pilot_requests[1] == (age >= 7'd25 && age <= 7'd32));
        assert(pilot_requests[2] == (age >= 7'd26 && age <= 7'd33));
      end

      // CHOOSE, PREDICT
      if (step == 3'd5) assert(count <= 4'd8 && age == count + 7'd34 && in_flight == 4'd0 && request_count == 4'd0);
      if (step >= 3'd6) begin
        assert(age >= 7'd22 && request_count <= 4'd1);
        if (request_count == 4'd0) assert((age == 7'd22 || age == 7'd34 || age == 7'd43) && in_flight == 4'd0);
        if (request_count == 4'd1) begin
          assert(in_flight == 4'd1 || in_flight == 4'd2 || in_flight == 4'd4 || in_flight == 4'd8);
          assert(!lc_pilot_req || age <= 7'd44);
          assert(!pilot_requests[0] || age <= 7'd45);
          assert(!pilot_requests[1] || age <= 7'd46);
          assert(!pilot_requests[2] || age <= 7'd47);
        end
      end

      // update token
      assert(stage == 14'd0 || (age >= 7'd1 && age <= 7'd14 && stage == 14'd1 << (age - 7'd1)));
      if (stage != 14'd0) assert((tracking && (step == 3'd1 || step == 3'd2)) || leaving);
      if (pl_update) assert(age == 7'd15 && ((tracking && step == 3'd2) || leaving));
    end
  end

endmodule
