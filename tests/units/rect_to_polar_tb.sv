// Rect-to-polar unit testbench
// verilator lint_off INITIALDLY
`timescale 1ns/1ps

module rect_to_polar_tb #(
  parameter int STAGES = 16
);

  localparam int LATENCY = 3 + (STAGES + 1) / 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic [15:0] out_mag;
  logic [15:0] out_phase;

  rect_to_polar #(.STAGES(STAGES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (out_valid),
    .out_mag     (out_mag),
    .out_phase   (out_phase)
  );

  always #5 clk = ~clk;

  // vectors
  logic [15:0] vec_i [$];
  logic [15:0] vec_q [$];
  logic [15:0] vec_mag [$];
  logic [15:0] vec_phase [$];

  task automatic load(input string path);
    int fd;
    string line;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h", a, b, c, d) != 4) begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $finish;
      end
      vec_i.push_back(a);
      vec_q.push_back(b);
      vec_mag.push_back(c);
      vec_phase.push_back(d);
    end
    $fclose(fd);
  endtask

  // expected results in flight
  int          cycle = 0;
  int          exp_cycle [$];
  logic [15:0] exp_mag [$];
  logic [15:0] exp_phase [$];
  int          checked = 0;
  int          errors = 0;

  logic        track = 1'b0;
  logic [15:0] next_mag = '0;
  logic [15:0] next_phase = '0;

  // compare what leaves, then note what enters at this edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (exp_cycle.size() == 0) begin
        $display("FAIL: out_valid with nothing in flight at cycle %0d", cycle);
        errors++;
      end else begin
        int in_cycle;
        logic [15:0] mag;
        logic [15:0] phase;
        in_cycle = exp_cycle.pop_front();
        mag = exp_mag.pop_front();
        phase = exp_phase.pop_front();
        if (cycle - in_cycle != LATENCY) begin
          $display("FAIL: latency %0d, expected %0d", cycle - in_cycle, LATENCY);
          errors++;
        end
        if (out_mag !== mag || out_phase !== phase) begin
          if (errors < 10) begin
            $display("FAIL: sample %0d: mag %h phase %h, expected %h %h",
                     checked, out_mag, out_phase, mag, phase);
          end
          errors++;
        end
        checked++;
        if (checked % 4000 == 0) $display("checked %0d results", checked);
      end
    end
    if (in_valid && track && rst_n) begin
      exp_cycle.push_back(cycle);
      exp_mag.push_back(next_mag);
      exp_phase.push_back(next_phase);
    end
  end

  // Drive the inputs 1 ns after the edge. A change on the edge itself
  // races the stage clocks, which the clock gates delay by a delta cycle.
  task automatic next_edge();
    @(posedge clk);
    #1ns;
  endtask

  // drive one sample, with a gap now and then
  task automatic drive(input int index, input bit gaps);
    if (gaps && $urandom_range(0, 3) == 0) begin
      in_valid <= 1'b0;
      next_edge();
    end
    in_valid <= 1'b1;
    in_i <= vec_i[index];
    in_q <= vec_q[index];
    track <= 1'b1;
    next_mag <= vec_mag[index];
    next_phase <= vec_phase[index];
    next_edge();
    in_valid <= 1'b0;
  endtask

  string path;
  int    half;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/rect_to_polar/stages%0d.txt", STAGES);
    end
    load(path);
    $display("rect_to_polar_tb: STAGES %0d, latency %0d, %0d vectors from %s",
             STAGES, LATENCY, vec_i.size(), path);
    half = vec_i.size() / 2;

    repeat (3) next_edge();
    rst_n <= 1'b1;
    next_edge();

    // first half back to back
    for (int n = 0; n < half; n++) begin
      drive(n, 1'b0);
    end
    repeat (LATENCY + 2) next_edge();
    $display("back-to-back half done");

    // reset with samples in flight: those are lost
    track <= 1'b0;
    for (int n = 0; n < 5; n++) begin
      in_valid <= 1'b1;
      in_i <= vec_i[n];
      in_q <= vec_q[n];
      next_edge();
    end
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    next_edge();
    if (out_valid !== 1'b0) begin
      $display("FAIL: out_valid high during reset");
      errors++;
    end
    rst_n <= 1'b1;
    for (int n = 0; n < LATENCY + 2; n++) begin
      next_edge();
      if (out_valid !== 1'b0) begin
        $display("FAIL: out_valid after reset with nothing in flight");
        errors++;
      end
    end
    $display("reset in flight done");

    // second half with gaps, the first sample in the first cycle after reset
    rst_n <= 1'b0;
    next_edge();
    rst_n <= 1'b1;
    for (int n = half; n < vec_i.size(); n++) begin
      drive(n, n != half);
    end
    repeat (LATENCY + 2) next_edge();

    if (exp_cycle.size() != 0) begin
      $display("FAIL: %0d results never came out", exp_cycle.size());
      errors++;
    end
    $display("checked %0d results, %0d errors", checked, errors);
    if (errors == 0 && checked == vec_i.size()) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
