module symbol_port (
  input  wire       clk,
  input  wire       rst_core_n,
  input  wire       rst_sym_n,

  input  wire       lc_symbol_valid,
  input  wire [9:0] lc_symbol,

  output wire       sym_clk,
  output reg        sym_valid,
  output reg  [9:0] sym_data,
  output wire       sp_phase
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

  always @(posedge clk or negedge rst_sym_n) begin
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
  always @(posedge clk or negedge rst_sym_n) begin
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

  assert property (@(posedge clk) disable iff (!rst_core_n)
    !$past(sp_phase) |-> ($stable(sym_valid) && $stable(sym_data)));

  assert property (@(posedge clk) disable iff (!rst_sym_n)
    !(lc_symbol_valid && buffer_full && !sp_phase));

endmodule
