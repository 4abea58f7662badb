// Power amplifier and feedback converter
`timescale 1ns/1ps
module pa_adc_model (
  input  logic        rfdac_clk,
  input  logic [13:0] rfdac_data,
  input  logic        envdac_clk,
  input  logic [11:0] envdac_data,
  input  logic        adc_sclk,
  output logic        adc_dclk,
  output logic [13:0] adc_data,
  output logic        adc_ovr
);

  localparam int HISTORY = 64;
  localparam int LATENCY = 16;
  localparam int LOG_SIZE = 8192;

  // converter timing: the data clock is the sample clock after a fixed delay
  realtime dclk_delay = 4ns;
  realtime data_delay = 2ns;

  // source: 0 amplifier, 1 counter
  int mode = 0;
  logic [13:0] counter = '0;

  // Amplifier curves by envelope code: output amplitude in converter steps
  // at full RF drive, and phase in 1/65536 of a circle. A slope of 2 steps
  // per code is the identity, because the demodulator gives 8 times the
  // converter amplitude and an envelope code is a sixteenth of the magnitude.
  real am_gain [4096];
  int  am_phase [4096];
  real rf_full_scale = 8191.0;
  real identity_slope = 2.0;
  logic [31:0] carrier_w = '0;

  real rf_history [HISTORY];
  int  rf_newest = 0;
  int  envelope_code = 0;

  longint unsigned samples = 0;
  logic [13:0] sample_log [LOG_SIZE];
  realtime time_log [LOG_SIZE];

  logic [13:0] next_code;
  logic        next_ovr;

  initial begin
    adc_dclk = 1'b0;
    adc_data = '0;
    adc_ovr = 1'b0;
    for (int k = 0; k < HISTORY; k++)
      rf_history[k] = 0.0;
    identity(identity_slope);
  end

  // straight line through zero, slope in converter steps per envelope code
  function automatic void identity(input real slope);
    for (int k = 0; k < 4096; k++) begin
      am_gain[k] = slope * real'(k);
      am_phase[k] = 0;
    end
  endfunction

  // identity scaled by a factor, with a fixed phase lead
  function automatic void scale_curve(input real factor, input int phase);
    for (int k = 0; k < 4096; k++) begin
      am_gain[k] = factor * identity_slope * real'(k);
      am_phase[k] = phase;
    end
  endfunction

  // take the RF drive in the middle of its data window
  always @(negedge rfdac_clk) begin
    rf_newest = (rf_newest + 1) % HISTORY;
    rf_history[rf_newest] = $isunknown(rfdac_data) ? 0.0 : real'($signed(rfdac_data));
  end

  always @(negedge envdac_clk) begin
    envelope_code = $isunknown(envdac_data) ? 0 : int'(envdac_data);
  end

  // RF drive at a fractional number of samples back from the newest
  function automatic real rf_at(input real back);
    int whole;
    real fraction;
    real a;
    real b;
    whole = $rtoi($floor(back));
    fraction = back - real'(whole);
    a = rf_history[(rf_newest - whole + HISTORY) % HISTORY];
    b = rf_history[(rf_newest - whole - 1 + HISTORY) % HISTORY];
    return a + fraction * (b - a);
  endfunction

  // The amplifier's phase shift is applied as a time shift of the carrier,
  // which holds because the drive is a narrow band around it. The fixed
  // latency leaves room to shift either way.
  function automatic void amplifier(output logic [13:0] code, output logic ovr);
    real shift;
    real value;
    int rounded;
    shift = 0.0;
    if (carrier_w != 0)
      shift = real'(am_phase[envelope_code]) * 65536.0 / real'(carrier_w);
    if (shift > LATENCY - 2)
      shift = LATENCY - 2;
    if (shift < -(LATENCY - 2))
      shift = -(LATENCY - 2);
    value = am_gain[envelope_code] * rf_at(LATENCY - shift) / rf_full_scale;
    rounded = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    ovr = 1'b0;
    if (rounded > 8191) begin
      rounded = 8191;
      ovr = 1'b1;
    end
    if (rounded < -8192) begin
      rounded = -8192;
      ovr = 1'b1;
    end
    code = 14'(rounded);
  endfunction

  // newest logged sample with a given code presented after a given time, or -1
  function automatic longint sample_index(input logic [13:0] code, input realtime after);
    for (longint unsigned k = samples - 1; k + LOG_SIZE > samples && k > 0; k--)
      if (time_log[k % LOG_SIZE] > after && sample_log[k % LOG_SIZE] == code)
        return longint'(k);
    return -1;
  endfunction

  function automatic realtime sample_time(input longint index);
    return time_log[index % LOG_SIZE];
  endfunction

  // A converter on a clock of its own runs asynchronous to adc_sclk, at a
  // rate that can differ from 50 MS/s, so that the ADC FIFO runs empty or
  // fills at times that no sample clock edge lines up with.
  realtime own_period = 0ns;
  logic    own_clock = 1'b0;
  bit      own_hold = 1'b0;

  always begin
    wait (own_period > 0.0);
    #(own_period / 2.0);
    if (!own_hold)
      own_clock = ~own_clock;
  end

  // let a held converter clock run for a number of samples, then hold it
  task automatic run_samples(input int count);
    own_hold = 1'b0;
    repeat (count) @(posedge own_clock);
    own_hold = 1'b1;
  endtask

  always @(posedge adc_sclk)
    if (own_period == 0.0)
      convert();

  always @(negedge adc_sclk)
    if (own_period == 0.0)
      adc_dclk <= #(dclk_delay) 1'b0;

  always @(posedge own_clock)
    if (own_period > 0.0)
      convert();

  always @(negedge own_clock)
    if (own_period > 0.0)
      adc_dclk <= #(dclk_delay) 1'b0;

  // sample, then present after the data clock edge
  task automatic convert();
    if (mode == 1) begin
      next_code = counter;
      next_ovr = 1'b0;
      counter = counter + 14'd1;
    end else begin
      amplifier(next_code, next_ovr);
    end
    adc_dclk <= #(dclk_delay) 1'b1;
    adc_data <= #(dclk_delay + data_delay) next_code;
    adc_ovr <= #(dclk_delay + data_delay) next_ovr;
    sample_log[samples % LOG_SIZE] = next_code;
    time_log[samples % LOG_SIZE] = $realtime;
    samples++;
  endtask

endmodule
