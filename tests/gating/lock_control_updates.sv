  // A loop update comes in the window steps, in LOST or with carrier_clear,
  // each of which opens the root gate without it (the fact
  // loop_update_in_window). The registers named are compared with release
  // 1.1's at every step, and an update is an input of the current cycle, so
  // the assumption can always be met with pl_update low and never hides a
  // difference in those registers.
  always @* begin
    if (started) assume(!pl_update || gate__step != 3'd0 || gate__state == 3'd6 || gate__carrier_clear);
  end
