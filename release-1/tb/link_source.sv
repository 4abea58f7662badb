// Baseband link source
`timescale 1ns/1ps
module link_source (
  output logic bb_clk,
  output logic bb_frame,
  output logic bb_i,
  output logic bb_q
);

  localparam int PATTERN_SIZE = 4096;

  // bit clock and frame rate
  realtime bit_period = 40.69ns;
  realtime launch_delay = 8ns;
  real sample_rate = 200.0e3;
  bit enabled = 1'b0;

  // sample source: 0 constant, 1 pattern table, 2 tone
  int mode = 0;
  logic signed [15:0] constant_i = 16'sd0;
  logic signed [15:0] constant_q = 16'sd0;
  logic [31:0] pattern [PATTERN_SIZE];
  int pattern_length = 1;
  real tone_amplitude = 0.0;
  real tone_offset = 0.0;
  real tone_cycles_per_sample = 0.0;

  // frames sent, bit clock edges and the one-frame request
  longint unsigned frames_sent = 0;
  longint unsigned edges = 0;
  realtime last_edge_time = 0;
  logic [31:0] last_word;
  bit one_shot = 1'b0;
  longint unsigned one_shot_edge = 0;
  logic [31:0] one_shot_word;

  logic [31:0] shift_word;
  int bits_left = 0;
  real frame_phase = 0.0;

  initial begin
    bb_clk = 1'b0;
    bb_frame = 1'b0;
    bb_i = 1'b0;
    bb_q = 1'b0;
    for (int k = 0; k < PATTERN_SIZE; k++)
      pattern[k] = '0;
    forever begin
      #(bit_period / 2.0);
      bb_clk = 1'b1;
      edges++;
      last_edge_time = $realtime;
      fork
        launch();
      join_none
      #(bit_period / 2.0);
      bb_clk = 1'b0;
    end
  end

  // next sample word, I in [31:16] and Q in [15:0]
  function automatic logic [31:0] next_word();
    real angle;
    real value_i;
    real value_q;
    case (mode)
      0: return {constant_i, constant_q};
      1: return pattern[frames_sent % pattern_length];
      2: begin
        angle = 2.0 * 3.14159265358979 * tone_cycles_per_sample * real'(frames_sent);
        value_i = tone_offset + tone_amplitude * $cos(angle);
        value_q = tone_amplitude * $sin(angle);
        return {saturate(value_i), saturate(value_q)};
      end
      default: return '0;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input real value);
    if (value > 32767.0)
      return 16'h7fff;
    if (value < -32768.0)
      return 16'h8000;
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // Drive the link a fixed time after the rising edge, inside the input
  // window, so that nothing changes on the sampling edge itself.
  task automatic launch();
    bit start;
    #(launch_delay);
    start = 1'b0;
    if (one_shot && edges == one_shot_edge) begin
      start = 1'b1;
      shift_word = one_shot_word;
      one_shot = 1'b0;
    end else if (enabled) begin
      frame_phase += sample_rate * bit_period / 1s;
      if (frame_phase >= 1.0 && bits_left == 0) begin
        frame_phase -= 1.0;
        start = 1'b1;
        shift_word = next_word();
      end
    end
    if (start) begin
      last_word = shift_word;
      frames_sent++;
      bits_left = 16;
    end
    if (bits_left > 0) begin
      bb_frame = (bits_left == 16);
      bb_i = shift_word[15 + bits_left];
      bb_q = shift_word[bits_left - 1];
      bits_left--;
    end else begin
      bb_frame = 1'b0;
      bb_i = 1'b0;
      bb_q = 1'b0;
    end
  endtask

  // number of the last rising edge at or before a past time
  function automatic longint unsigned edge_at(input realtime moment);
    return edges - longint'($floor((last_edge_time - moment) / bit_period));
  endfunction

  // send one frame whose first bit is sampled at the given rising edge
  task automatic send_at(input longint unsigned edge_number, input logic [31:0] word);
    one_shot_edge = edge_number - 1;
    one_shot_word = word;
    one_shot = 1'b1;
  endtask

endmodule
