// ADC input registers
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  output logic        wr_en,
  output logic [14:0] wr_data,
  input  logic        wr_full,
  output logic        overflow
);

  // pad registers, nothing in front of them
  logic [13:0] sample;
  logic        sample_ovr;

  always_ff @(posedge clk) begin
    sample     <= adc_data;
    sample_ovr <= adc_ovr;
  end

  // offer a word from the second edge after reset on
  logic sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  assign wr_en = sample_valid;
  assign wr_data = {sample_ovr, sample};

  // remember a word lost to a full FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (sample_valid && wr_full) begin
      overflow <= 1'b1;
    end
  end

endmodule
