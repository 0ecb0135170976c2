`timescale 1ns/1ps
`default_nettype none

// One ADC as seen behind its IDDRX1F cells. Word n of the shared sampling grid
// carries {adc, lane, n[11:0]} on every lane, so each sample names its own instant.
module adc_pairs #(
    parameter integer ID = 0
) (
    output reg       clk,
    output reg [7:0] lane_pairs,
    output reg [1:0] frame_pair
);

    real    slot;
    real    grid_origin;
    longint fresh_from;
    real    next_edge;
    reg     running;
    integer edge_count;
    integer last_edge [0:63];

    initial begin
        clk = 1'b0;
        lane_pairs = 8'd0;
        frame_pair = 2'd0;
        running = 1'b0;
        edge_count = 0;
        slot = 31.25;
        grid_origin = 0.0;
        next_edge = 0.0;
        fresh_from = -1000000;
    end

    function automatic [4:0] bits_at(input real when);
        real    position;
        longint word_index;
        integer bit_index;
        reg [15:0] value;
        integer lane;
        begin
            position = (when - grid_origin) / slot;
            word_index = longint'($floor(position / 16.0));
            bit_index = $rtoi(position - 16.0 * word_index);
            bits_at[4] = bit_index < 8;
            // words still in the pipeline after a return carry an old instant
            if (word_index < fresh_from)
                word_index = word_index - 1000;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                value = {ID[1:0], lane[1:0], word_index[11:0]};
                bits_at[lane] = value[15 - bit_index];
            end
        end
    endfunction

    function automatic longint word_at(input real when);
        word_at = longint'($floor((when - grid_origin) / (16.0 * slot)));
    endfunction

    function automatic integer bit_of(input real when);
        bit_of = $rtoi((when - grid_origin) / slot - 16.0 * word_at(when));
    endfunction

    // rising edge, then the pair taken at the previous rising and falling edges
    reg [4:0] early, late;
    integer   lane;
    real      period;

    always begin
        wait (running);
        if (next_edge > $realtime)
            #(next_edge - $realtime);
        if (running) begin
            period = 2.0 * slot;
            clk = 1'b1;
            edge_count = edge_count + 1;
            early = bits_at(next_edge - period);
            late = bits_at(next_edge - slot);
            for (lane = 0; lane < 4; lane = lane + 1)
                lane_pairs[2*lane +: 2] <= {early[lane], late[lane]};
            frame_pair <= {early[4], late[4]};
            if (bit_of(next_edge - period) == 15)
                last_edge[word_at(next_edge - period) & 63] = edge_count;
            if (bit_of(next_edge - slot) == 15)
                last_edge[word_at(next_edge - slot) & 63] = edge_count;
            #(slot) clk = 1'b0;
            next_edge = next_edge + period;
        end
    end

endmodule

