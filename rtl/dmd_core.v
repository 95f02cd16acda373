module dmd_core #(
  parameter MF_TAPS = 96
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [4:0] scan_in,
  output wire [4:0] scan_out,
  input  wire       adc_clk,
  input  wire [9:0] adc_i,
  input  wire [9:0] adc_q,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       sym_clk,
  output wire       sym_valid,
  output wire [9:0] sym_data,
  output wire       lock,
  output wire       irq,
  input  wire       bist_en,
  output wire       bist_done,
  output wire       bist_fail
);

  // unit outputs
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
  wire cap_valid;
  wire [9:0] cap_i;
  wire [9:0] cap_q;
  wire smp_valid;
  wire [9:0] smp_i;
  wire [9:0] smp_q;
  wire smp_invalid;
  wire smp_fifo_error;
  wire smp_started;
  wire [7:0] nco_cos;
  wire [7:0] nco_sin;
  wire mix_valid;
  wire [10:0] mix_i;
  wire [10:0] mix_q;
  wire mix_invalid;
  wire dec_valid;
  wire [3:0] dec_acq_i;
  wire [3:0] dec_acq_q;
  wire [7:0] dec_trk_i;
  wire [7:0] dec_trk_q;
  wire dec_invalid;
  wire [16:0] dec_index;
  wire mf_code_req;
  wire [9:0] mf_code_addr;
  wire mf_valid;
  wire [71:0] mf_psum_i;
  wire [71:0] mf_psum_q;
  wire [7:0] mf_n;
  wire mf_first;
  wire mf_last;
  wire [15:0] mf_k;
  wire [16:0] mf_j0;
  wire [8:0] mf_window;
  wire mf_invalid;
  wire mf_dwell_start;
  wire [8:0] mf_dwell_window;
  wire dc_valid;
  wire [23:0] dc_mag;
  wire [7:0] dc_n;
  wire [2:0] dc_d;
  wire dc_first;
  wire dc_last;
  wire [15:0] dc_k;
  wire [16:0] dc_j0;
  wire [8:0] dc_window;
  wire dc_invalid;
  wire [3:0] integ_men;
  wire [3:0] integ_wen;
  wire [3:0] integ_ren;
  wire [35:0] integ_addr;
  wire [127:0] integ_din;
  wire ig_valid;
  wire [31:0] ig_value;
  wire [7:0] ig_n;
  wire [2:0] ig_d;
  wire ig_last;
  wire [15:0] ig_k;
  wire [16:0] ig_j0;
  wire [8:0] ig_window;
  wire ig_invalid;
  wire [31:0] ig_hyp_count;
  wire [31:0] ig_hyp_cycles;
  wire ps_done;
  wire [31:0] ps_max;
  wire [31:0] ps_second;
  wire [31:0] ps_mean;
  wire [7:0] ps_n;
  wire [2:0] ps_d;
  wire [15:0] ps_k;
  wire [16:0] ps_j0;
  wire [8:0] ps_window;
  wire ps_invalid;
  wire cm_trk_rvalid;
  wire [63:0] cm_trk_rdata;
  wire cm_mf_gnt;
  wire cm_mf_rvalid;
  wire [63:0] cm_mf_rdata;
  wire cm_reg_gnt;
  wire cm_reg_rvalid;
  wire [63:0] cm_reg_rdata;
  wire code0_men;
  wire code0_wen;
  wire code0_ren;
  wire [8:0] code0_addr;
  wire [63:0] code0_din;
  wire code1_men;
  wire code1_wen;
  wire code1_ren;
  wire [8:0] code1_addr;
  wire [63:0] code1_din;
  wire cn_valid;
  wire [15:0] cn_chip;
  wire cn_half;
  wire cg_code_req;
  wire [9:0] cg_code_addr;
  wire cg_valid;
  wire cg_early;
  wire cg_prompt;
  wire cg_late;
  wire cg_start;
  wire cg_first_half;
  wire cg_tail;
  wire [9:0] cg_symbol;
  wire cr_dump;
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
  wire [9:0] cr_symbol;
  wire cr_invalid;
  wire [31:0] cl_code_rate;
  wire [31:0] pl_carrier_adjust;
  wire [31:0] pl_carrier_next;
  wire pl_update;
  wire [15:0] pl_error;
  wire pm_lc_gnt;
  wire pm_lc_rvalid;
  wire [15:0] pm_lc_rdata;
  wire pm_reg_gnt;
  wire pm_reg_rvalid;
  wire [15:0] pm_reg_rdata;
  wire pilot_men;
  wire pilot_wen;
  wire pilot_ren;
  wire [7:0] pilot_addr;
  wire [15:0] pilot_din;
  wire lc_search_enable;
  wire [8:0] lc_search_window;
  wire lc_search_return;
  wire lc_search_repeat;
  wire lc_search_start;
  wire lc_code_load;
  wire [15:0] lc_code_chip;
  wire [31:0] lc_code_frac;
  wire lc_tracking;
  wire lc_fll_mode;
  wire lc_carrier_load;
  wire [31:0] lc_carrier_value;
  wire lc_pilot_known;
  wire lc_pilot_bit;
  wire lc_polarity;
  wire lc_pilot_req;
  wire [7:0] lc_pilot_addr;
  wire lc_symbol_valid;
  wire [9:0] lc_symbol;
  wire [2:0] lc_state;
  wire lc_lock;
  wire [2:0] lc_candidate;
  wire [3:0] lc_lock_count;
  wire [15:0] lc_symbol_count;
  wire lc_detect;
  wire lc_lock_gained;
  wire lc_lock_lost;
  wire sp_phase;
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
  wire reg_code_req;
  wire reg_code_we;
  wire [9:0] reg_code_addr;
  wire [63:0] reg_code_wdata;
  wire reg_pilot_req;
  wire reg_pilot_we;
  wire [7:0] reg_pilot_addr;
  wire [15:0] reg_pilot_wdata;
  wire bist_sram_en;
  wire bist_men;
  wire bist_pilot_men;
  wire bist_wen;
  wire bist_ren;
  wire [8:0] bist_addr;
  wire bist_data;

  // SRAM read data, registered at the macro pins
  wire [127:0] integ_dout;
  wire [63:0]  code0_dout;
  wire [63:0]  code1_dout;
  wire [15:0]  pilot_dout;

  // scan chains are stitched after placement
  assign scan_out = 5'b00000;

  // clocks and resets
  clock_reset u_clock_reset (
    .clk           (clk),
    .adc_clk       (adc_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .spi_cs_n      (spi_cs_n),
    .reg_fe_reset  (reg_fe_reset),
    .reg_acq_reset (reg_acq_reset),
    .reg_trk_reset (reg_trk_reset),
    .sp_phase      (sp_phase),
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

  // front end
  adc_capture u_adc_capture (
    .adc_clk   (adc_clk_int),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .cap_valid (cap_valid),
    .cap_i     (cap_i),
    .cap_q     (cap_q)
  );

  sample_fifo u_sample_fifo (
    .adc_clk        (adc_clk_int),
    .rst_adc_n      (rst_adc_n),
    .cap_valid      (cap_valid),
    .cap_i          (cap_i),
    .cap_q          (cap_q),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_invalid    (smp_invalid),
    .smp_fifo_error (smp_fifo_error),
    .smp_started    (smp_started)
  );

  carrier_nco u_carrier_nco (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .cfg_carrier_freq  (cfg_carrier_freq),
    .pl_carrier_adjust (pl_carrier_adjust),
    .nco_cos           (nco_cos),
    .nco_sin           (nco_sin)
  );

  complex_mixer u_complex_mixer (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_invalid (smp_invalid),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin),
    .mix_valid   (mix_valid),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .mix_invalid (mix_invalid)
  );

  decimator u_decimator (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .mix_valid     (mix_valid),
    .mix_i         (mix_i),
    .mix_q         (mix_q),
    .mix_invalid   (mix_invalid),
    .cfg_dec_shift (cfg_dec_shift),
    .dec_valid     (dec_valid),
    .dec_acq_i     (dec_acq_i),
    .dec_acq_q     (dec_acq_q),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .dec_index     (dec_index)
  );

  // acquisition
  matched_filter #(
    .MF_TAPS (MF_TAPS)
  ) u_matched_filter (
    .clk              (clk),
    .rst_acq_n        (rst_acq_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_acq_i        (dec_acq_i),
    .dec_acq_q        (dec_acq_q),
    .dec_invalid      (dec_invalid),
    .dec_index        (dec_index),
    .lc_search_enable (lc_search_enable),
    .lc_search_window (lc_search_window),
    .lc_search_return (lc_search_return),
    .lc_search_repeat (lc_search_repeat),
    .cfg_code_log2    (cfg_code_log2),
    .cfg_dwell_segs   (cfg_dwell_segs),
    .mf_code_req      (mf_code_req),
    .mf_code_addr     (mf_code_addr),
    .cm_mf_gnt        (cm_mf_gnt),
    .cm_mf_rvalid     (cm_mf_rvalid),
    .cm_mf_rdata      (cm_mf_rdata),
    .mf_valid         (mf_valid),
    .mf_psum_i        (mf_psum_i),
    .mf_psum_q        (mf_psum_q),
    .mf_n             (mf_n),
    .mf_first         (mf_first),
    .mf_last          (mf_last),
    .mf_k             (mf_k),
    .mf_j0            (mf_j0),
    .mf_window        (mf_window),
    .mf_invalid       (mf_invalid),
    .mf_dwell_start   (mf_dwell_start),
    .mf_dwell_window  (mf_dwell_window)
  );

  doppler_combiner u_doppler_combiner (
    .clk        (clk),
    .rst_acq_n  (rst_acq_n),
    .scan_en    (scan_en),
    .mf_valid   (mf_valid),
    .mf_psum_i  (mf_psum_i),
    .mf_psum_q  (mf_psum_q),
    .mf_n       (mf_n),
    .mf_first   (mf_first),
    .mf_last    (mf_last),
    .mf_k       (mf_k),
    .mf_j0      (mf_j0),
    .mf_window  (mf_window),
    .mf_invalid (mf_invalid),
    .dc_valid   (dc_valid),
    .dc_mag     (dc_mag),
    .dc_n       (dc_n),
    .dc_d       (dc_d),
    .dc_first   (dc_first),
    .dc_last    (dc_last),
    .dc_k       (dc_k),
    .dc_j0      (dc_j0),
    .dc_window  (dc_window),
    .dc_invalid (dc_invalid)
  );

  integrator u_integrator (
    .clk             (clk),
    .rst_acq_n       (rst_acq_n),
    .scan_en         (scan_en),
    .dc_valid        (dc_valid),
    .dc_mag          (dc_mag),
    .dc_n            (dc_n),
    .dc_d            (dc_d),
    .dc_first        (dc_first),
    .dc_last         (dc_last),
    .dc_k            (dc_k),
    .dc_j0           (dc_j0),
    .dc_window       (dc_window),
    .dc_invalid      (dc_invalid),
    .lc_search_start (lc_search_start),
    .integ_men       (integ_men),
    .integ_wen       (integ_wen),
    .integ_ren       (integ_ren),
    .integ_addr      (integ_addr),
    .integ_din       (integ_din),
    .integ_dout      (integ_dout),
    .ig_valid        (ig_valid),
    .ig_value        (ig_value),
    .ig_n            (ig_n),
    .ig_d            (ig_d),
    .ig_last         (ig_last),
    .ig_k            (ig_k),
    .ig_j0           (ig_j0),
    .ig_window       (ig_window),
    .ig_invalid      (ig_invalid),
    .ig_hyp_count    (ig_hyp_count),
    .ig_hyp_cycles   (ig_hyp_cycles)
  );

  peak_search u_peak_search (
    .clk        (clk),
    .rst_acq_n  (rst_acq_n),
    .scan_en    (scan_en),
    .ig_valid   (ig_valid),
    .ig_value   (ig_value),
    .ig_n       (ig_n),
    .ig_d       (ig_d),
    .ig_last    (ig_last),
    .ig_k       (ig_k),
    .ig_j0      (ig_j0),
    .ig_window  (ig_window),
    .ig_invalid (ig_invalid),
    .ps_done    (ps_done),
    .ps_max     (ps_max),
    .ps_second  (ps_second),
    .ps_mean    (ps_mean),
    .ps_n       (ps_n),
    .ps_d       (ps_d),
    .ps_k       (ps_k),
    .ps_j0      (ps_j0),
    .ps_window  (ps_window),
    .ps_invalid (ps_invalid)
  );

  // tracking
  code_memory u_code_memory (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .cg_code_req    (cg_code_req),
    .cg_code_addr   (cg_code_addr),
    .cm_trk_rvalid  (cm_trk_rvalid),
    .cm_trk_rdata   (cm_trk_rdata),
    .mf_code_req    (mf_code_req),
    .mf_code_addr   (mf_code_addr),
    .cm_mf_gnt      (cm_mf_gnt),
    .cm_mf_rvalid   (cm_mf_rvalid),
    .cm_mf_rdata    (cm_mf_rdata),
    .reg_code_req   (reg_code_req),
    .reg_code_we    (reg_code_we),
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

  code_nco u_code_nco (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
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

  code_generator #(
    .MF_TAPS (MF_TAPS)
  ) u_code_generator (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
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
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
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

  code_loop u_code_loop (
    .clk             (clk),
    .rst_trk_n       (rst_trk_n),
    .scan_en         (scan_en),
    .cfg_dll_gain    (cfg_dll_gain),
    .cfg_code_aid    (cfg_code_aid),
    .cfg_code_floor  (cfg_code_floor),
    .lc_tracking     (lc_tracking),
    .cr_dump         (cr_dump),
    .cr_e_i          (cr_e_i),
    .cr_e_q          (cr_e_q),
    .cr_l_i          (cr_l_i),
    .cr_l_q          (cr_l_q),
    .cr_invalid      (cr_invalid),
    .pl_carrier_next (pl_carrier_next),
    .cl_code_rate    (cl_code_rate)
  );

  costas_loop u_costas_loop (
    .clk               (clk),
    .rst_trk_n         (rst_trk_n),
    .scan_en           (scan_en),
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
    .pl_carrier_adjust (pl_carrier_adjust),
    .pl_carrier_next   (pl_carrier_next),
    .pl_update         (pl_update),
    .pl_error          (pl_error)
  );

  // lock control and symbol output
  pilot_memory u_pilot_memory (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .lc_pilot_req    (lc_pilot_req),
    .lc_pilot_addr   (lc_pilot_addr),
    .pm_lc_gnt       (pm_lc_gnt),
    .pm_lc_rvalid    (pm_lc_rvalid),
    .pm_lc_rdata     (pm_lc_rdata),
    .reg_pilot_req   (reg_pilot_req),
    .reg_pilot_we    (reg_pilot_we),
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

  lock_control #(
    .MF_TAPS (MF_TAPS)
  ) u_lock_control (
    .clk               (clk),
    .rst_trk_n         (rst_trk_n),
    .scan_en           (scan_en),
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

  symbol_port u_symbol_port (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_sym_n       (rst_sym_n),
    .scan_en         (scan_en),
    .lc_symbol_valid (lc_symbol_valid),
    .lc_symbol       (lc_symbol),
    .sym_clk         (sym_clk),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sp_phase        (sp_phase)
  );

  // host interface
  spi_slave u_spi_slave (
    .spi_sck       (spi_sck_int),
    .rst_spi_n     (rst_spi_n),
    .rst_spi_bit_n (rst_spi_bit_n),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .spi_reg_wr    (spi_reg_wr),
    .spi_reg_rd    (spi_reg_rd),
    .spi_reg_taken (spi_reg_taken),
    .spi_reg_addr  (spi_reg_addr),
    .spi_reg_wdata (spi_reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata)
  );

  register_file u_register_file (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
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

  // memory test
  memory_bist u_memory_bist (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .integ_dout     (integ_dout),
    .code0_dout     (code0_dout),
    .code1_dout     (code1_dout),
    .pilot_dout     (pilot_dout),
    .bist_sram_en   (bist_sram_en),
    .bist_men       (bist_men),
    .bist_pilot_men (bist_pilot_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );
  // memories
  sram_512x32 u_ram_integ0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (integ_men[0]),
    .wen       (integ_wen[0]),
    .ren       (integ_ren[0]),
    .addr      (integ_addr[8:0]),
    .din       (integ_din[31:0]),
    .dout      (integ_dout[31:0]),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x32 u_ram_integ1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (integ_men[1]),
    .wen       (integ_wen[1]),
    .ren       (integ_ren[1]),
    .addr      (integ_addr[17:9]),
    .din       (integ_din[63:32]),
    .dout      (integ_dout[63:32]),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x32 u_ram_integ2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (integ_men[2]),
    .wen       (integ_wen[2]),
    .ren       (integ_ren[2]),
    .addr      (integ_addr[26:18]),
    .din       (integ_din[95:64]),
    .dout      (integ_dout[95:64]),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x32 u_ram_integ3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (integ_men[3]),
    .wen       (integ_wen[3]),
    .ren       (integ_ren[3]),
    .addr      (integ_addr[35:27]),
    .din       (integ_din[127:96]),
    .dout      (integ_dout[127:96]),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x64 u_ram_code0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (code0_men),
    .wen       (code0_wen),
    .ren       (code0_ren),
    .addr      (code0_addr),
    .din       (code0_din),
    .dout      (code0_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_512x64 u_ram_code1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (code1_men),
    .wen       (code1_wen),
    .ren       (code1_ren),
    .addr      (code1_addr),
    .din       (code1_din),
    .dout      (code1_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x16 u_ram_pilot (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .men       (pilot_men),
    .wen       (pilot_wen),
    .ren       (pilot_ren),
    .addr      (pilot_addr),
    .din       (pilot_din),
    .dout      (pilot_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_pilot_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({16{bist_data}})
  );

endmodule
