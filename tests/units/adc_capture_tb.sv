// ADC input path testbench
// verilator lint_off INITIALDLY
// verilator lint_off ZERODLY
`timescale 1ns/1ps

module adc_capture_tb;

  // core clock, ADC sample clock at half its rate, data clock after a delay
  logic clk = 1'b0;
  logic adc_sclk = 1'b0;
  logic adc_dclk = 1'b0;
  int   dclk_delay_ps = 4000;
  int   adc_half_ps = 0;

  always #5 clk = ~clk;

  always @(posedge clk) adc_sclk <= ~adc_sclk;

  always @(adc_sclk) begin
    if (adc_half_ps == 0) begin
      adc_dclk <= #(dclk_delay_ps * 1ps) adc_sclk;
    end
  end

  // an ADC on its own clock instead, to show what a faster converter does
  initial begin
    void'($value$plusargs("adc_half_ps=%d", adc_half_ps));
    if (adc_half_ps != 0) begin
      forever begin
        #(adc_half_ps * 1ps);
        adc_dclk = ~adc_dclk;
      end
    end
  end

  // converter: sample k is (37k + 5) mod 2^14, overrange when its low bits are 1010
  logic [13:0] adc_data = '0;
  logic        adc_ovr = 1'b0;
  int          adc_index = 0;

  function automatic logic [13:0] code_of(input int index);
    return 14'(37 * index + 5);
  endfunction

  always @(posedge adc_dclk) begin
    adc_index <= adc_index + 1;
    adc_data <= #2ns code_of(adc_index + 1);
    adc_ovr <= #2ns code_of(adc_index + 1) % 16 == 10;
  end

  // resets: the ADC side and the core side of the feedback domain, and the
  // demodulator alone to stop the reader
  logic adc_rst_n = 1'b0;
  logic fb_rst_n = 1'b0;
  logic reader_rst_n = 1'b0;

  logic        wr_en;
  logic [14:0] wr_data;
  logic        wr_full;
  logic        overflow;
  logic        rd_en;
  logic [14:0] rd_data;
  logic        rd_empty;
  logic [3:0]  rd_fill;

  adc_capture dut (
    .clk      (adc_dclk),
    .rst_n    (adc_rst_n),
    .adc_data (adc_data),
    .adc_ovr  (adc_ovr),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .overflow (overflow)
  );

  async_fifo #(.WIDTH(15), .DEPTH_LOG2(3)) u_fifo (
    .test_enable (1'b0),
    .wr_clk      (adc_dclk),
    .wr_rst_n    (adc_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .rd_clk      (clk),
    .rd_rst_n    (fb_rst_n),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_fill     (rd_fill)
  );

  logic        raw_valid;
  logic [13:0] raw_sample;
  logic        overrange;
  logic        out_valid;
  logic [15:0] out_mag;
  logic [15:0] out_phase;

  feedback_demod u_demod (
    .clk           (clk),
    .rst_n         (reader_rst_n),
    .test_enable   (1'b0),
    .run           (1'b1),
    .cfg_carrier_w (32'd23192823),
    .cfg_fb_phase  (16'd0),
    .fifo_empty    (rd_empty),
    .fifo_data     (rd_data),
    .fifo_rd       (rd_en),
    .raw_valid     (raw_valid),
    .raw_sample    (raw_sample),
    .overrange     (overrange),
    .out_valid     (out_valid),
    .out_mag       (out_mag),
    .out_phase     (out_phase)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 12) $display("FAIL: %s", message);
    errors++;
  endtask

  // no word offered in reset; the sample of the first edge after it comes next
  always @(posedge adc_dclk) begin
    if (!adc_rst_n && wr_en) fail("word offered while the ADC side is in reset");
  end

  // every popped word is the next converter sample
  int          received = 0;
  int          last_index = -1;
  int          fill_high = 0;
  int          expect_from = 0;
  logic        any_first = 1'b0;
  logic        gap_allowed = 1'b0;
  int          run_length = 0;

  function automatic int index_of(input logic [13:0] code);
    // 37 * 7,085 = 1 mod 2^14
    return int'(14'((code - 14'd5) * 14'd7085));
  endfunction

  always @(posedge clk) begin
    if (int'(rd_fill) > fill_high) fill_high = int'(rd_fill);
    if (raw_valid) begin
      int index;
      index = index_of(raw_sample);
      if (last_index < 0) begin
        if (!any_first && index != (expect_from & 32'h3FFF)) begin
          fail($sformatf("first word after reset is sample %0d, expected %0d", index, expect_from & 32'h3FFF));
        end
      end else if (index != ((last_index + 1) & 32'h3FFF)) begin
        if (gap_allowed && run_length >= 8) begin
          $display("reader restarted: %0d samples in order, then %0d lost to the full FIFO",
                   run_length, (index - last_index - 1) & 32'h3FFF);
          gap_allowed = 1'b0;
        end else begin
          fail($sformatf("sample %0d follows %0d", index, last_index));
        end
        run_length = 0;
      end
      if (overrange !== (raw_sample % 16 == 10)) begin
        fail($sformatf("overrange %b on sample %0d", overrange, index));
      end
      last_index = index;
      run_length++;
      received++;
    end
  end

  // release both sides as reset synchronizers would: the ADC side after two
  // of its edges, the core side after two core edges
  task automatic reset_all(input int hold_ns);
    adc_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    reader_rst_n = 1'b0;
    #(hold_ns * 1ns);
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        fb_rst_n = 1'b1;
        reader_rst_n = 1'b1;
      end
      begin
        @(posedge adc_dclk);
        @(posedge adc_dclk);
        #100ps;
        adc_rst_n = 1'b1;
        expect_from = adc_index;
        last_index = -1;
        any_first = 1'b0;
      end
    join
  endtask

  initial begin
    void'($value$plusargs("dclk_delay_ps=%d", dclk_delay_ps));
    $display("adc_capture_tb: data clock %0d ps after the sample clock%s", dclk_delay_ps,
             adc_half_ps != 0 ? $sformatf(", or free at a half period of %0d ps", adc_half_ps) : "");

    // steady traffic from reset on
    reset_all(50);
    repeat (40000) @(posedge clk);
    if (overflow) fail("overflow in steady traffic");
    $display("steady: %0d samples in order, FIFO fill at most %0d of 8", received, fill_high);

    // feedback reset in mid-traffic, then traffic again
    reset_all(73);
    repeat (20000) @(posedge clk);
    if (overflow) fail("overflow after the mid-traffic reset");
    $display("after reset: %0d samples in order, FIFO fill at most %0d of 8", received, fill_high);

    // stop the reader alone: the FIFO fills and the overflow sticks
    @(posedge clk);
    reader_rst_n = 1'b0;
    last_index = -1;
    any_first = 1'b1;
    gap_allowed = 1'b1;
    run_length = 0;
    repeat (100) @(posedge clk);
    if (!overflow) fail("no overflow with the reader stopped");
    if (rd_fill != 4'd8) fail($sformatf("fill %0d with the reader stopped", rd_fill));
    reader_rst_n = 1'b1;
    repeat (200) @(posedge clk);
    if (!overflow) fail("overflow did not stick");
    if (gap_allowed) fail("the reader never saw the words lost to the full FIFO");
    $display("reader stopped: overflow set and held");

    // reset clears it
    reset_all(40);
    repeat (2000) @(posedge clk);
    if (overflow) fail("overflow not cleared by reset");

    $display("received %0d samples, %0d errors", received, errors);
    if (errors == 0) begin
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
