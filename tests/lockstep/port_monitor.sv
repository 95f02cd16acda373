`timescale 1ns/1ps

// The bench keeps to the chip's pins, so this record of the outputs is bound into it at compile
// time. Every line holds the values settled at the end of the time step of a rising edge of clk,
// after the registers clocked by that edge have taken their new values. spi_miso, which moves with
// spi_sck, is recorded at the same times.
module port_monitor;

  integer record;
  longint cycle;

  initial begin
    record = $fopen("ports.rec", "w");
    if (record == 0) begin
      $fatal(1, "port monitor: cannot open ports.rec");
    end
    $fdisplay(record, "ports cycle time_ns scan_out[4:0] spi_miso sym_clk sym_valid sym_data[9:0] lock irq bist_done bist_fail");
    cycle = 0;
  end

  always @(posedge dmd_tb.dut.clk) begin
    cycle = cycle + 1;
    $fstrobe(record, "%0d %0.3f %b %b %b %b %b %b %b %b %b", cycle, $realtime,
             dmd_tb.dut.scan_out, dmd_tb.dut.spi_miso, dmd_tb.dut.sym_clk, dmd_tb.dut.sym_valid,
             dmd_tb.dut.sym_data, dmd_tb.dut.lock, dmd_tb.dut.irq, dmd_tb.dut.bist_done,
             dmd_tb.dut.bist_fail);
  end

  final begin
    $fdisplay(record, "end %0d", cycle);
    $fclose(record);
  end

endmodule

bind dmd_tb port_monitor u_port_monitor ();
