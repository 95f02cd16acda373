module code_generator_proof (
  input wire        clk,
  input wire        rst_trk_n,
  input wire        scan_en,
  input wire [4:0]  cfg_code_log2,
  input wire        lc_code_load,
  input wire        lc_tracking,
  input wire        cn_valid,
  input wire [15:0] cn_chip,
  input wire        cn_half,
  input wire        cm_trk_rvalid,
  input wire [63:0] cm_trk_rdata,
  input wire        dec_valid,
  input wire [7:0]  dec_trk_i,
  input wire [7:0]  dec_trk_q,
  input wire        dec_invalid,
  input wire        rst_fe_busy
);

  wire tracking_1;
  wire tracking_2;
  wire returns;

  tracking_history u_history (
    .clk         (clk),
    .lc_tracking (lc_tracking),
    .tracking_1  (tracking_1),
    .tracking_2  (tracking_2),
    .returns     (returns)
  );

  wire outputs_agree;
  wire state_agree;

  code_generator_miter u_miter (
    .clk           (clk),
    .rst_trk_n     (rst_trk_n),
    .scan_en       (scan_en),
    .cfg_code_log2 (cfg_code_log2),
    .lc_code_load  (lc_code_load),
    .lc_tracking   (lc_tracking),
    .cn_valid      (cn_valid),
    .cn_chip       (cn_chip),
    .cn_half       (cn_half),
    .cm_trk_rvalid (cm_trk_rvalid),
    .cm_trk_rdata  (cm_trk_rdata),
    .dec_valid     (dec_valid),
    .dec_trk_i     (dec_trk_i),
    .dec_trk_q     (dec_trk_q),
    .dec_invalid   (dec_invalid),
    .rst_fe_busy   (rst_fe_busy),
    .tracking_1    (tracking_1),
    .tracking_2    (tracking_2),
    .outputs_agree (outputs_agree),
    .state_agree   (state_agree)
  );

  // Lock control never lets lc_tracking fall and rise again at the next
  // edge, which tracking.sby proves of it.
`ifndef FREE_TRACKING
  always @(posedge clk) begin
    assume (!returns);
  end
`endif

  // rst_trk_n asserted in the first step, then free
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_trk_n);
    end
    assume (!scan_en);
    assert (outputs_agree);
    assert (state_agree);
  end

endmodule
