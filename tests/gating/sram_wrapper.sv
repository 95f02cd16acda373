  // dout of release 1.1 takes the macro output at every edge and has no reset.
  // The new dout is cleared by rst_n and loads only at the edge after a read,
  // so the two agree from the edge that follows the first read after reset.
  // The edge at which rst_n rises does not clock the new registers, so a read
  // counts only from the edge after the release.
  reg read_taken = 1'b0;
  reg dout_loaded = 1'b0;

  always @($global_clock) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      dout_loaded <= 1'b0;
    end else begin
      if (rising && $past(gold__proof_read && rst_n)) read_taken <= 1'b1;
      if (rising && read_taken) dout_loaded <= 1'b1;
    end
  end

  wire dout_valid = rst_n && (dout_loaded || (rising && read_taken));
