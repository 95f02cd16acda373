`timescale 1ns/1ps

// reads of SRAM words that no write has reached since power-on, for every array of the SRAM models
module sram_read_check #(
  parameter ADDR_BITS = 9
) (
  input wire                 clk,
  input wire                 men,
  input wire                 wen,
  input wire                 ren,
  input wire [ADDR_BITS-1:0] addr
);

  bit     written [0:(1<<ADDR_BITS)-1];
  longint reads = 0;
  longint unwritten = 0;
  real    first_ns = -1.0;
  real    last_ns = -1.0;

  always @(posedge clk) begin
    if (men === 1'b1 && wen === 1'b1 && !$isunknown(addr)) begin
      written[addr] = 1'b1;
    end else if (men === 1'b1 && ren === 1'b1) begin
      reads++;
      if ($isunknown(addr) || !written[addr]) begin
        unwritten++;
        if (first_ns < 0.0)
          first_ns = $realtime;
        last_ns = $realtime;
      end
    end
  end

  final begin
    if (unwritten == 0)
      $display("sram reads: %m %0d reads, none of an unwritten word", reads);
    else
      $display("sram reads: %m %0d reads, %0d of unwritten words, from %0.2f ns to %0.2f ns",
               reads, unwritten, first_ns, last_ns);
  end

endmodule

bind dmd_tb_sram_array sram_read_check #(.ADDR_BITS(ADDR_BITS)) u_read_check (
  .clk(mux_clk), .men(mux_men), .wen(mux_wen), .ren(mux_ren), .addr(mux_addr)
);
