  // a guided start for the search of a difference: the search enable and a
  // sample in each of the first 260 cycles, and the code memory answering at
  // once, so that the history fills and the first segment can start. only a
  // failed check counts in this variant, because it narrows the inputs.
  reg [9:0] cycles = 10'd0;

  always @($global_clock) begin
    if (rising && cycles != 10'h3ff) cycles <= cycles + 10'd1;
  end

  always @* begin
    if (rising && cycles < 10'd260) begin
      assume(lc_search_enable && dec_valid && !dec_invalid && !lc_search_return && !lc_search_repeat);
      assume(rst_acq_n);
    end
    if (rising && rst_acq_n) begin
      assume(cm_mf_gnt == gate__mf_code_req);
      assume(cm_mf_rvalid == grant_3);
    end
  end
