// Register file unit testbench, through the SPI slave
module reg_file_tb;

  localparam int MAX_ANSWER_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_core_n;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  `include "spi_host.svh"

  // core clock at 100 MHz, phase unrelated to the host
  initial begin
    #1.731ns;
    forever #5ns clk = ~clk;
  end

  // Core reset, asserted at once and released on the second edge. Both
  // resets start high and fall at 1 ns, as in the chip testbench, because
  // the flops behind clock gates with a non-zero reset value see no other
  // edge of the reset while their clocks are stopped.
  logic [1:0] reset_stages = '1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stages <= '0;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign rst_core_n = reset_stages[1];

  // SPI request crossing
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;

  spi_slave u_spi_slave (
    .clk_spi     (spi_sclk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .test_mode   (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rsp_rdata   (rsp_rdata)
  );

  // windows
  logic        tbl_req;
  logic        tbl_write;
  logic [9:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        bin_req;
  logic [9:0]  bin_addr;
  logic        bin_ack;
  logic [31:0] bin_rdata;
  logic        cap_req;
  logic [10:0] cap_addr;
  logic        cap_ack;
  logic [31:0] cap_rdata;
  int          port_requests [3];
  int          port_errors [3];

  window_responder #(
    .ADDR_BITS   (10),
    .BASE        (32'h10000000),
    .STEP        (32'h00010003),
    .WRITE_WORDS (512),
    .NAME        ("table")
  ) u_table (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .req      (tbl_req),
    .write    (tbl_write),
    .addr     (tbl_addr),
    .wdata    (tbl_wdata),
    .ack      (tbl_ack),
    .rdata    (tbl_rdata),
    .requests (port_requests[0]),
    .errors   (port_errors[0])
  );

  window_responder #(
    .ADDR_BITS (10),
    .BASE      (32'h20000000),
    .STEP      (32'h00010005),
    .NAME      ("bins")
  ) u_bins (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .req      (bin_req),
    .write    (1'b0),
    .addr     (bin_addr),
    .wdata    (32'd0),
    .ack      (bin_ack),
    .rdata    (bin_rdata),
    .requests (port_requests[1]),
    .errors   (port_errors[1])
  );

  window_responder #(
    .ADDR_BITS (11),
    .BASE      (32'h30000000),
    .STEP      (32'h00010007),
    .NAME      ("capture")
  ) u_capture (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .req      (cap_req),
    .write    (1'b0),
    .addr     (cap_addr),
    .wdata    (32'd0),
    .ack      (cap_ack),
    .rdata    (cap_rdata),
    .requests (port_requests[2]),
    .errors   (port_errors[2])
  );

  // status inputs, driven on the falling edge
  logic        bist_active = 1'b0;
  logic        sts_link_underflow = 1'b0;
  logic        sts_link_overflow = 1'b0;
  logic        sts_sample_taken = 1'b0;
  logic [31:0] sts_step_now = '0;
  logic [4:0]  sts_link_fill = '0;
  logic        sts_adc_overflow = 1'b0;
  logic        sts_adc_overrange = 1'b0;
  logic        sts_active_table = 1'b0;
  logic        sts_swap_pending = 1'b0;
  logic        sts_update_busy = 1'b0;
  logic        sts_fill_busy = 1'b0;
  logic        sts_update_done = 1'b0;
  logic [15:0] sts_dropped = '0;
  logic        sts_cap_busy = 1'b0;
  logic        sts_cap_done = 1'b0;
  logic        sts_bist_busy = 1'b0;
  logic        sts_bist_done = 1'b0;
  logic [6:0]  sts_bist_fail = '0;
  logic [15:0] sts_bist_cycles = '0;
  logic        sts_fault = 1'b0;
  logic        sts_muted = 1'b0;

  // configuration and commands
  logic        cfg_run;
  logic        cfg_correct_en;
  logic        cfg_estimate_en;
  logic        cfg_loop_en;
  logic        cfg_mute;
  logic        cfg_link_reset;
  logic        cfg_fb_reset;
  logic [31:0] cfg_step;
  logic [3:0]  cfg_loop_kp;
  logic [3:0]  cfg_loop_ki;
  logic [3:0]  cfg_fill_target;
  logic [31:0] cfg_carrier_w;
  logic [15:0] cfg_fb_phase;
  logic [13:0] cfg_env_delay;
  logic [7:0]  cfg_ramp_step;
  logic [7:0]  cfg_loop_delay;
  logic [7:0]  cfg_mu;
  logic [11:0] cfg_min_count;
  logic [1:0]  cfg_cap_ref_sel;
  logic [1:0]  cfg_cap_fb_sel;
  logic        cmd_update;
  logic        cmd_fill;
  logic        cmd_swap;
  logic        cmd_bin_clear;
  logic        cmd_cap_arm;
  logic        cmd_bist_start;
  logic        irq_pending;

  reg_file dut (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .test_enable        (1'b0),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .rsp_rdata          (rsp_rdata),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .bin_req            (bin_req),
    .bin_addr           (bin_addr),
    .bin_ack            (bin_ack),
    .bin_rdata          (bin_rdata),
    .cap_req            (cap_req),
    .cap_addr           (cap_addr),
    .cap_ack            (cap_ack),
    .cap_rdata          (cap_rdata),
    .bist_active        (bist_active),
    .cfg_run            (cfg_run),
    .cfg_correct_en     (cfg_correct_en),
    .cfg_estimate_en    (cfg_estimate_en),
    .cfg_loop_en        (cfg_loop_en),
    .cfg_mute           (cfg_mute),
    .cfg_link_reset     (cfg_link_reset),
    .cfg_fb_reset       (cfg_fb_reset),
    .cfg_step           (cfg_step),
    .cfg_loop_kp        (cfg_loop_kp),
    .cfg_loop_ki        (cfg_loop_ki),
    .cfg_fill_target    (cfg_fill_target),
    .cfg_carrier_w      (cfg_carrier_w),
    .cfg_fb_phase       (cfg_fb_phase),
    .cfg_env_delay      (cfg_env_delay),
    .cfg_ramp_step      (cfg_ramp_step),
    .cfg_loop_delay     (cfg_loop_delay),
    .cfg_mu             (cfg_mu),
    .cfg_min_count      (cfg_min_count),
    .cfg_cap_ref_sel    (cfg_cap_ref_sel),
    .cfg_cap_fb_sel     (cfg_cap_fb_sel),
    .cmd_update         (cmd_update),
    .cmd_fill           (cmd_fill),
    .cmd_swap           (cmd_swap),
    .cmd_bin_clear      (cmd_bin_clear),
    .cmd_cap_arm        (cmd_cap_arm),
    .cmd_bist_start     (cmd_bist_start),
    .sts_link_underflow (sts_link_underflow),
    .sts_link_overflow  (sts_link_overflow),
    .sts_sample_taken   (sts_sample_taken),
    .sts_step_now       (sts_step_now),
    .sts_link_fill      (sts_link_fill),
    .sts_adc_overflow   (sts_adc_overflow),
    .sts_adc_overrange  (sts_adc_overrange),
    .sts_active_table   (sts_active_table),
    .sts_swap_pending   (sts_swap_pending),
    .sts_update_busy    (sts_update_busy),
    .sts_fill_busy      (sts_fill_busy),
    .sts_update_done    (sts_update_done),
    .sts_dropped        (sts_dropped),
    .sts_cap_busy       (sts_cap_busy),
    .sts_cap_done       (sts_cap_done),
    .sts_bist_busy      (sts_bist_busy),
    .sts_bist_done      (sts_bist_done),
    .sts_bist_fail      (sts_bist_fail),
    .sts_bist_cycles    (sts_bist_cycles),
    .sts_fault          (sts_fault),
    .sts_muted          (sts_muted),
    .fault_clear        (),
    .irq_pending        (irq_pending)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("  error: %s", what);
      errors++;
    end
  endtask

  // count core cycles and the edges at which ack_toggle changes
  longint cycle = 0;
  longint ack_cycle = 0;
  logic   ack_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ack_seen <= ack_toggle;
    if (ack_toggle != ack_seen) begin
      ack_cycle <= cycle;
    end
  end

  // every access is answered within the limit of the synchronized toggle
  logic [1:0] toggle_sync = '0;
  int         waiting = 0;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_sync <= '0;
      waiting     <= 0;
    end else begin
      toggle_sync <= {toggle_sync[0], req_toggle};
      waiting     <= (toggle_sync[1] != ack_toggle) ? waiting + 1 : 0;
      if (waiting > MAX_ANSWER_CYCLES) begin
        $display("  error: no answer %0d cycles after the synchronized toggle", waiting);
        errors++;
      end
    end
  end

  // count requests and command pulses, each exactly one cycle long
  int   toggles = 0;
  int   command_counts [6];
  logic [5:0] commands;
  logic [5:0] commands_prev = '0;

  always @(req_toggle) begin
    toggles++;
  end

  assign commands = {cmd_bist_start, cmd_cap_arm, cmd_bin_clear, cmd_swap, cmd_fill, cmd_update};

  always @(posedge clk) begin
    commands_prev <= commands;
    for (int i = 0; i < 6; i++) begin
      if (commands[i]) begin
        command_counts[i]++;
        if (commands_prev[i]) begin
          $display("  error: command %0d high for more than one cycle", i);
          errors++;
        end
      end
    end
  end

  // configuration outputs in the groups that the vectors use
  function automatic logic [31:0] config_group(input int index);
    case (index)
      0:       return {27'd0, cfg_mute, cfg_loop_en, cfg_estimate_en, cfg_correct_en, cfg_run};
      1:       return {30'd0, cfg_fb_reset, cfg_link_reset};
      2:       return cfg_step;
      3:       return {20'd0, cfg_fill_target, cfg_loop_ki, cfg_loop_kp};
      4:       return cfg_carrier_w;
      5:       return {16'd0, cfg_fb_phase};
      6:       return {18'd0, cfg_env_delay};
      7:       return {24'd0, cfg_ramp_step};
      8:       return {24'd0, cfg_loop_delay};
      9:       return {4'd0, cfg_min_count, 8'd0, cfg_mu};
      10:      return {26'd0, cfg_cap_fb_sel, 2'd0, cfg_cap_ref_sel};
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  task automatic set_live(input int index, input logic [31:0] value);
    @(negedge clk);
    case (index)
      0:  sts_fault        = value[0];
      1:  sts_muted        = value[0];
      2:  sts_active_table = value[0];
      3:  sts_swap_pending = value[0];
      4:  sts_update_busy  = value[0];
      5:  sts_fill_busy    = value[0];
      6:  sts_cap_busy     = value[0];
      7:  sts_bist_busy    = value[0];
      8:  sts_step_now     = value;
      9:  sts_link_fill    = value[4:0];
      10: sts_dropped      = value[15:0];
      11: sts_bist_fail    = value[6:0];
      12: sts_bist_cycles  = value[15:0];
      13: bist_active      = value[0];
      14: sts_link_overflow = value[0];
      15: sts_adc_overflow  = value[0];
      16: sts_cap_done      = value[0];
      17: sts_bist_done     = value[0];
      default: check(1'b0, $sformatf("unknown live input %0d", index));
    endcase
    repeat (3) @(negedge clk);
  endtask

  task automatic pulse_input(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      case (index)
        0:       sts_link_underflow = 1'b1;
        1:       sts_adc_overrange  = 1'b1;
        2:       sts_update_done    = 1'b1;
        3:       sts_sample_taken   = 1'b1;
        default: check(1'b0, $sformatf("unknown pulse input %0d", index));
      endcase
      @(negedge clk);
      sts_link_underflow = 1'b0;
      sts_adc_overrange  = 1'b0;
      sts_update_done    = 1'b0;
      sts_sample_taken   = 1'b0;
    end
  endtask

  // run the vectors made by the model
  localparam int VECTORS = 4096;

  logic [95:0] vectors [VECTORS];
  int          forward_base [3];
  bit          corrupt;

  task automatic run_vectors();
    logic [31:0] op;
    logic [31:0] arg;
    logic [31:0] value;
    logic [31:0] data;
    int          reads = 0;
    for (int i = 0; i < 3; i++) begin
      forward_base[i] = port_requests[i];
    end
    for (int n = 0; n < VECTORS; n++) begin
      {op, arg, value} = vectors[n];
      case (op)
        0: begin
          $display("reg_file_tb: %0d vectors, %0d reads", n, reads);
          return;
        end
        1: spi_write(arg[15:0], value);
        2: begin
          spi_read(arg[15:0], data);
          reads++;
          check(data == value, $sformatf("vector %0d: read %h gave %h, model %h", n, arg[15:0], data, value));
        end
        3: begin
          if (corrupt && arg == 8) begin
            value[0] = ~value[0];
          end
          set_live(arg, value);
        end
        4: pulse_input(arg, value);
        5: check(config_group(arg) == value,
                 $sformatf("vector %0d: configuration group %0d is %h, model %h", n, arg, config_group(arg), value));
        6: begin
          check(command_counts[arg] == value,
                $sformatf("vector %0d: command %0d pulsed %0d times, model %0d", n, arg, command_counts[arg], value));
          command_counts[arg] = 0;
        end
        7: begin
          #20ns;
          check(irq_pending == value[0], $sformatf("vector %0d: irq_pending %b, model %b", n, irq_pending, value[0]));
        end
        8: begin
          #600ns;
          check(port_requests[arg] - forward_base[arg] == value,
                $sformatf("vector %0d: port %0d took %0d requests, model %0d", n, arg,
                          port_requests[arg] - forward_base[arg], value));
          forward_base[arg] = port_requests[arg];
        end
        9: $display("reg_file_tb: vectors, section %0d", arg);
        default: check(1'b0, $sformatf("vector %0d: unknown operation %0d", n, op));
      endcase
    end
    check(1'b0, "vectors without an end");
  endtask

  // Pulse a status input in the decode cycle of the next access. The toggle
  // passes two flops, the copy takes a cycle, and the decode cycle ends at
  // the edge that flips ack_toggle, which is checked.
  task automatic pulse_at_decode(input int index);
    logic ack_before;
    @(req_toggle);
    ack_before = ack_toggle;
    repeat (3) @(posedge clk);
    @(negedge clk);
    case (index)
      0:       sts_link_underflow = 1'b1;
      default: sts_sample_taken   = 1'b1;
    endcase
    @(posedge clk);
    #1ns;
    check(ack_toggle != ack_before, "pulse missed the decode cycle");
    @(negedge clk);
    sts_link_underflow = 1'b0;
    sts_sample_taken   = 1'b0;
  endtask

  // reset the chip in the middle of traffic
  task automatic chip_reset();
    rst_n = 1'b0;
    #300ns;
    rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [31:0] old;
  int          toggles_before;
  longint      clear_cycle;

  initial begin
    corrupt = $test$plusargs("corrupt");
    $readmemh("tests/cases/reg_file/map.hex", vectors);
    for (int i = 0; i < 6; i++) begin
      command_counts[i] = 0;
    end
    #1ns;
    rst_n = 1'b0;
    #199ns;
    rst_n = 1'b1;
    #100ns;

    run_vectors();

    // ID and REVISION, with a write to REVISION between the reads
    $display("reg_file_tb: ID and REVISION");
    spi_write(16'h0003, 32'h0000_0200);
    spi_read(16'h0000, data);
    check(data == 32'h41524731, $sformatf("ID read %h, expected 41524731", data));
    spi_read(16'h0015, data);
    check(data == 32'h0000_0500, $sformatf("REVISION read %h, expected 00000500", data));
    spi_write(16'h0015, 32'hFFFF_FDFF);
    spi_read(16'h0015, data);
    check(data == 32'h0000_0500, $sformatf("REVISION read %h after a write, expected 00000500", data));
    spi_write(16'h000A, 32'hFFFF_FDFF);
    spi_read(16'h000A, data);
    check(data == 32'hFFFF_FDFF, $sformatf("CARRIER_W written right after a REVISION read reads %h", data));
    spi_read(16'h0000, data);
    check(data == 32'h41524731, $sformatf("ID read %h after a write to REVISION", data));
    spi_read(16'h0003, data);
    check(data[9] == 1'b0, "write to REVISION counted as a refused window write");

    // a set and a clearing write in the same cycle leave the bit set
    $display("reg_file_tb: set and clear in one cycle");
    spi_write(16'h0003, 32'hFFFF_FFFF);
    pulse_input(0, 1);
    fork
      spi_write(16'h0003, 32'h0000_0001);
      pulse_at_decode(0);
    join
    spi_read(16'h0003, data);
    check(data[0] == 1'b1, "STATUS[0] cleared by a write in the cycle of its pulse");
    spi_write(16'h0003, 32'h0000_0001);
    spi_read(16'h0003, data);
    check(data[0] == 1'b0, "STATUS[0] not cleared");
    fork
      spi_write(16'h0003, 32'h0000_0001);
      pulse_at_decode(0);
    join
    spi_read(16'h0003, data);
    check(data[0] == 1'b1, "STATUS[0] lost a pulse in the cycle of a clearing write");

    // a sample in the cycle of the clearing write is counted
    $display("reg_file_tb: sample in the cycle of the clearing write");
    pulse_input(3, 5);
    fork
      spi_write(16'h0009, 32'd0);
      pulse_at_decode(3);
    join
    spi_read(16'h0009, data);
    check(data == 32'd1, $sformatf("SAMPLE_COUNT %0d after a clear with a sample, expected 1", data));

    // a sample in the cycle of the clearing write is counted
    $display("reg_file_tb: sample counter cleared while counting");
    @(negedge clk);
    sts_sample_taken = 1'b1;
    spi_write(16'h0009, 32'd0);
    clear_cycle = ack_cycle;
    spi_read(16'h0009, data);
    check(data == 32'(ack_cycle - clear_cycle),
          $sformatf("SAMPLE_COUNT %0d, expected %0d", data, ack_cycle - clear_cycle));
    @(negedge clk);
    sts_sample_taken = 1'b0;

    // writes cut short at every bit write nothing
    $display("reg_file_tb: writes cut short");
    spi_read(16'h000A, old);
    toggles_before = toggles;
    for (int edges = 0; edges < 56; edges++) begin
      spi_frame(write_bits(16'h000A, ~old), edges, edges[0]);
      spi_gap();
    end
    check(toggles == toggles_before, $sformatf("%0d requests from frames cut short", toggles - toggles_before));
    spi_read(16'h000A, data);
    check(data == old, $sformatf("CARRIER_W %h after frames cut short, was %h", data, old));

    // chip select right after the last edge
    $display("reg_file_tb: chip select right after the last edge");
    spi_frame(write_bits(16'h000A, ~old), 56, 1'b1);
    spi_gap();
    spi_read(16'h000A, data);
    check(data == ~old, $sformatf("CARRIER_W %h after an early chip select, expected %h", data, ~old));
    check(cfg_carrier_w == ~old, "cfg_carrier_w after an early chip select");

    // reads cut short after bit 23 still read
    $display("reg_file_tb: reads cut short");
    toggles_before = toggles;
    for (int edges = 24; edges < 64; edges++) begin
      spi_frame(read_bits(16'h2000 + 16'(edges)), edges, 1'b0);
      spi_gap();
    end
    check(toggles - toggles_before == 40, $sformatf("%0d requests from 40 reads cut short", toggles - toggles_before));

    // reset during a window access, then a frame right after release
    $display("reg_file_tb: reset during a window access");
    fork
      spi_frame(read_bits(16'h2155), 64, 1'b0);
      begin
        wait (bin_req);
        rst_n = 1'b0;
      end
    join
    #100ns;
    check(!bin_req && !tbl_req && !cap_req, "window request left after reset");
    rst_n = 1'b1;
    #1ns;
    spi_read(16'h0000, data);
    check(data == 32'h41524731, $sformatf("ID right after reset read %h", data));
    spi_read(16'h0015, data);
    check(data == 32'h0000_0500, $sformatf("REVISION after reset read %h", data));
    spi_read(16'h000A, data);
    check(data == 32'd0, $sformatf("CARRIER_W after reset read %h", data));
    spi_read(16'h0005, data);
    check(data == 32'h10624DD3, $sformatf("RATE_STEP after reset read %h", data));
    spi_read(16'h2155, data);
    check(data == 32'h20000000 + 32'h00010005 * 32'h155, $sformatf("bin word after reset read %h", data));

    // reset in the middle of a write frame
    $display("reg_file_tb: reset in the middle of a write frame");
    fork
      spi_frame(write_bits(16'h000A, 32'h1234_5678), 56, 1'b0);
      begin
        #3000ns;
        chip_reset();
      end
    join
    spi_gap();
    spi_read(16'h000A, data);
    check(data == 32'd0, $sformatf("CARRIER_W after a write cut by reset read %h", data));
    spi_write(16'h000A, 32'h1234_5678);
    spi_read(16'h000A, data);
    check(data == 32'h1234_5678, "write after reset");

    errors += host_errors;
    for (int i = 0; i < 3; i++) begin
      errors += port_errors[i];
    end
    if (errors == 0) begin
      $display("reg_file_tb: PASS");
    end else begin
      $display("reg_file_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #40ms;
    $display("reg_file_tb: FAIL, watchdog");
    $finish;
  end

endmodule
