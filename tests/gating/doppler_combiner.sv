  // burst order of the new side's pipeline
  // a burst runs bin 0 to 7 through the stages one cycle apart, so every
  // stage that is valid with a bin above 0 has the bin before it one stage
  // further on, and every valid stage below bin 7 has its successor one stage
  // back. these relations carry the induction over the closed cycles.
  wire gate_bin_active = mf_valid || gate__bin != 3'd0;

`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (started) begin
      assert(gate__valid_1 || gate__bin_1 == 3'd0);
      assert(gate__valid_2 || gate__bin_2 == 3'd0);
      assert(gate__valid_3 || gate__bin_3 == 3'd0);
      assert(gate__valid_4 || gate__bin_4 == 3'd0);
      assert(gate__dc_valid || gate__dc_d == 3'd0);

      assert(gate__bin == 3'd0 || (gate__valid_1 && gate__bin_1 == gate__bin - 3'd1));
      assert(!gate__valid_1 || gate__bin_1 == 3'd0 || (gate__valid_2 && gate__bin_2 == gate__bin_1 - 3'd1));
      assert(!gate__valid_2 || gate__bin_2 == 3'd0 || (gate__valid_3 && gate__bin_3 == gate__bin_2 - 3'd1));
      assert(!gate__valid_3 || gate__bin_3 == 3'd0 || (gate__valid_4 && gate__bin_4 == gate__bin_3 - 3'd1));
      assert(!gate__valid_4 || gate__bin_4 == 3'd0 || (gate__dc_valid && gate__dc_d == gate__bin_4 - 3'd1));

      assert(!gate__valid_1 || gate__bin_1 == 3'd7 || gate__bin == gate__bin_1 + 3'd1);
      assert(!gate__valid_2 || gate__bin_2 == 3'd7 || (gate__valid_1 && gate__bin_1 == gate__bin_2 + 3'd1));
      assert(!gate__valid_3 || gate__bin_3 == 3'd7 || (gate__valid_2 && gate__bin_2 == gate__bin_3 + 3'd1));
      assert(!gate__valid_4 || gate__bin_4 == 3'd7 || (gate__valid_3 && gate__bin_3 == gate__bin_4 + 3'd1));
      assert(!gate__dc_valid || gate__dc_d == 3'd7 || (gate__valid_4 && gate__bin_4 == gate__dc_d + 3'd1));

      // the stage strobes lie inside the burst and dc_valid, so the root
      // enable of release 1.2 equals the one with valid_1 to valid_4 as terms
      assert(!(gate__valid_1 || gate__valid_2 || gate__valid_3 || gate__valid_4) || gate_bin_active || gate__dc_valid);
    end
  end
`endif

  // bursts at the outputs, assumed by the integrator's proof of the mutants
  // without a stage strobe: dc_valid starts with bin 0 and stays high while
  // dc_d counts up to 7, unless the acquisition reset cuts the burst
  reg       burst_valid = 1'b0;
  reg [2:0] burst_bin = 3'd0;

  always @($global_clock) begin
    if (!rst_acq_n) begin
      burst_valid <= 1'b0;
      burst_bin <= 3'd0;
    end else if (started && !clk) begin
      burst_valid <= gate__dc_valid;
      burst_bin <= gate__dc_d;
    end
  end

`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (rising && rst_acq_n) begin
      assert(!gate__dc_valid || burst_valid || gate__dc_d == 3'd0);
      assert(!burst_valid || burst_bin == 3'd7 || (gate__dc_valid && gate__dc_d == burst_bin + 3'd1));
    end
  end
`endif
