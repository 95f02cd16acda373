`timescale 1ns / 10ps

module trk_memory_tb;

  reg clk = 1'b0;
  reg rst_core_n = 1'b0;

  always #4.34 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [511:0] label);
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL at cycle %0d: %0s", cycle, label);
      end
    end
  endtask

  // code memory and its two SRAMs
  reg         cg_code_req = 1'b0;
  reg  [9:0]  cg_code_addr = 10'd0;
  wire        cm_trk_rvalid;
  wire [63:0] cm_trk_rdata;
  reg         mf_code_req = 1'b0;
  reg  [9:0]  mf_code_addr = 10'd0;
  wire        cm_mf_gnt;
  wire        cm_mf_rvalid;
  wire [63:0] cm_mf_rdata;
  reg         reg_code_req = 1'b0;
  reg         reg_code_we = 1'b0;
  reg  [9:0]  reg_code_addr = 10'd0;
  reg  [63:0] reg_code_wdata = 64'd0;
  wire        cm_reg_gnt;
  wire        cm_reg_rvalid;
  wire [63:0] cm_reg_rdata;

  wire        code0_men;
  wire        code0_wen;
  wire        code0_ren;
  wire [8:0]  code0_addr;
  wire [63:0] code0_din;
  wire [63:0] code0_dout;
  wire        code1_men;
  wire        code1_wen;
  wire        code1_ren;
  wire [8:0]  code1_addr;
  wire [63:0] code1_din;
  wire [63:0] code1_dout;

  code_memory u_code (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cg_code_req    (cg_code_req),
    .cg_code_addr   (cg_code_addr),
    .cm_trk_rvalid  (cm_trk_rvalid),
    .cm_trk_rdata   (cm_trk_rdata),
    .mf_code_req    (mf_code_req),
    .mf_code_addr   (mf_code_addr),
    .cm_mf_gnt      (cm_mf_gnt),
    .cm_mf_rvalid   (cm_mf_rvalid),
    .cm_mf_rdata    (cm_mf_rdata),
    .reg_code_req   (reg_code_req),
    .reg_code_we    (reg_code_we),
    .reg_code_addr  (reg_code_addr),
    .reg_code_wdata (reg_code_wdata),
    .cm_reg_gnt     (cm_reg_gnt),
    .cm_reg_rvalid  (cm_reg_rvalid),
    .cm_reg_rdata   (cm_reg_rdata),
    .code0_men      (code0_men),
    .code0_wen      (code0_wen),
    .code0_ren      (code0_ren),
    .code0_addr     (code0_addr),
    .code0_din      (code0_din),
    .code0_dout     (code0_dout),
    .code1_men      (code1_men),
    .code1_wen      (code1_wen),
    .code1_ren      (code1_ren),
    .code1_addr     (code1_addr),
    .code1_din      (code1_din),
    .code1_dout     (code1_dout)
  );

  sram_512x64 u_ram_code0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (code0_men),
    .wen       (code0_wen),
    .ren       (code0_ren),
    .addr      (code0_addr),
    .din       (code0_din),
    .dout      (code0_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  sram_512x64 u_ram_code1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (code1_men),
    .wen       (code1_wen),
    .ren       (code1_ren),
    .addr      (code1_addr),
    .din       (code1_din),
    .dout      (code1_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  // pilot memory and its SRAM
  reg         lc_pilot_req = 1'b0;
  reg  [7:0]  lc_pilot_addr = 8'd0;
  wire        pm_lc_gnt;
  wire        pm_lc_rvalid;
  wire [15:0] pm_lc_rdata;
  reg         reg_pilot_req = 1'b0;
  reg         reg_pilot_we = 1'b0;
  reg  [7:0]  reg_pilot_addr = 8'd0;
  reg  [15:0] reg_pilot_wdata = 16'd0;
  wire        pm_reg_gnt;
  wire        pm_reg_rvalid;
  wire [15:0] pm_reg_rdata;
  wire        pilot_men;
  wire        pilot_wen;
  wire        pilot_ren;
  wire [7:0]  pilot_addr;
  wire [15:0] pilot_din;
  wire [15:0] pilot_dout;

  pilot_memory u_pilot (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .lc_pilot_req    (lc_pilot_req),
    .lc_pilot_addr   (lc_pilot_addr),
    .pm_lc_gnt       (pm_lc_gnt),
    .pm_lc_rvalid    (pm_lc_rvalid),
    .pm_lc_rdata     (pm_lc_rdata),
    .reg_pilot_req   (reg_pilot_req),
    .reg_pilot_we    (reg_pilot_we),
    .reg_pilot_addr  (reg_pilot_addr),
    .reg_pilot_wdata (reg_pilot_wdata),
    .pm_reg_gnt      (pm_reg_gnt),
    .pm_reg_rvalid   (pm_reg_rvalid),
    .pm_reg_rdata    (pm_reg_rdata),
    .pilot_men       (pilot_men),
    .pilot_wen       (pilot_wen),
    .pilot_ren       (pilot_ren),
    .pilot_addr      (pilot_addr),
    .pilot_din       (pilot_din),
    .pilot_dout      (pilot_dout)
  );

  sram_256x16 u_ram_pilot (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .men       (pilot_men),
    .wen       (pilot_wen),
    .ren       (pilot_ren),
    .addr      (pilot_addr),
    .din       (pilot_din),
    .dout      (pilot_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (16'd0)
  );

  // reference contents
  reg [63:0] code_words [0:1023];
  reg [15:0] pilot_words [0:255];

  // expected read data, taken at the grant, one queue entry per granted read
  integer cycle = 0;
  integer trk_due [0:63];
  reg [63:0] trk_word [0:63];
  integer trk_head = 0;
  integer trk_tail = 0;
  integer mf_due [0:63];
  reg [63:0] mf_word [0:63];
  integer mf_head = 0;
  integer mf_tail = 0;
  integer reg_due [0:63];
  reg [63:0] reg_word [0:63];
  integer reg_head = 0;
  integer reg_tail = 0;
  integer lc_due [0:63];
  reg [15:0] lc_word [0:63];
  integer lc_head = 0;
  integer lc_tail = 0;
  integer host_due [0:63];
  reg [15:0] host_word [0:63];
  integer host_head = 0;
  integer host_tail = 0;
  integer mf_denied = 0;
  integer reg_denied = 0;
  integer same_cycle_pairs = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cg_code_req) begin
      trk_due[trk_tail % 64] <= cycle + 3;
      trk_word[trk_tail % 64] <= code_words[cg_code_addr];
      trk_tail <= trk_tail + 1;
    end
    if (mf_code_req && cm_mf_gnt) begin
      mf_due[mf_tail % 64] <= cycle + 3;
      mf_word[mf_tail % 64] <= code_words[mf_code_addr];
      mf_tail <= mf_tail + 1;
      if (cg_code_req && cg_code_addr[0] != mf_code_addr[0]) begin
        same_cycle_pairs <= same_cycle_pairs + 1;
      end
    end
    if (mf_code_req && !cm_mf_gnt) begin
      mf_denied <= mf_denied + 1;
      check(cg_code_req && cg_code_addr[0] == mf_code_addr[0], "mf refused only for a tracker bank clash");
    end
    if (mf_code_req && cg_code_req && cg_code_addr[0] == mf_code_addr[0]) begin
      check(!cm_mf_gnt, "tracker wins its bank");
    end
    if (reg_code_req && cm_reg_gnt && !reg_code_we) begin
      reg_due[reg_tail % 64] <= cycle + 3;
      reg_word[reg_tail % 64] <= code_words[reg_code_addr];
      reg_tail <= reg_tail + 1;
    end
    if (reg_code_req && !cm_reg_gnt) begin
      reg_denied <= reg_denied + 1;
    end
    if (reg_code_req && cm_reg_gnt && reg_code_we) begin
      code_words[reg_code_addr] <= reg_code_wdata;
    end
    if (lc_pilot_req) begin
      check(pm_lc_gnt, "lock control always granted");
      lc_due[lc_tail % 64] <= cycle + 3;
      lc_word[lc_tail % 64] <= pilot_words[lc_pilot_addr];
      lc_tail <= lc_tail + 1;
    end
    if (reg_pilot_req && lc_pilot_req) begin
      check(!pm_reg_gnt, "host waits for lock control");
    end
    if (reg_pilot_req && pm_reg_gnt && !reg_pilot_we) begin
      host_due[host_tail % 64] <= cycle + 3;
      host_word[host_tail % 64] <= pilot_words[reg_pilot_addr];
      host_tail <= host_tail + 1;
    end
    if (reg_pilot_req && pm_reg_gnt && reg_pilot_we) begin
      pilot_words[reg_pilot_addr] <= reg_pilot_wdata;
    end

    if (cm_trk_rvalid) begin
      check(trk_head < trk_tail && trk_due[trk_head % 64] == cycle, "tracker rvalid three cycles after grant");
      check(cm_trk_rdata === trk_word[trk_head % 64], "tracker data");
      trk_head <= trk_head + 1;
    end else begin
      check(!(trk_head < trk_tail && trk_due[trk_head % 64] == cycle), "tracker read lost");
    end
    if (cm_mf_rvalid) begin
      check(mf_head < mf_tail && mf_due[mf_head % 64] == cycle, "mf rvalid three cycles after grant");
      check(cm_mf_rdata === mf_word[mf_head % 64], "mf data");
      mf_head <= mf_head + 1;
    end
    if (cm_reg_rvalid) begin
      check(reg_head < reg_tail && reg_due[reg_head % 64] == cycle, "host rvalid three cycles after grant");
      check(cm_reg_rdata === reg_word[reg_head % 64], "host data");
      reg_head <= reg_head + 1;
    end
    if (pm_lc_rvalid) begin
      check(lc_head < lc_tail && lc_due[lc_head % 64] == cycle, "pilot rvalid three cycles after grant");
      check(pm_lc_rdata === lc_word[lc_head % 64], "pilot data");
      lc_head <= lc_head + 1;
    end
    if (pm_reg_rvalid) begin
      check(host_head < host_tail && host_due[host_head % 64] == cycle, "host pilot rvalid");
      check(pm_reg_rdata === host_word[host_head % 64], "host pilot data");
      host_head <= host_head + 1;
    end
  end

  integer index;
  integer seed = 11;

  initial begin
    repeat (4) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk);

    // fill both memories from the host port, one word per cycle
    for (index = 0; index < 1024; index = index + 1) begin
      reg_code_req <= 1'b1;
      reg_code_we <= 1'b1;
      reg_code_addr <= index;
      reg_code_wdata <= {$random(seed), $random(seed)};
      @(negedge clk);
    end
    reg_code_req <= 1'b0;
    reg_code_we <= 1'b0;

    for (index = 0; index < 256; index = index + 1) begin
      reg_pilot_req <= 1'b1;
      reg_pilot_we <= 1'b1;
      reg_pilot_addr <= index;
      reg_pilot_wdata <= $random(seed);
      @(negedge clk);
    end
    reg_pilot_req <= 1'b0;
    reg_pilot_we <= 1'b0;
    @(negedge clk);

    // random traffic on every port at once
    for (index = 0; index < 3000; index = index + 1) begin
      cg_code_req <= ($random(seed) & 3) == 0;
      cg_code_addr <= $random(seed);
      mf_code_req <= ($random(seed) & 1) == 0;
      mf_code_addr <= $random(seed);
      reg_code_req <= ($random(seed) & 3) == 0;
      reg_code_we <= ($random(seed) & 7) == 0;
      reg_code_addr <= $random(seed);
      reg_code_wdata <= {$random(seed), $random(seed)};
      lc_pilot_req <= ($random(seed) & 3) == 0;
      lc_pilot_addr <= $random(seed);
      reg_pilot_req <= ($random(seed) & 3) == 0;
      reg_pilot_we <= ($random(seed) & 7) == 0;
      reg_pilot_addr <= $random(seed);
      reg_pilot_wdata <= $random(seed);
      @(negedge clk);
    end

    cg_code_req <= 1'b0;
    mf_code_req <= 1'b0;
    reg_code_req <= 1'b0;
    lc_pilot_req <= 1'b0;
    reg_pilot_req <= 1'b0;
    repeat (6) @(negedge clk);

    check(trk_head == trk_tail && mf_head == mf_tail && reg_head == reg_tail, "every code read returned");
    check(lc_head == lc_tail && host_head == host_tail, "every pilot read returned");
    check(mf_denied > 0 && reg_denied > 0 && same_cycle_pairs > 0, "arbitration cases were exercised");

    // a lone host write, then nothing: the macro enables fall after one cycle
    reg_code_req <= 1'b1;
    reg_code_we <= 1'b1;
    reg_code_addr <= 10'd100;
    reg_code_wdata <= 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    reg_code_req <= 1'b0;
    reg_code_we <= 1'b0;
    check(code0_men && code0_wen && !code1_men, "lone write to code bank 0 at the pins");
    @(negedge clk);
    check(!code0_men && !code0_wen, "code bank 0 enables fall after a lone write");
    repeat (3) @(negedge clk);

    reg_code_req <= 1'b1;
    reg_code_we <= 1'b1;
    reg_code_addr <= 10'd101;
    reg_code_wdata <= 64'hfedc_ba98_7654_3210;
    @(negedge clk);
    reg_code_req <= 1'b0;
    reg_code_we <= 1'b0;
    check(code1_men && code1_wen && !code0_men, "lone write to code bank 1 at the pins");
    @(negedge clk);
    check(!code1_men && !code1_wen, "code bank 1 enables fall after a lone write");
    repeat (3) @(negedge clk);

    reg_pilot_req <= 1'b1;
    reg_pilot_we <= 1'b1;
    reg_pilot_addr <= 8'd7;
    reg_pilot_wdata <= 16'h5a5a;
    @(negedge clk);
    reg_pilot_req <= 1'b0;
    reg_pilot_we <= 1'b0;
    check(pilot_men && pilot_wen, "lone pilot write at the pins");
    @(negedge clk);
    check(!pilot_men && !pilot_wen, "pilot enables fall after a lone write");
    repeat (3) @(negedge clk);

    // the written words read back
    reg_code_req <= 1'b1;
    reg_code_addr <= 10'd100;
    @(negedge clk);
    reg_code_addr <= 10'd101;
    @(negedge clk);
    reg_code_req <= 1'b0;
    reg_pilot_req <= 1'b1;
    reg_pilot_addr <= 8'd7;
    @(negedge clk);
    reg_pilot_req <= 1'b0;
    repeat (6) @(negedge clk);
    check(reg_head == reg_tail && host_head == host_tail, "lone writes read back");

    $display("trk_memory: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_memory failed");
    end
    $finish;
  end

endmodule
