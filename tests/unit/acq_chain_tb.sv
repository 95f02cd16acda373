`timescale 1ns/1ps

module acq_chain_tb;

  parameter TAPS = 128;

  // clock and resets
  reg clk = 1'b0;
  reg rst_acq_n = 1'b0;
  reg scan_en = 1'b0;

  always #4.34 clk = ~clk;

  int code_log2 = 10;
  int dwell_segs = 2;
  int seed = 1;
  int amplitude = 3;
  int offset = 0;
  int code_length;
  int passed = 0;
  int failed = 0;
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

  // decimated samples
  reg        dec_valid = 1'b0;
  reg [3:0]  dec_acq_i = 4'd0;
  reg [3:0]  dec_acq_q = 4'd0;
  reg        dec_invalid = 1'b0;
  reg [16:0] dec_index = 17'd0;
  reg [2:0]  dec_phase = 3'd0;
  reg [16:0] next_index = 17'd0;
  bit        invalid_request = 1'b0;
  int        invalid_at = -1;
  int        last_index = 0;

  bit  code [0:65535];
  byte hist_i [0:131071];
  byte hist_q [0:131071];
  bit  hist_invalid [0:131071];

  always @(posedge clk) begin
    dec_phase <= dec_phase + 3'd1;
    dec_valid <= 1'b0;
    if (dec_phase == 3'd7) begin
      int sample_i;
      int sample_q;
      sample_i = $urandom_range(15) - 8;
      sample_q = $urandom_range(15) - 8;
      if (code[((next_index + offset) >> 1) % code_length]) begin
        sample_i -= amplitude;
      end else begin
        sample_i += amplitude;
      end
      sample_i = sample_i < -8 ? -8 : sample_i > 7 ? 7 : sample_i;
      if (next_index == invalid_at) begin
        invalid_request = 1'b1;
      end
      if (invalid_request) begin
        sample_i = 0;
        sample_q = 0;
      end
      dec_valid <= 1'b1;
      dec_acq_i <= sample_i[3:0];
      dec_acq_q <= sample_q[3:0];
      dec_invalid <= invalid_request;
      dec_index <= next_index;
      hist_i[next_index] = sample_i[7:0];
      hist_q[next_index] = sample_q[7:0];
      hist_invalid[next_index] = invalid_request;
      last_index = next_index;
      next_index <= next_index + 17'd1;
      invalid_request = 1'b0;
    end
  end

  longint dec_cycle = -1;

  always @(posedge clk) begin
    if (dec_valid) begin
      dec_cycle = cycle;
    end
  end

  // code memory stand-in: the tracker takes the SRAM now and then
  wire       mf_code_req;
  wire [9:0] mf_code_addr;
  reg        steal = 1'b0;
  wire       cm_mf_gnt = mf_code_req && !steal;
  reg        grant_1 = 1'b0;
  reg        grant_2 = 1'b0;
  reg [9:0]  addr_1 = 10'd0;
  reg [9:0]  addr_2 = 10'd0;
  reg        cm_mf_rvalid = 1'b0;
  reg [63:0] cm_mf_rdata = 64'd0;

  always @(posedge clk) begin
    steal <= $urandom_range(3) == 0;
    grant_1 <= cm_mf_gnt;
    addr_1 <= mf_code_addr;
    grant_2 <= grant_1;
    addr_2 <= addr_1;
    cm_mf_rvalid <= grant_2;
    for (int b = 0; b < 64; b++) begin
      cm_mf_rdata[b] <= code[(64 * addr_2 + b) % 65536];
    end
    if (cm_mf_gnt) begin
      check(64 * mf_code_addr < code_length, "code word address beyond the code");
    end
  end

  // every grant of a fetch takes the next word, also across a stop
  int       words_granted = 0;
  reg [9:0] granted_addr = 10'd0;

  always @(posedge clk) begin
    if (!mf_code_req) begin
      words_granted = 0;
    end else if (cm_mf_gnt) begin
      if (words_granted > 0) begin
        check(mf_code_addr == ((granted_addr + 10'd1) & 10'(code_length / 64 - 1)),
              $sformatf("code word %0d granted after word %0d of a fetch", mf_code_addr, granted_addr));
      end
      check(words_granted < (TAPS + 191) / 64, "code words granted beyond the fetch");
      words_granted++;
      granted_addr = mf_code_addr;
    end
  end

  // lock control stand-in
  reg        lc_search_enable = 1'b0;
  reg [8:0]  lc_search_window = 9'd0;
  reg        lc_search_return = 1'b0;
  reg        lc_search_repeat = 1'b0;
  reg        lc_search_start = 1'b0;
  wire [4:0] cfg_code_log2 = code_log2[4:0];
  wire [7:0] cfg_dwell_segs = dwell_segs[7:0];

  // units
  wire        mf_valid;
  wire [71:0] mf_psum_i;
  wire [71:0] mf_psum_q;
  wire [7:0]  mf_n;
  wire        mf_first;
  wire        mf_last;
  wire [15:0] mf_k;
  wire [16:0] mf_j0;
  wire [8:0]  mf_window;
  wire        mf_invalid;
  wire        dc_valid;
  wire [23:0] dc_mag;
  wire [7:0]  dc_n;
  wire [2:0]  dc_d;
  wire        dc_first;
  wire        dc_last;
  wire [15:0] dc_k;
  wire [16:0] dc_j0;
  wire [8:0]  dc_window;
  wire        dc_invalid;
  wire [3:0]  integ_men;
  wire [3:0]  integ_wen;
  wire [3:0]  integ_ren;
  wire [35:0] integ_addr;
  wire [127:0] integ_din;
  wire [127:0] integ_dout;
  wire        ig_valid;
  wire [31:0] ig_value;
  wire [7:0]  ig_n;
  wire [2:0]  ig_d;
  wire        ig_last;
  wire [15:0] ig_k;
  wire [16:0] ig_j0;
  wire [8:0]  ig_window;
  wire        ig_invalid;
  wire [31:0] ig_hyp_count;
  wire [31:0] ig_hyp_cycles;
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

  matched_filter #(.MF_TAPS(TAPS)) u_mf (
    .clk              (clk),
    .rst_acq_n        (rst_acq_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_acq_i        (dec_acq_i),
    .dec_acq_q        (dec_acq_q),
    .dec_invalid      (dec_invalid),
    .dec_index        (dec_index),
    .lc_search_enable (lc_search_enable),
    .lc_search_window (lc_search_window),
    .lc_search_return (lc_search_return),
    .lc_search_repeat (lc_search_repeat),
    .cfg_code_log2    (cfg_code_log2),
    .cfg_dwell_segs   (cfg_dwell_segs),
    .mf_code_req      (mf_code_req),
    .mf_code_addr     (mf_code_addr),
    .cm_mf_gnt        (cm_mf_gnt),
    .cm_mf_rvalid     (cm_mf_rvalid),
    .cm_mf_rdata      (cm_mf_rdata),
    .mf_valid         (mf_valid),
    .mf_psum_i        (mf_psum_i),
    .mf_psum_q        (mf_psum_q),
    .mf_n             (mf_n),
    .mf_first         (mf_first),
    .mf_last          (mf_last),
    .mf_k             (mf_k),
    .mf_j0            (mf_j0),
    .mf_window        (mf_window),
    .mf_invalid       (mf_invalid),
    .mf_dwell_start   (),
    .mf_dwell_window  ()
  );

  doppler_combiner u_dc (
    .clk        (clk),
    .rst_acq_n  (rst_acq_n),
    .scan_en    (scan_en),
    .mf_valid   (mf_valid),
    .mf_psum_i  (mf_psum_i),
    .mf_psum_q  (mf_psum_q),
    .mf_n       (mf_n),
    .mf_first   (mf_first),
    .mf_last    (mf_last),
    .mf_k       (mf_k),
    .mf_j0      (mf_j0),
    .mf_window  (mf_window),
    .mf_invalid (mf_invalid),
    .dc_valid   (dc_valid),
    .dc_mag     (dc_mag),
    .dc_n       (dc_n),
    .dc_d       (dc_d),
    .dc_first   (dc_first),
    .dc_last    (dc_last),
    .dc_k       (dc_k),
    .dc_j0      (dc_j0),
    .dc_window  (dc_window),
    .dc_invalid (dc_invalid)
  );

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

  peak_search u_ps (
    .clk        (clk),
    .rst_acq_n  (rst_acq_n),
    .scan_en    (scan_en),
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

  sram_512x32 u_ram_integ0 (
    .clk (clk), .rst_n (rst_acq_n), .scan_en (scan_en),
    .men (integ_men[0]), .wen (integ_wen[0]), .ren (integ_ren[0]),
    .addr (integ_addr[8:0]), .din (integ_din[31:0]), .dout (integ_dout[31:0]),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0)
  );

  sram_512x32 u_ram_integ1 (
    .clk (clk), .rst_n (rst_acq_n), .scan_en (scan_en),
    .men (integ_men[1]), .wen (integ_wen[1]), .ren (integ_ren[1]),
    .addr (integ_addr[17:9]), .din (integ_din[63:32]), .dout (integ_dout[63:32]),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0)
  );

  sram_512x32 u_ram_integ2 (
    .clk (clk), .rst_n (rst_acq_n), .scan_en (scan_en),
    .men (integ_men[2]), .wen (integ_wen[2]), .ren (integ_ren[2]),
    .addr (integ_addr[26:18]), .din (integ_din[95:64]), .dout (integ_dout[95:64]),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0)
  );

  sram_512x32 u_ram_integ3 (
    .clk (clk), .rst_n (rst_acq_n), .scan_en (scan_en),
    .men (integ_men[3]), .wen (integ_wen[3]), .ren (integ_ren[3]),
    .addr (integ_addr[35:27]), .din (integ_din[127:96]), .dout (integ_dout[127:96]),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0)
  );

  // reference arithmetic of the specification
  function automatic int partial_sum(input int seg, input bit quadrature, input int k0, input int j);
    int total = 0;
    for (int k = seg * TAPS / 8; k < (seg + 1) * TAPS / 8; k++) begin
      int slot = (j - 2 * (TAPS - 1 - k)) & 17'h1ffff;
      int x = quadrature ? hist_q[slot] : hist_i[slot];
      total += code[(k0 + k) % code_length] ? -x : x;
    end
    return total;
  endfunction

  function automatic longint bin_mag(input int psum_i [8], input int psum_q [8], input int d);
    int y_i = 0;
    int y_q = 0;
    for (int s = 0; s < 8; s++) begin
      int r = (s * (d + 4)) % 8;
      int u_i;
      int u_q;
      case (r & 6)
        0: begin u_i = psum_i[s]; u_q = psum_q[s]; end
        2: begin u_i = psum_q[s]; u_q = -psum_i[s]; end
        4: begin u_i = -psum_i[s]; u_q = -psum_q[s]; end
        default: begin u_i = -psum_q[s]; u_q = psum_i[s]; end
      endcase
      if (r % 2 == 1) begin
        int t_i = ((u_i + u_q) * 181) >>> 8;
        int t_q = ((u_q - u_i) * 181) >>> 8;
        u_i = t_i;
        u_q = t_q;
      end
      y_i += u_i;
      y_q += u_q;
    end
    check(y_i >= -2048 && y_i < 2048 && y_q >= -2048 && y_q < 2048, "bin sum beyond 12 bits");
    return longint'(y_i) * y_i + longint'(y_q) * y_q;
  endfunction

  function automatic bit window_invalid(input int j);
    bit any = 1'b0;
    for (int back = 0; back < 2 * TAPS - 1; back++) begin
      any |= hist_invalid[(j - back) & 17'h1ffff];
    end
    return any;
  endfunction

  // expected streams
  typedef struct {
    longint    value;
    int        n;
    int        d;
    bit        first;
    bit        last;
    int        k;
    int        j0;
    int        window;
    bit        invalid;
    longint    due;
  } bin_t;

  bin_t   dc_expect [$];
  bin_t   ig_expect [$];
  longint accumulator [0:511][0:3];

  // index of the sample that completes the 2T - 1 taken since the search was
  // enabled; the first segment starts at the next J with J mod 256 = 0
  int taken = 0;
  int full_index = -1;

  always @(posedge clk) begin
    if (!rst_acq_n || !lc_search_enable) begin
      taken = 0;
      full_index = -1;
    end else if (dec_valid) begin
      taken++;
      if (taken == 2 * TAPS - 1) begin
        full_index = dec_index;
      end
    end
  end

  // schedule state seen at the filter output
  bit  restart = 1'b1;
  int  start_window = 0;
  bit  have_segment = 1'b0;
  int  seg_k;
  int  seg_j0;
  int  seg_index;
  bit  seg_first;
  bit  seg_last;
  int  seg_window;
  int  prev_n;
  bit  dwell_invalid_model;
  int  return_j0 = -1;
  int  segments_seen = 0;
  int  dwells_done = 0;
  int  detections = 0;

  always @(posedge clk) begin
    if (!rst_acq_n) begin
      restart = 1'b1;
      have_segment = 1'b0;
      return_j0 = -1;
    end else if (mf_valid) begin
      int j;
      int psum_i [8];
      int psum_q [8];
      bit win_bad;

      j = mf_j0 + mf_n;
      check((j & 17'h1ffff) == last_index, "sample index of the output");
      check(cycle == dec_cycle + 3, $sformatf("filter output %0d cycles after its sample, expected 3", cycle - dec_cycle));

      if (mf_n == 0) begin
        segments_seen++;
        if (restart) begin
          check(mf_first, "first flag at a search start");
          check(mf_k == (start_window * 128) % code_length, "K at a search start");
          check(mf_j0 % 256 == 0, "J0 alignment at a search start");
          check(full_index >= 0 && mf_j0 == ((full_index + 255) & 17'h1ff00),
                $sformatf("J0 of the first segment %0d, expected %0d", mf_j0, (full_index + 255) & 17'h1ff00));
          seg_index = 0;
          restart = 1'b0;
        end else if (have_segment) begin
          int step;
          bit new_dwell;
          check(mf_j0 == ((seg_j0 + 256) & 17'h1ffff), "segments follow without a gap");
          if (seg_j0 == return_j0) begin
            step = 0;
            new_dwell = 1'b1;
          end else if (seg_last) begin
            step = (lc_search_repeat || dwell_invalid_model) ? 128 : 256;
            new_dwell = 1'b1;
          end else begin
            step = 128;
            new_dwell = 1'b0;
          end
          check(mf_k == (seg_k + step) % code_length, $sformatf("K step %0d from %0d, got %0d", step, seg_k, mf_k));
          check(mf_first == new_dwell, "first flag");
          seg_index = new_dwell ? 0 : seg_index + 1;
        end
        check(mf_last == (seg_index + 1 >= dwell_segs), "last flag");
        if (mf_first) begin
          check(mf_window == mf_k / 128, "window number");
          dwell_invalid_model = 1'b0;
        end else begin
          check(mf_window == seg_window, "window number kept in a dwell");
        end
        have_segment = 1'b1;
        seg_k = mf_k;
        seg_j0 = mf_j0;
        seg_first = mf_first;
        seg_last = mf_last;
        seg_window = mf_window;
      end else begin
        check(have_segment && mf_n == prev_n + 1, "sample order in a segment");
        check(mf_k == seg_k && mf_j0 == seg_j0 && mf_first == seg_first && mf_last == seg_last,
              "segment tags steady");
      end
      prev_n = mf_n;

      win_bad = window_invalid(j);
      dwell_invalid_model |= win_bad;
      check(mf_invalid == dwell_invalid_model, "invalid tag");

      for (int s = 0; s < 8; s++) begin
        psum_i[s] = partial_sum(s, 1'b0, mf_k, j);
        psum_q[s] = partial_sum(s, 1'b1, mf_k, j);
        check($signed(mf_psum_i[9*s +: 9]) == psum_i[s] && $signed(mf_psum_q[9*s +: 9]) == psum_q[s],
              $sformatf("partial sum %0d at n %0d: %0d %0d, expected %0d %0d", s, mf_n,
                        $signed(mf_psum_i[9*s +: 9]), $signed(mf_psum_q[9*s +: 9]), psum_i[s], psum_q[s]));
      end

      for (int d = 0; d < 8; d++) begin
        bin_t b;
        b.value = bin_mag(psum_i, psum_q, d);
        b.n = mf_n;
        b.d = d;
        b.first = mf_first;
        b.last = mf_last;
        b.k = mf_k;
        b.j0 = mf_j0;
        b.window = mf_window;
        b.invalid = mf_invalid;
        b.due = cycle + 5 + d;
        dc_expect.push_back(b);
      end
    end
  end

  // bins and integration
  always @(posedge clk) begin
    if (!rst_acq_n) begin
      dc_expect.delete();
      ig_expect.delete();
    end else if (dc_valid) begin
      if (dc_expect.size() == 0) begin
        check(1'b0, "bin without a partial sum");
      end else begin
        bin_t b;
        b = dc_expect.pop_front();
        check(cycle == b.due, $sformatf("bin n %0d d %0d at cycle %0d, due at %0d", b.n, b.d, cycle, b.due));
        b.due = cycle + 4;
        check(dc_mag == b.value && dc_n == b.n && dc_d == b.d, $sformatf("bin n %0d d %0d: %0d, expected %0d",
              b.n, b.d, dc_mag, b.value));
        check(dc_first == b.first && dc_last == b.last && dc_k == b.k && dc_j0 == b.j0 &&
              dc_window == b.window && dc_invalid == b.invalid, "bin tags");
        if (b.first) begin
          accumulator[2 * b.n + b.d / 4][b.d % 4] = b.value;
        end else begin
          longint sum;
          sum = accumulator[2 * b.n + b.d / 4][b.d % 4] + b.value;
          accumulator[2 * b.n + b.d / 4][b.d % 4] = sum > 64'hffffffff ? 64'hffffffff : sum;
        end
        b.value = accumulator[2 * b.n + b.d / 4][b.d % 4];
        ig_expect.push_back(b);
      end
    end
  end

  // peak search model
  longint peak_max;
  longint peak_second;
  longint peak_sum;
  int     peak_n;
  int     peak_d;
  bit     result_ready = 1'b0;
  longint result_max;
  longint result_second;
  longint result_mean;
  int     result_n;
  int     result_d;
  bin_t   result_tags;
  longint result_due;
  int     ig_count = 0;
  longint ig_first_cycle = -1;
  longint ig_last_cycle = -1;

  always @(posedge clk) begin
    if (!rst_acq_n) begin
      result_ready = 1'b0;
      ig_count = 0;
      ig_first_cycle = -1;
    end else if (ig_valid) begin
      if (ig_first_cycle < 0) begin
        ig_first_cycle = cycle;
      end
      ig_last_cycle = cycle;
      ig_count++;
      check(ig_hyp_count == ig_count && ig_hyp_cycles == ig_last_cycle - ig_first_cycle + 1,
            $sformatf("hypothesis counters %0d in %0d cycles, expected %0d in %0d", ig_hyp_count, ig_hyp_cycles,
                      ig_count, ig_last_cycle - ig_first_cycle + 1));
      if (ig_expect.size() == 0) begin
        check(1'b0, "written value without a bin");
      end else begin
        bin_t b;
        b = ig_expect.pop_front();
        check(cycle == b.due, $sformatf("integrated n %0d d %0d at cycle %0d, due at %0d", b.n, b.d, cycle, b.due));
        check(ig_value == b.value && ig_n == b.n && ig_d == b.d, $sformatf("integrated n %0d d %0d: %0d, expected %0d",
              b.n, b.d, ig_value, b.value));
        check(ig_last == b.last && ig_k == b.k && ig_j0 == b.j0 && ig_window == b.window &&
              ig_invalid == b.invalid, "integrated tags");
        if (b.last) begin
          int distance;
          if (b.n == 0 && b.d == 0) begin
            peak_max = 0;
            peak_second = 0;
            peak_sum = 0;
            peak_n = 0;
            peak_d = 0;
          end
          distance = b.n > peak_n ? b.n - peak_n : peak_n - b.n;
          if (b.value > peak_max) begin
            if (distance > 2) begin
              peak_second = peak_max;
            end
            peak_max = b.value;
            peak_n = b.n;
            peak_d = b.d;
          end else if (distance > 2 && b.value > peak_second) begin
            peak_second = b.value;
          end
          peak_sum += b.value;
          if (b.n == 255 && b.d == 7) begin
            result_ready = 1'b1;
            result_max = peak_max;
            result_second = peak_second;
            result_mean = peak_sum >> 11;
            result_n = peak_n;
            result_d = peak_d;
            result_tags = b;
            result_due = cycle + 1;
          end
        end
      end
    end

    if (rst_acq_n && ps_done) begin
      check(result_ready, "dwell result without a last bin");
      check(cycle == result_due, "dwell result one cycle after its last bin");
      check(ps_max == result_max && ps_second == result_second && ps_mean == result_mean &&
            ps_n == result_n && ps_d == result_d,
            $sformatf("dwell result max %0d second %0d mean %0d at %0d/%0d, expected %0d %0d %0d at %0d/%0d",
                      ps_max, ps_second, ps_mean, ps_n, ps_d, result_max, result_second, result_mean,
                      result_n, result_d));
      check(ps_k == result_tags.k && ps_j0 == result_tags.j0 && ps_window == result_tags.window &&
            ps_invalid == result_tags.invalid, "dwell result tags");
      result_ready = 1'b0;
      dwells_done++;

      // the signal phase found, in half chips
      if (amplitude > 0 && !ps_invalid && ps_max != 32'hffffffff) begin
        int top;
        int below;
        top = (2 * ps_k - ps_j0 + 2 * TAPS - 2) & (2 * code_length - 1);
        below = (top - offset) & (2 * code_length - 1);
        if (below >= 2 && below <= 253) begin
          int found;
          int error;
          found = (top - ps_n) & (2 * code_length - 1);
          error = (found - offset) & (2 * code_length - 1);
          check(error <= 1 || error >= 2 * code_length - 1, $sformatf("signal at %0d found at %0d", offset, found));
          check(ps_d == 4, "signal in the zero Doppler bin");
          detections++;
        end
      end
      $display("dwell %0d: window %0d K %0d J0 %0d invalid %0d max %0d second %0d mean %0d n %0d d %0d",
               dwells_done, ps_window, ps_k, ps_j0, ps_invalid, ps_max, ps_second, ps_mean, ps_n, ps_d);
    end
  end

  always @(posedge clk) begin
    if (lc_search_start) begin
      ig_count = 0;
      ig_first_cycle = -1;
    end
  end

  // clock edges behind the root gates
  int mf_edges = 0;
  int dc_edges = 0;
  int ig_edges = 0;
  int ps_edges = 0;
  int buffer_edges = 0;

  always @(posedge u_mf.unit_clk) mf_edges++;
  always @(posedge u_dc.unit_clk) dc_edges++;
  always @(posedge u_ig.unit_clk) ig_edges++;
  always @(posedge u_ps.unit_clk) ps_edges++;
  always @(posedge u_ram_integ0.unit_clk or posedge u_ram_integ1.unit_clk or
           posedge u_ram_integ2.unit_clk or posedge u_ram_integ3.unit_clk) begin
    buffer_edges++;
  end

  // the peak search is clocked for bins of a last segment and for the cycle
  // after a dwell result, and at no other edge
  bit ps_due = 1'b0;
  bit ps_checked = 1'b0;
  int ps_seen = 0;

  always @(negedge clk) begin
    if (ps_checked && !scan_en) begin
      check(ps_edges == ps_seen + ps_due, "peak search clocked without a last-segment bin or a result");
    end
    ps_seen = ps_edges;
    ps_due = (ig_valid && ig_last) || ps_done;
    ps_checked = rst_acq_n && !scan_en;
  end

  // with scan_en high every unit clock runs, else none while the chain is idle
  task automatic expect_clocks(input int cycles, input bit running, input string when);
    int mf;
    int dc;
    int ig;
    int ps;
    int buffers;
    mf = mf_edges;
    dc = dc_edges;
    ig = ig_edges;
    ps = ps_edges;
    buffers = buffer_edges;
    repeat (cycles) @(negedge clk);
    if (running) begin
      check(mf_edges == mf + cycles && dc_edges == dc + cycles && ig_edges == ig + cycles && ps_edges == ps + cycles &&
            buffer_edges >= buffers + cycles, {when, ": unit clocks run"});
    end else begin
      check(mf_edges == mf && dc_edges == dc && ig_edges == ig && ps_edges == ps && buffer_edges == buffers,
            {when, ": unit clocks stopped"});
    end
  endtask

  // filter outputs and code words returned into a held acquisition reset
  int mf_outputs = 0;
  int words_in_reset = 0;

  always @(posedge clk) begin
    if (mf_valid) begin
      mf_outputs++;
    end
    if (!rst_acq_n && cm_mf_rvalid) begin
      words_in_reset++;
    end
  end

  // read and write of one SRAM never share a cycle
  always @(posedge clk) begin
    if (rst_acq_n) begin
      for (int r = 0; r < 4; r++) begin
        if (integ_men[r]) begin
          check(!(integ_wen[r] && integ_ren[r]), "read and write in one cycle");
        end
      end
    end
  end

  // scenario steps
  task automatic wait_output(input int n, input bit need_first, input bit need_last);
    do begin
      @(negedge clk);
    end while (!(mf_valid && mf_n == n && (!need_first || mf_first) && (!need_last || mf_last)));
  endtask

  task automatic wait_dwells(input int count);
    int target = dwells_done + count;
    while (dwells_done < target) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_return(input int n, input bit need_first);
    wait_output(n, need_first, 1'b0);
    return_j0 = n <= 31 ? mf_j0 : (mf_j0 + 256) & 17'h1ffff;
    @(negedge clk);
    lc_search_return = 1'b1;
    @(negedge clk);
    lc_search_return = 1'b0;
  endtask

  // with the strobe of sample 32, or one cycle after it
  task automatic pulse_return_strobe(input bit late);
    int j0;
    wait_output(31, 1'b1, 1'b0);
    j0 = mf_j0;
    repeat (5 + late) @(negedge clk);
    return_j0 = late ? (j0 + 256) & 17'h1ffff : j0;
    lc_search_return = 1'b1;
    @(negedge clk);
    lc_search_return = 1'b0;
  endtask

  task automatic restart_search(input int window);
    lc_search_enable = 1'b0;
    repeat (40) @(negedge clk);
    lc_search_window = window[8:0];
    start_window = window;
    restart = 1'b1;
    have_segment = 1'b0;
    return_j0 = -1;
    @(negedge clk);
    lc_search_enable = 1'b1;
  endtask

  // The enable rises in the cycle of the strobe whose sample is the first of
  // the 2T - 1, so the search starts with that sample's segment. Lock control's
  // start pulse follows one cycle later and clears the hypothesis counters.
  task automatic restart_at_strobe(input int window);
    lc_search_enable = 1'b0;
    repeat (40) @(negedge clk);
    lc_search_window = window[8:0];
    start_window = window;
    restart = 1'b1;
    have_segment = 1'b0;
    return_j0 = -1;
    do begin
      @(negedge clk);
    end while (!(dec_valid && ((dec_index + 2 * TAPS - 2) & 255) == 0));
    lc_search_enable = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
  endtask

  // The search stops in the cycle after a sample strobe, with the sample in
  // the filter's pipeline, and is enabled again after pause cycles. As in
  // release 1.1 the sample's output comes two cycles after the stop and alone.
  task automatic restart_while_draining(input int pause);
    int outputs;
    wait_output(120, 1'b0, 1'b0);
    do begin
      @(negedge clk);
    end while (!dec_valid);
    @(negedge clk);
    lc_search_enable = 1'b0;
    outputs = mf_outputs;
    for (int step = 1; step <= 4; step++) begin
      @(negedge clk);
      check(mf_valid == (step == 2), $sformatf("drained filter output strobe %0d cycles after the stop is %0d, restart after %0d",
                                               step, mf_valid, pause));
      if (step == pause) begin
        lc_search_enable = 1'b1;
      end
    end
    restart = 1'b1;
    have_segment = 1'b0;
    return_j0 = -1;
    repeat (30) @(negedge clk);
    check(mf_outputs == outputs + 1 && !mf_valid && !dc_valid && !ig_valid,
          $sformatf("one drained output and the chain idle after a restart after %0d", pause));
  endtask

  // The search stops while the code words of a segment are still due and is
  // enabled again after pause cycles. The fetch completes as in release 1.1,
  // and the new search loads its own code and starts within a fill and a
  // segment.
  task automatic restart_during_fetch(input int pause);
    wait_output(10, 1'b0, 1'b0);
    do begin
      @(negedge clk);
    end while (!mf_code_req);
    @(negedge clk);
    lc_search_enable = 1'b0;
    repeat (pause) @(negedge clk);
    lc_search_enable = 1'b1;
    repeat (4) @(negedge clk);
    restart = 1'b1;
    have_segment = 1'b0;
    return_j0 = -1;
    repeat (5000) begin
      @(negedge clk);
      if (mf_valid && mf_n == 0) begin
        break;
      end
    end
    check(mf_valid && mf_n == 0, $sformatf("first output of a search enabled again %0d cycles after a stop in a code fetch",
                                           pause));
    wait_dwells(1);
  endtask

  task automatic edge_invalid(input int j0);
    int target = j0 + 256 * dwell_segs - 2 * TAPS + 2;
    while (target < j0 + 20) begin
      target += 256 * dwell_segs;
    end
    invalid_at = target & 17'h1ffff;
  endtask

  task automatic check_throughput();
    @(negedge clk);
    check(ig_hyp_count == ig_hyp_cycles, "one hypothesis per cycle");
    $display("hypotheses %0d in %0d cycles", ig_hyp_count, ig_hyp_cycles);
  endtask

  initial begin
    int outputs;
    int words;
    void'($value$plusargs("code_log2=%d", code_log2));
    void'($value$plusargs("dwell_segs=%d", dwell_segs));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("amplitude=%d", amplitude));
    void'($urandom(seed));
    code_length = 1 << code_log2;
    offset = $urandom_range(2 * code_length - 1);
    for (int c = 0; c < 65536; c++) begin
      code[c] = c < code_length ? $urandom_range(1) : 1'b0;
    end
    $display("taps %0d, code length %0d, dwell segments %0d, seed %0d, signal at %0d", TAPS, code_length,
             dwell_segs, seed, offset);

    repeat (5) @(negedge clk);
    rst_acq_n = 1'b1;
    repeat (5) @(negedge clk);

    // plain search, then a return in the next dwell
    lc_search_window = 9'd5;
    start_window = 5;
    lc_search_start = 1'b1;
    lc_search_enable = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
    wait_dwells(1);
    pulse_return(10, 1'b1);
    wait_dwells(2);

    // the search enabled again while the filter drains
    for (int pause = 1; pause <= 4; pause++) begin
      restart_while_draining(pause);
    end
    wait_dwells(1);

    // the search enabled again during a code fetch
    for (int pause = 1; pause <= 4; pause++) begin
      restart_during_fetch(pause);
    end

    // a new search enabled at the strobe of the first sample it needs
    restart_at_strobe(5);
    wait_dwells(1);

    // verify dwells repeat their window
    wait_output(100, 1'b0, 1'b0);
    lc_search_repeat = 1'b1;
    wait_dwells(2);
    wait_output(100, 1'b0, 1'b0);
    lc_search_repeat = 1'b0;

    // an invalid sample late in the last segment
    wait_output(240, 1'b0, 1'b1);
    invalid_request = 1'b1;
    wait_dwells(3);

    // an invalid sample early in a dwell
    wait_output(50, 1'b1, 1'b0);
    invalid_request = 1'b1;
    wait_dwells(3);

    // an invalid sample that only the first output of a later dwell sees
    wait_output(10, 1'b1, 1'b0);
    edge_invalid(mf_j0);
    wait_dwells(4);

    // returns raised around sample 32
    pulse_return(100, 1'b1);
    wait_dwells(2);
    pulse_return_strobe(1'b0);
    wait_dwells(2);
    pulse_return_strobe(1'b1);
    wait_dwells(2);

    // saturation at the top of the range
    if (dwell_segs > 1) begin
      do begin
        @(negedge clk);
      end while (!(ig_valid && ig_n == 255 && ig_d == 7 && !ig_last));
      u_ram_integ1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] = 32'hffffff00;
      accumulator[200][1] = 64'hffffff00;
      wait_dwells(1);
    end
    check_throughput();

    // a new search at another window
    restart_search(7);
    wait_dwells(2);

    // acquisition reset in the middle of a dwell
    wait_output(77, 1'b0, 1'b0);
    rst_acq_n = 1'b0;
    lc_search_window = 9'd3;
    start_window = 3;
    repeat (16) @(negedge clk);
    rst_acq_n = 1'b1;
    wait_dwells(2);
    check_throughput();

    // the search stops with a sample in the filter's pipeline, so the last
    // outputs drain with the enable low
    wait_output(120, 1'b0, 1'b0);
    do begin
      @(negedge clk);
    end while (!dec_valid);
    @(negedge clk);
    lc_search_enable = 1'b0;
    repeat (60) @(negedge clk);
    check(!mf_valid && !dc_valid && !ig_valid && integ_men == 4'd0, "chain idle after the search stopped");
    expect_clocks(20, 1'b0, "search stopped");
    scan_en = 1'b1;
    expect_clocks(5, 1'b1, "scan shift");
    scan_en = 1'b0;
    expect_clocks(20, 1'b0, "after scan shift");
    restart_search(1);
    wait_dwells(1);

    // the search stops during a code fetch, which still completes
    lc_search_enable = 1'b0;
    repeat (40) @(negedge clk);
    lc_search_enable = 1'b1;
    do begin
      @(negedge clk);
    end while (!mf_code_req);
    repeat (2) @(negedge clk);
    lc_search_enable = 1'b0;
    repeat (40) @(negedge clk);
    check(!mf_code_req, "code fetch finished with the search stopped");
    restart_search(4);
    wait_dwells(1);

    // the search enable falls in the cycle of a sample strobe, which the
    // filter no longer takes, so no output follows and nothing is left in the
    // pipeline for the next search
    wait_output(120, 1'b0, 1'b0);
    do begin
      @(negedge clk);
    end while (!dec_valid);
    lc_search_enable = 1'b0;
    outputs = mf_outputs;
    repeat (60) @(negedge clk);
    check(mf_outputs == outputs, "filter output after the strobe that met the falling enable");
    check(!u_mf.tree_valid && !u_mf.sum_valid && !mf_valid, "filter strobes clear after the search stopped");
    expect_clocks(20, 1'b0, "search stopped at a strobe");
    restart_search(2);
    wait_dwells(1);

    // an acquisition reset between the grant of a code word and its return,
    // with the search stopped at the same time. the word comes back while the
    // reset, stretched to 16 cycles in the chip, still holds the filter, and
    // the next search loads and uses a complete new code
    wait_output(20, 1'b0, 1'b0);
    do begin
      @(negedge clk);
    end while (!cm_mf_gnt);
    @(posedge clk);
    #1;
    rst_acq_n = 1'b0;
    lc_search_enable = 1'b0;
    words = words_in_reset;
    repeat (16) @(negedge clk);
    check(words_in_reset > words, "code word returned during the acquisition reset");
    rst_acq_n = 1'b1;
    expect_clocks(40, 1'b0, "after a reset during a code fetch");
    check(!mf_code_req && !u_mf.fetch_busy, "no code fetch after the reset");
    restart_search(3);
    wait_dwells(1);

    // a search start from lock control clears the counters
    lc_search_enable = 1'b0;
    repeat (40) @(negedge clk);
    check(ig_hyp_count != 0 && ig_hyp_cycles != 0, "counters held after the search");
    lc_search_window = 9'd6;
    start_window = 6;
    restart = 1'b1;
    have_segment = 1'b0;
    return_j0 = -1;
    lc_search_start = 1'b1;
    lc_search_enable = 1'b1;
    @(negedge clk);
    lc_search_start = 1'b0;
    check(ig_hyp_count == 0 && ig_hyp_cycles == 0, "counters cleared by a search start");
    wait_dwells(2);
    check_throughput();

    check(segments_seen > 0 && dwells_done > 0, "search ran");
    if (amplitude > 0 && code_log2 <= 8) begin
      check(detections > 0, "signal found");
    end
    $display("%0d dwells, %0d checked against the signal", dwells_done, detections);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "acquisition chain test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
