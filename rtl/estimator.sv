// Estimator
module estimator (
  input  logic        clk,
  input  logic test_enable,
  input  logic        rst_n,
  input  logic        rst_fb_n,
  input  logic        cfg_estimate_en,
  input  logic [7:0]  cfg_loop_delay,
  input  logic [7:0]  cfg_mu,
  input  logic [11:0] cfg_min_count,
  input  logic        cmd_update,
  input  logic        cmd_fill,
  input  logic        cmd_bin_clear,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        active_table,
  input  logic        swap_done,

  input  logic        ref_valid,
  input  logic [15:0] ref_mag,
  input  logic [15:0] ref_phase,
  input  logic        fb_valid,
  input  logic [15:0] fb_mag,
  input  logic [15:0] fb_phase,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  input  logic        bin_req,
  input  logic [9:0]  bin_addr,
  output logic        bin_ack,
  output logic [31:0] bin_rdata,

  output logic        t0b_men,
  output logic        t0b_wen,
  output logic        t0b_ren,
  output logic [8:0]  t0b_addr,
  output logic [31:0] t0b_din,
  input  logic [31:0] t0b_dout,
  output logic        t1b_men,
  output logic        t1b_wen,
  output logic        t1b_ren,
  output logic [8:0]  t1b_addr,
  output logic [31:0] t1b_din,
  input  logic [31:0] t1b_dout,

  output logic        bins_men,
  output logic        bins_wen,
  output logic        bins_ren,
  output logic [8:0]  bins_addr,
  output logic [63:0] bins_din,
  input  logic [63:0] bins_dout,

  output logic        rd_men,
  output logic        rd_wen,
  output logic        rd_ren,
  output logic [7:0]  rd_addr,
  output logic [31:0] rd_din,
  input  logic [31:0] rd_dout,

  output logic        update_busy,
  output logic        fill_busy,
  output logic        update_done,
  output logic [15:0] dropped
);

  logic        clearing;
  logic        update_start;
  logic        sample_valid;
  logic        sample_taken;
  logic [31:0] sample_reference;
  logic [31:0] sample_feedback;
  logic        engine_req;
  logic        engine_erase;
  logic [8:0]  engine_bin;
  logic        engine_ack;
  logic [63:0] bin_word;

  reference_delay u_reference_delay (
    .clk              (clk),
    .test_enable      (test_enable),
    .rst_n            (rst_fb_n),
    .estimate_en      (cfg_estimate_en),
    .swap_done        (swap_done),
    .loop_delay       (cfg_loop_delay),
    .bist_active      (bist_active),
    .pause            (update_busy),
    .update_start     (update_start),
    .clearing         (clearing),
    .ref_valid        (ref_valid),
    .ref_mag          (ref_mag),
    .ref_phase        (ref_phase),
    .fb_valid         (fb_valid),
    .fb_mag           (fb_mag),
    .fb_phase         (fb_phase),
    .sample_taken     (sample_taken),
    .sample_valid     (sample_valid),
    .sample_reference (sample_reference),
    .sample_feedback  (sample_feedback),
    .dropped          (dropped),
    .mem_men          (rd_men),
    .mem_wen          (rd_wen),
    .mem_ren          (rd_ren),
    .mem_addr         (rd_addr),
    .mem_din          (rd_din),
    .mem_dout         (rd_dout)
  );

  bin_accumulator u_bin_accumulator (
    .clk              (clk),
    .test_enable      (test_enable),
    .rst_n            (rst_n),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .swap_done        (swap_done),
    .cmd_bin_clear    (cmd_bin_clear),
    .update_busy      (update_busy),
    .clearing         (clearing),
    .sample_valid     (sample_valid),
    .sample_reference (sample_reference),
    .sample_feedback  (sample_feedback),
    .sample_taken     (sample_taken),
    .bin_req          (bin_req),
    .bin_addr         (bin_addr),
    .bin_ack          (bin_ack),
    .bin_rdata        (bin_rdata),
    .engine_req       (engine_req),
    .engine_erase     (engine_erase),
    .engine_bin       (engine_bin),
    .engine_ack       (engine_ack),
    .word             (bin_word),
    .mem_men          (bins_men),
    .mem_wen          (bins_wen),
    .mem_ren          (bins_ren),
    .mem_addr         (bins_addr),
    .mem_din          (bins_din),
    .mem_dout         (bins_dout)
  );

  update_engine u_update_engine (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .active_table  (active_table),
    .cfg_mu        (cfg_mu),
    .cfg_min_count (cfg_min_count),
    .cmd_update    (cmd_update),
    .cmd_fill      (cmd_fill),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .t0b_men       (t0b_men),
    .t0b_wen       (t0b_wen),
    .t0b_ren       (t0b_ren),
    .t0b_addr      (t0b_addr),
    .t0b_din       (t0b_din),
    .t0b_dout      (t0b_dout),
    .t1b_men       (t1b_men),
    .t1b_wen       (t1b_wen),
    .t1b_ren       (t1b_ren),
    .t1b_addr      (t1b_addr),
    .t1b_din       (t1b_din),
    .t1b_dout      (t1b_dout),
    .engine_req    (engine_req),
    .engine_erase  (engine_erase),
    .engine_bin    (engine_bin),
    .engine_ack    (engine_ack),
    .bin_word      (bin_word),
    .update_busy   (update_busy),
    .fill_busy     (fill_busy),
    .update_done   (update_done),
    .update_start  (update_start)
  );

endmodule
