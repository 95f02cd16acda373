  // assumed by the fact loop_update_in_window: no dump under the tracker
  // reset, and cr_dump moves only where clk rises
  always @* begin
    if (started && !rst_trk_n) assert(!gate__cr_dump);
  end

  always @($global_clock) begin
    if (started && !rising && rst_trk_n) assert(gate__cr_dump == $past(gate__cr_dump));
  end
