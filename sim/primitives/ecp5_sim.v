`timescale 1ns / 1ps
`default_nettype none

// the models carry the library's own cell names and unused pins, compare
// string parameters of differing lengths and start an output with no phase
// delay as #0, so those lint warnings are waived.
/* verilator lint_off ZERODLY */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module EHXPLLL #(
    parameter integer CLKI_DIV      = 1,
    parameter integer CLKFB_DIV     = 1,
    parameter         FEEDBK_PATH   = "CLKOP",
    parameter         CLKOP_ENABLE  = "ENABLED",
    parameter         CLKOS_ENABLE  = "DISABLED",
    parameter         CLKOS2_ENABLE = "DISABLED",
    parameter         CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_DIV     = 8,
    parameter integer CLKOP_CPHASE  = 0,
    parameter integer CLKOP_FPHASE  = 0,
    parameter integer CLKOS_DIV     = 8,
    parameter integer CLKOS_CPHASE  = 0,
    parameter integer CLKOS_FPHASE  = 0,
    parameter integer CLKOS2_DIV    = 8,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_DIV    = 8,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // the model locks after a fixed number of reference edges and never follows a
    // change of the reference period afterwards. feedback is taken from the
    // parameters, so CLKFB is not used.
    localparam integer LOCK_EDGES = 16;

    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    localparam integer FEEDBACK_STEPS =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE :
        8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;

    // reference measurement and lock
    realtime last_edge;
    real     vco_period;
    integer  edges;
    reg      running;

    // a testbench can set halt to lose lock: LOCK falls at once, the outputs stop
    // low without another rising edge, and lock is regained as after RST
    reg      halt;
    wire     stop = RST | halt;

    initial begin
        last_edge  = 0.0;
        vco_period = 0.0;
        edges      = 0;
        running    = 1'b0;
        halt       = 1'b0;
    end

    always @(posedge CLKI or posedge stop) begin
        if (stop) begin
            edges   <= 0;
            running <= 1'b0;
        end else begin
            if (edges > 0)
                vco_period <= ($realtime - last_edge) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            last_edge <= $realtime;
            if (edges < LOCK_EDGES - 1)
                edges <= edges + 1;
            else
                running <= 1'b1;
        end
    end

    function real start_delay;
        input integer div;
        input integer cphase;
        input integer fphase;
        integer steps;
        begin
            steps = 8 * (cphase - div + 1) + fphase - FEEDBACK_STEPS;
            while (steps < 0)
                steps = steps + 8 * div;
            start_delay = steps % (8 * div) * vco_period / 8.0;
        end
    endfunction

    // outputs
    reg op;
    reg os;
    reg os2;
    reg os3;

    initial begin
        op  = 1'b0;
        os  = 1'b0;
        os2 = 1'b0;
        os3 = 1'b0;
    end

    always begin : clkop_wave
        wait (running);
        #(start_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
        while (running) begin
            op = 1'b1;
            #(vco_period * CLKOP_DIV / 2.0);
            op = 1'b0;
            #(vco_period * CLKOP_DIV / 2.0);
        end
    end

    always begin : clkos_wave
        wait (running);
        #(start_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
        while (running) begin
            os = 1'b1;
            #(vco_period * CLKOS_DIV / 2.0);
            os = 1'b0;
            #(vco_period * CLKOS_DIV / 2.0);
        end
    end

    always begin : clkos2_wave
        wait (running);
        #(start_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
        while (running) begin
            os2 = 1'b1;
            #(vco_period * CLKOS2_DIV / 2.0);
            os2 = 1'b0;
            #(vco_period * CLKOS2_DIV / 2.0);
        end
    end

    always begin : clkos3_wave
        wait (running);
        #(start_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
        while (running) begin
            os3 = 1'b1;
            #(vco_period * CLKOS3_DIV / 2.0);
            os3 = 1'b0;
            #(vco_period * CLKOS3_DIV / 2.0);
        end
    end

    assign CLKOP    = CLKOP_ENABLE  == "ENABLED" ? op  : 1'b0;
    assign CLKOS    = CLKOS_ENABLE  == "ENABLED" ? os  : 1'b0;
    assign CLKOS2   = CLKOS2_ENABLE == "ENABLED" ? os2 : 1'b0;
    assign CLKOS3   = CLKOS3_ENABLE == "ENABLED" ? os3 : 1'b0;
    assign LOCK     = running;
    assign INTLOCK  = running;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

// Q0 holds the bit taken at a rising edge and Q1 the bit taken at the falling
// edge after it. both change together on the next rising edge.
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_bit;
    reg fall_bit;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit <= 1'b0;
            Q0       <= 1'b0;
            Q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0       <= rise_bit;
            Q1       <= fall_bit;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;
    end

endmodule

// D0 and D1 taken at a rising edge leave in the high and the low half of the
// same cycle.
module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule

// A fixed input delay of DEL_VALUE taps, or of the tap count that nextpnr
// writes for a named mode, at an assumed 25 ps a tap. The assignment is
// inertial, so a pulse shorter than the delay is lost, as no RGMII bit is.
module DELAYG #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    localparam integer TAPS = DEL_MODE == "SCLK_CENTERED" ? 39 :
                              DEL_MODE == "SCLK_ALIGNED"  ? 50 :
                              DEL_MODE == "SCLK_ZEROHOLD" ? 59 : DEL_VALUE;

    assign #(TAPS * 0.025) Z = A;

endmodule

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on ZERODLY */

`default_nettype wire
