`timescale 1ps/1ps
`default_nettype none

// one four-channel serial-LVDS ADC at the pins
module adc_source #(
    parameter integer LATENCY = 20,
    parameter integer INSTANTS = 65536
) (
    input  wire        enable,
    output reg         dco_p,
    output wire        dco_n,
    output reg         fco_p,
    output wire        fco_n,
    output reg  [3:0]  d_p,
    output wire [3:0]  d_n
);

    // set by the testbench before start
    real    period_nominal;
    real    ppm;
    real    wander_ppm;
    real    wander_instants;
    real    skew;
    real    start_time;
    reg     go;

    reg [63:0] words [0:INSTANTS-1];

    assign dco_n = ~dco_p;
    assign fco_n = ~fco_p;
    assign d_n   = ~d_p;

    // Every source computes the same instant times from the same law, so the
    // three ADCs stay on one oscillator and differ only by their skew.
    function real instant_period(input integer instant);
        instant_period = period_nominal * (1.0 - 1.0e-6 * (ppm + wander_ppm *
            $sin(2.0 * 3.14159265358979 * instant / wander_instants)));
    endfunction

    integer instant;
    integer slot;
    integer lane;
    real    instant_time;
    real    period;
    real    target;
    reg [63:0] word;

    initial begin
        dco_p = 1'b0;
        fco_p = 1'b0;
        d_p   = 4'b0;
        go    = 1'b0;
        period_nominal  = 500000.0;
        ppm             = 0.0;
        wander_ppm      = 0.0;
        wander_instants = 1.0e9;
        skew            = 0.0;
        start_time      = 0.0;
        instant_time    = 0.0;
        wait (go);
        instant_time = start_time;
        for (instant = 0; instant < INSTANTS; instant = instant + 1) begin
            period = instant_period(instant);
            word = (instant >= LATENCY) ? words[instant - LATENCY] : 64'd0;

            // Delays are taken to absolute targets, because rounding each
            // relative delay to 1 ps would add up to a drift of its own.
            for (slot = 0; slot < 16; slot = slot + 1) begin
                target = instant_time + skew + period * slot / 16.0;
                if (target > $realtime)
                    #(target - $realtime);
                if (enable) begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        d_p[lane] = word[16 * lane + 15 - slot];
                    fco_p = (slot < 8);
                end

                target = target + period / 32.0;
                if (target > $realtime)
                    #(target - $realtime);
                if (enable)
                    dco_p = (slot % 2 == 0);
            end
            instant_time = instant_time + period;
        end
    end

endmodule

`default_nettype wire
