// Memory BIST controller
module mbist_ctrl (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        start,
  output logic        active,
  output logic        mode,
  output logic        port_b,
  output logic        op_valid,
  output logic        op_write,
  output logic [9:0]  addr,
  output logic        data,
  input  logic [6:0]  collar_fail,
  output logic        busy,
  output logic        done,
  output logic        done_pulse,
  output logic [6:0]  fail,
  output logic [15:0] cycles
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    SETTLE,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // Waits are counted down from these values, so each phase lasts one edge
  // more: 4 edges from start to mode, 4 from mode or port change to the
  // first operation, 7 from the last operation to the next change (the
  // collar's compare needs 4), and 4 from mode falling to done.
  localparam logic [2:0] QUIET_WAIT  = 3'd3;
  localparam logic [2:0] SETTLE_WAIT = 3'd3;
  localparam logic [2:0] DRAIN_WAIT  = 3'd5;
  localparam logic [2:0] LEAVE_WAIT  = 3'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] timer;
  logic [2:0] element;
  logic       second;

  // March C- element properties
  function automatic logic two_operations(input logic [2:0] index);
    return (index != 3'd0) && (index != LAST_ELEMENT);
  endfunction

  function automatic logic descending(input logic [2:0] index);
    return (index == 3'd3) || (index == 3'd4);
  endfunction

  function automatic logic read_bit(input logic [2:0] index);
    return (index == 3'd2) || (index == 3'd4);
  endfunction

  // next operation of the march
  logic       last_address;
  logic       march_end;
  logic [2:0] next_element;
  logic       next_second;
  logic [9:0] next_addr;

  assign last_address = descending(element) ? (addr == 10'd0) : (addr == 10'd1023);

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_addr    = addr;
    march_end    = 1'b0;
    if (!second && two_operations(element)) begin
      next_second = 1'b1;
    end else if (!last_address) begin
      next_addr = descending(element) ? addr - 10'd1 : addr + 10'd1;
    end else if (element != LAST_ELEMENT) begin
      next_element = element + 3'd1;
      next_addr    = descending(element + 3'd1) ? 10'd1023 : 10'd0;
    end else begin
      march_end = 1'b1;
    end
  end

  // The gate opens on start, because active is still low when the pulse
  // arrives, and stays open for the edge that clears done_pulse.
  logic controller_clk;

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (start || (state != IDLE) || done_pulse),
    .test_enable (test_enable),
    .gclk        (controller_clk)
  );

  // sequence
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      timer      <= 3'd0;
      active     <= 1'b0;
      mode       <= 1'b0;
      port_b     <= 1'b0;
      op_valid   <= 1'b0;
      op_write   <= 1'b0;
      data       <= 1'b0;
      addr       <= 10'd0;
      element    <= 3'd0;
      second     <= 1'b0;
      done       <= 1'b0;
      done_pulse <= 1'b0;
      fail       <= 7'd0;
    end else begin
      done_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            active <= 1'b1;
            done   <= 1'b0;
            fail   <= 7'd0;
            timer  <= QUIET_WAIT;
            state  <= QUIET;
          end
        end

        QUIET: begin
          if (timer == 3'd0) begin
            mode  <= 1'b1;
            timer <= SETTLE_WAIT;
            state <= SETTLE;
          end else begin
            timer <= timer - 3'd1;
          end
        end

        SETTLE: begin
          if (timer == 3'd0) begin
            op_valid <= 1'b1;
            op_write <= 1'b1;
            data     <= 1'b0;
            addr     <= 10'd0;
            element  <= 3'd0;
            second   <= 1'b0;
            state    <= MARCH;
          end else begin
            timer <= timer - 3'd1;
          end
        end

        MARCH: begin
          if (march_end) begin
            op_valid <= 1'b0;
            timer    <= DRAIN_WAIT;
            state    <= DRAIN;
          end else begin
            element  <= next_element;
            second   <= next_second;
            addr     <= next_addr;
            op_write <= (next_element == 3'd0) | next_second;
            data     <= next_second ^ read_bit(next_element);
          end
        end

        DRAIN: begin
          if (timer != 3'd0) begin
            timer <= timer - 3'd1;
          end else if (!port_b) begin
            port_b <= 1'b1;
            timer  <= SETTLE_WAIT;
            state  <= SETTLE;
          end else begin
            fail   <= collar_fail;
            mode   <= 1'b0;
            port_b <= 1'b0;
            timer  <= LEAVE_WAIT;
            state  <= LEAVE;
          end
        end

        LEAVE: begin
          if (timer == 3'd0) begin
            active     <= 1'b0;
            done       <= 1'b1;
            done_pulse <= 1'b1;
            state      <= IDLE;
          end else begin
            timer <= timer - 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // edges from start to done
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (state == IDLE) begin
      if (start) begin
        cycles <= 16'd0;
      end
    end else begin
      cycles <= cycles + 16'd1;
    end
  end

  assign busy = active;

  // done_pulse lasts one edge, or the bins would be cleared again and again
  /* verilator lint_off SYNCASYNCNET */
  done_pulse_one_edge: assert property (@(posedge clk) disable iff (!rst_n) done_pulse |=> !done_pulse);
  /* verilator lint_on SYNCASYNCNET */

endmodule
