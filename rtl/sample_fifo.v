module sample_fifo (
  input  wire       adc_clk,
  input  wire       rst_adc_n,
  input  wire       cap_valid,
  input  wire [9:0] cap_i,
  input  wire [9:0] cap_q,
  input  wire       clk,
  input  wire       rst_core_n,
  input  wire       rst_fe_n,
  input  wire       scan_en,
  output reg        smp_valid,
  output reg  [9:0] smp_i,
  output reg  [9:0] smp_q,
  output reg        smp_invalid,
  output reg        smp_fifo_error,
  output reg        smp_started
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // write side
  reg  [4:0] write_count;
  reg  [4:0] write_gray;
  wire [4:0] read_gray_sync;
  wire [4:0] read_count_sync;
  wire       full;
  wire       write_enable;
  wire [4:0] write_next;

  assign read_count_sync = {read_gray_sync[4], ^read_gray_sync[4:3], ^read_gray_sync[4:2], ^read_gray_sync[4:1], ^read_gray_sync[4:0]};

  assign full = (write_count[4] != read_count_sync[4]) && (write_count[3:0] == read_count_sync[3:0]);
  assign write_enable = cap_valid && !full;
  assign write_next = write_count + 5'd1;

  always @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_count <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage, one gated slot per entry
  wire [319:0] storage;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      reg [19:0] entry;

      clock_gate u_gate (
        .clk         (adc_clk),
        .enable      (write_enable && (write_count[3:0] == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
          entry <= 20'd0;
        end else begin
          entry <= {cap_i, cap_q};
        end
      end

      assign storage[slot * 20 +: 20] = entry;
    end
  endgenerate

  // pointer synchronizers
  wire [4:0] write_gray_sync;
  reg  [4:0] read_gray;

  genvar pointer_bit;
  generate
    for (pointer_bit = 0; pointer_bit < 5; pointer_bit = pointer_bit + 1) begin : g_sync
      sync_bit u_write_sync (
        .clk   (clk),
        .rst_n (rst_fe_n),
        .d     (write_gray[pointer_bit]),
        .q     (write_gray_sync[pointer_bit])
      );

      sync_bit u_read_sync (
        .clk   (adc_clk),
        .rst_n (rst_adc_n),
        .d     (read_gray[pointer_bit]),
        .q     (read_gray_sync[pointer_bit])
      );
    end
  endgenerate

  // read side fill level
  wire [4:0] write_count_sync;
  reg  [4:0] read_count;
  wire [4:0] fill;
  wire [19:0] head;

  assign write_count_sync = {write_gray_sync[4], ^write_gray_sync[4:3], ^write_gray_sync[4:2], ^write_gray_sync[4:1], ^write_gray_sync[4:0]};

  assign fill = write_count_sync - read_count;
  assign head = storage[read_count[3:0] * 20 +: 20];

  // sample strobe, which survives a front-end reset
  reg  [1:0] strobe_phase;
  wire       strobe;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strobe_phase <= 2'd0;
      smp_valid <= 1'b0;
    end else begin
      strobe_phase <= strobe_phase + 2'd1;
      smp_valid <= strobe;
    end
  end

  assign strobe = (strobe_phase == 2'd3);

  // start, pop, underflow and overflow
  wire underflow;
  wire overflow;
  wire pop;

  assign underflow = smp_started && (fill == 5'd0);
  assign overflow = smp_started && (fill >= 5'd12);
  assign pop = smp_started && !underflow && !overflow;

  always @(posedge unit_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      smp_started <= 1'b0;
      read_count <= 5'd0;
      smp_i <= 10'd0;
      smp_q <= 10'd0;
      smp_invalid <= 1'b1;
      smp_fifo_error <= 1'b0;
    end else begin
      smp_fifo_error <= strobe && (underflow || overflow);
      if (strobe) begin
        smp_invalid <= !pop;
        if (pop) begin
          smp_i <= head[19:10];
          smp_q <= head[9:0];
          read_count <= read_count + 5'd1;
        end else begin
          smp_i <= 10'd0;
          smp_q <= 10'd0;
        end
        if (!smp_started) begin
          smp_started <= (fill >= 5'd8);
        end else if (underflow) begin
          smp_started <= 1'b0;
        end else if (overflow) begin
          read_count <= write_count_sync - 5'd8;
        end
      end
    end
  end

  // The Gray copy of the read pointer steps one count per cycle, so that a
  // recentring jump never changes more than one bit at the write side.
  reg [4:0] read_step;
  wire [4:0] read_step_next;

  assign read_step_next = read_step + 5'd1;

  // The read side moves only at the strobe, its error flag falls in the
  // cycle after it, and the Gray copy steps while it trails the pointer.
  assign unit_enable = strobe | smp_valid | (read_step != read_count);

  always @(posedge unit_clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      read_step <= 5'd0;
      read_gray <= 5'd0;
    end else if (read_step != read_count) begin
      read_step <= read_step_next;
      read_gray <= read_step_next ^ (read_step_next >> 1);
    end
  end

  // the assertions start 16 cycles after the first front-end reset, when the
  // one that it shifts in reaches the top of this register. nothing else reads
  // the register, so synthesis drops it with its start value
  reg [16:0] fe_reset_seen = 17'd0;

  always @(posedge clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      fe_reset_seen <= {fe_reset_seen[15:0], 1'b1};
    end else begin
      fe_reset_seen <= {fe_reset_seen[15:0], fe_reset_seen[0]};
    end
  end

  // the Gray copy steps in every cycle in which it trails the pointer, as on an ungated clock
  assert property (@(posedge clk) disable iff (!rst_fe_n || !fe_reset_seen[16])
    $past(read_step != read_count) |-> read_step == $past(read_step) + 5'd1);

endmodule
