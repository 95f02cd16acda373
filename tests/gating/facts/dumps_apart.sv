// the correlators dump at least 64 cycles apart (assumed by the fact
// loop_update_in_window)
module fact (
  input wire        clk,
  input wire        rst_trk_n,
  input wire [4:0]  cfg_code_log2,
  input wire        dec_valid,
  input wire [7:0]  dec_trk_i,
  input wire [7:0]  dec_trk_q,
  input wire        dec_invalid,
  input wire        rst_fe_busy,
  input wire        lc_code_load,
  input wire [15:0] lc_code_chip,
  input wire [31:0] lc_code_frac,
  input wire        lc_tracking,
  input wire [31:0] cl_code_rate,
  input wire        cm_trk_rvalid,
  input wire [63:0] cm_trk_rdata
);

  wire        cn_valid;
  wire [15:0] cn_chip;
  wire        cn_half;
  wire        cg_valid;
  wire        cg_early;
  wire        cg_prompt;
  wire        cg_late;
  wire        cg_start;
  wire        cg_first_half;
  wire        cg_tail;
  wire [9:0]  cg_symbol;
  wire        cr_dump;
  wire [15:0] chip;
  wire        last_bit;
  wire        select_valid;
  wire        select_entered;
  wire [7:0]  select_chip;
  wire        window_open;

  code_nco u_code_nco (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (cfg_code_log2),
    .dec_valid     (dec_valid),
    .lc_code_load  (lc_code_load),
    .lc_code_chip  (lc_code_chip),
    .lc_code_frac  (lc_code_frac),
    .cl_code_rate  (cl_code_rate),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .chip          (chip)
  );

  code_generator u_code_generator (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (1'b0),
    .cfg_code_log2 (cfg_code_log2),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .cg_code_req   (),
    .cg_code_addr  (),
    .cm_trk_rvalid (cm_trk_rvalid),
    .cm_trk_rdata  (cm_trk_rdata),
    .cg_valid      (cg_valid),
    .cg_early      (cg_early),
    .cg_prompt     (cg_prompt),
    .cg_late       (cg_late),
    .cg_start      (cg_start),
    .cg_first_half (cg_first_half),
    .cg_tail       (cg_tail),
    .cg_symbol     (cg_symbol),
    .last_bit      (last_bit),
    .select_valid  (select_valid),
    .select_entered (select_entered),
    .select_chip   (select_chip)
  );

  correlators u_correlators (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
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
    .cr_e_i        (),
    .cr_e_q        (),
    .cr_p_i        (),
    .cr_p_q        (),
    .cr_l_i        (),
    .cr_l_q        (),
    .cr_p1_i       (),
    .cr_p1_q       (),
    .cr_p2_i       (),
    .cr_p2_q       (),
    .cr_symbol     (),
    .cr_invalid    (),
    .window_open   (window_open)
  );

  // steps as in the gating proofs: clk toggles, inputs change where it rises
  reg started = 1'b0;
  reg clk_before = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
  end

  wire rising = started && clk && !clk_before;

  // cycles since the last strobe and since the last dump
  reg [3:0] strobe_age = 4'd8;
  reg [6:0] dump_age = 7'd64;

  always @($global_clock) begin
    if (started && !clk) strobe_age <= dec_valid ? 4'd1 : (strobe_age == 4'd8 ? 4'd8 : strobe_age + 4'd1);
    if (!rst_trk_n) begin
      dump_age <= 7'd64;
    end else if (started && !clk) begin
      dump_age <= cr_dump ? 7'd1 : (dump_age == 7'd64 ? 7'd64 : dump_age + 7'd1);
    end
  end

  always @($global_clock) begin
    if (started) assume(clk != $past(clk));
    if (started && !rising) begin
      assume(!rst_trk_n || $past(rst_trk_n));
      assume(cfg_code_log2 == $past(cfg_code_log2));
      assume(dec_valid == $past(dec_valid));
      assume(dec_trk_i == $past(dec_trk_i));
      assume(dec_trk_q == $past(dec_trk_q));
      assume(dec_invalid == $past(dec_invalid));
      assume(rst_fe_busy == $past(rst_fe_busy));
      assume(lc_code_load == $past(lc_code_load));
      assume(lc_code_chip == $past(lc_code_chip));
      assume(lc_code_frac == $past(lc_code_frac));
      assume(cl_code_rate == $past(cl_code_rate));
      assume(cm_trk_rvalid == $past(cm_trk_rvalid));
      assume(cm_trk_rdata == $past(cm_trk_rdata));
    end
    if (started && !rising && rst_trk_n) assume(lc_tracking == $past(lc_tracking));
  end

  // CODE_LOG2 as the register file clamps it (the fact code_length_in_range),
  // strobes eight cycles apart (the fact decimated_strobes_apart), a code load
  // only with a strobe, and lc_tracking low with no code load under the
  // tracker reset and moving only where clk rises (the three asserted in the
  // lock_control gating proof).
  always @* begin
    if (!started) assume(!clk && !rst_trk_n);
    assume(cfg_code_log2 >= 5'd7 && cfg_code_log2 <= 5'd16);
    if (rising && dec_valid) assume(strobe_age == 4'd8);
    assume(!lc_code_load || dec_valid);
    if (!rst_trk_n) assume(!lc_tracking && !lc_code_load);
  end

  always @* begin
    if (rising && rst_trk_n && cr_dump) assert(dump_age == 7'd64);
  end

  // Invariants, so that induction closes at a small depth. A window that a
  // start opened stays open only without a code load and while tracking, so
  // its chip index moves at most one chip a strobe from the start's chip, a
  // multiple of 128, and no start can follow within eight strobes. A write of
  // CODE_LOG2 while tracking masks only bits 7 and up, so it needs no
  // condition.
  wire closing = lc_code_load || !lc_tracking;
  wire restart = cg_valid && cg_start;
  reg [6:0] restart_age = 7'd64;
  reg [3:0] samples = 4'd0;

  always @($global_clock) begin
    if (!rst_trk_n) begin
      restart_age <= 7'd64;
      samples <= 4'd0;
    end else if (started && !clk) begin
      restart_age <= closing ? 7'd64 : (restart ? 7'd1 : (restart_age == 7'd64 ? 7'd64 : restart_age + 7'd1));
      samples <= restart ? 4'd0 : (dec_valid && samples != 4'd15 ? samples + 4'd1 : samples);
    end
  end

  wire recent = restart_age != 7'd64;

  always @* begin
    if (rising) assert(strobe_age >= 4'd1 && strobe_age <= 4'd8);
    if (rising && rst_trk_n) begin
      assert(restart_age >= 7'd1 && restart_age <= 7'd64 && dump_age >= 7'd1 && dump_age <= 7'd64);
      if (recent) assert(window_open);
      if (window_open) assert(dump_age + 7'd1 >= restart_age);
      if (restart && window_open) assert(!recent);

      // the strobe pipeline
      if (cn_valid) assert(strobe_age == 4'd1);
      if (select_valid) assert(strobe_age == 4'd2);
      if (cg_valid) assert(strobe_age == 4'd3);
      if (strobe_age >= 4'd2) assert(last_bit == cn_chip[0]);
      if (select_valid) assert(select_chip == cn_chip[7:0]);
      if (cg_valid && cg_start) assert(cn_chip[6:0] == 7'd0);

      // an open window since its start
      if (recent) begin
        assert(samples <= 4'd8);
        if (samples == 4'd0) assert(strobe_age == (restart_age >= 7'd5 ? 4'd8 : restart_age[3:0] + 4'd3));
        if (samples != 4'd0) assert(restart_age >= {samples, 3'd0} - 7'd3 + {3'd0, strobe_age});
        assert(cn_chip[6:0] <= {3'd0, samples});
        assert(chip[6:0] >= cn_chip[6:0] && chip[6:0] <= cn_chip[6:0] + 7'd1);
        if (cn_valid && last_bit != cn_chip[0]) assert(cn_chip[6:0] != 7'd0);
        if (select_valid && select_entered) assert(select_chip[6:0] != 7'd0 || samples == 4'd0);
        if (cg_valid && cg_start) assert(samples == 4'd0);
      end
    end
  end

endmodule
