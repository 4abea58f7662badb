// Argentite-EXC chip
module argentite_chip (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        tx_mute,
  input  wire        pa_fault,
  output wire        irq,

  input  wire        bb_clk,
  input  wire        bb_frame,
  input  wire        bb_i,
  input  wire        bb_q,

  input  wire        adc_dclk,
  input  wire [13:0] adc_data,
  input  wire        adc_ovr,
  output wire        adc_sclk,

  output wire [13:0] rfdac_data,
  output wire        rfdac_clk,

  output wire [11:0] envdac_data,
  output wire        envdac_clk
);

  // core side of the pads
  logic        in_clk_core;
  logic        in_rst_n;
  logic        in_test_mode;
  logic        in_scan_en;
  logic        in_spi_sclk;
  logic        in_spi_cs_n;
  logic        in_spi_mosi;
  logic        out_spi_miso;
  logic        in_tx_mute;
  logic        in_pa_fault;
  logic        out_irq;
  logic        in_bb_clk;
  logic        in_bb_frame;
  logic        in_bb_i;
  logic        in_bb_q;
  logic        in_adc_dclk;
  logic [13:0] in_adc_data;
  logic        in_adc_ovr;
  logic        out_adc_sclk;
  logic [13:0] out_rfdac_data;
  logic        out_rfdac_clk;
  logic [11:0] out_envdac_data;
  logic        out_envdac_clk;

  argentite_core u_core (
    .clk_core    (in_clk_core),
    .rst_n       (in_rst_n),
    .test_mode   (in_test_mode),
    .scan_en     (in_scan_en),
    .spi_sclk    (in_spi_sclk),
    .spi_cs_n    (in_spi_cs_n),
    .spi_mosi    (in_spi_mosi),
    .spi_miso    (out_spi_miso),
    .tx_mute     (in_tx_mute),
    .pa_fault    (in_pa_fault),
    .irq         (out_irq),
    .bb_clk      (in_bb_clk),
    .bb_frame    (in_bb_frame),
    .bb_i        (in_bb_i),
    .bb_q        (in_bb_q),
    .adc_dclk    (in_adc_dclk),
    .adc_data    (in_adc_data),
    .adc_ovr     (in_adc_ovr),
    .adc_sclk    (out_adc_sclk),
    .rfdac_data  (out_rfdac_data),
    .rfdac_clk   (out_rfdac_clk),
    .envdac_data (out_envdac_data),
    .envdac_clk  (out_envdac_clk)
  );

  // Supply pins of every pad are left open here and joined by the flow.

  // east side, south to north
  (* keep *) sg13g2_IOPadIOVss u_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e1 ();
  sg13g2_IOPadOut30mA u_pad_rfdac_data_0 (.pad (rfdac_data[0]), .c2p (out_rfdac_data[0]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_1 (.pad (rfdac_data[1]), .c2p (out_rfdac_data[1]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_2 (.pad (rfdac_data[2]), .c2p (out_rfdac_data[2]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_3 (.pad (rfdac_data[3]), .c2p (out_rfdac_data[3]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_4 (.pad (rfdac_data[4]), .c2p (out_rfdac_data[4]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_5 (.pad (rfdac_data[5]), .c2p (out_rfdac_data[5]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_6 (.pad (rfdac_data[6]), .c2p (out_rfdac_data[6]));
  sg13g2_IOPadOut30mA u_pad_rfdac_clk (.pad (rfdac_clk), .c2p (out_rfdac_clk));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_7 (.pad (rfdac_data[7]), .c2p (out_rfdac_data[7]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_8 (.pad (rfdac_data[8]), .c2p (out_rfdac_data[8]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_9 (.pad (rfdac_data[9]), .c2p (out_rfdac_data[9]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_10 (.pad (rfdac_data[10]), .c2p (out_rfdac_data[10]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_11 (.pad (rfdac_data[11]), .c2p (out_rfdac_data[11]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_12 (.pad (rfdac_data[12]), .c2p (out_rfdac_data[12]));
  sg13g2_IOPadOut30mA u_pad_rfdac_data_13 (.pad (rfdac_data[13]), .c2p (out_rfdac_data[13]));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e17 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e18 ();
  (* keep *) sg13g2_IOPadVss u_vss_e19 ();

  // south side, west to east
  (* keep *) sg13g2_IOPadVdd u_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_vss_s1 ();
  sg13g2_IOPadOut30mA u_pad_adc_sclk (.pad (adc_sclk), .c2p (out_adc_sclk));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_s3 ();
  sg13g2_IOPadIn u_pad_adc_data_0 (.pad (adc_data[0]), .p2c (in_adc_data[0]));
  sg13g2_IOPadIn u_pad_adc_data_1 (.pad (adc_data[1]), .p2c (in_adc_data[1]));
  sg13g2_IOPadIn u_pad_adc_data_2 (.pad (adc_data[2]), .p2c (in_adc_data[2]));
  sg13g2_IOPadIn u_pad_adc_data_3 (.pad (adc_data[3]), .p2c (in_adc_data[3]));
  sg13g2_IOPadIn u_pad_adc_data_4 (.pad (adc_data[4]), .p2c (in_adc_data[4]));
  sg13g2_IOPadIn u_pad_adc_data_5 (.pad (adc_data[5]), .p2c (in_adc_data[5]));
  sg13g2_IOPadIn u_pad_adc_data_6 (.pad (adc_data[6]), .p2c (in_adc_data[6]));
  sg13g2_IOPadIn u_pad_adc_dclk (.pad (adc_dclk), .p2c (in_adc_dclk));
  sg13g2_IOPadIn u_pad_adc_data_7 (.pad (adc_data[7]), .p2c (in_adc_data[7]));
  sg13g2_IOPadIn u_pad_adc_data_8 (.pad (adc_data[8]), .p2c (in_adc_data[8]));
  sg13g2_IOPadIn u_pad_adc_data_9 (.pad (adc_data[9]), .p2c (in_adc_data[9]));
  sg13g2_IOPadIn u_pad_adc_data_10 (.pad (adc_data[10]), .p2c (in_adc_data[10]));
  sg13g2_IOPadIn u_pad_adc_data_11 (.pad (adc_data[11]), .p2c (in_adc_data[11]));
  sg13g2_IOPadIn u_pad_adc_data_12 (.pad (adc_data[12]), .p2c (in_adc_data[12]));
  sg13g2_IOPadIn u_pad_adc_data_13 (.pad (adc_data[13]), .p2c (in_adc_data[13]));
  sg13g2_IOPadIn u_pad_adc_ovr (.pad (adc_ovr), .p2c (in_adc_ovr));

  // west side, south to north
  sg13g2_IOPadOut30mA u_pad_envdac_data_0 (.pad (envdac_data[0]), .c2p (out_envdac_data[0]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_1 (.pad (envdac_data[1]), .c2p (out_envdac_data[1]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_2 (.pad (envdac_data[2]), .c2p (out_envdac_data[2]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_3 (.pad (envdac_data[3]), .c2p (out_envdac_data[3]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_4 (.pad (envdac_data[4]), .c2p (out_envdac_data[4]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_5 (.pad (envdac_data[5]), .c2p (out_envdac_data[5]));
  sg13g2_IOPadOut30mA u_pad_envdac_clk (.pad (envdac_clk), .c2p (out_envdac_clk));
  sg13g2_IOPadOut30mA u_pad_envdac_data_6 (.pad (envdac_data[6]), .c2p (out_envdac_data[6]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_7 (.pad (envdac_data[7]), .c2p (out_envdac_data[7]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_8 (.pad (envdac_data[8]), .c2p (out_envdac_data[8]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_9 (.pad (envdac_data[9]), .c2p (out_envdac_data[9]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_10 (.pad (envdac_data[10]), .c2p (out_envdac_data[10]));
  sg13g2_IOPadOut30mA u_pad_envdac_data_11 (.pad (envdac_data[11]), .c2p (out_envdac_data[11]));
  (* keep *) sg13g2_IOPadIOVss u_iovss_w13 ();
  (* keep *) sg13g2_IOPadVss u_vss_w14 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_w15 ();
  sg13g2_IOPadIn u_pad_bb_i (.pad (bb_i), .p2c (in_bb_i));
  sg13g2_IOPadIn u_pad_bb_clk (.pad (bb_clk), .p2c (in_bb_clk));
  sg13g2_IOPadIn u_pad_bb_q (.pad (bb_q), .p2c (in_bb_q));
  sg13g2_IOPadIn u_pad_bb_frame (.pad (bb_frame), .p2c (in_bb_frame));

  // north side, west to east
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (in_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (in_scan_en));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (in_rst_n));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_n3 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_n4 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n5 ();
  (* keep *) sg13g2_IOPadVss u_vss_n6 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad (clk_core), .p2c (in_clk_core));
  (* keep *) sg13g2_IOPadVdd u_vdd_n8 ();
  (* keep *) sg13g2_IOPadVss u_vss_n9 ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (in_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (in_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (in_spi_mosi));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad (spi_miso), .c2p (out_spi_miso));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_n14 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_n15 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n16 ();
  sg13g2_IOPadOut30mA u_pad_irq (.pad (irq), .c2p (out_irq));
  sg13g2_IOPadIn u_pad_tx_mute (.pad (tx_mute), .p2c (in_tx_mute));
  sg13g2_IOPadIn u_pad_pa_fault (.pad (pa_fault), .p2c (in_pa_fault));

endmodule
