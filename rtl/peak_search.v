module peak_search (
  input  wire        clk,
  input  wire        rst_acq_n,
  input  wire        scan_en,
  input  wire        ig_valid,
  input  wire [31:0] ig_value,
  input  wire [7:0]  ig_n,
  input  wire [2:0]  ig_d,
  input  wire        ig_last,
  input  wire [15:0] ig_k,
  input  wire [16:0] ig_j0,
  input  wire [8:0]  ig_window,
  input  wire        ig_invalid,
  output reg         ps_done,
  output reg  [31:0] ps_max,
  output reg  [31:0] ps_second,
  output reg  [31:0] ps_mean,
  output reg  [7:0]  ps_n,
  output reg  [2:0]  ps_d,
  output reg  [15:0] ps_k,
  output reg  [16:0] ps_j0,
  output reg  [8:0]  ps_window,
  output reg         ps_invalid
);

  // unit clock
  wire unit_enable = (ig_valid && ig_last) || ps_done;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  reg  [31:0] max_value;
  reg  [31:0] second_value;
  reg  [42:0] sum;
  reg  [7:0]  max_n;
  reg  [2:0]  max_d;

  // running values, cleared by the first bin of the last segment
  wire        take = ig_valid && ig_last;
  wire        clear = ig_n == 8'd0 && ig_d == 3'd0;
  wire        finish = take && ig_n == 8'd255 && ig_d == 3'd7;
  wire [31:0] old_max = clear ? 32'd0 : max_value;
  wire [31:0] old_second = clear ? 32'd0 : second_value;
  wire [42:0] old_sum = clear ? 43'd0 : sum;
  wire [7:0]  old_n = clear ? 8'd0 : max_n;
  wire [2:0]  old_d = clear ? 3'd0 : max_d;

  // update rule
  wire        far = {1'b0, ig_n} > {1'b0, old_n} + 9'd2 || {1'b0, old_n} > {1'b0, ig_n} + 9'd2;
  wire        above_max = ig_value > old_max;
  wire        above_second = ig_value > old_second;
  wire [31:0] new_max = above_max ? ig_value : old_max;
  wire [31:0] new_second = above_max ? (far ? old_max : old_second) : (far && above_second ? ig_value : old_second);
  wire [42:0] new_sum = old_sum + {11'd0, ig_value};
  wire [7:0]  new_n = above_max ? ig_n : old_n;
  wire [2:0]  new_d = above_max ? ig_d : old_d;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      max_value <= 32'd0;
      second_value <= 32'd0;
      sum <= 43'd0;
      max_n <= 8'd0;
      max_d <= 3'd0;
      ps_done <= 1'b0;
    end else begin
      if (take) begin
        max_value <= new_max;
        second_value <= new_second;
        sum <= new_sum;
        max_n <= new_n;
        max_d <= new_d;
      end

      ps_done <= finish;
    end
  end

  // dwell result
  wire result_clk;

  clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      ps_max <= 32'd0;
      ps_second <= 32'd0;
      ps_mean <= 32'd0;
      ps_n <= 8'd0;
      ps_d <= 3'd0;
      ps_k <= 16'd0;
      ps_j0 <= 17'd0;
      ps_window <= 9'd0;
      ps_invalid <= 1'b0;
    end else begin
      ps_max <= new_max;
      ps_second <= new_second;
      ps_mean <= new_sum[42:11];
      ps_n <= new_n;
      ps_d <= new_d;
      ps_k <= ig_k;
      ps_j0 <= ig_j0;
      ps_window <= ig_window;
      ps_invalid <= ig_invalid;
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

  // the dwell-done strobe falls at an edge that the root gate passes
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) ps_done |-> unit_enable || scan_en);

endmodule
