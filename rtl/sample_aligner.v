`default_nettype none

module sample_aligner (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   rst_adc,
    input  wire [191:0] adc_samples,
    input  wire [2:0]   adc_frame_toggle,
    input  wire [2:0]   adc_activity_toggle,
    output reg          tick_strobe,
    output reg  [47:0]  tick_count,
    output reg  [191:0] tick_samples,
    output reg  [11:0]  tick_valid,
    output reg  [2:0]   tick_adc_live,
    output wire         all_lost
);

    // flywheel times are in clk cycles with 16 fraction bits
    localparam signed [23:0] ONE            = 24'sd65536;
    localparam signed [23:0] PERIOD_NOMINAL = 24'sd3276800;
    localparam signed [23:0] PERIOD_MIN     = 24'sd3260416;
    localparam signed [23:0] PERIOD_MAX     = 24'sd3293184;
    localparam signed [23:0] WINDOW         = 24'sd655360;
    localparam signed [23:0] ISSUE_AFTER    = 24'sd851968;

    localparam integer PHASE_GAIN_SHIFT  = 5;
    localparam integer PERIOD_GAIN_SHIFT = 11;

    localparam [6:0]  QUALIFY_TICKS    = 7'd64;
    localparam [6:0]  ACQUIRE_TIMEOUT  = 7'd64;
    localparam [6:0]  ACTIVITY_TIMEOUT = 7'd64;
    localparam [6:0]  GAP_MIN          = 7'd48;
    localparam [6:0]  GAP_MAX          = 7'd52;
    localparam [11:0] BLOCK_SUM_MIN    = 12'd3182;
    localparam [11:0] BLOCK_SUM_MAX    = 12'd3218;

    // flywheel state
    reg signed [23:0] phase;
    reg signed [23:0] period;
    reg signed [23:0] centre_edge;
    reg signed [23:0] early_edge;
    reg signed [23:0] centre_step;
    reg signed [23:0] issue_edge;
    reg signed [23:0] issue_step;
    reg               centre;
    reg               pending;
    reg               settling;
    reg               ticked;
    reg         [2:0] admitted;
    reg signed [23:0] error_sum;

    // issue is pending && phase > ISSUE_AFTER, taken from a flop that the flywheel loads with
    // that test of its own next state, because issue enables every tick output register
    reg  issue;

    // window decode, one cycle behind the phase and matched by a one-cycle delay on every delivery
    // Both candidates of the error are registered and chosen after the flops, so the edge
    // compare drives two flops only.
    reg               window_open;
    reg               window_early;
    reg               nearer_next;
    reg signed [23:0] error_late;
    reg signed [23:0] error_phase;
    wire signed [23:0] error_now = window_early ? error_late : error_phase;

    always @(posedge clk) begin
        if (rst) begin
            window_open  <= 1'b0;
            window_early <= 1'b0;
            nearer_next  <= 1'b0;
            error_late   <= 24'sd0;
            error_phase  <= 24'sd0;
        end else begin
            window_open  <= phase >= early_edge || (pending && phase <= WINDOW);
            window_early <= phase >= early_edge;
            nearer_next  <= $signed({phase, 1'b0}) >= $signed({period[23], period});
            error_late   <= phase - period;
            error_phase  <= phase;
        end
    end

    wire holdover = ~|admitted;
    assign all_lost = holdover;

    // per-adc tracking
    wire [2:0]  steady;
    wire [2:0]  triggered;
    wire [2:0]  candidates;
    wire [2:0]  active;
    wire [2:0]  good;
    wire [35:0] block_sums;
    wire [71:0] errors;
    wire [191:0] staged;

    // acquisition gate, every active adc qualified or the time-out spent
    reg [6:0] waited;
    reg       acquire_ok;

    always @(posedge clk) begin
        if (rst || !holdover || !(|candidates))
            waited <= 7'd0;
        else if (issue && waited != ACQUIRE_TIMEOUT)
            waited <= waited + 7'd1;

        if (rst)
            acquire_ok <= 1'b0;
        else
            acquire_ok <= |candidates && ((active & ~candidates) == 3'd0 || waited == ACQUIRE_TIMEOUT);
    end

    // every candidate inside the open window joins at this tick
    reg [2:0] joining;
    reg       reset_armed;

    always @(posedge clk) begin
        if (rst || !holdover || !acquire_ok) begin
            joining     <= 3'd0;
            reset_armed <= 1'b0;
        end else begin
            joining <= (candidates & ~good) == 3'd0 ? candidates : 3'd0;
            if (issue && joining == 3'd0)
                reset_armed <= 1'b1;
        end
    end

    // otherwise the lowest steady candidate re-sets the flywheel one cycle after its delivery
    wire [2:0]  trigger = triggered & candidates;
    wire        resync = holdover && reset_armed && |trigger;
    wire [1:0]  resync_adc = trigger[0] ? 2'd0 : trigger[1] ? 2'd1 : 2'd2;
    wire [11:0] resync_sum = block_sums[12*resync_adc +: 12];

    // deliveries up to the cycle after a resync are decoded against the old phase, so they are dropped
    reg resync_late;

    always @(posedge clk) begin
        if (rst)
            resync_late <= 1'b0;
        else
            resync_late <= resync;
    end

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : adc

            wire [1:0] synced;

            sync_bits #(.WIDTH(2)) toggle_sync (
                .clk (clk),
                .rst (rst_adc[a]),
                .in  ({adc_activity_toggle[a], adc_frame_toggle[a]}),
                .out (synced)
            );

            // delivery and activity edges
            // The delivery is taken one cycle after its edge, so the holding register has been stable for at least three cycles.
            reg frame_seen;
            reg activity_seen;
            reg delivered;
            reg delivered_late;

            always @(posedge clk) begin
                if (rst_adc[a]) begin
                    frame_seen     <= 1'b0;
                    activity_seen  <= 1'b0;
                    delivered      <= 1'b0;
                    delivered_late <= 1'b0;
                end else begin
                    frame_seen     <= synced[0];
                    activity_seen  <= synced[1];
                    delivered      <= synced[0] ^ frame_seen;
                    delivered_late <= delivered;
                end
            end

            // activity monitor
            reg [6:0] quiet;
            reg       is_active;

            always @(posedge clk) begin
                if (rst_adc[a]) begin
                    quiet     <= ACTIVITY_TIMEOUT;
                    is_active <= 1'b0;
                end else begin
                    if (synced[1] ^ activity_seen)
                        quiet <= 7'd0;
                    else if (quiet != ACTIVITY_TIMEOUT)
                        quiet <= quiet + 7'd1;
                    is_active <= quiet < ACTIVITY_TIMEOUT;
                end
            end

            // delivery period check in blocks of QUALIFY_TICKS gaps
            reg  [6:0]  since;
            reg         started;
            reg  [5:0]  gaps;
            reg  [11:0] gap_sum;
            reg  [11:0] block_sum;
            reg         qualified;

            wire        gap_ok  = started && since >= GAP_MIN && since <= GAP_MAX;
            wire [11:0] sum_now = gap_sum + {5'd0, since};

            always @(posedge clk) begin
                if (rst_adc[a] || !is_active) begin
                    since     <= 7'd0;
                    started   <= 1'b0;
                    gaps      <= 6'd0;
                    gap_sum   <= 12'd0;
                    block_sum <= 12'd0;
                    qualified <= 1'b0;
                end else if (delivered) begin
                    since   <= 7'd1;
                    started <= 1'b1;
                    if (!gap_ok) begin
                        gaps      <= 6'd0;
                        gap_sum   <= 12'd0;
                        qualified <= 1'b0;
                    end else if (gaps == QUALIFY_TICKS[5:0] - 6'd1) begin
                        gaps      <= 6'd0;
                        gap_sum   <= 12'd0;
                        block_sum <= sum_now;
                        qualified <= sum_now >= BLOCK_SUM_MIN && sum_now <= BLOCK_SUM_MAX;
                    end else begin
                        gaps    <= gaps + 6'd1;
                        gap_sum <= sum_now;
                    end
                end else if (since > GAP_MAX) begin
                    gaps      <= 6'd0;
                    gap_sum   <= 12'd0;
                    qualified <= 1'b0;
                end else begin
                    since <= since + 7'd1;
                end
            end

            assign steady[a] = delivered && qualified && gap_ok && is_active;
            assign block_sums[12*a +: 12] = block_sum;
            assign candidates[a] = qualified;
            assign active[a] = is_active;

            reg steady_late;

            always @(posedge clk) begin
                if (rst_adc[a])
                    steady_late <= 1'b0;
                else
                    steady_late <= steady[a];
            end

            assign triggered[a] = steady_late;

            // capture inside the acceptance window
            reg               got;
            reg               twice;
            reg signed [23:0] error;
            reg        [63:0] samples;

            wire capture = delivered_late && window_open && is_active;

            always @(posedge clk) begin
                if (rst_adc[a] || issue || resync || resync_late) begin
                    got   <= 1'b0;
                    twice <= 1'b0;
                end else if (capture) begin
                    got <= 1'b1;
                    if (got)
                        twice <= 1'b1;
                end
            end

            // The data is loaded without the clears, which would otherwise reach all 88 enables.
            // It is read only through good, and a load beside a clear leaves got low.
            always @(posedge clk)
                if (capture && !got) begin
                    error   <= error_now;
                    samples <= adc_samples[64*a +: 64];
                end

            assign good[a] = got && !twice && is_active;
            assign errors[24*a +: 24] = error;
            assign staged[64*a +: 64] = samples;

            // admission
            reg [6:0] streak;

            always @(posedge clk) begin
                if (rst_adc[a] || !is_active) begin
                    streak      <= 7'd0;
                    admitted[a] <= 1'b0;
                end else if (resync) begin
                    streak      <= 7'd0;
                    admitted[a] <= candidates[a];
                end else if (issue && !settling) begin
                    streak      <= !good[a] ? 7'd0 : streak == QUALIFY_TICKS ? streak : streak + 7'd1;
                    admitted[a] <= good[a] && (admitted[a] || joining[a] ||
                                               (!holdover && streak >= QUALIFY_TICKS - 7'd1));
                end
            end

        end
    endgenerate

    // loop error of the admitted deliveries
    // Joining adcs enter the loop from the tick after they join, because joining comes a cycle too late for this one.
    wire [2:0] locked = admitted & good;
    wire [2:0] counted = (admitted | joining) & good & {3{!settling}};

    always @(posedge clk) begin
        if (rst)
            error_sum <= 24'sd0;
        else
            error_sum <= (locked[0] ? $signed(errors[23:0])  : 24'sd0)
                       + (locked[1] ? $signed(errors[47:24]) : 24'sd0)
                       + (locked[2] ? $signed(errors[71:48]) : 24'sd0);
    end

    // period update
    // Both updates land one cycle after their event, well before the next centre.
    // The period from a resync block sum is sum << 10, because a block holds 64 gaps.
    reg               period_load;
    reg signed [24:0] period_target;

    always @(posedge clk) begin
        if (rst) begin
            period_load   <= 1'b0;
            period_target <= 25'sd0;
        end else begin
            period_load   <= resync || issue;
            period_target <= resync ? $signed({3'd0, resync_sum, 10'd0})
                                    : {period[23], period} + {{PERIOD_GAIN_SHIFT+1{error_sum[23]}}, error_sum[23:PERIOD_GAIN_SHIFT]};
        end
    end

    // flywheel
    // The issue tests compare the phase before its step, against issue_edge (ISSUE_AFTER less
    // centre_step) and ISSUE_AFTER less ONE, so that no adder sits in front of a compare.
    wire signed [23:0] phase_centre = phase + centre_step;
    wire signed [23:0] phase_plus_one   = phase + ONE;

    // centre is the plain step's test of the edge, taken a cycle ahead. A resync, centre or
    // issue step leaves the phase far below the edge, and the period settles long before the
    // phase comes near it again, so the edge's extra cycle behind the period never shows.
    always @(posedge clk) begin
        if (rst)
            centre <= 1'b0;
        else
            centre <= !resync && !centre && !issue && phase >= centre_edge;
    end

    always @(posedge clk) begin
        if (rst)
            issue <= 1'b0;
        else if (resync)
            issue <= 1'b0;
        else if (centre)
            issue <= phase > issue_edge;
        else
            issue <= !issue && pending && phase > ISSUE_AFTER - ONE;
    end

    always @(posedge clk) begin
        if (rst) begin
            phase       <= 24'sd0;
            period      <= PERIOD_NOMINAL;
            centre_edge <= PERIOD_NOMINAL - ONE - ONE;
            early_edge  <= PERIOD_NOMINAL - WINDOW;
            centre_step <= ONE - PERIOD_NOMINAL;
            issue_edge  <= ISSUE_AFTER - ONE + PERIOD_NOMINAL;
            issue_step  <= ONE;
            pending     <= 1'b0;
            settling    <= 1'b0;
        end else begin
            centre_edge <= period - ONE - ONE;
            early_edge  <= period - WINDOW;
            centre_step <= ONE - period;
            issue_edge  <= ISSUE_AFTER - ONE + period;
            issue_step  <= ONE - (error_sum >>> PHASE_GAIN_SHIFT);

            if (period_load) begin
                if (period_target < $signed({PERIOD_MIN[23], PERIOD_MIN}))
                    period <= PERIOD_MIN;
                else if (period_target > $signed({PERIOD_MAX[23], PERIOD_MAX}))
                    period <= PERIOD_MAX;
                else
                    period <= period_target[23:0];
            end

            // The resync delivery takes the tick of the nearer prediction, the next one from half a
            // period on. That tick is issued empty if it is still due, because dropping it would put
            // the count a tick behind the instants.
            if (resync) begin
                phase    <= ONE + ONE;
                pending  <= (pending && !issue) || nearer_next;
                settling <= (pending && !issue) || nearer_next;
            end else if (centre) begin
                phase   <= phase_centre;
                pending <= 1'b1;
            end else if (issue) begin
                phase    <= phase + issue_step;
                pending  <= 1'b0;
                settling <= 1'b0;
            end else begin
                phase <= phase_plus_one;
            end
        end
    end

    // tick output
    integer index;

    always @(posedge clk) begin
        if (rst) begin
            tick_strobe   <= 1'b0;
            tick_count    <= 48'd0;
            tick_samples  <= 192'd0;
            tick_valid    <= 12'd0;
            tick_adc_live <= 3'd0;
            ticked        <= 1'b0;
        end else begin
            tick_strobe <= issue;
            if (issue) begin
                ticked        <= 1'b1;
                tick_count    <= ticked ? tick_count + 48'd1 : 48'd0;
                tick_adc_live <= counted;
                for (index = 0; index < 3; index = index + 1) begin
                    tick_samples[64*index +: 64] <= counted[index] ? staged[64*index +: 64] : 64'd0;
                    tick_valid[4*index +: 4]     <= {4{counted[index]}};
                end
            end
        end
    end

endmodule

`default_nettype wire
