  // every SRAM write of the new side comes with valid_3, under which the
  // data pins are compared
`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (started) assert(gate__integ_wen == 4'd0 || gate__valid_3);
  end
`endif
