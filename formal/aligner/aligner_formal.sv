`default_nettype none

module aligner_formal (
    input wire         clk,
    input wire         rst,
    input wire [2:0]   rst_adc,
    input wire [191:0] adc_samples,
    input wire [2:0]   adc_frame_toggle,
    input wire [2:0]   adc_activity_toggle
);

    wire         tick_strobe;
    wire [47:0]  tick_count;
    wire [191:0] tick_samples;
    wire [11:0]  tick_valid;
    wire [2:0]   tick_adc_live;
    wire         all_lost;

    sample_aligner dut (
        .clk                 (clk),
        .rst                 (rst),
        .rst_adc             (rst_adc),
        .adc_samples         (adc_samples),
        .adc_frame_toggle    (adc_frame_toggle),
        .adc_activity_toggle (adc_activity_toggle),
        .tick_strobe         (tick_strobe),
        .tick_count          (tick_count),
        .tick_samples        (tick_samples),
        .tick_valid          (tick_valid),
        .tick_adc_live       (tick_adc_live),
        .all_lost            (all_lost)
    );

    // power-up reset
    // every reset is asserted in the first cycle, as in plc_core where all of them are copies of
    // rst_dsp. every input is free after that, either reset on its own included.
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (rst && rst_adc == 3'b111);

    // flywheel constants, widened so that no sum below can wrap
    localparam signed [31:0] ONE         = 32'sd65536;
    localparam signed [31:0] WINDOW      = 32'sd655360;
    localparam signed [31:0] ISSUE_AFTER = 32'sd851968;
    localparam signed [31:0] PERIOD_MIN  = 32'sd3260416;
    localparam signed [31:0] PERIOD_MAX  = 32'sd3293184;

    // three errors of at most one window each, through the phase gain shift of 5
    localparam signed [31:0] STEP_SPREAD = 3 * WINDOW / 32;

    // the highest phase while a new period is on its way to the edges
    localparam signed [31:0] SETTLE_PHASE = ISSUE_AFTER + 4 * ONE;

    wire signed [31:0] phase       = dut.phase;
    wire signed [31:0] period      = dut.period;
    wire signed [31:0] centre_edge = dut.centre_edge;
    wire signed [31:0] issue_step  = dut.issue_step;
    wire signed [31:0] error_now   = dut.error_now;
    wire signed [31:0] edge_period = centre_edge + 2 * ONE;

    always @*
        if (started) begin
            centre_matches: assert (dut.centre == (phase >= centre_edge + ONE));

            // edges and period
            edge_range: assert (edge_period >= PERIOD_MIN && edge_period <= PERIOD_MAX);
            settling_low: assert (!(dut.period_load || period != edge_period) || phase <= SETTLE_PHASE);

            // phase between centre and issue
            phase_floor: assert (phase >= 0);
            pending_low: assert (!dut.pending || dut.issue || phase <= ISSUE_AFTER);
            issue_low: assert (!dut.issue || (dut.pending && phase <= ISSUE_AFTER + ONE));

            // loop error
            issue_step_range: assert (issue_step >= ONE - STEP_SPREAD && issue_step <= ONE + STEP_SPREAD);
            window_error: assert (!dut.window_open || (error_now >= -WINDOW && error_now <= WINDOW));
        end

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : adc
            wire signed [31:0] error = dut.adc[a].error;

            always @*
                if (started)
                    captured_error: assert (!dut.adc[a].got || (error >= -WINDOW && error <= WINDOW));
        end
    endgenerate

endmodule

`default_nettype wire
