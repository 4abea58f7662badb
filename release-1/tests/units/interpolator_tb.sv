// Interpolator unit testbench
`timescale 1ns/1ps

module interpolator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_start = 1'b0;
  logic        run = 1'b0;
  logic [31:0] cfg_step = 32'h1062_4DD3;
  logic        cfg_loop_en = 1'b0;
  logic [3:0]  cfg_loop_kp = 4'd4;
  logic [3:0]  cfg_loop_ki = 4'd10;
  logic [3:0]  cfg_fill_target = 4'd8;
  logic        fifo_empty = 1'b1;
  logic [31:0] fifo_data = '0;
  logic [4:0]  fifo_fill = '0;
  logic        fifo_rd;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        underflow;
  logic        sample_taken;
  logic [31:0] step_now;

  interpolator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .slot_start      (slot_start),
    .run             (run),
    .cfg_step        (cfg_step),
    .cfg_loop_en     (cfg_loop_en),
    .cfg_loop_kp     (cfg_loop_kp),
    .cfg_loop_ki     (cfg_loop_ki),
    .cfg_fill_target (cfg_fill_target),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_data),
    .fifo_fill       (fifo_fill),
    .fifo_rd         (fifo_rd),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .underflow       (underflow),
    .sample_taken    (sample_taken),
    .step_now        (step_now)
  );

  always #5 clk = ~clk;

  // link FIFO read side: words, with bit 32 marking an empty entry
  logic [32:0] queue [$];
  int          lost = 0;

  task automatic refresh();
    int count;
    count = 0;
    while (count < queue.size() && !queue[count][32] && count < 16) count++;
    fifo_fill = 5'(count);
    fifo_empty = queue.size() == 0 || queue[0][32];
    fifo_data = (queue.size() == 0) ? '0 : queue[0][31:0];
  endtask

  task automatic arrive(input logic [32:0] entry);
    queue.push_back(entry);
    refresh();
  endtask

  // one cycle: look at the outputs mid-cycle, then act on the edge
  int  errors = 0;
  int  slot = -1;
  int  pops_in_slot = 0;
  int  under_in_slot = 0;
  int  taken_in_slot = 0;
  bit  have_output = 1'b0;
  logic [15:0] seen_i;
  logic [15:0] seen_q;
  int  valid_in_slot = 0;
  logic [31:0] step_seen;

  task automatic fail(input string text);
    if (errors < 10) $display("FAIL: slot %0d: %s", slot, text);
    errors++;
  endtask

  task automatic cycle_step(input int index);
    bit pop;
    bit gap;
    @(negedge clk);
    pop = fifo_rd;
    gap = underflow && queue.size() != 0 && queue[0][32];
    if (fifo_rd && fifo_empty) fail("fifo_rd while empty");
    if (sample_taken != fifo_rd) fail("sample_taken differs from fifo_rd");
    if (underflow && !fifo_empty) fail("underflow with a word present");
    under_in_slot += int'(underflow);
    taken_in_slot += int'(sample_taken);
    if (out_valid) begin
      if (index != 2) fail($sformatf("out_valid in cycle %0d", index));
      valid_in_slot++;
      seen_i = out_i;
      seen_q = out_q;
      have_output = 1'b1;
    end
    if (index == 0) step_seen = step_now;
    @(posedge clk);
    #1;
    if (pop || gap) void'(queue.pop_front());
    refresh();
  endtask

  // expected values of the slot before
  logic [15:0] exp_i;
  logic [15:0] exp_q;
  int          exp_under;
  int          exp_taken;
  logic [31:0] exp_step;
  bit          have_expected = 1'b0;
  bit          replaying = 1'b0;

  task automatic run_slot(input bit slot_run);
    slot++;
    run = slot_run;
    slot_start = 1'b1;
    under_in_slot = 0;
    taken_in_slot = 0;
    valid_in_slot = 0;
    have_output = 1'b0;
    cycle_step(0);
    slot_start = 1'b0;
    for (int c = 1; c < 8; c++) cycle_step(c);
    if (valid_in_slot != 1) fail($sformatf("%0d out_valid pulses", valid_in_slot));
    if (have_expected) begin
      if (have_output && (seen_i !== exp_i || seen_q !== exp_q)) begin
        fail($sformatf("out %h %h, expected %h %h", seen_i, seen_q, exp_i, exp_q));
      end
      if (step_seen !== exp_step) fail($sformatf("step_now %h, expected %h", step_seen, exp_step));
    end else if (replaying && have_output && (seen_i !== '0 || seen_q !== '0)) begin
      fail("output before the first slot is not zero");
    end
  endtask

  // vectors
  string path;
  string line;
  int    fd;
  int    fields;
  logic  v_run;
  logic  v_loop;
  logic [3:0] v_kp;
  logic [3:0] v_ki;
  logic [3:0] v_target;
  logic [31:0] v_step;
  logic [15:0] v_i;
  logic [15:0] v_q;
  int    v_under;
  int    v_taken;
  logic [31:0] v_step_now;
  logic [31:0] v_word;

  task automatic replay();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 0) == "W") begin
        if ($sscanf(line, "W %h", v_word) != 1) fail({"unparsed: ", line});
        arrive({1'b0, v_word});
      end else if (line.substr(0, 0) == "G") begin
        arrive({1'b1, 32'd0});
      end else if (line.substr(0, 0) == "S") begin
        fields = $sscanf(line, "S %d %d %d %d %d %h %h %h %d %d %h", v_run, v_loop, v_kp, v_ki,
                         v_target, v_step, v_i, v_q, v_under, v_taken, v_step_now);
        if (fields != 11) fail({"unparsed: ", line});
        cfg_loop_en = v_loop;
        cfg_loop_kp = v_kp;
        cfg_loop_ki = v_ki;
        cfg_fill_target = v_target;
        cfg_step = v_step;
        run_slot(v_run);
        if (under_in_slot != v_under) fail($sformatf("underflow %0d, expected %0d", under_in_slot, v_under));
        if (taken_in_slot != v_taken) fail($sformatf("sample_taken %0d, expected %0d", taken_in_slot, v_taken));
        exp_i = v_i;
        exp_q = v_q;
        exp_step = v_step_now;
        have_expected = 1'b1;
        if (slot % 2000 == 0) $display("slot %0d, %0d words left, %0d errors", slot, queue.size(), errors);
      end else begin
        fail({"unparsed: ", line});
      end
    end
    $fclose(fd);

    // last slot's output
    run_slot(1'b0);
  endtask

  // rate loop against a source offset by a given number of ppm
  int    offset_ppm = 5000;
  real   period_slots;
  real   next_word;
  int    underflows = 0;
  real   step_sum = 0.0;
  int    step_count = 0;
  int    fill_min = 99;
  int    fill_max = -1;
  int    all_min = 99;
  int    all_max = -1;
  int    all_underflows = 0;

  task automatic loop_run();
    cfg_loop_en = 1'b1;
    cfg_loop_kp = 4'd4;
    cfg_loop_ki = 4'd10;
    cfg_fill_target = 4'd8;
    cfg_step = 32'h1062_4DD3;
    for (int k = 0; k < 8; k++) arrive({1'b0, 32'h0001_0001});
    period_slots = 62.5 / (1.0 + offset_ppm * 1.0e-6);
    next_word = 20.0;
    $display("rate loop: source offset %0d ppm", offset_ppm);
    for (int s = 0; s < 500000; s++) begin
      while (next_word <= s) begin
        if (fifo_fill < 5'd16) begin
          arrive({1'b0, 32'h0001_0001});
        end else begin
          lost++;
        end
        next_word += period_slots;
      end
      run_slot(1'b1);
      all_underflows += under_in_slot;
      if (int'(fifo_fill) < all_min) all_min = int'(fifo_fill);
      if (int'(fifo_fill) > all_max) all_max = int'(fifo_fill);
      if (s >= 250000) begin
        underflows += under_in_slot;
        step_sum += real'(step_seen);
        step_count++;
        if (int'(fifo_fill) < fill_min) fill_min = int'(fifo_fill);
        if (int'(fifo_fill) > fill_max) fill_max = int'(fifo_fill);
      end
      if (s % 50000 == 0) $display("slot %0d: fill %0d, step_now %h", s, fifo_fill, step_now);
    end
    $display("whole run: fill %0d to %0d, %0d underflows", all_min, all_max, all_underflows);
    $display("last 20 ms: fill %0d to %0d, %0d underflows, %0d words lost, mean step offset %.0f ppm",
             fill_min, fill_max, underflows, lost,
             (step_sum / step_count / real'(32'h1062_4DD3) - 1.0) * 1.0e6);
    if (underflows != 0 || lost != 0) fail("the FIFO ran dry or overflowed after settling");
    if (fill_min < 7 || fill_max > 10) fail("fill strayed from the target");
    if ((step_sum / step_count / real'(32'h1062_4DD3) - 1.0) * 1.0e6 > offset_ppm + 100 ||
        (step_sum / step_count / real'(32'h1062_4DD3) - 1.0) * 1.0e6 < offset_ppm - 100) begin
      fail("mean step does not follow the source");
    end
  endtask

  initial begin
    refresh();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    if ($value$plusargs("loop_ppm=%d", offset_ppm)) begin
      loop_run();
    end else begin
      if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/interpolator/loop_off.txt";
      $display("interpolator_tb: vectors from %s", path);
      replaying = 1'b1;
      replay();
    end

    $display("%0d slots, %0d errors", slot + 1, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
