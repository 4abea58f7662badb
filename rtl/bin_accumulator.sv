// Bin accumulator with result forwarding
module bin_accumulator (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        swap_done,
  input  logic        cmd_bin_clear,
  input  logic        update_busy,
  output logic        clearing,

  input  logic        sample_valid,
  input  logic [31:0] sample_reference,
  input  logic [31:0] sample_feedback,
  output logic        sample_taken,

  input  logic        bin_req,
  input  logic [9:0]  bin_addr,
  output logic        bin_ack,
  output logic [31:0] bin_rdata,

  input  logic        engine_req,
  input  logic        engine_erase,
  input  logic [8:0]  engine_bin,
  output logic        engine_ack,
  output logic [63:0] word,

  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_BACK,
    READ,
    WAIT,
    DONE,
    ERASE,
    SWEEP
  } state_t;

  typedef enum logic [1:0] {
    JOB_SAMPLE,
    JOB_HOST,
    JOB_ENGINE
  } job_t;

  state_t state;
  state_t state_next;
  job_t   job;
  job_t   job_next;

  logic               result_valid;
  logic [8:0]         result_bin;
  logic [11:0]        result_count;
  logic signed [25:0] result_amplitude;
  logic signed [25:0] result_phase;

  logic        clear_pending;
  logic        clear_request;
  logic        sweep_due;
  logic [8:0]  sweep_bin;
  logic        quick_ack;
  logic        quick_ack_due;
  logic        host_start;
  logic        hit;
  logic        hit_take;
  logic        load_take;
  logic        abort;
  logic [8:0]  read_bin;

  logic signed [16:0] amplitude_difference;
  logic signed [15:0] phase_difference;
  logic signed [13:0] amplitude_error;
  logic signed [13:0] phase_error;
  logic [9:0]         bin_rounded;
  logic [8:0]         sample_bin;

  logic [11:0]        base_count;
  logic signed [25:0] base_amplitude;
  logic signed [25:0] base_phase;
  logic               base_full;
  logic [11:0]        next_count;
  logic signed [25:0] next_amplitude;
  logic signed [25:0] next_phase;

  logic               control_clk;
  logic               sums_window;
  logic               sums_window_next;
  logic               sums_window_q;
  logic               sums_enable;
  logic               sums_clk;
  logic               bins_read_before;
  logic               word_clk;

  // form the errors and the bin of the paired sample
  assign amplitude_difference = $signed({1'b0, sample_feedback[31:16]}) - $signed({1'b0, sample_reference[31:16]});
  assign phase_difference     = $signed(sample_feedback[15:0] - sample_reference[15:0]);

  always_comb begin
    if (amplitude_difference > 17'sd8191) begin
      amplitude_error = 14'sd8191;
    end else if (amplitude_difference < -17'sd8192) begin
      amplitude_error = -14'sd8192;
    end else begin
      amplitude_error = amplitude_difference[13:0];
    end
  end

  always_comb begin
    if (phase_difference > 16'sd8191) begin
      phase_error = 14'sd8191;
    end else if (phase_difference < -16'sd8192) begin
      phase_error = -14'sd8192;
    end else begin
      phase_error = phase_difference[13:0];
    end
  end

  // (m + 64) >> 7 equals (m[15:6] + 1) >> 1
  assign bin_rounded = 10'((11'(sample_reference[31:22]) + 11'd1) >> 1);
  assign sample_bin  = bin_rounded[9] ? 9'd511 : bin_rounded[8:0];

  // add the sample to the register or to the word just read
  assign base_count     = (state == DONE) ? word[63:52] : result_count;
  assign base_amplitude = (state == DONE) ? $signed(word[51:26]) : result_amplitude;
  assign base_phase     = (state == DONE) ? $signed(word[25:0]) : result_phase;
  assign base_full      = base_count == 12'd4095;
  assign next_count     = base_full ? base_count : base_count + 12'd1;
  assign next_amplitude = base_full ? base_amplitude : base_amplitude + 26'(amplitude_error);
  assign next_phase     = base_full ? base_phase : base_phase + 26'(phase_error);

  // choose the next job
  assign clear_request = cmd_bin_clear | swap_done | bist_done;
  assign clearing      = clear_pending | clear_request;
  assign sweep_due     = clearing & ~update_busy;
  assign hit           = result_valid & (result_bin == sample_bin);
  assign host_start    = bin_req & ~quick_ack;

  // A hit needs no port, so it may share its cycle with the start of
  // another job, whose write-back then takes the updated sums.
  assign hit_take      = (state == IDLE) & sample_valid & hit;
  assign load_take     = (state == DONE) & (job == JOB_SAMPLE) & sample_valid;
  assign abort         = (job == JOB_SAMPLE) & ~sample_valid;
  assign sample_taken  = hit_take | load_take;

  always_comb begin
    state_next = state;
    job_next   = job;
    if (bist_active) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_due) begin
            state_next = SWEEP;
          end else if (host_start) begin
            job_next   = JOB_HOST;
            state_next = result_valid ? WRITE_BACK : READ;
          end else if (engine_req) begin
            job_next = JOB_ENGINE;
            if (result_valid) begin
              state_next = WRITE_BACK;
            end else begin
              state_next = engine_erase ? ERASE : READ;
            end
          end else if (sample_valid & ~hit) begin
            job_next   = JOB_SAMPLE;
            state_next = result_valid ? WRITE_BACK : READ;
          end
        end
        WRITE_BACK: begin
          if (abort) begin
            state_next = IDLE;
          end else if ((job == JOB_ENGINE) & engine_erase) begin
            state_next = ERASE;
          end else begin
            state_next = READ;
          end
        end
        READ: begin
          state_next = abort ? IDLE : WAIT;
        end
        WAIT: begin
          state_next = abort ? IDLE : DONE;
        end
        SWEEP: begin
          if (sweep_bin == 9'd511) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // Clock the control for BIST, any job or clear, a request and the quick
  // answer's own clear. Outside SWEEP the sweep bin is already zero.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bist_active | (state != IDLE) | clearing | sample_valid | bin_req | quick_ack | engine_req),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job   <= JOB_SAMPLE;
    end else begin
      state <= state_next;
      job   <= job_next;
    end
  end

  // Clear all bins after reset, BIST, a command or a swap. Nothing else
  // writes the bins during a clear, so a request that arrives while one
  // runs is merged with it.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      sweep_bin     <= 9'd0;
    end else begin
      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if ((state == SWEEP) & ~bist_active & (sweep_bin == 9'd511)) begin
        clear_pending <= 1'b0;
      end
      if ((state == SWEEP) & ~bist_active) begin
        sweep_bin <= sweep_bin + 9'd1;
      end else begin
        sweep_bin <= 9'd0;
      end
    end
  end

  // keep the current bin's sums
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bin   <= 9'd0;
    end else if (clear_request | bist_active) begin
      result_valid <= 1'b0;
    end else if (state == WRITE_BACK) begin
      result_valid <= 1'b0;
    end else if (hit_take | load_take) begin
      result_valid <= 1'b1;
      result_bin   <= sample_bin;
    end
  end

  // The bin compare needs the reference word loaded at the same edge, so
  // only the state part of the take is registered a cycle ahead. The sums
  // are clocked for a sample in IDLE or DONE and still load on the take.
  assign sums_window      = (state == IDLE) | (state == DONE);
  assign sums_window_next = (state_next == IDLE) | (state_next == DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_window_q <= 1'b1;
    end else begin
      sums_window_q <= sums_window_next;
    end
  end

  sums_window_ahead: assert property (@(posedge clk) disable iff (!rst_n) sums_window_q == sums_window);

  assign sums_enable = sample_valid & sums_window_q;

  sums_enable_covers_take: assert property (@(posedge clk) disable iff (!rst_n) (hit_take | load_take) |-> sums_enable);

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (test_enable),
    .gclk        (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (hit_take | load_take) begin
      result_count     <= next_count;
      result_amplitude <= next_amplitude;
      result_phase     <= next_phase;
    end
  end

  // answer reads at once while the bins are being cleared or under BIST
  assign quick_ack_due = bin_req & ~quick_ack & ((state == IDLE) | (state == SWEEP)) & (bist_active | sweep_due);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      quick_ack <= 1'b0;
    end else begin
      quick_ack <= quick_ack_due;
    end
  end

  // The memory output changes only after a read, or under BIST, so its
  // register is clocked on the edge after a read and through BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_read_before <= 1'b0;
    end else begin
      bins_read_before <= mem_men & mem_ren;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (bins_read_before | bist_active),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  // register the bin memory output with nothing in front
  always_ff @(posedge word_clk) begin
    word <= mem_dout;
  end

  assign bin_ack    = ((state == DONE) & (job == JOB_HOST)) | quick_ack;
  assign bin_rdata  = ((state == DONE) & (job == JOB_HOST)) ? (bin_addr[0] ? word[63:32] : word[31:0]) : 32'd0;
  assign engine_ack = ((state == DONE) & (job == JOB_ENGINE)) | (state == ERASE);

  // drive the bin memory port
  always_comb begin
    case (job)
      JOB_HOST:   read_bin = bin_addr[9:1];
      JOB_ENGINE: read_bin = engine_bin;
      default:    read_bin = sample_bin;
    endcase
  end

  always_comb begin
    mem_men  = 1'b0;
    mem_wen  = 1'b0;
    mem_ren  = 1'b0;
    mem_addr = read_bin;
    mem_din  = 64'd0;
    case (state)
      WRITE_BACK: begin
        mem_men  = 1'b1;
        mem_wen  = 1'b1;
        mem_addr = result_bin;
        mem_din  = {result_count, result_amplitude, result_phase};
      end
      READ: begin
        mem_men = 1'b1;
        mem_ren = 1'b1;
      end
      ERASE: begin
        mem_men  = 1'b1;
        mem_wen  = 1'b1;
        mem_addr = engine_bin;
      end
      SWEEP: begin
        mem_men  = 1'b1;
        mem_wen  = 1'b1;
        mem_addr = sweep_bin;
      end
      default: begin
        mem_men = 1'b0;
      end
    endcase
    if (bist_active) begin
      mem_men = 1'b0;
    end
  end

endmodule
