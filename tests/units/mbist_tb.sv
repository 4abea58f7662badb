// Memory BIST testbench
`timescale 1ns/1ps
module mbist_tb;

  localparam int BIST_CYCLES = 20508;
  localparam int MODE_DELAY  = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.0 clk = ~clk;

  // controller
  logic        start = 1'b0;
  logic        active;
  logic        mb_mode;
  logic        mb_port_b;
  logic        mb_op_valid;
  logic        mb_op_write;
  logic [9:0]  mb_addr;
  logic        mb_data;
  logic [6:0]  mb_fail;
  logic        busy;
  logic        done;
  logic        done_pulse;
  logic [6:0]  fail;
  logic [15:0] cycles;

  mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .active      (active),
    .mode        (mb_mode),
    .port_b      (mb_port_b),
    .op_valid    (mb_op_valid),
    .op_write    (mb_op_write),
    .addr        (mb_addr),
    .data        (mb_data),
    .collar_fail (mb_fail),
    .busy        (busy),
    .done        (done),
    .done_pulse  (done_pulse),
    .fail        (fail),
    .cycles      (cycles)
  );

  // traffic stops two cycles late, as a unit with registered controls would
  logic traffic_on = 1'b1;
  logic ignore_active = 1'b0;
  logic active_1 = 1'b0;
  logic active_2 = 1'b0;
  logic stop;
  logic forget = 1'b0;

  always @(posedge clk) begin
    active_1 <= active;
    active_2 <= active_1;
  end

  assign stop = ~traffic_on | (active & active_1 & active_2 & ~ignore_active);

  // functional ports of every macro
  logic        t0a_men, t0a_wen, t0a_ren, t0b_men, t0b_wen, t0b_ren;
  logic [8:0]  t0a_addr, t0b_addr;
  logic [31:0] t0a_din, t0a_dout, t0b_din, t0b_dout;
  logic        t1a_men, t1a_wen, t1a_ren, t1b_men, t1b_wen, t1b_ren;
  logic [8:0]  t1a_addr, t1b_addr;
  logic [31:0] t1a_din, t1a_dout, t1b_din, t1b_dout;
  logic        bn_men, bn_wen, bn_ren;
  logic [8:0]  bn_addr;
  logic [63:0] bn_din, bn_dout;
  logic        rd_men, rd_wen, rd_ren;
  logic [7:0]  rd_addr;
  logic [31:0] rd_din, rd_dout;
  logic        ed_men, ed_wen, ed_ren;
  logic [7:0]  ed_addr;
  logic [15:0] ed_din, ed_dout;
  logic        cra_men, cra_wen, cra_ren, crb_men, crb_wen, crb_ren;
  logic [9:0]  cra_addr, crb_addr;
  logic [31:0] cra_din, cra_dout, crb_din, crb_dout;
  logic        cfa_men, cfa_wen, cfa_ren, cfb_men, cfb_wen, cfb_ren;
  logic [9:0]  cfa_addr, cfb_addr;
  logic [31:0] cfa_din, cfa_dout, cfb_din, cfb_dout;

  sram_2p_512x32 u_table0 (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (t0a_men), .a_wen (t0a_wen), .a_ren (t0a_ren), .a_addr (t0a_addr), .a_din (t0a_din), .a_dout (t0a_dout),
    .b_men (t0b_men), .b_wen (t0b_wen), .b_ren (t0b_ren), .b_addr (t0b_addr), .b_din (t0b_din), .b_dout (t0b_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[0])
  );

  sram_2p_512x32 u_table1 (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (t1a_men), .a_wen (t1a_wen), .a_ren (t1a_ren), .a_addr (t1a_addr), .a_din (t1a_din), .a_dout (t1a_dout),
    .b_men (t1b_men), .b_wen (t1b_wen), .b_ren (t1b_ren), .b_addr (t1b_addr), .b_din (t1b_din), .b_dout (t1b_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[1])
  );

  sram_1p_512x64 u_bins (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (bn_men), .a_wen (bn_wen), .a_ren (bn_ren), .a_addr (bn_addr), .a_din (bn_din), .a_dout (bn_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[2])
  );

  sram_1p_256x32 u_refdelay (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (rd_men), .a_wen (rd_wen), .a_ren (rd_ren), .a_addr (rd_addr), .a_din (rd_din), .a_dout (rd_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[3])
  );

  sram_1p_256x16 u_envdelay (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (ed_men), .a_wen (ed_wen), .a_ren (ed_ren), .a_addr (ed_addr), .a_din (ed_din), .a_dout (ed_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[4])
  );

  sram_2p_1024x32 u_capref (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (cra_men), .a_wen (cra_wen), .a_ren (cra_ren), .a_addr (cra_addr), .a_din (cra_din), .a_dout (cra_dout),
    .b_men (crb_men), .b_wen (crb_wen), .b_ren (crb_ren), .b_addr (crb_addr), .b_din (crb_din), .b_dout (crb_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[5])
  );

  sram_2p_1024x32 u_capfb (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .a_men (cfa_men), .a_wen (cfa_wen), .a_ren (cfa_ren), .a_addr (cfa_addr), .a_din (cfa_din), .a_dout (cfa_dout),
    .b_men (cfb_men), .b_wen (cfb_wen), .b_ren (cfb_ren), .b_addr (cfb_addr), .b_din (cfb_din), .b_dout (cfb_dout),
    .mb_mode (mb_mode), .mb_port_b (mb_port_b), .mb_op_valid (mb_op_valid), .mb_op_write (mb_op_write),
    .mb_addr (mb_addr), .mb_data (mb_data), .mb_fail (mb_fail[6])
  );

  // traffic: port A on even addresses, port B on odd ones, so the two never meet
  localparam int PORT_COUNT = 11;

  int driver_errors [PORT_COUNT];
  int driver_checked [PORT_COUNT];
  int driver_resumed [PORT_COUNT];

  memory_port_driver #(.ADDR_WIDTH(9), .DATA_WIDTH(32), .PARITY(0)) u_drive_t0a (
    .clk (clk), .stop (stop), .forget (forget),
    .men (t0a_men), .wen (t0a_wen), .ren (t0a_ren), .addr (t0a_addr), .din (t0a_din), .dout (t0a_dout),
    .macro_men (u_table0.u_macro.A_MEN), .errors (driver_errors[0]), .checked (driver_checked[0]), .resumed (driver_resumed[0])
  );

  memory_port_driver #(.ADDR_WIDTH(9), .DATA_WIDTH(32), .PARITY(1)) u_drive_t0b (
    .clk (clk), .stop (stop), .forget (forget),
    .men (t0b_men), .wen (t0b_wen), .ren (t0b_ren), .addr (t0b_addr), .din (t0b_din), .dout (t0b_dout),
    .macro_men (u_table0.u_macro.B_MEN), .errors (driver_errors[1]), .checked (driver_checked[1]), .resumed (driver_resumed[1])
  );

  memory_port_driver #(.ADDR_WIDTH(9), .DATA_WIDTH(32), .PARITY(0)) u_drive_t1a (
    .clk (clk), .stop (stop), .forget (forget),
    .men (t1a_men), .wen (t1a_wen), .ren (t1a_ren), .addr (t1a_addr), .din (t1a_din), .dout (t1a_dout),
    .macro_men (u_table1.u_macro.A_MEN), .errors (driver_errors[2]), .checked (driver_checked[2]), .resumed (driver_resumed[2])
  );

  memory_port_driver #(.ADDR_WIDTH(9), .DATA_WIDTH(32), .PARITY(1)) u_drive_t1b (
    .clk (clk), .stop (stop), .forget (forget),
    .men (t1b_men), .wen (t1b_wen), .ren (t1b_ren), .addr (t1b_addr), .din (t1b_din), .dout (t1b_dout),
    .macro_men (u_table1.u_macro.B_MEN), .errors (driver_errors[3]), .checked (driver_checked[3]), .resumed (driver_resumed[3])
  );

  memory_port_driver #(.ADDR_WIDTH(9), .DATA_WIDTH(64), .PARITY(0)) u_drive_bins (
    .clk (clk), .stop (stop), .forget (forget),
    .men (bn_men), .wen (bn_wen), .ren (bn_ren), .addr (bn_addr), .din (bn_din), .dout (bn_dout),
    .macro_men (u_bins.u_macro.A_MEN), .errors (driver_errors[4]), .checked (driver_checked[4]), .resumed (driver_resumed[4])
  );

  memory_port_driver #(.ADDR_WIDTH(8), .DATA_WIDTH(32), .PARITY(1)) u_drive_refdelay (
    .clk (clk), .stop (stop), .forget (forget),
    .men (rd_men), .wen (rd_wen), .ren (rd_ren), .addr (rd_addr), .din (rd_din), .dout (rd_dout),
    .macro_men (u_refdelay.u_macro.A_MEN), .errors (driver_errors[5]), .checked (driver_checked[5]), .resumed (driver_resumed[5])
  );

  memory_port_driver #(.ADDR_WIDTH(8), .DATA_WIDTH(16), .PARITY(0)) u_drive_envdelay (
    .clk (clk), .stop (stop), .forget (forget),
    .men (ed_men), .wen (ed_wen), .ren (ed_ren), .addr (ed_addr), .din (ed_din), .dout (ed_dout),
    .macro_men (u_envdelay.u_macro.A_MEN), .errors (driver_errors[6]), .checked (driver_checked[6]), .resumed (driver_resumed[6])
  );

  memory_port_driver #(.ADDR_WIDTH(10), .DATA_WIDTH(32), .PARITY(0)) u_drive_cra (
    .clk (clk), .stop (stop), .forget (forget),
    .men (cra_men), .wen (cra_wen), .ren (cra_ren), .addr (cra_addr), .din (cra_din), .dout (cra_dout),
    .macro_men (u_capref.u_macro.A_MEN), .errors (driver_errors[7]), .checked (driver_checked[7]), .resumed (driver_resumed[7])
  );

  memory_port_driver #(.ADDR_WIDTH(10), .DATA_WIDTH(32), .PARITY(1)) u_drive_crb (
    .clk (clk), .stop (stop), .forget (forget),
    .men (crb_men), .wen (crb_wen), .ren (crb_ren), .addr (crb_addr), .din (crb_din), .dout (crb_dout),
    .macro_men (u_capref.u_macro.B_MEN), .errors (driver_errors[8]), .checked (driver_checked[8]), .resumed (driver_resumed[8])
  );

  memory_port_driver #(.ADDR_WIDTH(10), .DATA_WIDTH(32), .PARITY(0)) u_drive_cfa (
    .clk (clk), .stop (stop), .forget (forget),
    .men (cfa_men), .wen (cfa_wen), .ren (cfa_ren), .addr (cfa_addr), .din (cfa_din), .dout (cfa_dout),
    .macro_men (u_capfb.u_macro.A_MEN), .errors (driver_errors[9]), .checked (driver_checked[9]), .resumed (driver_resumed[9])
  );

  memory_port_driver #(.ADDR_WIDTH(10), .DATA_WIDTH(32), .PARITY(1)) u_drive_cfb (
    .clk (clk), .stop (stop), .forget (forget),
    .men (cfb_men), .wen (cfb_wen), .ren (cfb_ren), .addr (cfb_addr), .din (cfb_din), .dout (cfb_dout),
    .macro_men (u_capfb.u_macro.B_MEN), .errors (driver_errors[10]), .checked (driver_checked[10]), .resumed (driver_resumed[10])
  );

  // macro pins: the datasheet rule around BIST_EN and the march's access counts
  logic armed = 1'b0;
  logic clear = 1'b0;

  int monitor_violations [PORT_COUNT];
  int monitor_reads [PORT_COUNT];
  int monitor_writes [PORT_COUNT];
  int port_depth [PORT_COUNT] = '{512, 512, 512, 512, 512, 256, 256, 1024, 1024, 1024, 1024};

  bist_port_monitor u_watch_t0a (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_table0.u_macro.A_BIST_EN), .men (u_table0.u_macro.A_MEN), .bist_men (u_table0.u_macro.A_BIST_MEN),
    .bist_wen (u_table0.u_macro.A_BIST_WEN), .bist_ren (u_table0.u_macro.A_BIST_REN),
    .violations (monitor_violations[0]), .reads (monitor_reads[0]), .writes (monitor_writes[0]));

  bist_port_monitor u_watch_t0b (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_table0.u_macro.B_BIST_EN), .men (u_table0.u_macro.B_MEN), .bist_men (u_table0.u_macro.B_BIST_MEN),
    .bist_wen (u_table0.u_macro.B_BIST_WEN), .bist_ren (u_table0.u_macro.B_BIST_REN),
    .violations (monitor_violations[1]), .reads (monitor_reads[1]), .writes (monitor_writes[1]));

  bist_port_monitor u_watch_t1a (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_table1.u_macro.A_BIST_EN), .men (u_table1.u_macro.A_MEN), .bist_men (u_table1.u_macro.A_BIST_MEN),
    .bist_wen (u_table1.u_macro.A_BIST_WEN), .bist_ren (u_table1.u_macro.A_BIST_REN),
    .violations (monitor_violations[2]), .reads (monitor_reads[2]), .writes (monitor_writes[2]));

  bist_port_monitor u_watch_t1b (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_table1.u_macro.B_BIST_EN), .men (u_table1.u_macro.B_MEN), .bist_men (u_table1.u_macro.B_BIST_MEN),
    .bist_wen (u_table1.u_macro.B_BIST_WEN), .bist_ren (u_table1.u_macro.B_BIST_REN),
    .violations (monitor_violations[3]), .reads (monitor_reads[3]), .writes (monitor_writes[3]));

  bist_port_monitor u_watch_bins (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_bins.u_macro.A_BIST_EN), .men (u_bins.u_macro.A_MEN), .bist_men (u_bins.u_macro.A_BIST_MEN),
    .bist_wen (u_bins.u_macro.A_BIST_WEN), .bist_ren (u_bins.u_macro.A_BIST_REN),
    .violations (monitor_violations[4]), .reads (monitor_reads[4]), .writes (monitor_writes[4]));

  bist_port_monitor u_watch_refdelay (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_refdelay.u_macro.A_BIST_EN), .men (u_refdelay.u_macro.A_MEN), .bist_men (u_refdelay.u_macro.A_BIST_MEN),
    .bist_wen (u_refdelay.u_macro.A_BIST_WEN), .bist_ren (u_refdelay.u_macro.A_BIST_REN),
    .violations (monitor_violations[5]), .reads (monitor_reads[5]), .writes (monitor_writes[5]));

  bist_port_monitor u_watch_envdelay (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_envdelay.u_macro.A_BIST_EN), .men (u_envdelay.u_macro.A_MEN), .bist_men (u_envdelay.u_macro.A_BIST_MEN),
    .bist_wen (u_envdelay.u_macro.A_BIST_WEN), .bist_ren (u_envdelay.u_macro.A_BIST_REN),
    .violations (monitor_violations[6]), .reads (monitor_reads[6]), .writes (monitor_writes[6]));

  bist_port_monitor u_watch_cra (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_capref.u_macro.A_BIST_EN), .men (u_capref.u_macro.A_MEN), .bist_men (u_capref.u_macro.A_BIST_MEN),
    .bist_wen (u_capref.u_macro.A_BIST_WEN), .bist_ren (u_capref.u_macro.A_BIST_REN),
    .violations (monitor_violations[7]), .reads (monitor_reads[7]), .writes (monitor_writes[7]));

  bist_port_monitor u_watch_crb (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_capref.u_macro.B_BIST_EN), .men (u_capref.u_macro.B_MEN), .bist_men (u_capref.u_macro.B_BIST_MEN),
    .bist_wen (u_capref.u_macro.B_BIST_WEN), .bist_ren (u_capref.u_macro.B_BIST_REN),
    .violations (monitor_violations[8]), .reads (monitor_reads[8]), .writes (monitor_writes[8]));

  bist_port_monitor u_watch_cfa (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_capfb.u_macro.A_BIST_EN), .men (u_capfb.u_macro.A_MEN), .bist_men (u_capfb.u_macro.A_BIST_MEN),
    .bist_wen (u_capfb.u_macro.A_BIST_WEN), .bist_ren (u_capfb.u_macro.A_BIST_REN),
    .violations (monitor_violations[9]), .reads (monitor_reads[9]), .writes (monitor_writes[9]));

  bist_port_monitor u_watch_cfb (.clk (clk), .armed (armed), .clear (clear),
    .bist_en (u_capfb.u_macro.B_BIST_EN), .men (u_capfb.u_macro.B_MEN), .bist_men (u_capfb.u_macro.B_BIST_MEN),
    .bist_wen (u_capfb.u_macro.B_BIST_WEN), .bist_ren (u_capfb.u_macro.B_BIST_REN),
    .violations (monitor_violations[10]), .reads (monitor_reads[10]), .writes (monitor_writes[10]));

  // the bus follows March C- exactly, port A then port B
  int bus_errors = 0;
  int bus_index = 0;
  int bus_passes = 0;
  logic bus_port = 1'b0;

  function automatic logic [11:0] march_operation(input int index);
    int element;
    int offset;
    int address;
    logic write;
    logic bit_value;
    if (index < 1024) begin
      element = 0;
      offset = index;
    end else begin
      element = 1 + (index - 1024) / 2048;
      offset = (index - 1024) % 2048;
      if (element == 5) begin
        offset = index - 9216;
      end
    end
    if (element == 0 || element == 5) begin
      address = offset;
      write = (element == 0);
      bit_value = 1'b0;
    end else begin
      address = offset / 2;
      if (element == 3 || element == 4) begin
        address = 1023 - address;
      end
      write = (offset % 2 == 1);
      bit_value = (element == 2 || element == 4) ^ write;
    end
    return {10'(address), write, bit_value};
  endfunction

  always @(negedge clk) begin
    if (start && !active) begin
      bus_index = 0;
      bus_passes = 0;
      bus_port = 1'b0;
    end
    if (mb_op_valid) begin
      if (mb_port_b != bus_port) begin
        if (bus_index != 10240) begin
          bus_errors++;
        end
        bus_index = 0;
        bus_port = mb_port_b;
      end
      if (bus_index == 0) begin
        bus_passes++;
      end
      if (bus_index >= 10240 || {mb_addr, mb_op_write, mb_data} != march_operation(bus_index)) begin
        bus_errors++;
        if (bus_errors < 5) begin
          $display("  error at %0.1f ns: bus operation %0d is %h %b %b", $realtime, bus_index, mb_addr, mb_op_write, mb_data);
        end
      end
      bus_index++;
    end
  end

  // bookkeeping
  int errors = 0;
  int edge_count = 0;

  always @(posedge clk) edge_count++;

  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // stuck read-data bits, one per macro, on one port
  task automatic stick(input int index);
    case (index)
      0: force u_table0.u_macro.A_DOUT[3] = 1'b1;
      1: force u_table1.u_macro.B_DOUT[17] = 1'b0;
      2: force u_bins.u_macro.A_DOUT[63] = 1'b1;
      3: force u_refdelay.u_macro.A_DOUT[0] = 1'b0;
      4: force u_envdelay.u_macro.A_DOUT[9] = 1'b1;
      5: force u_capref.u_macro.A_DOUT[20] = 1'b0;
      6: force u_capfb.u_macro.B_DOUT[31] = 1'b1;
      default: ;
    endcase
  endtask

  task automatic unstick();
    release u_table0.u_macro.A_DOUT[3];
    release u_table1.u_macro.B_DOUT[17];
    release u_bins.u_macro.A_DOUT[63];
    release u_refdelay.u_macro.A_DOUT[0];
    release u_envdelay.u_macro.A_DOUT[9];
    release u_capref.u_macro.A_DOUT[20];
    release u_capfb.u_macro.B_DOUT[31];
  endtask

  // pulse start and follow the run to done
  int start_edge;
  int mode_edge;
  int done_edge;

  task automatic start_run();
    note_resumed();
    @(negedge clk);
    start = 1'b1;
    clear = 1'b1;
    @(posedge clk);
    #1;
    start_edge = edge_count;
    start = 1'b0;
    clear = 1'b0;
    check(active && busy && !done && fail == 7'd0, "active, busy, done or fail wrong after start");

    // traffic has stopped once mode rises, and the march overwrites every word
    fork
      begin
        @(posedge mb_mode);
        #1;
        mode_edge = edge_count;
        forget = 1'b1;
        @(posedge clk);
        #1;
        forget = 1'b0;
      end
    join_none
  endtask

  task automatic finish_run(input logic [6:0] expected_fail, input logic count_ports);
    @(posedge done_pulse);
    #1;
    done_edge = edge_count;
    check(mode_edge - start_edge == MODE_DELAY, $sformatf("mode rose %0d edges after start", mode_edge - start_edge));
    check(done_edge - start_edge == BIST_CYCLES, $sformatf("done rose %0d edges after start", done_edge - start_edge));
    check(cycles == 16'(BIST_CYCLES), $sformatf("cycles reads %0d", cycles));
    check(!active && !busy && done, "active, busy or done wrong at the end");
    check(fail == expected_fail, $sformatf("fail %b, expected %b", fail, expected_fail));
    check(bus_passes == 2 && bus_index == 10240 && bus_port, $sformatf("%0d passes on the bus, last of %0d operations", bus_passes, bus_index));
    $display("mbist_tb: done after %0d cycles, fail %b", cycles, fail);
    $display("FIGURE bist_cycles %0d", cycles);
    @(posedge clk);
    #1;
    check(!done_pulse && done, "done_pulse longer than one cycle or done lost");
    if (count_ports) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        check(monitor_reads[port] == 5 * port_depth[port] && monitor_writes[port] == 5 * port_depth[port],
              $sformatf("port %0d saw %0d reads and %0d writes", port, monitor_reads[port], monitor_writes[port]));
      end
    end
  endtask

  // traffic resumes in the first cycle after a run or a reset
  int resumed_before [PORT_COUNT];

  task automatic note_resumed();
    for (int port = 0; port < PORT_COUNT; port++) begin
      resumed_before[port] = driver_resumed[port];
    end
  endtask

  task automatic expect_resumed(input int count);
    repeat (count) @(posedge clk);
    for (int port = 0; port < PORT_COUNT; port++) begin
      check(driver_resumed[port] == resumed_before[port] + 1, $sformatf("port %0d did not resume in the first cycle", port));
    end
  endtask

  string test_name;
  int stuck_index;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pass";
    end
    if (!$value$plusargs("stuck=%d", stuck_index)) begin
      stuck_index = -1;
    end
    $display("mbist_tb: test %s", test_name);

    #23;
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (300) @(posedge clk);

    case (test_name)
      "pass": begin
        // every macro passes while functional traffic runs until BIST stops it
        if (stuck_index >= 0) begin
          $display("mbist_tb: read bit stuck in macro %0d", stuck_index);
          stick(stuck_index);
        end
        start_run();
        repeat (1000) @(posedge clk);
        $display("mbist_tb: start repeated while busy");
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        finish_run(7'd0, 1'b1);
        $display("mbist_tb: traffic after the run");
        expect_resumed(500);
        $display("mbist_tb: second run");
        start_run();
        finish_run(7'd0, 1'b1);
        expect_resumed(500);
      end

      "fault": begin
        // one stuck bit at a time, and only its own macro fails
        @(negedge clk);
        traffic_on = 1'b0;
        repeat (2) @(posedge clk);
        for (int index = 0; index < 7; index++) begin
          $display("mbist_tb: read bit stuck in macro %0d", index);
          stick(index);
          start_run();
          finish_run(7'(1 << index), 1'b1);
          unstick();
        end
        $display("mbist_tb: no fault");
        start_run();
        finish_run(7'd0, 1'b1);
      end

      "reset": begin
        // core reset in the middle of a march, then an access in the first cycle
        start_run();
        repeat (7000) @(posedge clk);
        #3.3;
        $display("mbist_tb: reset during the port A pass");
        armed = 1'b0;
        traffic_on = 1'b0;
        rst_n = 1'b0;
        #0.1;
        check(!active && !busy && !mb_mode && !done && mb_fail == 7'd0, "controller or collars not reset at once");
        check(!u_table0.u_macro.A_BIST_EN && !u_capfb.u_macro.A_BIST_EN && !u_bins.u_macro.A_BIST_EN, "BIST_EN held in reset");
        repeat (3) @(posedge clk);
        #4.1;
        note_resumed();
        forget = 1'b1;
        rst_n = 1'b1;
        traffic_on = 1'b1;
        @(posedge clk);
        #1;
        forget = 1'b0;
        armed = 1'b1;
        expect_resumed(200);
        $display("mbist_tb: full run after the reset");
        start_run();
        finish_run(7'd0, 1'b1);
        expect_resumed(200);
      end

      "guard": begin
        // a unit that never stops: the collars alone keep the macro pins
        // legal, and the single-port macros still pass
        ignore_active = 1'b1;
        start_run();
        @(posedge done_pulse);
        #1;
        check(fail[4:2] == 3'b000, $sformatf("single-port macros fail under traffic: %b", fail));
        $display("mbist_tb: done with traffic running, fail %b", fail);
        @(negedge clk);
        traffic_on = 1'b0;
        repeat (2) @(posedge clk);
      end

      default: begin
        check(1'b0, "unknown test");
      end
    endcase

    // totals
    for (int port = 0; port < PORT_COUNT; port++) begin
      errors += monitor_violations[port];
      if (!ignore_active) begin
        errors += driver_errors[port];
      end
      if (traffic_on) begin
        check(driver_checked[port] > 0, $sformatf("port %0d checked no read", port));
      end
    end
    errors += bus_errors;
    $display("mbist_tb: %0d functional reads checked", driver_checked.sum());
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
