module spfi_chip #(
  parameter int VC_COUNT = 9
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        hin_clk,
  input  logic [15:0] hin_data,
  input  logic        hin_valid,
  output logic        hin_ready,

  input  logic        hout_refclk,
  output logic        hout_clk,
  output logic [15:0] hout_data,
  output logic        hout_valid,
  input  logic        hout_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  inout  wire  [3:0]  phy_txp,
  inout  wire  [3:0]  phy_txn,
  inout  wire  [3:0]  phy_rxp,
  inout  wire  [3:0]  phy_rxn,
  inout  wire         phy_refclk_p,
  inout  wire         phy_refclk_n
);

  // Core side of the pads
  logic        clk_core_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        hin_clk_core;
  logic [15:0] hin_data_core;
  logic        hin_valid_core;
  logic        hin_ready_core;
  logic        hout_refclk_core;
  logic        hout_clk_core;
  logic [15:0] hout_data_core;
  logic        hout_valid_core;
  logic        hout_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  wire  [3:0]  phy_txp_core;
  wire  [3:0]  phy_txn_core;
  wire  [3:0]  phy_rxp_core;
  wire  [3:0]  phy_rxn_core;
  wire         phy_refclk_p_core;
  wire         phy_refclk_n_core;

  // Host edge, south, in the replaced part's order
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  sg13g2_IOPadIn u_pad_hin_data_0 (.pad(hin_data[0]), .p2c(hin_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_hout_data_0 (.pad(hout_data[0]), .c2p(hout_data_core[0]));
  sg13g2_IOPadIn u_pad_hin_data_1 (.pad(hin_data[1]), .p2c(hin_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_hout_data_1 (.pad(hout_data[1]), .c2p(hout_data_core[1]));
  sg13g2_IOPadIn u_pad_hin_data_2 (.pad(hin_data[2]), .p2c(hin_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_hout_data_2 (.pad(hout_data[2]), .c2p(hout_data_core[2]));
  sg13g2_IOPadIn u_pad_hin_data_3 (.pad(hin_data[3]), .p2c(hin_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_hout_data_3 (.pad(hout_data[3]), .c2p(hout_data_core[3]));
  sg13g2_IOPadIn u_pad_hin_data_4 (.pad(hin_data[4]), .p2c(hin_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_hout_data_4 (.pad(hout_data[4]), .c2p(hout_data_core[4]));
  sg13g2_IOPadIn u_pad_hin_data_5 (.pad(hin_data[5]), .p2c(hin_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_hout_data_5 (.pad(hout_data[5]), .c2p(hout_data_core[5]));
  sg13g2_IOPadIn u_pad_hin_data_6 (.pad(hin_data[6]), .p2c(hin_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_hout_data_6 (.pad(hout_data[6]), .c2p(hout_data_core[6]));
  sg13g2_IOPadIn u_pad_hin_data_7 (.pad(hin_data[7]), .p2c(hin_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_hout_data_7 (.pad(hout_data[7]), .c2p(hout_data_core[7]));
  sg13g2_IOPadIn u_pad_hin_valid (.pad(hin_valid), .p2c(hin_valid_core));
  sg13g2_IOPadOut16mA u_pad_hin_ready (.pad(hin_ready), .c2p(hin_ready_core));
  sg13g2_IOPadIn u_pad_hin_clk (.pad(hin_clk), .p2c(hin_clk_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  sg13g2_IOPadIn u_pad_hout_refclk (.pad(hout_refclk), .p2c(hout_refclk_core));
  sg13g2_IOPadOut16mA u_pad_hout_clk (.pad(hout_clk), .c2p(hout_clk_core));
  sg13g2_IOPadOut16mA u_pad_hout_valid (.pad(hout_valid), .c2p(hout_valid_core));
  sg13g2_IOPadIn u_pad_hout_ready (.pad(hout_ready), .p2c(hout_ready_core));
  sg13g2_IOPadIn u_pad_hin_data_8 (.pad(hin_data[8]), .p2c(hin_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_hout_data_8 (.pad(hout_data[8]), .c2p(hout_data_core[8]));
  sg13g2_IOPadIn u_pad_hin_data_9 (.pad(hin_data[9]), .p2c(hin_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_hout_data_9 (.pad(hout_data[9]), .c2p(hout_data_core[9]));
  sg13g2_IOPadIn u_pad_hin_data_10 (.pad(hin_data[10]), .p2c(hin_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_hout_data_10 (.pad(hout_data[10]), .c2p(hout_data_core[10]));
  sg13g2_IOPadIn u_pad_hin_data_11 (.pad(hin_data[11]), .p2c(hin_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_hout_data_11 (.pad(hout_data[11]), .c2p(hout_data_core[11]));
  sg13g2_IOPadIn u_pad_hin_data_12 (.pad(hin_data[12]), .p2c(hin_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_hout_data_12 (.pad(hout_data[12]), .c2p(hout_data_core[12]));
  sg13g2_IOPadIn u_pad_hin_data_13 (.pad(hin_data[13]), .p2c(hin_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_hout_data_13 (.pad(hout_data[13]), .c2p(hout_data_core[13]));
  sg13g2_IOPadIn u_pad_hin_data_14 (.pad(hin_data[14]), .p2c(hin_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_hout_data_14 (.pad(hout_data[14]), .c2p(hout_data_core[14]));
  sg13g2_IOPadIn u_pad_hin_data_15 (.pad(hin_data[15]), .p2c(hin_data_core[15]));
  sg13g2_IOPadOut16mA u_pad_hout_data_15 (.pad(hout_data[15]), .c2p(hout_data_core[15]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  // Clock, reset, test and SPI, west
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));

  // Core supply, north and east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  // PHY pads around the north-east corner

  sg13g2_IOPadAnalog u_pad_phy_txp_0 (.pad(phy_txp[0]), .padres(phy_txp_core[0]));
  sg13g2_IOPadAnalog u_pad_phy_txn_0 (.pad(phy_txn[0]), .padres(phy_txn_core[0]));
  sg13g2_IOPadAnalog u_pad_phy_rxp_0 (.pad(phy_rxp[0]), .padres(phy_rxp_core[0]));
  sg13g2_IOPadAnalog u_pad_phy_rxn_0 (.pad(phy_rxn[0]), .padres(phy_rxn_core[0]));
  sg13g2_IOPadAnalog u_pad_phy_txp_1 (.pad(phy_txp[1]), .padres(phy_txp_core[1]));
  sg13g2_IOPadAnalog u_pad_phy_txn_1 (.pad(phy_txn[1]), .padres(phy_txn_core[1]));
  sg13g2_IOPadAnalog u_pad_phy_rxp_1 (.pad(phy_rxp[1]), .padres(phy_rxp_core[1]));
  sg13g2_IOPadAnalog u_pad_phy_rxn_1 (.pad(phy_rxn[1]), .padres(phy_rxn_core[1]));
  sg13g2_IOPadAnalog u_pad_phy_txp_2 (.pad(phy_txp[2]), .padres(phy_txp_core[2]));
  sg13g2_IOPadAnalog u_pad_phy_txn_2 (.pad(phy_txn[2]), .padres(phy_txn_core[2]));
  sg13g2_IOPadAnalog u_pad_phy_rxp_2 (.pad(phy_rxp[2]), .padres(phy_rxp_core[2]));
  sg13g2_IOPadAnalog u_pad_phy_rxn_2 (.pad(phy_rxn[2]), .padres(phy_rxn_core[2]));
  sg13g2_IOPadAnalog u_pad_phy_txp_3 (.pad(phy_txp[3]), .padres(phy_txp_core[3]));
  sg13g2_IOPadAnalog u_pad_phy_txn_3 (.pad(phy_txn[3]), .padres(phy_txn_core[3]));
  sg13g2_IOPadAnalog u_pad_phy_rxp_3 (.pad(phy_rxp[3]), .padres(phy_rxp_core[3]));
  sg13g2_IOPadAnalog u_pad_phy_rxn_3 (.pad(phy_rxn[3]), .padres(phy_rxn_core[3]));
  sg13g2_IOPadAnalog u_pad_phy_refclk_p (.pad(phy_refclk_p), .padres(phy_refclk_p_core));
  sg13g2_IOPadAnalog u_pad_phy_refclk_n (.pad(phy_refclk_n), .padres(phy_refclk_n_core));
  (* keep *) sg13g2_IOPadAnalog u_pad_phy_vdda_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_phy_vssa_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_phy_vdda_1 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_phy_vssa_1 ();

  // PHY
  logic        phy_clk_out;
  logic        phy_clk_in;
  logic [39:0] phy_tx_data;
  logic [39:0] phy_rx_data;
  logic        phy_rst_n;
  logic        phy_ready;

  serdes_phy u_phy (
    .clk_in(phy_clk_in),
    .clk_out(phy_clk_out),
    .tx_data(phy_tx_data),
    .rx_data(phy_rx_data),
    .rst_n(phy_rst_n),
    .ready(phy_ready),
    .txp(phy_txp_core),
    .txn(phy_txn_core),
    .rxp(phy_rxp_core),
    .rxn(phy_rxn_core),
    .refclk_p(phy_refclk_p_core),
    .refclk_n(phy_refclk_n_core)
  );

  // Core
  spfi_core #(.VC_COUNT(VC_COUNT)) u_core (
    .clk_core(clk_core_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .hin_clk(hin_clk_core),
    .hin_data(hin_data_core),
    .hin_valid(hin_valid_core),
    .hin_ready(hin_ready_core),
    .hout_refclk(hout_refclk_core),
    .hout_clk(hout_clk_core),
    .hout_data(hout_data_core),
    .hout_valid(hout_valid_core),
    .hout_ready(hout_ready_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .phy_clk_out(phy_clk_out),
    .phy_clk_in(phy_clk_in),
    .phy_tx_data(phy_tx_data),
    .phy_rx_data(phy_rx_data),
    .phy_rst_n(phy_rst_n),
    .phy_ready(phy_ready)
  );

endmodule
