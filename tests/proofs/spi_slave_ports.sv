// SPI slave at the same ports on both sides
module spi_slave_ports (
  input  logic        clk_spi,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata
);

  // The ungated unit of the before side has no test_enable, so the
  // connection by name leaves it unused there.
  spi_slave u_unit (.*);

endmodule
