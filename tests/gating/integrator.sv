  // every SRAM write of the new side comes with valid_3, under which the
  // data pins are compared
`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (started) assert(gate__integ_wen == 4'd0 || gate__valid_3);
  end
`endif

  // integration buffer reads
  // a buffer's dout agrees with release 1.1 from the edge after its first
  // read strobe since the core reset (SRAM wrapper proofs). Only this unit
  // reads the buffers outside the BIST, so its own strobes are counted, and
  // the acquisition reset clears the count because the core reset always
  // pulls it low (fact core_reset_holds_acquisition).
  reg [3:0] buffer_read = 4'd0;
  reg [3:0] buffer_loaded = 4'd0;

  always @($global_clock) begin
    if (!rst_acq_n) begin
      buffer_read <= 4'd0;
      buffer_loaded <= 4'd0;
    end else if (rising) begin
      buffer_read <= buffer_read | $past(gold__integ_men & gold__integ_ren & {4{rst_acq_n}});
      buffer_loaded <= buffer_loaded | buffer_read;
    end
  end

  wire [3:0] buffer_valid = {4{rst_acq_n}} & (buffer_loaded | ({4{rising}} & buffer_read));
