// Envelope delay unit testbench
module envelope_delay_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  slot_count;
  logic        slot_start;
  logic        clk_env;
  logic        in_valid = 1'b0;
  logic [15:0] in_env = '0;
  logic [13:0] cfg_delay = '0;
  logic [7:0]  cfg_ramp_step = 8'd16;
  logic        env_mute = 1'b0;
  logic        hard_mute = 1'b0;
  logic        bist_active = 1'b0;
  logic        env_at_zero;
  logic        env_at_full;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [15:0] mem_din;
  logic [15:0] mem_dout;
  logic [11:0] envdac_data;

  always #5 clk = ~clk;

  // slot counter and clk_env as the clock block makes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  assign slot_start = slot_count == 3'd0;
  assign clk_env    = slot_count[2];

  envelope_delay dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .clk_env       (clk_env),
    .slot_start    (slot_start),
    .in_valid      (in_valid),
    .in_env        (in_env),
    .cfg_delay     (cfg_delay),
    .cfg_ramp_step (cfg_ramp_step),
    .env_mute      (env_mute),
    .hard_mute     (hard_mute),
    .bist_active   (bist_active),
    .env_at_zero   (env_at_zero),
    .env_at_full   (env_at_full),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_dout      (mem_dout),
    .envdac_data   (envdac_data)
  );

  sram_port_model #(.WORDS(256), .WIDTH(16)) u_envdelay (
    .clk  (clk),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  localparam int SLOTS = 1381;

  int          offsets [4] = '{0, 3, 4, 7};
  logic [63:0] vectors [SLOTS];
  string       cases;
  int          errors = 0;
  // +corrupt expects full gain wrongly in one slot, so the bench must fail
  bit          corrupt = 1'b0;
  bit          corrupted = 1'b0;
  int          codes_checked = 0;
  int          accesses_checked = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR at %0t: %s", $time, message);
    end
  endfunction

  // expected accesses: {write, address, data}
  logic [24:0] expected_access [$];
  logic [7:0]  write_pointer;

  always @(posedge clk) begin
    if (!rst_n && mem_men) begin
      error("memory access in reset");
    end
    if (rst_n && mem_men) begin
      if (bist_active) begin
        error("memory access while bist_active");
      end
      if (mem_wen == mem_ren) begin
        error("access is neither a read nor a write");
      end
      if (expected_access.size() == 0) begin
        error($sformatf("unexpected access at %0d", mem_addr));
      end else begin
        logic [24:0] want;
        want = expected_access.pop_front();
        accesses_checked++;
        if (mem_wen != want[24] || mem_addr != want[23:16] || (mem_wen && mem_din != want[15:0])) begin
          error($sformatf("access write %b address %0d data %h, expected write %b address %0d data %h",
                          mem_wen, mem_addr, mem_din, want[24], want[23:16], want[15:0]));
        end
      end
    end
  end

  // queue the two reads and the write of one sample
  task automatic expect_sample(logic [15:0] sample, logic [13:0] delay);
    expected_access.push_back({1'b0, write_pointer - delay[13:6], 16'd0});
    expected_access.push_back({1'b0, write_pointer - delay[13:6] - 8'd1, 16'd0});
    expected_access.push_back({1'b1, write_pointer, sample});
    write_pointer = write_pointer + 8'd1;
  endtask

  // drive one run of slots from the cycle after reset, checking each code
  task automatic run_slots(int offset);
    int          slot = -1;
    logic [63:0] current;
    forever begin
      if (slot_count == 3'd0) begin
        if (slot == SLOTS - 1) begin
          break;
        end
        slot++;
        current       = vectors[slot];
        if (corrupt && !corrupted && current[61]) begin
          current[61] = 1'b0;
          corrupted   = 1'b1;
        end
        env_mute      = current[57];
        hard_mute     = current[58];
        bist_active   = current[59];
        cfg_delay     = current[37:24];
        cfg_ramp_step = current[23:16];
        // accesses still due when BIST starts must not happen
        if (bist_active) begin
          write_pointer = 8'd0;
          expected_access.delete();
        end
      end
      if (slot_count == 3'(offset) && current[56]) begin
        in_valid = 1'b1;
        in_env   = current[55:40];
        if (!bist_active) begin
          expect_sample(current[55:40], current[37:24]);
        end
      end
      if (slot_count == 3'd4) begin
        codes_checked++;
        if (envdac_data !== current[11:0] || env_at_zero !== current[60] || env_at_full !== current[61]) begin
          error($sformatf("offset %0d slot %0d: code %0d at_zero %b at_full %b, expected %0d %b %b",
                          offset, slot, envdac_data, env_at_zero, env_at_full, current[11:0], current[60],
                          current[61]));
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // hold reset for a few cycles in the middle of a sample
  task automatic reset_now();
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    expected_access.delete();
    write_pointer = 8'd0;
    env_mute = 1'b0;
    hard_mute = 1'b0;
    bist_active = 1'b0;
    if (envdac_data !== 12'd0 || !env_at_zero) begin
      error("outputs not cleared by reset");
    end
    rst_n = 1'b1;
  endtask

  int edge_count;
  int pulse_edge;
  int zero_edge;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/envelope_delay";
    end
    corrupt = $test$plusargs("corrupt");

    repeat (3) @(negedge clk);
    for (int r = 0; r < 4; r++) begin
      $readmemh($sformatf("%s/slots_offset%0d.hex", cases, offsets[r]), vectors);
      $display("envelope_delay_tb: %0d slots at offset %0d: fill, delays 0, 0 + 37/64, 255, 255 + 63/64, ramps, hard mute, BIST", SLOTS, offsets[r]);
      if (r > 0) begin
        // send one more sample and reset between its two reads
        do begin
          @(negedge clk);
        end while (slot_count != 3'(offsets[r - 1]));
        in_valid = 1'b1;
        in_env   = 16'h1234;
        expect_sample(16'h1234, cfg_delay);
        @(negedge clk);
        in_valid = 1'b0;
        @(negedge clk);
      end
      reset_now();
      run_slots(offsets[r]);
      repeat (8) @(negedge clk);
      if (expected_access.size() != 0) begin
        error($sformatf("%0d accesses missing", expected_access.size()));
      end
      $display("  %0d codes and %0d accesses checked, %0d errors", codes_checked, accesses_checked, errors);
    end

    // a one-cycle hard mute in mid-slot: gain 0 at the next edge, DAC 0
    // from the third clk_env edge at the latest
    $display("envelope_delay_tb: one-cycle hard_mute in mid-slot");
    cfg_delay = '0;
    for (int slot = 0; slot < 8; slot++) begin
      do begin
        @(negedge clk);
      end while (slot_count != 3'd7);
      in_valid = 1'b1;
      in_env   = 16'd40000;
      expect_sample(16'd40000, 14'd0);
      @(negedge clk);
      in_valid = 1'b0;
    end
    do begin
      @(negedge clk);
    end while (slot_count != 3'd5);
    if (envdac_data != 12'd2500 || env_at_zero) begin
      error($sformatf("before the hard mute: code %0d at_zero %b, expected 2500 0", envdac_data, env_at_zero));
    end
    hard_mute = 1'b1;
    @(negedge clk);
    hard_mute = 1'b0;
    if (!env_at_zero) begin
      error("env_at_zero not set at the edge after hard_mute");
    end
    zero_edge = -1;
    for (edge_count = 1; edge_count <= 24; edge_count++) begin
      if (zero_edge < 0 && envdac_data == 12'd0) begin
        zero_edge = edge_count;
      end
      @(negedge clk);
    end
    $display("  envelope DAC at 0 after %0d edges", zero_edge);
    if (zero_edge < 0 || zero_edge > 19) begin
      error("envelope DAC not at 0 within 19 edges of hard_mute");
    end
    repeat (16) @(negedge clk);
    if (expected_access.size() != 0) begin
      error($sformatf("%0d accesses missing", expected_access.size()));
    end

    // a one-cycle bist_active on a sample's first read: that sample and the
    // ones after it are invalid until the memory is filled again
    $display("envelope_delay_tb: one-cycle bist_active during a read");
    cfg_ramp_step = 8'd255;
    cfg_delay = 14'd64;
    for (int slot = 0; slot < 140; slot++) begin
      do begin
        @(negedge clk);
      end while (slot_count != 3'd7);
      in_valid = 1'b1;
      in_env   = 16'd40000;
      if (slot < 139) begin
        expect_sample(16'd40000, cfg_delay);
      end else begin
        expected_access.push_back({1'b0, write_pointer - 8'd2, 16'd0});
        expected_access.push_back({1'b1, 8'd0, 16'd40000});
        write_pointer = 8'd1;
      end
      @(negedge clk);
      in_valid = 1'b0;
    end
    bist_active = 1'b1;
    @(negedge clk);
    bist_active = 1'b0;
    for (int slot = 1; slot <= 5; slot++) begin
      do begin
        @(negedge clk);
      end while (slot_count != 3'd4);
      if (envdac_data != (slot < 3 ? 12'd2500 : 12'd0)) begin
        error($sformatf("slot %0d after the pulse: code %0d, expected %0d", slot, envdac_data, slot < 3 ? 2500 : 0));
      end
      if (slot < 5) begin
        do begin
          @(negedge clk);
        end while (slot_count != 3'd7);
        in_valid = 1'b1;
        in_env   = 16'd40000;
        expect_sample(16'd40000, cfg_delay);
        @(negedge clk);
        in_valid = 1'b0;
      end
    end
    repeat (8) @(negedge clk);
    if (expected_access.size() != 0) begin
      error($sformatf("%0d accesses missing", expected_access.size()));
    end

    $display("envelope_delay_tb: %0d codes and %0d accesses checked", codes_checked, accesses_checked);
    if (errors == 0 && codes_checked == 4 * SLOTS) begin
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
