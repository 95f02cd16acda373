  // A core reset holds the front-end reset low, since the front-end stretcher
  // is cleared by it and both are the rst_n pin in test mode (fact
  // core_reset_clears_front_end). Without this, a core reset alone clears
  // smp_valid and leaves smp_fifo_error high behind the closed gate.
  always @* begin
    assume(rst_core_n || !rst_fe_n);
  end
