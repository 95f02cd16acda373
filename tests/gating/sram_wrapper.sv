  // dout of release 1.1 takes the macro output at every edge and has no reset.
  // The new dout is cleared by rst_n and loads only at the edge after a read
  // strobe, so the two agree from the edge that follows the first strobe after
  // reset. A strobe counts at either port whichever port the macro listens to,
  // because the load copies the macro output that release 1.1 already shows,
  // and every later macro read raises the strobe again. The readers count
  // their own strobes against this in their proofs.
  // The edge at which rst_n rises does not clock the new registers, so a read
  // counts only from the edge after the release.
  wire read_strobe = (men && ren) || (bist_men && bist_ren);
  reg read_taken = 1'b0;
  reg dout_loaded = 1'b0;

  always @($global_clock) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      dout_loaded <= 1'b0;
    end else begin
      if (rising && $past(read_strobe && rst_n)) read_taken <= 1'b1;
      if (rising && read_taken) dout_loaded <= 1'b1;
    end
  end

  wire dout_valid = rst_n && (dout_loaded || (rising && read_taken));
