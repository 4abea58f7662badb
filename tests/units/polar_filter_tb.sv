// Phase unwrap and polar filter unit testbench
`timescale 1ns/1ps

module polar_filter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_mag = '0;
  logic [15:0] in_phase = '0;
  logic        unwrap_valid;
  logic [15:0] unwrap_mag;
  logic [23:0] unwrap_phase;
  logic        out_valid;
  logic [15:0] out_mag;
  logic [23:0] out_phase;

  phase_unwrap u_unwrap (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_mag      (in_mag),
    .in_phase    (in_phase),
    .out_valid   (unwrap_valid),
    .out_mag     (unwrap_mag),
    .out_phase   (unwrap_phase)
  );

  polar_filter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (unwrap_valid),
    .in_mag      (unwrap_mag),
    .in_phase    (unwrap_phase),
    .out_valid   (out_valid),
    .out_mag     (out_mag),
    .out_phase   (out_phase)
  );

  always #5 clk = ~clk;

  // expected results with the cycle they are due in
  int          cycle = 0;
  int          errors = 0;
  int          unwrap_seen = 0;
  int          filter_seen = 0;
  int          unwrap_due [$];
  logic [39:0] unwrap_expected [$];
  int          filter_due [$];
  logic [39:0] filter_expected [$];

  task automatic fail(input string text);
    if (errors < 10) $display("FAIL: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // compare mid-cycle
  always @(negedge clk) begin
    if (rst_n && unwrap_valid) begin
      if (unwrap_due.size() == 0) begin
        fail("unwrap result with nothing due");
      end else begin
        if (unwrap_due.pop_front() != cycle) fail("unwrap latency");
        if ({unwrap_mag, unwrap_phase} !== unwrap_expected.pop_front()) begin
          fail($sformatf("unwrap %h %h", unwrap_mag, unwrap_phase));
        end
        unwrap_seen++;
      end
    end
    if (rst_n && out_valid) begin
      if (filter_due.size() == 0) begin
        fail("filter result with nothing due");
      end else begin
        logic [39:0] expected;
        expected = filter_expected.pop_front();
        if (filter_due.pop_front() != cycle) fail("filter latency");
        if ({out_mag, out_phase} !== expected) begin
          fail($sformatf("filter %h %h, expected %h %h", out_mag, out_phase, expected[39:24], expected[23:0]));
        end
        filter_seen++;
        if (filter_seen % 1000 == 0) $display("%0d filter results checked", filter_seen);
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  string path;
  string line;
  int    fd;
  int    gap;
  int    samples = 0;
  logic [15:0] v_mag;
  logic [15:0] v_phase;
  logic [23:0] v_unwrap;
  logic [15:0] v_filt_mag;
  logic [23:0] v_filt_phase;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/polar_filter/vectors.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    $display("polar_filter_tb: vectors from %s", path);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 0) == "R") begin
        // reset with the last sample still in the filter
        rst_n = 1'b0;
        unwrap_due.delete();
        unwrap_expected.delete();
        filter_due.delete();
        filter_expected.delete();
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        $display("reset after %0d samples", samples);
        continue;
      end
      if ($sscanf(line, "D %h %h %d %h %h %h", v_mag, v_phase, gap, v_unwrap, v_filt_mag, v_filt_phase) != 6) begin
        fail({"unparsed: ", line});
        continue;
      end

      // one sample, then at least seven idle cycles
      in_valid = 1'b1;
      in_mag = v_mag;
      in_phase = v_phase;
      unwrap_due.push_back(cycle + 1);
      unwrap_expected.push_back({v_mag, v_unwrap});
      filter_due.push_back(cycle + 13);
      filter_expected.push_back({v_filt_mag, v_filt_phase});
      samples++;
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      repeat (7 + gap) @(posedge clk);
      #1;
    end
    $fclose(fd);
    repeat (20) @(posedge clk);

    if (filter_due.size() != 0) fail("results never came out");
    $display("%0d samples, %0d unwrap and %0d filter results, %0d errors",
             samples, unwrap_seen, filter_seen, errors);
    if (errors == 0 && samples > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
