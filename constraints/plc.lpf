# clocks
FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY PORT "adc_dco_p[0]" 16 MHZ;
FREQUENCY PORT "adc_dco_p[1]" 16 MHZ;
FREQUENCY PORT "adc_dco_p[2]" 16 MHZ;

# clock and reset inputs
# every port sets PULLMODE, because an input or inout left unset gets the device pull-down
LOCATE COMP "clk_ref" SITE "A6";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "L16";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# adc 0
LOCATE COMP "adc_dco_p[0]" SITE "F2";
IOBUF PORT "adc_dco_p[0]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_fco_p[0]" SITE "H5";
IOBUF PORT "adc_fco_p[0]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[0]" SITE "H4";
IOBUF PORT "adc_d_p[0]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[1]" SITE "D2";
IOBUF PORT "adc_d_p[1]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[2]" SITE "C1";
IOBUF PORT "adc_d_p[2]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[3]" SITE "B2";
IOBUF PORT "adc_d_p[3]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;

# adc 1
LOCATE COMP "adc_dco_p[1]" SITE "G3";
IOBUF PORT "adc_dco_p[1]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_fco_p[1]" SITE "A2";
IOBUF PORT "adc_fco_p[1]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[4]" SITE "E5";
IOBUF PORT "adc_d_p[4]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[5]" SITE "F4";
IOBUF PORT "adc_d_p[5]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[6]" SITE "C3";
IOBUF PORT "adc_d_p[6]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[7]" SITE "E4";
IOBUF PORT "adc_d_p[7]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;

# adc 2
LOCATE COMP "adc_dco_p[2]" SITE "J20";
IOBUF PORT "adc_dco_p[2]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_fco_p[2]" SITE "J18";
IOBUF PORT "adc_fco_p[2]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[8]" SITE "G19";
IOBUF PORT "adc_d_p[8]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[9]" SITE "F20";
IOBUF PORT "adc_d_p[9]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[10]" SITE "E20";
IOBUF PORT "adc_d_p[10]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;
LOCATE COMP "adc_d_p[11]" SITE "D20";
IOBUF PORT "adc_d_p[11]" IO_TYPE=LVDS PULLMODE=NONE DIFFRESISTOR=100;

# adc control port
LOCATE COMP "adc_sclk" SITE "H18";
IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_sdio" SITE "H17";
IOBUF PORT "adc_sdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "adc_cs_n[0]" SITE "J17";
IOBUF PORT "adc_cs_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_cs_n[1]" SITE "J16";
IOBUF PORT "adc_cs_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "adc_cs_n[2]" SITE "G16";
IOBUF PORT "adc_cs_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# rgmii receive
LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "C9";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "D10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "E10";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "B9";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# rgmii transmit
# no DRIVE on 2.5 V pins, nextpnr drops it on every standard but LVCMOS33
LOCATE COMP "rgmii_txc" SITE "A12";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl" SITE "A13";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[0]" SITE "B13";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[1]" SITE "C13";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[2]" SITE "D13";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[3]" SITE "E13";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# phy management
LOCATE COMP "mdc" SITE "E7";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "mdio" SITE "D7";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "C6";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# sdram clock, command and address
LOCATE COMP "sdram_a[0]" SITE "M4";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[1]" SITE "N5";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[2]" SITE "N4";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[3]" SITE "P5";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[4]" SITE "N3";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[5]" SITE "M3";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[6]" SITE "L3";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[7]" SITE "L2";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[8]" SITE "N2";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[9]" SITE "M1";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[10]" SITE "L1";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[11]" SITE "N1";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[12]" SITE "P1";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[0]" SITE "P2";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[1]" SITE "M5";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cs_n" SITE "K4";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ras_n" SITE "L4";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cas_n" SITE "L5";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_we_n" SITE "K2";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cke" SITE "J1";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_clk" SITE "N16";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram data and masks
LOCATE COMP "sdram_dq[0]" SITE "N19";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[1]" SITE "N20";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[2]" SITE "P19";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[3]" SITE "P18";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[4]" SITE "P20";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[5]" SITE "R20";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[6]" SITE "T20";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[7]" SITE "U20";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[8]" SITE "T19";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[9]" SITE "R18";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[10]" SITE "U19";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[11]" SITE "T18";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[12]" SITE "U18";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[13]" SITE "U17";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[14]" SITE "N17";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[15]" SITE "R16";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dqm[0]" SITE "T16";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "R17";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# zero-crossing inputs
LOCATE COMP "zc[0]" SITE "L17";
IOBUF PORT "zc[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "zc[1]" SITE "M18";
IOBUF PORT "zc[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "zc[2]" SITE "N18";
IOBUF PORT "zc[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# status leds
LOCATE COMP "led[0]" SITE "L20";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "led[1]" SITE "M20";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "led[2]" SITE "L19";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "led[3]" SITE "M19";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
