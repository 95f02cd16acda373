  // pilot reads return three cycles after their requests, unless a tracker
  // reset came in between
  reg [2:0] pilot_requests = 3'd0;
  reg [1:0] cycles_since_reset = 2'd0;

  always @($global_clock) begin
    if (!rst_trk_n) begin
      pilot_requests <= 3'd0;
      cycles_since_reset <= 2'd0;
    end else if (rising) begin
      pilot_requests <= {pilot_requests[1:0], gate__lc_pilot_req};
      if (cycles_since_reset != 2'd3) cycles_since_reset <= cycles_since_reset + 2'd1;
    end
  end

  always @* begin
    if (rising && rst_trk_n && cycles_since_reset == 2'd3) assume(pm_lc_rvalid == pilot_requests[2]);
  end

  // assumed by the correlators proof
  always @* begin
    if (started) assert(!gate__lc_code_load || dec_valid);
  end

  // assumed by the fact dumps_apart: no tracking and no code load under the
  // tracker reset, and lc_tracking moves only where clk rises
  always @* begin
    if (started && !rst_trk_n) assert(!gate__lc_tracking && !gate__lc_code_load);
  end

  always @($global_clock) begin
    if (started && !rising && rst_trk_n) assert(gate__lc_tracking == $past(gate__lc_tracking));
  end

  // The bit positions of the new release shift only while the root gate is
  // open, so bit_delay[k] (bits 15 - 4k down to 12 - 4k) is equal once the
  // root clock has risen at the last k + 1 edges in a row, and bit_delay[3]
  // (arriving_bit) after four. fll_run and near_run are cleared at the first
  // open edge after PULLIN ends rather than at the next edge, and only PULLIN
  // reads them, so units.yaml compares them in PULLIN alone.
  reg [2:0] unit_edges = 3'd0;

  wire [2:0] unit_edges_counted = (unit_edges == 3'd4) ? 3'd4 : unit_edges + 3'd1;
  wire [2:0] unit_edges_now = !rising ? unit_edges : (gate__unit_clk ? unit_edges_counted : 3'd0);

  always @($global_clock) begin
    unit_edges <= unit_edges_now;
  end

  always @* begin
    if (started) begin
      assert(unit_edges_now < 3'd1 || gold__bit_delay[15:12] == gate__bit_delay[15:12]);
      assert(unit_edges_now < 3'd2 || gold__bit_delay[11:8] == gate__bit_delay[11:8]);
      assert(unit_edges_now < 3'd3 || gold__bit_delay[7:4] == gate__bit_delay[7:4]);
    end
  end
