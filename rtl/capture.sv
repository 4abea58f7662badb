// Capture buffers
module capture (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic [1:0]  cfg_ref_sel,
  input  logic [1:0]  cfg_fb_sel,
  input  logic        cmd_arm,
  input  logic        bist_active,
  input  logic        iq_valid,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  input  logic        filt_valid,
  input  logic [15:0] filt_mag,
  input  logic [15:0] filt_phase,
  input  logic        pc_valid,
  input  logic [15:0] pc_env,
  input  logic [15:0] pc_phase,
  input  logic        raw_valid,
  input  logic [13:0] raw_sample,
  input  logic        raw_ovr,
  input  logic        fb_valid,
  input  logic [15:0] fb_mag,
  input  logic [15:0] fb_phase,
  input  logic        cap_req,
  input  logic [10:0] cap_addr,
  output logic        cap_ack,
  output logic [31:0] cap_rdata,
  output logic        cra_men,
  output logic        cra_wen,
  output logic [9:0]  cra_addr,
  output logic [31:0] cra_din,
  output logic        crb_men,
  output logic        crb_ren,
  output logic [9:0]  crb_addr,
  input  logic [31:0] crb_dout,
  output logic        cfa_men,
  output logic        cfa_wen,
  output logic [9:0]  cfa_addr,
  output logic [31:0] cfa_din,
  output logic        cfb_men,
  output logic        cfb_ren,
  output logic [9:0]  cfb_addr,
  input  logic [31:0] cfb_dout,
  output logic        busy,
  output logic        done
);

  // sources of the running capture
  logic [1:0]  ref_select;
  logic        fb_select;
  logic        ref_filling;
  logic        fb_filling;
  logic        ref_source_valid;
  logic [31:0] ref_word;
  logic        fb_source_valid;
  logic [31:0] fb_word;

  always_comb begin
    case (ref_select)
      2'd0: begin
        ref_source_valid = iq_valid;
        ref_word = {iq_i, iq_q};
      end
      2'd1: begin
        ref_source_valid = filt_valid;
        ref_word = {filt_mag, filt_phase};
      end
      default: begin
        ref_source_valid = pc_valid;
        ref_word = {pc_env, pc_phase};
      end
    endcase
  end

  assign fb_source_valid = fb_select ? fb_valid : raw_valid;
  assign fb_word = fb_select ? {fb_mag, fb_phase} : {raw_ovr, {17{raw_sample[13]}}, raw_sample};

  // write one word per source sample until 1,024 are in
  logic       ref_write;
  logic       fb_write;
  logic [9:0] ref_count;
  logic [9:0] fb_count;
  logic       armed;
  logic       arm;

  assign ref_write = ref_filling && ref_source_valid && !bist_active;
  assign fb_write = fb_filling && fb_source_valid && !bist_active;
  assign arm = cmd_arm && !bist_active;

  // Gate the capture state on BIST, arm and writes. The counts sit by the
  // capture macros, below u_bins, and the state above it near the register
  // file, so each part has a gate of its own on the same enable, which
  // keeps either clock subtree from going round the macro.
  logic control_enable;
  logic control_clk;
  logic count_clk;

  assign control_enable = bist_active || cmd_arm || ref_write || fb_write;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_select  <= '0;
      fb_select   <= 1'b0;
      ref_filling <= 1'b0;
      fb_filling  <= 1'b0;
      armed       <= 1'b0;
    end else if (bist_active) begin
      ref_filling <= 1'b0;
      fb_filling  <= 1'b0;
      armed       <= 1'b0;
    end else if (arm) begin
      ref_select  <= cfg_ref_sel;
      fb_select   <= cfg_fb_sel[0];
      ref_filling <= cfg_ref_sel != 2'd3;
      fb_filling  <= !cfg_fb_sel[1];
      armed       <= 1'b1;
    end else begin
      if (ref_write && ref_count == 10'd1023) begin
        ref_filling <= 1'b0;
      end
      if (fb_write && fb_count == 10'd1023) begin
        fb_filling <= 1'b0;
      end
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count <= '0;
      fb_count  <= '0;
    end else if (arm) begin
      ref_count <= '0;
      fb_count  <= '0;
    end else begin
      if (ref_write) begin
        ref_count <= ref_count + 10'd1;
      end
      if (fb_write) begin
        fb_count <= fb_count + 10'd1;
      end
    end
  end

  assign busy = ref_filling || fb_filling;
  assign done = armed && !busy;

  // port A registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cra_men <= 1'b0;
      cfa_men <= 1'b0;
    end else begin
      cra_men <= ref_write;
      cfa_men <= fb_write;
    end
  end

  // The address and data load only with a write and hold in between. The
  // macro takes them only with its men, which stays on the free clock.
  logic ref_port_clk;
  logic fb_port_clk;

  clock_gate u_ref_port_gate (
    .clk         (clk),
    .enable      (ref_write),
    .test_enable (test_enable),
    .gclk        (ref_port_clk)
  );

  clock_gate u_fb_port_gate (
    .clk         (clk),
    .enable      (fb_write),
    .test_enable (test_enable),
    .gclk        (fb_port_clk)
  );

  always_ff @(posedge ref_port_clk) begin
    cra_addr <= ref_count;
    cra_din  <= ref_word;
  end

  always_ff @(posedge fb_port_clk) begin
    cfa_addr <= fb_count;
    cfa_din  <= fb_word;
  end

  assign cra_wen = cra_men;
  assign cfa_wen = cfa_men;

  // The macro gives undefined data when port B reads the word that port A
  // writes at the same edge, so hold a request off for that one cycle.
  logic       request_buffer;
  logic [9:0] request_word;
  logic       collide;
  logic       reading;
  logic       accept;

  assign request_buffer = cap_addr[10];
  assign request_word = cap_addr[9:0];
  assign collide = request_buffer ? fb_write && fb_count == request_word : ref_write && ref_count == request_word;
  assign accept = cap_req && !reading && !collide;

  // port B read, word register, acknowledge
  logic       read_pending;
  logic       read_buffer;
  logic       read_refused;
  logic       dout_pending;
  logic       dout_buffer;
  logic       dout_refused;
  logic       ack_buffer;
  logic       ack_refused;
  logic [9:0] read_addr;

  // The request stays up from accept to acknowledge, so the buffer bits and
  // the address that travel with a read load at every edge of it. Between
  // reads they keep their last value, which nothing reads.
  logic read_enable;
  logic read_clk;

  assign read_enable = bist_active || cap_req || cap_ack || crb_men || cfb_men || read_pending || dout_pending ||
                       read_refused || dout_refused || ack_refused;

  // The address registers sit by the capture macros and the read control
  // above u_bins, so the address has a gate of its own on the same enable.
  logic address_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      crb_men      <= 1'b0;
      cfb_men      <= 1'b0;
      read_pending <= 1'b0;
      read_buffer  <= 1'b0;
      read_refused <= 1'b0;
      dout_pending <= 1'b0;
      dout_buffer  <= 1'b0;
      dout_refused <= 1'b0;
      cap_ack      <= 1'b0;
      ack_buffer   <= 1'b0;
      ack_refused  <= 1'b0;
    end else begin
      if (accept) begin
        reading <= 1'b1;
      end else if (cap_ack) begin
        reading <= 1'b0;
      end
      crb_men      <= accept && !request_buffer && !bist_active;
      cfb_men      <= accept && request_buffer && !bist_active;
      read_pending <= accept;
      read_buffer  <= request_buffer;
      read_refused <= bist_active;
      dout_pending <= read_pending;
      dout_buffer  <= read_buffer;
      dout_refused <= read_refused;
      cap_ack      <= dout_pending;
      ack_buffer   <= dout_buffer;
      ack_refused  <= dout_refused;
    end
  end

  always_ff @(posedge address_clk) begin
    read_addr <= request_word;
  end

  assign crb_ren = crb_men;
  assign cfb_ren = cfb_men;
  assign crb_addr = read_addr;
  assign cfb_addr = read_addr;

  // reads of each macro on the edge before
  logic ref_read_before;
  logic fb_read_before;

  assign ref_read_before = dout_pending && !dout_buffer && !dout_refused;
  assign fb_read_before  = dout_pending && dout_buffer && !dout_refused;

  // Load the read data only after a read of its macro, or in BIST. The
  // register file takes the word only with cap_ack, one edge after it loads,
  // so its value between reads does not rest on the macro holding its output.
  logic [31:0] ref_dout;
  logic [31:0] fb_dout;
  logic        ref_dout_clk;
  logic        fb_dout_clk;

  clock_gate u_ref_dout_gate (
    .clk         (clk),
    .enable      (ref_read_before || bist_active),
    .test_enable (test_enable),
    .gclk        (ref_dout_clk)
  );

  clock_gate u_fb_dout_gate (
    .clk         (clk),
    .enable      (fb_read_before || bist_active),
    .test_enable (test_enable),
    .gclk        (fb_dout_clk)
  );

  always_ff @(posedge ref_dout_clk) begin
    ref_dout <= crb_dout;
  end

  always_ff @(posedge fb_dout_clk) begin
    fb_dout <= cfb_dout;
  end

  assign cap_rdata = ack_refused ? 32'd0 : ack_buffer ? fb_dout : ref_dout;

  // checks of the gated registers
  /* verilator lint_off SYNCASYNCNET */
  bist_stops_capture: assert property (@(posedge clk) disable iff (!rst_n) bist_active |=> !(armed || busy));
  cap_ack_one_edge: assert property (@(posedge clk) disable iff (!rst_n) cap_ack |=> !cap_ack);
  ref_read_before_follows_men: assert property (@(posedge clk) disable iff (!rst_n) ref_read_before == $past(crb_men));
  fb_read_before_follows_men: assert property (@(posedge clk) disable iff (!rst_n) fb_read_before == $past(cfb_men));
  /* verilator lint_on SYNCASYNCNET */

endmodule
