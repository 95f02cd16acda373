  // The lock_control proof counts cycles since the tracker reset, and the
  // pilot memory's latency holds since the core reset, so the core reset must
  // never be low while the tracker reset is high. This holds in test_mode too.
  always @* begin
    if (started) assert(rst_core_n || !rst_trk_n);
  end
