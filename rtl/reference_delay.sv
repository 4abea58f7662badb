// Reference delay and sample pairing
module reference_delay (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        estimate_en,
  input  logic        swap_done,
  input  logic [7:0]  loop_delay,
  input  logic        bist_active,
  input  logic        pause,
  input  logic        update_start,
  input  logic        clearing,

  input  logic        ref_valid,
  input  logic [15:0] ref_mag,
  input  logic [15:0] ref_phase,
  input  logic        fb_valid,
  input  logic [15:0] fb_mag,
  input  logic [15:0] fb_phase,

  input  logic        sample_taken,
  output logic        sample_valid,
  output logic [31:0] sample_reference,
  output logic [31:0] sample_feedback,
  output logic [15:0] dropped,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  input  logic [31:0] mem_dout
);

  logic [1:0]        ref_phase_count;
  logic [7:0]        write_address;
  logic [7:0]        sample_count;
  logic              sample_count_wrapped;
  logic signed [9:0] lag;

  logic              write_now;
  logic [7:0]        write_address_now;
  logic [7:0]        sample_index;
  logic              sample_index_wrapped;
  logic signed [9:0] lag_now;
  logic signed [10:0] lag_wide;
  logic signed [10:0] write_step;
  logic signed [10:0] sample_step;
  logic signed [10:0] delay_wide;
  logic signed [10:0] reference_distance;
  logic signed [10:0] lag_next;
  logic              delay_passed;
  logic              reference_present;
  logic              eligible;

  logic              read_pending;
  logic              read_wait;
  logic              sample_held;
  logic              in_flight;
  logic              abandon;
  logic              accept;
  logic              read_now;
  logic              read_go;
  logic [7:0]        sample_address;
  logic [7:0]        read_address;
  logic [31:0]       reference_word;
  logic [31:0]       feedback_word;

  logic              counters_clk;
  logic              pair_enable;
  logic              pair_clk;
  logic              reference_read_before;
  logic              reference_word_clk;
  logic              dropped_clk;

  // restart the counts on a swap, counting this cycle's samples as the first
  assign write_address_now    = swap_done ? 8'd0 : write_address;
  assign sample_index         = swap_done ? 8'd0 : sample_count;
  assign sample_index_wrapped = swap_done ? 1'b0 : sample_count_wrapped;
  assign lag_now              = swap_done ? 10'sd0 : lag;
  assign write_now            = estimate_en & ref_valid & ((swap_done ? 2'd0 : ref_phase_count) == 2'd0);

  // pair feedback sample n with reference n - D while that is still stored
  assign lag_wide           = 11'(lag_now);
  assign write_step         = {10'sd0, write_now};
  assign sample_step        = {10'sd0, fb_valid};
  assign delay_wide         = {3'sd0, loop_delay};
  assign reference_distance = lag_wide + write_step + delay_wide;
  assign delay_passed       = sample_index_wrapped | (sample_index >= loop_delay);
  assign reference_present  = (reference_distance >= 11'sd1) & (reference_distance <= 11'sd256);
  assign eligible           = estimate_en & fb_valid & delay_passed & reference_present;

  assign lag_next = lag_wide + write_step - sample_step;

  // clock the counts for each sample and swap, and while estimation is off
  clock_gate u_counters_gate (
    .clk         (clk),
    .enable      (~estimate_en | ref_valid | fb_valid | swap_done),
    .test_enable (test_enable),
    .gclk        (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_phase_count      <= 2'd0;
      write_address        <= 8'd0;
      sample_count         <= 8'd0;
      sample_count_wrapped <= 1'b0;
      lag                  <= 10'sd0;
    end else if (!estimate_en) begin
      ref_phase_count      <= 2'd0;
      write_address        <= 8'd0;
      sample_count         <= 8'd0;
      sample_count_wrapped <= 1'b0;
      lag                  <= 10'sd0;
    end else begin
      ref_phase_count      <= (swap_done ? 2'd0 : ref_phase_count) + 2'(ref_valid);
      write_address        <= write_address_now + 8'(write_now);
      sample_count         <= sample_index + 8'(fb_valid);
      sample_count_wrapped <= sample_index_wrapped | (fb_valid & (sample_index == 8'd255));
      if (lag_next > 11'sd511) begin
        lag <= 10'sd511;
      end else if (lag_next < -11'sd512) begin
        lag <= 10'sh200;
      end else begin
        lag <= lag_next[9:0];
      end
    end
  end

  // Read the reference in the sample's own cycle, or in the next one after
  // a write. Writes are at least 8 cycles apart, so nothing can overwrite
  // the reference in between, and the whole memory depth is usable.
  assign in_flight      = read_pending | read_wait | sample_held;
  assign abandon        = ~estimate_en | clearing | pause;
  assign accept         = eligible & ~in_flight;
  assign sample_address = sample_index - loop_delay;
  assign read_now       = accept & ~abandon & ~write_now;
  assign read_go        = read_now | (read_pending & ~write_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_wait    <= 1'b0;
      sample_held  <= 1'b0;
    end else begin
      read_pending <= ((accept & write_now) | (read_pending & ~read_go)) & ~abandon;
      read_wait    <= read_go & ~abandon;
      sample_held  <= (read_wait | (sample_held & ~sample_taken)) & ~abandon;
    end
  end

  // Accept goes through the distance compare, so the pair clock runs for
  // every feedback sample that finds no pair in flight and the load stays
  // on accept.
  assign pair_enable = estimate_en & fb_valid & ~in_flight;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (accept) begin
      read_address  <= sample_address;
      feedback_word <= {fb_mag, fb_phase};
    end
  end

  pair_enable_covers_accept: assert property (@(posedge clk) disable iff (!rst_n) accept |-> pair_enable);

  // The memory output changes only after a read, or under BIST, so its
  // register is clocked on the edge after a read and through BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_read_before <= 1'b0;
    end else begin
      reference_read_before <= mem_men & mem_ren;
    end
  end

  clock_gate u_reference_word_gate (
    .clk         (clk),
    .enable      (reference_read_before | bist_active),
    .test_enable (test_enable),
    .gclk        (reference_word_clk)
  );

  // register the delay memory output with nothing in front
  always_ff @(posedge reference_word_clk) begin
    reference_word <= mem_dout;
  end

  assign sample_valid     = sample_held & ~abandon;
  assign sample_reference = reference_word;
  assign sample_feedback  = feedback_word;

  // count samples lost to an update walk, clocked for any feedback sample
  // or pair in flight while paused
  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (update_start | (pause & (fb_valid | in_flight))),
    .test_enable (test_enable),
    .gclk        (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (update_start) begin
      dropped <= 16'd0;
    end else if (pause & (eligible | in_flight) & (dropped != 16'hFFFF)) begin
      dropped <= dropped + 16'd1;
    end
  end

  // write the kept reference, else read the pending one
  assign mem_men  = ~bist_active & (write_now | read_go);
  assign mem_wen  = write_now;
  assign mem_ren  = ~write_now;
  assign mem_addr = write_now ? write_address_now : (read_pending ? read_address : sample_address);
  assign mem_din  = {ref_mag, ref_phase};

endmodule
