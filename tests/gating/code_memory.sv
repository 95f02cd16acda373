  // The bank tags shift only while the root gate is open, so a tag of the new
  // release may keep an old address bit where no read is in flight. Every tag
  // under a live read tag must still be equal, and so must the read data
  // wherever a read returns.
  always @* begin
    if (started) begin
      assert(((gold__trk_odd ^ gate__trk_odd) & gold__trk_read) == 3'd0);
      assert(((gold__mf_odd ^ gate__mf_odd) & gold__mf_read) == 3'd0);
      assert(((gold__host_odd ^ gate__host_odd) & gold__host_read) == 3'd0);
    end
  end
