`default_nettype none

module plc_top (
    input  wire        clk_ref,
    input  wire        reset_n,

    input  wire [2:0]  adc_dco_p,
    input  wire [2:0]  adc_fco_p,
    input  wire [11:0] adc_d_p,
    output wire        adc_sclk,
    inout  wire        adc_sdio,
    output wire [2:0]  adc_cs_n,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [15:0] sdram_dq,
    output wire [1:0]  sdram_dqm,

    input  wire [2:0]  zc,
    output wire [3:0]  led
);

    // clocks and resets
    wire       clk_dsp;
    wire       clk_sdram;
    wire       clk_tx;
    wire       clk_tx90;
    wire       clk_rx = rgmii_rxc;
    wire [2:0] clk_adc = adc_dco_p;
    wire       rst_dsp;
    wire       rst_sdram;
    wire       rst_tx;
    wire       rst_rx;
    wire [2:0] rst_adc;
    wire       soft_reset_sdram;
    wire       soft_reset_tx;
    wire       soft_reset_rx;
    wire [2:0] soft_reset_adc;

    clock_reset clocks (
        .clk_ref          (clk_ref),
        .reset_n          (reset_n),
        .clk_rx           (clk_rx),
        .clk_adc          (clk_adc),
        .soft_reset_sdram (soft_reset_sdram),
        .soft_reset_tx    (soft_reset_tx),
        .soft_reset_rx    (soft_reset_rx),
        .soft_reset_adc   (soft_reset_adc),
        .clk_dsp          (clk_dsp),
        .clk_sdram        (clk_sdram),
        .clk_tx           (clk_tx),
        .clk_tx90         (clk_tx90),
        .rst_dsp          (rst_dsp),
        .rst_sdram        (rst_sdram),
        .rst_tx           (rst_tx),
        .rst_rx           (rst_rx),
        .rst_adc          (rst_adc)
    );

    // adc lane and frame capture
    wire [2:0]  adc_fco_rise;
    wire [2:0]  adc_fco_fall;
    wire [11:0] adc_lane_rise;
    wire [11:0] adc_lane_fall;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : adc_frame
            IDDRX1F capture (
                .D    (adc_fco_p[i]),
                .SCLK (clk_adc[i]),
                .RST  (1'b0),
                .Q0   (adc_fco_rise[i]),
                .Q1   (adc_fco_fall[i])
            );
        end

        for (i = 0; i < 12; i = i + 1) begin : adc_lane
            IDDRX1F capture (
                .D    (adc_d_p[i]),
                .SCLK (clk_adc[i / 4]),
                .RST  (1'b0),
                .Q0   (adc_lane_rise[i]),
                .Q1   (adc_lane_fall[i])
            );
        end
    endgenerate

    // adc control port
    wire adc_sdio_o;
    wire adc_sdio_oe;
    wire adc_sdio_i;

    BB adc_sdio_buffer (
        .I (adc_sdio_o),
        .T (~adc_sdio_oe),
        .O (adc_sdio_i),
        .B (adc_sdio)
    );

    // rgmii receive
    // Data and control pass a DELAYG in SCLK_CENTERED mode, whose fixed delay stands in for the
    // insertion delay of rgmii_rxc through its PCLK pin and the global clock. The IDDRX1F cells
    // then see the centred eye that the PHY's own receive delay gives at the balls.
    wire [3:0] rgmii_rxd_rise;
    wire [3:0] rgmii_rxd_fall;
    wire       rgmii_rxctl_rise;
    wire       rgmii_rxctl_fall;
    wire [3:0] rgmii_rxd_delayed;
    wire       rgmii_rx_ctl_delayed;

    generate
        for (i = 0; i < 4; i = i + 1) begin : rgmii_rx_data
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (
                .A (rgmii_rxd[i]),
                .Z (rgmii_rxd_delayed[i])
            );

            IDDRX1F capture (
                .D    (rgmii_rxd_delayed[i]),
                .SCLK (clk_rx),
                .RST  (1'b0),
                .Q0   (rgmii_rxd_rise[i]),
                .Q1   (rgmii_rxd_fall[i])
            );
        end
    endgenerate

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) rgmii_rx_ctl_delay (
        .A (rgmii_rx_ctl),
        .Z (rgmii_rx_ctl_delayed)
    );

    IDDRX1F rgmii_rx_ctl_capture (
        .D    (rgmii_rx_ctl_delayed),
        .SCLK (clk_rx),
        .RST  (1'b0),
        .Q0   (rgmii_rxctl_rise),
        .Q1   (rgmii_rxctl_fall)
    );

    // rgmii transmit
    wire [3:0] rgmii_txd_rise;
    wire [3:0] rgmii_txd_fall;
    wire       rgmii_txctl_rise;
    wire       rgmii_txctl_fall;

    generate
        for (i = 0; i < 4; i = i + 1) begin : rgmii_tx_data
            ODDRX1F launch (
                .D0   (rgmii_txd_rise[i]),
                .D1   (rgmii_txd_fall[i]),
                .SCLK (clk_tx),
                .RST  (1'b0),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F rgmii_tx_ctl_launch (
        .D0   (rgmii_txctl_rise),
        .D1   (rgmii_txctl_fall),
        .SCLK (clk_tx),
        .RST  (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    // txc runs 90 degrees behind the data so that the phy sees its edges mid-bit
    ODDRX1F rgmii_txc_launch (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk_tx90),
        .RST  (1'b0),
        .Q    (rgmii_txc)
    );

    // phy management
    wire mdio_o;
    wire mdio_oe;
    wire mdio_i;

    BB mdio_buffer (
        .I (mdio_o),
        .T (~mdio_oe),
        .O (mdio_i),
        .B (mdio)
    );

    // sdram
    // the clock leaves inverted, so the sdram samples command and data half a
    // period after the fabric launches them.
    ODDRX1F sdram_clk_launch (
        .D0   (1'b0),
        .D1   (1'b1),
        .SCLK (clk_sdram),
        .RST  (1'b0),
        .Q    (sdram_clk)
    );

    // The last register of every SDRAM output, data and tristate included, is packed into the
    // I/O cell of its pin, so that it launches on the same clock edge and with the same delay
    // as the SDRAM clock. Read data is captured in the input register of the same cell, so no
    // routed path lies between a data ball and its first flop. nextpnr stops when a marked
    // register cannot be packed.
    (* syn_useioff *) wire        sdram_cke_register;
    (* syn_useioff *) wire        sdram_cs_n_register;
    (* syn_useioff *) wire        sdram_ras_n_register;
    (* syn_useioff *) wire        sdram_cas_n_register;
    (* syn_useioff *) wire        sdram_we_n_register;
    (* syn_useioff *) wire [1:0]  sdram_ba_register;
    (* syn_useioff *) wire [12:0] sdram_a_register;
    (* syn_useioff *) wire [1:0]  sdram_dqm_register;
    (* syn_useioff *) wire [15:0] sdram_dq_o;
    wire [15:0] sdram_dq_oe;
    (* syn_useioff *) wire [15:0] sdram_dq_tristate = ~sdram_dq_oe;
    wire [15:0] sdram_dq_pad;
    (* syn_useioff *) reg  [15:0] sdram_dq_i;

    assign sdram_cke = sdram_cke_register;
    assign sdram_cs_n = sdram_cs_n_register;
    assign sdram_ras_n = sdram_ras_n_register;
    assign sdram_cas_n = sdram_cas_n_register;
    assign sdram_we_n = sdram_we_n_register;
    assign sdram_ba = sdram_ba_register;
    assign sdram_a = sdram_a_register;
    assign sdram_dqm = sdram_dqm_register;

    generate
        for (i = 0; i < 16; i = i + 1) begin : sdram_data
            BB buffer (
                .I (sdram_dq_o[i]),
                .T (sdram_dq_tristate[i]),
                .O (sdram_dq_pad[i]),
                .B (sdram_dq[i])
            );
        end
    endgenerate

    always @(posedge clk_sdram)
        sdram_dq_i <= sdram_dq_pad;

    // core
    plc_core core (
        .clk_dsp          (clk_dsp),
        .rst_dsp          (rst_dsp),
        .clk_sdram        (clk_sdram),
        .rst_sdram        (rst_sdram),
        .clk_tx           (clk_tx),
        .rst_tx           (rst_tx),
        .clk_rx           (clk_rx),
        .rst_rx           (rst_rx),
        .clk_adc          (clk_adc),
        .rst_adc          (rst_adc),
        .soft_reset_sdram (soft_reset_sdram),
        .soft_reset_tx    (soft_reset_tx),
        .soft_reset_rx    (soft_reset_rx),
        .soft_reset_adc   (soft_reset_adc),
        .adc_fco_rise     (adc_fco_rise),
        .adc_fco_fall     (adc_fco_fall),
        .adc_lane_rise    (adc_lane_rise),
        .adc_lane_fall    (adc_lane_fall),
        .adc_sclk         (adc_sclk),
        .adc_sdio_o       (adc_sdio_o),
        .adc_sdio_oe      (adc_sdio_oe),
        .adc_sdio_i       (adc_sdio_i),
        .adc_cs_n         (adc_cs_n),
        .zc               (zc),
        .rgmii_txd_rise   (rgmii_txd_rise),
        .rgmii_txd_fall   (rgmii_txd_fall),
        .rgmii_txctl_rise (rgmii_txctl_rise),
        .rgmii_txctl_fall (rgmii_txctl_fall),
        .rgmii_rxd_rise   (rgmii_rxd_rise),
        .rgmii_rxd_fall   (rgmii_rxd_fall),
        .rgmii_rxctl_rise (rgmii_rxctl_rise),
        .rgmii_rxctl_fall (rgmii_rxctl_fall),
        .mdc              (mdc),
        .mdio_o           (mdio_o),
        .mdio_oe          (mdio_oe),
        .mdio_i           (mdio_i),
        .phy_reset_n      (phy_reset_n),
        .sdram_cke        (sdram_cke_register),
        .sdram_cs_n       (sdram_cs_n_register),
        .sdram_ras_n      (sdram_ras_n_register),
        .sdram_cas_n      (sdram_cas_n_register),
        .sdram_we_n       (sdram_we_n_register),
        .sdram_ba         (sdram_ba_register),
        .sdram_a          (sdram_a_register),
        .sdram_dqm        (sdram_dqm_register),
        .sdram_dq_o       (sdram_dq_o),
        .sdram_dq_oe      (sdram_dq_oe),
        .sdram_dq_i       (sdram_dq_i),
        .led              (led)
    );

endmodule

`default_nettype wire
