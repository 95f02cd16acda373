  // the new release leaves the rate alone outside tracking unless a load is recorded
  always @* begin
    if (started) assert(gate__rate_loaded || gate__cl_code_rate == 32'h80000000);
  end
