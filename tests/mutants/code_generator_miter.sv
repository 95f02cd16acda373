module code_generator_miter #(
  parameter MF_TAPS = 96
) (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,
  input  wire [4:0]  cfg_code_log2,
  input  wire        lc_code_load,
  input  wire        lc_tracking,
  input  wire        cn_valid,
  input  wire [15:0] cn_chip,
  input  wire        cn_half,
  input  wire        cm_trk_rvalid,
  input  wire [63:0] cm_trk_rdata,
  input  wire        dec_valid,
  input  wire [7:0]  dec_trk_i,
  input  wire [7:0]  dec_trk_q,
  input  wire        dec_invalid,
  input  wire        rst_fe_busy,
  input  wire        tracking_1,
  input  wire        tracking_2,
  output wire        outputs_agree,
  output wire        state_agree
);

  // side a unmutated, side b mutated
  wire        code_req_a, code_req_b;
  wire [9:0]  code_addr_a, code_addr_b;
  wire        valid_a, valid_b;
  wire        early_a, early_b;
  wire        prompt_a, prompt_b;
  wire        late_a, late_b;
  wire        start_a, start_b;
  wire        first_half_a, first_half_b;
  wire        tail_a, tail_b;
  wire [9:0]  symbol_a, symbol_b;

  code_generator #(
    .MF_TAPS (MF_TAPS)
  ) a_generator (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
    .cfg_code_log2 (cfg_code_log2),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .cg_code_req   (code_req_a),
    .cg_code_addr  (code_addr_a),
    .cm_trk_rvalid (cm_trk_rvalid),
    .cm_trk_rdata  (cm_trk_rdata),
    .cg_valid      (valid_a),
    .cg_early      (early_a),
    .cg_prompt     (prompt_a),
    .cg_late       (late_a),
    .cg_start      (start_a),
    .cg_first_half (first_half_a),
    .cg_tail       (tail_a),
    .cg_symbol     (symbol_a)
  );

  code_generator_mutant #(
    .MF_TAPS (MF_TAPS)
  ) b_generator (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
    .cfg_code_log2 (cfg_code_log2),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .cg_code_req   (code_req_b),
    .cg_code_addr  (code_addr_b),
    .cm_trk_rvalid (cm_trk_rvalid),
    .cm_trk_rdata  (cm_trk_rdata),
    .cg_valid      (valid_b),
    .cg_early      (early_b),
    .cg_prompt     (prompt_b),
    .cg_late       (late_b),
    .cg_start      (start_b),
    .cg_first_half (first_half_b),
    .cg_tail       (tail_b),
    .cg_symbol     (symbol_b)
  );

  wire        dump_a, dump_b;
  wire [18:0] e_i_a, e_i_b, e_q_a, e_q_b;
  wire [18:0] p_i_a, p_i_b, p_q_a, p_q_b;
  wire [18:0] l_i_a, l_i_b, l_q_a, l_q_b;
  wire [18:0] p1_i_a, p1_i_b, p1_q_a, p1_q_b;
  wire [18:0] p2_i_a, p2_i_b, p2_q_a, p2_q_b;
  wire [9:0]  cr_symbol_a, cr_symbol_b;
  wire        invalid_a, invalid_b;

  correlators a_correlators (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .rst_fe_busy   (rst_fe_busy),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cg_valid      (valid_a),
    .cg_early      (early_a),
    .cg_prompt     (prompt_a),
    .cg_late       (late_a),
    .cg_start      (start_a),
    .cg_first_half (first_half_a),
    .cg_tail       (tail_a),
    .cg_symbol     (symbol_a),
    .cr_dump       (dump_a),
    .cr_e_i        (e_i_a),
    .cr_e_q        (e_q_a),
    .cr_p_i        (p_i_a),
    .cr_p_q        (p_q_a),
    .cr_l_i        (l_i_a),
    .cr_l_q        (l_q_a),
    .cr_p1_i       (p1_i_a),
    .cr_p1_q       (p1_q_a),
    .cr_p2_i       (p2_i_a),
    .cr_p2_q       (p2_q_a),
    .cr_symbol     (cr_symbol_a),
    .cr_invalid    (invalid_a)
  );

  correlators_mutant b_correlators (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .rst_fe_busy   (rst_fe_busy),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cg_valid      (valid_b),
    .cg_early      (early_b),
    .cg_prompt     (prompt_b),
    .cg_late       (late_b),
    .cg_start      (start_b),
    .cg_first_half (first_half_b),
    .cg_tail       (tail_b),
    .cg_symbol     (symbol_b),
    .cr_dump       (dump_b),
    .cr_e_i        (e_i_b),
    .cr_e_q        (e_q_b),
    .cr_p_i        (p_i_b),
    .cr_p_q        (p_q_b),
    .cr_l_i        (l_i_b),
    .cr_l_q        (l_q_b),
    .cr_p1_i       (p1_i_b),
    .cr_p1_q       (p1_q_b),
    .cr_p2_i       (p2_i_b),
    .cr_p2_q       (p2_q_b),
    .cr_symbol     (cr_symbol_b),
    .cr_invalid    (invalid_b)
  );

  // outputs to the code memory, the loops and lock control
  assign outputs_agree = code_req_a == code_req_b && code_addr_a == code_addr_b
    && dump_a == dump_b && e_i_a == e_i_b && e_q_a == e_q_b && p_i_a == p_i_b && p_q_a == p_q_b
    && l_i_a == l_i_b && l_q_a == l_q_b && p1_i_a == p1_i_b && p1_q_a == p1_q_b
    && p2_i_a == p2_i_b && p2_q_a == p2_q_b && cr_symbol_a == cr_symbol_b && invalid_a == invalid_b;

  // Induction needs both sides to agree in every register but two groups.
  // The mutant's select_valid may be set alone only in the cycle after
  // lc_tracking fell, because armed needs lc_tracking at the edge before.
  // The output registers may differ while cg_valid is low, because the
  // correlators read them only with cg_valid.
  wire generator_agree = a_generator.load_seen == b_generator.load_seen
    && a_generator.armed == b_generator.armed && a_generator.primed == b_generator.primed
    && a_generator.last_bit == b_generator.last_bit && a_generator.current_word == b_generator.current_word
    && a_generator.fill_step == b_generator.fill_step && a_generator.request_slot == b_generator.request_slot
    && a_generator.return_slot == b_generator.return_slot
    && a_generator.word_previous == b_generator.word_previous
    && a_generator.word_current == b_generator.word_current
    && a_generator.word_next == b_generator.word_next
    && a_generator.select_entered == b_generator.select_entered
    && a_generator.select_chip == b_generator.select_chip
    && a_generator.select_symbol == b_generator.select_symbol
    && a_generator.prompt_bit == b_generator.prompt_bit && a_generator.early_bit == b_generator.early_bit
    && a_generator.early_in_next == b_generator.early_in_next && a_generator.late_bit == b_generator.late_bit
    && a_generator.late_in_previous == b_generator.late_in_previous;

  wire select_agree = (!a_generator.armed || tracking_1)
    && (!a_generator.select_valid || b_generator.select_valid)
    && (a_generator.select_valid || !b_generator.select_valid || (tracking_2 && !tracking_1));

  wire output_agree = valid_a == valid_b
    && (!valid_a || (early_a == early_b && prompt_a == prompt_b && late_a == late_b && start_a == start_b
                     && first_half_a == first_half_b && tail_a == tail_b && symbol_a == symbol_b));

  wire correlators_agree = a_correlators.sample_i == b_correlators.sample_i
    && a_correlators.sample_q == b_correlators.sample_q
    && a_correlators.sample_invalid == b_correlators.sample_invalid
    && a_correlators.window_open == b_correlators.window_open
    && a_correlators.window_invalid == b_correlators.window_invalid
    && a_correlators.window_symbol == b_correlators.window_symbol
    && a_correlators.sum_e_i == b_correlators.sum_e_i && a_correlators.sum_e_q == b_correlators.sum_e_q
    && a_correlators.sum_p_i == b_correlators.sum_p_i && a_correlators.sum_p_q == b_correlators.sum_p_q
    && a_correlators.sum_l_i == b_correlators.sum_l_i && a_correlators.sum_l_q == b_correlators.sum_l_q
    && a_correlators.sum_p1_i == b_correlators.sum_p1_i && a_correlators.sum_p1_q == b_correlators.sum_p1_q;

  assign state_agree = generator_agree && select_agree && output_agree && correlators_agree;

endmodule
