  // The bank tags shift only while the root gate is open, so a tag of the new
  // release may keep an old address bit where no read is in flight. Every tag
  // under a live read tag must still be equal, and so must the read data
  // wherever a read returns.
  always @* begin
    if (started) begin
      assert(((gold__trk_odd ^ gate__trk_odd) & gold__trk_read) == 3'd0);
      assert(((gold__mf_odd ^ gate__mf_odd) & gold__mf_read) == 3'd0);
      assert(((gold__host_odd ^ gate__host_odd) & gold__host_read) == 3'd0);
    end
  end

  // code bank reads
  // a bank's dout agrees with release 1.1 from the edge after its first read
  // strobe since the core reset (SRAM wrapper proofs). The BIST reads too, but
  // counting only this unit's strobes is the stricter condition.
  reg [1:0] bank_read = 2'd0;
  reg [1:0] bank_loaded = 2'd0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      bank_read <= 2'd0;
      bank_loaded <= 2'd0;
    end else if (rising) begin
      bank_read <= bank_read | $past({gold__code1_men & gold__code1_ren, gold__code0_men & gold__code0_ren} & {2{rst_core_n}});
      bank_loaded <= bank_loaded | bank_read;
    end
  end

  wire [1:0] bank_valid = {2{rst_core_n}} & (bank_loaded | ({2{rising}} & bank_read));
