# Screen pin and I/O constraints, LFE5U-85F-8 CABGA381

# oscillator, bank 6 LLC PLL input
LOCATE COMP "osc_125" SITE "P3";
IOBUF PORT "osc_125" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_125" 125.000000 MHZ;

# network port 0 receive
LOCATE COMP "net_rxc[0]" SITE "F2";
IOBUF PORT "net_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[0]" SITE "E2";
IOBUF PORT "net_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[0]" SITE "H3";
IOBUF PORT "net_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[1]" SITE "H5";
IOBUF PORT "net_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[2]" SITE "G5";
IOBUF PORT "net_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[3]" SITE "H4";
IOBUF PORT "net_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "net_rxc[0]" 125.000000 MHZ;

# network port 0 transmit
LOCATE COMP "net_txc[0]" SITE "F4";
IOBUF PORT "net_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_tx_ctl[0]" SITE "E3";
IOBUF PORT "net_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[0]" SITE "E5";
IOBUF PORT "net_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[1]" SITE "F5";
IOBUF PORT "net_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[2]" SITE "C3";
IOBUF PORT "net_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[3]" SITE "D3";
IOBUF PORT "net_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# network port 1 receive
LOCATE COMP "net_rxc[1]" SITE "G3";
IOBUF PORT "net_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[1]" SITE "F3";
IOBUF PORT "net_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[4]" SITE "E1";
IOBUF PORT "net_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[5]" SITE "D2";
IOBUF PORT "net_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[6]" SITE "D1";
IOBUF PORT "net_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[7]" SITE "C1";
IOBUF PORT "net_rxd[7]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "net_rxc[1]" 125.000000 MHZ;

# network port 1 transmit
LOCATE COMP "net_txc[1]" SITE "E4";
IOBUF PORT "net_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_tx_ctl[1]" SITE "D5";
IOBUF PORT "net_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[4]" SITE "C4";
IOBUF PORT "net_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[5]" SITE "B4";
IOBUF PORT "net_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[6]" SITE "A3";
IOBUF PORT "net_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[7]" SITE "B3";
IOBUF PORT "net_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# network port 2 receive
LOCATE COMP "net_rxc[2]" SITE "H2";
IOBUF PORT "net_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[2]" SITE "G1";
IOBUF PORT "net_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[8]" SITE "J4";
IOBUF PORT "net_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[9]" SITE "J5";
IOBUF PORT "net_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[10]" SITE "J3";
IOBUF PORT "net_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[11]" SITE "K3";
IOBUF PORT "net_rxd[11]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "net_rxc[2]" 125.000000 MHZ;

# network port 2 transmit
LOCATE COMP "net_txc[2]" SITE "M4";
IOBUF PORT "net_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_tx_ctl[2]" SITE "N5";
IOBUF PORT "net_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[8]" SITE "N4";
IOBUF PORT "net_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[9]" SITE "P5";
IOBUF PORT "net_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[10]" SITE "N3";
IOBUF PORT "net_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[11]" SITE "M3";
IOBUF PORT "net_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# network port 3 receive
LOCATE COMP "net_rxc[3]" SITE "G2";
IOBUF PORT "net_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rx_ctl[3]" SITE "F1";
IOBUF PORT "net_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[12]" SITE "K2";
IOBUF PORT "net_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[13]" SITE "J1";
IOBUF PORT "net_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[14]" SITE "H1";
IOBUF PORT "net_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "net_rxd[15]" SITE "K1";
IOBUF PORT "net_rxd[15]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "net_rxc[3]" 125.000000 MHZ;

