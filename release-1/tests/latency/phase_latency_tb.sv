// Phase latency harness
`ifndef EXTRA_STAGES
`define EXTRA_STAGES 0
`endif

module phase_latency_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  slot_count;
  logic        slot_start;
  logic        in_valid = 1'b0;
  logic [15:0] in_mag = 16'd20000;
  logic [23:0] in_phase [2];
  logic [31:0] carrier_w = '0;
  logic [13:0] rf_sample [2];

  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  assign slot_start = rst_n && slot_count == 3'd0;

  // Chain 0 takes a phase step; chain 1 has the new phase all along and
  // shows what chain 0 must output once the step is fully applied.
  for (genvar c = 0; c < 2; c++) begin : chain
    logic        t0a_men;
    logic        t0a_ren;
    logic [8:0]  t0a_addr;
    logic [31:0] t0a_dout;
    logic        t1a_men;
    logic        t1a_ren;
    logic [8:0]  t1a_addr;
    logic [31:0] t1a_dout;
    logic        pc_valid;
    logic [15:0] pc_env;
    logic [23:0] pc_phase;
    logic        path_valid;
    logic [23:0] path_phase;

    sram_port_model #(.WORDS(512), .WIDTH(32)) u_table0 (
      .clk (clk), .men (t0a_men), .wen (1'b0), .ren (t0a_ren),
      .addr (t0a_addr), .din (32'd0), .dout (t0a_dout)
    );

    sram_port_model #(.WORDS(512), .WIDTH(32)) u_table1 (
      .clk (clk), .men (t1a_men), .wen (1'b0), .ren (t1a_ren),
      .addr (t1a_addr), .din (32'd0), .dout (t1a_dout)
    );

    precorrector u_precorrector (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_start   (slot_start),
      .in_valid     (in_valid),
      .in_mag       (in_mag),
      .in_phase     (in_phase[c]),
      .correct_en   (1'b1),
      .bist_active  (1'b0),
      .cmd_swap     (1'b0),
      .engine_busy  (1'b0),
      .active_table (),
      .swap_pending (),
      .swap_done    (),
      .t0a_men      (t0a_men),
      .t0a_ren      (t0a_ren),
      .t0a_addr     (t0a_addr),
      .t0a_dout     (t0a_dout),
      .t1a_men      (t1a_men),
      .t1a_ren      (t1a_ren),
      .t1a_addr     (t1a_addr),
      .t1a_dout     (t1a_dout),
      .out_valid    (pc_valid),
      .out_env      (pc_env),
      .out_phase    (pc_phase)
    );

    // extra stages between the units, to see the test fail
    if (`EXTRA_STAGES == 0) begin : direct
      assign path_valid = pc_valid;
      assign path_phase = pc_phase;
    end else begin : delayed
      logic        valid_pipe [`EXTRA_STAGES];
      logic [23:0] phase_pipe [`EXTRA_STAGES];

      always_ff @(posedge clk) begin
        valid_pipe[0] <= pc_valid;
        phase_pipe[0] <= pc_phase;
        for (int i = 1; i < `EXTRA_STAGES; i++) begin
          valid_pipe[i] <= valid_pipe[i - 1];
          phase_pipe[i] <= phase_pipe[i - 1];
        end
      end

      assign path_valid = valid_pipe[`EXTRA_STAGES - 1];
      assign path_phase = phase_pipe[`EXTRA_STAGES - 1];
    end

    rf_synth u_rf_synth (
      .clk           (clk),
      .rst_n         (rst_n),
      .slot_start    (slot_start),
      .in_valid      (path_valid),
      .in_phase      (path_phase),
      .cfg_carrier_w (carrier_w),
      .rf_mute       (1'b0),
      .out_sample    (rf_sample[c])
    );
  end

  // count edges and watch the precorrector's phase output register
  int          edges = 0;
  logic        armed = 1'b0;
  int          probe_edge = -1;
  int          last_mismatch = -1;
  logic        mismatch_at_probe;
  logic [23:0] held_phase;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (armed && chain[0].u_precorrector.out_phase != held_phase) begin
      probe_edge        = edges;
      armed             = 1'b0;
      mismatch_at_probe = rf_sample[0] != rf_sample[1];
    end
    if (probe_edge >= 0 && rf_sample[0] != rf_sample[1]) begin
      last_mismatch = edges;
    end
  end

  task automatic send(logic [15:0] phase0, logic [15:0] phase1);
    do begin
      @(negedge clk);
    end while (slot_count != 3'd3);
    in_valid    = 1'b1;
    in_phase[0] = {8'h00, phase0};
    in_phase[1] = {8'h00, phase1};
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // one step from phase_a to phase_b; returns the latency in edges
  task automatic measure(logic [31:0] word, logic [15:0] phase_a, logic [15:0] phase_b, output int latency);
    rst_n = 1'b0;
    carrier_w = word;
    probe_edge = -1;
    last_mismatch = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) begin
      send(phase_a, phase_b);
    end
    repeat (12) @(negedge clk);
    held_phase = chain[0].u_precorrector.out_phase;
    armed = 1'b1;
    send(phase_b, phase_b);
    repeat (4) begin
      send(phase_b, phase_b);
    end
    repeat (24) @(negedge clk);
    if (probe_edge < 0 || !mismatch_at_probe) begin
      latency = 999;
      $display("  carrier word %h: no measurable step at the precorrector output", word);
    end else begin
      latency = last_mismatch + 1 - probe_edge;
      $display("  carrier word %h, step %h to %h: phase register at edge %0d, RF output settled at edge %0d, %0d cycles",
               word, phase_a, phase_b, probe_edge, last_mismatch + 1, latency);
    end
  endtask

  int latency;
  int worst = 0;

  initial begin
    for (int i = 0; i < 512; i++) begin
      chain[0].u_table0.memory[i] = {16'h8000, 16'h0700};
      chain[1].u_table0.memory[i] = {16'h8000, 16'h0700};
    end
    $display("phase_latency_tb: %0d extra stages between precorrector and rf_synth", `EXTRA_STAGES);
    measure(32'd42949673, 16'h1000, 16'h9000, latency);
    worst = latency > worst ? latency : worst;
    measure(32'h0147AE14, 16'hF000, 16'h2000, latency);
    worst = latency > worst ? latency : worst;
    measure(32'h051EB852, 16'h4000, 16'h2000, latency);
    worst = latency > worst ? latency : worst;
    $display("FIGURE phase_latency_cycles %0d", worst);
    if (worst <= 14) begin
      $display("PASS");
    end else begin
      $display("FAIL (limit 14 cycles)");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
