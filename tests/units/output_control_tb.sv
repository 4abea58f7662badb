// Output control unit testbench
module output_control_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tx_mute = 1'b0;
  logic pa_fault = 1'b0;
  logic cfg_mute = 1'b0;
  logic bist_active = 1'b0;
  logic env_at_zero;
  logic irq_pending = 1'b0;
  logic fault_clear = 1'b0;
  logic env_mute;
  logic hard_mute;
  logic rf_mute;
  logic fault;
  logic muted;
  logic irq;

  initial begin
    forever #5ns clk = ~clk;
  end

  output_control dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tx_mute     (tx_mute),
    .pa_fault    (pa_fault),
    .cfg_mute    (cfg_mute),
    .bist_active (bist_active),
    .env_at_zero (env_at_zero),
    .irq_pending (irq_pending),
    .fault_clear (fault_clear),
    .env_mute    (env_mute),
    .hard_mute   (hard_mute),
    .rf_mute     (rf_mute),
    .fault       (fault),
    .muted       (muted),
    .irq         (irq)
  );

  // Envelope ramp as the envelope path runs it: down while env_mute, up
  // otherwise, one step every 8 cycles, and at zero at once on hard_mute.
  int   level = 100;
  int   slot = 0;
  bit   corrupt;
  int   errors = 0;

  always @(posedge clk) begin
    slot <= (slot + 1) % 8;
    if (hard_mute) begin
      level <= 0;
    end else if (slot == 0) begin
      if (env_mute) begin
        level <= (level > 10) ? level - 10 : 0;
      end else if (level < 100) begin
        level <= level + 10;
      end
    end
  end

  assign env_at_zero = (level == 0) || corrupt;

  // check the RF mute against the ramp in every cycle, after the inputs
  // that the test drives on the falling edge have settled
  always @(negedge clk) begin
    #2ns;
    if (rst_n) begin
      if (rf_mute != (hard_mute || (env_mute && level == 0))) begin
        $display("  error: rf_mute %b with hard_mute %b, env_mute %b, envelope %0d", rf_mute, hard_mute, env_mute, level);
        errors++;
      end
      if (muted != rf_mute) begin
        $display("  error: muted differs from rf_mute");
        errors++;
      end
      if (fault != hard_mute && !bist_active) begin
        $display("  error: fault %b with hard_mute %b and no BIST", fault, hard_mute);
        errors++;
      end
    end
  end

  // the interrupt follows irq_pending by one cycle
  logic irq_expected = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_expected <= 1'b0;
    end else begin
      irq_expected <= irq_pending;
    end
  end

  always @(negedge clk) begin
    if (irq !== irq_expected) begin
      $display("  error: irq %b, expected %b", irq, irq_expected);
      errors++;
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("  error: %s", what);
      errors++;
    end
  endtask

  // write 1 to STATUS [4] for one cycle, as the register file does
  task automatic clear_fault();
    @(negedge clk);
    fault_clear = 1'b1;
    @(negedge clk);
    fault_clear = 1'b0;
    #1ns;
  endtask

  // count edges until a signal reaches a level, at most limit
  task automatic edges_until(ref logic signal, input logic value, input int limit, output int edges);
    edges = 0;
    while (signal !== value && edges <= limit) begin
      @(posedge clk);
      #1ns;
      edges++;
    end
  endtask

  int edges;

  initial begin
    corrupt = $test$plusargs("corrupt");
    #23ns;
    rst_n = 1'b1;
    #100ns;

    // soft mute from CTRL
    $display("output_control_tb: soft mute from the register");
    wait (level == 100);
    @(negedge clk);
    cfg_mute = 1'b1;
    #1ns;
    check(env_mute && !rf_mute, "CTRL.mute: env_mute at once, RF still on");
    wait (level == 0);
    #1ns;
    check(rf_mute && muted, "RF not muted once the envelope reached zero");
    repeat (20) @(posedge clk);
    @(negedge clk);
    cfg_mute = 1'b0;
    #1ns;
    check(!env_mute && !rf_mute, "RF still muted after the soft mute ended");
    wait (level == 100);

    // soft mute from the pin, at an arbitrary phase
    $display("output_control_tb: soft mute from the pin");
    for (int n = 0; n < 20; n++) begin
      #(1ns + 1ps * $urandom_range(0, 9999));
      tx_mute = 1'b1;
      edges_until(env_mute, 1'b1, 3, edges);
      check(edges >= 2 && edges <= 3, $sformatf("tx_mute took %0d edges", edges));
      check(!rf_mute || level == 0, "RF muted before the envelope reached zero");
      #(1ps * $urandom_range(0, 200_000));
      tx_mute = 1'b0;
      edges_until(env_mute, 1'b0, 3, edges);
      check(edges >= 2 && edges <= 3, $sformatf("tx_mute release took %0d edges", edges));
      check(!rf_mute, "RF muted after tx_mute fell");
    end

    // fault mutes at once, without the ramp, and holds until a clear
    $display("output_control_tb: fault");
    wait (level == 100);
    for (int n = 0; n < 20; n++) begin
      #(1ns + 1ps * $urandom_range(0, 9999));
      pa_fault = 1'b1;
      edges_until(hard_mute, 1'b1, 3, edges);
      check(edges >= 2 && edges <= 3, $sformatf("pa_fault took %0d edges", edges));
      check(rf_mute && fault && muted, "fault did not mute at once");
      #(1ps * $urandom_range(0, 300_000));
      pa_fault = 1'b0;
      repeat (4 + $urandom_range(0, 20)) @(posedge clk);
      #1ns;
      check(hard_mute && rf_mute && fault, "fault flag released without a clear");
      clear_fault();
      check(!hard_mute && !fault, "fault flag not released by the clear");
      check(!rf_mute, "RF still muted after the clear");
    end

    // a clear while the pin is high leaves the flag set
    $display("output_control_tb: clear during a fault");
    wait (level == 100);
    @(negedge clk);
    pa_fault = 1'b1;
    edges_until(hard_mute, 1'b1, 3, edges);
    clear_fault();
    check(hard_mute && fault, "clear with the pin high released the flag");
    pa_fault = 1'b0;
    repeat (4) @(posedge clk);
    #1ns;
    check(hard_mute && fault, "flag released after a clear with the pin high");
    clear_fault();
    check(!hard_mute && !fault, "second clear did not release the flag");

    // A clear sampled on the second rising edge after the pin falls meets
    // the last cycle in which the two-flop synchronizer still holds the
    // fault, and the set must win.
    $display("output_control_tb: clear in the last synchronized cycle of a fault");
    @(negedge clk);
    pa_fault = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    pa_fault = 1'b0;
    clear_fault();
    check(hard_mute && fault, "clear beat the synchronized fault");
    clear_fault();
    check(!hard_mute && !fault, "clear after the synchronized fault did not release the flag");

    // fault during a soft mute keeps the RF muted once the ramp is down
    $display("output_control_tb: fault during a soft mute");
    @(negedge clk);
    cfg_mute = 1'b1;
    pa_fault = 1'b1;
    repeat (4) @(posedge clk);
    pa_fault = 1'b0;
    repeat (4) @(posedge clk);
    clear_fault();
    check(rf_mute && !hard_mute && env_mute, "RF released after a fault while soft-muted");
    cfg_mute = 1'b0;
    #1ns;
    check(!rf_mute, "RF still muted");

    // BIST mutes both outputs at once
    $display("output_control_tb: BIST");
    wait (level == 100);
    @(negedge clk);
    bist_active = 1'b1;
    #1ns;
    check(hard_mute && rf_mute && muted && !fault, "BIST did not mute at once");
    repeat (30) @(posedge clk);
    @(negedge clk);
    bist_active = 1'b0;
    #1ns;
    check(!hard_mute && !rf_mute, "mute left after BIST");

    // interrupt
    $display("output_control_tb: interrupt");
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      irq_pending = 1'($urandom);
    end
    irq_pending = 1'b0;

    // reset clears the pin synchronizers and the interrupt
    $display("output_control_tb: reset with the pins high");
    tx_mute = 1'b1;
    pa_fault = 1'b1;
    irq_pending = 1'b1;
    repeat (5) @(posedge clk);
    #3ns;
    rst_n = 1'b0;
    #1ns;
    check(!env_mute && !hard_mute && !fault && !irq, "outputs not cleared by reset");
    #50ns;
    rst_n = 1'b1;
    edges_until(hard_mute, 1'b1, 3, edges);
    check(edges >= 2 && edges <= 3, $sformatf("pa_fault after reset took %0d edges", edges));
    check(env_mute && rf_mute, "tx_mute after reset");
    tx_mute = 1'b0;
    pa_fault = 1'b0;
    irq_pending = 1'b0;
    repeat (5) @(posedge clk);
    #1ns;
    check(hard_mute && fault, "fault flag from after the reset not held");

    // reset clears a held flag
    $display("output_control_tb: reset with the flag held");
    @(negedge clk);
    rst_n = 1'b0;
    #1ns;
    check(!hard_mute && !fault, "held flag not cleared by reset");
    #50ns;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1ns;
    check(!hard_mute && !fault, "flag set after reset with the pin low");

    if (errors == 0) begin
      $display("output_control_tb: PASS");
    end else begin
      $display("output_control_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("output_control_tb: FAIL, watchdog");
    $finish;
  end

endmodule
