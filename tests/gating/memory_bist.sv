  // read-back
  // a wrapper's dout agrees with release 1.1 from the edge after its first
  // read strobe since the core reset (SRAM wrapper proofs). The BIST port
  // strobe is bist_men with bist_ren for the integration and code buffers and
  // bist_pilot_men with bist_ren for the pilot memory. Reads by the other
  // units are not counted, which is the stricter condition.
  reg [1:0] bist_read = 2'd0;
  reg [1:0] bist_loaded = 2'd0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      bist_read <= 2'd0;
      bist_loaded <= 2'd0;
    end else if (rising) begin
      bist_read <= bist_read | $past({gold__bist_pilot_men, gold__bist_men} & {2{gold__bist_ren && rst_core_n}});
      bist_loaded <= bist_loaded | bist_read;
    end
  end

  wire [1:0] bist_valid = {2{rst_core_n}} & (bist_loaded | ({2{rising}} & bist_read));

  // a check comes two edges after a BIST read, so the data it looks at are
  // already compared. The helpers take their value one step after the edge,
  // so the first stage is compared only between edges.
`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (started) begin
      assert(gold__phase <= 3'd5);
      assert(gold__phase == 3'd2 || !gold__bist_ren);
      assert(gold__phase != 3'd2 || gold__bist_men);
      assert(!gold__check_read[1] || bist_valid[0]);
      assert(!gold__check_pilot[1] || bist_valid[1]);
    end
    if (started && !rising) begin
      assert(!gold__check_read[0] || bist_read[0]);
      assert(!gold__check_pilot[0] || bist_read[1]);
    end
  end
`endif
