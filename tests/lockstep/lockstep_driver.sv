// Lockstep scenarios for the mainline and release 1.3
`timescale 1ns/1ps
module lockstep_driver;

  // register map
  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CTRL         = 16'h0001;
  localparam logic [15:0] SOFT_RESET   = 16'h0002;
  localparam logic [15:0] STATUS       = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0004;
  localparam logic [15:0] RATE_STEP    = 16'h0005;
  localparam logic [15:0] RATE_LOOP    = 16'h0006;
  localparam logic [15:0] STEP_NOW     = 16'h0007;
  localparam logic [15:0] LINK_STATUS  = 16'h0008;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0009;
  localparam logic [15:0] CARRIER_W    = 16'h000A;
  localparam logic [15:0] FB_PHASE     = 16'h000B;
  localparam logic [15:0] ENV_DELAY    = 16'h000C;
  localparam logic [15:0] RAMP_STEP    = 16'h000D;
  localparam logic [15:0] LOOP_DELAY   = 16'h000E;
  localparam logic [15:0] EST_CFG      = 16'h000F;
  localparam logic [15:0] UPDATE       = 16'h0010;
  localparam logic [15:0] DROPPED      = 16'h0011;
  localparam logic [15:0] CAPTURE      = 16'h0012;
  localparam logic [15:0] BIST         = 16'h0013;
  localparam logic [15:0] BIST_CYCLES  = 16'h0014;
  localparam logic [15:0] REVISION     = 16'h0015;
  localparam int REGISTERS = 22;

  localparam logic [15:0] SHADOW_BASE  = 16'h1000;
  localparam logic [15:0] ACTIVE_BASE  = 16'h1200;
  localparam logic [15:0] BINS_BASE    = 16'h2000;
  localparam logic [15:0] CAPREF_BASE  = 16'h3000;
  localparam logic [15:0] CAPFB_BASE   = 16'h3400;

  // CTRL bits
  localparam logic [31:0] RUN          = 32'h01;
  localparam logic [31:0] CORRECT      = 32'h02;
  localparam logic [31:0] ESTIMATE     = 32'h04;
  localparam logic [31:0] LOOP         = 32'h08;
  localparam logic [31:0] MUTE         = 32'h10;

  // STATUS bits
  localparam int FAULT          = 4;
  localparam int UPDATE_DONE    = 6;
  localparam int CAPTURE_DONE   = 7;
  localparam int BIST_DONE      = 8;
  localparam int ACTIVE_TABLE   = 16;
  localparam int SWAP_PENDING   = 17;
  localparam int UPDATE_BUSY    = 18;
  localparam int FILL_BUSY      = 19;
  localparam int CAPTURE_BUSY   = 20;
  localparam int BIST_BUSY      = 21;

  localparam logic [31:0] CARRIER_1M = 32'd42949673;

  // pins
  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        tx_mute;
  logic        pa_fault;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         bb_clk;
  wire         bb_frame;
  wire         bb_i;
  wire         bb_q;
  wire         adc_dclk;
  wire  [13:0] adc_data;
  wire         adc_ovr;

  wire         main_spi_miso;
  wire         main_irq;
  wire         main_adc_sclk;
  wire  [13:0] main_rfdac_data;
  wire         main_rfdac_clk;
  wire  [11:0] main_envdac_data;
  wire         main_envdac_clk;

  wire         reference_spi_miso;
  wire         reference_irq;
  wire         reference_adc_sclk;
  wire  [13:0] reference_rfdac_data;
  wire         reference_rfdac_clk;
  wire  [11:0] reference_envdac_data;
  wire         reference_envdac_clk;

  argentite_chip mainline (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (main_spi_miso),
    .tx_mute     (tx_mute),
    .pa_fault    (pa_fault),
    .irq         (main_irq),
    .bb_clk      (bb_clk),
    .bb_frame    (bb_frame),
    .bb_i        (bb_i),
    .bb_q        (bb_q),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .adc_sclk    (main_adc_sclk),
    .rfdac_data  (main_rfdac_data),
    .rfdac_clk   (main_rfdac_clk),
    .envdac_data (main_envdac_data),
    .envdac_clk  (main_envdac_clk)
  );

  r13_argentite_chip reference (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (reference_spi_miso),
    .tx_mute     (tx_mute),
    .pa_fault    (pa_fault),
    .irq         (reference_irq),
    .bb_clk      (bb_clk),
    .bb_frame    (bb_frame),
    .bb_i        (bb_i),
    .bb_q        (bb_q),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .adc_sclk    (reference_adc_sclk),
    .rfdac_data  (reference_rfdac_data),
    .rfdac_clk   (reference_rfdac_clk),
    .envdac_data (reference_envdac_data),
    .envdac_clk  (reference_envdac_clk)
  );

  // the host reads the mainline, and the amplifier hears the mainline
  spi_host host (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (main_spi_miso)
  );

  link_source link (
    .bb_clk   (bb_clk),
    .bb_frame (bb_frame),
    .bb_i     (bb_i),
    .bb_q     (bb_q)
  );

  pa_adc_model pa (
    .rfdac_clk   (main_rfdac_clk),
    .rfdac_data  (main_rfdac_data),
    .envdac_clk  (main_envdac_clk),
    .envdac_data (main_envdac_data),
    .adc_sclk    (main_adc_sclk),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr)
  );

  lockstep_compare compare (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .spi_sclk              (spi_sclk),
    .spi_cs_n              (spi_cs_n),
    .spi_mosi              (spi_mosi),
    .main_spi_miso         (main_spi_miso),
    .main_irq              (main_irq),
    .main_adc_sclk         (main_adc_sclk),
    .main_rfdac_data       (main_rfdac_data),
    .main_rfdac_clk        (main_rfdac_clk),
    .main_envdac_data      (main_envdac_data),
    .main_envdac_clk       (main_envdac_clk),
    .reference_spi_miso    (reference_spi_miso),
    .reference_irq         (reference_irq),
    .reference_adc_sclk    (reference_adc_sclk),
    .reference_rfdac_data  (reference_rfdac_data),
    .reference_rfdac_clk   (reference_rfdac_clk),
    .reference_envdac_data (reference_envdac_data),
    .reference_envdac_clk  (reference_envdac_clk)
  );

  // core clock
  initial begin
    clk_core = 1'b0;
    forever #5ns clk_core = ~clk_core;
  end

  string scenario;
  int seed = 1;
  real limit_ms = 40.0;
  int errors = 0;

  function automatic void note(input string what);
    $display("[%0.3f us] %s", $realtime / 1000.0, what);
  endfunction

  function automatic void error(input string what);
    errors++;
    $display("SCENARIO ERROR at %0.3f us: %s", $realtime / 1000.0, what);
  endfunction

  // xorshift32, so that a seed gives the same traffic in every simulator
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_bit();
    logic [31:0] word;
    word = random_word();
    return word[31];
  endfunction

  // host access
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic touch(input logic [15:0] address);
    logic [31:0] data;
    host.read(address, data);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic microseconds(input real count);
    #(count * 1000.0);
  endtask

  // A scenario that misses the state it is meant to reach tests less than
  // it claims, so a missed state is an error of the scenario.
  task automatic require(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                         input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic read_registers();
    for (int k = 0; k < REGISTERS; k++)
      touch(16'(k));
  endtask

  task automatic read_block(input logic [15:0] base, input int count, input int step);
    for (int k = 0; k < count; k++)
      touch(base + 16'(k * step));
  endtask

  // poll a STATUS bit and report a miss, since later steps then test less
  task automatic wait_status(input int bit_index, input logic value, input real limit_us, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      read(STATUS, data);
      if (data[bit_index] === value)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        error($sformatf("%s: STATUS [%0d] not %0b after %0.1f us", what, bit_index, value, limit_us));
        break;
      end
    end
  endtask

  // Power on as the chip testbench does: rst_n falls in test mode, where
  // it reaches every reset net, then the chip leaves test mode and reset.
  task automatic power_on();
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    tx_mute = 1'b0;
    pa_fault = 1'b0;
    #(1ns);
    rst_n = 1'b0;
    #(1ns);
    test_mode = 1'b0;
    #(498ns);
    @(negedge clk_core);
    rst_n = 1'b1;
    cycles(600);
    read_registers();
  endtask

  // carrier, loop settings and a tone whose magnitude sweeps many bins
  task automatic start_traffic(input logic [31:0] ctrl_bits);
    write(CARRIER_W, CARRIER_1M);
    pa.carrier_w = CARRIER_1M;
    write(LOOP_DELAY, 32'd11);
    write(RAMP_STEP, 32'h80);
    write(EST_CFG, 32'h00040040);
    link.mode = 2;
    link.tone_offset = 12000.0;
    link.tone_amplitude = 8000.0;
    link.tone_cycles_per_sample = 3.0e3 / link.sample_rate;
    link.enabled = 1'b1;
    pa.scale_curve(0.95, 150);
    write(UPDATE, 32'h2);
    wait_status(UPDATE_DONE, 1'b1, 100.0, "unity fill");
    write(UPDATE, 32'h4);
    wait_status(SWAP_PENDING, 1'b0, 100.0, "first swap");
    write(STATUS, 32'h3FF);
    write(CTRL, ctrl_bits);
    microseconds(120.0);
  endtask

  // tables around the populated bins, the bins and a few capture words
  task automatic read_memories();
    read_block(ACTIVE_BASE + 16'd60, 8, 16);
    read_block(SHADOW_BASE + 16'd60, 8, 16);
    read_block(BINS_BASE + 16'd120, 8, 32);
    read_block(CAPREF_BASE, 4, 255);
    read_block(CAPFB_BASE, 4, 255);
  endtask

  // table swap during an update, in one write with it, and late in it
  task automatic run_swap_update();
    realtime started;
    real walk_us;
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);

    note("swap requested by the next frame during an update");
    write(UPDATE, 32'h1);
    started = host.request_edge;
    write(UPDATE, 32'h4);
    require(STATUS, 32'h3 << SWAP_PENDING, 32'h3 << SWAP_PENDING, "swap pending during the update");
    touch(UPDATE);
    wait_status(UPDATE_BUSY, 1'b0, 500.0, "update walk");
    walk_us = ($realtime - started) / 1000.0;
    note($sformatf("walk over after about %0.1f us", walk_us));
    wait_status(SWAP_PENDING, 1'b0, 100.0, "swap after the update");
    read_registers();
    read_memories();

    note("update and swap in one write");
    write(STATUS, 32'h3FF);
    write(UPDATE, 32'h5);
    require(STATUS, 32'h3 << SWAP_PENDING, 32'h3 << SWAP_PENDING, "swap pending during the update");
    wait_status(SWAP_PENDING, 1'b0, 500.0, "swap after the update");
    read_registers();
    read_memories();

    // requests that land near the end of the walk, a frame apart
    for (int k = 0; k < 4; k++) begin
      note($sformatf("swap requested %0.1f us into an update", walk_us - 12.0 + 3.0 * k));
      write(UPDATE, 32'h1);
      microseconds(walk_us - 18.0 + 3.0 * k);
      write(UPDATE, 32'h4);
      wait_status(SWAP_PENDING, 1'b0, 500.0, "late swap");
      touch(STATUS);
    end

    note("clear and swap during an update");
    write(UPDATE, 32'h1);
    write(UPDATE, 32'hC);
    require(STATUS, 32'h3 << SWAP_PENDING, 32'h3 << SWAP_PENDING, "swap pending during the update");
    wait_status(SWAP_PENDING, 1'b0, 500.0, "swap with a clear");
    read_registers();
    read_memories();
  endtask

  // table swap during a fill
  task automatic run_swap_fill();
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);

    // A fill lasts about 5 us, shorter than one write frame, so the swap
    // that must wait for it comes in the same write.
    note("fill and swap in one write");
    write(UPDATE, 32'h6);
    require(STATUS, (32'h1 << SWAP_PENDING) | (32'h1 << FILL_BUSY), (32'h1 << SWAP_PENDING) | (32'h1 << FILL_BUSY),
            "swap pending during the fill");
    wait_status(SWAP_PENDING, 1'b0, 100.0, "swap after the fill");
    read_registers();
    read_memories();

    note("swap requested by the next frame after a fill");
    write(UPDATE, 32'h2);
    write(UPDATE, 32'h4);
    wait_status(SWAP_PENDING, 1'b0, 100.0, "swap after the fill");
    read_registers();

    note("shadow write and reads after a fill with a swap");
    write(UPDATE, 32'h6);
    write(SHADOW_BASE + 16'd100, 32'h7000_0100);
    touch(SHADOW_BASE + 16'd100);
    touch(ACTIVE_BASE + 16'd100);
    wait_status(SWAP_PENDING, 1'b0, 100.0, "swap after the fill");
    read_memories();

    note("fill and swap requested while an update walks");
    write(UPDATE, 32'h1);
    write(UPDATE, 32'h2);
    write(UPDATE, 32'h4);
    require(STATUS, 32'h3 << SWAP_PENDING, 32'h3 << SWAP_PENDING, "swap pending during the update");
    wait_status(UPDATE_BUSY, 1'b0, 500.0, "update walk");
    wait_status(SWAP_PENDING, 1'b0, 100.0, "swap after the update");
    read_registers();
    read_memories();
  endtask

  // BIST started with estimation on and a capture armed
  task automatic run_bist_busy();
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);

    note("BIST right after a capture arm, estimation on");
    write(CAPTURE, 32'h0000_0112);
    require(CAPTURE, 32'h30000, 32'h10000, "capture busy before BIST");
    require(CTRL, '1, RUN | CORRECT | ESTIMATE, "estimation on before BIST");
    write(BIST, 32'h1);
    require(BIST, 32'h300, 32'h100, "BIST busy");
    touch(CTRL);
    touch(CAPTURE);
    write(SHADOW_BASE + 16'd7, 32'h1234_5678);
    touch(BINS_BASE + 16'd313);
    touch(CAPREF_BASE + 16'd9);
    touch(STATUS);
    wait_status(BIST_DONE, 1'b1, 400.0, "BIST");
    read_registers();
    read_memories();

    note("correction, estimation and capture again after BIST");
    write(STATUS, 32'h3FF);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    write(CAPTURE, 32'h0000_0111);
    wait_status(CAPTURE_DONE, 1'b1, 600.0, "capture after BIST");
    read_block(CAPREF_BASE, 16, 64);
    read_block(CAPFB_BASE, 16, 64);
    microseconds(40.0);
    read_memories();

    note("BIST during an update with a swap pending");
    write(STATUS, 32'h3FF);
    write(UPDATE, 32'h1);
    write(UPDATE, 32'h4);
    require(STATUS, 32'h3 << SWAP_PENDING, 32'h3 << SWAP_PENDING, "swap pending during the update");
    write(BIST, 32'h1);
    require(STATUS, 32'h1 << BIST_BUSY, 32'h1 << BIST_BUSY, "BIST busy");
    wait_status(BIST_DONE, 1'b1, 400.0, "BIST during an update");
    wait_status(SWAP_PENDING, 1'b0, 500.0, "swap after BIST");
    read_registers();
    read_memories();

    note("BIST while the capture runs");
    write(STATUS, 32'h3FF);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    write(CAPTURE, 32'h0000_0100);
    require(CAPTURE, 32'h30000, 32'h10000, "capture busy before BIST");
    write(BIST, 32'h1);
    wait_status(BIST_DONE, 1'b1, 400.0, "BIST during a capture");
    read_registers();
    read_memories();
  endtask

  // link soft reset mid-traffic, with accesses right after it ends
  task automatic run_link_reset();
    longint unsigned release_edge;
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE | LOOP);

    note("link reset held during traffic and a capture");
    write(CAPTURE, 32'h0000_0113);
    write(SOFT_RESET, 32'h1);
    touch(LINK_STATUS);
    touch(STEP_NOW);
    touch(SAMPLE_COUNT);
    microseconds(20.0);
    touch(STATUS);

    // the next frame starts after the shortest chip select gap
    note("link reset released, read in the next frame");
    host.cs_gap = 100ns;
    write(SOFT_RESET, 32'h0);
    touch(LINK_STATUS);
    touch(SAMPLE_COUNT);
    host.cs_gap = 150ns;
    microseconds(100.0);
    read_registers();
    read_memories();

    // one frame at each bit clock edge after the releasing write
    note("single frames after the release");
    write(CTRL, 32'h0);
    link.enabled = 1'b0;
    microseconds(5.0);
    for (int k = 8; k <= 14; k++) begin
      write(SOFT_RESET, 32'h1);
      write(SOFT_RESET, 32'h0);
      release_edge = link.edge_at(host.request_edge);
      link.send_at(release_edge + longint'(k), 32'h1357_9BDF);
      microseconds(3.0);
      touch(LINK_STATUS);
    end
    link.enabled = 1'b1;
    write(CTRL, RUN | CORRECT | ESTIMATE | LOOP);
    microseconds(100.0);
    read_registers();
  endtask

  // feedback soft reset mid-traffic, with accesses right after it ends
  task automatic run_fb_reset();
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);

    note("feedback reset held during estimation and a capture");
    write(CAPTURE, 32'h0000_0110);
    write(SOFT_RESET, 32'h2);
    touch(DROPPED);
    touch(BINS_BASE + 16'd250);
    microseconds(20.0);

    note("feedback reset released, bin read in the next frame");
    host.cs_gap = 100ns;
    write(SOFT_RESET, 32'h0);
    touch(BINS_BASE + 16'd251);
    host.cs_gap = 150ns;
    microseconds(60.0);
    read_registers();
    read_memories();

    // releases at phases that step across the ADC data clock
    for (int k = 0; k < 5; k++) begin
      note($sformatf("feedback reset released at phase step %0d", k));
      #(4.1ns * k);
      write(SOFT_RESET, 32'h2);
      host.cs_gap = 100ns;
      write(SOFT_RESET, 32'h0);
      touch(BINS_BASE + 16'd251);
      host.cs_gap = 150ns;
      microseconds(10.0);
    end

    note("raw capture across a feedback reset");
    pa.mode = 1;
    write(SOFT_RESET, 32'h2);
    write(CAPTURE, 32'h0000_0103);
    write(SOFT_RESET, 32'h0);
    wait_status(CAPTURE_DONE, 1'b1, 100.0, "raw capture after the feedback reset");
    read_block(CAPFB_BASE, 16, 61);
    pa.mode = 0;
    microseconds(40.0);
    read_registers();
    read_memories();
  endtask

  // rst_n mid-traffic, at several phases, with an access as it ends
  task automatic run_chip_reset();
    logic [31:0] data;
    power_on();

    for (int k = 0; k < 4; k++) begin
      start_traffic(RUN | CORRECT | ESTIMATE | LOOP);
      write(IRQ_ENABLE, 32'h3FF);
      write(CAPTURE, 32'h0000_0112);
      write(UPDATE, 32'h1);
      require(STATUS, (32'h1 << UPDATE_BUSY) | (32'h1 << CAPTURE_BUSY), (32'h1 << UPDATE_BUSY) | (32'h1 << CAPTURE_BUSY),
              "update and capture busy before rst_n");

      note($sformatf("rst_n during an update and a capture, phase step %0d", k));
      #(3.217ns + 1.3ns * k);
      rst_n = 1'b0;
      host.write(CTRL, 32'h1F);
      #(1us + 0.7ns * k);

      // the first access starts in the first core cycle after rst_n rises
      case (k)
        0: fork
             rst_n = 1'b1;
             touch(ID);
           join
        1: fork
             rst_n = 1'b1;
             begin
               #(4ns);
               touch(BINS_BASE + 16'd300);
             end
           join
        2: fork
             rst_n = 1'b1;
             write(CTRL, RUN | ESTIMATE);
           join
        default: fork
             rst_n = 1'b1;
             begin
               #(9ns);
               read(STATUS, data);
             end
           join
      endcase
      read_registers();
      cycles(600);
      read_memories();
    end

    // one frame at each of the first bit clock edges after rst_n
    note("single frames after rst_n");
    write(CTRL, 32'h0);
    link.enabled = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      @(negedge bb_clk);
      #(7.3ns);
      rst_n = 1'b0;
      #(200ns);
      rst_n = 1'b1;
      link.send_at(link.edges + longint'(k), 32'h2468_ACE0);
      microseconds(3.0);
      touch(LINK_STATUS);
    end
    read_registers();
  endtask

  // mute and fault pins, their clears and interrupts
  task automatic run_mute_fault();
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);
    write(IRQ_ENABLE, 32'h3FF);

    note("tx_mute ramp and release");
    tx_mute = 1'b1;
    microseconds(30.0);
    touch(STATUS);
    tx_mute = 1'b0;
    microseconds(40.0);
    write(CTRL, RUN | CORRECT | ESTIMATE | MUTE);
    microseconds(30.0);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(30.0);

    note("pa_fault pulses of several widths and phases");
    for (int k = 0; k < 8; k++) begin
      #(3.3ns * k);
      pa_fault = 1'b1;
      #(5ns * (k + 1));
      pa_fault = 1'b0;
      microseconds(2.0);
      touch(STATUS);
      write(STATUS, 32'h1 << FAULT);
      microseconds(10.0);
    end

    note("fault clear while the pin is high, then after it falls");
    pa_fault = 1'b1;
    microseconds(2.0);
    write(STATUS, 32'h1 << FAULT);
    touch(STATUS);
    pa_fault = 1'b0;
    touch(STATUS);
    write(STATUS, 32'h1 << FAULT);
    touch(STATUS);
    microseconds(30.0);

    note("mute and fault together");
    tx_mute = 1'b1;
    microseconds(5.0);
    pa_fault = 1'b1;
    microseconds(5.0);
    tx_mute = 1'b0;
    pa_fault = 1'b0;
    write(STATUS, 32'h1 << FAULT);
    microseconds(30.0);

    // a fault that rises around the cycle in which a clear lands
    note("fault pulses around a clearing write");
    for (int k = 0; k < 12; k++) begin
      pa_fault = 1'b1;
      #(50ns);
      pa_fault = 1'b0;
      fork
        write(STATUS, 32'h1 << FAULT);
        begin
          #(5500ns + 40ns * k);
          pa_fault = 1'b1;
          #(25ns);
          pa_fault = 1'b0;
        end
      join
      touch(STATUS);
      write(STATUS, 32'h1 << FAULT);
      microseconds(5.0);
    end
    read_registers();
    read_memories();
  endtask

  // Feedback samples reach the bin accumulator every 32 core cycles. A bin
  // read with a result held spends one cycle in WRITE_BACK, and a sample
  // that arrives in that cycle must wait for the read and still be summed.
  localparam int SAMPLE_CYCLES = 32;
  localparam int HOT_BIN = 156;

  longint unsigned core_edges = 0;
  int write_back_arrivals = 0;

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  // Count samples that arrive at a bin read's write-back and hit its bin.
  // The mainline's encoding has WRITE_BACK as state 1 and JOB_HOST as job 1.
  always @(posedge clk_core)
    if (mainline.u_core.u_estimator.u_bin_accumulator.state == 3'd1 &&
        mainline.u_core.u_estimator.u_bin_accumulator.job == 2'd1 &&
        mainline.u_core.u_estimator.u_bin_accumulator.sample_valid === 1'b1 &&
        mainline.u_core.u_estimator.u_bin_accumulator.hit === 1'b1)
      write_back_arrivals++;

  // bin reads at every core cycle of the sample period, one hot bin
  task automatic run_bin_write_back();
    logic [31:0] data;
    int first_count;
    int last_count;
    power_on();
    start_traffic(RUN | CORRECT | ESTIMATE);

    note($sformatf("constant baseband into bin %0d, bins cleared", HOT_BIN));
    link.mode = 0;
    link.constant_i = 16'sd20000;
    link.constant_q = 16'sd0;
    microseconds(60.0);
    write(UPDATE, 32'h8);
    microseconds(40.0);
    read(BINS_BASE + 16'(2 * HOT_BIN + 1), data);
    first_count = int'(data[31:20]);
    if (first_count < 20)
      error($sformatf("bin %0d took %0d samples in 40 us", HOT_BIN, first_count));

    // start each read a whole number of sample periods plus a step of
    // cycles, at three points within the core cycle
    note("bin reads stepped across the sample period");
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < SAMPLE_CYCLES; step++) begin
        do
          @(negedge clk_core);
        while (core_edges % SAMPLE_CYCLES != 0);
        #(10ns * step + 2ns + 3ns * round);
        read(BINS_BASE + 16'(2 * HOT_BIN + 1), data);
      end
    end
    last_count = int'(data[31:20]);
    note($sformatf("bin %0d count %0d to %0d, %0d samples arrived in a write-back cycle", HOT_BIN, first_count,
                   last_count, write_back_arrivals));
    if (write_back_arrivals == 0)
      error("no sample arrived in the write-back cycle of a bin read");
    if (last_count <= first_count || last_count == 4095)
      error($sformatf("bin %0d count went from %0d to %0d", HOT_BIN, first_count, last_count));
    read_block(BINS_BASE + 16'(2 * HOT_BIN - 4), 10, 1);
  endtask

  // writable registers, with the value masks that make traffic useful
  logic [15:0] writable [16] = '{CTRL, SOFT_RESET, STATUS, IRQ_ENABLE, RATE_STEP, RATE_LOOP, SAMPLE_COUNT,
    CARRIER_W, FB_PHASE, ENV_DELAY, RAMP_STEP, LOOP_DELAY, EST_CFG, UPDATE, CAPTURE, BIST};

  // Half the values are plain random words. The others keep the chain
  // running: no soft reset, a step near 200 kS/s, no BIST start.
  function automatic logic [31:0] random_value(input logic [15:0] address);
    logic [31:0] value;
    value = random_word();
    if (random_bit())
      return value;
    case (address)
      CTRL:       return (value & 32'h1E) | RUN;
      SOFT_RESET: return 32'h0;
      RATE_STEP:  return 32'h10624DD3 + (value & 32'h000FFFFF) - 32'h00080000;
      RATE_LOOP:  return 32'h000008A4;
      UPDATE:     return value & 32'hF;
      CAPTURE:    return value & 32'h133;
      BIST:       return 32'h0;
      default:    return value;
    endcase
  endfunction

  task automatic random_access();
    int choice;
    logic [15:0] address;
    choice = random_below(100);
    if (choice < 30) begin
      address = writable[random_below(16)];
      // a BIST start costs 250 us, so most of them are dropped
      if (address == BIST && random_below(8) != 0)
        address = ENV_DELAY;
      write(address, random_value(address));
    end else if (choice < 55) begin
      touch(16'(random_below(32)));
    end else if (choice < 63) begin
      write(SHADOW_BASE + 16'(random_below(512)), random_word());
    end else if (choice < 71) begin
      touch(SHADOW_BASE + 16'(random_below(1024)));
    end else if (choice < 79) begin
      touch(BINS_BASE + 16'(random_below(1024)));
    end else if (choice < 86) begin
      touch(CAPREF_BASE + 16'(random_below(2048)));
    end else if (choice < 89) begin
      write(ACTIVE_BASE + 16'(random_below(512)), random_word());
    end else if (choice < 92) begin
      write(16'(random_word()), random_word());
    end else if (choice < 97) begin
      microseconds(real'(1 + random_below(20)));
    end else if (choice < 99) begin
      tx_mute = random_bit();
    end else begin
      #(1ns * random_below(10));
      pa_fault = 1'b1;
      #(1ns * (5 + random_below(40)));
      pa_fault = 1'b0;
    end
  endtask

  // random register traffic from reset
  task automatic run_random();
    int order [16];
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h1;
    void'(random_word());
    power_on();
    link.mode = 2;
    link.tone_offset = 12000.0;
    link.tone_amplitude = 8000.0;
    link.tone_cycles_per_sample = 3.0e3 / link.sample_rate;
    link.enabled = 1'b1;
    pa.carrier_w = CARRIER_1M;

    note($sformatf("random values to every writable register, seed %0d", seed));
    foreach (order[k])
      order[k] = k;
    for (int k = 15; k > 0; k--) begin
      int other;
      int held;
      other = random_below(k + 1);
      held = order[k];
      order[k] = order[other];
      order[other] = held;
    end
    foreach (order[k])
      write(writable[order[k]], random_value(writable[order[k]]));
    read_registers();

    note("random accesses");
    for (int k = 0; k < 400; k++)
      random_access();

    // capture readback and bin reads with the chain running
    note("capture and bin readback");
    tx_mute = 1'b0;
    write(SOFT_RESET, 32'h0);
    write(RATE_STEP, 32'h10624DD3);
    write(CTRL, RUN | ESTIMATE | (random_word() & CORRECT));
    microseconds(100.0);
    write(CAPTURE, 32'h100 | (random_word() & 32'h33));
    wait_status(CAPTURE_DONE, 1'b1, 600.0, "capture after random traffic");
    for (int k = 0; k < 32; k++) begin
      touch(CAPREF_BASE + 16'(random_below(1024)));
      touch(CAPFB_BASE + 16'(random_below(1024)));
    end
    for (int k = 0; k < 32; k++)
      touch(BINS_BASE + 16'(random_below(1024)));
    read_registers();
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ms=%f", limit_ms));
    note($sformatf("scenario %s", scenario));
    case (scenario)
      "swap_update": run_swap_update();
      "swap_fill":   run_swap_fill();
      "bist_busy":   run_bist_busy();
      "link_reset":  run_link_reset();
      "fb_reset":    run_fb_reset();
      "chip_reset":  run_chip_reset();
      "mute_fault":  run_mute_fault();
      "bin_write_back": run_bin_write_back();
      "random":      run_random();
      default: begin
        error($sformatf("no scenario named '%s'", scenario));
        $finish;
      end
    endcase

    // every scenario ends with a read of every register
    read_registers();
    if (errors == 0)
      $display("SCENARIO END %s", scenario);
    $finish;
  end

  initial begin
    #(limit_ms * 1.0e6);
    error($sformatf("watchdog: %s did not finish within %0.1f ms", scenario, limit_ms));
    $finish;
  end

endmodule
