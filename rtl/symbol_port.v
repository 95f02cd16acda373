module symbol_port (
  input  wire       clk,
  input  wire       rst_core_n,
  input  wire       rst_sym_n,
  input  wire       scan_en,

  input  wire       lc_symbol_valid,
  input  wire [9:0] lc_symbol,

  output wire       sym_clk,
  output reg        sym_valid,
  output reg  [9:0] sym_data,
  output wire       sp_phase
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // divide by 4, free running from the core reset
  reg divider_lead;
  reg divider_clock;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider_lead <= 1'b0;
      divider_clock <= 1'b0;
    end else begin
      divider_lead <= ~divider_clock;
      divider_clock <= divider_lead;
    end
  end

  assign sym_clk = divider_clock;
  assign sp_phase = divider_clock & divider_lead;

  // one-symbol buffer
  reg       buffer_full;
  reg [9:0] buffer_data;

  assign unit_enable = lc_symbol_valid | (sp_phase & (buffer_full | sym_valid));

  always @(posedge unit_clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      buffer_full <= 1'b0;
      buffer_data <= 10'd0;
    end else begin
      if (lc_symbol_valid) begin
        buffer_data <= lc_symbol;
      end

      if (lc_symbol_valid) begin
        buffer_full <= 1'b1;
      end else if (sp_phase) begin
        buffer_full <= 1'b0;
      end
    end
  end

  // port registers change only at the edge after sym_clk rises
  always @(posedge unit_clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      sym_valid <= 1'b0;
      sym_data <= 10'd0;
    end else if (sp_phase) begin
      sym_valid <= buffer_full;
      if (buffer_full) begin
        sym_data <= buffer_data;
      end
    end
  end

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of these registers, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the registers, so synthesis drops them with their start values
  reg [16:0] core_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_seen <= {core_reset_seen[15:0], 1'b1};
    end else begin
      core_reset_seen <= {core_reset_seen[15:0], core_reset_seen[0]};
    end
  end

  reg [16:0] sym_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      sym_reset_seen <= {sym_reset_seen[15:0], 1'b1};
    end else begin
      sym_reset_seen <= {sym_reset_seen[15:0], sym_reset_seen[0]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_core_n || !core_reset_seen[16])
    !$past(sp_phase) |-> ($stable(sym_valid) && $stable(sym_data)));

  assert property (@(posedge clk) disable iff (!rst_sym_n || !sym_reset_seen[16])
    !(lc_symbol_valid && buffer_full && !sp_phase));

endmodule