# network port 3 transmit
LOCATE COMP "net_txc[3]" SITE "L3";
IOBUF PORT "net_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_tx_ctl[3]" SITE "L2";
IOBUF PORT "net_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[12]" SITE "N2";
IOBUF PORT "net_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[13]" SITE "M1";
IOBUF PORT "net_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[14]" SITE "L1";
IOBUF PORT "net_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "net_txd[15]" SITE "N1";
IOBUF PORT "net_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# network PHY management, bank 7 and 6
LOCATE COMP "net_mdc" SITE "A2";
IOBUF PORT "net_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "net_mdio" SITE "B1";
IOBUF PORT "net_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "net_phy_int_n" SITE "C2";
IOBUF PORT "net_phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "net_phy_rst_n[0]" SITE "B5";
IOBUF PORT "net_phy_rst_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "net_phy_rst_n[1]" SITE "C5";
IOBUF PORT "net_phy_rst_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "net_phy_rst_n[2]" SITE "K4";
IOBUF PORT "net_phy_rst_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "net_phy_rst_n[3]" SITE "L4";
IOBUF PORT "net_phy_rst_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# gateway port 0 receive
LOCATE COMP "gw_rxc[0]" SITE "J20";
IOBUF PORT "gw_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rx_ctl[0]" SITE "K20";
IOBUF PORT "gw_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[0]" SITE "J18";
IOBUF PORT "gw_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[1]" SITE "K18";
IOBUF PORT "gw_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[2]" SITE "G19";
IOBUF PORT "gw_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[3]" SITE "H20";
IOBUF PORT "gw_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "gw_rxc[0]" 125.000000 MHZ;

# gateway port 0 transmit
LOCATE COMP "gw_txc[0]" SITE "H18";
IOBUF PORT "gw_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_tx_ctl[0]" SITE "H17";
IOBUF PORT "gw_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[0]" SITE "J17";
IOBUF PORT "gw_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[1]" SITE "J16";
IOBUF PORT "gw_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[2]" SITE "G16";
IOBUF PORT "gw_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[3]" SITE "H16";
IOBUF PORT "gw_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# gateway port 1 receive
LOCATE COMP "gw_rxc[1]" SITE "J19";
IOBUF PORT "gw_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rx_ctl[1]" SITE "K19";
IOBUF PORT "gw_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[4]" SITE "E20";
IOBUF PORT "gw_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[5]" SITE "F19";
IOBUF PORT "gw_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[6]" SITE "F20";
IOBUF PORT "gw_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[7]" SITE "G20";
IOBUF PORT "gw_rxd[7]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "gw_rxc[1]" 125.000000 MHZ;

# gateway port 1 transmit
LOCATE COMP "gw_txc[1]" SITE "F17";
IOBUF PORT "gw_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_tx_ctl[1]" SITE "G18";
IOBUF PORT "gw_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[4]" SITE "E18";
IOBUF PORT "gw_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[5]" SITE "F18";
IOBUF PORT "gw_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[6]" SITE "D18";
IOBUF PORT "gw_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[7]" SITE "E17";
IOBUF PORT "gw_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# gateway port 2 receive
LOCATE COMP "gw_rxc[2]" SITE "L19";
IOBUF PORT "gw_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rx_ctl[2]" SITE "M19";
IOBUF PORT "gw_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[8]" SITE "L16";
IOBUF PORT "gw_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[9]" SITE "L17";
IOBUF PORT "gw_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[10]" SITE "L18";
IOBUF PORT "gw_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[11]" SITE "M18";
IOBUF PORT "gw_rxd[11]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "gw_rxc[2]" 125.000000 MHZ;

# gateway port 2 transmit
LOCATE COMP "gw_txc[2]" SITE "N19";
IOBUF PORT "gw_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_tx_ctl[2]" SITE "N20";
IOBUF PORT "gw_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[8]" SITE "P19";
IOBUF PORT "gw_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[9]" SITE "P18";
IOBUF PORT "gw_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[10]" SITE "P20";
IOBUF PORT "gw_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[11]" SITE "R20";
IOBUF PORT "gw_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# gateway port 3 receive
LOCATE COMP "gw_rxc[3]" SITE "L20";
IOBUF PORT "gw_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rx_ctl[3]" SITE "M20";
IOBUF PORT "gw_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[12]" SITE "N16";
IOBUF PORT "gw_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[13]" SITE "M17";
IOBUF PORT "gw_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[14]" SITE "N18";
IOBUF PORT "gw_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "gw_rxd[15]" SITE "P17";
IOBUF PORT "gw_rxd[15]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "gw_rxc[3]" 125.000000 MHZ;

