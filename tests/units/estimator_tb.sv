// Estimator unit testbench
`timescale 1ns/1ps

module estimator_tb;

  localparam int WATCHDOG_CYCLES = 3_000_000;
  localparam int ACK_LIMIT = 20;
  localparam int SETTLE_CYCLES = 600;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus
  logic        rst_n = 1'b1;
  logic        rst_fb_n = 1'b1;
  logic        estimate_en = 1'b0;
  logic [7:0]  cfg_loop_delay = 8'd0;
  logic [7:0]  cfg_mu = 8'd64;
  logic [11:0] cfg_min_count = 12'd16;
  logic        cmd_update = 1'b0;
  logic        cmd_fill = 1'b0;
  logic        cmd_bin_clear = 1'b0;
  logic        bist_active = 1'b0;
  logic        bist_done = 1'b0;
  logic        active_table = 1'b0;
  logic        swap_done = 1'b0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_mag = 16'd0;
  logic [15:0] ref_phase = 16'd0;
  logic        fb_valid = 1'b0;
  logic [15:0] fb_mag = 16'd0;
  logic [15:0] fb_phase = 16'd0;
  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic [9:0]  tbl_addr = 10'd0;
  logic [31:0] tbl_wdata = 32'd0;
  logic        bin_req = 1'b0;
  logic [9:0]  bin_addr = 10'd0;

  // responses
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        bin_ack;
  logic [31:0] bin_rdata;
  logic        t0b_men, t0b_wen, t0b_ren;
  logic [8:0]  t0b_addr;
  logic [31:0] t0b_din, t0b_dout;
  logic        t1b_men, t1b_wen, t1b_ren;
  logic [8:0]  t1b_addr;
  logic [31:0] t1b_din, t1b_dout;
  logic        bins_men, bins_wen, bins_ren;
  logic [8:0]  bins_addr;
  logic [63:0] bins_din, bins_dout;
  logic        rd_men, rd_wen, rd_ren;
  logic [7:0]  rd_addr;
  logic [31:0] rd_din, rd_dout;
  logic        update_busy;
  logic        fill_busy;
  logic        update_done;
  logic [15:0] dropped;

  estimator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .rst_fb_n        (rst_fb_n),
    .cfg_estimate_en (estimate_en & ~bist_active),
    .cfg_loop_delay  (cfg_loop_delay),
    .cfg_mu          (cfg_mu),
    .cfg_min_count   (cfg_min_count),
    .cmd_update      (cmd_update),
    .cmd_fill        (cmd_fill),
    .cmd_bin_clear   (cmd_bin_clear),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .active_table    (active_table),
    .swap_done       (swap_done),
    .ref_valid       (ref_valid),
    .ref_mag         (ref_mag),
    .ref_phase       (ref_phase),
    .fb_valid        (fb_valid),
    .fb_mag          (fb_mag),
    .fb_phase        (fb_phase),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .bin_req         (bin_req),
    .bin_addr        (bin_addr),
    .bin_ack         (bin_ack),
    .bin_rdata       (bin_rdata),
    .t0b_men         (t0b_men),
    .t0b_wen         (t0b_wen),
    .t0b_ren         (t0b_ren),
    .t0b_addr        (t0b_addr),
    .t0b_din         (t0b_din),
    .t0b_dout        (t0b_dout),
    .t1b_men         (t1b_men),
    .t1b_wen         (t1b_wen),
    .t1b_ren         (t1b_ren),
    .t1b_addr        (t1b_addr),
    .t1b_din         (t1b_din),
    .t1b_dout        (t1b_dout),
    .bins_men        (bins_men),
    .bins_wen        (bins_wen),
    .bins_ren        (bins_ren),
    .bins_addr       (bins_addr),
    .bins_din        (bins_din),
    .bins_dout       (bins_dout),
    .rd_men          (rd_men),
    .rd_wen          (rd_wen),
    .rd_ren          (rd_ren),
    .rd_addr         (rd_addr),
    .rd_din          (rd_din),
    .rd_dout         (rd_dout),
    .update_busy     (update_busy),
    .fill_busy       (fill_busy),
    .update_done     (update_done),
    .dropped         (dropped)
  );

  estimator_memory #(.WORDS(512), .WIDTH(32)) u_table0 (
    .clk (clk), .men (t0b_men), .wen (t0b_wen), .ren (t0b_ren), .addr (t0b_addr), .din (t0b_din), .dout (t0b_dout)
  );

  estimator_memory #(.WORDS(512), .WIDTH(32)) u_table1 (
    .clk (clk), .men (t1b_men), .wen (t1b_wen), .ren (t1b_ren), .addr (t1b_addr), .din (t1b_din), .dout (t1b_dout)
  );

  estimator_memory #(.WORDS(512), .WIDTH(64)) u_bins (
    .clk (clk), .men (bins_men), .wen (bins_wen), .ren (bins_ren), .addr (bins_addr), .din (bins_din), .dout (bins_dout)
  );

  estimator_memory #(.WORDS(256), .WIDTH(32)) u_refdelay (
    .clk (clk), .men (rd_men), .wen (rd_wen), .ren (rd_ren), .addr (rd_addr), .din (rd_din), .dout (rd_dout)
  );

  int    errors = 0;
  int    checks = 0;
  int    cycle = 0;
  string case_name = "";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // advance to the next cycle; inputs set now are sampled at its end
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      next_cycle();
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      $display("FAIL");
      $finish;
    end
  end

  // check the memory ports and the handshakes in every cycle
  always @(negedge clk) begin
    if (bist_active && (bins_men || rd_men || t0b_men || t1b_men)) begin
      fail("memory access while BIST is active");
    end
    if (bins_men && bins_wen && bins_ren) begin
      fail("bin memory read and write in one access");
    end
    if (rd_men && rd_wen && rd_ren) begin
      fail("delay memory read and write in one access");
    end
    if (t0b_men && t1b_men) begin
      fail("both tables accessed in one cycle");
    end
    if (tbl_ack && !tbl_req) begin
      fail("table acknowledge without a request");
    end
    if (bin_ack && !bin_req) begin
      fail("bin acknowledge without a request");
    end
  end

  // count fed samples and walk cycles
  int busy_cycles = 0;
  int fill_cycles = 0;
  int busy_samples = 0;
  int done_pulses = 0;

  always @(negedge clk) begin
    if (update_busy) begin
      busy_cycles++;
      if (fb_valid) begin
        busy_samples++;
      end
    end
    if (fill_busy) begin
      fill_cycles++;
    end
    if (update_done) begin
      done_pulses++;
    end
  end

  // window accesses, as the register file makes them
  bit host_busy = 1'b0;
  int table_latency_most = 0;
  int bin_latency_most = 0;

  task automatic table_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] result);
    int latency;
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_addr  = address;
    tbl_wdata = data;
    latency   = 0;
    do begin
      next_cycle();
      latency++;
    end while (!tbl_ack && latency <= ACK_LIMIT);
    if (!tbl_ack) begin
      fail($sformatf("table access 0x%03x not acknowledged within %0d cycles", address, ACK_LIMIT));
    end
    result = tbl_rdata;
    if (latency != 2) begin
      fail($sformatf("table access acknowledged after %0d cycles", latency));
    end
    if (latency > table_latency_most) begin
      table_latency_most = latency;
    end
    next_cycle();
    tbl_req = 1'b0;
  endtask

  task automatic bin_access(input logic [9:0] address, output logic [31:0] result, output int latency);
    bin_req  = 1'b1;
    bin_addr = address;
    latency  = 0;
    do begin
      next_cycle();
      latency++;
    end while (!bin_ack && latency <= ACK_LIMIT);
    if (!bin_ack) begin
      fail($sformatf("bin read 0x%03x not acknowledged within %0d cycles", address, ACK_LIMIT));
    end
    result = bin_rdata;
    if (latency > 8) begin
      fail($sformatf("bin read acknowledged after %0d cycles", latency));
    end
    if (latency > bin_latency_most) begin
      bin_latency_most = latency;
    end
    next_cycle();
    bin_req = 1'b0;
  endtask

  task automatic check_bin(input int index, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    int          latency;
    bin_access({index[8:0], 1'b0}, low, latency);
    bin_access({index[8:0], 1'b1}, high, latency);
    checks++;
    if ({high, low} !== expected) begin
      fail($sformatf("bin %0d reads count %0d sums %0d %0d, expected count %0d sums %0d %0d", index,
                     high[31:20], $signed({high[19:0], low[31:26]}), $signed(low[25:0]),
                     expected[63:52], $signed(expected[51:26]), $signed(expected[25:0])));
    end
  endtask

  task automatic live_bin_check(input int index, input logic [63:0] expected);
    host_busy = 1'b1;
    check_bin(index, expected);
    host_busy = 1'b0;
  endtask

  task automatic check_table(input logic window, input int index, input logic [31:0] expected);
    logic [31:0] value;
    table_access(1'b0, {window, index[8:0]}, 32'd0, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s entry %0d reads 0x%08x, expected 0x%08x", window ? "active" : "shadow", index,
                     value, expected));
    end
  endtask

  task automatic wait_host();
    while (host_busy) begin
      next_cycle();
    end
  endtask

  // slots of the sample stream
  bit swap_armed = 1'b0;
  int swap_position = 0;
  bit clear_armed = 1'b0;
  bit clear_probe = 1'b0;

  // a read just after a clear request is answered at once with zero
  task automatic probe_clear();
    logic [31:0] value;
    int          latency;
    host_busy = 1'b1;
    bin_access(10'd3, value, latency);
    checks++;
    if ((value !== 32'd0) || (latency != 1)) begin
      fail($sformatf("bin read at the start of a clear gives 0x%08x after %0d cycles", value, latency));
    end
    host_busy = 1'b0;
  endtask

  // Flags: 1 feedback, 2 no reference, 4 a second feedback sample in
  // cycle 4, 8 feedback in cycle 0 with the reference.
  task automatic drive_slot(input logic [3:0] flags, input logic [15:0] reference_mag,
                            input logic [15:0] reference_phase, input logic [15:0] feedback_mag,
                            input logic [15:0] feedback_phase, input int feedback_reset_from,
                            input int command_at, input int disable_from);
    int  feedback_at;
    logic feeding;
    feedback_at = flags[3] ? 0 : 2;
    for (int position = 0; position < 8; position++) begin
      feeding    = (flags[0] && (position == feedback_at)) || (flags[2] && (position == 4));
      ref_valid  = (position == 0) && !flags[1];
      cmd_update = position == command_at;
      fb_valid   = feeding;
      ref_mag    = (position == 0) ? reference_mag : 16'($urandom);
      ref_phase  = (position == 0) ? reference_phase : 16'($urandom);
      fb_mag     = feeding ? feedback_mag : 16'($urandom);
      fb_phase   = feeding ? feedback_phase : 16'($urandom);
      if ((disable_from >= 0) && (position >= disable_from)) begin
        estimate_en = 1'b0;
      end
      swap_done = 1'b0;
      if ((position == swap_position) && swap_armed) begin
        swap_done    = 1'b1;
        active_table = ~active_table;
        swap_armed   = 1'b0;
      end
      cmd_bin_clear = 1'b0;
      if ((position == 4) && clear_armed) begin
        cmd_bin_clear = 1'b1;
        clear_armed   = 1'b0;
        clear_probe   = 1'b1;
      end else if ((position == 5) && clear_probe) begin
        clear_probe = 1'b0;
        fork
          probe_clear();
        join_none
        #0;
      end
      if (feedback_reset_from >= 0) begin
        rst_fb_n = !((position >= feedback_reset_from) && (position < feedback_reset_from + 3));
      end
      next_cycle();
    end
    ref_valid     = 1'b0;
    fb_valid      = 1'b0;
    swap_done     = 1'b0;
    cmd_bin_clear = 1'b0;
    cmd_update    = 1'b0;
  endtask

  task automatic drive_groups(input int groups, input logic [15:0] reference_mag, input logic [15:0] reference_phase,
                              input logic [15:0] feedback_mag, input logic [15:0] feedback_phase);
    for (int group = 0; group < groups; group++) begin
      for (int position = 0; position < 4; position++) begin
        drive_slot({3'b000, position == 1}, reference_mag, reference_phase, feedback_mag, feedback_phase, -1, -1, -1);
      end
    end
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    next_cycle();
    signal = 1'b0;
  endtask

  // BIST: stop all traffic, scramble every macro, then clear the bins
  task automatic run_bist(input int cycles);
    logic [31:0] value;
    int          latency;
    bist_active = 1'b1;
    u_table0.scramble();
    u_table1.scramble();
    u_bins.scramble();
    u_refdelay.scramble();
    next_cycle();
    if (update_busy || fill_busy) begin
      fail("walk still busy under BIST");
    end
    pulse(cmd_update);
    pulse(cmd_fill);
    next_cycle();
    if (update_busy || fill_busy) begin
      fail("command accepted under BIST");
    end
    table_access(1'b0, 10'h200, 32'd0, value);
    bin_access(10'd20, value, latency);
    if (value !== 32'd0) begin
      fail("bin read under BIST returns data");
    end
    wait_cycles(cycles - 12);
    bist_active = 1'b0;
    bist_done   = 1'b1;
    next_cycle();
    bist_done = 1'b0;
  endtask

  task automatic run_reset();
    logic [31:0] value;
    int          latency;
    rst_n         = 1'b0;
    rst_fb_n      = 1'b0;
    estimate_en   = 1'b0;
    active_table  = 1'b0;
    swap_armed    = 1'b0;
    clear_armed   = 1'b0;
    u_bins.scramble();
    wait_cycles(4);
    rst_n    = 1'b1;
    rst_fb_n = 1'b1;
    // access both windows in the first cycle after the reset
    fork
      begin
        table_access(1'b0, 10'h000, 32'd0, value);
        if (value !== u_table1.contents[0]) begin
          fail("table read right after reset");
        end
      end
      begin
        bin_access(10'd511, value, latency);
        if ((value !== 32'd0) || (latency != 1)) begin
          fail($sformatf("bin read right after reset gives 0x%08x after %0d cycles", value, latency));
        end
      end
    join
    wait_cycles(SETTLE_CYCLES);
  endtask

  // walk or fill with the window in constant use
  task automatic walk_under_traffic(input logic fill);
    logic [31:0] value;
    int          latency;
    int          accesses;
    int          entry;
    if (fill) begin
      pulse(cmd_fill);
    end else begin
      pulse(cmd_update);
    end
    accesses = 0;
    while (update_busy || fill_busy) begin
      entry = $urandom_range(511);
      table_access(1'b0, {1'b1, entry[8:0]}, 32'd0, value);
      checks++;
      if (value !== (active_table ? u_table1.contents[entry] : u_table0.contents[entry])) begin
        fail($sformatf("active entry %0d reads 0x%08x during a walk", entry, value));
      end
      wait_cycles($urandom_range(2));
      table_access(1'b0, {1'b0, entry[8:0]}, 32'd0, value);
      wait_cycles($urandom_range(3));
      bin_access({entry[8:0], 1'b1}, value, latency);
      if (update_busy && (latency > 6)) begin
        fail($sformatf("bin read took %0d cycles during a walk", latency));
      end
      accesses += 3;
    end
    $display("  %s ran under %0d window accesses", fill ? "fill" : "walk", accesses);
  endtask

  // run one vector file
  task automatic run_case(input string name);
    int          file;
    int          count;
    int          commands;
    string       header;
    logic [63:0] op, a, b, c, d, e;
    logic [31:0] value;
    int          latency;
    int          expected;

    case_name = name;
    file = $fopen({"tests/cases/estimator/", name, ".txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/estimator/", name, ".txt"});
      return;
    end
    void'($fgets(header, file));
    commands = 0;
    $display("case %s", name);
    forever begin
      count = $fscanf(file, "%h %h %h %h %h %h\n", op, a, b, c, d, e);
      if (count != 6) begin
        fail("vector file ends without END");
        break;
      end
      commands++;
      if ((commands % 2000) == 0) begin
        $display("  %0d commands, cycle %0d, %0d checks", commands, cycle, checks);
      end
      if (op == 64'hFF) begin
        break;
      end
      case (op)
        64'h00: begin
          drive_slot(c[3:0], a[15:0], b[15:0], d[15:0], e[15:0], -1, -1, -1);
        end
        64'h01: begin
          cfg_loop_delay = a[7:0];
          cfg_mu         = b[7:0];
          cfg_min_count  = c[11:0];
        end
        64'h02: begin
          estimate_en = a[0];
          next_cycle();
        end
        64'h03, 64'h1A: begin
          // update while the carrier keeps coming, every sample dropped,
          // with the command either clear of the samples or one cycle
          // after a sample arrives
          wait_host();
          busy_cycles  = 0;
          busy_samples = 0;
          done_pulses  = 0;
          for (int group = 0; (group == 0) || update_busy || (done_pulses == 0); group++) begin
            for (int position = 0; position < 4; position++) begin
              if ((group == 0) && (op == 64'h03) && (position == 0)) begin
                drive_slot(4'b0000, a[15:0], b[15:0], 16'd0, 16'd0, -1, 4, -1);
              end else if ((group == 0) && (op == 64'h1A) && (position == 1)) begin
                drive_slot(4'b0001, a[15:0], b[15:0], c[15:0], d[15:0], -1, 3, -1);
              end else begin
                drive_slot({3'b000, position == 1}, a[15:0], b[15:0], c[15:0], d[15:0], -1, -1, -1);
              end
            end
          end
          check_walk(e, busy_cycles);
          checks++;
          if (dropped != 16'(busy_samples + ((op == 64'h1A) ? 1 : 0))) begin
            fail($sformatf("dropped reads %0d, %0d samples arrived during the walk", dropped, busy_samples));
          end
          $display("  walk took %0d cycles, %0d samples dropped", busy_cycles, dropped);
        end
        64'h04: begin
          wait_host();
          if (corrupt) begin
            b[0]    = ~b[0];
            corrupt = 1'b0;
          end
          check_bin(int'(a), {b[11:0], c[25:0], d[25:0]});
        end
        64'h05: begin
          wait_host();
          fork
            live_bin_check(int'(a), {b[11:0], c[25:0], d[25:0]});
          join_none
          #0;
        end
        64'h06: begin
          wait_host();
          check_table(a[0], int'(b), c[31:0]);
        end
        64'h07: begin
          swap_armed    = 1'b1;
          swap_position = int'(a);
        end
        64'h08: begin
          wait_host();
          run_bist(int'(a));
          wait_cycles(SETTLE_CYCLES);
        end
        64'h09: begin
          wait_host();
          pulse(cmd_bin_clear);
          wait_cycles(SETTLE_CYCLES);
        end
        64'h0A: begin
          clear_armed = 1'b1;
        end
        64'h0B: begin
          wait_host();
          fill_cycles = 0;
          done_pulses = 0;
          pulse(cmd_fill);
          while (fill_busy) begin
            next_cycle();
          end
          next_cycle();
          checks++;
          if ((fill_cycles != int'(a)) || (done_pulses != 1)) begin
            fail($sformatf("fill took %0d cycles with %0d done pulses", fill_cycles, done_pulses));
          end
        end
        64'h0C: begin
          wait_host();
          rst_fb_n = 1'b0;
          wait_cycles(int'(a));
          rst_fb_n = 1'b1;
          next_cycle();
        end
        64'h0D: begin
          if (a[0]) begin
            u_table1.contents[b[8:0]] = c[31:0];
          end else begin
            u_table0.contents[b[8:0]] = c[31:0];
          end
        end
        64'h0E: begin
          wait_host();
          table_access(1'b1, a[9:0], b[31:0], value);
        end
        64'h0F: begin
          checks++;
          if (dropped != a[15:0]) begin
            fail($sformatf("dropped reads %0d, expected %0d", dropped, a[15:0]));
          end
        end
        64'h10: begin
          wait_host();
          run_reset();
        end
        64'h11: begin
          drive_groups(int'(a), b[15:0], c[15:0], d[15:0], e[15:0]);
        end
        64'h12: begin
          wait_host();
          busy_cycles = 0;
          done_pulses = 0;
          pulse(cmd_update);
          while (update_busy) begin
            next_cycle();
          end
          next_cycle();
          check_walk(a, busy_cycles);
        end
        64'h13: begin
          wait_host();
          done_pulses = 0;
          walk_under_traffic(1'b0);
          while (done_pulses == 0) begin
            next_cycle();
          end
        end
        64'h14: begin
          wait_host();
          done_pulses = 0;
          pulse(cmd_update);
          wait_cycles(int'(a) - 1);
          run_bist(int'(b));
          checks++;
          if (done_pulses != 0) begin
            fail("an abandoned walk signalled done");
          end
          wait_cycles(SETTLE_CYCLES);
        end
        64'h15: begin
          wait_cycles(int'(a));
        end
        64'h16: begin
          checks++;
          value = a[0] ? u_table1.contents[b[8:0]] : u_table0.contents[b[8:0]];
          if (value !== c[31:0]) begin
            fail($sformatf("table %0d entry %0d holds 0x%08x, expected 0x%08x", a[0], b[8:0], value, c[31:0]));
          end
        end
        64'h17: begin
          wait_host();
          done_pulses = 0;
          pulse(cmd_update);
          wait_cycles(int'(a) - 1);
          pulse(cmd_bin_clear);
          while (done_pulses == 0) begin
            next_cycle();
          end
          wait_cycles(SETTLE_CYCLES);
        end
        64'h18: begin
          wait_host();
          done_pulses = 0;
          pulse(cmd_bin_clear);
          wait_cycles(int'(a) - 1);
          pulse(cmd_update);
          while (done_pulses == 0) begin
            next_cycle();
          end
        end
        64'h19: begin
          drive_slot(4'b0001, a[15:0], b[15:0], c[15:0], d[15:0], 3, -1, -1);
          rst_fb_n = 1'b1;
        end
        64'h1C: begin
          wait_host();
          done_pulses = 0;
          walk_under_traffic(1'b1);
          while (done_pulses == 0) begin
            next_cycle();
          end
        end
        64'h1B: begin
          drive_slot(4'b0001, a[15:0], b[15:0], c[15:0], d[15:0], -1, -1, 3);
        end
        default: begin
          fail($sformatf("unknown command 0x%0x", op));
        end
      endcase
    end
    wait_host();
    $fclose(file);
    $display("  %s done: %0d commands, %0d checks so far, %0d errors so far", name, commands, checks, errors);
  endtask

  task automatic check_walk(input logic [63:0] expected, input int measured);
    checks++;
    if (done_pulses != 1) begin
      fail($sformatf("walk gave %0d done pulses", done_pulses));
    end
    if ((expected != 0) && (measured != int'(expected))) begin
      fail($sformatf("walk took %0d cycles, expected %0d", measured, expected));
    end
  endtask

  // +corrupt changes the first expected bin count, so the run must fail
  bit corrupt = 1'b0;

  string cases[$] = '{"forwarding", "update", "saturation", "swap", "bist", "clear", "resets", "windows", "delay"};

  // Start out of reset and assert it at 1 ns, as the chip testbench does.
  // The flops behind clock gates with a non-zero reset value see no
  // other edge of the reset, because their clocks are stopped.
  initial begin
    #1ns;
    rst_n    = 1'b0;
    rst_fb_n = 1'b0;
  end

  initial begin
    string only;
    wait_cycles(2);
    if ($value$plusargs("case=%s", only)) begin
      cases = '{only};
    end
    corrupt = $test$plusargs("corrupt");
    foreach (cases[i]) begin
      run_case(cases[i]);
    end
    $display("longest acknowledge: %0d cycles for a table access, %0d for a bin read", table_latency_most,
             bin_latency_most);
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if ((errors == 0) && (checks > 0)) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
