  // grants in flight
  // a code word returns three cycles after its grant unless an acquisition
  // reset came in between (tests/gating/facts, code_return). grant_N is a
  // grant N cycles back with the reset high since. the registers take their
  // value in the step before clk rises, so that they hold through a cycle
  // like the unit's own registers.
  reg grant_1 = 1'b0;
  reg grant_2 = 1'b0;
  reg grant_3 = 1'b0;

  always @($global_clock) begin
    if (!rst_acq_n) begin
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      grant_3 <= 1'b0;
    end else if (started && !clk) begin
      grant_1 <= cm_mf_gnt;
      grant_2 <= grant_1;
      grant_3 <= grant_2;
    end
  end

  wire [2:0] in_flight = {2'd0, grant_1} + {2'd0, grant_2} + {2'd0, grant_3};

  // code memory
  always @* begin
    if (rising && rst_acq_n) begin
      assume(!cm_mf_gnt || gate__mf_code_req);
      assume(!cm_mf_rvalid || grant_3);
    end
  end

  // invariants of the new side
  // in a cycle with the root gate closed no register may want to change:
  // the sequencing is idle one edge after the search enable falls, and a
  // fetch is busy while a word is due
  always @* begin
    if (started && !rst_acq_n) assert(!gate__mf_code_req);
  end

`ifndef GATING_OUTPUTS_ONLY
  always @* begin
    if (started && rst_acq_n) begin
      assert(gate__enable_seen || gate__fill_count == 9'd0);
      assert(gate__enable_seen || !gate__start_wait);
      assert(gate__enable_seen || !gate__running);
      assert(gate__enable_seen || !gate__return_pending);
      assert(gate__enable_seen || !gate__tree_valid);
      assert(!gate__start_wait || !gate__running);

      assert(!gate__armed || !gate__fetch_busy);
      assert(!gate__fetch_busy || !gate__running || gate__segment_n >= 8'd32);
      assert(gate__fetch_busy || (in_flight == 3'd0 && !gate__mf_code_req));
      assert(!gate__fetch_busy || ({1'b0, gate__receive_count} + {1'b0, in_flight} <= {1'b0, gate__request_count}
                                   && gate__receive_count <= 3'd3 && gate__request_count <= 3'd4
                                   && gate__mf_code_req == (gate__request_count <= 3'd3)));
    end
  end
`endif
