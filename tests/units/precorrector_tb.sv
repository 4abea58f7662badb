// Precorrector unit testbench
module precorrector_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_start;
  logic        in_valid = 1'b0;
  logic [15:0] in_mag = '0;
  logic [23:0] in_phase = '0;
  logic        correct_en = 1'b0;
  logic        bist_active = 1'b0;
  logic        cmd_swap = 1'b0;
  logic        engine_busy = 1'b0;
  logic        active_table;
  logic        swap_pending;
  logic        swap_done;
  logic        t0a_men;
  logic        t0a_ren;
  logic [8:0]  t0a_addr;
  logic [31:0] t0a_dout;
  logic        t1a_men;
  logic        t1a_ren;
  logic [8:0]  t1a_addr;
  logic [31:0] t1a_dout;
  logic        out_valid;
  logic [15:0] out_env;
  logic [23:0] out_phase;

  always #5 clk = ~clk;

  // slot counter, cleared by reset like the clock block's
  logic [2:0] slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  assign slot_start = rst_n && slot_count == 3'd0;

  precorrector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .slot_start   (slot_start),
    .in_valid     (in_valid),
    .in_mag       (in_mag),
    .in_phase     (in_phase),
    .correct_en   (correct_en),
    .bist_active  (bist_active),
    .cmd_swap     (cmd_swap),
    .engine_busy  (engine_busy),
    .active_table (active_table),
    .swap_pending (swap_pending),
    .swap_done    (swap_done),
    .t0a_men      (t0a_men),
    .t0a_ren      (t0a_ren),
    .t0a_addr     (t0a_addr),
    .t0a_dout     (t0a_dout),
    .t1a_men      (t1a_men),
    .t1a_ren      (t1a_ren),
    .t1a_addr     (t1a_addr),
    .t1a_dout     (t1a_dout),
    .out_valid    (out_valid),
    .out_env      (out_env),
    .out_phase    (out_phase)
  );

  sram_port_model #(.WORDS(512), .WIDTH(32)) u_table0 (
    .clk  (clk),
    .men  (t0a_men),
    .wen  (1'b0),
    .ren  (t0a_ren),
    .addr (t0a_addr),
    .din  (32'd0),
    .dout (t0a_dout)
  );

  sram_port_model #(.WORDS(512), .WIDTH(32)) u_table1 (
    .clk  (clk),
    .men  (t1a_men),
    .wen  (1'b0),
    .ren  (t1a_ren),
    .addr (t1a_addr),
    .din  (32'd0),
    .dout (t1a_dout)
  );

  // vectors
  localparam int SAMPLES = 480;

  logic [31:0] table0_words [512];
  logic [31:0] table1_words [512];
  logic [87:0] vectors [SAMPLES];
  string       cases;
  int          errors = 0;
  int          checked = 0;

  // expected outputs and reads, in order
  logic [39:0] expected_out [$];
  logic [9:0]  expected_reads [$];

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at %0t: %s", $time, message);
    end
  endfunction

  // check outputs and every port A access as the edge samples them
  always @(posedge clk) begin
    if (rst_n) begin
      if (t0a_men && t1a_men) begin
        error("both tables enabled");
      end
      if (t0a_men != t0a_ren || t1a_men != t1a_ren) begin
        error("men and ren differ");
      end
      if (t0a_men || t1a_men) begin
        if (bist_active) begin
          error("table read while bist_active");
        end
        if (expected_reads.size() == 0) begin
          error($sformatf("unexpected read of table %0d entry %0d", t1a_men, t1a_men ? t1a_addr : t0a_addr));
        end else begin
          logic [9:0] want;
          logic [9:0] got;
          want = expected_reads.pop_front();
          got  = {t1a_men, t1a_men ? t1a_addr : t0a_addr};
          if (got != want) begin
            error($sformatf("read table %0d entry %0d, expected table %0d entry %0d", got[9], got[8:0], want[9], want[8:0]));
          end
        end
      end
      if (out_valid) begin
        if (expected_out.size() == 0) begin
          error("unexpected out_valid");
        end else begin
          logic [39:0] want;
          want = expected_out.pop_front();
          checked++;
          if ({out_env, out_phase} != want) begin
            error($sformatf("output env %h phase %h, expected env %h phase %h", out_env, out_phase, want[39:24], want[23:0]));
          end
        end
      end
    end
  end

  // wait for the falling edge inside the slot cycle given
  task automatic wait_offset(int offset);
    do begin
      @(negedge clk);
    end while (slot_count != 3'(offset));
  endtask

  // drive one sample in the current cycle
  task automatic drive(logic [15:0] magnitude, logic [23:0] phase, logic enable);
    in_valid   = 1'b1;
    in_mag     = magnitude;
    in_phase   = phase;
    correct_en = enable;
    @(negedge clk);
    in_valid   = 1'b0;
    correct_en = 1'b0;
  endtask

  // drive a vector at the slot offset given, or at once for -1, and queue
  // what it must do
  task automatic send_vector(int index, int offset);
    logic [7:0]  flags;
    logic [15:0] magnitude;
    logic [8:0]  entry;
    flags     = vectors[index][87:80];
    magnitude = vectors[index][79:64];
    entry     = magnitude[15:7];
    if (offset >= 0) begin
      wait_offset(offset);
    end
    if (flags[0]) begin
      expected_reads.push_back({flags[1], entry});
      expected_reads.push_back({flags[1], entry == 9'd511 ? entry : entry + 9'd1});
    end
    expected_out.push_back(vectors[index][39:0]);
    drive(magnitude, vectors[index][63:40], flags[0]);
  endtask

  task automatic drain();
    repeat (16) @(negedge clk);
    if (expected_out.size() != 0 || expected_reads.size() != 0) begin
      error($sformatf("%0d outputs and %0d reads still expected", expected_out.size(), expected_reads.size()));
      expected_out.delete();
      expected_reads.delete();
    end
  endtask

  task automatic pulse_swap();
    cmd_swap = 1'b1;
    @(negedge clk);
    cmd_swap = 1'b0;
  endtask

  task automatic expect_state(logic active, logic pending, logic done, string where);
    if (active_table !== active || swap_pending !== pending || swap_done !== done) begin
      error($sformatf("%s: active %b pending %b done %b, expected %b %b %b", where, active_table, swap_pending, swap_done, active, pending, done));
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < 512; i++) begin
      u_table0.memory[i] = table0_words[i];
      u_table1.memory[i] = table1_words[i];
    end
  endtask

  int block_start [4] = '{0, 160, 320, 480};

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/precorrector";
    end
    $readmemh({cases, "/table0.hex"}, table0_words);
    $readmemh({cases, "/table1.hex"}, table1_words);
    $readmemh({cases, "/samples.hex"}, vectors);
    load_tables();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    expect_state(1'b0, 1'b0, 1'b0, "after reset");

    // block 0: table 0, samples at offset 2
    $display("precorrector_tb: stream of %0d samples on table 0, offset 2", block_start[1]);
    for (int i = block_start[0]; i < block_start[1]; i++) begin
      send_vector(i, 2);
    end
    drain();
    $display("  %0d outputs checked, %0d errors", checked, errors);

    // swap held while the engine is busy
    $display("precorrector_tb: swap held during engine_busy");
    wait_offset(3);
    engine_busy = 1'b1;
    @(negedge clk);
    pulse_swap();
    expect_state(1'b0, 1'b1, 1'b0, "request while busy");
    repeat (3) begin
      wait_offset(1);
      expect_state(1'b0, 1'b1, 1'b0, "held while busy");
    end
    wait_offset(5);
    engine_busy = 1'b0;
    wait_offset(0);
    expect_state(1'b0, 1'b1, 1'b0, "slot_start after busy");
    @(negedge clk);
    expect_state(1'b1, 1'b0, 1'b1, "slot boundary after busy");
    @(negedge clk);
    expect_state(1'b1, 1'b0, 1'b0, "after swap_done");

    // block 1: table 1, offset 7; the last sample's reads straddle a swap
    $display("precorrector_tb: stream on table 1, offset 7, swap between the reads of the last sample");
    for (int i = block_start[1]; i < block_start[2] - 1; i++) begin
      send_vector(i, 7);
    end
    wait_offset(2);
    pulse_swap();
    send_vector(block_start[2] - 1, 7);
    expect_state(1'b1, 1'b1, 1'b0, "swap pending at the straddling sample");
    @(negedge clk);
    expect_state(1'b0, 1'b0, 1'b1, "swap between the two reads");

    // block 2: table 0 again, offset 7
    $display("precorrector_tb: stream on table 0 after the swap");
    for (int i = block_start[2]; i < block_start[3]; i++) begin
      send_vector(i, 7);
    end
    drain();
    $display("  %0d outputs checked, %0d errors", checked, errors);

    // a request in a slot_start cycle waits a slot; repeats merge
    $display("precorrector_tb: request timing and merging");
    wait_offset(0);
    pulse_swap();
    expect_state(1'b0, 1'b1, 1'b0, "request in slot_start cycle");
    pulse_swap();
    pulse_swap();
    wait_offset(0);
    pulse_swap();
    expect_state(1'b1, 1'b0, 1'b1, "merged swap taken at the next slot");
    repeat (16) @(negedge clk);
    expect_state(1'b1, 1'b0, 1'b0, "merged requests give one swap");
    wait_offset(3);
    pulse_swap();
    wait_offset(1);
    expect_state(1'b0, 1'b0, 1'b1, "swap back to table 0");

    // correction off reads nothing and passes the sample
    $display("precorrector_tb: correct_en off and bist_active");
    wait_offset(4);
    expected_out.push_back({16'd65450, 24'h123456});
    drive(16'd65450, 24'h123456, 1'b0);

    // bist_active bypasses and blocks reads, also when it rises mid-sample
    bist_active = 1'b1;
    wait_offset(4);
    expected_out.push_back({16'd40000, 24'hABCDEF});
    drive(16'd40000, 24'hABCDEF, 1'b1);
    bist_active = 1'b0;
    wait_offset(4);
    expected_reads.push_back({1'b0, 9'd312});
    expected_out.push_back({16'd40000, 24'h000001});
    drive(16'd40000, 24'h000001, 1'b1);
    @(negedge clk);
    bist_active = 1'b1;
    @(negedge clk);
    bist_active = 1'b0;
    drain();

    // reset in mid-traffic, then a sample in the first cycle after it
    $display("precorrector_tb: reset in mid-traffic");
    wait_offset(3);
    pulse_swap();
    wait_offset(4);
    expected_reads.push_back({1'b1, 9'd3});
    expected_reads.push_back({1'b1, 9'd4});
    drive(16'd400, 24'd0, 1'b1);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    expect_state(1'b0, 1'b0, 1'b0, "in reset");
    if (out_valid) begin
      error("out_valid in reset");
    end
    rst_n = 1'b1;
    send_vector(block_start[0] + 20, -1);
    drain();

    $display("precorrector_tb: %0d outputs checked, reads %0d and %0d", checked, u_table0.reads, u_table1.reads);
    if (errors == 0 && checked == SAMPLES + 4) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
