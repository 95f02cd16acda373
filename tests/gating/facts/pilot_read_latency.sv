  // tracker reads return three cycles after their requests, once three cycles
  // have passed since the core reset (assumed by the lock_control proof)
  reg [2:0] requests = 3'd0;
  reg [1:0] cycles_since_reset = 2'd0;

  always @($global_clock) begin
    if (!rst_core_n) begin
      requests <= 3'd0;
      cycles_since_reset <= 2'd0;
    end else if (rising) begin
      requests <= {requests[1:0], lc_pilot_req};
      if (cycles_since_reset != 2'd3) cycles_since_reset <= cycles_since_reset + 2'd1;
    end
  end

  always @* begin
    if (rising && rst_core_n && cycles_since_reset == 2'd3) assert(pm_lc_rvalid == requests[2]);
  end
