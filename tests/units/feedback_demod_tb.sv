// Feedback demodulator unit testbench
// verilator lint_off INITIALDLY
`timescale 1ns/1ps

module feedback_demod_tb #(
  parameter int STAGES = 16
);

  localparam int POLAR_LATENCY = 3 + (STAGES + 1) / 2;
  localparam int LATENCY_MIN = 35 + POLAR_LATENCY;
  localparam int LATENCY_MAX = LATENCY_MIN + 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [31:0] cfg_carrier_w = '0;
  logic [15:0] cfg_fb_phase = '0;
  logic        fifo_empty = 1'b1;
  logic [14:0] fifo_data = '0;
  logic        fifo_rd;
  logic        raw_valid;
  logic [13:0] raw_sample;
  logic        overrange;
  logic        out_valid;
  logic [15:0] out_mag;
  logic [15:0] out_phase;

  feedback_demod #(.STAGES(STAGES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .run           (run),
    .cfg_carrier_w (cfg_carrier_w),
    .cfg_fb_phase  (cfg_fb_phase),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_data),
    .fifo_rd       (fifo_rd),
    .raw_valid     (raw_valid),
    .raw_sample    (raw_sample),
    .overrange     (overrange),
    .out_valid     (out_valid),
    .out_mag       (out_mag),
    .out_phase     (out_phase)
  );

  always #5 clk = ~clk;

  // stimulus: segments, each after a reset, of samples offered to the FIFO port
  int          seg_first [$];
  int          seg_count [$];
  logic [31:0] seg_carrier [$];
  logic [15:0] seg_phase [$];
  int          seg_quiet [$];
  int          seg_reset [$];
  int          smp_gap [$];
  logic [13:0] smp_code [$];
  logic        smp_ovr [$];
  logic        smp_run [$];

  // expected results, per segment
  int          exp_first [$];
  int          exp_count [$];
  logic [15:0] exp_i [$];
  logic [15:0] exp_q [$];
  logic [15:0] exp_mag [$];
  logic [15:0] exp_phase [$];

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 12) $display("FAIL: %s", message);
    errors++;
  endtask

  task automatic load_stimulus(input string path);
    int fd;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    int c;
    int d;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 0) == "S" && $sscanf(line, "S %h %h %d %d", a, b, c, d) == 4) begin
        if (seg_first.size() > 0) seg_count.push_back(smp_gap.size() - seg_first[$]);
        seg_first.push_back(smp_gap.size());
        seg_carrier.push_back(a);
        seg_phase.push_back(b[15:0]);
        seg_quiet.push_back(c);
        seg_reset.push_back(d);
      end else if (line.substr(0, 0) == "D" && $sscanf(line, "D %d %h %d %d", c, a, b, d) == 4) begin
        smp_gap.push_back(c);
        smp_code.push_back(a[13:0]);
        smp_ovr.push_back(b[0]);
        smp_run.push_back(d[0]);
      end else begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $finish;
      end
    end
    seg_count.push_back(smp_gap.size() - seg_first[$]);
    $fclose(fd);
  endtask

  task automatic load_expected(input string path);
    int fd;
    string line;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;
    int n;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 0) == "S" && $sscanf(line, "S %d", n) == 1) begin
        exp_first.push_back(exp_i.size());
        exp_count.push_back(n);
      end else if (line.substr(0, 0) == "E" && $sscanf(line, "E %h %h %h %h", a, b, c, d) == 4) begin
        exp_i.push_back(a);
        exp_q.push_back(b);
        exp_mag.push_back(c);
        exp_phase.push_back(d);
      end else begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // checks at every edge
  int          cycle = 0;
  int          segment = -1;
  int          next_iq = 0;
  int          next_out = 0;
  int          checked = 0;
  logic        popped_last = 1'b0;
  logic [13:0] pop_code [$];
  logic        pop_ovr [$];
  int          kept = 0;
  int          group_cycle [$];
  int          latency_low = 1 << 30;
  int          latency_high = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // FIFO port: never a pop while empty, in reset or in two cycles running
    if (fifo_rd && (fifo_empty || !rst_n)) fail($sformatf("pop while empty or in reset at cycle %0d", cycle));
    if (fifo_rd && popped_last) fail($sformatf("pops in two cycles running at cycle %0d", cycle));
    popped_last <= fifo_rd;

    // every pop shows on the raw outputs one cycle later
    if (raw_valid) begin
      if (pop_code.size() == 0) begin
        fail($sformatf("raw_valid without a pop at cycle %0d", cycle));
      end else begin
        logic [13:0] code;
        logic        ovr;
        code = pop_code.pop_front();
        ovr = pop_ovr.pop_front();
        if (raw_sample !== code || overrange !== ovr) begin
          fail($sformatf("raw %h ovr %b, expected %h %b", raw_sample, overrange, code, ovr));
        end
      end
    end else if (overrange) begin
      fail("overrange without raw_valid");
    end
    if (fifo_rd && rst_n) begin
      pop_code.push_back(fifo_data[13:0]);
      pop_ovr.push_back(fifo_data[14]);
      if (run) begin
        kept++;
        if (kept % 16 == 0) group_cycle.push_back(cycle);
      end
    end

    // I and Q into the polar converter
    if (dut.filtered_valid && segment >= 0) begin
      if (next_iq >= exp_count[segment]) begin
        fail("more filter outputs than expected");
      end else begin
        int k;
        k = exp_first[segment] + next_iq;
        if (dut.filtered_i !== exp_i[k] || dut.filtered_q !== exp_q[k]) begin
          fail($sformatf("segment %0d output %0d: I %h Q %h, expected %h %h",
                         segment, next_iq, dut.filtered_i, dut.filtered_q, exp_i[k], exp_q[k]));
        end
      end
      next_iq++;
    end

    // magnitude and phase, and the latency from the group's last pop
    if (out_valid && segment >= 0) begin
      if (next_out >= exp_count[segment]) begin
        fail("more outputs than expected");
      end else begin
        int k;
        k = exp_first[segment] + next_out;
        if (out_mag !== exp_mag[k] || out_phase !== exp_phase[k]) begin
          fail($sformatf("segment %0d output %0d: mag %h phase %h, expected %h %h",
                         segment, next_out, out_mag, out_phase, exp_mag[k], exp_phase[k]));
        end
      end
      if (group_cycle.size() == 0) begin
        fail("out_valid with no group in flight");
      end else begin
        int latency;
        latency = cycle - group_cycle.pop_front();
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        if (latency < LATENCY_MIN || latency > LATENCY_MAX) begin
          fail($sformatf("latency %0d outside %0d to %0d", latency, LATENCY_MIN, LATENCY_MAX));
        end
      end
      next_out++;
      checked++;
      if (checked % 250 == 0) $display("checked %0d outputs", checked);
    end
    if (out_valid && !rst_n) fail("out_valid in reset");
  end

  // offer one sample and wait for its pop
  task automatic offer(input int index);
    repeat (smp_gap[index]) @(posedge clk);
    #1;
    fifo_empty = 1'b0;
    fifo_data = {smp_ovr[index], smp_code[index]};
    run = smp_run[index];
    do @(posedge clk); while (!fifo_rd);
    #1;
    fifo_empty = 1'b1;
    fifo_data = 15'h5A5A;
  endtask

  string stimulus_path;
  string expected_path;
  int    wait_cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "tests/cases/feedback_demod/stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "tests/cases/feedback_demod/expected.txt";
    load_stimulus(stimulus_path);
    load_expected(expected_path);
    $display("feedback_demod_tb: STAGES %0d, %0d segments, %0d samples, %0d expected outputs",
             STAGES, seg_first.size(), smp_gap.size(), exp_i.size());
    if (exp_first.size() != seg_first.size()) begin
      $display("FAIL: stimulus and expected files disagree on the segments");
      $finish;
    end

    for (int s = 0; s < seg_first.size(); s++) begin
      // reset with whatever is in flight, then the first sample right after it
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      cfg_carrier_w = seg_carrier[s];
      cfg_fb_phase = seg_phase[s];
      repeat (seg_reset[s]) @(posedge clk);
      if (s > 0) begin
        $display("segment %0d: %0d of %0d outputs before the reset, %0d cut off",
                 segment, next_out, exp_count[segment], exp_count[segment] - next_out);
      end
      segment = s;
      next_iq = 0;
      next_out = 0;
      kept = 0;
      group_cycle.delete();
      pop_code.delete();
      pop_ovr.delete();
      fifo_empty = 1'b0;
      fifo_data = {smp_ovr[seg_first[s]], smp_code[seg_first[s]]};
      run = smp_run[seg_first[s]];
      #1;
      rst_n = 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge clk);
        wait_cycles++;
      end while (!fifo_rd);
      if (wait_cycles != 2) fail($sformatf("first pop %0d cycles after the reset, expected 2", wait_cycles));
      #1;
      fifo_empty = 1'b1;
      for (int n = seg_first[s] + 1; n < seg_first[s] + seg_count[s]; n++) begin
        offer(n);
      end
      repeat (seg_quiet[s]) @(posedge clk);
      if (seg_quiet[s] > LATENCY_MAX + 32 && next_out != exp_count[s]) begin
        fail($sformatf("segment %0d: %0d outputs, expected %0d", s, next_out, exp_count[s]));
      end
    end
    $display("segment %0d: %0d of %0d outputs", segment, next_out, exp_count[segment]);

    $display("checked %0d outputs, latency %0d to %0d cycles, %0d errors",
             checked, latency_low, latency_high, errors);
    if (errors == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
