  // The integrator's proof counts its reads of the integration buffers since
  // the acquisition reset, and the buffers' dout is cleared by the core reset,
  // so the core reset must never be low while the acquisition reset is high.
  // This holds in test_mode too.
  always @* begin
    if (started) assert(rst_core_n || !rst_acq_n);
  end
