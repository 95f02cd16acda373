  // pilot reads
  // dout agrees with release 1.1 from the edge after the first read strobe
  // since the core reset (SRAM wrapper proofs). The BIST reads too, but
  // counting only this unit's strobes is the stricter condition.
  reg pilot_read = 1'b0;
  reg pilot_loaded = 1'b0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      pilot_read <= 1'b0;
      pilot_loaded <= 1'b0;
    end else if (rising) begin
      if ($past(gold__pilot_men && gold__pilot_ren && rst_core_n)) pilot_read <= 1'b1;
      if (pilot_read) pilot_loaded <= 1'b1;
    end
  end

  wire pilot_valid = rst_core_n && (pilot_loaded || (rising && pilot_read));

  // the read data are dout itself, so they are compared where dout is, and
  // both valids must fall inside that, since the lock control and the
  // register file take the data apart only under their valid
  always @* begin
    if (started) begin
      assert(!gold__pm_lc_rvalid || pilot_valid);
      assert(!gold__pm_reg_rvalid || pilot_valid);
    end
  end

  // assumed by the fact loop_update_in_window: pm_lc_rvalid moves only where
  // clk rises while the core reset is high (and the tracker reset is high
  // only with it, the fact core_reset_holds_tracker)
  always @($global_clock) begin
    if (started && !rising && rst_core_n) assert(gate__pm_lc_rvalid == $past(gate__pm_lc_rvalid));
  end
