module spi_slave (
  input  wire        spi_sck,
  input  wire        rst_spi_n,
  input  wire        rst_spi_bit_n,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output reg         spi_miso,
  input  wire        clk,
  input  wire        rst_core_n,
  input  wire        scan_en,
  output reg         spi_reg_wr,
  output reg         spi_reg_rd,
  output reg         spi_reg_taken,
  output reg  [6:0]  spi_reg_addr,
  output reg  [15:0] spi_reg_wdata,
  input  wire        reg_rvalid,
  input  wire [15:0] reg_rdata
);

  wire unit_enable;
  wire unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  localparam STAGE_COMMAND = 2'd0;
  localparam STAGE_TURN = 2'd1;
  localparam STAGE_DATA = 2'd2;

  // bit counter and shift registers, cleared while spi_cs_n is high
  reg [1:0]  stage;
  reg [3:0]  bit_count;
  reg        reading;
  reg [14:0] shift_in;
  reg [15:0] shift_out;

  // holding word and toggles, cleared by rst_n alone
  reg        word_toggle;
  reg        hold_write;
  reg        hold_taken;
  reg [6:0]  hold_address;
  reg [15:0] hold_data;
  reg [15:0] read_data;
  reg        read_seen;
  wire       read_sync;
  reg        read_toggle;
  reg [15:0] read_word;

  wire [7:0] command;
  wire       command_done;
  wire       turn_done;
  wire       word_start;
  wire       word_done;

  assign command = {shift_in[6:0], spi_mosi};
  assign command_done = (stage == STAGE_COMMAND) && (bit_count == 4'd7);
  assign turn_done = (stage == STAGE_TURN) && (bit_count == 4'd7);
  assign word_start = (stage == STAGE_DATA) && (bit_count == 4'd0);
  assign word_done = (stage == STAGE_DATA) && (bit_count == 4'd15);

  always @(posedge spi_sck or negedge rst_spi_bit_n) begin
    if (!rst_spi_bit_n) begin
      stage <= STAGE_COMMAND;
      bit_count <= 4'd0;
      reading <= 1'b0;
      shift_in <= 15'd0;
      shift_out <= 16'd0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      bit_count <= bit_count + 4'd1;
      if (command_done) begin
        reading <= command[7];
        stage <= command[7] ? STAGE_TURN : STAGE_DATA;
        bit_count <= 4'd0;
      end
      if (turn_done) begin
        stage <= STAGE_DATA;
        bit_count <= 4'd0;
      end
      if (turn_done || word_done) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[14:0], 1'b0};
      end
    end
  end

  // A read is requested when the command ends, and again as each data word
  // starts, so the next word is ready before its first falling edge. The
  // request at a word start also reports that word as taken by the host.
  always @(posedge spi_sck or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      word_toggle <= 1'b0;
      hold_write <= 1'b0;
      hold_taken <= 1'b0;
      hold_address <= 7'd0;
      hold_data <= 16'd0;
    end else begin
      if (command_done) begin
        hold_address <= command[6:0];
      end
      if (command_done && command[7]) begin
        hold_write <= 1'b0;
        hold_taken <= 1'b0;
        word_toggle <= !word_toggle;
      end
      if (word_start && reading) begin
        hold_write <= 1'b0;
        hold_taken <= 1'b1;
        word_toggle <= !word_toggle;
      end
      if (word_done && !reading) begin
        hold_write <= 1'b1;
        hold_taken <= 1'b0;
        hold_data <= {shift_in, spi_mosi};
        word_toggle <= !word_toggle;
      end
    end
  end

  // read data from clk, loaded when its toggle arrives
  sync_bit u_read_sync (
    .clk   (spi_sck),
    .rst_n (rst_spi_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  always @(posedge spi_sck or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      read_seen <= 1'b0;
      read_data <= 16'd0;
    end else if (read_sync != read_seen) begin
      read_seen <= read_sync;
      read_data <= read_word;
    end
  end

  always @(negedge spi_sck or negedge rst_spi_bit_n) begin
    if (!rst_spi_bit_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= reading && (stage == STAGE_DATA) && shift_out[15];
    end
  end

  // clk side
  // Words are ignored until spi_cs_n has been seen high after reset, so a
  // transfer that a reset cut short is never accepted.
  wire word_sync;
  wire select_sync;
  reg  word_seen;
  reg  armed;
  wire word_arrived;
  wire accept;

  sync_bit u_word_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (word_toggle),
    .q     (word_sync)
  );

  sync_bit u_select_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (spi_cs_n),
    .q     (select_sync)
  );

  assign word_arrived = (word_sync != word_seen);
  assign accept = word_arrived && armed;

  assign unit_enable = word_arrived | (select_sync & ~armed) | spi_reg_wr | spi_reg_rd | spi_reg_taken | reg_rvalid;

  // a taken report goes one cycle ahead of the read it comes with
  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_seen <= 1'b0;
      armed <= 1'b0;
      spi_reg_wr <= 1'b0;
      spi_reg_rd <= 1'b0;
      spi_reg_taken <= 1'b0;
      spi_reg_addr <= 7'd0;
      spi_reg_wdata <= 16'd0;
    end else begin
      word_seen <= word_sync;
      if (select_sync) begin
        armed <= 1'b1;
      end
      spi_reg_wr <= accept && hold_write;
      spi_reg_taken <= accept && !hold_write && hold_taken;
      spi_reg_rd <= (accept && !hold_write && !hold_taken) || spi_reg_taken;
      if (word_arrived) begin
        spi_reg_addr <= hold_address;
        spi_reg_wdata <= hold_data;
      end
    end
  end

  always @(posedge unit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_toggle <= 1'b0;
      read_word <= 16'd0;
    end else if (reg_rvalid) begin
      read_toggle <= !read_toggle;
      read_word <= reg_rdata;
    end
  end

endmodule
