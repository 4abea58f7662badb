// Envelope delay and mute ramp
module envelope_delay (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        clk_env,
  input  logic        slot_start,
  input  logic        in_valid,
  input  logic [15:0] in_env,
  input  logic [13:0] cfg_delay,
  input  logic [7:0]  cfg_ramp_step,
  input  logic        env_mute,
  input  logic        hard_mute,
  input  logic        bist_active,
  output logic        env_at_zero,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [15:0] mem_din,
  input  logic [15:0] mem_dout,
  output logic [11:0] envdac_data
);

  // track each sample: read, read, write, interpolate
  logic [4:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:1], in_valid & ~bist_active};
    end
  end

  // count written samples until the whole memory holds real data
  logic [7:0] write_pointer;
  logic       filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else if (bist_active) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else if (stage[3]) begin
      write_pointer <= write_pointer + 8'd1;
      filled        <= filled | (write_pointer == 8'd255);
    end
  end

  // capture the sample with its delay
  logic [15:0] newest;
  logic [5:0]  fraction;
  logic        zero_delay;
  logic [7:0]  address;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newest     <= in_env;
      fraction   <= cfg_delay[5:0];
      zero_delay <= cfg_delay[13:6] == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      address <= write_pointer - cfg_delay[13:6];
    end else if (stage[1]) begin
      address <= address - 8'd1;
    end else if (stage[2]) begin
      address <= write_pointer;
    end
  end

  // read both taps before writing the sample
  assign mem_men  = (stage[1] | stage[2] | stage[3]) & ~bist_active;
  assign mem_ren  = (stage[1] | stage[2]) & ~bist_active;
  assign mem_wen  = stage[3] & ~bist_active;
  assign mem_addr = address;
  assign mem_din  = newest;

  // register read data at the macro pins
  logic [15:0] read_data;
  logic [15:0] tap0;

  always_ff @(posedge clk) begin
    read_data <= mem_dout;
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      tap0 <= zero_delay ? newest : read_data;
    end
  end

  // interpolate toward the older tap, round half up
  logic signed [16:0] tap_step;
  logic signed [6:0]  fraction_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] step_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        delayed;

  assign tap_step        = {1'b0, read_data} - {1'b0, tap0};
  assign fraction_signed = {1'b0, fraction};
  assign step_product    = tap_step * fraction_signed + 24'sd32;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      delayed <= tap0 + step_product[21:6];
    end
  end

  // Mark a sample valid only when all 256 addresses were written before its
  // reads, because the memory starts random and BIST leaves patterns in it.
  logic sample_valid;
  logic delayed_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      delayed_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (bist_active) begin
        sample_valid <= 1'b0;
      end else if (in_valid) begin
        sample_valid <= filled;
      end
      if (bist_active) begin
        delayed_valid <= 1'b0;
      end else if (stage[4]) begin
        delayed_valid <= sample_valid;
      end
      if (slot_start) begin
        product_valid <= delayed_valid;
      end
    end
  end

  // ramp the gain once per slot, drop it at once on hard_mute
  logic [15:0] gain;
  logic [16:0] gain_up;
  logic [16:0] gain_down;

  assign gain_up   = {1'b0, gain} + {9'd0, cfg_ramp_step};
  assign gain_down = {1'b0, gain} - {9'd0, cfg_ramp_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (hard_mute) begin
      gain <= '0;
    end else if (slot_start && env_mute) begin
      gain <= gain_down[16] ? 16'd0 : gain_down[15:0];
    end else if (slot_start) begin
      gain <= gain_up > 17'd32768 ? 16'd32768 : gain_up[15:0];
    end
  end

  assign env_at_zero = gain == 16'd0;

  // Multiply the latest sample by the gain two bits per cycle over the slot.
  // Operands are taken at a slot boundary and the product is ready at the
  // next, so the ramp also acts when no samples arrive.
  logic [15:0] multiplicand;
  logic [17:0] multiplicand_triple;
  logic [15:0] digits;
  logic [17:0] accumulator;
  logic [17:0] partial;
  logic [17:0] product_top;

  always_comb begin
    case (digits[1:0])
      2'd0: partial = 18'd0;
      2'd1: partial = {2'b00, multiplicand};
      2'd2: partial = {1'b0, multiplicand, 1'b0};
      default: partial = multiplicand_triple;
    endcase
  end

  assign product_top = accumulator + partial;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      multiplicand        <= delayed;
      multiplicand_triple <= {2'b00, delayed} + {1'b0, delayed, 1'b0};
      digits              <= gain;
      accumulator         <= '0;
    end else begin
      digits              <= {2'b00, digits[15:2]};
      accumulator         <= {2'b00, product_top[17:2]};
    end
  end

  // round to 12 bits and load the code at the slot boundary
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] code_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] code;

  assign code_sum = product_top + 18'd17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (slot_start) begin
      if (!product_valid) begin
        code <= '0;
      end else if (code_sum[17]) begin
        code <= 12'hFFF;
      end else begin
        code <= code_sum[16:5];
      end
    end
  end

  // Take the code on clk_env. The code changes three cycles before each
  // clk_env edge and five after it, which gives the crossing that margin.
  always_ff @(posedge clk_env or negedge rst_n) begin
    if (!rst_n) begin
      envdac_data <= '0;
    end else begin
      envdac_data <= code;
    end
  end

  // check that the code moves only at a slot boundary
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !slot_start |=> $stable(code));
  /* verilator lint_on SYNCASYNCNET */

endmodule
