// Argentite-EXC chip testbench
`timescale 1ns/1ps

// read faults for the macro models in tb/sram_models.sv
package sram_faults;
  // wrapper instances in the order of the BIST fail bits
  string macros [7] = '{"u_table0", "u_table1", "u_bins", "u_refdelay", "u_envdelay", "u_capref", "u_capfb"};

  int target = -1;
  bit on_port_b = 1'b0;
  int bit_index = 0;
  bit stuck_at = 1'b0;

  // model ports that found their macro, by macro and port
  int ports [7][2] = '{default: '{default: 0}};
  int strays = 0;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The wrapper instance keeps its name in the RTL and in the flattened
  // netlists, so the model finds its macro in its own path.
  function automatic int macro_index(input string place);
    foreach (macros[k])
      if (contains(place, {".", macros[k], "."}))
        return k;
    return -1;
  endfunction
endpackage

module argentite_tb;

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

  localparam logic [15:0] SHADOW_BASE  = 16'h1000;
  localparam logic [15:0] ACTIVE_BASE  = 16'h1200;
  localparam logic [15:0] BINS_BASE    = 16'h2000;
  localparam logic [15:0] CAPREF_BASE  = 16'h3000;
  localparam logic [15:0] CAPFB_BASE   = 16'h3400;

  localparam logic [31:0] ID_VALUE     = 32'h41524731;
  localparam logic [31:0] REVISION_2P0 = 32'h00000300;
  localparam logic [31:0] STEP_200K    = 32'h10624DD3;
  localparam logic [31:0] UNITY_ENTRY  = 32'h80000000;

  // CTRL bits
  localparam logic [31:0] RUN          = 32'h01;
  localparam logic [31:0] CORRECT      = 32'h02;
  localparam logic [31:0] ESTIMATE     = 32'h04;
  localparam logic [31:0] LOOP         = 32'h08;
  localparam logic [31:0] MUTE         = 32'h10;

  // STATUS bits
  localparam int LINK_UNDERFLOW = 0;
  localparam int LINK_OVERFLOW  = 1;
  localparam int ADC_OVERFLOW   = 2;
  localparam int ADC_OVERRANGE  = 3;
  localparam int FAULT          = 4;
  localparam int MUTED          = 5;
  localparam int UPDATE_DONE    = 6;
  localparam int CAPTURE_DONE   = 7;
  localparam int BIST_DONE      = 8;
  localparam int REFUSED        = 9;
  localparam int ACTIVE_TABLE   = 16;
  localparam int SWAP_PENDING   = 17;
  localparam int UPDATE_BUSY    = 18;
  localparam int FILL_BUSY      = 19;
  localparam int CAPTURE_BUSY   = 20;
  localparam int BIST_BUSY      = 21;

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
  wire         spi_miso;
  wire         irq;
  wire         bb_clk;
  wire         bb_frame;
  wire         bb_i;
  wire         bb_q;
  wire         adc_dclk;
  wire  [13:0] adc_data;
  wire         adc_ovr;
  wire         adc_sclk;
  wire  [13:0] rfdac_data;
  wire         rfdac_clk;
  wire  [11:0] envdac_data;
  wire         envdac_clk;

  argentite_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .tx_mute     (tx_mute),
    .pa_fault    (pa_fault),
    .irq         (irq),
    .bb_clk      (bb_clk),
    .bb_frame    (bb_frame),
    .bb_i        (bb_i),
    .bb_q        (bb_q),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .adc_sclk    (adc_sclk),
    .rfdac_data  (rfdac_data),
    .rfdac_clk   (rfdac_clk),
    .envdac_data (envdac_data),
    .envdac_clk  (envdac_clk)
  );

  spi_host host (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  link_source link (
    .bb_clk   (bb_clk),
    .bb_frame (bb_frame),
    .bb_i     (bb_i),
    .bb_q     (bb_q)
  );

  pa_adc_model pa (
    .rfdac_clk   (rfdac_clk),
    .rfdac_data  (rfdac_data),
    .envdac_clk  (envdac_clk),
    .envdac_data (envdac_data),
    .adc_sclk    (adc_sclk),
    .adc_dclk    (adc_dclk),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr)
  );

  // run control
  string test;
  // REVISION of the release under test, 0x0300 unless +revision=HEX gives it
  logic [31:0] revision_expected = REVISION_2P0;
  real period_ns = 10.0;
  int errors = 0;
  int checks = 0;

  // core clock
  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5) clk_core = ~clk_core;
  end

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] check failed: %s", $realtime, what);
    end
  endfunction

  function automatic void note(input string what);
    $display("[%0t] %s", $realtime, what);
  endfunction

  // output monitors: each DAC is read in the middle of its data window
  localparam int RF_LOG = 16384;
  localparam int ENV_LOG = 4096;
  logic [13:0] rf_log [RF_LOG];
  logic [11:0] env_log [ENV_LOG];
  longint unsigned rf_count = 0;
  longint unsigned env_count = 0;
  bit watch_unknown = 1'b0;

  always @(negedge rfdac_clk) begin
    rf_log[rf_count % RF_LOG] = rfdac_data;
    rf_count++;
    if (watch_unknown && $isunknown(rfdac_data))
      check(1'b0, "rfdac_data is unknown");
  end

  always @(negedge envdac_clk) begin
    env_log[env_count % ENV_LOG] = envdac_data;
    env_count++;
    if (watch_unknown && $isunknown(envdac_data))
      check(1'b0, "envdac_data is unknown");
  end

  always @(posedge clk_core) begin
    if (watch_unknown && $isunknown({irq, spi_miso, adc_sclk, envdac_clk}))
      check(1'b0, "a control output is unknown");
  end

  function automatic logic [13:0] rf_at(input longint unsigned index);
    return rf_log[index % RF_LOG];
  endfunction

  function automatic logic [11:0] env_at(input longint unsigned index);
    return env_log[index % ENV_LOG];
  endfunction


  // mute watch: counts output samples that are not zero inside a window
  bit mute_watch = 1'b0;
  realtime mute_from = 0;
  int rf_unmuted = 0;
  int env_unmuted = 0;
  realtime first_rf_unmuted = 0;
  realtime first_env_unmuted = 0;

  always @(negedge rfdac_clk) begin
    if (mute_watch && $realtime >= mute_from && rfdac_data !== 14'd0) begin
      if (rf_unmuted == 0)
        first_rf_unmuted = $realtime;
      rf_unmuted++;
    end
  end

  always @(negedge envdac_clk) begin
    if (mute_watch && $realtime >= mute_from && envdac_data !== 12'd0) begin
      if (env_unmuted == 0)
        first_env_unmuted = $realtime;
      env_unmuted++;
    end
  end

  task automatic watch_mute(input realtime from);
    rf_unmuted = 0;
    env_unmuted = 0;
    mute_from = from;
    mute_watch = 1'b1;
  endtask

  // time of the first run of zeros on the RF drive after a given time
  function automatic longint rf_zero_run(input longint unsigned from_index, input int run_length);
    int zeros;
    zeros = 0;
    for (longint unsigned k = from_index; k < rf_count; k++) begin
      zeros = (rf_at(k) == 14'd0) ? zeros + 1 : 0;
      if (zeros == run_length)
        return longint'(k) - run_length + 1;
    end
    return -1;
  endfunction

  // register access
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    host.read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                    what, address, data, value, mask));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic microseconds(input real count);
    #(count * 1000.0);
  endtask

  // bin word pair: count [63:52], amplitude sum [51:26], phase sum [25:0]
  task automatic read_bin(input int bin, output int count, output longint amplitude_sum,
                          output longint phase_sum);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    host.read(BINS_BASE + 16'(2 * bin), low);
    host.read(BINS_BASE + 16'(2 * bin + 1), high);
    word = {high, low};
    count = int'(word[63:52]);
    amplitude_sum = longint'($signed(word[51:26]));
    phase_sum = longint'($signed(word[25:0]));
  endtask

  // poll a STATUS bit until it has the given value
  task automatic wait_status(input int bit_index, input logic value, input real limit_us,
                             input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      host.read(STATUS, data);
      if (data[bit_index] === value)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        check(1'b0, $sformatf("%s: STATUS[%0d] not %0b after %0.1f us", what, bit_index, value, limit_us));
        break;
      end
    end
  endtask


  // arithmetic the bench checks against

  // round half away from zero of a / b, b > 0
  function automatic longint divide_round(input longint a, input longint b);
    longint magnitude;
    magnitude = (a < 0 ? -a : a);
    magnitude = (2 * magnitude / b + 1) / 2;
    return a < 0 ? -magnitude : magnitude;
  endfunction

  // shadow entry that an update writes for a populated bin
  function automatic logic [31:0] updated_entry(input logic [31:0] active, input int bin, input int count,
                                                input longint amplitude_sum, input longint phase_sum,
                                                input int mu);
    longint mean_a;
    longint mean_p;
    longint gain_step;
    longint phase_step;
    longint gain;
    longint magnitude;
    mean_a = divide_round(amplitude_sum, count);
    mean_p = divide_round(phase_sum, count);
    magnitude = (mean_a < 0 ? -mean_a : mean_a);
    if (bin == 0)
      gain_step = 8 * magnitude * mu;
    else
      gain_step = (2 * (2 * magnitude * mu) / bin + 1) / 2;
    if (gain_step > 65536)
      gain_step = 65536;
    if (mean_a < 0)
      gain_step = -gain_step;
    phase_step = divide_round(mean_p * mu, 256);
    gain = longint'(active[31:16]) - gain_step;
    if (gain < 0)
      gain = 0;
    if (gain > 65535)
      gain = 65535;
    return {16'(gain), 16'(longint'(active[15:0]) - phase_step)};
  endfunction

  // envelope after the precorrector for one magnitude and two entries
  function automatic int precorrect(input int magnitude, input logic [31:0] low, input logic [31:0] high);
    longint gain;
    longint envelope;
    gain = longint'(low[31:16]) + (((longint'(high[31:16]) - longint'(low[31:16])) * (magnitude % 128) + 64) >>> 7);
    envelope = (longint'(magnitude) * gain + 16384) >>> 15;
    return envelope > 65535 ? 65535 : int'(envelope);
  endfunction

  // stream of the exact and capture runs, with the model's outputs per slot
  localparam int STREAM_SLOTS = 10000;
  logic [31:0] stream_words [256];
  logic [43:0] stream_table [16];
  logic [95:0] stream_chain [STREAM_SLOTS];

  initial begin
    $readmemh("tests/cases/bench/stream_words.hex", stream_words);
    $readmemh("tests/cases/bench/stream_table.hex", stream_table);
    $readmemh("tests/cases/bench/stream_chain.hex", stream_chain);
  end

  // sine of a 16-bit angle from the coarse table, as the RF synthesizer forms it
  logic [31:0] sine_segments [128];

  initial
    $readmemh("tests/cases/bench/sine_segments.hex", sine_segments);

  function automatic int sine(input int angle);
    int folded;
    int base;
    int slope;
    int magnitude;
    angle = angle & 16'hFFFF;
    folded = ((angle >> 14) & 1) ? ((angle ^ 16'h3FFF) & 16'h3FFF) : (angle & 16'h3FFF);
    base = int'(sine_segments[folded >> 7][31:12]);
    slope = int'(sine_segments[folded >> 7][11:0]);
    magnitude = (base + ((slope * (folded & 127)) >>> 6)) >>> 3;
    return ((angle >> 15) & 1) ? -magnitude : magnitude;
  endfunction

  // host steps shared by the runs

  // fill the shadow table with unity
  task automatic fill_shadow();
    write(UPDATE, 32'h2);
    wait_status(UPDATE_DONE, 1'b1, 100.0, "unity fill");
    write(STATUS, 32'h1 << UPDATE_DONE);
  endtask

  task automatic swap_tables();
    logic [31:0] status_before;
    read(STATUS, status_before);
    write(UPDATE, 32'h4);
    wait_status(ACTIVE_TABLE, ~status_before[ACTIVE_TABLE], 100.0, "swap");
  endtask

  task automatic load_unity();
    fill_shadow();
    swap_tables();
  endtask

  task automatic start_link_constant(input int value_i, input int value_q);
    link.mode = 0;
    link.constant_i = 16'(value_i);
    link.constant_q = 16'(value_q);
    link.enabled = 1'b1;
  endtask

  task automatic start_link_tone(input real offset, input real amplitude, input real frequency);
    link.mode = 2;
    link.tone_offset = offset;
    link.tone_amplitude = amplitude;
    link.tone_cycles_per_sample = frequency / link.sample_rate;
    link.enabled = 1'b1;
  endtask

  // envelope samples from the monitor: the last count, all equal to value
  function automatic bit envelope_steady(input int count, input int value, input int tolerance);
    for (int k = 1; k <= count; k++) begin
      if ($isunknown(env_at(env_count - k)))
        return 1'b0;
      if (int'(env_at(env_count - k)) > value + tolerance || int'(env_at(env_count - k)) < value - tolerance)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // largest and smallest of the last count samples
  function automatic void envelope_range(input int count, output int low, output int high);
    low = 4095;
    high = 0;
    for (int k = 1; k <= count; k++) begin
      if (int'(env_at(env_count - k)) < low)
        low = int'(env_at(env_count - k));
      if (int'(env_at(env_count - k)) > high)
        high = int'(env_at(env_count - k));
    end
  endfunction

  function automatic void rf_range(input int count, output int low, output int high);
    low = 8191;
    high = -8192;
    for (int k = 1; k <= count; k++) begin
      if (int'($signed(rf_at(rf_count - k))) < low)
        low = int'($signed(rf_at(rf_count - k)));
      if (int'($signed(rf_at(rf_count - k))) > high)
        high = int'($signed(rf_at(rf_count - k)));
    end
  endfunction

  function automatic int first_true(input bit flags []);
    foreach (flags[k])
      if (flags[k])
        return k;
    return -1;
  endfunction

  // least-squares line through (time, count) pairs
  real fit_n;
  real fit_sx;
  real fit_sy;
  real fit_sxx;
  real fit_sxy;
  int fit_last_y;

  function automatic void fit_clear();
    fit_n = 0.0;
    fit_sx = 0.0;
    fit_sy = 0.0;
    fit_sxx = 0.0;
    fit_sxy = 0.0;
  endfunction

  function automatic void fit_add(input real x, input real y);
    fit_n += 1.0;
    fit_sx += x;
    fit_sy += y;
    fit_sxx += x * x;
    fit_sxy += x * y;
    fit_last_y = int'(y);
  endfunction

  function automatic real fit_slope();
    return (fit_n * fit_sxy - fit_sx * fit_sy) / (fit_n * fit_sxx - fit_sx * fit_sx);
  endfunction

  // a word that a vector file must have set
  function automatic bit loaded(input logic [31:0] word);
    return !$isunknown(word) && word != 32'h0;
  endfunction

  // reset value of each register, addresses 0x00 to 0x15 (doc/interface.rst)
  localparam logic [31:0] RESET_VALUES [22] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, STEP_200K, 32'h000008A4,
    STEP_200K, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h00000010, 32'h0, 32'h00100040, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, REVISION_2P0};
  string register_names [22] = '{"ID", "CTRL", "SOFT_RESET", "STATUS", "IRQ_ENABLE", "RATE_STEP", "RATE_LOOP",
    "STEP_NOW", "LINK_STATUS", "SAMPLE_COUNT", "CARRIER_W", "FB_PHASE", "ENV_DELAY", "RAMP_STEP", "LOOP_DELAY",
    "EST_CFG", "UPDATE", "DROPPED", "CAPTURE", "BIST", "BIST_CYCLES", "REVISION"};

  // Power on and wait for the hardware clear of u_bins, then read every
  // register. On the chip, rst_n low from power-up holds every flop with a
  // reset at its reset value. A simulation from random start values sees no
  // fall of rst_n then, and an always_ff @(posedge clk or negedge rst_n)
  // resets only at its next clock edge, which spi_sclk and adc_dclk do not
  // give during reset. So rst_n starts high and falls at 1 ns in test mode,
  // where it drives every reset net of the chip directly, the SPI frame
  // reset included, and each of them falls with it.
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
    watch_unknown = 1'b1;
    check(loaded(sine_segments[127]) && loaded(stream_words[255]) && loaded(32'(stream_table[15])) &&
          loaded(stream_chain[STREAM_SLOTS - 1][31:0]), "vectors in tests/cases/bench read from the project root");
    // The first frames after reset read every register, whatever state the
    // chip powered up in; ID is the very first.
    foreach (RESET_VALUES[k])
      expect_read(16'(k), '1, 16'(k) == REVISION ? revision_expected : RESET_VALUES[k],
                  $sformatf("%s after reset", register_names[k]));
  endtask

  string soft_sources [2] = '{"tx_mute", "CTRL.mute"};
  string mute_names [3] = '{"tx_mute", "CTRL.mute", "a fault trip"};
  string stop_names [2] = '{"a link reset", "a stop of CTRL.run"};

  // loop settings the host would derive from the path latency
  // The loop delay comes out at 10 to 11 feedback samples in calibrate_delay
  // at every carrier, so runs that do not calibrate it start from 11.
  int loop_delay = 11;
  int fb_phase = 0;
  int hot_value = 20000;
  int hot_bin = 156;

  // A change on the link reaches the outputs after the FIFO's fill target
  // (8 words, 40 us) and the two half-band stages, about 70 us in all.
  real link_latency_us = 90.0;
  int hot_magnitude = 20000;
  int feedback_phase_sign = 1;
  int neighbours [2] = '{-1, 1};
  logic [31:0] capture_during [4];
  logic [13:0] stream_delays [4] = '{14'h0000, 14'h0020, 14'h3FC0, 14'h3FE0};
  int capture_selects [3] = '{1, 2, 0};
  real offsets [1] = '{1.005};
  real rate_settle_us = 2000.0;
  real rate_window_us = 1000.0;
  real workload_window_us = 2000.0;

  // quiet SPI after an UPDATE write, ten times a 512-entry fill
  real quiet_us = 50.0;
  real swap_quiet_us [3] = '{20.0, 27.3, 34.9};

  // A clear sweeps all 512 bins before the hot bin counts again, which
  // costs 16 samples at 3.125 MS/s, and the pipeline holds a few more.
  real clear_allowance = 24.0;

  int cut_points [5] = '{1, 8, 24, 40, 54};
  logic [7:0] other_commands [4] = '{8'h00, 8'h01, 8'h04, 8'hFF};

  // the first unused register, and unused addresses one bit away from REVISION
  logic [15:0] unused_addresses [12] = '{16'h0016, 16'h0017, 16'h001D, 16'h0035, 16'h0055, 16'h0095,
                                         16'h0115, 16'h0215, 16'h0415, 16'h0815, 16'h4015, 16'h8015};

  // watchdog and verdict
  real limit_ms = 20.0;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("revision=%h", revision_expected));
    run(test);
    verdict();
  end

  initial begin
    #(limit_ms * 1.0e6);
    check(1'b0, $sformatf("watchdog: %s did not finish within %0.1f ms", test, limit_ms));
    verdict();
  end

  function automatic void verdict();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // SPI frames: reset values, read-write masks, cut and late frames
  task automatic run_spi_edges();
    logic [63:0] seen;
    logic [31:0] data;
    logic [15:0] writable [13];
    logic [31:0] masks [13];
    logic [31:0] resets [13];

    power_on();

    // check reset values
    note("reset values");
    expect_read(CTRL, '1, 32'h0, "CTRL reset");
    expect_read(SOFT_RESET, '1, 32'h0, "SOFT_RESET reset");
    expect_read(STATUS, '1, 32'h0, "STATUS reset");
    expect_read(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE reset");
    expect_read(RATE_STEP, '1, STEP_200K, "RATE_STEP reset");
    expect_read(RATE_LOOP, '1, 32'h000008A4, "RATE_LOOP reset");
    expect_read(STEP_NOW, '1, STEP_200K, "STEP_NOW reset");
    expect_read(LINK_STATUS, '1, 32'h0, "LINK_STATUS reset");
    expect_read(SAMPLE_COUNT, '1, 32'h0, "SAMPLE_COUNT reset");
    expect_read(CARRIER_W, '1, 32'h0, "CARRIER_W reset");
    expect_read(FB_PHASE, '1, 32'h0, "FB_PHASE reset");
    expect_read(ENV_DELAY, '1, 32'h0, "ENV_DELAY reset");
    expect_read(RAMP_STEP, '1, 32'h10, "RAMP_STEP reset");
    expect_read(LOOP_DELAY, '1, 32'h0, "LOOP_DELAY reset");
    expect_read(EST_CFG, '1, 32'h00100040, "EST_CFG reset");
    expect_read(UPDATE, '1, 32'h0, "UPDATE reset");
    expect_read(DROPPED, '1, 32'h0, "DROPPED reset");
    expect_read(CAPTURE, '1, 32'h0, "CAPTURE reset");
    expect_read(BIST, '1, 32'h0, "BIST reset");
    expect_read(BIST_CYCLES, '1, 32'h0, "BIST_CYCLES reset");
    foreach (unused_addresses[k])
      expect_read(unused_addresses[k], '1, 32'h0, "unused address");
    expect_read(16'h0800, '1, 32'h0, "unmapped address 0x0800");
    expect_read(16'hF000, '1, 32'h0, "unmapped address 0xF000");

    // write ones and a pattern through each field mask
    note("read-write masks");
    writable = '{RATE_STEP, RATE_LOOP, CARRIER_W, FB_PHASE, ENV_DELAY, RAMP_STEP, LOOP_DELAY,
                 EST_CFG, IRQ_ENABLE, CAPTURE, CTRL, SOFT_RESET, ID};
    masks = '{32'hFFFFFFFF, 32'h00000FFF, 32'hFFFFFFFF, 32'h0000FFFF, 32'h00003FFF, 32'h000000FF,
              32'h000000FF, 32'h0FFF00FF, 32'h000003FF, 32'h00000033, 32'h0000001F, 32'h00000003,
              32'h00000000};
    resets = '{STEP_200K, 32'h000008A4, 32'h0, 32'h0, 32'h0, 32'h10, 32'h0, 32'h00100040, 32'h0,
               32'h0, 32'h0, 32'h0, ID_VALUE};
    for (int k = 0; k < 10; k++) begin
      write(writable[k], 32'hFFFFFFFF);
      expect_read(writable[k], writable[k] == CAPTURE ? masks[k] : '1, masks[k], "all ones");
      write(writable[k], 32'hA5A5A5A5);
      expect_read(writable[k], writable[k] == CAPTURE ? masks[k] : '1, masks[k] & 32'hA5A5A5A5, "pattern A5");
      write(writable[k], resets[k]);
    end
    write(ID, 32'h0);
    expect_read(ID, '1, ID_VALUE, "ID ignores writes");
    write(REVISION, 32'hFFFFFFFF);
    expect_read(REVISION, '1, revision_expected, "REVISION ignores writes");

    // The next write after a REVISION read must not take the revision bits
    // into its word, so bits 9 and 0 of this one are clear.
    write(CARRIER_W, 32'hFFFFFDFE);
    expect_read(CARRIER_W, '1, 32'hFFFFFDFE, "write right after a REVISION read");
    write(CARRIER_W, 32'h0);
    write(16'h0016, 32'hFFFFFFFF);
    write(16'h0800, 32'hFFFFFFFF);
    expect_read(STATUS, 32'h200, 32'h0, "writes to unmapped addresses are not refusals");

    // cut write frames write nothing
    note("cut frames");
    write(CARRIER_W, 32'h11111111);
    foreach (cut_points[k]) begin
      host.write_cut(CARRIER_W, 32'h22222222, cut_points[k]);
      expect_read(CARRIER_W, '1, 32'h11111111, $sformatf("write cut after %0d bits", cut_points[k]));
    end
    host.write_cut(SOFT_RESET, 32'h3, 55);
    expect_read(SOFT_RESET, '1, 32'h0, "SOFT_RESET write cut after 55 bits");

    // chip select rising right after the last edge keeps the write
    note("late chip select");
    host.write_late_cs(CARRIER_W, 32'h33333333, 2ns);
    expect_read(CARRIER_W, '1, 32'h33333333, "chip select 2 ns after the last edge");
    host.write_late_cs(FB_PHASE, 32'h00001234, 0.5ns);
    expect_read(FB_PHASE, '1, 32'h00001234, "chip select 0.5 ns after the last edge");

    // a read cut after the address changes nothing, the next read works
    host.frame({8'h03, CARRIER_W, 40'h0}, 30, seen);
    expect_read(CARRIER_W, '1, 32'h33333333, "read after a cut read");

    // other commands are ignored and keep miso low
    note("unknown commands");
    foreach (other_commands[k]) begin
      host.command(other_commands[k], CARRIER_W, 32'h44444444, seen);
      check(seen == '0, $sformatf("command 0x%02h drives miso", other_commands[k]));
      expect_read(CARRIER_W, '1, 32'h33333333, $sformatf("command 0x%02h writes", other_commands[k]));
    end

    // a write frame keeps miso low
    host.frame({8'h02, CARRIER_W, 32'h55555555, 8'h00}, 64, seen);
    check(seen == '0, "write frame drives miso");
    expect_read(CARRIER_W, '1, 32'h55555555, "64-bit write frame");

    // bits after the 64th are ignored
    host.frame({8'h02, CARRIER_W, 32'h12121212, 8'h00}, 72, seen);
    expect_read(CARRIER_W, '1, 32'h12121212, "72-bit write frame");
    host.frame({8'h03, ID, 40'h0}, 72, seen);
    check(seen[31:0] === ID_VALUE, $sformatf("72-bit read frame gave 0x%08h", seen[31:0]));
    write(CARRIER_W, 32'h55555555);

    // back-to-back reads at the minimum gap
    host.cs_gap = 100ns;
    for (int k = 0; k < 4; k++)
      expect_read(ID, '1, ID_VALUE, "read at the minimum gap");
    host.cs_gap = 150ns;
    check(host.miso_errors == 0, "miso high outside read data");

    // W1C and the interrupt
    note("refused write, W1C and irq");
    write(ACTIVE_BASE + 16'd3, 32'h12345678);
    expect_read(STATUS, 32'h200, 32'h200, "write to the active table refused");
    check(irq === 1'b0, "irq low while its enable is clear");
    write(IRQ_ENABLE, 32'h200);
    cycles(4);
    check(irq === 1'b1, "irq follows an enabled sticky bit");
    write(STATUS, 32'h1FF);
    expect_read(STATUS, 32'h3FF, 32'h200, "W1C of other bits keeps bit 9");
    write(STATUS, 32'h200);
    cycles(4);
    expect_read(STATUS, 32'h3FF, 32'h0, "W1C clears bit 9");
    check(irq === 1'b0, "irq falls with its bit");
    write(BINS_BASE, 32'h1);
    write(CAPREF_BASE, 32'h1);
    expect_read(STATUS, 32'h3FF, 32'h200, "writes to the bin and capture windows refused");
    write(STATUS, 32'h3FF);
    write(IRQ_ENABLE, 32'h0);

    // a frame during rst_n does nothing
    note("frames around rst_n");
    write(CARRIER_W, 32'h66666666);
    rst_n = 1'b0;
    #(200ns);
    host.write(CARRIER_W, 32'h77777777);
    @(negedge clk_core);
    rst_n = 1'b1;
    expect_read(CARRIER_W, '1, 32'h0, "frame during rst_n writes nothing");

    // a frame that rst_n releases halfway writes nothing
    rst_n = 1'b0;
    #(300ns);
    fork
      begin
        #(1.2us);
        rst_n = 1'b1;
      end
      host.write(CARRIER_W, 32'h88888888);
    join
    expect_read(CARRIER_W, '1, 32'h0, "frame cut by rst_n writes nothing");

    // a frame whose chip select falls as rst_n rises is taken
    @(negedge clk_core);
    rst_n = 1'b0;
    #(100ns);
    @(negedge clk_core);
    fork
      rst_n = 1'b1;
      host.write(CARRIER_W, 32'h99999999);
    join
    expect_read(CARRIER_W, '1, 32'h99999999, "write starting as rst_n rises");

    // SAMPLE_COUNT clears on any write
    write(SAMPLE_COUNT, 32'hFFFFFFFF);
    expect_read(SAMPLE_COUNT, '1, 32'h0, "SAMPLE_COUNT after a clearing write");
  endtask

  // carrier words
  localparam logic [31:0] CARRIER_540K = 32'd23192823;
  localparam logic [31:0] CARRIER_1M   = 32'd42949673;

  // constant carrier, loop settings written
  task automatic steady_carrier(input logic [31:0] carrier, input int value_i, input logic [31:0] ctrl_bits);
    write(CARRIER_W, carrier);
    pa.carrier_w = carrier;
    write(LOOP_DELAY, 32'(loop_delay));
    write(FB_PHASE, 32'(fb_phase));
    write(RAMP_STEP, 32'h80);
    start_link_constant(value_i, 0);
    write(CTRL, ctrl_bits);
  endtask

  // BIST started mid-traffic
  task automatic run_bist();
    logic [31:0] data;
    int unity_level;
    int corrected_level;
    int bin;
    int count;
    longint amplitude_sum;
    longint phase_sum;
    realtime start;
    realtime done_seen;
    int bist_cycles;

    power_on();
    bin = hot_bin;
    steady_carrier(CARRIER_1M, hot_value, RUN | ESTIMATE);
    microseconds(150.0);
    unity_level = int'(env_at(env_count - 1));
    check(envelope_steady(64, unity_level, 0), "steady envelope before correction");
    check(unity_level > 0, "envelope present");

    // load a table whose entries around the hot bin cut the gain
    fill_shadow();
    write(SHADOW_BASE + 16'(bin), 32'h70000000);
    write(SHADOW_BASE + 16'(bin + 1), 32'h70000000);
    swap_tables();
    write(CTRL, RUN | ESTIMATE | CORRECT);
    write(IRQ_ENABLE, 32'h1 << BIST_DONE);
    write(CAPTURE, 32'h00000111);
    microseconds(40.0);
    corrected_level = int'(env_at(env_count - 1));
    check(envelope_steady(64, corrected_level, 0), "steady envelope with correction");
    check(corrected_level < unity_level,
          $sformatf("correction lowers the envelope: %0d against %0d", corrected_level, unity_level));

    // start and watch the outputs stay at zero
    note("BIST start");
    write(BIST, 32'h1);
    start = host.request_edge;
    watch_mute(start + 500.0);
    expect_read(STATUS, 32'h1 << BIST_BUSY, 32'h1 << BIST_BUSY, "BIST busy in STATUS");
    expect_read(SHADOW_BASE + 16'(bin), '1, 32'h0, "table window reads 0 during BIST");
    expect_read(BINS_BASE + 16'(2 * bin + 1), '1, 32'h0, "bin window reads 0 during BIST");
    expect_read(CAPREF_BASE, '1, 32'h0, "capture window reads 0 during BIST");
    expect_read(SHADOW_BASE + REVISION, '1, 32'h0, "table word 0x15 reads 0 during BIST");
    expect_read(BINS_BASE + REVISION, '1, 32'h0, "bin word 0x15 reads 0 during BIST");
    write(SHADOW_BASE + 16'(bin), 32'h12345678);
    expect_read(STATUS, 32'h1 << REFUSED, 32'h1 << REFUSED, "table write refused during BIST");
    write(STATUS, 32'h1 << REFUSED);
    forever begin
      read(BIST, data);
      if (data[9] || $realtime - start > 400.0e3)
        break;
    end
    done_seen = host.request_edge;
    mute_watch = 1'b0;
    check(data[9] === 1'b1, "BIST done");
    check(data[8] === 1'b0, "BIST no longer busy");
    check(data[22:16] === 7'd0, $sformatf("BIST fail bits 0x%02h", data[22:16]));
    read(BIST_CYCLES, data);
    bist_cycles = int'(data[15:0]);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    check(bist_cycles > 0 && bist_cycles <= 25000, $sformatf("BIST took %0d cycles", bist_cycles));
    check(done_seen - start >= real'(bist_cycles) * period_ns,
          "BIST_CYCLES no longer than the time from start to done seen");
    check(rf_unmuted == 0 || first_rf_unmuted >= start + real'(bist_cycles) * period_ns,
          $sformatf("RF drive not muted during BIST, first at %0t", first_rf_unmuted));
    check(env_unmuted == 0 || first_env_unmuted >= start + real'(bist_cycles) * period_ns,
          $sformatf("envelope not muted during BIST, first at %0t", first_env_unmuted));
    expect_read(STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_BUSY), 32'h1 << BIST_DONE, "STATUS BIST done");
    check(irq === 1'b1, "irq on BIST done");
    write(STATUS, 32'h1 << BIST_DONE);
    cycles(4);
    check(irq === 1'b0, "irq cleared with BIST done");

    // traffic resumes with unity correction and cleared bins
    expect_read(CTRL, '1, RUN | ESTIMATE, "correction off after BIST");
    microseconds(40.0);
    check(envelope_steady(64, unity_level, 0),
          $sformatf("envelope back at the unity level %0d, now %0d", unity_level, env_at(env_count - 1)));
    write(CTRL, RUN);
    read_bin(bin, count, amplitude_sum, phase_sum);
    check(count < 400, $sformatf("bin %0d holds %0d samples after BIST", bin, count));

    run_bist_faults(bist_cycles);
  endtask

  // one stuck read bit per macro, in the order of the BIST fail bits
  bit fault_ports [7] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
  int fault_bits [7] = '{3, 17, 63, 0, 9, 20, 31};
  bit fault_levels [7] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
  int macro_ports [7] = '{2, 2, 1, 1, 1, 2, 2};

  task automatic arm_fault(input int index);
    if (index >= 0) begin
      sram_faults::on_port_b = fault_ports[index];
      sram_faults::bit_index = fault_bits[index];
      sram_faults::stuck_at = fault_levels[index];
    end
    sram_faults::target = index;
    cycles(1);
  endtask

  // BIST again with a faulty macro each time: only its fail bit may be set
  task automatic run_bist_faults(input int clean_cycles);
    logic [31:0] data;
    realtime start;
    int busy_reads;
    int busy_unclear;

    // every macro port must find its macro, or the faults would miss
    check(sram_faults::strays == 0, $sformatf("%0d macro ports found no macro name in their path", sram_faults::strays));
    foreach (macro_ports[k])
      check(sram_faults::ports[k][0] + sram_faults::ports[k][1] == macro_ports[k],
            $sformatf("%s has %0d ports that take read faults, expected %0d (are the macro models of tb/sram_models.sv in use?)",
                      sram_faults::macros[k], sram_faults::ports[k][0] + sram_faults::ports[k][1], macro_ports[k]));

    foreach (sram_faults::macros[k]) begin
      arm_fault(k);
      note($sformatf("BIST with %s port %s read bit %0d stuck at %0b", sram_faults::macros[k],
                     fault_ports[k] ? "B" : "A", fault_bits[k], fault_levels[k]));
      write(BIST, 32'h1);
      start = $realtime;
      busy_reads = 0;
      busy_unclear = 0;
      forever begin
        read(BIST, data);
        if (data[9] || $realtime - start > 400.0e3)
          break;
        if (data[8]) begin
          busy_reads++;
          if (data[22:16] !== 7'd0) begin
            if (busy_unclear == 0)
              note($sformatf("BIST busy reads 0x%08h", data));
            busy_unclear++;
          end
        end
      end
      $display("BIST with %s stuck: BIST reads 0x%08h", sram_faults::macros[k], data);

      // A start clears the last result, so no fail bit shows while busy.
      check(busy_reads > 0 && busy_unclear == 0,
            $sformatf("%0d of %0d reads while busy with %s stuck show fail bits", busy_unclear, busy_reads,
                      sram_faults::macros[k]));
      check(data[9] === 1'b1 && data[8] === 1'b0, $sformatf("BIST done with %s stuck", sram_faults::macros[k]));
      check(data[22:16] === 7'(1 << k),
            $sformatf("fail bits 0x%02h with %s stuck, expected 0x%02h", data[22:16], sram_faults::macros[k], 7'(1 << k)));
      expect_read(BIST_CYCLES, 32'hFFFF, 32'(clean_cycles), $sformatf("BIST_CYCLES with %s stuck", sram_faults::macros[k]));
      expect_read(STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_BUSY), 32'h1 << BIST_DONE,
                  $sformatf("STATUS BIST done with %s stuck", sram_faults::macros[k]));
      check(irq === 1'b1, $sformatf("irq on BIST done with %s stuck", sram_faults::macros[k]));
      write(STATUS, 32'h1 << BIST_DONE);
      arm_fault(-1);
    end
  endtask

  // mute pin, mute bit and fault pin
  task automatic run_mute_fault();
    int count;
    longint amplitude_sum;
    longint phase_sum;
    longint baseline_amplitude;
    int level;
    int low;
    int high;
    longint unsigned mark;
    longint unsigned env_mark;
    longint zero_at;
    int previous;
    bit monotonic;
    int settle_samples;
    logic [31:0] tripped;

    power_on();
    write(RAMP_STEP, 32'h80);
    steady_carrier(CARRIER_1M, hot_value, RUN);
    microseconds(120.0);
    level = int'(env_at(env_count - 1));
    check(level > 0 && envelope_steady(64, level, 0), "steady envelope");
    rf_range(200, low, high);
    check(high > 4000 && low < -4000, "carrier on the RF drive");

    // Estimation left on through a soft mute or a fault trip: the pairs taken
    // while the output is muted or ramping are not the amplifier's, so the
    // hot bin keeps the amplitude error of an uninterrupted window.
    note("estimation through a mute");
    measure_bin(hot_bin, RUN, 100.0, count, amplitude_sum, phase_sum);
    baseline_amplitude = count > 0 ? divide_round(amplitude_sum, count) : 0;
    check(count > 200, $sformatf("hot bin took %0d samples on the steady carrier", count));
    for (int source = 0; source < 3; source++) begin
      write(CTRL, RUN | ESTIMATE);
      write(UPDATE, 32'h8);
      microseconds(20.0);
      if (source == 0)
        tx_mute = 1'b1;
      else if (source == 1)
        write(CTRL, RUN | ESTIMATE | MUTE);
      else
        pa_fault = 1'b1;
      microseconds(30.0);
      if (source == 0)
        tx_mute = 1'b0;
      else if (source == 1)
        write(CTRL, RUN | ESTIMATE);
      else begin
        pa_fault = 1'b0;
        cycles(4);
        write(STATUS, 32'h1 << FAULT);
      end
      microseconds(60.0);
      write(CTRL, RUN);
      read_bin(hot_bin, count, amplitude_sum, phase_sum);
      check(count > 80 && divide_round(amplitude_sum, count) - baseline_amplitude <= 16 &&
            divide_round(amplitude_sum, count) - baseline_amplitude >= -16,
            $sformatf("estimation through %s: hot bin %0d samples, mean amplitude error %0d against %0d without it",
                      mute_names[source], count,
                      count > 0 ? divide_round(amplitude_sum, count) : 0, baseline_amplitude));
    end
    microseconds(40.0);

    // a ramp of 256 samples at step 0x80, so 300 samples cover it and the sync
    settle_samples = 300;
    foreach (soft_sources[source]) begin
      note($sformatf("soft mute by %s", soft_sources[source]));
      mark = rf_count;
      env_mark = env_count;
      if (source == 0)
        tx_mute = 1'b1;
      else
        write(CTRL, RUN | MUTE);
      #(settle_samples * 80.0);
      monotonic = 1'b1;
      previous = 4096;
      for (longint unsigned k = env_mark; k < env_count; k++) begin
        if (int'(env_at(k)) > previous)
          monotonic = 1'b0;
        previous = int'(env_at(k));
      end
      check(monotonic, "envelope falls without a step up");
      check(envelope_steady(16, 0, 0), "envelope at zero after the ramp");
      zero_at = rf_zero_run(mark, 8);
      check(zero_at >= 0, "RF drive muted after the ramp");
      check(zero_at >= 0 && zero_at >= longint'(mark) + 8 * 200,
            "RF drive muted before the envelope had ramped down");
      expect_read(STATUS, 32'h1 << MUTED, 32'h1 << MUTED, "STATUS muted");
      mark = rf_count;
      env_mark = env_count;
      if (source == 0)
        tx_mute = 1'b0;
      else
        write(CTRL, RUN);
      #(settle_samples * 80.0);
      rf_range(200, low, high);
      check(high > 4000 && low < -4000, "carrier back after the mute");
      monotonic = 1'b1;
      previous = 0;
      for (longint unsigned k = env_mark; k < env_count; k++) begin
        if (int'(env_at(k)) < previous)
          monotonic = 1'b0;
        previous = int'(env_at(k));
      end
      check(monotonic, "envelope rises without a step down");
      check(envelope_steady(16, level, 0), "envelope back at its level");
      expect_read(STATUS, 32'h1 << MUTED, 32'h0, "STATUS not muted");
    end

    // trip on a long fault, clear while the pin is high
    note("fault");
    tripped = (32'h1 << FAULT) | (32'h1 << MUTED);
    write(IRQ_ENABLE, 32'h1 << FAULT);
    pa_fault = 1'b1;
    watch_mute($realtime + 250.0);
    #(2us);
    check(irq === 1'b1, "irq on fault");
    write(STATUS, 32'h1 << FAULT);
    expect_read(STATUS, tripped, tripped, "STATUS fault after a clear with the pin high");

    // keep the trip after the pin falls
    pa_fault = 1'b0;
    #(2us);
    expect_read(STATUS, tripped, tripped, "STATUS fault held after the pin falls");
    check(irq === 1'b1, "irq held by the trip after the pin falls");
    mute_watch = 1'b0;
    check(rf_unmuted == 0, $sformatf("%0d RF samples during the fault or the trip", rf_unmuted));
    check(env_unmuted == 0, $sformatf("%0d envelope samples during the fault or the trip", env_unmuted));

    // clear with the pin low and resume
    write(STATUS, 32'h1 << FAULT);
    cycles(4);
    check(irq === 1'b0, "irq falls with the trip clear");
    expect_read(STATUS, tripped, 32'h0, "STATUS after the trip clear");
    #(settle_samples * 80.0);
    rf_range(200, low, high);
    check(high > 4000 && low < -4000, "carrier back after the trip clear");
    check(envelope_steady(16, level, 0), "envelope back after the trip clear");

    // trip on a pulse of two core cycles off the clock edge
    note("fault pulse of two core cycles");
    @(posedge clk_core);
    #(0.33 * period_ns);
    pa_fault = 1'b1;
    watch_mute($realtime + 250.0);
    #(2.0 * period_ns);
    pa_fault = 1'b0;
    #(2us);
    expect_read(STATUS, tripped, tripped, "STATUS fault after a two-cycle pulse");
    check(irq === 1'b1, "irq on the trip after a two-cycle pulse");
    write(IRQ_ENABLE, 32'h0);
    cycles(4);
    check(irq === 1'b0, "irq low with IRQ_ENABLE [4] clear");
    expect_read(STATUS, tripped, tripped, "STATUS fault still set after the pulse");
    mute_watch = 1'b0;
    check(rf_unmuted == 0 && env_unmuted == 0,
          $sformatf("%0d RF and %0d envelope samples after a two-cycle pulse", rf_unmuted, env_unmuted));

    // clear the trip by rst_n
    note("rst_n with the trip set");
    #(1.37ns);
    rst_n = 1'b0;
    #(200ns);
    @(negedge clk_core);
    rst_n = 1'b1;
    write(IRQ_ENABLE, 32'h1 << FAULT);
    cycles(4);
    check(irq === 1'b0, "irq low after rst_n with IRQ_ENABLE [4] set");
    expect_read(STATUS, 32'h1 << FAULT, 32'h0, "STATUS fault after rst_n");
  endtask


  // feedback measurements

  // clear the bins, accumulate for a while, stop and read one bin
  task automatic measure_bin(input int bin, input logic [31:0] ctrl_bits, input real dwell_us,
                             output int count, output longint amplitude_sum, output longint phase_sum);
    write(CTRL, ctrl_bits & ~ESTIMATE);
    write(UPDATE, 32'h8);
    write(CTRL, ctrl_bits | ESTIMATE);
    microseconds(dwell_us);
    write(CTRL, ctrl_bits & ~ESTIMATE);
    read_bin(bin, count, amplitude_sum, phase_sum);
  endtask

  // Hot bin over a window in which estimation stays on: the bins are
  // cleared with UPDATE [3] and CTRL.estimate_en is left set, so the
  // estimator's counts run on from before the window.
  task automatic measure_bin_running(input int bin, input logic [31:0] ctrl_bits, input real dwell_us,
                                     output int count, output longint amplitude_sum, output longint phase_sum);
    write(UPDATE, 32'h8);
    microseconds(dwell_us);
    write(CTRL, ctrl_bits & ~ESTIMATE);
    read_bin(bin, count, amplitude_sum, phase_sum);
  endtask

  // Hot bin over a window in which estimation stays on and stays on after
  // it: the link then moves to half the level, so that the bin holds still
  // while it is read, and the tone comes back.
  task automatic measure_bin_live(input int bin, input real dwell_us,
                                  output int count, output longint amplitude_sum, output longint phase_sum);
    write(UPDATE, 32'h8);
    microseconds(dwell_us);
    start_link_constant(hot_value / 2, 0);
    microseconds(link_latency_us);
    read_bin(bin, count, amplitude_sum, phase_sum);
    start_link_tone(0.0, real'(hot_value), 5.0e3);
    microseconds(link_latency_us);
  endtask

  // bin with the most samples among a few around a guess
  task automatic locate_hot_bin(input int guess, output int bin);
    logic [31:0] high;
    int best;
    best = -1;
    bin = guess;
    for (int k = guess - 2; k <= guess + 2; k++) begin
      read(BINS_BASE + 16'(2 * k + 1), high);
      if (int'(high[31:20]) > best) begin
        best = int'(high[31:20]);
        bin = k;
      end
    end
  endtask

  // Find the feedback phase offset as a host would, from the hot bin's
  // mean phase error on a still carrier. A mean beyond 8,000 is clamped, so
  // the offset then moves a quarter turn and the bin is measured again.
  task automatic calibrate_phase(input logic [31:0] ctrl_bits);
    int count;
    longint amplitude_sum;
    longint phase_sum;
    longint mean_p;
    longint previous;

    if (link.mode != 0 || link.constant_i != 16'(hot_value) || link.constant_q != 16'h0) begin
      start_link_constant(hot_value, 0);
      microseconds(link_latency_us);
    end
    previous = 1 << 20;
    for (int attempt = 0; attempt < 8; attempt++) begin
      write(FB_PHASE, 32'(fb_phase & 16'hFFFF));
      measure_bin(hot_bin, ctrl_bits, 20.0, count, amplitude_sum, phase_sum);
      mean_p = count > 0 ? divide_round(phase_sum, count) : 0;
      if (count == 0 || mean_p > 8000 || mean_p < -8000) begin
        fb_phase += 16384;
        continue;
      end
      if ((mean_p < 0 ? -mean_p : mean_p) > (previous < 0 ? -previous : previous) && previous < (1 << 20)) begin
        // the correction went the wrong way: undo it twice over
        feedback_phase_sign = -feedback_phase_sign;
        fb_phase += 2 * feedback_phase_sign * int'(previous);
        previous = 1 << 20;
        continue;
      end
      if (mean_p < 8 && mean_p > -8)
        break;
      fb_phase += feedback_phase_sign * int'(mean_p);
      previous = mean_p;
    end
    write(FB_PHASE, 32'(fb_phase & 16'hFFFF));
    note($sformatf("feedback phase offset 0x%04h, residual %0d over %0d samples", fb_phase & 16'hFFFF, mean_p, count));
    check(count > 20 && mean_p < 16 && mean_p > -16, "feedback phase calibration");
  endtask

  // Find the loop delay: a carrier turning at 5 kHz adds 105 phase units of
  // error for every feedback sample (320 ns) of misalignment.
  task automatic calibrate_delay(input logic [31:0] ctrl_bits);
    int count;
    longint amplitude_sum;
    longint phase_sum;
    longint mean_p;
    int guess;

    start_link_tone(0.0, real'(hot_value), 5.0e3);
    write(LOOP_DELAY, 32'(loop_delay));
    microseconds(link_latency_us);
    for (int attempt = 0; attempt < 4; attempt++) begin
      measure_bin(hot_bin, ctrl_bits, 30.0, count, amplitude_sum, phase_sum);
      mean_p = count > 0 ? divide_round(phase_sum, count) : 0;
      guess = int'(divide_round(-mean_p, 105));
      if (guess == 0)
        break;
      loop_delay = loop_delay + guess < 0 ? 0 : (loop_delay + guess > 255 ? 255 : loop_delay + guess);
      write(LOOP_DELAY, 32'(loop_delay));
    end
    note($sformatf("loop delay %0d samples, residual phase %0d over %0d samples", loop_delay, mean_p, count));
    check(count > 50 && mean_p <= 70 && mean_p >= -70, "loop delay calibration");
    start_link_constant(hot_value, 0);
    microseconds(link_latency_us);
  endtask

  task automatic calibrate_loop(input logic [31:0] ctrl_bits);
    start_link_constant(hot_value, 0);
    microseconds(30.0);
    write(CTRL, ctrl_bits | ESTIMATE);
    microseconds(20.0);
    locate_hot_bin(hot_bin, hot_bin);
    calibrate_phase(ctrl_bits);
    calibrate_delay(ctrl_bits);
  endtask

  // estimator update, swap and bins
  task automatic run_update();
    logic [31:0] data;
    logic [31:0] active_entry;
    logic [31:0] expected;
    logic [31:0] entry;
    int count;
    int count_before;
    longint amplitude_sum;
    longint phase_sum;
    longint mean_a;
    longint mean_p;
    realtime started;
    realtime pending_seen;
    int dropped;
    int level;

    power_on();
    steady_carrier(CARRIER_1M, hot_value, RUN);
    load_unity();
    write(CTRL, RUN | CORRECT);
    calibrate_loop(RUN | CORRECT);

    // amplifier 5% low with 200 units of phase lead at every level
    pa.scale_curve(0.95, 200);

    // only the bin centred on the magnitude fills
    note("bin centring");
    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);
    check(count > 80, $sformatf("hot bin %0d took %0d samples", hot_bin, count));
    mean_a = divide_round(amplitude_sum, count);
    mean_p = divide_round(phase_sum, count);
    check(mean_a < -(hot_bin * 128 / 25) && mean_a > -(hot_bin * 128 / 15),
          $sformatf("amplitude error %0d for a 5%% low amplifier at bin %0d", mean_a, hot_bin));
    check(mean_p > 150 && mean_p < 250, $sformatf("phase error %0d for 200 units of lead", mean_p));
    for (int k = -1; k <= 1; k += 2) begin
      read(BINS_BASE + 16'(2 * (hot_bin + k) + 1), data);
      check(data[31:20] == 12'd0, $sformatf("neighbour bin %0d took %0d samples", hot_bin + k, data[31:20]));
    end

    // a magnitude 100 above entry 156 belongs to bin 157, the nearest entry
    start_link_constant(128 * hot_bin + 100, 0);
    microseconds(link_latency_us);
    measure_bin(hot_bin + 1, RUN | CORRECT, 30.0, count, amplitude_sum, phase_sum);
    check(count > 40, $sformatf("magnitude %0d fills bin %0d: %0d samples", 128 * hot_bin + 100, hot_bin + 1, count));
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    check(data[31:20] == 12'd0, $sformatf("magnitude %0d fills bin %0d too: %0d samples",
                                          128 * hot_bin + 100, hot_bin, data[31:20]));

    // bin 0 takes magnitudes up to 63 and divides by a centre of 32; with
    // accumulation stopped, the walk uses exactly the sums read here
    note("update of bin 0");
    start_link_constant(40, 0);
    microseconds(link_latency_us);
    measure_bin(0, RUN | CORRECT, 30.0, count, amplitude_sum, phase_sum);
    check(count >= 16, $sformatf("bin 0 took %0d samples", count));
    read(ACTIVE_BASE, active_entry);
    expected = updated_entry(active_entry, 0, count, amplitude_sum, phase_sum, 64);
    write(UPDATE, 32'h1);
    wait_status(UPDATE_DONE, 1'b1, 500.0, "update walk of bin 0");
    write(STATUS, 32'h1 << UPDATE_DONE);
    expect_read(SHADOW_BASE, '1, count >= 16 ? expected : active_entry,
                $sformatf("entry 0 after an update from %0d samples, mean amplitude error %0d", count,
                          divide_round(amplitude_sum, count > 0 ? count : 1)));
    start_link_constant(hot_value, 0);
    microseconds(link_latency_us);
    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);

    // update walk while the hot bin keeps filling
    note("update during accumulation");
    read(ACTIVE_BASE + 16'(hot_bin), active_entry);
    check(active_entry === UNITY_ENTRY, "active entry is unity after the fill");
    expected = updated_entry(active_entry, hot_bin, count, amplitude_sum, phase_sum, 64);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(30.0);
    write(UPDATE, 32'h1);
    started = host.request_edge;
    wait_status(UPDATE_DONE, 1'b1, 500.0, "update walk");
    read(DROPPED, data);
    dropped = int'(data[15:0]);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    count = int'(data[31:20]);
    check(dropped > 20, $sformatf("%0d samples dropped during the walk", dropped));
    check(real'(count) <= 3.125e-3 * (host.request_edge - started) - real'(dropped) + 4.0,
          $sformatf("hot bin holds %0d samples after the walk, %0d dropped", count, dropped));
    read(SHADOW_BASE + 16'(hot_bin), entry);
    check(entry[31:16] >= expected[31:16] - 16'd1 && entry[31:16] <= expected[31:16] + 16'd1,
          $sformatf("updated gain 0x%04h, expected 0x%04h", entry[31:16], expected[31:16]));
    check(int'($signed(entry[15:0] - expected[15:0])) >= -1 && int'($signed(entry[15:0] - expected[15:0])) <= 1,
          $sformatf("updated phase 0x%04h, expected 0x%04h", entry[15:0], expected[15:0]));
    foreach (neighbours[k]) begin
      read(SHADOW_BASE + 16'(hot_bin + neighbours[k]), data);
      check(data === UNITY_ENTRY, $sformatf("unpopulated entry %0d copied as 0x%08h", hot_bin + neighbours[k], data));
    end
    read(SHADOW_BASE + 16'd511, data);
    check(data === UNITY_ENTRY, $sformatf("unpopulated entry 511 copied as 0x%08h", data));
    write(STATUS, 32'h1 << UPDATE_DONE);

    // a swap in the same write as an update waits for the walk
    note("swap held during the walk");
    read(STATUS, data);
    level = data[ACTIVE_TABLE];
    write(UPDATE, 32'h5);
    read(STATUS, data);
    check(data[UPDATE_BUSY] === 1'b1, "update busy after the command");
    check(data[SWAP_PENDING] === 1'b1, "swap pending during the walk");
    check(data[ACTIVE_TABLE] === 1'(level), "active table unchanged during the walk");
    forever begin
      pending_seen = host.request_edge;
      read(STATUS, data);
      if (data[ACTIVE_TABLE] !== 1'(level) || $realtime - pending_seen > 500.0e3)
        break;
      check(data[SWAP_PENDING] === 1'b1, "swap stays pending until it takes effect");
      check(data[UPDATE_BUSY] === 1'b1, "active table changed only after the walk");
    end
    check(data[ACTIVE_TABLE] !== 1'(level), "swap took effect after the walk");
    check(data[SWAP_PENDING] === 1'b0 && data[UPDATE_BUSY] === 1'b0, "no swap pending after it");

    // the swap cleared the bins, and samples wait for the loop delay
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    count = int'(data[31:20]);
    check(real'(count) <= 3.125e-3 * (host.request_edge - pending_seen) - real'(loop_delay) + 4.0,
          $sformatf("hot bin holds %0d samples right after the swap", count));

    // the new table is on the air
    read(ACTIVE_BASE + 16'(hot_bin), entry);
    read(ACTIVE_BASE + 16'(hot_bin + 1), data);
    microseconds(20.0);
    level = (precorrect(hot_magnitude, entry, data) + 8) >> 4;
    check(envelope_steady(32, level, 1), $sformatf("envelope %0d after the swap, expected %0d",
                                                    env_at(env_count - 1), level));

    // a swap alone clears a busy bin
    note("swap clears the bins");
    microseconds(60.0);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    count_before = int'(data[31:20]);
    check(count_before > 100, $sformatf("hot bin took %0d samples after the swap", count_before));
    write(UPDATE, 32'h4);
    pending_seen = host.request_edge;
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    count = int'(data[31:20]);
    check(real'(count) <= 3.125e-3 * (host.request_edge - pending_seen) - real'(loop_delay) + 4.0,
          $sformatf("hot bin holds %0d samples after a swap, %0d before it", count, count_before));

    // the count saturates at 4,095 and the bin takes no more
    note("count saturation");
    microseconds(1400.0);
    read_bin(hot_bin, count, amplitude_sum, phase_sum);
    check(count == 4095, $sformatf("hot bin count %0d after 1.4 ms", count));
    microseconds(20.0);
    begin
      int count_later;
      longint amplitude_later;
      longint phase_later;
      read_bin(hot_bin, count_later, amplitude_later, phase_later);
      check(count_later == 4095 && amplitude_later == amplitude_sum && phase_later == phase_sum,
            "saturated bin unchanged");
    end
    write(CTRL, RUN | CORRECT);
  endtask

  // requests that meet on one memory or register
  task automatic run_collisions();
    logic [31:0] data;
    logic [31:0] active_hot;
    logic [31:0] shadow_word;
    logic [31:0] active_word;
    logic [31:0] captured [4];
    logic [31:0] during;
    int first_count;
    int second_count;
    realtime first_time;
    int level;

    power_on();
    steady_carrier(CARRIER_1M, hot_value, RUN);
    load_unity();
    write(CTRL, RUN | CORRECT);
    pa.scale_curve(0.95, 200);

    // bin reads during accumulation see every sample before them
    note("bin reads while the hot bin fills");
    write(UPDATE, 32'h8);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(60.0);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    first_count = int'(data[31:20]);
    first_time = host.request_edge;
    microseconds(20.0);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    second_count = int'(data[31:20]);
    check(first_count > 20, $sformatf("first read of a filling bin shows %0d samples", first_count));
    check(real'(second_count - first_count) >= 3.125e-3 * (host.request_edge - first_time) - 3.0 &&
          real'(second_count - first_count) <= 3.125e-3 * (host.request_edge - first_time) + 3.0,
          $sformatf("bin count went from %0d to %0d in %0.1f us", first_count, second_count,
                    (host.request_edge - first_time) / 1000.0));
    write(CTRL, RUN | CORRECT);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    first_count = int'(data[31:20]);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    check(first_count >= second_count && int'(data[31:20]) == first_count, "bin stable once stopped");

    // Each UPDATE write acts once. SPI stays quiet after every write here, so
    // that a command repeated until the next frame shows at that frame.
    note("one action per UPDATE write");
    write(UPDATE, 32'h2);
    microseconds(quiet_us);
    read(STATUS, data);
    check(data[FILL_BUSY] === 1'b0 && data[UPDATE_DONE] === 1'b1,
          $sformatf("one fill, then idle for %0.0f us: STATUS reads 0x%08h", quiet_us, data));
    write(STATUS, 32'h1 << UPDATE_DONE);

    // swaps after quiet spells of different lengths
    foreach (swap_quiet_us[k]) begin
      read(STATUS, data);
      level = data[ACTIVE_TABLE];
      write(UPDATE, 32'h4);
      microseconds(swap_quiet_us[k]);
      read(STATUS, data);
      check(data[ACTIVE_TABLE] !== 1'(level) && data[SWAP_PENDING] === 1'b0,
            $sformatf("one swap, then idle for %0.0f us: active table %0b to %0b, pending %0b", swap_quiet_us[k],
                      level, data[ACTIVE_TABLE], data[SWAP_PENDING]));
    end

    // a clear empties the bins once and accumulation goes on
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(30.0);
    write(UPDATE, 32'h8);
    first_time = host.request_edge;
    microseconds(quiet_us);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    first_count = int'(data[31:20]);
    note($sformatf("hot bin took %0d samples in the %0.1f us after a clear", first_count,
                   (host.request_edge - first_time) / 1000.0));
    check(real'(first_count) >= 3.125e-3 * (host.request_edge - first_time) - clear_allowance,
          $sformatf("hot bin took %0d samples in the %0.1f us after one clear", first_count,
                    (host.request_edge - first_time) / 1000.0));
    write(CTRL, RUN | CORRECT);

    // shadow entry 16 shares the low address bits of UPDATE
    read(STATUS, data);
    level = data[ACTIVE_TABLE];
    write(SHADOW_BASE + 16'h0010, 32'h8000000F);
    microseconds(quiet_us);
    read(STATUS, data);
    check(data[ACTIVE_TABLE] === 1'(level) && data[UPDATE_DONE] === 1'b0 && data[21:17] === 5'd0,
          $sformatf("shadow entry 16 written, then idle: STATUS reads 0x%08h", data));
    expect_read(SHADOW_BASE + 16'h0010, '1, 32'h8000000F, "shadow entry 16");
    write(SHADOW_BASE + 16'h0010, UNITY_ENTRY);

    // table port B: the walk against window reads and writes
    note("table window during a walk");
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(30.0);
    read(ACTIVE_BASE + 16'(hot_bin), active_hot);
    write(UPDATE, 32'h1);
    write(SHADOW_BASE + 16'd511, 32'h11112222);
    write(SHADOW_BASE + 16'd2, 32'h33334444);
    expect_read(ACTIVE_BASE + 16'(hot_bin), '1, active_hot, "active entry read during the walk");
    write(UPDATE, 32'h1);
    write(UPDATE, 32'h2);
    wait_status(UPDATE_DONE, 1'b1, 500.0, "walk with window traffic");
    write(STATUS, 32'h1 << UPDATE_DONE);
    expect_read(SHADOW_BASE + 16'd511, '1, UNITY_ENTRY, "entry written before the walk reached it is overwritten");
    expect_read(SHADOW_BASE + 16'd2, '1, 32'h33334444, "entry written after the walk passed it is kept");
    read(SHADOW_BASE + 16'(hot_bin), data);
    check(data !== active_hot, "walk updated the hot entry");
    read(STATUS, data);
    check(data[FILL_BUSY] === 1'b0 && data[UPDATE_BUSY] === 1'b0,
          "update and fill commands during a walk are ignored");

    // a clear and an update in one write: the walk finds every bin empty
    note("clear and update together");
    microseconds(20.0);
    write(UPDATE, 32'h9);
    wait_status(UPDATE_DONE, 1'b1, 500.0, "walk after a clear");
    write(STATUS, 32'h1 << UPDATE_DONE);
    expect_read(SHADOW_BASE + 16'(hot_bin), '1, active_hot, "walk after a clear copies the hot entry");

    // window accesses during a fill: the fill waits for each
    note("table window during a fill");
    write(UPDATE, 32'h2);
    read(SHADOW_BASE + 16'd300, data);
    write(SHADOW_BASE + 16'd20, 32'h55556666);
    write(SHADOW_BASE + 16'd500, 32'h77778888);
    wait_status(UPDATE_DONE, 1'b1, 100.0, "fill with window traffic");
    write(STATUS, 32'h1 << UPDATE_DONE);
    check(data === UNITY_ENTRY, $sformatf("entry 300, unity before and after the fill, read 0x%08h during it", data));
    expect_read(SHADOW_BASE + 16'd300, '1, UNITY_ENTRY, "entry 300 after a fill with window traffic");
    expect_read(SHADOW_BASE + 16'd20, '1, 32'h55556666, "entry written after the fill passed it is kept");
    read(SHADOW_BASE + 16'd500, data);
    check(data === UNITY_ENTRY || data === 32'h77778888,
          $sformatf("entry 500 written during the fill reads 0x%08h", data));

    // writes to read-only windows are refused
    note("refused writes");
    write(STATUS, 32'h3FF);
    write(ACTIVE_BASE + 16'(hot_bin), 32'h01020304);
    expect_read(STATUS, 32'h1 << REFUSED, 32'h1 << REFUSED, "active window write refused");
    expect_read(ACTIVE_BASE + 16'(hot_bin), '1, active_hot, "active entry unchanged by a refused write");
    write(STATUS, 32'h1 << REFUSED);
    write(BINS_BASE + 16'(2 * hot_bin), 32'h0);
    expect_read(STATUS, 32'h1 << REFUSED, 32'h1 << REFUSED, "bin window write refused");
    write(STATUS, 32'h1 << REFUSED);
    write(CAPFB_BASE, 32'h0);
    expect_read(STATUS, 32'h1 << REFUSED, 32'h1 << REFUSED, "capture window write refused");
    write(STATUS, 32'h1 << REFUSED);

    // a swap exchanges the two windows
    note("swap exchanges the windows");
    read(SHADOW_BASE + 16'd2, shadow_word);
    read(ACTIVE_BASE + 16'd2, active_word);
    read(STATUS, data);
    level = data[ACTIVE_TABLE];
    write(UPDATE, 32'h4);
    wait_status(ACTIVE_TABLE, ~1'(level), 50.0, "swap");
    expect_read(ACTIVE_BASE + 16'd2, '1, shadow_word, "active window after a swap");
    expect_read(SHADOW_BASE + 16'd2, '1, active_word, "shadow window after a swap");

    // capture buffer read while a capture writes it: old or new word
    note("capture read during a capture");
    write(CAPTURE, 32'h00000100);
    wait_status(CAPTURE_DONE, 1'b1, 200.0, "first capture");
    write(STATUS, 32'h1 << CAPTURE_DONE);
    for (int k = 0; k < 4; k++)
      read(CAPFB_BASE + 16'(256 * k + 200), captured[k]);
    write(CAPTURE, 32'h00000100);
    for (int k = 0; k < 4; k++) begin
      read(CAPFB_BASE + 16'(256 * k + 200), during);
      capture_during[k] = during;
    end
    wait_status(CAPTURE_DONE, 1'b1, 200.0, "second capture");
    for (int k = 0; k < 4; k++) begin
      read(CAPFB_BASE + 16'(256 * k + 200), data);
      check(capture_during[k] === captured[k] || capture_during[k] === data,
            $sformatf("capture word %0d read during a capture: 0x%08h, old 0x%08h, new 0x%08h",
                      256 * k + 200, capture_during[k], captured[k], data));
    end
  endtask

  // RF drive repeats with the period of a carrier at 100 MHz / 64
  localparam logic [31:0] CARRIER_64 = 32'h04000000;

  function automatic bit rf_matches(input logic [13:0] pattern [64], input longint unsigned pattern_start,
                                    input int count);
    for (longint unsigned k = rf_count - count; k < rf_count; k++)
      if (rf_at(k) !== pattern[(k - pattern_start) % 64])
        return 1'b0;
    return 1'b1;
  endfunction

  // one frame at a chosen bit-clock edge after a reference edge; 1 when it
  // reached the link FIFO, which nothing reads while CTRL.run is 0
  task automatic frame_accepted(input longint unsigned edge_number, output bit accepted);
    logic [31:0] data;
    link.send_at(edge_number, 32'h12345678);
    microseconds(3.0);
    read(LINK_STATUS, data);
    accepted = (data[4:0] == 5'd1);
    check(data[4:0] <= 5'd1, $sformatf("link FIFO holds %0d words after one frame", data[4:0]));
  endtask

  // link soft reset alone, mid-traffic
  task automatic run_link_reset();
    logic [31:0] data;
    longint baseline_phase;
    longint running_phase;
    int running_count;
    longint slip_sum;
    logic [13:0] pattern [64];
    longint unsigned pattern_start;
    int level;
    int count;
    longint amplitude_sum;
    longint phase_sum;
    logic [31:0] samples_before;
    bit accepted [14];
    bit seen_accept;
    longint unsigned release_edge;
    int low;
    int high;

    power_on();
    steady_carrier(CARRIER_64, hot_value, RUN | LOOP);
    load_unity();
    write(CTRL, RUN | LOOP | CORRECT);
    calibrate_phase(RUN | LOOP | CORRECT);
    level = int'(env_at(env_count - 1));
    check(level > 0 && envelope_steady(64, level, 0), "steady envelope before the link reset");
    pattern_start = rf_count - 64;
    for (int k = 0; k < 64; k++)
      pattern[k] = rf_at(pattern_start + k);
    check(rf_matches(pattern, pattern_start, 512), "RF drive periodic before the link reset");
    read(LINK_STATUS, data);
    check(data[4:0] > 0, $sformatf("link FIFO holds %0d words before the reset", data[4:0]));

    // hold the link domain while frames keep coming
    note("link reset held");
    write(STATUS, 32'h3FF);
    write(CAPTURE, 32'h00000103);
    write(SOFT_RESET, 32'h1);
    expect_read(LINK_STATUS, '1, 32'h0, "link FIFO fill during the reset");
    expect_read(STEP_NOW, '1, STEP_200K, "STEP_NOW during the reset");
    read(SAMPLE_COUNT, samples_before);
    microseconds(30.0);
    expect_read(SAMPLE_COUNT, '1, samples_before, "no samples taken during the link reset");
    envelope_range(64, low, high);
    check(high == 0, $sformatf("envelope carries the empty chain's zeros: codes %0d to %0d", low, high));
    wait_status(CAPTURE_DONE, 1'b1, 200.0, "feedback capture during the link reset");
    expect_read(ID, '1, ID_VALUE, "SPI during the link reset");

    // release: the chain refills and the outputs return to the same sequence
    note("link reset released");
    write(SOFT_RESET, 32'h0);
    microseconds(120.0);
    check(envelope_steady(64, level, 0),
          $sformatf("envelope back at %0d after the link reset, now %0d", level, env_at(env_count - 1)));
    check(rf_matches(pattern, pattern_start, 512), "RF drive continues its sequence after the link reset");
    read(SAMPLE_COUNT, data);
    check(data > samples_before, "samples taken again");
    write(STATUS, 32'h3FF);
    microseconds(60.0);
    expect_read(STATUS, 32'h3, 32'h0, "no underflow or overflow once refilled");

    // restart the estimator's counts, then the pairing holds as before
    measure_bin(hot_bin, RUN | LOOP | CORRECT, 40.0, count, amplitude_sum, phase_sum);
    check(count > 80, $sformatf("hot bin took %0d samples after the link reset", count));
    check(divide_round(phase_sum, count) <= 80 && divide_round(phase_sum, count) >= -80 &&
          divide_round(amplitude_sum, count) <= 16 && divide_round(amplitude_sum, count) >= -16,
          $sformatf("errors after the link reset: amplitude %0d, phase %0d",
                    divide_round(amplitude_sum, count), divide_round(phase_sum, count)));

    // Estimation left on across a link reset and across stops of CTRL.run:
    // once the chain runs again, the pairs are those of an uninterrupted
    // run. On the 5 kHz tone a mispairing of k feedback samples moves the
    // mean phase error by about 105 k. A stop of CTRL.run may move the
    // feedback's decimation against the reference by part of a sample for
    // good, so each window is compared with a fresh restart after it, on
    // the same timing. Two restarts differ by up to about one sample (every
    // fourth reference is kept, from the first after the restart), so one
    // window is held to within 200 units, and the mean over six stops of
    // different lengths to within 120: a slip of two samples fails.
    note("estimation across a link reset and stops of CTRL.run");
    calibrate_delay(RUN | LOOP | CORRECT);
    start_link_tone(0.0, real'(hot_value), 5.0e3);
    microseconds(link_latency_us);
    slip_sum = 0;
    for (int stop = 0; stop < 7; stop++) begin
      write(CTRL, RUN | LOOP | CORRECT | ESTIMATE);
      microseconds(10.0);
      if (stop == 0) begin
        write(SOFT_RESET, 32'h1);
        write(SOFT_RESET, 32'h0);
      end else begin
        write(CTRL, LOOP | CORRECT | ESTIMATE);
        microseconds(30.0 + 3.33 * real'(stop));
        write(CTRL, RUN | LOOP | CORRECT | ESTIMATE);
      end
      microseconds(120.0);
      measure_bin_running(hot_bin, RUN | LOOP | CORRECT | ESTIMATE, 40.0, count, amplitude_sum, phase_sum);
      running_phase = count > 0 ? divide_round(phase_sum, count) : 1 << 20;
      running_count = count;
      measure_bin(hot_bin, RUN | LOOP | CORRECT, 40.0, count, amplitude_sum, phase_sum);
      baseline_phase = count > 0 ? divide_round(phase_sum, count) : 0;
      note($sformatf("%s: mean phase error %0d over %0d samples with estimation left on, %0d from a fresh start",
                     stop_names[stop == 0 ? 0 : 1], running_phase, running_count, baseline_phase));
      check(count > 80, $sformatf("hot bin took %0d samples on the tone after %s", count, stop_names[stop == 0 ? 0 : 1]));
      check(running_count > 80 && running_phase - baseline_phase <= 200 && running_phase - baseline_phase >= -200,
            $sformatf("estimation left on across %s: hot bin %0d samples, mean phase error %0d against %0d from a fresh start",
                      stop_names[stop == 0 ? 0 : 1], running_count, running_count > 0 ? running_phase : 0, baseline_phase));
      if (stop > 0)
        slip_sum += running_phase - baseline_phase;
    end
    check(slip_sum <= 6 * 120 && slip_sum >= -6 * 120,
          $sformatf("estimation left on across a stop of CTRL.run: mean phase error %0d above a fresh start over six stops",
                    divide_round(slip_sum, 6)));
    start_link_constant(hot_value, 0);
    microseconds(link_latency_us);

    // first frame after the release: stop reading the FIFO, sweep its start
    note("first frame after the link reset");
    write(CTRL, 32'h0);
    link.enabled = 1'b0;
    microseconds(5.0);
    seen_accept = 1'b0;
    foreach (accepted[k]) begin
      write(SOFT_RESET, 32'h1);
      write(SOFT_RESET, 32'h0);
      release_edge = link.edge_at(host.request_edge);
      frame_accepted(release_edge + longint'(k), accepted[k]);
      check(!seen_accept || accepted[k], $sformatf("frame %0d edges after the release dropped after an earlier one was taken", k));
      seen_accept |= accepted[k];
    end
    // The write takes effect within the 40-cycle answer time (10 bit clocks)
    // and the link domain leaves reset two bit clocks later.
    check(accepted[12], "frame 12 bit clocks after the releasing write is taken");
    note($sformatf("frames taken from %0d edges after the write", first_true(accepted)));
  endtask

  // feedback soft reset alone, mid-traffic
  task automatic run_fb_reset();
    logic [31:0] data;
    int count;
    int count_held;
    int running_count;
    longint running_phase;
    longint amplitude_sum;
    longint phase_sum;
    longint phase_before;
    logic [31:0] samples_before;
    logic [31:0] raw [8];
    longint first_sample;
    realtime released;
    int low;
    int high;

    power_on();
    steady_carrier(CARRIER_1M, hot_value, RUN);
    load_unity();
    write(CTRL, RUN | CORRECT);
    calibrate_loop(RUN | CORRECT);

    // a turning carrier shows any slip of the pairing as phase error
    start_link_tone(0.0, real'(hot_value), 5.0e3);
    microseconds(link_latency_us);
    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);
    phase_before = divide_round(phase_sum, count);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    microseconds(30.0);

    note("feedback reset held");
    write(SOFT_RESET, 32'h2);
    expect_read(DROPPED, '1, 32'h0, "DROPPED during the feedback reset");
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    count_held = int'(data[31:20]);
    read(SAMPLE_COUNT, samples_before);
    microseconds(30.0);
    expect_read(BINS_BASE + 16'(2 * hot_bin + 1), 32'hFFF00000, 32'(count_held) << 20,
                "no accumulation during the feedback reset");
    read(SAMPLE_COUNT, data);
    check(data - samples_before > 4, "forward chain runs during the feedback reset");
    envelope_range(64, low, high);
    check(low > 0, "envelope present during the feedback reset");

    note("feedback reset released");
    write(SOFT_RESET, 32'h0);
    microseconds(120.0);
    read(BINS_BASE + 16'(2 * hot_bin + 1), data);
    check(int'(data[31:20]) > count_held + 100, "accumulation resumes after the feedback reset");

    // The counts restarted with the feedback domain while estimation stayed
    // on, and the pairs must be those of an uninterrupted run. The feedback
    // phase moved with the reset: it is found again by eighth turns with
    // estimation left on (a write of FB_PHASE restarts nothing), and the
    // window is compared with a fresh restart on the same offset and timing,
    // to within 200 units as for one stop of the link reset.
    note("pairing with estimation left on across the feedback reset");
    start_link_tone(0.0, real'(hot_value), 5.0e3);
    microseconds(link_latency_us);
    running_phase = 1 << 20;
    running_count = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      measure_bin_live(hot_bin, 40.0, count, amplitude_sum, phase_sum);
      running_count = count;
      running_phase = count > 0 ? divide_round(phase_sum, count) : 1 << 20;
      if (count > 80 && running_phase <= 6000 && running_phase >= -6000)
        break;
      fb_phase += 8192;
      write(FB_PHASE, 32'(fb_phase & 16'hFFFF));
    end
    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);
    note($sformatf("feedback reset: mean phase error %0d over %0d samples with estimation left on, %0d from a fresh start",
                   running_phase, running_count, count > 0 ? divide_round(phase_sum, count) : 0));
    check(count > 80 && running_count > 80 && running_phase - divide_round(phase_sum, count) <= 200 &&
          running_phase - divide_round(phase_sum, count) >= -200,
          $sformatf("estimation left on across the feedback reset: hot bin %0d samples, mean phase error %0d against %0d from a fresh start",
                    running_count, running_phase < (1 << 20) ? running_phase : 0, count > 0 ? divide_round(phase_sum, count) : 0));

    // The feedback NCO restarts with the feedback domain while the carrier
    // NCO runs on, so the host finds the phase offset again. Each restart
    // of the counts moves the reference decimation against the feedback
    // samples by up to one sample (105 units here), so the pairing is held
    // to within 140 units: a slip of two samples or more fails.
    calibrate_phase(RUN | CORRECT);
    start_link_tone(0.0, real'(hot_value), 5.0e3);
    microseconds(link_latency_us);
    measure_bin(hot_bin, RUN | CORRECT, 40.0, count, amplitude_sum, phase_sum);
    check(count > 80 && divide_round(phase_sum, count) - phase_before <= 140 &&
          divide_round(phase_sum, count) - phase_before >= -140,
          $sformatf("pairing after the feedback reset: phase %0d, %0d before", divide_round(phase_sum, count), phase_before));
    write(STATUS, 32'h3FF);
    microseconds(20.0);
    expect_read(STATUS, 32'h4, 32'h0, "no ADC FIFO overflow after the feedback reset");

    // Raw capture across a reset, with a counting converter: the first word
    // is a sample presented after the releasing write, and no word is lost.
    note("raw capture across the feedback reset");
    pa.mode = 1;
    write(SOFT_RESET, 32'h2);
    write(CAPTURE, 32'h00000103);
    microseconds(5.0);
    expect_read(CAPTURE, 32'h30000, 32'h10000, "feedback capture waits during the reset");
    write(SOFT_RESET, 32'h0);
    released = host.request_edge;
    wait_status(CAPTURE_DONE, 1'b1, 100.0, "raw capture after the feedback reset");
    for (int k = 0; k < 8; k++)
      read(CAPFB_BASE + 16'(k * 146), raw[k]);
    first_sample = pa.sample_index(raw[0][13:0], released);
    check(first_sample >= 0 && pa.sample_time(first_sample) > released &&
          pa.sample_time(first_sample) < released + 300.0,
          $sformatf("first word after the feedback reset was presented %0.1f ns after the releasing edge",
                    first_sample >= 0 ? pa.sample_time(first_sample) - released : -1.0));
    for (int k = 1; k < 8; k++)
      check(raw[k] == raw_word(raw[0][13:0] + 14'(k * 146)),
            $sformatf("raw word %0d is 0x%08h after 0x%08h", k * 146, raw[k], raw[0]));
  endtask

  // rst_n mid-traffic
  task automatic run_chip_reset();
    logic [31:0] data;
    logic [31:0] status_before;
    int level;
    int count;
    longint amplitude_sum;
    longint phase_sum;
    bit accepted [6];
    bit seen_accept;
    realtime released;

    power_on();
    steady_carrier(CARRIER_1M, hot_value, RUN);
    microseconds(100.0);
    level = int'(env_at(env_count - 1));
    check(level > 0 && envelope_steady(64, level, 0), "steady envelope before rst_n");
    load_unity();
    write(SHADOW_BASE + 16'd5, 32'hABCD1234);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    write(IRQ_ENABLE, 32'h3FF);
    read(STATUS, status_before);
    microseconds(30.0);

    // reset at a time that no clock lines up with
    note("rst_n asserted");
    #(3.217ns);
    rst_n = 1'b0;
    watch_mute($realtime + 100.0);
    host.write(CTRL, 32'h1F);
    #(1us);
    mute_watch = 1'b0;
    check(rf_unmuted == 0 && env_unmuted == 0,
          $sformatf("outputs during rst_n: %0d RF and %0d envelope samples not zero", rf_unmuted, env_unmuted));
    check(irq === 1'b0, "irq low during rst_n");

    // an access right as the reset ends
    fork
      rst_n = 1'b1;
      expect_read(ID, '1, ID_VALUE, "read starting as rst_n rises");
    join
    expect_read(CTRL, '1, 32'h0, "CTRL at reset value, write during rst_n lost");
    expect_read(RATE_STEP, '1, STEP_200K, "RATE_STEP at reset value");
    expect_read(STATUS, 32'h3F03FF, 32'h0, "STATUS at reset value");
    cycles(600);
    expect_read(BINS_BASE + 16'(2 * hot_bin + 1), '1, 32'h0, "bins cleared after rst_n");
    // the entry went into the shadow table, and u_table0 is active after reset
    if (status_before[ACTIVE_TABLE])
      expect_read(ACTIVE_BASE + 16'd5, '1, 32'hABCD1234, "table contents kept through rst_n");
    else
      expect_read(SHADOW_BASE + 16'd5, '1, 32'hABCD1234, "table contents kept through rst_n");

    // traffic restarts with correction off
    steady_carrier(CARRIER_1M, hot_value, RUN);
    microseconds(100.0);
    check(envelope_steady(64, level, 0), $sformatf("envelope %0d after rst_n, expected %0d", env_at(env_count - 1), level));

    // first frame after the reset ends: the link domain leaves reset on
    // the second bb_clk edge after rst_n rises, so the third edge samples
    note("first frame after rst_n");
    write(CTRL, 32'h0);
    link.enabled = 1'b0;
    seen_accept = 1'b0;
    foreach (accepted[k]) begin
      @(negedge bb_clk);
      #(7.3ns);
      rst_n = 1'b0;
      #(200ns);
      rst_n = 1'b1;
      frame_accepted(link.edges + longint'(k + 1), accepted[k]);
      check(!seen_accept || accepted[k], $sformatf("frame at edge %0d after rst_n dropped after an earlier one was taken", k + 1));
      seen_accept |= accepted[k];
    end
    check(accepted[2], "frame sampled from the third bb_clk edge after rst_n is taken");
    note($sformatf("frames taken from edge %0d after rst_n", first_true(accepted) + 1));
  endtask

  // Read SAMPLE_COUNT all through a window and fit a line to count against
  // time. One pair of reads resolves one sample in the window, 0.25% over
  // 2 ms; the fit over a few hundred reads, whose times drift against the
  // sample grid, resolves far less. With busy set, every 16th read is
  // followed by a capture arm or an update and swap, whichever is idle.
  task automatic measure_rate(input real window_us, input bit busy, output real ksps);
    logic [31:0] data;
    realtime window_start;
    int reads;
    write(SAMPLE_COUNT, 32'h0);
    window_start = host.request_edge;
    fit_clear();
    reads = 0;
    while (host.request_edge - window_start < window_us * 1000.0) begin
      read(SAMPLE_COUNT, data);
      fit_add((host.request_edge - window_start) * 1.0e-9, real'(data));
      reads++;
      if (busy && reads % 16 == 0) begin
        read(STATUS, data);
        if (!data[CAPTURE_BUSY])
          write(CAPTURE, 32'h00000111);
        else if (!data[UPDATE_BUSY] && !data[SWAP_PENDING])
          write(UPDATE, 32'h5);
      end
    end
    ksps = fit_slope() / 1000.0;
    note($sformatf("%0d samples in %0.1f us, %0d reads, fit %0.3f kS/s", fit_last_y,
                   (host.request_edge - window_start) / 1000.0, reads, ksps));
  endtask

  // sustained 200 kS/s with every unit busy: the throughput figure
  task automatic run_workload();
    logic [31:0] data;
    real ksps;
    int count;
    longint amplitude_sum;
    longint phase_sum;
    int low;
    int high;
    int populated;

    power_on();
    write(ENV_DELAY, 32'h000000D0);
    steady_carrier(CARRIER_540K, hot_value, RUN);
    load_unity();
    write(CTRL, RUN | CORRECT);
    calibrate_phase(RUN | CORRECT);

    // A tone beside the carrier sweeps the magnitude over about 60 bins.
    // The rate loop stays off: it would spend its first 10 ms settling on
    // the fill, which shifts the rate by up to 0.2% inside the window.
    note("workload traffic");
    start_link_tone(real'(hot_value), 0.4 * real'(hot_value), 3.0e3);
    write(CTRL, RUN | CORRECT | ESTIMATE);
    write(UPDATE, 32'h8);
    write(STATUS, 32'h3FF);
    write(CAPTURE, 32'h00000111);
    microseconds(link_latency_us);

    measure_rate(workload_window_us, 1'b1, ksps);
    $display("FIGURE baseband_ksps %0.3f", ksps);
    check(ksps > 199.9 && ksps < 200.1, $sformatf("baseband rate %0.3f kS/s", ksps));
    expect_read(STATUS, 32'h3, 32'h0, "no link underflow or overflow during the workload");
    envelope_range(4000, low, high);
    check(high - low > 600, $sformatf("envelope swings from %0d to %0d", low, high));
    rf_range(1000, low, high);
    check(high > 8000 && low < -8000, $sformatf("RF drive swings from %0d to %0d", low, high));

    // identity amplifier: errors stay near zero in every populated bin
    wait_status(UPDATE_BUSY, 1'b0, 200.0, "last update walk");
    wait_status(SWAP_PENDING, 1'b0, 20.0, "last swap");
    measure_bin(hot_bin, RUN | CORRECT, 360.0, count, amplitude_sum, phase_sum);
    populated = 0;
    for (int bin = hot_value * 65 / 12800; bin <= hot_value * 135 / 12800; bin += 8) begin
      read_bin(bin, count, amplitude_sum, phase_sum);
      if (count >= 4) begin
        populated++;
        check(divide_round(amplitude_sum, count) <= 24 && divide_round(amplitude_sum, count) >= -24 &&
              divide_round(phase_sum, count) <= 120 && divide_round(phase_sum, count) >= -120,
              $sformatf("bin %0d: %0d samples, amplitude error %0d, phase error %0d", bin, count,
                        divide_round(amplitude_sum, count), divide_round(phase_sum, count)));
      end
    end
    check(populated >= 8, $sformatf("%0d of the sampled bins populated", populated));
  endtask

  // Rate loop with the link 0.5% fast. The loop runs at kp 2 and ki 6,
  // whose mean step in the interpolator model is within 0.03% of the offset
  // 2 ms after a step of 0.5% or 1%, against 10 ms at the reset values.
  task automatic run_rate_offset();
    logic [31:0] data;
    real ksps;
    int low;
    int high;

    power_on();
    write(RATE_LOOP, 32'h00000862);
    steady_carrier(CARRIER_1M, hot_value, RUN | LOOP);
    foreach (offsets[k]) begin
      note($sformatf("link rate offset %0.1f%%", (offsets[k] - 1.0) * 100.0));
      link.bit_period = 40.69ns / offsets[k];
      link.sample_rate = 200.0e3 * offsets[k];
      microseconds(rate_settle_us);
      write(STATUS, 32'h3FF);
      low = 16;
      high = 0;
      for (int read_index = 0; read_index < 8; read_index++) begin
        read(LINK_STATUS, data);
        low = int'(data[4:0]) < low ? int'(data[4:0]) : low;
        high = int'(data[4:0]) > high ? int'(data[4:0]) : high;
      end
      measure_rate(rate_window_us, 1'b0, ksps);
      check(ksps > 200.0 * offsets[k] - 0.3 && ksps < 200.0 * offsets[k] + 0.3,
            $sformatf("%0.3f kS/s taken from a link at %0.3f kS/s", ksps, 200.0 * offsets[k]));
      for (int read_index = 0; read_index < 8; read_index++) begin
        read(LINK_STATUS, data);
        low = int'(data[4:0]) < low ? int'(data[4:0]) : low;
        high = int'(data[4:0]) > high ? int'(data[4:0]) : high;
      end
      check(low >= 6 && high <= 11, $sformatf("link FIFO fill %0d to %0d around the target of 8", low, high));
      expect_read(STATUS, 32'h3, 32'h0, "no link underflow or overflow once the loop has settled");
      read(STEP_NOW, data);
      note($sformatf("STEP_NOW 0x%08h, %0.4f of RATE_STEP", data, real'(data) / real'(STEP_200K)));
    end
    expect_read(RATE_STEP, '1, STEP_200K, "RATE_STEP unchanged by the loop");
  endtask

  function automatic int chain_envelope(input int slot);
    return (slot < 0) ? 0 : int'(stream_chain[slot][31:16]);
  endfunction

  function automatic int chain_phase(input int slot);
    return (slot < 0) ? 0 : int'(stream_chain[slot][15:0]);
  endfunction

  // envelope DAC code at full gain for a model slot and an ENV_DELAY value
  function automatic int expected_code(input int slot, input logic [13:0] delay);
    int x0;
    int x1;
    int delayed;
    x0 = chain_envelope(slot - int'(delay[13:6]));
    x1 = chain_envelope(slot - int'(delay[13:6]) - 1);
    delayed = x0 + (((x1 - x0) * int'(delay[5:0]) + 32) >>> 6);
    return ((delayed + 8) >> 4) > 4095 ? 4095 : ((delayed + 8) >> 4);
  endfunction

  // RF drive at a carrier word of 0: the ramp register moves by an eighth
  // of the phase step in each cycle of the slot
  function automatic int expected_rf(input int cycle);
    int slot;
    int step;
    int ramp;
    slot = cycle >>> 3;
    step = ((chain_phase(slot) - chain_phase(slot - 1) + 32768) & 16'hFFFF) - 32768;
    ramp = (8 * chain_phase(slot - 1) + (cycle & 7) * step) & 19'h7FFFF;
    return sine(ramp >> 3);
  endfunction

  // load the stream's table and start the chain on the stream
  task automatic start_stream(input logic [31:0] ctrl_bits);
    fill_shadow();
    foreach (stream_table[k])
      write(SHADOW_BASE + 16'(stream_table[k][40:32]), stream_table[k][31:0]);
    swap_tables();
    for (int k = 0; k < 256; k++)
      link.pattern[k] = stream_words[k];
    link.pattern_length = 256;
    link.mode = 1;
    link.frames_sent = 0;
    write(CTRL, ctrl_bits);
    link.enabled = 1'b1;
  endtask

  // Offset between the envelope monitor's index and the model's slot, from
  // the last count samples; -1 when nowhere in the model fits.
  function automatic longint align_envelope(input int count, input logic [13:0] delay);
    longint unsigned first;
    bit fits;
    first = env_count - count;
    for (longint offset = longint'(first) + count - STREAM_SLOTS; offset <= longint'(first); offset++) begin
      fits = 1'b1;
      for (int k = 0; k < count && fits; k++)
        fits = (int'(env_at(first + k)) == expected_code(int'(longint'(first) + k - offset), delay));
      if (fits)
        return offset;
    end
    return -1;
  endfunction

  function automatic int envelope_mismatches(input int count, input longint offset, input logic [13:0] delay);
    int wrong;
    wrong = 0;
    for (longint unsigned index = env_count - count; index < env_count; index++)
      if (int'(env_at(index)) != expected_code(int'(longint'(index) - offset), delay))
        wrong++;
    return wrong;
  endfunction

  function automatic longint align_rf(input int count);
    longint unsigned first;
    bit fits;
    first = rf_count - count;
    for (longint offset = longint'(first) + count - 8 * STREAM_SLOTS; offset <= longint'(first); offset++) begin
      fits = 1'b1;
      for (int k = 0; k < count && fits; k++)
        fits = (int'($signed(rf_at(first + k))) == expected_rf(int'(longint'(first) + k - offset)));
      if (fits)
        return offset;
    end
    return -1;
  endfunction

  // Forward chain against the model, sample by sample: envelope codes at
  // delays 0, 0.5, 255 and 255.5 and the RF drive at a carrier of 0
  task automatic run_exact();
    longint envelope_offset;
    longint rf_offset;
    logic [13:0] delay;
    longint unsigned restart_index;
    longint first_code;
    int model_first;
    int low;
    int high;

    power_on();
    write(RAMP_STEP, 32'h80);
    write(CARRIER_W, 32'h0);
    start_stream(RUN | CORRECT);
    microseconds(130.0);

    // delay 0 finds where the monitor stands in the model's stream
    envelope_offset = align_envelope(512, 14'h0);
    check(envelope_offset >= 0, "envelope codes at delay 0 follow the model");
    rf_offset = align_rf(2048);
    check(rf_offset >= 0, "RF drive at carrier 0 follows the model");
    note($sformatf("envelope monitor at model offset %0d, RF monitor at %0d", envelope_offset, rf_offset));

    foreach (stream_delays[k]) begin
      delay = stream_delays[k];
      write(ENV_DELAY, 32'(delay));
      microseconds(45.0);
      if (envelope_offset >= 0)
        check(envelope_mismatches(512, envelope_offset, delay) == 0,
              $sformatf("%0d of 512 envelope codes differ from the model at ENV_DELAY 0x%04h",
                        envelope_mismatches(512, envelope_offset, delay), delay));
    end
    if (rf_offset >= 0)
      check(align_rf(2048) == rf_offset, "RF drive still follows the model");

    // The histories are cleared only by the stopped slots before a start,
    // so after rst_n mid-traffic the stream must follow the model again
    // from its first sample.
    note("stream again after rst_n mid-traffic");
    link.enabled = 1'b0;
    microseconds(1.0);
    rst_n = 1'b0;
    #(200ns);
    @(negedge clk_core);
    rst_n = 1'b1;
    cycles(600);
    restart_index = env_count;
    write(RAMP_STEP, 32'h80);
    start_stream(RUN | CORRECT);
    microseconds(130.0);
    first_code = -1;
    for (longint unsigned index = restart_index; index < env_count && first_code < 0; index++)
      if (env_at(index) !== 12'd0)
        first_code = longint'(index);
    model_first = 0;
    while (model_first < STREAM_SLOTS - 1 && expected_code(model_first, 14'h0) == 0)
      model_first++;
    check(first_code >= 0, "envelope present after the restart");
    if (first_code >= 0)
      check(envelope_mismatches(int'(env_count - longint'(restart_index)), first_code - model_first, 14'h0) == 0,
            $sformatf("%0d of %0d envelope codes after rst_n differ from the model from its first sample",
                      envelope_mismatches(int'(env_count - longint'(restart_index)), first_code - model_first, 14'h0),
                      env_count - restart_index));
    check(align_rf(2048) >= 0, "RF drive follows the model after rst_n");

    // full-scale baseband at a gain near 2 clamps the envelope at its top code
    note("full scale with a gain above unity");
    fill_shadow();
    for (int entry = 360; entry <= 364; entry++)
      write(SHADOW_BASE + 16'(entry), 32'hFFFF0000);
    swap_tables();
    start_link_constant(32767, 32767);
    microseconds(link_latency_us + 60.0);
    envelope_range(64, low, high);
    check(low == 4095 && high == 4095, $sformatf("envelope codes %0d to %0d at full scale and gain 0xFFFF, expected 4095",
                                                 low, high));
  endtask

  // both capture buffers against the model and the ADC's own record
  task automatic run_capture();
    logic [31:0] data;
    logic [31:0] words [16];
    logic [31:0] feedback [16];
    int slot;
    bit fits;

    power_on();
    write(RAMP_STEP, 32'h80);
    write(CARRIER_W, 32'h0);
    write(IRQ_ENABLE, 32'h1 << CAPTURE_DONE);
    // a counting converter 0.5% slow leaves the ADC FIFO empty now and then
    pa.mode = 1;
    pa.own_period = 20.1ns;
    start_stream(RUN | CORRECT);
    microseconds(100.0);

    foreach (capture_selects[select]) begin
      note($sformatf("capture, reference source %0d", capture_selects[select]));
      write(STATUS, 32'h3FF);
      write(CAPTURE, 32'h100 | 32'(capture_selects[select]));
      expect_read(CAPTURE, 32'h30033, 32'h10000 | 32'(capture_selects[select]), "capture busy after the arm");
      wait_status(CAPTURE_DONE, 1'b1, 150.0, "capture");
      check(irq === 1'b1, "irq on capture done");
      expect_read(CAPTURE, 32'h30000, 32'h20000, "capture done, not busy");
      for (int k = 0; k < 16; k++)
        read(CAPREF_BASE + 16'(67 * k), words[k]);
      if (select == 0)
        for (int k = 0; k < 16; k++)
          read(CAPFB_BASE + 16'(67 * k), feedback[k]);

      // the reference words are consecutive slots of the model's stream
      fits = 1'b0;
      for (slot = 0; slot + 67 * 15 < STREAM_SLOTS && !fits; slot++) begin
        fits = 1'b1;
        for (int k = 0; k < 16 && fits; k++)
          fits = (words[k] == capture_word(capture_selects[select], slot + 67 * k));
      end
      check(fits, $sformatf("reference capture of source %0d follows the model, word 0 0x%08h",
                            capture_selects[select], words[0]));

      // raw ADC words are consecutive converter samples
      if (select == 0)
        for (int k = 1; k < 16; k++)
          check(feedback[k] == raw_word(feedback[0][13:0] + 14'(67 * k)),
                $sformatf("raw capture word %0d is 0x%08h after 0x%08h", 67 * k, feedback[k], feedback[0]));
      write(STATUS, 32'h1 << CAPTURE_DONE);
    end

    // The converter's clock stops twice during a raw capture, one sample
    // apart, so that the ADC FIFO runs empty after an odd and an even count.
    // The words around the stops must still be consecutive samples.
    note("raw capture with the converter clock stopped");
    write(STATUS, 32'h3FF);
    write(CAPTURE, 32'h00000103);
    microseconds(5.0);
    pa.own_hold = 1'b1;
    microseconds(1.0);
    pa.run_samples(1);
    microseconds(1.0);
    pa.own_hold = 1'b0;
    wait_status(CAPTURE_DONE, 1'b1, 150.0, "raw capture with the converter stopped");
    for (int k = 0; k < 16; k++)
      read(CAPFB_BASE + 16'(67 * k), feedback[k]);
    for (int k = 1; k < 16; k++)
      check(feedback[k] == raw_word(feedback[0][13:0] + 14'(67 * k)),
            $sformatf("raw capture word %0d is 0x%08h after 0x%08h across the stops", 67 * k, feedback[k], feedback[0]));
    expect_read(STATUS, 32'h1 << ADC_OVERFLOW, 32'h0, "no ADC FIFO overflow with the converter stopped");

    // no source on either side: done at once
    write(CAPTURE, 32'h00000133);
    expect_read(CAPTURE, 32'h30033, 32'h20033, "capture with no source is done at once");

    // a converter faster than the feedback path fills the ADC FIFO
    note("converter at 52.6 MS/s");
    write(STATUS, 32'h3FF);
    expect_read(STATUS, 32'h1 << ADC_OVERFLOW, 32'h0, "no ADC FIFO overflow at 49.75 MS/s");
    pa.own_period = 19.0ns;
    microseconds(10.0);
    expect_read(STATUS, 32'h1 << ADC_OVERFLOW, 32'h1 << ADC_OVERFLOW, "ADC FIFO overflow at 52.6 MS/s");
  endtask

  // raw ADC capture word: overrange clear, sample bit 13 copied upward
  function automatic logic [31:0] raw_word(input logic [13:0] sample);
    return {1'b0, {17{sample[13]}}, sample};
  endfunction

  function automatic logic [31:0] capture_word(input int select, input int slot);
    case (select)
      0: return stream_chain[slot][95:64];
      1: return stream_chain[slot][63:32];
      default: return stream_chain[slot][31:0];
    endcase
  endfunction

  task automatic run(input string name);
    note($sformatf("run %s", name));
    case (name)
      "spi_edges": run_spi_edges();
      "bist": run_bist();
      "mute_fault": run_mute_fault();
      "update": run_update();
      "collisions": run_collisions();
      "link_reset": run_link_reset();
      "fb_reset": run_fb_reset();
      "chip_reset": run_chip_reset();
      "workload": run_workload();
      "rate_offset": run_rate_offset();
      "exact": run_exact();
      "capture": run_capture();
      default: begin
        check(1'b0, $sformatf("unknown run %s", name));
      end
    endcase
  endtask

endmodule
