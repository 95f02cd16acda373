module pilot_memory (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        scan_en,

  input  wire        lc_pilot_req,
  input  wire [7:0]  lc_pilot_addr,
  output wire        pm_lc_gnt,
  output wire        pm_lc_rvalid,
  output wire [15:0] pm_lc_rdata,

  input  wire        reg_pilot_req,
  input  wire        reg_pilot_we,
  input  wire [7:0]  reg_pilot_addr,
  input  wire [15:0] reg_pilot_wdata,
  output wire        pm_reg_gnt,
  output wire        pm_reg_rvalid,
  output wire [15:0] pm_reg_rdata,

  output reg         pilot_men,
  output reg         pilot_wen,
  output reg         pilot_ren,
  output reg  [7:0]  pilot_addr,
  output reg  [15:0] pilot_din,
  input  wire [15:0] pilot_dout
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // lock control first, host second
  assign pm_lc_gnt = lc_pilot_req;
  assign pm_reg_gnt = reg_pilot_req & ~lc_pilot_req;

  wire host_write = pm_reg_gnt & reg_pilot_we;

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pilot_men <= 1'b0;
      pilot_wen <= 1'b0;
      pilot_ren <= 1'b0;
      pilot_addr <= 8'd0;
    end else begin
      pilot_men <= lc_pilot_req | reg_pilot_req;
      pilot_wen <= host_write;
      pilot_ren <= lc_pilot_req | (reg_pilot_req & ~reg_pilot_we);
      if (lc_pilot_req) begin
        pilot_addr <= lc_pilot_addr;
      end else if (reg_pilot_req) begin
        pilot_addr <= reg_pilot_addr;
      end
    end
  end

  wire write_clk;

  clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (host_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pilot_din <= 16'd0;
    end else begin
      pilot_din <= reg_pilot_wdata;
    end
  end

  // read tags for the pin, macro and dout stages
  reg [2:0] lc_read;
  reg [2:0] host_read;

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lc_read <= 3'd0;
      host_read <= 3'd0;
    end else begin
      lc_read <= {lc_read[1:0], pm_lc_gnt};
      host_read <= {host_read[1:0], pm_reg_gnt & ~reg_pilot_we};
    end
  end

  assign unit_enable = lc_pilot_req | reg_pilot_req | pilot_men | (|lc_read) | (|host_read);

  assign pm_lc_rvalid = lc_read[2];
  assign pm_lc_rdata = pilot_dout;
  assign pm_reg_rvalid = host_read[2];
  assign pm_reg_rdata = pilot_dout;

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of this register, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the register, so synthesis drops it with its start value
  reg [16:0] core_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_seen <= {core_reset_seen[15:0], 1'b1};
    end else begin
      core_reset_seen <= {core_reset_seen[15:0], core_reset_seen[0]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    pm_lc_rvalid == $past(pm_lc_gnt, 3));

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    !(pm_lc_rvalid && pm_reg_rvalid));

endmodule
