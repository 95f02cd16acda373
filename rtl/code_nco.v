module code_nco (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire [4:0]  cfg_code_log2,
  input  wire        dec_valid,
  input  wire        lc_code_load,
  input  wire [15:0] lc_code_chip,
  input  wire [31:0] lc_code_frac,
  input  wire [31:0] cl_code_rate,

  output reg         cn_valid,
  output reg  [15:0] cn_chip,
  output reg         cn_half
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // lc_code_load comes only with dec_valid
  assign unit_enable = dec_valid | cn_valid;

  reg [15:0] chip;
  reg [31:0] frac;

  wire [15:0] chip_now = lc_code_load ? lc_code_chip : chip;
  wire [31:0] frac_now = lc_code_load ? lc_code_frac : frac;

  // chip index wraps at the code length
  wire [15:0] chip_mask = 16'hffff >> (5'd16 - cfg_code_log2);

  wire [32:0] frac_sum = {1'b0, frac_now} + {1'b0, cl_code_rate};
  wire [15:0] chip_next = (chip_now + {15'd0, frac_sum[32]}) & chip_mask;

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      chip <= 16'd0;
      frac <= 32'd0;
      cn_valid <= 1'b0;
      cn_chip <= 16'd0;
      cn_half <= 1'b0;
    end else begin
      cn_valid <= dec_valid;
      if (dec_valid) begin
        chip <= chip_next;
        frac <= frac_sum[31:0];
        cn_chip <= chip_now;
        cn_half <= frac_now[31];
      end
    end
  end

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of this register, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the register, so synthesis drops it with its start value
  reg [16:0] trk_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      trk_reset_seen <= {trk_reset_seen[15:0], 1'b1};
    end else begin
      trk_reset_seen <= {trk_reset_seen[15:0], trk_reset_seen[0]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    lc_code_load |-> dec_valid);

endmodule
