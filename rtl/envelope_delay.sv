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
  output logic        env_at_full,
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

  // Count written samples until the whole memory holds real data. BIST
  // restarts the count, so its gate opens during BIST too.
  logic [7:0] write_pointer;
  logic       filled;
  logic       pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (bist_active | stage[3]),
    .test_enable (test_enable),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else if (bist_active) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      filled        <= filled | (write_pointer == 8'd255);
    end
  end

  // capture the sample with its delay
  logic [15:0] newest;
  logic [5:0]  fraction;
  logic        zero_delay;
  logic [7:0]  address;
  logic        sample_clk;
  logic        address_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    newest     <= in_env;
    fraction   <= cfg_delay[5:0];
    zero_delay <= cfg_delay[13:6] == 8'd0;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (in_valid | stage[1] | stage[2]),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (in_valid) begin
      address <= write_pointer - cfg_delay[13:6];
    end else if (stage[1]) begin
      address <= address - 8'd1;
    end else begin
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
  logic        memory_read_last;
  logic        read_data_clk;
  logic        tap0_clk;

  // note a read of the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read_last <= 1'b0;
    end else begin
      memory_read_last <= mem_men & mem_ren;
    end
  end

  // Load the read data only on the edge after a read, or in BIST, which
  // reads through its own port.
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (memory_read_last | bist_active),
    .test_enable (test_enable),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= mem_dout;
  end

  clock_gate u_tap0_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gclk        (tap0_clk)
  );

  always_ff @(posedge tap0_clk) begin
    tap0 <= zero_delay ? newest : read_data;
  end

  // interpolate toward the older tap, round half up
  logic signed [16:0] tap_step;
  logic signed [6:0]  fraction_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] step_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        delayed;
  logic               delayed_clk;

  assign tap_step        = {1'b0, read_data} - {1'b0, tap0};
  assign fraction_signed = {1'b0, fraction};
  assign step_product    = tap_step * fraction_signed + 24'sd32;

  clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (test_enable),
    .gclk        (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed <= tap0 + step_product[21:6];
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
  logic        gain_code_clk;

  assign gain_up   = {1'b0, gain} + {9'd0, cfg_ramp_step};
  assign gain_down = {1'b0, gain} - {9'd0, cfg_ramp_step};

  // The gate opens only at a slot boundary or on hard_mute, which clears
  // the gain between boundaries.
  clock_gate u_gain_code_gate (
    .clk         (clk),
    .enable      (slot_start | hard_mute),
    .test_enable (test_enable),
    .gclk        (gain_code_clk)
  );

  always_ff @(posedge gain_code_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (hard_mute) begin
      gain <= '0;
    end else if (slot_start && env_mute) begin
      gain <= gain_down[16] ? 16'd0 : gain_down[15:0];
    end else begin
      gain <= gain_up > 17'd32768 ? 16'd32768 : gain_up[15:0];
    end
  end

  assign env_at_zero = gain == 16'd0;

  // The gain saturates at unity (32768), so bit 15 alone marks full gain.
  assign env_at_full = gain[15];

  // Multiply the latest sample by the gain two bits per cycle over the slot.
  // Operands are taken at a slot boundary and the product is ready at the
  // next, so the ramp also acts when no samples arrive.
  logic [15:0] multiplicand;
  logic [17:0] multiplicand_triple;
  logic [15:0] digits;
  logic [17:0] accumulator;
  logic [17:0] partial;
  logic [17:0] product_top;
  logic        multiplicand_clk;

  always_comb begin
    case (digits[1:0])
      2'd0: partial = 18'd0;
      2'd1: partial = {2'b00, multiplicand};
      2'd2: partial = {1'b0, multiplicand, 1'b0};
      default: partial = multiplicand_triple;
    endcase
  end

  assign product_top = accumulator + partial;

  clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (test_enable),
    .gclk        (multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    multiplicand        <= delayed;
    multiplicand_triple <= {2'b00, delayed} + {1'b0, delayed, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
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

  always_ff @(posedge gain_code_clk or negedge rst_n) begin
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

  // check that a sample enters only when the one before has left its reads
  sample_single: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> stage[3:1] == '0);

  // Check that the taps take the read data that they would have taken
  // from a register loaded on every edge.
  read_data_when_read: assert property (@(posedge clk) disable iff (!rst_n)
    (stage[3] | stage[4]) |-> read_data === $past(mem_dout));

  // check the rare terms of the pointer and gain gates
  pointer_cleared_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    bist_active |=> write_pointer == '0 && !filled);
  gain_cleared_on_hard_mute: assert property (@(posedge clk) disable iff (!rst_n) hard_mute |=> gain == '0);
  gain_at_most_unity: assert property (@(posedge clk) disable iff (!rst_n) gain <= 16'd32768);
  /* verilator lint_on SYNCASYNCNET */

endmodule
