  // bursts of the Doppler combiner
  // dc_valid starts with bin 0 and stays high while dc_d counts up to 7,
  // unless the acquisition reset, which both units share, cuts the burst.
  // the combiner's proof asserts the same of its outputs.
  reg       burst_valid = 1'b0;
  reg [2:0] burst_bin = 3'd0;

  always @($global_clock) begin
    if (!rst_acq_n) begin
      burst_valid <= 1'b0;
      burst_bin <= 3'd0;
    end else if (started && !clk) begin
      burst_valid <= dc_valid;
      burst_bin <= dc_d;
    end
  end

  always @* begin
    if (rising && rst_acq_n) begin
      assume(!dc_valid || burst_valid || dc_d == 3'd0);
      assume(!burst_valid || burst_bin == 3'd7 || (dc_valid && dc_d == burst_bin + 3'd1));
    end
  end
