  // CODE_LOG2 stays in 7 to 16, because the register file clamps every write
  // (assumed by the fact dumps_apart)
  always @* begin
    if (started) assert(cfg_code_log2 >= 5'd7 && cfg_code_log2 <= 5'd16);
  end
