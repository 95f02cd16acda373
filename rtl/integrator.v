module integrator (
  input  wire         clk,
  input  wire         rst_acq_n,
  input  wire         scan_en,
  input  wire         dc_valid,
  input  wire [23:0]  dc_mag,
  input  wire [7:0]   dc_n,
  input  wire [2:0]   dc_d,
  input  wire         dc_first,
  input  wire         dc_last,
  input  wire [15:0]  dc_k,
  input  wire [16:0]  dc_j0,
  input  wire [8:0]   dc_window,
  input  wire         dc_invalid,
  input  wire         lc_search_start,
  output reg  [3:0]   integ_men,
  output reg  [3:0]   integ_wen,
  output reg  [3:0]   integ_ren,
  output reg  [35:0]  integ_addr,
  output wire [127:0] integ_din,
  input  wire [127:0] integ_dout,
  output reg          ig_valid,
  output reg  [31:0]  ig_value,
  output reg  [7:0]   ig_n,
  output reg  [2:0]   ig_d,
  output reg          ig_last,
  output reg  [15:0]  ig_k,
  output reg  [16:0]  ig_j0,
  output reg  [8:0]   ig_window,
  output reg          ig_invalid,
  output reg  [31:0]  ig_hyp_count,
  output reg  [31:0]  ig_hyp_cycles
);

  reg        valid_1;
  reg        valid_2;
  reg        valid_3;

  // unit clock
  // the stage data holds while the gate is closed, because only the stage
  // strobes are read then and each strobe is in the enable until it falls
  wire unit_enable = dc_valid || valid_1 || valid_2 || valid_3 || ig_valid || lc_search_start;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // bin pipeline: read command, read data, write command
  reg  [2:0] bin_1;
  reg  [2:0] bin_2;
  reg  [2:0] bin_3;
  reg        first_1;
  reg        first_2;
  reg        first_3;
  reg [23:0] mag_1;
  reg [23:0] mag_2;
  reg [23:0] mag_3;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      bin_1 <= 3'd0;
      bin_2 <= 3'd0;
      bin_3 <= 3'd0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      mag_1 <= 24'd0;
      mag_2 <= 24'd0;
      mag_3 <= 24'd0;
    end else begin
      valid_1 <= dc_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      bin_1 <= dc_d;
      bin_2 <= bin_1;
      bin_3 <= bin_2;
      first_1 <= dc_first;
      first_2 <= first_1;
      first_3 <= first_2;
      mag_1 <= dc_mag;
      mag_2 <= mag_1;
      mag_3 <= mag_2;
    end
  end

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of this register, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the register, so synthesis drops it with its start value
  reg [16:0] acq_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      acq_reset_seen <= {acq_reset_seen[15:0], 1'b1};
    end else begin
      acq_reset_seen <= {acq_reset_seen[15:0], acq_reset_seen[0]};
    end
  end

  // SRAM commands
  // bins two cycles apart differ by 2 in d, so a read and the write two
  // cycles behind it always go to different SRAMs. the address register
  // of an SRAM still holds the read address when its write comes.
  wire [3:0] arrive = dc_valid ? 4'b0001 << dc_d[1:0] : 4'b0000;
  wire [3:0] write_due = valid_2 ? 4'b0001 << bin_2[1:0] : 4'b0000;

  genvar ram;
  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : g_ram
      always @(posedge unit_clk or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          integ_men[ram] <= 1'b0;
          integ_wen[ram] <= 1'b0;
          integ_ren[ram] <= 1'b0;
          integ_addr[9*ram +: 9] <= 9'd0;
        end else if (arrive[ram]) begin
          integ_men[ram] <= !dc_first;
          integ_wen[ram] <= 1'b0;
          integ_ren[ram] <= !dc_first;
          integ_addr[9*ram +: 9] <= {dc_n, dc_d[2]};
        end else if (write_due[ram]) begin
          integ_men[ram] <= 1'b1;
          integ_wen[ram] <= 1'b1;
          integ_ren[ram] <= 1'b0;
        end else begin
          integ_men[ram] <= 1'b0;
          integ_wen[ram] <= 1'b0;
          integ_ren[ram] <= 1'b0;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) !(arrive[ram] && write_due[ram]));
      assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) !(integ_wen[ram] && integ_ren[ram]));
    end
  endgenerate

  // saturating accumulation
  // the adder sits between the DOUT registers of the wrappers and the DIN
  // pins, because the write follows the read by two cycles
  reg  [31:0] old_value;

  always @(*) begin
    case (bin_3[1:0])
      2'd0: old_value = integ_dout[31:0];
      2'd1: old_value = integ_dout[63:32];
      2'd2: old_value = integ_dout[95:64];
      default: old_value = integ_dout[127:96];
    endcase
  end

  wire [32:0] total = {1'b0, old_value} + {9'd0, mag_3};
  wire [31:0] new_value = first_3 ? {8'd0, mag_3} : total[32] ? 32'hffffffff : total[31:0];

  assign integ_din = {4{new_value}};

  // written values to the peak search
  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      ig_valid <= 1'b0;
      ig_value <= 32'd0;
      ig_d <= 3'd0;
    end else begin
      ig_valid <= valid_3;
      ig_value <= new_value;
      ig_d <= bin_3;
    end
  end

  // tags, taken while bin 0 is written
  wire tag_clk;

  clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (valid_3 && bin_3 == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      ig_n <= 8'd0;
      ig_last <= 1'b0;
      ig_k <= 16'd0;
      ig_j0 <= 17'd0;
      ig_window <= 9'd0;
      ig_invalid <= 1'b0;
    end else begin
      ig_n <= dc_n;
      ig_last <= dc_last;
      ig_k <= dc_k;
      ig_j0 <= dc_j0;
      ig_window <= dc_window;
      ig_invalid <= dc_invalid;
    end
  end

  // no strobe or SRAM command stays high at an edge that the root gate stops
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16])
    valid_1 || valid_2 || valid_3 || ig_valid || integ_men != 4'd0 |-> unit_enable || scan_en);

  // throughput counters
  // elapsed counts every cycle from the first hypothesis on, gaps between
  // dwells included, so it stays on the free-running clock
  reg        counting;
  reg [31:0] elapsed;

  always @(posedge clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      counting <= 1'b0;
      elapsed <= 32'd0;
    end else if (lc_search_start) begin
      counting <= 1'b0;
      elapsed <= 32'd0;
    end else begin
      if (valid_3) begin
        counting <= 1'b1;
      end

      if (counting || valid_3) begin
        elapsed <= elapsed + 32'd1;
      end
    end
  end

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      ig_hyp_count <= 32'd0;
      ig_hyp_cycles <= 32'd0;
    end else if (lc_search_start) begin
      ig_hyp_count <= 32'd0;
      ig_hyp_cycles <= 32'd0;
    end else if (valid_3) begin
      ig_hyp_count <= ig_hyp_count + 32'd1;
      ig_hyp_cycles <= elapsed + 32'd1;
    end
  end

endmodule
