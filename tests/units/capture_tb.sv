// Capture unit testbench
// verilator lint_off INITIALDLY
`timescale 1ns/1ps

module capture_tb;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  cfg_ref_sel = '0;
  logic [1:0]  cfg_fb_sel = '0;
  logic        cmd_arm = 1'b0;
  logic        bist_active = 1'b0;
  logic        iq_valid = 1'b0;
  logic [15:0] iq_i = '0;
  logic [15:0] iq_q = '0;
  logic        filt_valid = 1'b0;
  logic [15:0] filt_mag = '0;
  logic [15:0] filt_phase = '0;
  logic        pc_valid = 1'b0;
  logic [15:0] pc_env = '0;
  logic [15:0] pc_phase = '0;
  logic        raw_valid = 1'b0;
  logic [13:0] raw_sample = '0;
  logic        raw_ovr = 1'b0;
  logic        fb_valid = 1'b0;
  logic [15:0] fb_mag = '0;
  logic [15:0] fb_phase = '0;
  logic        cap_req = 1'b0;
  logic [10:0] cap_addr = '0;
  logic        cap_ack;
  logic [31:0] cap_rdata;
  logic        cra_men;
  logic        cra_wen;
  logic [9:0]  cra_addr;
  logic [31:0] cra_din;
  logic        crb_men;
  logic        crb_ren;
  logic [9:0]  crb_addr;
  logic [31:0] crb_dout;
  logic        cfa_men;
  logic        cfa_wen;
  logic [9:0]  cfa_addr;
  logic [31:0] cfa_din;
  logic        cfb_men;
  logic        cfb_ren;
  logic [9:0]  cfb_addr;
  logic [31:0] cfb_dout;
  logic        busy;
  logic        done;
  int          ref_collisions;
  int          fb_collisions;

  capture dut (.*);

  capture_sram_model #(.BUFFER(0)) u_capref (
    .clk        (clk),
    .a_men      (cra_men),
    .a_wen      (cra_wen),
    .a_addr     (cra_addr),
    .a_din      (cra_din),
    .b_men      (crb_men),
    .b_ren      (crb_ren),
    .b_addr     (crb_addr),
    .b_dout     (crb_dout),
    .collisions (ref_collisions)
  );

  capture_sram_model #(.BUFFER(1)) u_capfb (
    .clk        (clk),
    .a_men      (cfa_men),
    .a_wen      (cfa_wen),
    .a_addr     (cfa_addr),
    .a_din      (cfa_din),
    .b_men      (cfb_men),
    .b_ren      (cfb_ren),
    .b_addr     (cfb_addr),
    .b_dout     (cfb_dout),
    .collisions (fb_collisions)
  );

  always #5 clk = ~clk;

  // vectors: inputs and expected flags per cycle, data checks in order
  logic [15:0] cyc_ctrl [$];
  logic [10:0] cyc_addr [$];
  logic [7:0]  cyc_flags [$];
  string       events [$];

  task automatic load(input string cycles_path, input string events_path);
    int fd;
    string line;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    fd = $fopen(cycles_path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", cycles_path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h", a, b, c) != 3) begin
        $display("FAIL: unparsed line in %s: %s", cycles_path, line);
        $finish;
      end
      cyc_ctrl.push_back(a);
      cyc_addr.push_back(b[10:0]);
      cyc_flags.push_back(c[7:0]);
    end
    $fclose(fd);
    fd = $fopen(events_path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", events_path);
      $finish;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      events.push_back(line);
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] source_word(input int source, input int cycle);
    return 32'((cycle + 1) * 32'd2654435761 + source * 32'd2246822519);
  endfunction

  int errors = 0;
  int reads = 0;
  int writes = 0;

  task automatic fail(input string message);
    if (errors < 12) $display("FAIL: %s", message);
    errors++;
  endtask

  // take the next data check and compare it with what the unit shows
  task automatic check_event(input string kind, input int buffer, input logic [9:0] address,
                             input logic [31:0] data, input int cycle);
    string line;
    string got;
    int    want_buffer;
    logic [31:0] want_address;
    logic [31:0] want_data;
    if (events.size() == 0) begin
      fail($sformatf("cycle %0d: %s with no check left", cycle, kind));
      return;
    end
    line = events.pop_front();
    got = line.substr(0, 0);
    if (got != kind) begin
      fail($sformatf("cycle %0d: %s, expected the check %s", cycle, kind, line));
    end else if (kind == "A") begin
      void'($sscanf(line, "A %h", want_data));
      if (data !== want_data) fail($sformatf("cycle %0d: read data %h, expected %h", cycle, data, want_data));
    end else if (kind == "W") begin
      void'($sscanf(line, "W %d %h %h", want_buffer, want_address, want_data));
      if (buffer != want_buffer || address !== want_address[9:0] || data !== want_data) begin
        fail($sformatf("cycle %0d: write %0d %h %h, expected %0d %h %h", cycle,
                       buffer, address, data, want_buffer, want_address[9:0], want_data));
      end
    end else begin
      void'($sscanf(line, "R %d %h", want_buffer, want_address));
      if (buffer != want_buffer || address !== want_address[9:0]) begin
        fail($sformatf("cycle %0d: read %0d %h, expected %0d %h", cycle,
                       buffer, address, want_buffer, want_address[9:0]));
      end
    end
  endtask

  string cycles_path;
  string events_path;

  initial begin
    if (!$value$plusargs("cycles=%s", cycles_path)) cycles_path = "tests/cases/capture/cycles.txt";
    if (!$value$plusargs("events=%s", events_path)) events_path = "tests/cases/capture/events.txt";
    load(cycles_path, events_path);
    $display("capture_tb: %0d cycles, %0d data checks", cyc_ctrl.size(), events.size());

    for (int n = 0; n < cyc_ctrl.size(); n++) begin
      logic [15:0] ctrl;
      logic [7:0]  flags;
      logic [31:0] word;
      ctrl = cyc_ctrl[n];
      flags = cyc_flags[n];

      // drive this cycle's inputs just after the edge
      #1;
      rst_n = ctrl[0];
      cmd_arm = ctrl[1];
      cfg_ref_sel = ctrl[3:2];
      cfg_fb_sel = ctrl[5:4];
      bist_active = ctrl[6];
      iq_valid = ctrl[7];
      filt_valid = ctrl[8];
      pc_valid = ctrl[9];
      raw_valid = ctrl[10];
      fb_valid = ctrl[12];
      cap_req = ctrl[13];
      cap_addr = cyc_addr[n];
      {iq_i, iq_q} = source_word(0, n);
      {filt_mag, filt_phase} = source_word(1, n);
      {pc_env, pc_phase} = source_word(2, n);
      word = source_word(3, n);
      raw_sample = word[13:0];
      raw_ovr = word[20];
      {fb_mag, fb_phase} = source_word(4, n);

      // compare what the unit shows late in the cycle
      #7;
      if ({cfb_men, crb_men, cfa_men, cra_men, cap_ack, done, busy} !== flags[6:0]) begin
        fail($sformatf("cycle %0d: busy %b done %b ack %b men %b%b%b%b, expected %b", n, busy, done,
                       cap_ack, cfb_men, crb_men, cfa_men, cra_men, flags[6:0]));
      end
      if (cra_wen !== cra_men || cfa_wen !== cfa_men || crb_ren !== crb_men || cfb_ren !== cfb_men) begin
        fail($sformatf("cycle %0d: write or read enable differs from its memory enable", n));
      end
      if (cap_ack) begin
        check_event("A", 0, '0, cap_rdata, n);
        reads++;
      end
      if (cra_men) begin
        check_event("W", 0, cra_addr, cra_din, n);
        writes++;
      end
      if (crb_men) check_event("R", 0, crb_addr, '0, n);
      if (cfa_men) begin
        check_event("W", 1, cfa_addr, cfa_din, n);
        writes++;
      end
      if (cfb_men) check_event("R", 1, cfb_addr, '0, n);
      @(posedge clk);
      if (n % 4000 == 3999) $display("cycle %0d: %0d writes, %0d reads checked", n + 1, writes, reads);
    end

    if (events.size() != 0) fail($sformatf("%0d data checks never reached", events.size()));
    if (ref_collisions + fb_collisions != 0) fail("a read met a write to the same word");
    $display("checked %0d writes and %0d reads, %0d errors", writes, reads, errors);
    if (errors == 0 && reads > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
