module sram_512x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [63:0] din,
  output reg  [63:0] dout,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire [63:0] bist_din
);

  // read strobe, from either port
  reg  read_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (men && ren) || (bist_men && bist_ren);
    end
  end

  // unit clock
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  wire [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data is registered at the macro pins, with no logic in between.
  // the macro's output changes only at a read, so the register is clocked
  // only at the edge after one
  // rst_n clears it like every other flop (the specification, section Clocks,
  // resets and modes); no user reads it before the read that follows a reset
  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= 64'd0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
