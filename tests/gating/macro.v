// proof model of an SRAM macro at its pins. The read data comes from outside
// (rdata, one signal for the 1.1 and the new design alike) and changes only at
// a read edge, so both designs read the same word wherever their accesses
// agree. access gives the pins that the macro acts on at an edge.
module proof_macro #(
  parameter ADDR_BITS = 9,
  parameter DATA_BITS = 32
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0] A_DIN,
  input  wire                 A_DLY,
  output wire [DATA_BITS-1:0] A_DOUT,
  input  wire [DATA_BITS-1:0] A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0] A_BIST_DIN,
  input  wire [DATA_BITS-1:0] A_BIST_BM,
  input  wire [DATA_BITS-1:0] PROOF_RDATA,
  output wire                 PROOF_READ,
  output wire [2*DATA_BITS+ADDR_BITS+2:0] PROOF_ACCESS
);

  wire                 men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                 wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                 ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_BITS-1:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0] din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_BITS-1:0] bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign A_DOUT       = PROOF_RDATA;
  assign PROOF_READ   = men & ren;
  assign PROOF_ACCESS = !men ? 0 : {1'b1, wen, ren, addr, wen ? din & bm : {DATA_BITS{1'b0}}, wen ? bm : {DATA_BITS{1'b0}}};

endmodule
