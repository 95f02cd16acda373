`timescale 1ns/1ps

module acq_peak_tb;

  reg clk = 1'b0;
  reg rst_acq_n = 1'b0;

  always #4.34 clk = ~clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s", what);
      end
    end
  endfunction

  reg         ig_valid = 1'b0;
  reg  [31:0] ig_value = 32'd0;
  reg  [7:0]  ig_n = 8'd0;
  reg  [2:0]  ig_d = 3'd0;
  reg         ig_last = 1'b0;
  reg  [15:0] ig_k = 16'd0;
  reg  [16:0] ig_j0 = 17'd0;
  reg  [8:0]  ig_window = 9'd0;
  reg         ig_invalid = 1'b0;
  wire        ps_done;
  wire [31:0] ps_max;
  wire [31:0] ps_second;
  wire [31:0] ps_mean;
  wire [7:0]  ps_n;
  wire [2:0]  ps_d;
  wire [15:0] ps_k;
  wire [16:0] ps_j0;
  wire [8:0]  ps_window;
  wire        ps_invalid;

  peak_search u_ps (
    .clk        (clk),
    .rst_acq_n  (rst_acq_n),
    .scan_en    (1'b0),
    .ig_valid   (ig_valid),
    .ig_value   (ig_value),
    .ig_n       (ig_n),
    .ig_d       (ig_d),
    .ig_last    (ig_last),
    .ig_k       (ig_k),
    .ig_j0      (ig_j0),
    .ig_window  (ig_window),
    .ig_invalid (ig_invalid),
    .ps_done    (ps_done),
    .ps_max     (ps_max),
    .ps_second  (ps_second),
    .ps_mean    (ps_mean),
    .ps_n       (ps_n),
    .ps_d       (ps_d),
    .ps_k       (ps_k),
    .ps_j0      (ps_j0),
    .ps_window  (ps_window),
    .ps_invalid (ps_invalid)
  );

  longint values [0:255][0:7];
  int     done_count = 0;

  always @(posedge clk) begin
    if (ps_done) begin
      done_count++;
    end
  end

  // one segment in write order, with an idle cycle now and then
  task automatic send_segment(input bit last, input int k, input int j0, input int window, input bit invalid,
                              input bit gaps);
    for (int n = 0; n < 256; n++) begin
      for (int d = 0; d < 8; d++) begin
        @(negedge clk);
        if (gaps && $urandom_range(7) == 0) begin
          ig_valid = 1'b0;
          @(negedge clk);
        end
        ig_valid = 1'b1;
        ig_value = values[n][d][31:0];
        ig_n = n[7:0];
        ig_d = d[2:0];
        ig_last = last;
        ig_k = k[15:0];
        ig_j0 = j0[16:0];
        ig_window = window[8:0];
        ig_invalid = invalid;
      end
    end
    @(negedge clk);
    ig_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // the rule of the specification, and the result it gives
  task automatic run_dwell(input string name, input bit gaps);
    longint top = 0;
    longint second = 0;
    longint sum = 0;
    int     top_n = 0;
    int     top_d = 0;
    int     k = $urandom_range(511) * 128;
    int     j0 = $urandom_range(131071);
    int     window = $urandom_range(511);
    bit     invalid = $urandom_range(1);
    int     results_seen;

    for (int n = 0; n < 256; n++) begin
      for (int d = 0; d < 8; d++) begin
        int distance = n > top_n ? n - top_n : top_n - n;
        if (values[n][d] > top) begin
          if (distance > 2) begin
            second = top;
          end
          top = values[n][d];
          top_n = n;
          top_d = d;
        end else if (distance > 2 && values[n][d] > second) begin
          second = values[n][d];
        end
        sum += values[n][d];
      end
    end

    results_seen = done_count;
    send_segment(1'b0, k, j0, window, invalid, gaps);
    check(done_count == results_seen, {name, ": no result after a segment that is not the last"});
    send_segment(1'b1, k, j0, window, invalid, gaps);
    check(done_count == results_seen + 1, {name, ": one result after the last segment"});
    check(ps_max == top && ps_second == second && ps_mean == sum >> 11 && ps_n == top_n && ps_d == top_d,
          $sformatf("%s: max %0d second %0d mean %0d at %0d/%0d, expected %0d %0d %0d at %0d/%0d", name, ps_max,
                    ps_second, ps_mean, ps_n, ps_d, top, second, sum >> 11, top_n, top_d));
    check(ps_k == k && ps_j0 == j0 && ps_window == window && ps_invalid == invalid, {name, ": result tags"});
  endtask

  task automatic fill(input longint value);
    for (int n = 0; n < 256; n++) begin
      for (int d = 0; d < 8; d++) begin
        values[n][d] = value;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_acq_n = 1'b1;

    // a value two samples from the peak stays in its lobe, three is outside
    fill(10);
    values[100][0] = 1000;
    values[102][3] = 900;
    values[103][1] = 800;
    run_dwell("lobe edge", 1'b0);
    check(ps_second == 800, "second peak three samples away");

    // a new peak moves the old one to second only from outside its lobe
    fill(10);
    values[10][0] = 500;
    values[50][1] = 600;
    values[52][2] = 700;
    values[53][0] = 550;
    values[55][0] = 520;
    run_dwell("moving peak", 1'b1);
    check(ps_max == 700 && ps_n == 52 && ps_second == 520, "moving peak result");

    // equal values keep the first peak
    fill(10);
    values[5][1] = 300;
    values[200][2] = 300;
    run_dwell("tie", 1'b0);
    check(ps_n == 5 && ps_d == 1 && ps_second == 300, "tie result");

    // full scale for the sum
    fill(64'hffffffff);
    run_dwell("full scale", 1'b0);

    // small random values, many ties and lobe decisions
    for (int trial = 0; trial < 6; trial++) begin
      for (int n = 0; n < 256; n++) begin
        for (int d = 0; d < 8; d++) begin
          values[n][d] = trial < 3 ? $urandom_range(15) : $urandom;
        end
      end
      run_dwell($sformatf("random %0d", trial), trial % 2 == 1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "peak search test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
