// Output control
module output_control (
  input  logic clk,
  input  logic rst_n,
  input  logic tx_mute,
  input  logic pa_fault,
  input  logic cfg_mute,
  input  logic bist_active,
  input  logic env_at_zero,
  input  logic irq_pending,
  input  logic fault_clear,
  output logic env_mute,
  output logic hard_mute,
  output logic rf_mute,
  output logic fault,
  output logic muted,
  output logic irq
);

  logic tx_mute_sync;
  logic pa_fault_sync;
  logic trip;
  logic fault_held;

  // synchronize the pins
  sync_2ff #(.WIDTH(2)) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pa_fault, tx_mute}),
    .q     ({pa_fault_sync, tx_mute_sync})
  );

  // Trip on the synchronized fault and hold it until a W1C of STATUS [4].
  // A clear while the pin is still high leaves the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip <= 1'b0;
    end else begin
      trip <= pa_fault_sync | (trip & ~fault_clear);
    end
  end

  assign fault_held = pa_fault_sync | trip;

  // Mute the RF drive once the envelope ramp has reached zero, and release
  // it as soon as the soft mute ends, while the envelope ramps back up.
  assign env_mute  = cfg_mute | tx_mute_sync;
  assign hard_mute = fault_held | bist_active;
  assign rf_mute   = hard_mute | (env_mute & env_at_zero);
  assign fault     = fault_held;
  assign muted     = rf_mute;

  // register the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
