`timescale 1ns / 1ps

// Runs with any models of the three macros. With +sram_fault=NAME the models
// are expected to hold a stuck bit in that instance, and bist_fail must rise.
module fe_bist_tb;

  reg clk = 1'b0;
  reg rst_core_n = 1'b1;
  reg bist_en = 1'b0;

  always #4.34 clk = !clk;

  wire [127:0] integ_dout;
  wire [63:0]  code0_dout;
  wire [63:0]  code1_dout;
  wire [15:0]  pilot_dout;
  wire         bist_sram_en;
  wire         bist_men;
  wire         bist_pilot_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [8:0]   bist_addr;
  wire         bist_data;
  wire         bist_done;
  wire         bist_fail;

  memory_bist u_bist (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .bist_en        (bist_en),
    .integ_dout     (integ_dout),
    .code0_dout     (code0_dout),
    .code1_dout     (code1_dout),
    .pilot_dout     (pilot_dout),
    .bist_sram_en   (bist_sram_en),
    .bist_men       (bist_men),
    .bist_pilot_men (bist_pilot_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // functional ports busy with reads and writes, which the BIST must override
  reg        functional_men = 1'b0;
  reg        functional_wen = 1'b0;
  reg [8:0]  functional_addr = 9'd0;
  reg [63:0] functional_data = 64'd0;

  bit random_traffic = 1'b1;

  always @(posedge clk) begin
    if (random_traffic) begin
      functional_men <= $urandom;
      functional_wen <= $urandom;
      functional_addr <= $urandom;
      functional_data <= {$urandom, $urandom};
    end
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_integ
      sram_512x32 u_ram (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_en   (1'b0),
        .men       (functional_men),
        .wen       (functional_wen),
        .ren       (!functional_wen),
        .addr      (functional_addr),
        .din       (functional_data[31:0]),
        .dout      (integ_dout[32 * index +: 32]),
        .bist_en   (bist_sram_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}})
      );
    end
  endgenerate

  sram_512x64 u_ram_code0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (functional_men),
    .wen       (functional_wen),
    .ren       (!functional_wen),
    .addr      (functional_addr),
    .din       (functional_data),
    .dout      (code0_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_512x64 u_ram_code1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (functional_men),
    .wen       (functional_wen),
    .ren       (!functional_wen),
    .addr      (functional_addr),
    .din       (functional_data),
    .dout      (code1_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x16 u_ram_pilot (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (functional_men),
    .wen       (functional_wen),
    .ren       (!functional_wen),
    .addr      (functional_addr[7:0]),
    .din       (functional_data[15:0]),
    .dout      (pilot_dout),
    .bist_en   (bist_sram_en),
    .bist_men  (bist_pilot_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({16{bist_data}})
  );

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // every read register holds the macro output of the cycle before, as on an ungated clock
  integer follow_bad = 0;
  reg [63:0] last_code0 = 64'd0;
  reg [63:0] last_code1 = 64'd0;
  reg [15:0] last_pilot = 16'd0;
  reg [31:0] last_integ = 32'd0;
  bit        follow_on = 1'b0;

  always @(posedge clk) begin
    #1;
    if (follow_on && (code0_dout !== last_code0 || code1_dout !== last_code1 || pilot_dout !== last_pilot
                      || integ_dout[31:0] !== last_integ)) begin
      follow_bad = follow_bad + 1;
    end
  end

  always @(negedge clk) begin
    last_code0 = u_ram_code0.macro_dout;
    last_code1 = u_ram_code1.macro_dout;
    last_pilot = u_ram_pilot.macro_dout;
    last_integ = g_integ[0].u_ram.macro_dout;
  end

  // one write and its read through the functional ports of every wrapper
  task automatic functional_access(input [8:0] address, input string what);
    reg [63:0] pattern;
    pattern = {$urandom, $urandom};
    random_traffic = 1'b0;
    @(posedge clk);
    functional_men <= 1'b1;
    functional_wen <= 1'b1;
    functional_addr <= address;
    functional_data <= pattern;
    @(posedge clk);
    functional_wen <= 1'b0;
    @(posedge clk);
    functional_men <= 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(code0_dout == pattern && code1_dout == pattern && pilot_dout == pattern[15:0]
          && integ_dout == {4{pattern[31:0]}}, what);
    random_traffic = 1'b1;
  endtask

  // port protocol: every enable low in the cycle before A_BIST_EN changes and
  // in the cycle it changes; no access while A_BIST_EN is low
  reg     last_sram_en = 1'b0;
  reg     last_men = 1'b0;
  integer protocol_bad = 0;
  bit     monitor_on = 1'b0;

  always @(posedge clk) begin
    if (monitor_on && bist_sram_en != last_sram_en && (last_men || bist_men || bist_pilot_men || bist_wen || bist_ren)) begin
      protocol_bad = protocol_bad + 1;
    end
    if (monitor_on && !bist_sram_en && (bist_men || bist_pilot_men)) begin
      protocol_bad = protocol_bad + 1;
    end
    last_sram_en = bist_sram_en;
    last_men = bist_men || bist_pilot_men;
  end

  // the March C- sequence, generated here and compared cycle by cycle
  integer sequence_bad = 0;
  integer accesses = 0;
  integer pilot_accesses = 0;
  integer march_element = 0;
  integer march_address = 0;
  integer march_op = 0;
  bit     in_march = 1'b0;

  function automatic bit element_down(input integer element);
    return (element == 3) || (element == 4);
  endfunction

  function automatic integer element_ops(input integer element);
    return (element == 0 || element == 5) ? 1 : 2;
  endfunction

  always @(posedge clk) begin
    if (monitor_on && bist_men) begin
      bit write;
      bit data;
      if (!in_march) begin
        in_march = 1'b1;
        march_element = 0;
        march_address = 0;
        march_op = 0;
      end
      case (march_element)
        0: begin write = 1; data = 0; end
        1: begin write = (march_op == 1); data = (march_op == 1); end
        2: begin write = (march_op == 1); data = (march_op == 0); end
        3: begin write = (march_op == 1); data = (march_op == 1); end
        4: begin write = (march_op == 1); data = (march_op == 0); end
        default: begin write = 0; data = 0; end
      endcase
      if (march_element > 5 || bist_addr != march_address || bist_wen != write || bist_ren != !write || bist_data != data || bist_pilot_men != (march_address < 256)) begin
        sequence_bad = sequence_bad + 1;
        if (sequence_bad < 4) $display("step %0d/%0d/%0d: addr %0d wen %b ren %b data %b", march_element, march_address, march_op, bist_addr, bist_wen, bist_ren, bist_data);
      end
      accesses = accesses + 1;
      if (bist_pilot_men) pilot_accesses = pilot_accesses + 1;
      march_op = march_op + 1;
      if (march_op == element_ops(march_element)) begin
        march_op = 0;
        if (march_address == (element_down(march_element) ? 0 : 511)) begin
          march_element = march_element + 1;
          march_address = element_down(march_element) ? 511 : 0;
        end else begin
          march_address = march_address + (element_down(march_element) ? -1 : 1);
        end
      end
    end else begin
      in_march = 1'b0;
    end
  end

  bit     expect_fail;
  integer wait_cycles;

  initial begin
    expect_fail = $test$plusargs("sram_fault");
    #30;
    rst_core_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk);
    monitor_on = 1'b1;
    follow_on = 1'b1;
    check(!bist_done && !bist_fail && !bist_sram_en, "idle after reset");

    // a full run
    bist_en = 1'b1;
    wait_cycles = 0;
    while (!bist_done && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    check(bist_done, "bist_done rises");
    check(bist_fail == expect_fail, expect_fail ? "bist_fail with a stuck bit" : "no bist_fail on good memories");
    check(!bist_sram_en, "ports handed back at the end");
    check(sequence_bad == 0, "March C- sequence in order");
    check(accesses == 512 * 10, "ten accesses per address");
    check(pilot_accesses == 256 * 10, "ten accesses per pilot address");
    $display("run took %0d cycles", wait_cycles);

    // results held until bist_en falls, then cleared
    repeat (200) @(posedge clk);
    check(bist_done && bist_fail == expect_fail, "results held while bist_en is high");
    bist_en = 1'b0;
    repeat (4) @(posedge clk);
    check(!bist_done && !bist_fail && !bist_sram_en, "results cleared after bist_en falls");
    functional_access(9'h0a5, "functional write and read after BIST");

    // bist_en falling in the middle of a run
    accesses = 0;
    bist_en = 1'b1;
    repeat (1500) @(posedge clk);
    check(bist_sram_en, "second run under way");
    bist_en = 1'b0;
    repeat (10) @(posedge clk);
    check(!bist_sram_en && !bist_done && !bist_fail, "abandoned run hands back the ports, no result");
    functional_access(9'h15a, "functional write and read after an abandoned run");

    // a new run after the abandoned one
    accesses = 0;
    pilot_accesses = 0;
    bist_en = 1'b1;
    wait_cycles = 0;
    while (!bist_done && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    check(bist_done && bist_fail == expect_fail, "third run gives the same result");
    check(accesses == 512 * 10 && pilot_accesses == 256 * 10, "third run complete");
    bist_en = 1'b0;
    repeat (4) @(posedge clk);
    functional_access(9'h1ff, "functional write and read after the third run");

    check(follow_bad == 0, "read registers follow the macro outputs");
    check(protocol_bad == 0, "enables low around every change of A_BIST_EN");
    check(sequence_bad == 0, "March C- sequence in order in every run");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_bist_tb failed");
    end
    $finish;
  end

endmodule
