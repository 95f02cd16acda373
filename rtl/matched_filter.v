module matched_filter #(
  parameter MF_TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_acq_n,
  input  wire        scan_en,
  input  wire        dec_valid,
  input  wire [3:0]  dec_acq_i,
  input  wire [3:0]  dec_acq_q,
  input  wire        dec_invalid,
  input  wire [16:0] dec_index,
  input  wire        lc_search_enable,
  input  wire [8:0]  lc_search_window,
  input  wire        lc_search_return,
  input  wire        lc_search_repeat,
  input  wire [4:0]  cfg_code_log2,
  input  wire [7:0]  cfg_dwell_segs,
  output reg         mf_code_req,
  output reg  [9:0]  mf_code_addr,
  input  wire        cm_mf_gnt,
  input  wire        cm_mf_rvalid,
  input  wire [63:0] cm_mf_rdata,
  output reg         mf_valid,
  output wire [71:0] mf_psum_i,
  output wire [71:0] mf_psum_q,
  output reg  [7:0]  mf_n,
  output reg         mf_first,
  output reg         mf_last,
  output reg  [15:0] mf_k,
  output reg  [16:0] mf_j0,
  output reg  [8:0]  mf_window,
  output reg         mf_invalid,
  output reg         mf_dwell_start,
  output wire [8:0]  mf_dwell_window
);

  localparam DEPTH = 2 * MF_TAPS - 1;
  localparam SEG_TAPS = MF_TAPS / 8;
  localparam GROUPS = (SEG_TAPS + 3) / 4;
  localparam SPAN = MF_TAPS + 128;
  localparam WORDS = (SPAN + 63) / 64;
  localparam [8:0] FULL = {MF_TAPS[7:0], 1'b0} - 9'd2;
  localparam [2:0] LAST_WORD = WORDS[2:0] - 3'd1;

  reg        enable_seen;
  reg        fetch_busy;
  reg        sum_valid;

  // unit clock
  // the edge after the search enable falls clears the sequencing, a code
  // fetch still in flight finishes, and the last partial sums drain.
  // tree_valid needs no term: it is set only through shift, which holds the
  // search enable, and enable_seen takes that enable at the same edge
  wire unit_enable = lc_search_enable || enable_seen || fetch_busy || sum_valid || mf_valid;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // code length
  wire [9:0] word_mask = 10'h3ff >> (5'd16 - cfg_code_log2);
  wire [8:0] block_mask = word_mask[9:1];

  // sample history
  wire shift = dec_valid && lc_search_enable;
  wire shift_clk;
  reg  [4*DEPTH-1:0] history_i;
  reg  [4*DEPTH-1:0] history_q;

  clock_gate u_shift_gate (
    .clk         (unit_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      history_i <= {4*DEPTH{1'b0}};
      history_q <= {4*DEPTH{1'b0}};
    end else begin
      history_i <= {history_i[4*DEPTH-5:0], dec_acq_i};
      history_q <= {history_q[4*DEPTH-5:0], dec_acq_q};
    end
  end

  // fill level and run of valid samples
  reg  [8:0] fill_count;
  reg  [8:0] valid_run;
  wire       history_full = fill_count == FULL;
  wire       window_ok = !dec_invalid && valid_run == FULL;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      fill_count <= 9'd0;
      valid_run <= 9'd0;
    end else begin
      if (!lc_search_enable) begin
        fill_count <= 9'd0;
      end else if (dec_valid && !history_full) begin
        fill_count <= fill_count + 9'd1;
      end

      if (shift) begin
        if (dec_invalid) begin
          valid_run <= 9'd0;
        end else if (valid_run != FULL) begin
          valid_run <= valid_run + 9'd1;
        end
      end
    end
  end

  // segment and dwell sequencing
  reg        start_wait;
  reg        running;
  reg        armed;
  reg        return_pending;
  reg  [7:0] segment_n;
  reg  [7:0] segment_index;
  reg  [8:0] k_block;
  reg  [8:0] window;
  reg  [16:0] segment_j0;
  reg        segment_first;
  reg        segment_last;
  reg        dwell_invalid;
  reg  [8:0] next_block;
  reg        next_new_dwell;
  reg        next_hold;

  // a search starts on a sample with J mod 256 = 0 once the history holds
  // 2T - 1 samples taken since the search was enabled
  wire segment_end = running && segment_n == 8'd255;
  wire aligned = dec_index[7:0] == 8'd0;
  wire segment_start = shift && armed && !start_wait && (running ? segment_end : history_full && aligned);
  wire segment_step = shift && running && !segment_end;
  wire launch_start = start_wait && !fetch_busy;
  wire launch_next = segment_step && segment_n == 8'd31;
  wire return_taken = return_pending || lc_search_return;
  wire advance = next_new_dwell && !next_hold && !lc_search_repeat && !dwell_invalid;

  wire [8:0] start_block = (next_block + {8'd0, advance}) & block_mask;
  wire [7:0] index_next = next_new_dwell ? 8'd0 : segment_index + 8'd1;
  wire       last_next = {1'b0, index_next} + 9'd1 >= {1'b0, cfg_dwell_segs};
  wire [8:0] launch_block = launch_start ? lc_search_window & block_mask :
                            return_taken ? k_block : (k_block + 9'd1) & block_mask;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      enable_seen <= 1'b0;
      start_wait <= 1'b0;
      running <= 1'b0;
      return_pending <= 1'b0;
      segment_n <= 8'd0;
      segment_index <= 8'd0;
      k_block <= 9'd0;
      window <= 9'd0;
      segment_j0 <= 17'd0;
      segment_first <= 1'b0;
      segment_last <= 1'b0;
      dwell_invalid <= 1'b0;
      next_block <= 9'd0;
      next_new_dwell <= 1'b0;
      next_hold <= 1'b0;
      mf_dwell_start <= 1'b0;
    end else begin
      enable_seen <= lc_search_enable;
      mf_dwell_start <= segment_start && next_new_dwell;

      if (!lc_search_enable) begin
        start_wait <= 1'b0;
      end else if (!enable_seen) begin
        start_wait <= 1'b1;
      end else if (launch_start) begin
        start_wait <= 1'b0;
      end

      if (!lc_search_enable) begin
        running <= 1'b0;
      end else if (segment_start) begin
        running <= 1'b1;
      end

      if (!lc_search_enable || launch_start || launch_next) begin
        return_pending <= 1'b0;
      end else if (lc_search_return) begin
        return_pending <= 1'b1;
      end

      if (segment_start) begin
        segment_n <= 8'd0;
        segment_index <= index_next;
        k_block <= start_block;
        segment_j0 <= dec_index;
        segment_first <= next_new_dwell;
        segment_last <= last_next;
        dwell_invalid <= (dwell_invalid && !next_new_dwell) || !window_ok;
        if (next_new_dwell) begin
          window <= start_block;
        end
      end else if (segment_step) begin
        segment_n <= segment_n + 8'd1;
        dwell_invalid <= dwell_invalid || !window_ok;
      end

      if (launch_start) begin
        next_block <= launch_block;
        next_new_dwell <= 1'b1;
        next_hold <= 1'b1;
      end else if (launch_next) begin
        next_block <= launch_block;
        next_new_dwell <= return_taken || segment_last;
        next_hold <= return_taken;
      end
    end
  end

  assign mf_dwell_window = window;

  // code fetch
  reg  [2:0] request_count;
  reg  [2:0] receive_count;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      mf_code_req <= 1'b0;
      mf_code_addr <= 10'd0;
      request_count <= 3'd0;
      receive_count <= 3'd0;
      fetch_busy <= 1'b0;
      armed <= 1'b0;
    end else if (launch_start || launch_next) begin
      mf_code_req <= 1'b1;
      mf_code_addr <= {launch_block, 1'b0};
      request_count <= 3'd0;
      receive_count <= 3'd0;
      fetch_busy <= 1'b1;
      armed <= 1'b0;
    end else begin
      if (cm_mf_gnt) begin
        mf_code_addr <= (mf_code_addr + 10'd1) & word_mask;
        request_count <= request_count + 3'd1;
        if (request_count == LAST_WORD) begin
          mf_code_req <= 1'b0;
        end
      end

      if (cm_mf_rvalid) begin
        receive_count <= receive_count + 3'd1;
        if (receive_count == LAST_WORD) begin
          fetch_busy <= 1'b0;
          armed <= 1'b1;
        end
      end

      if (segment_start) begin
        armed <= 1'b0;
      end
    end
  end

  // shadow code, chips from 128 * next_block on
  // the span holds the code for a step of 128 and of 256 chips, because the
  // invalid flag that chooses between them is final only with the last
  // sample of a dwell. only chips 0 to T - 1 and 128 to 127 + T are kept.
  wire [SPAN-1:0] shadow_code;

  genvar word;
  generate
    for (word = 0; word < WORDS; word = word + 1) begin : g_word
      localparam LOW = 64 * word;
      localparam TOP = LOW < 128 ? MF_TAPS : SPAN;
      localparam BITS = TOP - LOW < 64 ? TOP - LOW : 64;
      localparam [2:0] INDEX = word;
      wire            word_clk;
      reg  [BITS-1:0] bits;

      clock_gate u_word_gate (
        .clk         (unit_clk),
        .enable      (cm_mf_rvalid && receive_count == INDEX),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          bits <= {BITS{1'b0}};
        end else begin
          bits <= cm_mf_rdata[BITS-1:0];
        end
      end

      assign shadow_code[LOW +: BITS] = bits;

      if (BITS < 64 && LOW + 64 <= 128) begin : g_gap
        assign shadow_code[LOW + BITS +: 64 - BITS] = {64 - BITS{1'b0}};
      end
    end
  endgenerate

  // active code
  wire               active_clk;
  reg  [MF_TAPS-1:0] active_code;

  clock_gate u_active_gate (
    .clk         (unit_clk),
    .enable      (segment_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      active_code <= {MF_TAPS{1'b0}};
    end else if (advance) begin
      active_code <= shadow_code[128 +: MF_TAPS];
    end else begin
      active_code <= shadow_code[MF_TAPS-1:0];
    end
  end

  // output pipeline strobes
  reg tree_valid;

  always @(posedge unit_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      mf_valid <= 1'b0;
    end else begin
      tree_valid <= segment_start || segment_step;
      sum_valid <= tree_valid;
      mf_valid <= sum_valid;
    end
  end

  wire tree_clk;
  wire sum_clk;

  clock_gate u_tree_gate (
    .clk         (unit_clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // partial sums
  function [6:0] chip_term;
    input [3:0] sample;
    input       chip;
    begin
      if (chip) begin
        chip_term = 7'd0 - {{3{sample[3]}}, sample};
      end else begin
        chip_term = {{3{sample[3]}}, sample};
      end
    end
  endfunction

  genvar seg;
  genvar grp;
  genvar tap;
  generate
    for (seg = 0; seg < 8; seg = seg + 1) begin : g_seg
      for (grp = 0; grp < GROUPS; grp = grp + 1) begin : g_grp
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
          localparam CHIP = seg * SEG_TAPS + grp * 4 + tap;
          wire [6:0] term_i;
          wire [6:0] term_q;

          if (grp * 4 + tap < SEG_TAPS) begin : g_used
            localparam SLOT = 2 * (MF_TAPS - 1 - CHIP);
            assign term_i = chip_term(history_i[4*SLOT +: 4], active_code[CHIP]);
            assign term_q = chip_term(history_q[4*SLOT +: 4], active_code[CHIP]);
          end else begin : g_pad
            assign term_i = 7'd0;
            assign term_q = 7'd0;
          end
        end

        reg [6:0] part_i;
        reg [6:0] part_q;

        always @(posedge tree_clk or negedge rst_acq_n) begin
          if (!rst_acq_n) begin
            part_i <= 7'd0;
            part_q <= 7'd0;
          end else begin
            part_i <= (g_tap[0].term_i + g_tap[1].term_i) + (g_tap[2].term_i + g_tap[3].term_i);
            part_q <= (g_tap[0].term_q + g_tap[1].term_q) + (g_tap[2].term_q + g_tap[3].term_q);
          end
        end
      end

      // every partial sum of a segment stays within 8 * SEG_TAPS, so nine
      // bits hold each level of the second tree
      for (grp = 0; grp < 8; grp = grp + 1) begin : g_leaf
        wire [8:0] leaf_i;
        wire [8:0] leaf_q;

        if (grp < GROUPS) begin : g_used
          assign leaf_i = {{2{g_grp[grp].part_i[6]}}, g_grp[grp].part_i};
          assign leaf_q = {{2{g_grp[grp].part_q[6]}}, g_grp[grp].part_q};
        end else begin : g_pad
          assign leaf_i = 9'd0;
          assign leaf_q = 9'd0;
        end
      end

      wire [8:0] total_i = ((g_leaf[0].leaf_i + g_leaf[1].leaf_i) + (g_leaf[2].leaf_i + g_leaf[3].leaf_i)) +
                           ((g_leaf[4].leaf_i + g_leaf[5].leaf_i) + (g_leaf[6].leaf_i + g_leaf[7].leaf_i));
      wire [8:0] total_q = ((g_leaf[0].leaf_q + g_leaf[1].leaf_q) + (g_leaf[2].leaf_q + g_leaf[3].leaf_q)) +
                           ((g_leaf[4].leaf_q + g_leaf[5].leaf_q) + (g_leaf[6].leaf_q + g_leaf[7].leaf_q));
      reg  [8:0] psum_i;
      reg  [8:0] psum_q;

      always @(posedge sum_clk or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          psum_i <= 9'd0;
          psum_q <= 9'd0;
        end else begin
          psum_i <= total_i;
          psum_q <= total_q;
        end
      end

      assign mf_psum_i[9*seg +: 9] = psum_i;
      assign mf_psum_q[9*seg +: 9] = psum_q;
    end
  endgenerate

  // tags, registered with the sums so that both hold for eight cycles
  always @(posedge sum_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      mf_n <= 8'd0;
      mf_first <= 1'b0;
      mf_last <= 1'b0;
      mf_k <= 16'd0;
      mf_j0 <= 17'd0;
      mf_window <= 9'd0;
      mf_invalid <= 1'b0;
    end else begin
      mf_n <= segment_n;
      mf_first <= segment_first;
      mf_last <= segment_last;
      mf_k <= {k_block, 7'd0};
      mf_j0 <= segment_j0;
      mf_window <= window;
      mf_invalid <= dwell_invalid;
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

  // a segment that ends before the next code is in stays at sample 255
  // until the code arrives, which breaks the hypothesis timeline
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) shift && segment_end |-> armed);

  // a fetch is never restarted while words are still due. a word granted
  // before an acquisition reset returns three cycles later, while the
  // stretched reset still holds this unit
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) launch_next |-> !fetch_busy);
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) cm_mf_rvalid |-> fetch_busy);
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) cm_mf_gnt |-> mf_code_req);
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) mf_code_req |-> fetch_busy);
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16]) tree_valid |-> enable_seen);

  // no strobe of the unit stays high at an edge that the root gate stops
  assert property (@(posedge clk) disable iff (!rst_acq_n || !acq_reset_seen[16])
    tree_valid || sum_valid || mf_valid || mf_code_req || mf_dwell_start |-> unit_enable || scan_en);

endmodule
