// Lockstep comparison of two chips
`timescale 1ns/1ps
module lockstep_compare #(
  parameter logic [31:0] MAIN_REVISION      = 32'h00000300,
  parameter logic [31:0] REFERENCE_REVISION = 32'h00000201,
  parameter int          PRINT_LIMIT        = 40,
  parameter realtime     STOP_AFTER         = 100us
) (
  input wire        clk_core,
  input wire        rst_n,
  input wire        spi_sclk,
  input wire        spi_cs_n,
  input wire        spi_mosi,

  input wire        main_spi_miso,
  input wire        main_irq,
  input wire        main_adc_sclk,
  input wire [13:0] main_rfdac_data,
  input wire        main_rfdac_clk,
  input wire [11:0] main_envdac_data,
  input wire        main_envdac_clk,

  input wire        reference_spi_miso,
  input wire        reference_irq,
  input wire        reference_adc_sclk,
  input wire [13:0] reference_rfdac_data,
  input wire        reference_rfdac_clk,
  input wire [11:0] reference_envdac_data,
  input wire        reference_envdac_clk
);

  localparam logic [7:0]  READ     = 8'h03;
  localparam logic [15:0] REVISION = 16'h0015;

  // frame state, counted from the pins as the SPI slave counts it
  int          rises = 0;
  logic [7:0]  command = '0;
  logic [15:0] address = '0;
  logic [31:0] main_word = '0;
  logic [31:0] reference_word = '0;
  bit          reset_in_frame = 1'b0;

  // REVISION data bit on spi_miso during a REVISION read, else -1
  int          revision_bit = -1;

  longint unsigned core_edges = 0;
  longint unsigned sclk_edges = 0;
  longint unsigned read_words = 0;
  longint unsigned revision_reads = 0;
  longint unsigned mismatches = 0;
  int printed = 0;
  bit armed = 1'b0;

  // pins that differ now, by pin and clock
  bit differing [string];

  // Every value is taken as it stood before the edge, so that outputs and
  // frame state that change at the same time as the edge compare alike.
  clocking core @(clk_core);
    default input #1step;
    input rst_n, revision_bit;
    input main_spi_miso, main_irq, main_adc_sclk, main_rfdac_data, main_rfdac_clk, main_envdac_data, main_envdac_clk;
    input reference_spi_miso, reference_irq, reference_adc_sclk, reference_rfdac_data, reference_rfdac_clk,
      reference_envdac_data, reference_envdac_clk;
  endclocking

  clocking sclk @(spi_sclk);
    default input #1step;
    input revision_bit, main_spi_miso, reference_spi_miso;
  endclocking

  clocking frame @(posedge spi_sclk);
    default input #1step;
    input spi_cs_n, spi_mosi, rst_n, main_spi_miso, reference_spi_miso;
  endclocking

  function automatic void report(input string what);
    printed++;
    if (printed <= PRINT_LIMIT)
      $display("LOCKSTEP MISMATCH at %0.3f ns: %s", $realtime, what);
    if (printed == PRINT_LIMIT)
      $display("lockstep: %0d mismatches printed, later ones are only counted", printed);
  endfunction

  // Every differing compare counts, and the first of a run of them on a
  // pin and clock is printed.
  function automatic void compare_pin(input string pin, input string clock, input string moment,
                                      input logic [13:0] main_value, input logic [13:0] reference_value,
                                      input bit allowed = 1'b0);
    string key;
    key = {pin, " ", clock};
    if (main_value === reference_value || allowed) begin
      differing[key] = 1'b0;
      return;
    end
    mismatches++;
    if (!differing.exists(key) || !differing[key])
      report($sformatf("%s at the %s: mainline 0x%0h, release 1.3 0x%0h", pin, moment, main_value, reference_value));
    differing[key] = 1'b1;
  endfunction

  // During a REVISION read the two chips differ where their words do.
  function automatic void compare_miso(input string clock, input string moment, input int bit_index,
                                       input logic main_value, input logic reference_value);
    compare_pin(bit_index >= 0 ? $sformatf("spi_miso (REVISION bit %0d)", bit_index) : "spi_miso", clock, moment,
                14'(main_value), 14'(reference_value),
                bit_index >= 0 && main_value === MAIN_REVISION[bit_index] &&
                reference_value === REFERENCE_REVISION[bit_index]);
  endfunction

  function automatic void mismatch(input string what);
    mismatches++;
    report(what);
  endfunction

  // stop a while after the first mismatch, so that the word in flight is read
  initial begin
    wait (mismatches > 0);
    #(STOP_AFTER);
    $display("lockstep: run stopped %0.1f us after the first mismatch", STOP_AFTER / 1us);
    $finish;
  end

  // compare every output pin on both core clock edges once reset is seen
  always @(core) begin
    string moment;
    if (core.rst_n === 1'b0)
      armed = 1'b1;
    if (armed) begin
      core_edges++;
      moment = clk_core ? "clk_core rising edge" : "clk_core falling edge";
      compare_miso("clk_core", moment, core.revision_bit, core.main_spi_miso, core.reference_spi_miso);
      compare_pin("irq", "clk_core", moment, 14'(core.main_irq), 14'(core.reference_irq));
      compare_pin("adc_sclk", "clk_core", moment, 14'(core.main_adc_sclk), 14'(core.reference_adc_sclk));
      compare_pin("rfdac_data", "clk_core", moment, core.main_rfdac_data, core.reference_rfdac_data);
      compare_pin("rfdac_clk", "clk_core", moment, 14'(core.main_rfdac_clk), 14'(core.reference_rfdac_clk));
      compare_pin("envdac_data", "clk_core", moment, 14'(core.main_envdac_data), 14'(core.reference_envdac_data));
      compare_pin("envdac_clk", "clk_core", moment, 14'(core.main_envdac_clk), 14'(core.reference_envdac_clk));
    end
  end

  // compare spi_miso on both spi_sclk edges
  always @(sclk) begin
    if (armed) begin
      sclk_edges++;
      compare_miso("spi_sclk", spi_sclk ? "spi_sclk rising edge" : "spi_sclk falling edge", sclk.revision_bit,
                   sclk.main_spi_miso, sclk.reference_spi_miso);
    end
  end

  // follow the frames: chip select and rst_n reset the count
  always @(negedge spi_cs_n) begin
    rises = 0;
    command = '0;
    address = '0;
    main_word = '0;
    reference_word = '0;
    reset_in_frame = (rst_n !== 1'b1);
  end

  always @(negedge rst_n) begin
    rises = 0;
    revision_bit = -1;
    reset_in_frame = 1'b1;
  end

  always @(frame) begin
    if (frame.spi_cs_n === 1'b0 && frame.rst_n === 1'b1 && rises < 64) begin
      if (rises >= 32) begin
        main_word[63 - rises] = frame.main_spi_miso;
        reference_word[63 - rises] = frame.reference_spi_miso;
      end
      if (rises < 8)
        command = {command[6:0], frame.spi_mosi};
      else if (rises < 24)
        address = {address[14:0], frame.spi_mosi};
      rises++;
      revision_bit = (command == READ && address == REVISION && rises >= 32 && rises < 64) ? 63 - rises : -1;
    end
  end

  // compare each whole read word, REVISION against the two releases' values
  always @(posedge spi_cs_n) begin
    if (armed && command == READ && rises == 64) begin
      read_words++;
      if (address == REVISION && !reset_in_frame) begin
        revision_reads++;
        if (main_word !== MAIN_REVISION || reference_word !== REFERENCE_REVISION)
          mismatch($sformatf("SPI read of REVISION: mainline 0x%08h (expected 0x%08h), release 1.3 0x%08h (expected 0x%08h)",
                             main_word, MAIN_REVISION, reference_word, REFERENCE_REVISION));
      end else if (main_word !== reference_word) begin
        mismatch($sformatf("SPI read of 0x%04h: mainline 0x%08h, release 1.3 0x%08h", address, main_word,
                           reference_word));
      end
    end
    rises = 0;
    revision_bit = -1;
  end

  // Both chips' macro ports must find their macros, or the read faults
  // that the testbench arms reach one chip only.
  initial begin
    #(1ns);
    if (sram_faults::strays != 0 || r13_sram_faults::strays != 0)
      mismatch($sformatf("macro ports without a macro in their path: mainline %0d, release 1.3 %0d",
                         sram_faults::strays, r13_sram_faults::strays));
    foreach (sram_faults::ports[k])
      if (sram_faults::ports[k][0] + sram_faults::ports[k][1] == 0 ||
          sram_faults::ports[k][0] != r13_sram_faults::ports[k][0] ||
          sram_faults::ports[k][1] != r13_sram_faults::ports[k][1])
        mismatch($sformatf("%s has ports A %0d and B %0d in the mainline, A %0d and B %0d in release 1.3",
                           sram_faults::macros[k], sram_faults::ports[k][0], sram_faults::ports[k][1],
                           r13_sram_faults::ports[k][0], r13_sram_faults::ports[k][1]));
  end

  final begin
    if (core_edges == 0 || sclk_edges == 0 || read_words == 0)
      $display("lockstep: nothing to compare on one of the clocks or no read word");
    $display("LOCKSTEP %s: %0d core clock edges, %0d spi_sclk edges, %0d read words (%0d of REVISION), %0d mismatches",
             (mismatches == 0 && core_edges > 0 && sclk_edges > 0 && read_words > 0) ? "PASS" : "FAIL",
             core_edges, sclk_edges, read_words, revision_reads, mismatches);
  end

endmodule
