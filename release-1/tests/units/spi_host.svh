// SPI host for the unit testbenches

  localparam realtime SPI_HALF = 50ns;

  logic [63:0] host_miso;
  int          host_errors;
  bit          host_repeat;

  // Run one mode-0 frame of the given number of rising edges. Frame bit 0
  // is bits[63]. The host samples spi_miso 1 ns before each rising edge.
  // With early_end, chip select rises 1 ns after the last rising edge.
  // Past 64 edges the host sends 0, or the bits again with host_repeat.
  task automatic spi_frame(input logic [63:0] bits, input int edges, input bit early_end);
    spi_cs_n  = 1'b0;
    host_miso = '0;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = (i < 64 || host_repeat) ? bits[63 - (i % 64)] : 1'b0;
      #(SPI_HALF - 1ns);
      if (i < 64) begin
        host_miso[63 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        $display("  error: spi_miso high at frame bit %0d", i);
        host_errors++;
      end
      #1ns;
      spi_sclk = 1'b1;
      if (early_end && i == edges - 1) begin
        #1ns;
        spi_cs_n = 1'b1;
        #(SPI_HALF - 1ns);
        spi_sclk = 1'b0;
      end else begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end
    if (!early_end) begin
      #(SPI_HALF - 1ns);
      if (edges >= 64 && spi_miso !== 1'b0) begin
        $display("  error: spi_miso high after the last data bit");
        host_errors++;
      end
      #1ns;
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
  endtask

  // gap between frames, at least 100 ns, with a phase that wanders
  task automatic spi_gap();
    #(100ns + 1ps * $urandom_range(0, 97_000));
    if (spi_miso !== 1'b0) begin
      $display("  error: spi_miso high between frames");
      host_errors++;
    end
  endtask

  function automatic logic [63:0] write_bits(input logic [15:0] addr, input logic [31:0] data);
    return {8'h02, addr, data, 8'h00};
  endfunction

  function automatic logic [63:0] read_bits(input logic [15:0] addr);
    return {8'h03, addr, 40'd0};
  endfunction

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    spi_frame(write_bits(addr, data), 56, 1'b0);
    spi_gap();
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data);
    spi_frame(read_bits(addr), 64, 1'b0);
    if (host_miso[63:32] !== 32'd0) begin
      $display("  error: spi_miso high before read data, frame bits 0 to 31 gave %h", host_miso[63:32]);
      host_errors++;
    end
    data = host_miso[31:0];
    spi_gap();
  endtask
