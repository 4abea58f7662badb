// Envelope and phase precorrector
module precorrector (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic        in_valid,
  input  logic [15:0] in_mag,
  input  logic [23:0] in_phase,
  input  logic        correct_en,
  input  logic        bist_active,
  input  logic        cmd_swap,
  input  logic        engine_busy,
  output logic        active_table,
  output logic        swap_pending,
  output logic        swap_done,
  output logic        t0a_men,
  output logic        t0a_ren,
  output logic [8:0]  t0a_addr,
  input  logic [31:0] t0a_dout,
  output logic        t1a_men,
  output logic        t1a_ren,
  output logic [8:0]  t1a_addr,
  input  logic [31:0] t1a_dout,
  output logic        out_valid,
  output logic [15:0] out_env,
  output logic [23:0] out_phase
);

  // swap tables at a slot boundary
  logic take_swap;

  assign take_swap = slot_start & swap_pending & ~engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      swap_pending <= 1'b0;
      swap_done    <= 1'b0;
    end else begin
      active_table <= active_table ^ take_swap;
      swap_pending <= (swap_pending | cmd_swap) & ~take_swap;
      swap_done    <= take_swap;
    end
  end

  // track each sample through the pipeline
  logic [8:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage     <= '0;
      out_valid <= 1'b0;
    end else begin
      stage     <= {stage[7:1], in_valid};
      out_valid <= stage[8];
    end
  end

  // capture the sample and its table
  logic [15:0] magnitude;
  logic [23:0] phase_in;
  logic        table_select;
  logic        bypass;
  logic        reading;
  logic        sample_clk;

  assign reading = stage[1] | stage[2];

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    magnitude <= in_mag;
    phase_in  <= in_phase;
  end

  // Bypass the sample when BIST suppresses one of its reads, because dout
  // then holds stale data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= 1'b0;
      bypass       <= 1'b1;
    end else if (in_valid) begin
      table_select <= active_table;
      bypass       <= ~correct_en | bist_active;
    end else if (reading & bist_active) begin
      bypass       <= 1'b1;
    end
  end

  // read entry k, then min(k + 1, 511)
  logic [8:0] address;
  logic       read_enable;
  logic       address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (in_valid | stage[1]),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (in_valid) begin
      address <= in_mag[15:7];
    end else if (stage[1] && address != 9'd511) begin
      address <= address + 9'd1;
    end
  end

  assign read_enable = reading & ~bypass & ~bist_active;

  assign t0a_men  = read_enable & ~table_select;
  assign t0a_ren  = read_enable & ~table_select;
  assign t0a_addr = address;
  assign t1a_men  = read_enable & table_select;
  assign t1a_ren  = read_enable & table_select;
  assign t1a_addr = address;

  // register read data at the macro pins
  logic [31:0] table0_data;
  logic [31:0] table1_data;
  logic [31:0] entry_low;
  logic [31:0] entry_high;
  logic        table_read_last;
  logic        table_data_clk;
  logic        entry_low_clk;

  // note a read of either table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_last <= 1'b0;
    end else begin
      table_read_last <= (t0a_men & t0a_ren) | (t1a_men & t1a_ren);
    end
  end

  // Load the read data only on the edge after a read, or in BIST, which
  // reads through its own port. This relies on the macro output holding
  // between reads.
  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_read_last | bist_active),
    .test_enable (test_enable),
    .gclk        (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table0_data <= t0a_dout;
    table1_data <= t1a_dout;
  end

  assign entry_high = table_select ? table1_data : table0_data;

  clock_gate u_entry_low_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gclk        (entry_low_clk)
  );

  always_ff @(posedge entry_low_clk) begin
    entry_low <= entry_high;
  end

  // Share one multiplier over four cycles: gain step, phase step, then the
  // magnitude times each byte of the gain. A sample needs it once per slot.
  logic signed [16:0] gain_step;
  logic signed [15:0] phase_step;
  logic signed [16:0] multiplicand;
  logic signed [8:0]  multiplier;
  logic signed [25:0] product;
  logic [15:0]        gain;
  logic [15:0]        correction;
  logic signed [25:0] product_next;
  logic               product_clk;

  assign gain_step  = {1'b0, entry_high[31:16]} - {1'b0, entry_low[31:16]};
  assign phase_step = entry_high[15:0] - entry_low[15:0];

  always_comb begin
    if (stage[4]) begin
      multiplicand = gain_step;
      multiplier   = {2'b00, magnitude[6:0]};
    end else if (stage[5]) begin
      multiplicand = {phase_step[15], phase_step};
      multiplier   = {2'b00, magnitude[6:0]};
    end else if (stage[6]) begin
      multiplicand = {1'b0, magnitude};
      multiplier   = {1'b0, gain[7:0]};
    end else begin
      multiplicand = {1'b0, magnitude};
      multiplier   = {1'b0, gain[15:8]};
    end
  end

  // Clock the product only in the four cycles of a sample. Between samples
  // it keeps its last value instead of following the multiplier, which is
  // safe because every reader loads under its own stage bit.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|stage[7:4]),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  assign product_next = multiplicand * multiplier;

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // interpolate with round half up, or apply unity
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        low_value;
  logic [15:0]        interpolated;
  logic               gain_clk;
  logic               correction_clk;

  assign rounded      = (product + 26'sd64) >>> 7;
  assign low_value    = stage[5] ? entry_low[31:16] : entry_low[15:0];
  assign interpolated = low_value + rounded[15:0];

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (test_enable),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= bypass ? 16'h8000 : interpolated;
  end

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (test_enable),
    .gclk        (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction <= bypass ? 16'h0000 : interpolated;
  end

  // add the two partial products with round half up
  logic [23:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] envelope_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (test_enable),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= product[23:0];
  end

  assign envelope_sum = {8'd0, partial} + {product[23:0], 8'd0} + 32'd16384;

  // apply the gain and add the correction
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_env   <= envelope_sum[31] ? 16'hFFFF : envelope_sum[30:15];
    out_phase <= phase_in + {{8{correction[15]}}, correction};
  end

  // check that samples come at most once per slot
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> stage[7:1] == '0);

  // check that the output strobe clears itself outside the output gate
  output_strobe_single: assert property (@(posedge clk) disable iff (!rst_n) out_valid |=> !out_valid);

  // Check that the readers of the product and the table data take the
  // value that a register loaded on every edge would hold.
  product_when_read: assert property (@(posedge clk) disable iff (!rst_n)
    (|stage[8:5]) |-> product === $past(product_next));
  table_data_when_read: assert property (@(posedge clk) disable iff (!rst_n)
    ((|stage[5:3]) & ~bypass) |-> entry_high === (table_select ? $past(t1a_dout) : $past(t0a_dout)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
