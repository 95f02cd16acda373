// the code memory grants the matched filter only while it requests, and a
// word returns three cycles after its grant with no acquisition reset in
// between (the matched filter's gating proof assumes both)
module fact (
  input wire        clk,
  input wire        adc_clk,
  input wire        spi_sck,
  input wire        rst_n,
  input wire        test_mode,
  input wire        spi_cs_n,
  input wire        reg_fe_reset,
  input wire        reg_acq_reset,
  input wire        reg_trk_reset,
  input wire        sp_phase,
  input wire        cg_code_req,
  input wire [9:0]  cg_code_addr,
  input wire        mf_code_req,
  input wire [9:0]  mf_code_addr,
  input wire        reg_code_req,
  input wire        reg_code_we,
  input wire [9:0]  reg_code_addr,
  input wire [63:0] reg_code_wdata,
  input wire [63:0] code0_dout,
  input wire [63:0] code1_dout
);

  wire rst_core_n;
  wire rst_acq_n;
  wire cm_mf_gnt;
  wire cm_mf_rvalid;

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
    .adc_clk_int   (),
    .spi_sck_int   (),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (),
    .rst_adc_n     (),
    .rst_acq_n     (rst_acq_n),
    .rst_trk_n     (),
    .rst_sym_n     (),
    .rst_spi_n     (),
    .rst_spi_bit_n (),
    .rst_fe_busy   ()
  );

  code_memory u_code_memory (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cg_code_req    (cg_code_req),
    .cg_code_addr   (cg_code_addr),
    .cm_trk_rvalid  (),
    .cm_trk_rdata   (),
    .mf_code_req    (mf_code_req),
    .mf_code_addr   (mf_code_addr),
    .cm_mf_gnt      (cm_mf_gnt),
    .cm_mf_rvalid   (cm_mf_rvalid),
    .cm_mf_rdata    (),
    .reg_code_req   (reg_code_req),
    .reg_code_we    (reg_code_we),
    .reg_code_addr  (reg_code_addr),
    .reg_code_wdata (reg_code_wdata),
    .cm_reg_gnt     (),
    .cm_reg_rvalid  (),
    .cm_reg_rdata   (),
    .code0_men      (),
    .code0_wen      (),
    .code0_ren      (),
    .code0_addr     (),
    .code0_din      (),
    .code0_dout     (code0_dout),
    .code1_men      (),
    .code1_wen      (),
    .code1_ren      (),
    .code1_addr     (),
    .code1_din      (),
    .code1_dout     (code1_dout)
  );

  // steps as in the gating proofs: clk toggles, inputs change where it rises
  reg started = 1'b0;
  reg clk_before = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
  end

  wire rising = started && clk && !clk_before;

  always @($global_clock) begin
    if (started) assume(clk != $past(clk));

    // test_mode is a pin held for a whole run, so a switch of the acquisition
    // reset between the pin and the stretcher is not considered
    if (started) assume(test_mode == $past(test_mode));
    if (started && !rising) begin
      assume(!rst_n || $past(rst_n));
      assume(adc_clk == $past(adc_clk));
      assume(spi_sck == $past(spi_sck));
      assume(spi_cs_n == $past(spi_cs_n));
      assume(reg_fe_reset == $past(reg_fe_reset));
      assume(reg_acq_reset == $past(reg_acq_reset));
      assume(reg_trk_reset == $past(reg_trk_reset));
      assume(sp_phase == $past(sp_phase));
      assume(cg_code_req == $past(cg_code_req));
      assume(cg_code_addr == $past(cg_code_addr));
      assume(mf_code_addr == $past(mf_code_addr));
      assume(reg_code_req == $past(reg_code_req));
      assume(reg_code_we == $past(reg_code_we));
      assume(reg_code_addr == $past(reg_code_addr));
      assume(reg_code_wdata == $past(reg_code_wdata));
      assume(code0_dout == $past(code0_dout));
      assume(code1_dout == $past(code1_dout));
    end

    // the request is a register of the matched filter with the acquisition
    // reset as its clear (asserted in the filter's gating proof)
    if (started && !rising && rst_acq_n) assume(mf_code_req == $past(mf_code_req));
  end

  always @* begin
    if (!started) assume(!clk && !rst_n);
    if (!rst_acq_n) assume(!mf_code_req);
  end

  // grants in flight, as in the matched filter's proof
  reg grant_1 = 1'b0;
  reg grant_2 = 1'b0;
  reg grant_3 = 1'b0;

  always @($global_clock) begin
    if (!rst_acq_n) begin
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      grant_3 <= 1'b0;
    end else if (started && !clk) begin
      grant_1 <= cm_mf_gnt;
      grant_2 <= grant_1;
      grant_3 <= grant_2;
    end
  end

  always @* begin
    if (started) assert(!cm_mf_gnt || mf_code_req);
    if (rising && rst_acq_n) assert(!cm_mf_rvalid || grant_3);
  end

endmodule
