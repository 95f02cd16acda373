module code_generator #(
  parameter MF_TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_trk_n,
  input  wire        scan_en,

  input  wire [4:0]  cfg_code_log2,
  input  wire        lc_code_load,
  input  wire        lc_tracking,

  input  wire        cn_valid,
  input  wire [15:0] cn_chip,
  input  wire        cn_half,

  output reg         cg_code_req,
  output reg  [9:0]  cg_code_addr,
  input  wire        cm_trk_rvalid,
  input  wire [63:0] cm_trk_rdata,

  output reg         cg_valid,
  output reg         cg_early,
  output reg         cg_prompt,
  output reg         cg_late,
  output reg         cg_start,
  output reg         cg_first_half,
  output reg         cg_tail,
  output reg  [9:0]  cg_symbol
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // floor(chip / T) as ((chip >> 3) * RECIPROCAL) >> 18, exact for chip < 65536
  localparam TAPS_EIGHTHS = MF_TAPS / 8;
  localparam RECIPROCAL = ((1 << 18) + TAPS_EIGHTHS - 1) / TAPS_EIGHTHS;

  // symbols per code period, floor(L / T)
  localparam [9:0] SYMBOLS_7 = (1 << 7) / MF_TAPS;
  localparam [9:0] SYMBOLS_8 = (1 << 8) / MF_TAPS;
  localparam [9:0] SYMBOLS_9 = (1 << 9) / MF_TAPS;
  localparam [9:0] SYMBOLS_10 = (1 << 10) / MF_TAPS;
  localparam [9:0] SYMBOLS_11 = (1 << 11) / MF_TAPS;
  localparam [9:0] SYMBOLS_12 = (1 << 12) / MF_TAPS;
  localparam [9:0] SYMBOLS_13 = (1 << 13) / MF_TAPS;
  localparam [9:0] SYMBOLS_14 = (1 << 14) / MF_TAPS;
  localparam [9:0] SYMBOLS_15 = (1 << 15) / MF_TAPS;
  localparam [9:0] SYMBOLS_16 = (1 << 16) / MF_TAPS;

  reg [9:0] symbols;

  always @(*) begin
    case (cfg_code_log2)
      5'd7:    symbols = SYMBOLS_7;
      5'd8:    symbols = SYMBOLS_8;
      5'd9:    symbols = SYMBOLS_9;
      5'd10:   symbols = SYMBOLS_10;
      5'd11:   symbols = SYMBOLS_11;
      5'd12:   symbols = SYMBOLS_12;
      5'd13:   symbols = SYMBOLS_13;
      5'd14:   symbols = SYMBOLS_14;
      5'd15:   symbols = SYMBOLS_15;
      default: symbols = SYMBOLS_16;
    endcase
  end

  wire [9:0] word_mask = 10'h3ff >> (5'd16 - cfg_code_log2);

  // load sample and sample bookkeeping
  reg load_seen;
  reg armed;
  reg primed;
  reg last_bit;
  reg [9:0] current_word;

  wire load_sample = cn_valid & load_seen;
  wire track_sample = cn_valid & armed & ~load_seen;
  wire [9:0] prompt_word = cn_chip[15:6];
  wire new_word = track_sample & (prompt_word != current_word);
  wire entered = primed & (cn_chip[0] != last_bit);

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      load_seen <= 1'b0;
      armed <= 1'b0;
      primed <= 1'b0;
      last_bit <= 1'b0;
      current_word <= 10'd0;
    end else begin
      if (lc_code_load) begin
        load_seen <= 1'b1;
      end else if (cn_valid) begin
        load_seen <= 1'b0;
      end

      if (!lc_tracking) begin
        armed <= 1'b0;
      end else if (load_sample) begin
        armed <= 1'b1;
      end

      if (cn_valid) begin
        primed <= load_seen | armed;
        last_bit <= cn_chip[0];
      end

      if (load_sample | new_word) begin
        current_word <= prompt_word;
      end
    end
  end

  // word fetches: current, next and previous after a load, next on a new word
  localparam SLOT_PREVIOUS = 2'd0;
  localparam SLOT_CURRENT = 2'd1;
  localparam SLOT_NEXT = 2'd2;

  reg [1:0] fill_step;
  reg [1:0] request_slot;
  reg [5:0] return_slot;

  // The slot tags stay on clk, because a tag must reach the top exactly three
  // edges after its request, gate open or not.
  always @(posedge clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      return_slot <= 6'd0;
    end else begin
      return_slot <= {return_slot[3:0], request_slot};
    end
  end

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      fill_step <= 2'd0;
      cg_code_req <= 1'b0;
      cg_code_addr <= 10'd0;
      request_slot <= SLOT_PREVIOUS;
    end else begin

      if (load_sample) begin
        fill_step <= 2'd2;
        cg_code_req <= 1'b1;
        cg_code_addr <= prompt_word;
        request_slot <= SLOT_CURRENT;
      end else if (fill_step == 2'd2) begin
        fill_step <= 2'd1;
        cg_code_req <= 1'b1;
        cg_code_addr <= (current_word + 10'd1) & word_mask;
        request_slot <= SLOT_NEXT;
      end else if (fill_step == 2'd1) begin
        fill_step <= 2'd0;
        cg_code_req <= 1'b1;
        cg_code_addr <= (current_word - 10'd1) & word_mask;
        request_slot <= SLOT_PREVIOUS;
      end else if (new_word) begin
        cg_code_req <= 1'b1;
        cg_code_addr <= (prompt_word + 10'd1) & word_mask;
        request_slot <= SLOT_NEXT;
      end else begin
        cg_code_req <= 1'b0;
      end
    end
  end

  wire [1:0] arriving_slot = return_slot[5:4];
  wire fill_previous = cm_trk_rvalid & (arriving_slot == SLOT_PREVIOUS);
  wire fill_current = cm_trk_rvalid & (arriving_slot == SLOT_CURRENT);
  wire fill_next = cm_trk_rvalid & (arriving_slot == SLOT_NEXT);

  // code word registers, shifted when the prompt enters a new word
  wire previous_clk;
  wire current_clk;
  wire next_clk;

  clock_gate u_previous_gate (
    .clk         (unit_clk),
    .enable      (new_word | fill_previous),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  clock_gate u_current_gate (
    .clk         (unit_clk),
    .enable      (new_word | fill_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_next_gate (
    .clk         (unit_clk),
    .enable      (fill_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  reg [63:0] word_previous;
  reg [63:0] word_current;
  reg [63:0] word_next;

  always @(posedge previous_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      word_previous <= 64'd0;
    end else begin
      word_previous <= new_word ? word_current : cm_trk_rdata;
    end
  end

  always @(posedge current_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      word_current <= 64'd0;
    end else begin
      word_current <= new_word ? word_next : cm_trk_rdata;
    end
  end

  always @(posedge next_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      word_next <= 64'd0;
    end else begin
      word_next <= cm_trk_rdata;
    end
  end

  // stage 1: chip positions and symbol index
  wire [27:0] symbol_product = cn_chip[15:3] * RECIPROCAL[14:0];

  wire select_clk;

  clock_gate u_select_gate (
    .clk         (unit_clk),
    .enable      (track_sample),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  reg        select_valid;
  reg        select_entered;
  reg [7:0]  select_chip;
  reg [9:0]  select_symbol;
  reg [5:0]  prompt_bit;
  reg [5:0]  early_bit;
  reg        early_in_next;
  reg [5:0]  late_bit;
  reg        late_in_previous;

  assign unit_enable = cn_valid | lc_code_load | (armed & ~lc_tracking)
                     | cg_code_req | (fill_step != 2'd0) | cm_trk_rvalid
                     | select_valid | cg_valid;

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= track_sample & lc_tracking;
    end
  end

  always @(posedge select_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      select_entered <= 1'b0;
      select_chip <= 8'd0;
      select_symbol <= 10'd0;
      prompt_bit <= 6'd0;
      early_bit <= 6'd0;
      early_in_next <= 1'b0;
      late_bit <= 6'd0;
      late_in_previous <= 1'b0;
    end else begin
      select_entered <= entered;
      select_chip <= cn_chip[7:0];
      select_symbol <= symbol_product[27:18];
      prompt_bit <= cn_chip[5:0];
      early_bit <= cn_chip[5:0] + {5'd0, cn_half};
      early_in_next <= cn_half & (cn_chip[5:0] == 6'd63);
      late_bit <= cn_chip[5:0] - {5'd0, ~cn_half};
      late_in_previous <= ~cn_half & (cn_chip[5:0] == 6'd0);
    end
  end

  // stage 2: chip select into the correlator input register
  wire [7:0] symbol_base = select_symbol[7:0] * MF_TAPS[7:0];
  wire [7:0] window_offset = select_chip - symbol_base;
  wire in_tail = select_symbol >= symbols;

  wire output_clk;

  clock_gate u_output_gate (
    .clk         (unit_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge unit_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cg_valid <= 1'b0;
    end else begin
      cg_valid <= select_valid & lc_tracking;
    end
  end

  always @(posedge output_clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      cg_early <= 1'b0;
      cg_prompt <= 1'b0;
      cg_late <= 1'b0;
      cg_start <= 1'b0;
      cg_first_half <= 1'b0;
      cg_tail <= 1'b0;
      cg_symbol <= 10'd0;
    end else begin
      cg_prompt <= word_current[prompt_bit];
      cg_early <= early_in_next ? word_next[early_bit] : word_current[early_bit];
      cg_late <= late_in_previous ? word_previous[late_bit] : word_current[late_bit];
      cg_start <= select_entered & (window_offset == 8'd0) & ~in_tail;
      cg_first_half <= window_offset < (MF_TAPS / 2);
      cg_tail <= in_tail;
      cg_symbol <= select_symbol;
    end
  end

  // the assertions start 16 cycles after the first reset, when the one that
  // it shifts in reaches the top of this register, so that neither a start
  // from random flop values nor a look-back into it is judged. nothing else
  // reads the register, so synthesis drops it with its start value
  reg [16:0] trk_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      trk_reset_seen <= {trk_reset_seen[15:0], 1'b1};
    end else begin
      trk_reset_seen <= {trk_reset_seen[15:0], trk_reset_seen[0]};
    end
  end

  // a word whose address is at the macro pins in cycle a is in its word
  // register at a + 3, so the chip select can place it in the correlator
  // input register at a + 4
  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    $past(cg_code_req, 3) |-> (cm_trk_rvalid && (fill_previous || fill_current || fill_next)));

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    !(new_word && (fill_previous || fill_current || fill_next)));

  assert property (@(posedge clk) disable iff (!rst_trk_n || !trk_reset_seen[16])
    select_valid |-> (fill_step == 2'd0 && !cm_trk_rvalid));

endmodule