module tb_aligner;

    localparam real DSP_PERIOD = 10.0;

    // clocks and resets
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #(DSP_PERIOD / 2.0) clk = ~clk;

    reg [2:0] adc_rst = 3'b111;

    wire [2:0]  adc_clk;
    wire [23:0] lane_pairs;
    wire [5:0]  frame_pairs;
    wire [191:0] adc_samples;
    wire [2:0]  frame_toggle;
    wire [2:0]  activity_toggle;

    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : adc
            adc_pairs #(.ID(a)) source (
                .clk        (adc_clk[a]),
                .lane_pairs (lane_pairs[8*a +: 8]),
                .frame_pair (frame_pairs[2*a +: 2])
            );

            adc_deserializer deserializer (
                .clk             (adc_clk[a]),
                .rst             (adc_rst[a]),
                .lane_pairs      (lane_pairs[8*a +: 8]),
                .frame_pair      (frame_pairs[2*a +: 2]),
                .samples         (adc_samples[64*a +: 64]),
                .frame_toggle    (frame_toggle[a]),
                .activity_toggle (activity_toggle[a])
            );
        end
    endgenerate

    wire         tick_strobe;
    wire [47:0]  tick_count;
    wire [191:0] tick_samples;
    wire [11:0]  tick_valid;
    wire [2:0]   tick_adc_live;
    wire         all_lost;

    sample_aligner dut (
        .clk                 (clk),
        .rst                 (rst),
        .rst_adc             ({3{rst}}),
        .adc_samples         (adc_samples),
        .adc_frame_toggle    (frame_toggle),
        .adc_activity_toggle (activity_toggle),
        .tick_strobe         (tick_strobe),
        .tick_count          (tick_count),
        .tick_samples        (tick_samples),
        .tick_valid          (tick_valid),
        .tick_adc_live       (tick_adc_live),
        .all_lost            (all_lost)
    );

    // run state and results
    integer errors = 0;
    integer ticks_seen = 0;
    integer words_seen = 0;
    integer rejoins = 0;
    real    worst_rejoin = 0.0;
    real    worst_restart = 0.0;
    string  test_name;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %.1f ns: %s", $realtime, message);
        end
    endtask

    // the registered centre must equal the phase compare it was taken from
    always @(posedge clk)
        if (!rst && dut.centre !== ($signed(dut.phase) >= $signed(dut.centre_edge) + 65536))
            fail("flywheel centre differs from its phase compare");

    function automatic real tick_period;
        tick_period = 16.0 * adc[0].source.slot;
    endfunction

    // deliveries seen at the deserializer outputs
    longint delivered_word [0:2][0:7];
    real    delivered_time [0:2][0:7];
    integer delivered_head [0:2];
    integer run_words [0:2];

    generate
        for (a = 0; a < 3; a = a + 1) begin : monitor
            localparam [1:0] ID = a;

            always @(frame_toggle[a]) begin : delivery
                reg [63:0] word;
                longint expected;
                longint number;
                integer lane;
                integer slot_index;
                // the initial value is not a delivery
                if ($realtime == 0.0)
                    disable delivery;
                if (adc_rst[a])
                    fail($sformatf("adc %0d delivered a word during its reset", a));
                word = adc_samples[64*a +: 64];
                expected = adc[a].source.word_at($realtime - 3.0 * 2.0 * adc[a].source.slot) - 1;
                number = expected + ((longint'(word[11:0]) - expected + 2048) & 4095) - 2048;
                words_seen = words_seen + 1;

                // The first word after a gap can join bits from both sides of it, so only
                // words of an unbroken run are checked here. The tick checks still apply.
                if (expected < adc[a].source.fresh_from)
                    run_words[a] = -1;
                if (run_words[a] > 0) begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (word[16*lane +: 16] != {ID, lane[1:0], number[11:0]})
                            fail($sformatf("adc %0d delivered a damaged word %016x", a, word));
                    if (number != expected)
                        fail($sformatf("adc %0d delivered word %0d at the time of word %0d", a, number, expected));
                    if (adc[a].source.edge_count != adc[a].source.last_edge[number & 63] + 3)
                        fail($sformatf("adc %0d toggled %0d edges after the last bit of word %0d", a,
                            adc[a].source.edge_count - adc[a].source.last_edge[number & 63], number));
                    if (run_words[a] > 1 && number != delivered_word[a][delivered_head[a]] + 1)
                        fail($sformatf("adc %0d delivered word %0d after word %0d", a, number,
                            delivered_word[a][delivered_head[a]]));
                end
                run_words[a] = run_words[a] + 1;
                slot_index = (delivered_head[a] + 1) & 7;
                delivered_head[a] = slot_index;
                delivered_word[a][slot_index] = number;
                delivered_time[a][slot_index] = $realtime;
            end
        end
    endgenerate

    // clock and reset history
    real    disturbed [0:2];
    real    returned [0:2];
    reg     waiting [0:2];
    reg     clock_on [0:2];
    real    dsp_released = 0.0;
    real    trained_period = 0.0;

    // tick checks
    real    last_tick_time = 0.0;
    reg     have_tick = 1'b0;
    longint next_count = 0;
    reg     lost_seen = 1'b0;
    reg     resync_between = 1'b0;
    real    shortest_span = 1.0e9;
    real    longest_span = 0.0;
    longint offset [0:2];
    reg     live_before [0:2];
    real    holdover_first = 0.0;
    real    holdover_last = 0.0;
    integer holdover_ticks = 0;
    integer rejoin_limit [0:2];
    real    first_live_after_reset = -1.0;

    always @(negedge clk) begin
        if (all_lost)
            lost_seen <= 1'b1;
        else if (lost_seen)
            resync_between <= 1'b1;

        if (rst && tick_strobe)
            fail("tick issued while clk_dsp is in reset");

        if (!rst && tick_strobe)
            check_tick();
    end

    task automatic check_tick;
        real    now;
        real    interval;
        longint instant [0:2];
        integer adc_index;
        integer lane;
        integer found;
        integer k;
        longint common;
        reg     any_live;
        begin
            now = $realtime;
            ticks_seen = ticks_seen + 1;
            interval = now - last_tick_time;

            // numbering and rate
            if (tick_count != next_count)
                fail($sformatf("tick count %0d, expected %0d", tick_count, next_count));
            next_count = tick_count + 1;
            if (have_tick) begin
                if (interval < (resync_between ? 25.0 : 48.0) * DSP_PERIOD - 0.01 ||
                    interval > (resync_between ? 76.0 : 52.0) * DSP_PERIOD + 0.01)
                    fail($sformatf("tick %0d came %.1f ns after the previous one", tick_count, interval));
                if (resync_between && interval < shortest_span)
                    shortest_span = interval;
                if (resync_between && interval > longest_span)
                    longest_span = interval;
            end

            // trained rate in holdover
            if (all_lost && trained_period > 0.0 && !resync_between && have_tick) begin
                if (holdover_ticks == 0)
                    holdover_first = last_tick_time;
                holdover_ticks = holdover_ticks + 1;
                holdover_last = now;
            end

            if (all_lost && tick_adc_live != 3'd0)
                fail($sformatf("tick %0d carries live adcs %b with all_lost set", tick_count, tick_adc_live));

            // every live adc from one instant, the one just delivered
            any_live = 1'b0;
            common = 0;
            for (adc_index = 0; adc_index < 3; adc_index = adc_index + 1) begin
                if (tick_valid[4*adc_index +: 4] != {4{tick_adc_live[adc_index]}})
                    fail($sformatf("tick %0d valid %03x against live %b", tick_count, tick_valid, tick_adc_live));
                if (!tick_adc_live[adc_index]) begin
                    if (tick_samples[64*adc_index +: 64] != 64'd0)
                        fail($sformatf("tick %0d adc %0d not live but samples nonzero", tick_count, adc_index));
                    if (live_before[adc_index] && clock_on[adc_index] && !adc_rst[adc_index] &&
                        disturbed[adc_index] < now - 3.0 * tick_period())
                        fail($sformatf("adc %0d dropped at tick %0d with its clock running", adc_index, tick_count));
                    if (waiting[adc_index] && clock_on[adc_index] && !adc_rst[adc_index] &&
                        now - returned[adc_index] > 1024.0 * tick_period()) begin
                        fail($sformatf("adc %0d not back 1,024 ticks after its return", adc_index));
                        waiting[adc_index] = 1'b0;
                    end
                    live_before[adc_index] = 1'b0;
                    continue;
                end

                found = -1;
                for (k = 0; k < 8; k = k + 1)
                    if (delivered_word[adc_index][k][11:0] == tick_samples[64*adc_index +: 12] &&
                        now - delivered_time[adc_index][k] < 400.0)
                        found = k;
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (tick_samples[64*adc_index + 16*lane +: 16] != tick_samples[64*adc_index +: 16] +
                        {2'd0, lane[1:0], 12'd0})
                        fail($sformatf("tick %0d adc %0d lanes from different words", tick_count, adc_index));
                if (found < 0) begin
                    fail($sformatf("tick %0d adc %0d carries word %03x, not one of its last deliveries",
                        tick_count, adc_index, tick_samples[64*adc_index +: 12]));
                    continue;
                end
                instant[adc_index] = delivered_word[adc_index][found];
                if (now - delivered_time[adc_index][found] < 50.0 || now - delivered_time[adc_index][found] > 300.0)
                    fail($sformatf("tick %0d adc %0d word %0d delivered %.1f ns before the tick", tick_count,
                        adc_index, instant[adc_index], now - delivered_time[adc_index][found]));
                if (any_live && instant[adc_index] != common)
                    fail($sformatf("tick %0d pairs instant %0d of adc %0d with instant %0d", tick_count,
                        instant[adc_index], adc_index, common));
                any_live = 1'b1;
                common = instant[adc_index];

                if (live_before[adc_index] && instant[adc_index] - longint'(tick_count) != offset[adc_index])
                    fail($sformatf("tick %0d adc %0d instant %0d breaks its sequence", tick_count, adc_index,
                        instant[adc_index]));
                offset[adc_index] = instant[adc_index] - longint'(tick_count);
                live_before[adc_index] = 1'b1;

                // rejoin time against one window and the specified bound
                if (waiting[adc_index]) begin
                    waiting[adc_index] = 1'b0;
                    rejoins = rejoins + 1;
                    if (rejoin_limit[adc_index] == 67 && (now - returned[adc_index]) / tick_period() > worst_rejoin)
                        worst_rejoin = (now - returned[adc_index]) / tick_period();
                    if (rejoin_limit[adc_index] != 67 && (now - returned[adc_index]) / tick_period() > worst_restart)
                        worst_restart = (now - returned[adc_index]) / tick_period();
                    if (now - returned[adc_index] > 1024.0 * tick_period())
                        fail($sformatf("adc %0d back %.1f ticks after its return", adc_index,
                            (now - returned[adc_index]) / tick_period()));
                    if (now - returned[adc_index] > rejoin_limit[adc_index] * tick_period())
                        fail($sformatf("adc %0d back %.1f ticks after its return, bound %0d", adc_index,
                            (now - returned[adc_index]) / tick_period(), rejoin_limit[adc_index]));
                end
            end

            // the first admission after a clk_dsp reset waits for 64 fresh intervals
            if (any_live && first_live_after_reset < 0.0 && dsp_released > 0.0) begin
                first_live_after_reset = now;
                if (now - dsp_released < 64.0 * 48.0 * DSP_PERIOD)
                    fail($sformatf("adc admitted %.0f ns after the clk_dsp reset ended", now - dsp_released));
            end

            last_tick_time = now;
            have_tick = 1'b1;
            resync_between = 1'b0;
            lost_seen = all_lost;
        end
    endtask

    // re-setting delivery, from the flywheel state of its own cycle
    reg signed [23:0] phase_before = 24'sd0;
    reg signed [23:0] period_before = 24'sd0;
    longint           count_before = 0;
    reg               pending_before = 1'b0;
    integer           resyncs = 0;
    integer           resync_adc = 0;
    longint           resync_instant = 0;
    longint           resync_phase = 0;
    longint           resync_period = 0;
    longint           resync_last = 0;

    always @(negedge clk) begin
        if (!rst && dut.resync) begin
            resyncs = resyncs + 1;
            resync_adc = dut.resync_adc;
            resync_instant = delivered_word[resync_adc][delivered_head[resync_adc]];
            resync_phase = phase_before;
            resync_period = period_before;
            resync_last = count_before + pending_before;
        end
        phase_before = dut.phase;
        period_before = dut.period;
        count_before = dut.tick_count;
        pending_before = dut.pending;
    end

    // scenario steps
    task automatic start_clock(input integer index, input real when);
        begin
            case (index)
                0: begin
                    adc[0].source.next_edge = when;
                    adc[0].source.fresh_from = adc[0].source.word_at(when) + 20;
                    adc[0].source.running = 1'b1;
                end
                1: begin
                    adc[1].source.next_edge = when;
                    adc[1].source.fresh_from = adc[1].source.word_at(when) + 20;
                    adc[1].source.running = 1'b1;
                end
                default: begin
                    adc[2].source.next_edge = when;
                    adc[2].source.fresh_from = adc[2].source.word_at(when) + 20;
                    adc[2].source.running = 1'b1;
                end
            endcase
            clock_on[index] = 1'b1;
            disturbed[index] = $realtime;
        end
    endtask

    task automatic stop_clock(input integer index);
        begin
            case (index)
                0: adc[0].source.running = 1'b0;
                1: adc[1].source.running = 1'b0;
                default: adc[2].source.running = 1'b0;
            endcase
            clock_on[index] = 1'b0;
            run_words[index] = 0;
            disturbed[index] = $realtime;
            waiting[index] = 1'b0;
        end
    endtask

    task automatic set_grid(input integer index, input real origin, input real ppm);
        begin
            case (index)
                0: begin adc[0].source.grid_origin = origin; adc[0].source.slot = 31.25 * (1.0 - 1.0e-6 * ppm); end
                1: begin adc[1].source.grid_origin = origin; adc[1].source.slot = 31.25 * (1.0 - 1.0e-6 * ppm); end
                default: begin adc[2].source.grid_origin = origin; adc[2].source.slot = 31.25 * (1.0 - 1.0e-6 * ppm); end
            endcase
        end
    endtask

    // the bit clock edge of word phase `odd` just after `when`
    function automatic real edge_after(input integer index, input real when, input integer odd);
        real origin;
        real slot;
        real period;
        begin
            case (index)
                0: begin origin = adc[0].source.grid_origin; slot = adc[0].source.slot; end
                1: begin origin = adc[1].source.grid_origin; slot = adc[1].source.slot; end
                default: begin origin = adc[2].source.grid_origin; slot = adc[2].source.slot; end
            endcase
            period = 2.0 * slot;
            origin = origin + (0.5 + odd) * slot;
            edge_after = origin + period * $ceil((when - origin) / period);
        end
    endfunction

    // measured from the first edge of the returned clock
    task automatic mark_return(input integer index, input integer limit);
        begin
            case (index)
                0: returned[index] = adc[0].source.next_edge;
                1: returned[index] = adc[1].source.next_edge;
                default: returned[index] = adc[2].source.next_edge;
            endcase
            if (returned[index] < $realtime)
                returned[index] = $realtime;
            waiting[index] = 1'b1;
            rejoin_limit[index] = limit;
        end
    endtask

    task automatic wait_ticks(input integer count);
        integer k;
        for (k = 0; k < count; k = k + 1)
            do @(negedge clk); while (!tick_strobe);
    endtask

    task automatic measure_trained(input integer count);
        real first;
        begin
            do @(negedge clk); while (!tick_strobe);
            first = $realtime;
            wait_ticks(count);
            trained_period = ($realtime - first) / count;
        end
    endtask

    task automatic check_holdover(input string label);
        real mean;
        begin
            if (holdover_ticks < 100)
                fail($sformatf("%s: only %0d holdover ticks measured", label, holdover_ticks));
            else begin
                mean = (holdover_last - holdover_first) / holdover_ticks;
                $display("%s: holdover %0d ticks, mean %.4f ns, trained %.4f ns, adc %.4f ns", label,
                    holdover_ticks, mean, trained_period, tick_period());
                if (mean - tick_period() > 0.03 || tick_period() - mean > 0.03)
                    fail($sformatf("%s: holdover tick period %.4f ns against %.4f ns", label, mean,
                        tick_period()));
            end
            holdover_ticks = 0;
        end
    endtask

    // all three on one grid with their own skews, clocks started at their word phases
    real skew [0:2];
    integer word_phase [0:2];
    real    ppm_start;

    task automatic start_all(input real origin, input real ppm, input integer limit);
        integer index;
        begin
            for (index = 0; index < 3; index = index + 1) begin
                set_grid(index, origin + skew[index], ppm);
                start_clock(index, edge_after(index, $realtime, word_phase[index]));
                mark_return(index, limit);
            end
        end
    endtask

    task automatic release_adc_resets;
        begin
            fork
                begin @(posedge adc_clk[0]); #1 adc_rst[0] = 1'b0; end
                begin @(posedge adc_clk[1]); #1 adc_rst[1] = 1'b0; end
                begin @(posedge adc_clk[2]); #1 adc_rst[2] = 1'b0; end
            join
        end
    endtask

    // sweep of the return time of one adc over the tick period
    task automatic return_sweep(input integer index, input integer phases);
        integer phase;
        begin
            for (phase = 0; phase < phases; phase = phase + 1) begin
                stop_clock(index);
                wait_ticks(20);
                do @(negedge clk); while (!tick_strobe);
                repeat (phase) @(posedge clk);
                #(0.37 * phase);
                start_clock(index, $realtime);
                mark_return(index, 67);
                wait_ticks(150);
                if (waiting[index])
                    fail($sformatf("adc %0d not back 150 ticks after a return at phase %0d", index, phase));
            end
        end
    endtask

    // Every ADC stops, and the grid comes back so that each instant arrives `error` cycles
    // after the flywheel's prediction of its own tick, which stands for the drift of a long stop.
    task automatic return_at(input integer error);
        longint stopped;
        longint own;
        longint distance;
        longint aimed;
        real    word_period;
        longint rejoined;
        real    prediction;
        real    target;
        real    toggle_lag;
        real    origin;
        integer first_resync;
        integer index;
        begin
            wait_ticks(20);
            for (index = 0; index < 3; index = index + 1)
                if (!live_before[index] || offset[index] != offset[0])
                    fail($sformatf("return at %0d: adcs not live on one instant before the stop", error));
            stopped = offset[0];
            word_period = tick_period();
            toggle_lag = delivered_time[0][delivered_head[0]] - adc[0].source.grid_origin -
                delivered_word[0][delivered_head[0]] * word_period;
            for (index = 0; index < 3; index = index + 1)
                stop_clock(index);
            wait_ticks(30);

            // aim at a later prediction, the grid is uniform from there on
            do @(negedge clk); while (!tick_strobe);
            prediction = $realtime - 0.5 * DSP_PERIOD - DSP_PERIOD * dut.phase / 65536.0 +
                20.0 * DSP_PERIOD * dut.period / 65536.0;
            target = prediction + DSP_PERIOD * error;
            target = 0.5 * DSP_PERIOD + DSP_PERIOD * $floor((target - 0.5 * DSP_PERIOD) / DSP_PERIOD + 0.5);
            aimed = longint'(tick_count) + 20 + stopped;
            // the delivery register rises on the third clk_dsp edge after the frame toggle
            origin = target - 2.5 * DSP_PERIOD - toggle_lag - aimed * word_period;
            first_resync = resyncs;
            for (index = 0; index < 3; index = index + 1) begin
                set_grid(index, origin, ppm_start);
                start_clock(index, edge_after(index, $realtime, 0));
                mark_return(index, 132);
            end
            wait_ticks(250);

            // the count against the instants
            rejoined = stopped;
            if (resyncs == first_resync) begin
                if (error > 10 || error < -10)
                    fail($sformatf("return at %0d: no re-set", error));
                $display("return at %0d: admitted without a re-set, offset %0d, stopped %0d", error,
                    offset[0], stopped);
            end else begin
                own = resync_instant - stopped;
                distance = resync_phase - (own - resync_last) * resync_period;
                if (2 * distance < -resync_period)
                    rejoined = stopped + 1;
                else if (2 * distance >= resync_period)
                    rejoined = stopped - 1;
                $display("return at %0d: re-set by adc %0d at %.3f cycles from its own prediction, period %.4f, offset %0d, stopped %0d",
                    error, resync_adc, distance / 65536.0, resync_period / 65536.0, offset[0], stopped);
                if (resyncs != first_resync + 1)
                    fail($sformatf("return at %0d: %0d re-sets", error, resyncs - first_resync));
                if (error <= 8 && error >= -8)
                    fail($sformatf("return at %0d: re-set with every adc inside the window", error));
                if (distance / 65536.0 - error > 1.5 || error - distance / 65536.0 > 1.5)
                    fail($sformatf("return at %0d: re-setting delivery %.3f cycles from its own prediction",
                        error, distance / 65536.0));
            end
            for (index = 0; index < 3; index = index + 1)
                if (!live_before[index] || offset[index] != rejoined)
                    fail($sformatf("return at %0d: adc %0d %s, instant offset %0d, expected %0d", error, index,
                        live_before[index] ? "live" : "not live", offset[index], rejoined));
        end
    endtask

    integer index;
    integer phase;
    real    grid;

    initial begin
        for (index = 0; index < 3; index = index + 1) begin
            delivered_head[index] = 0;
            run_words[index] = 0;
            disturbed[index] = 0.0;
            returned[index] = 0.0;
            waiting[index] = 1'b0;
            clock_on[index] = 1'b0;
            live_before[index] = 1'b0;
            offset[index] = 0;
            rejoin_limit[index] = 132;
            for (phase = 0; phase < 8; phase = phase + 1) begin
                delivered_word[index][phase] = -100;
                delivered_time[index][phase] = -1.0e9;
            end
        end
        skew[0] = 0.0;
        skew[1] = 35.0;
        skew[2] = 65.0;
        word_phase[0] = 0;
        word_phase[1] = 1;
        word_phase[2] = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "steady";
        // one arrival time for every adc, so the re-setting delivery has the aimed phase
        if (test_name == "all_lost_return_phases") begin
            skew[1] = 0.0;
            skew[2] = 0.0;
            word_phase[1] = 0;
        end
        ppm_start = test_name == "steady_slow" ? -100.0 : 100.0;

        // start-up, the first adc re-sets the flywheel
        #100;
        start_all(1000.0, ppm_start, 132);
        #200;
        release_adc_resets();
        #300;
        @(posedge clk);
        #1 rst = 1'b0;
        dsp_released = $realtime;
        for (index = 0; index < 3; index = index + 1)
            returned[index] = dsp_released;
        wait_ticks(400);

        case (test_name)
            "steady", "steady_slow": begin
                measure_trained(3000);
                $display("steady: mean tick %.4f ns, adc word %.4f ns", trained_period, tick_period());
                if (trained_period - tick_period() > 0.005 || tick_period() - trained_period > 0.005)
                    fail("tick rate differs from the sampling rate");
            end

            "adc_stop_restart": begin
                for (index = 0; index < 3; index = index + 1) begin
                    stop_clock(index);
                    wait_ticks(500);
                    start_clock(index, $realtime + 13.3 * (index + 1));
                    mark_return(index, 67);
                    wait_ticks(300);
                end
            end

            "adc_return_every_phase": return_sweep(2, 50);

            "adc_return_every_phase_early": return_sweep(0, 50);

            "all_lost": begin
                measure_trained(2000);
                for (index = 0; index < 3; index = index + 1)
                    stop_clock(index);
                wait_ticks(5);
                holdover_ticks = 0;
                wait_ticks(3000);
                if (!all_lost)
                    fail("all_lost clear with every adc clock stopped");
                check_holdover("all_lost");
                start_all(adc[0].source.grid_origin - skew[0], ppm_start, 132);
                wait_ticks(300);
                if (all_lost)
                    fail("all_lost still set 300 ticks after the clocks returned");
            end

            // The sampling grid comes back at every offset from the flywheel's
            // prediction, which stands for any amount of drift during a long stop,
            // and its rate moves from one end of the drift range to the other.
            "all_lost_long_return": begin
                for (phase = 0; phase < 10; phase = phase + 1) begin
                    measure_trained(1000);
                    for (index = 0; index < 3; index = index + 1)
                        stop_clock(index);
                    wait_ticks(5);
                    holdover_ticks = 0;
                    wait_ticks(phase == 0 ? 20000 : 1200);
                    check_holdover($sformatf("all_lost_long_return %0d", phase));
                    do @(negedge clk); while (!tick_strobe);
                    grid = $realtime - 20.0 * tick_period() + 5.0 * DSP_PERIOD * phase + 1.3;
                    ppm_start = -ppm_start;
                    start_all(grid, ppm_start, 132);
                    wait_ticks(400);
                    if (all_lost)
                        fail($sformatf("all_lost still set 400 ticks after return %0d", phase));
                end
            end

            "all_lost_return_phases": begin
                return_at(-11);
                return_at(-15);
                return_at(-20);
                return_at(-24);
                return_at(11);
                return_at(15);
                return_at(20);
                return_at(24);
                return_at(-25);
                return_at(25);
                return_at(-26);
                return_at(-30);
                return_at(26);
                return_at(30);
                return_at(-6);
                return_at(6);
            end

            "adc_reset": begin
                for (index = 0; index < 3; index = index + 1) begin
                    wait_ticks(37);
                    #(3.7 * index);
                    adc_rst[index] = 1'b1;
                    run_words[index] = 0;
                    disturbed[index] = $realtime;
                    waiting[index] = 1'b0;
                    #(2000.0 + 100.0 * index);
                    @(posedge adc_clk[index]);
                    #1 adc_rst[index] = 1'b0;
                    disturbed[index] = $realtime;
                    mark_return(index, 67);
                    wait_ticks(300);
                end
            end

            "dsp_reset": begin
                wait_ticks(17);
                #23.4;
                rst = 1'b1;
                #1000.0;
                @(posedge clk);
                #1 rst = 1'b0;
                dsp_released = $realtime;
                next_count = 0;
                have_tick = 1'b0;
                first_live_after_reset = -1.0;
                for (index = 0; index < 3; index = index + 1) begin
                    live_before[index] = 1'b0;
                    mark_return(index, 132);
                end
                wait_ticks(400);
                if (first_live_after_reset < 0.0)
                    fail("no adc admitted after the clk_dsp reset");
            end

            default: fail({"unknown test ", test_name});
        endcase

        wait_ticks(50);
        for (index = 0; index < 3; index = index + 1)
            if (waiting[index])
                fail($sformatf("adc %0d never came back", index));
        if (ticks_seen < 100 || words_seen < 300)
            fail($sformatf("only %0d ticks and %0d words seen", ticks_seen, words_seen));
        $display("%s: %0d ticks, %0d words, %0d rejoins, worst %.1f ticks beside a live adc, %.1f after all were lost, %0d errors",
            test_name, ticks_seen, words_seen, rejoins, worst_rejoin, worst_restart, errors);
        $display("%s: ticks across a return out of holdover %.0f to %.0f cycles", test_name,
            shortest_span / DSP_PERIOD, longest_span / DSP_PERIOD);
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s", test_name);
        $finish;
    end

    // stopped ticks or a stuck scenario fail at once
    real last_strobe = 0.0;

    always @(negedge clk) begin
        if (rst || tick_strobe)
            last_strobe = $realtime;
        else if ($realtime - last_strobe > 100000.0) begin
            fail("no tick for 100 us");
            $display("FAIL %s", test_name);
            $finish;
        end
    end

    initial begin
        #200ms;
        fail("time limit");
        $display("FAIL %s", test_name);
        $finish;
    end

endmodule

`default_nettype wire
