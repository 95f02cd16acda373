// two decimated strobes are at least eight cycles apart, across core resets
// too (assumed by the fact dumps_apart)
module fact (
  input wire       clk,
  input wire       adc_clk,
  input wire       rst_adc_n,
  input wire       rst_core_n,
  input wire       rst_fe_n,
  input wire       cap_valid,
  input wire [9:0] cap_i,
  input wire [9:0] cap_q,
  input wire [7:0] nco_cos,
  input wire [7:0] nco_sin,
  input wire [2:0] cfg_dec_shift
);

  wire        smp_valid;
  wire [9:0]  smp_i;
  wire [9:0]  smp_q;
  wire        smp_invalid;
  wire        mix_valid;
  wire [10:0] mix_i;
  wire [10:0] mix_q;
  wire        mix_invalid;
  wire        dec_valid;

  sample_fifo u_sample_fifo (
    .adc_clk        (adc_clk),
    .rst_adc_n      (rst_adc_n),
    .cap_valid      (cap_valid),
    .cap_i          (cap_i),
    .cap_q          (cap_q),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_invalid    (smp_invalid),
    .smp_fifo_error (),
    .smp_started    ()
  );

  complex_mixer u_complex_mixer (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .scan_en     (1'b0),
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
    .scan_en       (1'b0),
    .mix_valid     (mix_valid),
    .mix_i         (mix_i),
    .mix_q         (mix_q),
    .mix_invalid   (mix_invalid),
    .cfg_dec_shift (cfg_dec_shift),
    .dec_valid     (dec_valid),
    .dec_acq_i     (),
    .dec_acq_q     (),
    .dec_trk_i     (),
    .dec_trk_q     (),
    .dec_invalid   (),
    .dec_index     ()
  );

  // steps as in the gating proofs: clk toggles, inputs change where it rises,
  // and adc_clk toggles freely with its own inputs
  reg started = 1'b0;
  reg clk_before = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
  end

  wire rising = started && clk && !clk_before;

  always @($global_clock) begin
    if (started) assume(clk != $past(clk));
    if (started && !rising) begin
      assume(!rst_core_n || $past(rst_core_n));
      assume(!rst_fe_n || $past(rst_fe_n));
      assume(nco_cos == $past(nco_cos));
      assume(nco_sin == $past(nco_sin));
      assume(cfg_dec_shift == $past(cfg_dec_shift));
    end
  end

  always @* begin
    if (!started) assume(!clk && !rst_core_n);
  end

  // cycles since the last strobe, kept through resets
  reg [3:0] strobe_age = 4'd8;

  always @($global_clock) begin
    if (started && !clk) strobe_age <= dec_valid ? 4'd1 : (strobe_age == 4'd8 ? 4'd8 : strobe_age + 4'd1);
  end

  always @* begin
    if (rising && dec_valid) assert(strobe_age == 4'd8);
  end

endmodule
