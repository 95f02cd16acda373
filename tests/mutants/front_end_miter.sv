module front_end_miter (
  input  wire       adc_clk,
  input  wire       clk,
  input  wire       rst_adc_n,
  input  wire       rst_core_n,
  input  wire       rst_fe_n,
  input  wire       scan_en,
  input  wire [9:0] adc_i,
  input  wire [9:0] adc_q,
  output wire       outputs_agree,
  output wire       state_agree
);

  // unmutated and mutated capture, each with its own FIFO
  wire       valid_a, valid_b;
  wire [9:0] cap_i_a, cap_i_b;
  wire [9:0] cap_q_a, cap_q_b;

  adc_capture a_capture (
    .adc_clk   (adc_clk),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .cap_valid (valid_a),
    .cap_i     (cap_i_a),
    .cap_q     (cap_q_a)
  );

  adc_capture_mutant b_capture (
    .adc_clk   (adc_clk),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .cap_valid (valid_b),
    .cap_i     (cap_i_b),
    .cap_q     (cap_q_b)
  );

  wire       smp_valid_a, smp_valid_b;
  wire [9:0] smp_i_a, smp_i_b;
  wire [9:0] smp_q_a, smp_q_b;
  wire       smp_invalid_a, smp_invalid_b;
  wire       smp_fifo_error_a, smp_fifo_error_b;
  wire       smp_started_a, smp_started_b;

  sample_fifo a_fifo (
    .adc_clk        (adc_clk),
    .rst_adc_n      (rst_adc_n),
    .cap_valid      (valid_a),
    .cap_i          (cap_i_a),
    .cap_q          (cap_q_a),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid_a),
    .smp_i          (smp_i_a),
    .smp_q          (smp_q_a),
    .smp_invalid    (smp_invalid_a),
    .smp_fifo_error (smp_fifo_error_a),
    .smp_started    (smp_started_a)
  );

  sample_fifo_mutant b_fifo (
    .adc_clk        (adc_clk),
    .rst_adc_n      (rst_adc_n),
    .cap_valid      (valid_b),
    .cap_i          (cap_i_b),
    .cap_q          (cap_q_b),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid_b),
    .smp_i          (smp_i_b),
    .smp_q          (smp_q_b),
    .smp_invalid    (smp_invalid_b),
    .smp_fifo_error (smp_fifo_error_b),
    .smp_started    (smp_started_b)
  );

  // outputs to the mixer and lock control
  assign outputs_agree = smp_valid_a == smp_valid_b && smp_i_a == smp_i_b && smp_q_a == smp_q_b
    && smp_invalid_a == smp_invalid_b && smp_fifo_error_a == smp_fifo_error_b
    && smp_started_a == smp_started_b;

  // Induction needs both sides to agree in every register, except that
  // cap_i may differ while cap_valid is low.
  wire [15:0] slot_agree;
  wire [4:0]  sync_agree;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      assign slot_agree[slot] = a_fifo.g_slot[slot].entry == b_fifo.g_slot[slot].entry;
    end
  endgenerate

  genvar pointer_bit;
  generate
    for (pointer_bit = 0; pointer_bit < 5; pointer_bit = pointer_bit + 1) begin : g_sync
      assign sync_agree[pointer_bit] =
        a_fifo.g_sync[pointer_bit].u_write_sync.stage1 == b_fifo.g_sync[pointer_bit].u_write_sync.stage1
        && a_fifo.g_sync[pointer_bit].u_write_sync.stage2 == b_fifo.g_sync[pointer_bit].u_write_sync.stage2
        && a_fifo.g_sync[pointer_bit].u_read_sync.stage1 == b_fifo.g_sync[pointer_bit].u_read_sync.stage1
        && a_fifo.g_sync[pointer_bit].u_read_sync.stage2 == b_fifo.g_sync[pointer_bit].u_read_sync.stage2;
    end
  endgenerate

  assign state_agree = valid_a == valid_b && cap_q_a == cap_q_b && (!valid_a || cap_i_a == cap_i_b)
    && a_fifo.write_count == b_fifo.write_count && a_fifo.write_gray == b_fifo.write_gray
    && a_fifo.read_gray == b_fifo.read_gray && a_fifo.read_step == b_fifo.read_step
    && a_fifo.read_count == b_fifo.read_count && a_fifo.strobe_phase == b_fifo.strobe_phase
    && &slot_agree && &sync_agree;

endmodule
