module code_memory (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        scan_en,

  input  wire        cg_code_req,
  input  wire [9:0]  cg_code_addr,
  output wire        cm_trk_rvalid,
  output wire [63:0] cm_trk_rdata,

  input  wire        mf_code_req,
  input  wire [9:0]  mf_code_addr,
  output wire        cm_mf_gnt,
  output wire        cm_mf_rvalid,
  output wire [63:0] cm_mf_rdata,

  input  wire        reg_code_req,
  input  wire        reg_code_we,
  input  wire [9:0]  reg_code_addr,
  input  wire [63:0] reg_code_wdata,
  output wire        cm_reg_gnt,
  output wire        cm_reg_rvalid,
  output wire [63:0] cm_reg_rdata,

  output reg         code0_men,
  output reg         code0_wen,
  output reg         code0_ren,
  output reg  [8:0]  code0_addr,
  output wire [63:0] code0_din,
  input  wire [63:0] code0_dout,

  output reg         code1_men,
  output reg         code1_wen,
  output reg         code1_ren,
  output reg  [8:0]  code1_addr,
  output wire [63:0] code1_din,
  input  wire [63:0] code1_dout
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // arbitration per bank, tracker first
  wire trk_bank0 = cg_code_req & ~cg_code_addr[0];
  wire trk_bank1 = cg_code_req & cg_code_addr[0];

  wire mf_bank0 = mf_code_req & ~mf_code_addr[0] & ~trk_bank0;
  wire mf_bank1 = mf_code_req & mf_code_addr[0] & ~trk_bank1;

  wire reg_bank0 = reg_code_req & ~reg_code_addr[0] & ~trk_bank0 & ~mf_bank0;
  wire reg_bank1 = reg_code_req & reg_code_addr[0] & ~trk_bank1 & ~mf_bank1;

  assign cm_mf_gnt = mf_bank0 | mf_bank1;
  assign cm_reg_gnt = reg_bank0 | reg_bank1;

  wire reg_write = cm_reg_gnt & reg_code_we;

  // address and control registers at the macro pins
  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code0_men <= 1'b0;
      code0_wen <= 1'b0;
      code0_ren <= 1'b0;
      code0_addr <= 9'd0;
      code1_men <= 1'b0;
      code1_wen <= 1'b0;
      code1_ren <= 1'b0;
      code1_addr <= 9'd0;
    end else begin
      code0_men <= trk_bank0 | mf_bank0 | reg_bank0;
      code0_wen <= reg_bank0 & reg_code_we;
      code0_ren <= trk_bank0 | mf_bank0 | (reg_bank0 & ~reg_code_we);
      code1_men <= trk_bank1 | mf_bank1 | reg_bank1;
      code1_wen <= reg_bank1 & reg_code_we;
      code1_ren <= trk_bank1 | mf_bank1 | (reg_bank1 & ~reg_code_we);

      if (trk_bank0) begin
        code0_addr <= cg_code_addr[9:1];
      end else if (mf_bank0) begin
        code0_addr <= mf_code_addr[9:1];
      end else if (reg_bank0) begin
        code0_addr <= reg_code_addr[9:1];
      end

      if (trk_bank1) begin
        code1_addr <= cg_code_addr[9:1];
      end else if (mf_bank1) begin
        code1_addr <= mf_code_addr[9:1];
      end else if (reg_bank1) begin
        code1_addr <= reg_code_addr[9:1];
      end
    end
  end

  // write data, shared by both banks since only the host writes
  wire write_clk;

  clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (reg_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  reg [63:0] write_data;

  always @(posedge write_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_data <= 64'd0;
    end else begin
      write_data <= reg_code_wdata;
    end
  end

  assign code0_din = write_data;
  assign code1_din = write_data;

  // read tags for the pin, macro and dout stages
  reg [2:0] trk_read;
  reg [2:0] trk_odd;
  reg [2:0] mf_read;
  reg [2:0] mf_odd;
  reg [2:0] host_read;
  reg [2:0] host_odd;

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trk_read <= 3'd0;
      trk_odd <= 3'd0;
      mf_read <= 3'd0;
      mf_odd <= 3'd0;
      host_read <= 3'd0;
      host_odd <= 3'd0;
    end else begin
      trk_read <= {trk_read[1:0], cg_code_req};
      trk_odd <= {trk_odd[1:0], cg_code_addr[0]};
      mf_read <= {mf_read[1:0], cm_mf_gnt};
      mf_odd <= {mf_odd[1:0], mf_code_addr[0]};
      host_read <= {host_read[1:0], cm_reg_gnt & ~reg_code_we};
      host_odd <= {host_odd[1:0], reg_code_addr[0]};
    end
  end

  // open for a request, for the pins to return to idle and while a read is in
  // flight. the bank tags only matter under their read tags
  assign unit_enable = cg_code_req | mf_code_req | reg_code_req | code0_men | code1_men
                     | (|trk_read) | (|mf_read) | (|host_read);

  assign cm_trk_rvalid = trk_read[2];
  assign cm_trk_rdata = trk_odd[2] ? code1_dout : code0_dout;
  assign cm_mf_rvalid = mf_read[2];
  assign cm_mf_rdata = mf_odd[2] ? code1_dout : code0_dout;
  assign cm_reg_rvalid = host_read[2];
  assign cm_reg_rdata = host_odd[2] ? code1_dout : code0_dout;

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

  // tracker always reaches its bank, and reads return three cycles after the grant
  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    $past(cg_code_req) |-> ($past(cg_code_addr[0]) ? (code1_ren && code1_addr == $past(cg_code_addr[9:1]))
                                              : (code0_ren && code0_addr == $past(cg_code_addr[9:1]))));

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    cm_trk_rvalid == $past(cg_code_req, 3));

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    cm_mf_rvalid == $past(cm_mf_gnt, 3));

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    cm_reg_rvalid == $past(cm_reg_gnt && !reg_code_we, 3));

endmodule
