module tracking_proof (
  input wire clk,
  input wire rst_trk_n,
  input wire scan_en
);

  wire       lc_tracking;
  wire [2:0] lc_state;

  // every input left open here is driven by a free value in each step
  lock_control u_lock_control (
    .clk         (clk),
    .rst_trk_n   (rst_trk_n),
    .scan_en     (scan_en),
    .lc_tracking (lc_tracking),
    .lc_state    (lc_state)
  );

  wire tracking_1;
  wire tracking_2;
  wire returns;

  tracking_history u_history (
    .clk         (clk),
    .lc_tracking (lc_tracking),
    .tracking_1  (tracking_1),
    .tracking_2  (tracking_2),
    .returns     (returns)
  );

  // the rule that the code generator proof assumes
  always @(posedge clk) begin
    assert (!returns);
  end

  // rst_trk_n asserted in the first step, then free
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  localparam IDLE = 3'd0;
  localparam SEARCH = 3'd1;
  localparam LOST = 3'd6;

  // Induction needs the states that can follow tracking: after an edge that
  // sampled lc_tracking high the state is a tracking state, LOST or IDLE, and
  // after one that then sampled it low the state is SEARCH or IDLE.
  always @(*) begin
    if (!started) begin
      assume (!rst_trk_n);
    end
    assume (!scan_en);
    assert (!tracking_1 || lc_tracking || lc_state == LOST || lc_state == IDLE);
    assert (!(tracking_2 && !tracking_1) || lc_state == SEARCH || lc_state == IDLE);
  end

endmodule
