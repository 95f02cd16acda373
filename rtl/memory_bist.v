module memory_bist (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         bist_en,
  input  wire [127:0] integ_dout,
  input  wire [63:0]  code0_dout,
  input  wire [63:0]  code1_dout,
  input  wire [15:0]  pilot_dout,
  output reg          bist_sram_en,
  output reg          bist_men,
  output reg          bist_pilot_men,
  output reg          bist_wen,
  output reg          bist_ren,
  output reg  [8:0]   bist_addr,
  output reg          bist_data,
  output reg          bist_done,
  output reg          bist_fail
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  localparam [2:0] PHASE_IDLE = 3'd0;
  localparam [2:0] PHASE_START = 3'd1;
  localparam [2:0] PHASE_RUN = 3'd2;
  localparam [2:0] PHASE_CLOSE = 3'd3;
  localparam [2:0] PHASE_DRAIN = 3'd4;
  localparam [2:0] PHASE_HOLD = 3'd5;

  // bist_en is a static mode pin
  wire enable_sync;

  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (bist_en),
    .q     (enable_sync)
  );

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  reg  [2:0] phase;
  reg  [2:0] element;
  reg        second_op;
  reg  [2:0] next_element;
  reg  [8:0] next_address;
  reg        next_second_op;
  reg        next_write;
  reg        next_read;
  reg        next_data;
  wire       two_ops;
  wire       down;
  wire       element_end;
  wire       march_end;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_end = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign march_end = (element == 3'd5) && element_end;

  always @(*) begin
    next_element = element;
    next_address = bist_addr;
    next_second_op = 1'b0;
    if (two_ops && !second_op) begin
      next_second_op = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
    end else if (down) begin
      next_address = bist_addr - 9'd1;
    end else begin
      next_address = bist_addr + 9'd1;
    end
  end

  // the data bit is the value written, or the value a read expects
  always @(*) begin
    next_write = 1'b0;
    next_read = 1'b0;
    next_data = 1'b0;
    case (next_element)
      3'd0: begin
        next_write = 1'b1;
      end
      3'd1, 3'd3: begin
        next_write = next_second_op;
        next_read = !next_second_op;
        next_data = next_second_op;
      end
      3'd2, 3'd4: begin
        next_write = next_second_op;
        next_read = !next_second_op;
        next_data = !next_second_op;
      end
      default: begin
        next_read = 1'b1;
      end
    endcase
  end

  // The macros switch ports on A_BIST_EN, so every enable is held low for
  // one cycle on each side of its change.
  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_sram_en <= 1'b0;
      bist_men <= 1'b0;
      bist_pilot_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (enable_sync) begin
            bist_sram_en <= 1'b1;
            phase <= PHASE_START;
          end
        end
        PHASE_START: begin
          element <= 3'd0;
          second_op <= 1'b0;
          bist_addr <= 9'd0;
          bist_men <= enable_sync;
          bist_pilot_men <= enable_sync;
          bist_wen <= enable_sync;
          bist_data <= 1'b0;
          phase <= enable_sync ? PHASE_RUN : PHASE_CLOSE;
        end
        PHASE_RUN: begin
          if (march_end || !enable_sync) begin
            bist_men <= 1'b0;
            bist_pilot_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            phase <= PHASE_CLOSE;
          end else begin
            element <= next_element;
            second_op <= next_second_op;
            bist_addr <= next_address;
            bist_pilot_men <= !next_address[8];
            bist_wen <= next_write;
            bist_ren <= next_read;
            bist_data <= next_data;
          end
        end
        PHASE_CLOSE: begin
          bist_sram_en <= 1'b0;
          phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          bist_done <= enable_sync;
          phase <= PHASE_HOLD;
        end
        default: begin
          if (!enable_sync) begin
            bist_done <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // read check, two cycles behind the port: macro, then DOUT register
  reg [1:0] check_read;
  reg [1:0] check_pilot;
  reg [1:0] check_data;
  wire      mismatch;

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_read <= 2'd0;
      check_pilot <= 2'd0;
      check_data <= 2'd0;
    end else begin
      check_read <= {check_read[0], bist_ren};
      check_pilot <= {check_pilot[0], bist_ren && bist_pilot_men};
      check_data <= {check_data[0], bist_data};
    end
  end

  // idle with no read in flight leaves every register as it is
  assign unit_enable = enable_sync | (phase != PHASE_IDLE) | (|check_read);

  assign mismatch = (check_read[1] && ((integ_dout != {128{check_data[1]}}) || (code0_dout != {64{check_data[1]}}) || (code1_dout != {64{check_data[1]}})))
                 || (check_pilot[1] && (pilot_dout != {16{check_data[1]}}));

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail <= 1'b0;
    end else if ((phase == PHASE_HOLD) && !enable_sync) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
