`timescale 1ns/1ps

module acq_integrator_tb;

  reg clk = 1'b0;
  reg rst_acq_n = 1'b0;
  reg scan_en = 1'b0;

  always #4.34 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // combiner stand-in
  reg         dc_valid = 1'b0;
  reg  [23:0] dc_mag = 24'd0;
  reg  [7:0]  dc_n = 8'd0;
  reg  [2:0]  dc_d = 3'd0;
  reg         dc_first = 1'b0;
  reg         dc_last = 1'b0;
  reg  [15:0] dc_k = 16'd0;
  reg  [16:0] dc_j0 = 17'd0;
  reg  [8:0]  dc_window = 9'd0;
  reg         dc_invalid = 1'b0;
  reg         lc_search_start = 1'b0;

  // BIST port of the buffers
  reg         bist_en = 1'b0;
  reg         bist_men = 1'b0;
  reg         bist_wen = 1'b0;
  reg         bist_ren = 1'b0;
  reg  [8:0]  bist_addr = 9'd0;
  reg         bist_data = 1'b0;

  wire [3:0]   integ_men;
  wire [3:0]   integ_wen;
  wire [3:0]   integ_ren;
  wire [35:0]  integ_addr;
  wire [127:0] integ_din;
  wire [127:0] integ_dout;
  wire         ig_valid;
  wire [31:0]  ig_value;
  wire [7:0]   ig_n;
  wire [2:0]   ig_d;
  wire         ig_last;
  wire [15:0]  ig_k;
  wire [16:0]  ig_j0;
  wire [8:0]   ig_window;
  wire         ig_invalid;
  wire [31:0]  ig_hyp_count;
  wire [31:0]  ig_hyp_cycles;

  integrator u_ig (
    .clk             (clk),
    .rst_acq_n       (rst_acq_n),
    .scan_en         (scan_en),
    .dc_valid        (dc_valid),
    .dc_mag          (dc_mag),
    .dc_n            (dc_n),
    .dc_d            (dc_d),
    .dc_first        (dc_first),
    .dc_last         (dc_last),
    .dc_k            (dc_k),
    .dc_j0           (dc_j0),
    .dc_window       (dc_window),
    .dc_invalid      (dc_invalid),
    .lc_search_start (lc_search_start),
    .integ_men       (integ_men),
    .integ_wen       (integ_wen),
    .integ_ren       (integ_ren),
    .integ_addr      (integ_addr),
    .integ_din       (integ_din),
    .integ_dout      (integ_dout),
    .ig_valid        (ig_valid),
    .ig_value        (ig_value),
    .ig_n            (ig_n),
    .ig_d            (ig_d),
    .ig_last         (ig_last),
    .ig_k            (ig_k),
    .ig_j0           (ig_j0),
    .ig_window       (ig_window),
    .ig_invalid      (ig_invalid),
    .ig_hyp_count    (ig_hyp_count),
    .ig_hyp_cycles   (ig_hyp_cycles)
  );

  genvar ram;
  generate
    for (ram = 0; ram < 4; ram = ram + 1) begin : g_ram
      sram_512x32 u_ram (
        .clk       (clk),
        .rst_n     (rst_acq_n),
        .scan_en   (scan_en),
        .men       (integ_men[ram]),
        .wen       (integ_wen[ram]),
        .ren       (integ_ren[ram]),
        .addr      (integ_addr[9*ram +: 9]),
        .din       (integ_din[32*ram +: 32]),
        .dout      (integ_dout[32*ram +: 32]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}})
      );

      // the data pins stay at zero outside write cycles
      always @(negedge clk) begin
        if (!integ_wen[ram]) begin
          check(u_ram.u_macro.A_DIN == 32'd0, $sformatf("data pins of buffer %0d move while it does not write", ram));
        end
      end
    end
  endgenerate

  // clock edges behind the root gates
  int unit_edges = 0;
  int buffer_edges = 0;

  always @(posedge u_ig.unit_clk) unit_edges++;
  always @(posedge g_ram[0].u_ram.unit_clk or posedge g_ram[1].u_ram.unit_clk or
           posedge g_ram[2].u_ram.unit_clk or posedge g_ram[3].u_ram.unit_clk) begin
    buffer_edges++;
  end

  task automatic expect_quiet(input int cycles, input string when);
    int units = unit_edges;
    int buffers = buffer_edges;
    repeat (cycles) @(negedge clk);
    check(unit_edges == units, {when, ": integrator clock stopped"});
    check(buffer_edges == buffers, {when, ": buffer read clocks stopped"});
  endtask

  // reference
  typedef struct {
    longint value;
    int     n;
    int     d;
    longint due;
  } bin_t;

  bin_t   expect_queue [$];
  longint accumulator [0:511][0:3];
  longint tag_due = -1;
  int     tag_n = 0;
  bit     tag_last = 1'b0;
  int     tag_k = 0;
  int     tag_j0 = 0;
  int     tag_window = 0;
  bit     tag_invalid = 1'b0;
  int     outputs = 0;

  always @(posedge clk) begin
    if (!rst_acq_n) begin
      expect_queue.delete();
    end else begin
      if (ig_valid) begin
        outputs++;
        bin_t b;
        if (expect_queue.size() == 0) begin
          check(1'b0, "written value without a bin");
        end else begin
          b = expect_queue.pop_front();
          check(cycle == b.due, $sformatf("bin n %0d d %0d at cycle %0d, due at %0d", b.n, b.d, cycle, b.due));
          check(ig_value == b.value && ig_d == b.d, $sformatf("bin n %0d d %0d: %0d, expected %0d", b.n, b.d,
                ig_value, b.value));
          check(ig_n == tag_n && ig_last == tag_last && ig_k == tag_k && ig_j0 == tag_j0 &&
                ig_window == tag_window && ig_invalid == tag_invalid, "tags of the last bin 0");
        end
      end

      // the tags are those at the input while bin 0 is in the third stage
      if (cycle == tag_due) begin
        tag_n = dc_n;
        tag_last = dc_last;
        tag_k = dc_k;
        tag_j0 = dc_j0;
        tag_window = dc_window;
        tag_invalid = dc_invalid;
      end

      if (dc_valid) begin
        bin_t b;
        int   address;
        int   bank;
        address = 2 * dc_n + dc_d[2];
        bank = dc_d[1:0];
        if (dc_first) begin
          accumulator[address][bank] = dc_mag;
        end else begin
          longint sum;
          sum = accumulator[address][bank] + dc_mag;
          accumulator[address][bank] = sum > 64'hffffffff ? 64'hffffffff : sum;
        end
        b.value = accumulator[address][bank];
        b.n = dc_n;
        b.d = dc_d;
        b.due = cycle + 4;
        expect_queue.push_back(b);
        if (dc_d == 3'd0) begin
          tag_due = cycle + 3;
        end
      end
    end
  end

  // hypothesis counters as release 1.1 keeps them: a bin counts at the edge
  // after its third stage, the elapsed count runs from the first bin on, and a
  // search start clears both, also at an edge where a bin would count
  bit [2:0] strobe_history = 3'd0;
  int       count = 0;
  int       count_cycles = 0;
  int       elapsed = 0;
  bit       counting = 1'b0;

  always @(posedge clk) begin
    if (!rst_acq_n) begin
      strobe_history = 3'd0;
      count = 0;
      count_cycles = 0;
      elapsed = 0;
      counting = 1'b0;
    end else begin
      bit third;
      third = strobe_history[2];
      if (lc_search_start) begin
        count = 0;
        count_cycles = 0;
        elapsed = 0;
        counting = 1'b0;
      end else begin
        if (third) begin
          count++;
          count_cycles = elapsed + 1;
        end
        if (counting || third) begin
          elapsed++;
        end
        counting |= third;
      end
      strobe_history = {strobe_history[1:0], dc_valid};
    end
  end

  // a difference is reported once, when it starts
  bit counters_apart = 1'b0;

  always @(negedge clk) begin
    if (rst_acq_n) begin
      bit same;
      same = ig_hyp_count == count && ig_hyp_cycles == count_cycles;
      if (same || !counters_apart) begin
        check(same, $sformatf("hypothesis counters %0d in %0d cycles, expected %0d in %0d", ig_hyp_count,
                              ig_hyp_cycles, count, count_cycles));
      end
      counters_apart = !same;
    end
  end

  // one bin in a cycle of its own, spaced so that every stage strobe of the
  // integrator is the only one high in some cycle
  task automatic send_bin(input int n, input int d, input bit first, input int gap);
    dc_valid = 1'b1;
    dc_n = n[7:0];
    dc_d = d[2:0];
    dc_first = first;
    dc_mag = $urandom_range(24'hffffff);
    dc_last = $urandom_range(1);
    dc_k = $urandom_range(16'hffff);
    dc_j0 = $urandom_range(17'h1ffff);
    dc_window = $urandom_range(511);
    dc_invalid = $urandom_range(1);
    @(negedge clk);
    dc_valid = 1'b0;
    repeat (gap) begin
      dc_mag = $urandom_range(24'hffffff);
      dc_first = $urandom_range(1);
      dc_d = $urandom_range(7);
      dc_n = $urandom_range(255);
      dc_k = $urandom_range(16'hffff);
      dc_window = $urandom_range(511);
      @(negedge clk);
    end
  endtask

  // eight bins back to back, as the combiner sends them
  task automatic send_burst(input int n, input bit first);
    for (int d = 0; d < 8; d++) begin
      dc_valid = 1'b1;
      dc_n = n[7:0];
      dc_d = d[2:0];
      dc_first = first;
      dc_mag = $urandom_range(24'hffffff);
      if (d == 0) begin
        dc_last = $urandom_range(1);
        dc_k = $urandom_range(16'hffff);
        dc_j0 = $urandom_range(17'h1ffff);
        dc_window = $urandom_range(511);
        dc_invalid = $urandom_range(1);
      end
      @(negedge clk);
    end
    dc_valid = 1'b0;
  endtask

  // Eight bins with a search start in step 7 + offset: offset 0 meets the last
  // bin at the input, 1 to 3 in the stages, 4 in the output register, and 5
  // and 6 with the integrator idle. Release 1.1 clears the counters at the
  // start's edge, so only bins whose third stage ends after it are counted.
  task automatic burst_with_start(input int n, input int offset);
    int written;
    int expected;
    written = outputs;
    for (int step = 0; step < 16; step++) begin
      dc_valid = step < 8;
      if (step < 8) begin
        dc_n = n[7:0];
        dc_d = step[2:0];
        dc_first = 1'b1;
        dc_mag = $urandom_range(24'hffffff);
        if (step == 0) begin
          dc_last = $urandom_range(1);
          dc_k = $urandom_range(16'hffff);
          dc_j0 = $urandom_range(17'h1ffff);
          dc_window = $urandom_range(511);
          dc_invalid = $urandom_range(1);
        end
      end
      lc_search_start = step == 7 + offset;
      @(negedge clk);
      if (step == 12) begin
        check(!ig_valid && outputs == written + 8,
              $sformatf("output strobe falls after the last bin, start at offset %0d", offset));
      end
    end
    expected = offset < 3 ? 3 - offset : 0;
    check(ig_hyp_count == expected && ig_hyp_cycles == expected,
          $sformatf("counters after a search start at offset %0d: %0d in %0d cycles, expected %0d in %0d", offset,
                    ig_hyp_count, ig_hyp_cycles, expected, expected));
  endtask

  task automatic bist_cycle(input bit men, input bit wen, input bit ren, input int address, input bit data);
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = address[8:0];
    bist_data = data;
    @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_acq_n = 1'b1;
    expect_quiet(20, "after reset");

    // a search start with the last bin of a burst at each stage
    for (int offset = 0; offset <= 6; offset++) begin
      burst_with_start(offset, offset);
    end
    expect_quiet(20, "after the starts");

    // counters read after a second search: the first search's bins are gone
    lc_search_start = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
    for (int index = 0; index < 3; index++) begin
      send_burst(20 + index, 1'b1);
      repeat (4) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    check(ig_hyp_count == 24 && ig_hyp_cycles == 32, "counters after the first search");
    lc_search_start = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
    send_burst(30, 1'b1);
    repeat (4) @(negedge clk);
    send_burst(31, 1'b1);
    repeat (8) @(negedge clk);
    check(ig_hyp_count == 16 && ig_hyp_cycles == 20,
          $sformatf("counters after a second search: %0d in %0d cycles, expected 16 in 20", ig_hyp_count,
                    ig_hyp_cycles));
    expect_quiet(20, "after the second search");

    // every address starts with a first bin
    for (int n = 0; n < 16; n++) begin
      send_burst(n, 1'b1);
    end
    repeat (8) @(negedge clk);
    expect_quiet(20, "after the first bins");

    // isolated bins, with five or more idle cycles after each
    for (int index = 0; index < 400; index++) begin
      send_bin($urandom_range(15), $urandom_range(7), $urandom_range(15) == 0, 5 + $urandom_range(3));
    end

    // bursts with gaps
    for (int index = 0; index < 40; index++) begin
      send_burst($urandom_range(15), 1'b0);
      repeat ($urandom_range(6)) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    expect_quiet(20, "after the bins");

    // a search start clears the counters with the stages idle
    check(ig_hyp_count != 0 && ig_hyp_cycles != 0, "counters held while idle");
    lc_search_start = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
    check(ig_hyp_count == 0 && ig_hyp_cycles == 0, "counters cleared by a search start");
    for (int index = 0; index < 20; index++) begin
      send_bin($urandom_range(15), $urandom_range(7), 1'b0, 5);
    end
    repeat (8) @(negedge clk);

    // scan shift opens every gate
    begin
      int units;
      int buffers;
      units = unit_edges;
      buffers = buffer_edges;
      scan_en = 1'b1;
      repeat (10) @(negedge clk);
      scan_en = 1'b0;
      check(unit_edges == units + 10, "integrator clock runs in scan shift");
      check(buffer_edges >= buffers + 10, "buffer read clocks run in scan shift");
    end

    // BIST port: write a word, read it back, then read it after an idle gap
    bist_en = 1'b1;
    @(negedge clk);
    for (int address = 0; address < 8; address++) begin
      bist_cycle(1'b1, 1'b1, 1'b0, address, address[0]);
    end
    for (int address = 0; address < 8; address++) begin
      bist_cycle(1'b1, 1'b0, 1'b1, address, 1'b0);
      bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0);
      check(integ_dout == {128{address[0]}}, $sformatf("BIST read of address %0d", address));
      bist_cycle(1'b1, 1'b1, 1'b0, address, !address[0]);
      repeat (3) @(negedge clk);
      check(integ_dout == {128{address[0]}}, $sformatf("read data held after the BIST read of address %0d", address));
    end
    bist_cycle(1'b0, 1'b0, 1'b0, 0, 1'b0);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    expect_quiet(20, "after BIST");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "integrator test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
