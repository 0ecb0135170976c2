`default_nettype none

module clock_reset #(
    parameter integer FILTER_CYCLES = 64
) (
    input  wire       clk_ref,
    input  wire       reset_n,
    input  wire       clk_rx,
    input  wire [2:0] clk_adc,
    input  wire       soft_reset_sdram,
    input  wire       soft_reset_tx,
    input  wire       soft_reset_rx,
    input  wire [2:0] soft_reset_adc,
    output wire       clk_dsp,
    output wire       clk_sdram,
    output wire       clk_tx,
    output wire       clk_tx90,
    output wire       rst_dsp,
    output wire       rst_sdram,
    output wire       rst_tx,
    output wire       rst_rx,
    output wire [2:0] rst_adc
);

    // pll a, vco 800 MHz
    // outputs that are not used stay unconnected on both plls, so the missing
    // pin warning is waived for them. pll a is placed at the upper left corner,
    // the only pll with a dedicated path from the clk_ref pin.
    wire lock_a;

    /* verilator lint_off PINMISSING */
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (8),
        .CLKOP_CPHASE (7),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (6),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (0)
    ) pll_a (
        .CLKI         (clk_ref),
        .CLKFB        (clk_dsp),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_dsp),
        .CLKOS        (clk_sdram),
        .LOCK         (lock_a)
    );

    // pll b, vco 625 MHz
    // clk_tx90 is one coarse step (72 degrees) plus two fine steps (9 degrees each) behind clk_tx.
    wire lock_b;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (2)
    ) pll_b (
        .CLKI         (clk_ref),
        .CLKFB        (clk_tx),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_tx),
        .CLKOS        (clk_tx90),
        .LOCK         (lock_b)
    );
    /* verilator lint_on PINMISSING */

    // board reset pin filter
    // the filter runs on clk_dsp, so it is held in reset while pll a is unlocked and
    // board_reset then covers every domain. its power-up values equal its reset
    // values and hold the domains in reset before the first edge. board_reset is
    // both the filter state and the asynchronous assertion of every synchronizer.
    // both lint warnings are waived for these flops.
    localparam integer FILTER_BITS = $clog2(FILTER_CYCLES + 1);

    wire                   unlocked_a = ~lock_a;
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    reg  [1:0]             pin_sync = 2'b00;
    reg  [FILTER_BITS-1:0] filter_count = {FILTER_BITS{1'b0}};
    reg                    board_reset = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */
    wire                   pin_asserted = ~pin_sync[1];

    always @(posedge clk_dsp or posedge unlocked_a) begin
        if (unlocked_a) begin
            pin_sync     <= 2'b00;
            filter_count <= {FILTER_BITS{1'b0}};
            board_reset  <= 1'b1;
        end else begin
            pin_sync <= {pin_sync[0], reset_n};
            if (pin_asserted == board_reset) begin
                filter_count <= {FILTER_BITS{1'b0}};
            end else if (filter_count == FILTER_CYCLES[FILTER_BITS-1:0] - 1'b1) begin
                filter_count <= {FILTER_BITS{1'b0}};
                board_reset  <= pin_asserted;
            end else begin
                filter_count <= filter_count + 1'b1;
            end
        end
    end

    // domain resets
    // the soft reset requests come straight from clk_dsp flops, so they can assert
    // another domain's reset asynchronously without a glitch.
    reset_sync sync_dsp (
        .clk  (clk_dsp),
        .arst (board_reset),
        .rst  (rst_dsp)
    );

    reset_sync sync_sdram (
        .clk  (clk_sdram),
        .arst (board_reset | soft_reset_sdram),
        .rst  (rst_sdram)
    );

    reset_sync sync_tx (
        .clk  (clk_tx),
        .arst (board_reset | ~lock_b | soft_reset_tx),
        .rst  (rst_tx)
    );

    reset_sync sync_rx (
        .clk  (clk_rx),
        .arst (board_reset | soft_reset_rx),
        .rst  (rst_rx)
    );

    genvar adc;
    generate
        for (adc = 0; adc < 3; adc = adc + 1) begin : adc_reset
            reset_sync sync_adc (
                .clk  (clk_adc[adc]),
                .arst (board_reset | soft_reset_adc[adc]),
                .rst  (rst_adc[adc])
            );
        end
    endgenerate

endmodule

`default_nettype wire
