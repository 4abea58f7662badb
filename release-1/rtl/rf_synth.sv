// RF synthesizer
module rf_synth (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        slot_start,
  input  logic        in_valid,
  input  logic [23:0] in_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_carrier_w,
  input  logic        rf_mute,
  output logic [13:0] out_sample
);

  // ramp the phase to each new sample in eighths, the short way round
  logic [15:0] target;
  logic [15:0] step;
  logic [15:0] new_step;
  logic [18:0] ramp;
  logic [18:0] ramp_add;
  logic [2:0]  remaining;

  assign new_step = in_phase[15:0] - target;
  assign ramp_add = in_valid ? {{3{new_step[15]}}, new_step} : {{3{step[15]}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target    <= '0;
      step      <= '0;
      ramp      <= '0;
      remaining <= '0;
    end else if (in_valid) begin
      target    <= in_phase[15:0];
      step      <= new_step;
      ramp      <= ramp + ramp_add;
      remaining <= 3'd7;
    end else if (remaining != 3'd0) begin
      ramp      <= ramp + ramp_add;
      remaining <= remaining - 3'd1;
    end
  end

  // advance the carrier every cycle and add the phase
  logic [31:0] nco;
  logic [15:0] angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco   <= '0;
      angle <= '0;
    end else begin
      nco   <= nco + cfg_carrier_w;
      angle <= nco[31:16] + ramp[18:3];
    end
  end

  // fold into the first quadrant and look up the segment
  logic [13:0] folded;
  logic [15:0] segment_base;
  logic [8:0]  segment_slope;
  logic [15:0] base;
  logic [8:0]  slope;
  logic [6:0]  fine;
  logic        negate_table;

  assign folded = angle[13:0] ^ {14{angle[14]}};

  sine_table u_sine_table (
    .segment (folded[13:7]),
    .base    (segment_base),
    .slope   (segment_slope)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base         <= '0;
      slope        <= '0;
      fine         <= '0;
      negate_table <= 1'b0;
    end else begin
      base         <= segment_base;
      slope        <= segment_slope;
      fine         <= folded[6:0];
      negate_table <= angle[15];
    end
  end

  // add the slope times the fine angle and drop the eighths
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] correction;
  logic [15:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] magnitude;
  logic        negate_value;

  assign correction = slope * fine;
  assign sum        = base + {6'd0, correction[15:6]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude    <= '0;
      negate_value <= 1'b0;
    end else begin
      magnitude    <= sum[15:3];
      negate_value <= negate_table;
    end
  end

  // apply the sign
  logic [13:0] formatted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formatted <= '0;
    end else if (negate_value) begin
      formatted <= -{1'b0, magnitude};
    end else begin
      formatted <= {1'b0, magnitude};
    end
  end

  // RF output register, nothing between it and the pad delays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample <= rf_mute ? 14'd0 : formatted;
    end
  end

endmodule
