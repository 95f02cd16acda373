module register_file (
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        spi_reg_wr,
  input  wire        spi_reg_rd,
  input  wire        spi_reg_taken,
  input  wire [6:0]  spi_reg_addr,
  input  wire [15:0] spi_reg_wdata,
  output reg         reg_rvalid,
  output reg  [15:0] reg_rdata,
  input  wire        smp_started,
  input  wire        smp_fifo_error,
  input  wire [2:0]  lc_state,
  input  wire        lc_lock,
  input  wire [2:0]  lc_candidate,
  input  wire        lc_polarity,
  input  wire [3:0]  lc_lock_count,
  input  wire [15:0] lc_symbol_count,
  input  wire        lc_detect,
  input  wire        lc_lock_gained,
  input  wire        lc_lock_lost,
  input  wire        ps_done,
  input  wire [31:0] ps_max,
  input  wire [31:0] ps_mean,
  input  wire [7:0]  ps_n,
  input  wire [2:0]  ps_d,
  input  wire [8:0]  ps_window,
  input  wire        ps_invalid,
  input  wire [31:0] pl_carrier_adjust,
  input  wire [31:0] ig_hyp_count,
  input  wire [31:0] ig_hyp_cycles,
  output reg         cfg_run,
  output reg  [4:0]  cfg_code_log2,
  output reg  [7:0]  cfg_dwell_segs,
  output reg  [7:0]  cfg_acq_thresh,
  output reg  [8:0]  cfg_search_start,
  output reg  [31:0] cfg_carrier_freq,
  output reg  [2:0]  cfg_dec_shift,
  output reg  [4:0]  cfg_pilot_spacing,
  output reg  [3:0]  cfg_verify_dwells,
  output reg  [7:0]  cfg_fll_gain,
  output reg  [7:0]  cfg_pll_gain1,
  output reg  [7:0]  cfg_pll_gain2,
  output reg  [7:0]  cfg_dll_gain,
  output reg  [15:0] cfg_code_aid,
  output reg  [15:0] cfg_fll_thresh,
  output reg  [15:0] cfg_lock_thresh,
  output reg  [15:0] cfg_code_floor,
  output reg  [7:0]  cfg_sync_pilots,
  output reg  [3:0]  cfg_sym_shift,
  output reg         reg_fe_reset,
  output reg         reg_acq_reset,
  output reg         reg_trk_reset,
  output reg         irq,
  output wire        reg_code_req,
  output wire        reg_code_we,
  output wire [9:0]  reg_code_addr,
  output wire [63:0] reg_code_wdata,
  input  wire        cm_reg_gnt,
  input  wire        cm_reg_rvalid,
  input  wire [63:0] cm_reg_rdata,
  output wire        reg_pilot_req,
  output wire        reg_pilot_we,
  output wire [7:0]  reg_pilot_addr,
  output wire [15:0] reg_pilot_wdata,
  input  wire        pm_reg_gnt,
  input  wire        pm_reg_rvalid,
  input  wire [15:0] pm_reg_rdata
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  localparam [6:0] ADDR_CHIP_ID = 7'h00;
  localparam [6:0] ADDR_CONTROL = 7'h01;
  localparam [6:0] ADDR_STATUS = 7'h02;
  localparam [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam [6:0] ADDR_CODE_LOG2 = 7'h05;
  localparam [6:0] ADDR_DWELL_SEGS = 7'h06;
  localparam [6:0] ADDR_ACQ_THRESH = 7'h07;
  localparam [6:0] ADDR_SEARCH_START = 7'h08;
  localparam [6:0] ADDR_CARRIER_FREQ_LOW = 7'h09;
  localparam [6:0] ADDR_CARRIER_FREQ_HIGH = 7'h0a;
  localparam [6:0] ADDR_DEC_SHIFT = 7'h0b;
  localparam [6:0] ADDR_PILOT_SPACING = 7'h0c;
  localparam [6:0] ADDR_VERIFY_DWELLS = 7'h0d;
  localparam [6:0] ADDR_FLL_GAIN = 7'h0e;
  localparam [6:0] ADDR_PLL_GAIN1 = 7'h0f;
  localparam [6:0] ADDR_PLL_GAIN2 = 7'h10;
  localparam [6:0] ADDR_DLL_GAIN = 7'h11;
  localparam [6:0] ADDR_CODE_AID = 7'h12;
  localparam [6:0] ADDR_FLL_THRESH = 7'h13;
  localparam [6:0] ADDR_LOCK_THRESH = 7'h14;
  localparam [6:0] ADDR_CODE_FLOOR = 7'h15;
  localparam [6:0] ADDR_SYNC_PILOTS = 7'h16;
  localparam [6:0] ADDR_SYM_SHIFT = 7'h17;
  localparam [6:0] ADDR_PEAK_MAX_LOW = 7'h20;
  localparam [6:0] ADDR_PEAK_MAX_HIGH = 7'h21;
  localparam [6:0] ADDR_PEAK_MEAN_LOW = 7'h22;
  localparam [6:0] ADDR_PEAK_MEAN_HIGH = 7'h23;
  localparam [6:0] ADDR_PEAK_POS = 7'h24;
  localparam [6:0] ADDR_PEAK_WINDOW = 7'h25;
  localparam [6:0] ADDR_CARRIER_ADJUST_LOW = 7'h26;
  localparam [6:0] ADDR_CARRIER_ADJUST_HIGH = 7'h27;
  localparam [6:0] ADDR_HYP_COUNT_LOW = 7'h28;
  localparam [6:0] ADDR_HYP_COUNT_HIGH = 7'h29;
  localparam [6:0] ADDR_HYP_CYCLES_LOW = 7'h2a;
  localparam [6:0] ADDR_HYP_CYCLES_HIGH = 7'h2b;
  localparam [6:0] ADDR_SYMBOL_COUNT = 7'h2c;
  localparam [6:0] ADDR_MEM_ADDR = 7'h30;
  localparam [6:0] ADDR_MEM_DATA = 7'h31;

  wire write_control;
  wire write_irq_status;
  wire write_mem_addr;
  wire write_mem_data;
  wire read_mem_data;
  wire taken_mem_data;

  assign write_control = spi_reg_wr && (spi_reg_addr == ADDR_CONTROL);
  assign write_irq_status = spi_reg_wr && (spi_reg_addr == ADDR_IRQ_STATUS);
  assign write_mem_addr = spi_reg_wr && (spi_reg_addr == ADDR_MEM_ADDR);
  assign write_mem_data = spi_reg_wr && (spi_reg_addr == ADDR_MEM_DATA);
  assign read_mem_data = spi_reg_rd && (spi_reg_addr == ADDR_MEM_DATA);
  assign taken_mem_data = spi_reg_taken && (spi_reg_addr == ADDR_MEM_DATA);

  // configuration, clamped as written
  wire       config_clk;
  reg  [4:0] irq_enable;
  wire [4:0] code_log2_value;
  wire [4:0] pilot_spacing_value;

  assign code_log2_value = spi_reg_wdata[4:0];
  assign pilot_spacing_value = spi_reg_wdata[4:0];

  clock_gate u_config_gate (
    .clk         (unit_clk),
    .enable      (spi_reg_wr),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_run <= 1'b0;
      irq_enable <= 5'd0;
      cfg_code_log2 <= 5'd16;
      cfg_dwell_segs <= 8'd4;
      cfg_acq_thresh <= 8'd96;
      cfg_search_start <= 9'd0;
      cfg_carrier_freq <= 32'd0;
      cfg_dec_shift <= 3'd3;
      cfg_pilot_spacing <= 5'd4;
      cfg_verify_dwells <= 4'd1;
      cfg_fll_gain <= 8'd85;
      cfg_pll_gain1 <= 8'd171;
      cfg_pll_gain2 <= 8'd43;
      cfg_dll_gain <= 8'd16;
      cfg_code_aid <= 16'd472;
      cfg_fll_thresh <= 16'd1536;
      cfg_lock_thresh <= 16'd256;
      cfg_code_floor <= 16'd64;
      cfg_sync_pilots <= 8'd16;
      cfg_sym_shift <= 4'd6;
    end else begin
      case (spi_reg_addr)
        ADDR_CONTROL: begin
          cfg_run <= spi_reg_wdata[0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= spi_reg_wdata[4:0];
        end
        ADDR_CODE_LOG2: begin
          if (code_log2_value < 5'd7) begin
            cfg_code_log2 <= 5'd7;
          end else if (code_log2_value > 5'd16) begin
            cfg_code_log2 <= 5'd16;
          end else begin
            cfg_code_log2 <= code_log2_value;
          end
        end
        ADDR_DWELL_SEGS: begin
          cfg_dwell_segs <= (spi_reg_wdata[7:0] == 8'd0) ? 8'd1 : spi_reg_wdata[7:0];
        end
        ADDR_ACQ_THRESH: begin
          cfg_acq_thresh <= spi_reg_wdata[7:0];
        end
        ADDR_SEARCH_START: begin
          cfg_search_start <= spi_reg_wdata[8:0];
        end
        ADDR_CARRIER_FREQ_LOW: begin
          cfg_carrier_freq[15:0] <= spi_reg_wdata;
        end
        ADDR_CARRIER_FREQ_HIGH: begin
          cfg_carrier_freq[31:16] <= spi_reg_wdata;
        end
        ADDR_DEC_SHIFT: begin
          cfg_dec_shift <= spi_reg_wdata[2:0];
        end
        ADDR_PILOT_SPACING: begin
          if (pilot_spacing_value == 5'd0) begin
            cfg_pilot_spacing <= 5'd1;
          end else if (pilot_spacing_value > 5'd16) begin
            cfg_pilot_spacing <= 5'd16;
          end else begin
            cfg_pilot_spacing <= pilot_spacing_value;
          end
        end
        ADDR_VERIFY_DWELLS: begin
          cfg_verify_dwells <= spi_reg_wdata[3:0];
        end
        ADDR_FLL_GAIN: begin
          cfg_fll_gain <= spi_reg_wdata[7:0];
        end
        ADDR_PLL_GAIN1: begin
          cfg_pll_gain1 <= spi_reg_wdata[7:0];
        end
        ADDR_PLL_GAIN2: begin
          cfg_pll_gain2 <= spi_reg_wdata[7:0];
        end
        ADDR_DLL_GAIN: begin
          cfg_dll_gain <= spi_reg_wdata[7:0];
        end
        ADDR_CODE_AID: begin
          cfg_code_aid <= spi_reg_wdata;
        end
        ADDR_FLL_THRESH: begin
          cfg_fll_thresh <= spi_reg_wdata;
        end
        ADDR_LOCK_THRESH: begin
          cfg_lock_thresh <= spi_reg_wdata;
        end
        ADDR_CODE_FLOOR: begin
          cfg_code_floor <= spi_reg_wdata;
        end
        ADDR_SYNC_PILOTS: begin
          cfg_sync_pilots <= (spi_reg_wdata[7:0] == 8'd0) ? 8'd1 : spi_reg_wdata[7:0];
        end
        ADDR_SYM_SHIFT: begin
          cfg_sym_shift <= spi_reg_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // software resets and interrupts
  reg [4:0] irq_status;
  wire [4:0] irq_events;

  assign irq_events = {ps_done && !ps_invalid, lc_lock_lost, lc_lock_gained, lc_detect, smp_fifo_error};

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_fe_reset <= 1'b0;
      reg_acq_reset <= 1'b0;
      reg_trk_reset <= 1'b0;
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      reg_fe_reset <= write_control && spi_reg_wdata[1];
      reg_acq_reset <= write_control && spi_reg_wdata[2];
      reg_trk_reset <= write_control && spi_reg_wdata[3];
      if (write_irq_status) begin
        irq_status <= (irq_status & ~spi_reg_wdata[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // last valid dwell result
  wire        peak_clk;
  reg  [31:0] peak_max;
  reg  [31:0] peak_mean;
  reg  [7:0]  peak_n;
  reg  [2:0]  peak_d;
  reg  [8:0]  peak_window;

  clock_gate u_peak_gate (
    .clk         (unit_clk),
    .enable      (ps_done && !ps_invalid),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always @(posedge peak_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peak_max <= 32'd0;
      peak_mean <= 32'd0;
      peak_n <= 8'd0;
      peak_d <= 3'd0;
      peak_window <= 9'd0;
    end else begin
      peak_max <= ps_max;
      peak_mean <= ps_mean;
      peak_n <= ps_n;
      peak_d <= ps_d;
      peak_window <= ps_window;
    end
  end

  // 32-bit pairs
  // A read of a low half keeps the high half aside, and the high half is
  // latched only when the host has taken that low half, because the SPI
  // slave reads one word ahead of the host.
  localparam [34:0] PAIR_LOW = {ADDR_HYP_CYCLES_LOW, ADDR_HYP_COUNT_LOW, ADDR_CARRIER_ADJUST_LOW, ADDR_PEAK_MEAN_LOW, ADDR_PEAK_MAX_LOW};

  wire [79:0] latched_high;
  reg  [15:0] pending_high;
  reg  [15:0] pending_value;
  reg         pending_enable;
  wire        pending_clk;

  always @(*) begin
    pending_enable = 1'b0;
    pending_value = 16'd0;
    case (spi_reg_addr)
      ADDR_PEAK_MAX_LOW: begin
        pending_enable = spi_reg_rd;
        pending_value = peak_max[31:16];
      end
      ADDR_PEAK_MEAN_LOW: begin
        pending_enable = spi_reg_rd;
        pending_value = peak_mean[31:16];
      end
      ADDR_CARRIER_ADJUST_LOW: begin
        pending_enable = spi_reg_rd;
        pending_value = pl_carrier_adjust[31:16];
      end
      ADDR_HYP_COUNT_LOW: begin
        pending_enable = spi_reg_rd;
        pending_value = ig_hyp_count[31:16];
      end
      ADDR_HYP_CYCLES_LOW: begin
        pending_enable = spi_reg_rd;
        pending_value = ig_hyp_cycles[31:16];
      end
      default: begin
      end
    endcase
  end

  clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_high <= 16'd0;
    end else begin
      pending_high <= pending_value;
    end
  end

  genvar pair;
  generate
    for (pair = 0; pair < 5; pair = pair + 1) begin : g_pair
      wire       latch_clk;
      reg [15:0] high;

      clock_gate u_latch_gate (
        .clk         (unit_clk),
        .enable      (spi_reg_taken && (spi_reg_addr == PAIR_LOW[pair * 7 +: 7])),
        .test_enable (scan_en),
        .gated_clk   (latch_clk)
      );

      always @(posedge latch_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          high <= 16'd0;
        end else begin
          high <= pending_high;
        end
      end

      assign latched_high[pair * 16 +: 16] = high;
    end
  endgenerate

  // memory window
  // Code words move in four parts, most significant first, through the
  // buffer; a pilot word is one part and uses its lowest slot.
  reg        memory_select;
  reg [9:0]  memory_address;
  reg [1:0]  part;
  reg        memory_req;
  reg        memory_we;
  reg        memory_wait;
  wire       memory_gnt;
  wire       memory_rvalid;
  wire       memory_arrival;
  wire       memory_fetch;
  wire       last_part;
  wire [1:0] slot;
  wire [63:0] buffer;

  assign memory_gnt = memory_select ? pm_reg_gnt : cm_reg_gnt;
  assign memory_rvalid = memory_select ? pm_reg_rvalid : cm_reg_rvalid;
  assign memory_arrival = memory_wait && memory_rvalid;
  assign memory_fetch = read_mem_data && (part == 2'd0);
  assign last_part = memory_select || (part == 2'd3);
  assign slot = memory_select ? 2'd3 : part;

  // The host side opens the gate for its words and the memory window, the
  // status side for an event or for irq to follow a change of status or mask.
  // reg_rdata is read only under reg_rvalid, so it may hold between reads.
  assign unit_enable = spi_reg_wr | spi_reg_rd | spi_reg_taken | reg_rvalid | memory_req | memory_wait
                     | reg_fe_reset | reg_acq_reset | reg_trk_reset
                     | (|irq_events) | (irq != |(irq_status & irq_enable));

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      memory_select <= 1'b0;
      memory_address <= 10'd0;
      part <= 2'd0;
      memory_req <= 1'b0;
      memory_we <= 1'b0;
      memory_wait <= 1'b0;
    end else begin
      if (write_mem_addr) begin
        memory_select <= spi_reg_wdata[15];
        memory_address <= spi_reg_wdata[9:0];
        part <= 2'd0;
      end
      if (write_mem_data) begin
        part <= last_part ? 2'd0 : part + 2'd1;
        if (last_part) begin
          memory_req <= 1'b1;
          memory_we <= 1'b1;
        end
      end
      if (memory_fetch) begin
        memory_req <= 1'b1;
        memory_we <= 1'b0;
      end
      if (taken_mem_data) begin
        part <= last_part ? 2'd0 : part + 2'd1;
        if (last_part) begin
          memory_address <= memory_address + 10'd1;
        end
      end
      if (memory_req && memory_gnt) begin
        memory_req <= 1'b0;
        memory_wait <= !memory_we;
        if (memory_we) begin
          memory_address <= memory_address + 10'd1;
        end
      end
      if (memory_arrival) begin
        memory_wait <= 1'b0;
      end
    end
  end

  genvar part_slot;
  generate
    for (part_slot = 0; part_slot < 4; part_slot = part_slot + 1) begin : g_buffer
      wire       buffer_clk;
      reg [15:0] word;
      wire       load_write;
      wire       load_read;

      assign load_write = write_mem_data && (slot == part_slot);
      assign load_read = memory_arrival && (!memory_select || (part_slot == 3));

      clock_gate u_buffer_gate (
        .clk         (unit_clk),
        .enable      (load_write || load_read),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always @(posedge buffer_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          word <= 16'd0;
        end else if (load_write) begin
          word <= spi_reg_wdata;
        end else if (memory_select) begin
          word <= pm_reg_rdata;
        end else begin
          word <= cm_reg_rdata[48 - 16 * part_slot +: 16];
        end
      end

      assign buffer[48 - 16 * part_slot +: 16] = word;
    end
  endgenerate

  assign reg_code_req = memory_req && !memory_select;
  assign reg_code_we = memory_we;
  assign reg_code_addr = memory_address;
  assign reg_code_wdata = buffer;
  assign reg_pilot_req = memory_req && memory_select;
  assign reg_pilot_we = memory_we;
  assign reg_pilot_addr = memory_address[7:0];
  assign reg_pilot_wdata = buffer[15:0];

  // read answers
  reg [15:0] read_value;

  always @(*) begin
    case (spi_reg_addr)
      ADDR_CHIP_ID: read_value = 16'h4d44;
      ADDR_CONTROL: read_value = {15'd0, cfg_run};
      ADDR_STATUS: read_value = {3'd0, lc_lock_count, lc_polarity, lc_candidate, smp_started, lc_lock, lc_state};
      ADDR_IRQ_STATUS: read_value = {11'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {11'd0, irq_enable};
      ADDR_CODE_LOG2: read_value = {11'd0, cfg_code_log2};
      ADDR_DWELL_SEGS: read_value = {8'd0, cfg_dwell_segs};
      ADDR_ACQ_THRESH: read_value = {8'd0, cfg_acq_thresh};
      ADDR_SEARCH_START: read_value = {7'd0, cfg_search_start};
      ADDR_CARRIER_FREQ_LOW: read_value = cfg_carrier_freq[15:0];
      ADDR_CARRIER_FREQ_HIGH: read_value = cfg_carrier_freq[31:16];
      ADDR_DEC_SHIFT: read_value = {13'd0, cfg_dec_shift};
      ADDR_PILOT_SPACING: read_value = {11'd0, cfg_pilot_spacing};
      ADDR_VERIFY_DWELLS: read_value = {12'd0, cfg_verify_dwells};
      ADDR_FLL_GAIN: read_value = {8'd0, cfg_fll_gain};
      ADDR_PLL_GAIN1: read_value = {8'd0, cfg_pll_gain1};
      ADDR_PLL_GAIN2: read_value = {8'd0, cfg_pll_gain2};
      ADDR_DLL_GAIN: read_value = {8'd0, cfg_dll_gain};
      ADDR_CODE_AID: read_value = cfg_code_aid;
      ADDR_FLL_THRESH: read_value = cfg_fll_thresh;
      ADDR_LOCK_THRESH: read_value = cfg_lock_thresh;
      ADDR_CODE_FLOOR: read_value = cfg_code_floor;
      ADDR_SYNC_PILOTS: read_value = {8'd0, cfg_sync_pilots};
      ADDR_SYM_SHIFT: read_value = {12'd0, cfg_sym_shift};
      ADDR_PEAK_MAX_LOW: read_value = peak_max[15:0];
      ADDR_PEAK_MAX_HIGH: read_value = latched_high[15:0];
      ADDR_PEAK_MEAN_LOW: read_value = peak_mean[15:0];
      ADDR_PEAK_MEAN_HIGH: read_value = latched_high[31:16];
      ADDR_PEAK_POS: read_value = {5'd0, peak_d, peak_n};
      ADDR_PEAK_WINDOW: read_value = {7'd0, peak_window};
      ADDR_CARRIER_ADJUST_LOW: read_value = pl_carrier_adjust[15:0];
      ADDR_CARRIER_ADJUST_HIGH: read_value = latched_high[47:32];
      ADDR_HYP_COUNT_LOW: read_value = ig_hyp_count[15:0];
      ADDR_HYP_COUNT_HIGH: read_value = latched_high[63:48];
      ADDR_HYP_CYCLES_LOW: read_value = ig_hyp_cycles[15:0];
      ADDR_HYP_CYCLES_HIGH: read_value = latched_high[79:64];
      ADDR_SYMBOL_COUNT: read_value = lc_symbol_count;
      ADDR_MEM_ADDR: read_value = {memory_select, 5'd0, memory_address};
      ADDR_MEM_DATA: read_value = buffer[48 - 16 * part +: 16];
      default: read_value = 16'd0;
    endcase
  end

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_rvalid <= (spi_reg_rd && !memory_fetch) || memory_arrival;
      if (memory_arrival) begin
        reg_rdata <= memory_select ? pm_reg_rdata : cm_reg_rdata[63:48];
      end else begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
