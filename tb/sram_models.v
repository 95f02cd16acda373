`timescale 1ns/1ps

module dmd_tb_sram_array #(
  parameter WIDTH = 32,
  parameter ADDR_BITS = 9
) (
  input  wire                 clk,
  input  wire                 bist_clk,
  input  wire                 bist_en,
  input  wire                 men,
  input  wire                 wen,
  input  wire                 ren,
  input  wire [ADDR_BITS-1:0] addr,
  input  wire [WIDTH-1:0]     din,
  input  wire [WIDTH-1:0]     bm,
  input  wire                 bist_men,
  input  wire                 bist_wen,
  input  wire                 bist_ren,
  input  wire [ADDR_BITS-1:0] bist_addr,
  input  wire [WIDTH-1:0]     bist_din,
  input  wire [WIDTH-1:0]     bist_bm,
  output wire [WIDTH-1:0]     dout
);

  reg [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];
  reg [WIDTH-1:0] dout_reg;
  reg [WIDTH-1:0] stuck_ones;

  // stuck-at-1 fault on bit 3, for the instance whose path contains +sram_fault=NAME
  reg [8*64-1:0]  fault_name;
  reg [8*256-1:0] path;
  integer name_length;
  integer position;
  integer index;
  reg     match;

  initial begin
    stuck_ones = {WIDTH{1'b0}};
    fault_name = 0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      $sformat(path, "%m");
      name_length = 0;
      for (index = 0; index < 64; index = index + 1) begin
        if (fault_name[8*index +: 8] != 8'd0) begin
          name_length = index + 1;
        end
      end
      for (position = 0; position + name_length <= 256; position = position + 1) begin
        match = (name_length > 0);
        for (index = 0; index < name_length; index = index + 1) begin
          if (path[8*(position+index) +: 8] != fault_name[8*index +: 8]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          stuck_ones[3] = 1'b1;
        end
      end
      if (stuck_ones[3]) begin
        $display("sram model %m: bit 3 stuck at 1");
      end
    end
  end

  // the BIST port takes over every pin while bist_en is high
  wire                 mux_clk  = bist_en ? bist_clk  : clk;
  wire                 mux_men  = bist_en ? bist_men  : men;
  wire                 mux_wen  = bist_en ? bist_wen  : wen;
  wire                 mux_ren  = bist_en ? bist_ren  : ren;
  wire [ADDR_BITS-1:0] mux_addr = bist_en ? bist_addr : addr;
  wire [WIDTH-1:0]     mux_din  = bist_en ? bist_din  : din;
  wire [WIDTH-1:0]     mux_bm   = bist_en ? bist_bm   : bm;

  wire [WIDTH-1:0] merged = (memory[mux_addr] & ~mux_bm) | (mux_din & mux_bm) | stuck_ones;

  // a write with ren set reads the new word through
  always @(posedge mux_clk) begin
    if (mux_men && mux_wen) begin
      memory[mux_addr] <= merged;
      if (mux_ren) begin
        dout_reg <= merged;
      end
    end else if (mux_men && mux_ren) begin
      dout_reg <= memory[mux_addr] | stuck_ones;
    end
  end

  assign dout = dout_reg;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  dmd_tb_sram_array #(.WIDTH(32), .ADDR_BITS(9)) u_array (
    .clk       (A_CLK),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  dmd_tb_sram_array #(.WIDTH(64), .ADDR_BITS(9)) u_array (
    .clk       (A_CLK),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  dmd_tb_sram_array #(.WIDTH(16), .ADDR_BITS(8)) u_array (
    .clk       (A_CLK),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM),
    .dout      (A_DOUT)
  );

endmodule