# gateway port 3 transmit
LOCATE COMP "gw_txc[3]" SITE "T19";
IOBUF PORT "gw_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_tx_ctl[3]" SITE "R18";
IOBUF PORT "gw_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[12]" SITE "U19";
IOBUF PORT "gw_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[13]" SITE "T18";
IOBUF PORT "gw_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[14]" SITE "U18";
IOBUF PORT "gw_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "gw_txd[15]" SITE "U17";
IOBUF PORT "gw_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# gateway PHY management, bank 2 and 3
LOCATE COMP "gw_mdc" SITE "C20";
IOBUF PORT "gw_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "gw_mdio" SITE "D19";
IOBUF PORT "gw_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "gw_phy_int_n" SITE "E19";
IOBUF PORT "gw_phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "gw_phy_rst_n[0]" SITE "E16";
IOBUF PORT "gw_phy_rst_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "gw_phy_rst_n[1]" SITE "F16";
IOBUF PORT "gw_phy_rst_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "gw_phy_rst_n[2]" SITE "N17";
IOBUF PORT "gw_phy_rst_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "gw_phy_rst_n[3]" SITE "R16";
IOBUF PORT "gw_phy_rst_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SRAM control and clock, bank 1
LOCATE COMP "sram_clk" SITE "D11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_adv_ld_n" SITE "E11";
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "B12";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "C12";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM address, banks 0 and 1
LOCATE COMP "sram_a[0]" SITE "E10";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[1]" SITE "B9";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[2]" SITE "C10";
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[3]" SITE "A9";
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[4]" SITE "B10";
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[5]" SITE "A10";
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[6]" SITE "A11";
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[7]" SITE "B11";
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[8]" SITE "C11";
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[9]" SITE "D12";
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[10]" SITE "E12";
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[11]" SITE "A12";
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[12]" SITE "A13";
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[13]" SITE "B13";
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[14]" SITE "C13";
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[15]" SITE "D13";
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[16]" SITE "E13";
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[17]" SITE "A14";
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[18]" SITE "C14";
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_a[19]" SITE "D14";
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM data, banks 0 and 1
LOCATE COMP "sram_dq[0]" SITE "A6";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]" SITE "B6";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]" SITE "E6";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]" SITE "D6";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]" SITE "E7";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]" SITE "D7";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]" SITE "C6";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]" SITE "C7";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[8]" SITE "E8";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "D8";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]" SITE "C8";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]" SITE "B8";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]" SITE "A7";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]" SITE "A8";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]" SITE "D9";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]" SITE "E9";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[16]" SITE "C9";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]" SITE "D10";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "E14";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]" SITE "A15";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]" SITE "B15";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]" SITE "C15";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]" SITE "D15";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]" SITE "E15";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[24]" SITE "A16";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]" SITE "B16";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]" SITE "C16";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "D16";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]" SITE "B17";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]" SITE "C17";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]" SITE "A17";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]" SITE "B18";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]" SITE "A18";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]" SITE "B19";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]" SITE "A19";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]" SITE "B20";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# host SPI target, bank 8 (configuration flash pins avoided)
LOCATE COMP "host_sck" SITE "R1";
IOBUF PORT "host_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "host_cs_n" SITE "T1";
IOBUF PORT "host_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "host_mosi" SITE "U1";
IOBUF PORT "host_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "host_miso" SITE "V1";
IOBUF PORT "host_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "host_int_n" SITE "U2";
IOBUF PORT "host_int_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "host_rst_n" SITE "T3";
IOBUF PORT "host_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
