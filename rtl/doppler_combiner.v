module doppler_combiner (
  input  wire        clk,
  input  wire        rst_acq_n,
  input  wire        scan_en,
  input  wire        mf_valid,
  input  wire [71:0] mf_psum_i,
  input  wire [71:0] mf_psum_q,
  input  wire [7:0]  mf_n,
  input  wire        mf_first,
  input  wire        mf_last,
  input  wire [15:0] mf_k,
  input  wire [16:0] mf_j0,
  input  wire [8:0]  mf_window,
  input  wire        mf_invalid,
  output reg         dc_valid,
  output reg  [23:0] dc_mag,
  output reg  [7:0]  dc_n,
  output reg  [2:0]  dc_d,
  output reg         dc_first,
  output reg         dc_last,
  output reg  [15:0] dc_k,
  output reg  [16:0] dc_j0,
  output reg  [8:0]  dc_window,
  output reg         dc_invalid
);

  reg  [2:0] bin;
  wire       bin_active = mf_valid || bin != 3'd0;

  // unit clock
  // a burst lasts eight cycles, longer than the stages between bin and
  // dc_valid, so these two strobes keep the gate open until the last bin
  // has left. the stage data holds while the gate is closed, because only
  // the stage strobes are read then
  wire unit_enable = bin_active || dc_valid;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the sums and tags of the matched filter are read directly over the
  // eight cycles that start with mf_valid, because they are reloaded only
  // every eighth cycle
  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      bin <= 3'd0;
    end else if (bin_active) begin
      bin <= bin + 3'd1;
    end
  end

  // stage strobes and bin numbers
  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg        valid_4;
  reg  [2:0] bin_1;
  reg  [2:0] bin_2;
  reg  [2:0] bin_3;
  reg  [2:0] bin_4;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      bin_1 <= 3'd0;
      bin_2 <= 3'd0;
      bin_3 <= 3'd0;
      bin_4 <= 3'd0;
    end else begin
      valid_1 <= bin_active;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      bin_1 <= bin;
      bin_2 <= bin_1;
      bin_3 <= bin_2;
      bin_4 <= bin_3;
    end
  end

  // rotation of each partial sum by s * (d - 4) eighths
  genvar seg;
  generate
    for (seg = 0; seg < 8; seg = seg + 1) begin : g_seg
      localparam [2:0] STEP = seg;
      wire        [2:0] turn = (bin + 3'd4) * STEP;
      wire signed [8:0] in_i = mf_psum_i[9*seg +: 9];
      wire signed [8:0] in_q = mf_psum_q[9*seg +: 9];
      reg  signed [8:0] even_i;
      reg  signed [8:0] even_q;

      always @(*) begin
        case (turn[2:1])
          2'd0: begin
            even_i = in_i;
            even_q = in_q;
          end
          2'd1: begin
            even_i = in_q;
            even_q = -in_i;
          end
          2'd2: begin
            even_i = -in_i;
            even_q = -in_q;
          end
          default: begin
            even_i = -in_q;
            even_q = in_i;
          end
        endcase
      end

      wire signed [9:0] wide_i = {even_i[8], even_i};
      wire signed [9:0] wide_q = {even_q[8], even_q};
      reg  signed [9:0] pre_i;
      reg  signed [9:0] pre_q;

      always @(posedge unit_clk or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          pre_i <= 10'sd0;
          pre_q <= 10'sd0;
        end else if (turn[0]) begin
          pre_i <= wide_i + wide_q;
          pre_q <= wide_q - wide_i;
        end else begin
          pre_i <= wide_i;
          pre_q <= wide_q;
        end
      end

      // odd turns: times 181, then an arithmetic shift by 8
      wire signed [17:0] scaled_i = {{8{pre_i[9]}}, pre_i} * 18'sd181;
      wire signed [17:0] scaled_q = {{8{pre_q[9]}}, pre_q} * 18'sd181;
      wire               odd = STEP[0] && bin_1[0];
      reg         [9:0]  turned_i;
      reg         [9:0]  turned_q;

      always @(posedge unit_clk or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          turned_i <= 10'd0;
          turned_q <= 10'd0;
        end else if (odd) begin
          turned_i <= scaled_i[17:8];
          turned_q <= scaled_q[17:8];
        end else begin
          turned_i <= pre_i;
          turned_q <= pre_q;
        end
      end

      wire [11:0] term_i = {{2{turned_i[9]}}, turned_i};
      wire [11:0] term_q = {{2{turned_q[9]}}, turned_q};
    end
  endgenerate

  // bin sum and squared magnitude
  reg  signed [11:0] sum_i;
  reg  signed [11:0] sum_q;
  reg         [21:0] square_i;
  reg         [21:0] square_q;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      sum_i <= 12'sd0;
      sum_q <= 12'sd0;
      square_i <= 22'd0;
      square_q <= 22'd0;
      dc_valid <= 1'b0;
      dc_mag <= 24'd0;
      dc_d <= 3'd0;
    end else begin
      sum_i <= ((g_seg[0].term_i + g_seg[1].term_i) + (g_seg[2].term_i + g_seg[3].term_i)) +
               ((g_seg[4].term_i + g_seg[5].term_i) + (g_seg[6].term_i + g_seg[7].term_i));
      sum_q <= ((g_seg[0].term_q + g_seg[1].term_q) + (g_seg[2].term_q + g_seg[3].term_q)) +
               ((g_seg[4].term_q + g_seg[5].term_q) + (g_seg[6].term_q + g_seg[7].term_q));
      square_i <= sum_i * sum_i;
      square_q <= sum_q * sum_q;
      dc_valid <= valid_4;
      dc_mag <= {2'b00, square_i} + {2'b00, square_q};
      dc_d <= bin_4;
    end
  end

  // tags, taken while bin 0 leaves
  wire tag_clk;

  clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (valid_4 && bin_4 == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      dc_n <= 8'd0;
      dc_first <= 1'b0;
      dc_last <= 1'b0;
      dc_k <= 16'd0;
      dc_j0 <= 17'd0;
      dc_window <= 9'd0;
      dc_invalid <= 1'b0;
    end else begin
      dc_n <= mf_n;
      dc_first <= mf_first;
      dc_last <= mf_last;
      dc_k <= mf_k;
      dc_j0 <= mf_j0;
      dc_window <= mf_window;
      dc_invalid <= mf_invalid;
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

  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) mf_valid |-> bin == 3'd0);

  // no strobe of the unit stays high at an edge that the root gate stops
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16])
    valid_1 || valid_2 || valid_3 || valid_4 || dc_valid |-> unit_enable || scan_en);

endmodule
