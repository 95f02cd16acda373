`timescale 1ns/1ps

// every clock gate cell of the design, RTL or netlist, gets one of these
module gate_enable_check (
  input wire clk,
  input wire enable
);

  bit     asserted = 1'b0;
  bit     released = 1'b0;
  longint edges = 0;
  longint unknown = 0;

  initial $display("gate enable: watching %m");

  // the first release of rst_n after it was low starts the check
  always @(negedge dmd_tb.rst_n)
    asserted = 1'b1;

  always @(posedge dmd_tb.rst_n)
    released = asserted;

  // the latch closes on the rising edge, so the enable is taken there
  always @(posedge clk) begin
    if (released) begin
      edges++;
      if (enable !== 1'b0 && enable !== 1'b1) begin
        unknown++;
        if (unknown == 1)
          $error("gate enable: %m enable is %b at %0.2f ns", enable, $realtime);
        if ($test$plusargs("gate_check_stop"))
          $fatal(1, "gate enable: stopped at the first unknown enable");
      end
    end
  end

  final $display("gate enable: %m %0d edges, %0d unknown", edges, unknown);

endmodule

bind sg13g2_slgcp_1 gate_enable_check u_enable_check (.clk(CLK), .enable(GATE));
