module fact (
  input wire        spi_sck,
  input wire        rst_spi_n,
  input wire        rst_spi_bit_n,
  input wire        spi_cs_n,
  input wire        spi_mosi,
  input wire        clk,
  input wire        rst_core_n,
  input wire        scan_en,
  input wire        reg_rvalid,
  input wire [15:0] reg_rdata,
  input wire [15:0] other_rdata
);

  wire        miso [0:1];
  wire        write [0:1];
  wire        read [0:1];
  wire        taken [0:1];
  wire [6:0]  address [0:1];
  wire [15:0] write_data [0:1];

  // two slaves whose read data differ only while reg_rvalid is low
  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
      spi_slave u_spi_slave (
        .spi_sck       (spi_sck),
        .rst_spi_n     (rst_spi_n),
        .rst_spi_bit_n (rst_spi_bit_n),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (miso[copy]),
        .clk           (clk),
        .rst_core_n    (rst_core_n),
        .scan_en       (scan_en),
        .spi_reg_wr    (write[copy]),
        .spi_reg_rd    (read[copy]),
        .spi_reg_taken (taken[copy]),
        .spi_reg_addr  (address[copy]),
        .spi_reg_wdata (write_data[copy]),
        .reg_rvalid    (reg_rvalid),
        .reg_rdata     (copy ? other_rdata : reg_rdata)
      );
    end
  endgenerate

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // both start from reset, every input free in every step after it
  always @* begin
    if (!started) assume(!rst_spi_n && !rst_spi_bit_n && !rst_core_n);
    if (reg_rvalid) assume(other_rdata == reg_rdata);
    assert(miso[0] == miso[1]);
    assert(write[0] == write[1]);
    assert(read[0] == read[1]);
    assert(taken[0] == taken[1]);
    assert(address[0] == address[1]);
    assert(write_data[0] == write_data[1]);
  end

endmodule
