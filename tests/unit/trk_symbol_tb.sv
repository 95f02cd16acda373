`timescale 1ns / 10ps

module trk_symbol_tb;

  reg clk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_sym_n = 1'b0;

  always #4.34 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [255:0] label);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed < 20) begin
          $display("FAIL %0s at %0t", label, $time);
        end
      end
    end
  endtask

  reg        lc_symbol_valid = 1'b0;
  reg  [9:0] lc_symbol = 10'd0;
  wire       sym_clk;
  wire       sym_valid;
  wire [9:0] sym_data;
  wire       sp_phase;

  symbol_port u_port (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_sym_n       (rst_sym_n),
    .scan_en         (1'b0),
    .lc_symbol_valid (lc_symbol_valid),
    .lc_symbol       (lc_symbol),
    .sym_clk         (sym_clk),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sp_phase        (sp_phase)
  );

  // the host side: sample on the rising edge of sym_clk
  reg [9:0] sent [0:1023];
  integer sent_count = 0;
  integer received = 0;

  always @(posedge sym_clk) begin
    if (sym_valid) begin
      check(received < sent_count && sym_data == sent[received], "symbol data in order");
      received = received + 1;
    end
  end

  // clock shape and the phase of the port registers
  reg previous_clock = 1'b0;
  integer run = 0;

  always @(posedge clk) begin
    if (rst_core_n) begin
      check(sp_phase == (sym_clk && !previous_clock), "sp_phase is the cycle after sym_clk rises");
      if (sym_clk != previous_clock) begin
        check(run == 2 || received == 0, "sym_clk high for two cycles and low for two");
        run = 1;
      end else begin
        run = run + 1;
      end
    end
    previous_clock = sym_clk;
  end

  integer symbol;
  integer seed = 3;

  initial begin
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (5) @(negedge clk);
    while (!sp_phase) @(negedge clk);
    @(negedge clk);
    rst_sym_n = 1'b1;

    for (symbol = 0; symbol < 400; symbol = symbol + 1) begin
      lc_symbol_valid <= 1'b1;
      lc_symbol <= $random(seed);
      #0.5;
      sent[sent_count] = lc_symbol;
      sent_count = sent_count + 1;
      @(negedge clk);
      lc_symbol_valid <= 1'b0;
      repeat (7 + ($unsigned($random(seed)) % 9)) @(negedge clk);
    end

    repeat (12) @(negedge clk);
    check(received == sent_count, "every symbol sent once");

    // the tracker reset, applied in the port's own phase, drops the buffered symbol
    lc_symbol_valid <= 1'b1;
    lc_symbol <= 10'h155;
    sent[sent_count] = 10'h155;
    sent_count = sent_count + 1;
    @(negedge clk);
    lc_symbol_valid <= 1'b0;
    while (!sp_phase) @(negedge clk);
    @(negedge clk);
    check(sym_valid, "symbol on the port");
    rst_sym_n = 1'b0;
    #1;
    check(!sym_valid && sym_data == 10'd0, "port cleared by its reset");
    repeat (3) @(negedge clk);
    check(sym_clk !== 1'bx, "sym_clk runs through the tracker reset");

    $display("trk_symbol: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_symbol failed");
    end
    $finish;
  end

endmodule
