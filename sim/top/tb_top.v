`timescale 1ps/1ps
`default_nettype none

module tb_top;

    localparam integer INSTANTS = 131072;
    localparam integer EVENTS = 64;
    localparam integer PROCESSES = 16;

    // pins
    reg         clk_ref;
    reg         reset_n;
    wire [2:0]  adc_dco_p;
    wire [2:0]  adc_fco_p;
    wire [11:0] adc_d_p;
    wire        adc_sclk;
    wire        adc_sdio;
    wire [2:0]  adc_cs_n;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;
    wire [1:0]  sdram_dqm;
    reg  [2:0]  zc;
    wire [3:0]  led;
    reg  [2:0]  adc_enable;

    // board pull-ups of the bidirectional control pins
    pullup (adc_sdio);
    pullup (mdio);

    plc_top dut (
        .clk_ref      (clk_ref),
        .reset_n      (reset_n),
        .adc_dco_p    (adc_dco_p),
        .adc_fco_p    (adc_fco_p),
        .adc_d_p      (adc_d_p),
        .adc_sclk     (adc_sclk),
        .adc_sdio     (adc_sdio),
        .adc_cs_n     (adc_cs_n),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .zc           (zc),
        .led          (led)
    );

    // adcs
    genvar a;
    generate
        for (a = 0; a < 3; a = a + 1) begin : adc
            wire       dco_n;
            wire       fco_n;
            wire [3:0] d_n;

            adc_source #(.INSTANTS(INSTANTS)) source (
                .enable (adc_enable[a]),
                .dco_p  (adc_dco_p[a]),
                .dco_n  (dco_n),
                .fco_p  (adc_fco_p[a]),
                .fco_n  (fco_n),
                .d_p    (adc_d_p[4*a +: 4]),
                .d_n    (d_n)
            );
        end
    endgenerate

    rgmii_sink sink (
        .txc    (rgmii_txc),
        .tx_ctl (rgmii_tx_ctl),
        .txd    (rgmii_txd)
    );

    rgmii_source phy (
        .rxc    (rgmii_rxc),
        .rx_ctl (rgmii_rx_ctl),
        .rxd    (rgmii_rxd)
    );

    // board between the sdram pins and the part: every output leaves 2.5 ns after its
    // edge and crosses 0.5 ns of board, and read data takes 0.5 ns back to the input
    // register of its pin, as the pin plan's read budget assumes
    localparam integer SDRAM_OUT_PS = 3000;
    localparam integer SDRAM_IN_PS = 500;

    wire        board_clk;
    wire        board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
    wire [1:0]  board_ba;
    wire [12:0] board_a;
    wire [1:0]  board_dqm;
    wire [15:0] board_dq;
    wire [15:0] board_dq_out;
    wire [15:0] board_dq_in;

    assign #SDRAM_OUT_PS board_clk = sdram_clk;
    assign #SDRAM_OUT_PS {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n} =
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    assign #SDRAM_OUT_PS board_ba = sdram_ba;
    assign #SDRAM_OUT_PS board_a = sdram_a;
    assign #SDRAM_OUT_PS board_dqm = sdram_dqm;
    // the part's own output enable turns the board around
    wire part_driving = sdram.dq_enable;
    wire part_driving_in;

    assign #SDRAM_OUT_PS board_dq_out = sdram_dq;
    assign #SDRAM_IN_PS part_driving_in = part_driving;
    assign board_dq = part_driving ? 16'bz : board_dq_out;
    assign #SDRAM_IN_PS board_dq_in = board_dq;
    assign sdram_dq = part_driving_in ? board_dq_in : 16'bz;

    sdram_model sdram (
        .clk   (board_clk),
        .cke   (board_cke),
        .cs_n  (board_cs_n),
        .ras_n (board_ras_n),
        .cas_n (board_cas_n),
        .we_n  (board_we_n),
        .ba    (board_ba),
        .a     (board_a),
        .dqm   (board_dqm),
        .dq    (board_dq)
    );

    // scenario
    reg [8*256-1:0] directory;
    reg [8*256-1:0] path;
    real end_time;
    real release_time;
    real ppm;
    real wander_ppm;
    real wander_instants;
    real start_time;
    real skew [0:2];
    reg  [47:0] start_tick;

    integer stop_count;
    integer stop_adc [0:EVENTS-1];
    real    stop_off [0:EVENTS-1];
    real    stop_on [0:EVENTS-1];

    integer zc_count;
    integer zc_phase [0:EVENTS-1];
    real    zc_time [0:EVENTS-1];
    integer zc_level [0:EVENTS-1];

    integer reset_count;
    integer reset_domain [0:EVENTS-1];
    real    reset_start [0:EVENTS-1];
    real    reset_length [0:EVENTS-1];
    integer reset_frame [0:EVENTS-1];
    integer reset_byte [0:EVENTS-1];

    integer board_reset_count;
    real    board_reset_start [0:EVENTS-1];
    real    board_reset_length [0:EVENTS-1];
    integer board_reset_report [0:EVENTS-1];
    integer board_reset_toggle [0:EVENTS-1];

    integer placed_count;
    integer placed_board [0:EVENTS-1];
    integer placed_phase [0:EVENTS-1];
    real    placed_high [0:EVENTS-1];

    reg     rxc_stop_in_reset;
    integer rxc_stop_count;
    integer rxc_stop_frame [0:EVENTS-1];
    integer rxc_stop_byte [0:EVENTS-1];
    real    rxc_stop_length [0:EVENTS-1];

    integer pll_stop_count;
    integer pll_stop_frame [0:EVENTS-1];
    integer pll_stop_byte [0:EVENTS-1];
    real    pll_stop_length [0:EVENTS-1];

    integer file;
    integer status;
    integer kind;
    real    field_1;
    real    field_2;
    real    field_3;
    real    field_4;

    task read_scenario;
        begin
            stop_count = 0;
            zc_count = 0;
            reset_count = 0;
            board_reset_count = 0;
            placed_count = 0;
            rxc_stop_in_reset = 1'b0;
            rxc_stop_count = 0;
            pll_stop_count = 0;
            end_time = 1.0e9;
            release_time = 1.0e6;
            ppm = 0.0;
            wander_ppm = 0.0;
            wander_instants = 1.0e9;
            start_time = 2.0e5;
            skew[0] = 0.0;
            skew[1] = 0.0;
            skew[2] = 0.0;
            start_tick = 48'd0;
            path = 0;
            $sformat(path, "%0s/bench.txt", directory);
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("tb_top: cannot open %0s", path);
                $fatal(1);
            end
            while (!$feof(file)) begin
                status = $fscanf(file, "%d %f %f %f %f\n", kind, field_1, field_2, field_3, field_4);
                if (status != 5) begin
                    $display("tb_top: bad line in %0s", path);
                    $fatal(1);
                end
                case (kind)
                    1: begin
                        end_time = field_1;
                        release_time = field_2;
                    end
                    2: begin
                        ppm = field_1;
                        wander_ppm = field_2;
                        wander_instants = field_3;
                        start_time = field_4;
                    end
                    3: skew[$rtoi(field_1)] = field_2;
                    4: begin
                        stop_adc[stop_count] = $rtoi(field_1);
                        stop_off[stop_count] = field_2;
                        stop_on[stop_count] = field_3;
                        stop_count = stop_count + 1;
                    end
                    5: begin
                        zc_phase[zc_count] = $rtoi(field_1);
                        zc_time[zc_count] = field_2;
                        zc_level[zc_count] = $rtoi(field_3);
                        zc_count = zc_count + 1;
                    end
                    6: begin
                        reset_domain[reset_count] = $rtoi(field_1);
                        reset_start[reset_count] = field_2;
                        reset_length[reset_count] = field_3;
                        reset_frame[reset_count] = -1;
                        reset_byte[reset_count] = 0;
                        reset_count = reset_count + 1;
                    end
                    7: begin
                        reset_domain[reset_count] = $rtoi(field_1);
                        reset_start[reset_count] = 0.0;
                        reset_frame[reset_count] = $rtoi(field_2);
                        reset_byte[reset_count] = $rtoi(field_3);
                        reset_length[reset_count] = field_4;
                        reset_count = reset_count + 1;
                    end
                    8: begin
                        board_reset_start[board_reset_count] = field_1;
                        board_reset_length[board_reset_count] = field_2;
                        board_reset_report[board_reset_count] = $rtoi(field_3);
                        board_reset_toggle[board_reset_count] = $rtoi(field_4);
                        board_reset_count = board_reset_count + 1;
                    end
                    9: start_tick = {$rtoi(field_1), 24'd0} | $rtoi(field_2);
                    10: begin
                        placed_board[placed_count] = $rtoi(field_1);
                        placed_phase[placed_count] = $rtoi(field_2);
                        placed_high[placed_count] = field_3;
                        placed_count = placed_count + 1;
                    end
                    11: rxc_stop_in_reset = 1'b1;
                    12: begin
                        rxc_stop_frame[rxc_stop_count] = $rtoi(field_1);
                        rxc_stop_byte[rxc_stop_count] = $rtoi(field_2);
                        rxc_stop_length[rxc_stop_count] = field_3;
                        rxc_stop_count = rxc_stop_count + 1;
                    end
                    13: begin
                        pll_stop_frame[pll_stop_count] = $rtoi(field_1);
                        pll_stop_byte[pll_stop_count] = $rtoi(field_2);
                        pll_stop_length[pll_stop_count] = field_3;
                        pll_stop_count = pll_stop_count + 1;
                    end
                    default: begin
                        $display("tb_top: unknown kind %0d in %0s", kind, path);
                        $fatal(1);
                    end
                endcase
            end
            $fclose(file);
            if (stop_count > PROCESSES || reset_count > PROCESSES || zc_count > EVENTS ||
                    board_reset_count > PROCESSES || placed_count > PROCESSES ||
                    rxc_stop_count > PROCESSES || pll_stop_count > PROCESSES) begin
                $display("tb_top: more stops, resets or crossing edges than the bench holds");
                $fatal(1);
            end
        end
    endtask

    // logs
    integer tick_log;
    integer zc_log;
    integer det_log;
    integer event_log;
    integer info_log;

    function integer open_write(input [8*64-1:0] name);
        begin
            path = 0;
            $sformat(path, "%0s/%0s", directory, name);
            open_write = $fopen(path, "w");
            if (open_write == 0) begin
                $display("tb_top: cannot open %0s", path);
                $fatal(1);
            end
        end
    endfunction

    // reference and receive clocks
    initial begin
        clk_ref = 1'b0;
        forever #20000 clk_ref = ~clk_ref;
    end

    // the phy clock runs 30 ppm slow against the board reference
    initial phy.set_ppm(-30.0);

    // The PHY keeps RXC running in reset but sends nothing and drops the host's frames. An
    // unknown phy_reset_n counts as reset, as before the first clk_dsp edge.
    initial phy.set_held(1'b1);

    always @(phy_reset_n)
        phy.set_held(phy_reset_n !== 1'b1);

    // main sequence
    integer index;
    integer random_seed;
    integer unknown_count;

    initial begin
        reset_n = 1'b0;
        zc = 3'b000;
        adc_enable = 3'b111;
        directory = 0;
        if (!$value$plusargs("scenario=%s", directory)) begin
            $display("tb_top: +scenario=<directory> is required");
            $fatal(1);
        end
        read_scenario;

        path = 0;
        $sformat(path, "%0s/adc0.hex", directory);
        $readmemh(path, adc[0].source.words);
        path = 0;
        $sformat(path, "%0s/adc1.hex", directory);
        $readmemh(path, adc[1].source.words);
        path = 0;
        $sformat(path, "%0s/adc2.hex", directory);
        $readmemh(path, adc[2].source.words);

        tick_log  = open_write("ticks.txt");
        zc_log    = open_write("stamps.txt");
        det_log   = open_write("detections.txt");
        event_log = open_write("events.txt");
        info_log  = open_write("info.txt");
        if ($test$plusargs("verilator+rand+reset+2") &&
                $value$plusargs("verilator+seed+%d", random_seed))
            $fwrite(info_log, "random_init %0d\n", random_seed);
        path = 0;
        $sformat(path, "%0s/frames.txt", directory);
        sink.open_log(path);

        // the sources set their defaults at time 0, so the scenario goes in after them
        #1;
        phy.stop_in_reset = rxc_stop_in_reset;
        adc[0].source.ppm = ppm;
        adc[1].source.ppm = ppm;
        adc[2].source.ppm = ppm;
        adc[0].source.wander_ppm = wander_ppm;
        adc[1].source.wander_ppm = wander_ppm;
        adc[2].source.wander_ppm = wander_ppm;
        adc[0].source.wander_instants = wander_instants;
        adc[1].source.wander_instants = wander_instants;
        adc[2].source.wander_instants = wander_instants;
        adc[0].source.start_time = start_time;
        adc[1].source.start_time = start_time;
        adc[2].source.start_time = start_time;
        adc[0].source.skew = skew[0];
        adc[1].source.skew = skew[1];
        adc[2].source.skew = skew[2];
        adc[0].source.go = 1'b1;
        adc[1].source.go = 1'b1;
        adc[2].source.go = 1'b1;

        #(release_time);
        reset_n = 1'b1;
        $fwrite(info_log, "reset_release %0.0f\n", $realtime);

        if ($value$plusargs("end_ns=%f", field_1))
            end_time = 1000.0 * field_1;
        #(end_time - $realtime);
        $fwrite(info_log, "frames %0d\n", sink.frame_count);
        $fwrite(info_log, "sdram_violations %0d\n", sdram.violations);
`ifdef XCHECK
        $fwrite(info_log, "unknown_outputs %0d\n", unknown_count);
`endif
        $fwrite(info_log, "end %0.0f\n", $realtime);
        $fclose(tick_log);
        $fclose(zc_log);
        $fclose(det_log);
        $fclose(event_log);
        $fclose(info_log);
        $finish;
    end

    // adc clock stops
    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : stop
            initial begin
                #1;
                if (a < stop_count) begin
                    #(stop_off[a] - $realtime);
                    adc_enable[stop_adc[a]] = 1'b0;
                    $fwrite(info_log, "adc_stop %0d %0.0f\n", stop_adc[a], $realtime);
                    #(stop_on[a] - $realtime);
                    adc_enable[stop_adc[a]] = 1'b1;
                    $fwrite(info_log, "adc_start %0d %0.0f\n", stop_adc[a], $realtime);
                end
            end
        end
    endgenerate

    // receive clock stops, placed on a byte of a request frame on the wire
    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : rxc_stop
            initial begin
                #1;
                if (a < rxc_stop_count) begin
                    wait (phy.sending && phy.started_index == rxc_stop_frame[a] &&
                          phy.position >= rxc_stop_byte[a]);
                    phy.stopped = 1'b1;
                    $fwrite(info_log, "rxc_stop %0d %0.0f\n", a, $realtime);
                    #(rxc_stop_length[a]);
                    phy.stopped = 1'b0;
                    $fwrite(info_log, "rxc_start %0d %0.0f\n", a, $realtime);
                end
            end
        end
    endgenerate

    // PLL B stops its outputs and drops LOCK, placed on a byte of a frame at the sink
    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : pll_stop
            initial begin
                #1;
                if (a < pll_stop_count) begin
`ifdef NETLIST
                    $display("tb_top: a PLL B stop needs the bench's PLL model by name");
                    $fatal(1);
`else
                    wait (sink.frame_count == pll_stop_frame[a] &&
                          sink.length >= pll_stop_byte[a]);
                    dut.clocks.pll_b.halt = 1'b1;
                    $fwrite(info_log, "pll_b_stop %0d %0.0f\n", a, $realtime);
                    #(pll_stop_length[a]);
                    dut.clocks.pll_b.halt = 1'b0;
                    $fwrite(info_log, "pll_b_start %0d %0.0f\n", a, $realtime);
`endif
                end
            end
        end
    endgenerate

    // zero-crossing inputs, in the order of the scenario file
    initial begin
        #1;
        for (index = 0; index < zc_count; index = index + 1) begin
            if (zc_time[index] > $realtime)
                #(zc_time[index] - $realtime);
            zc[zc_phase[index]] = zc_level[index][0];
        end
    end

    // domain resets, forced at the first flop of the domain's reset synchronizer
    task force_domain(input integer domain, input integer level);
        begin
`ifdef NETLIST
            $display("tb_top: domain resets need the RTL, the netlist has no reset synchronizer by name");
            $fatal(1);
`else
            if (level != 0) begin
                case (domain)
                    0: force dut.clocks.adc_reset[0].sync_adc.stages = 2'b11;
                    1: force dut.clocks.adc_reset[1].sync_adc.stages = 2'b11;
                    2: force dut.clocks.adc_reset[2].sync_adc.stages = 2'b11;
                    3: force dut.clocks.sync_tx.stages = 2'b11;
                    4: force dut.clocks.sync_sdram.stages = 2'b11;
                    5: force dut.clocks.sync_rx.stages = 2'b11;
                    default: ;
                endcase
            end else begin
                case (domain)
                    0: release dut.clocks.adc_reset[0].sync_adc.stages;
                    1: release dut.clocks.adc_reset[1].sync_adc.stages;
                    2: release dut.clocks.adc_reset[2].sync_adc.stages;
                    3: release dut.clocks.sync_tx.stages;
                    4: release dut.clocks.sync_sdram.stages;
                    5: release dut.clocks.sync_rx.stages;
                    default: ;
                endcase
            end
`endif
        end
    endtask

    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : domain_reset
            initial begin
                #1;
                if (a < reset_count) begin
                    if (reset_frame[a] < 0)
                        #(reset_start[a] - $realtime);
                    else
                        wait (sink.frame_count == reset_frame[a] && sink.length >= reset_byte[a]);
                    force_domain(reset_domain[a], 1);
                    $fwrite(info_log, "reset_start %0d %0.0f\n", reset_domain[a], $realtime);
                    #(reset_length[a]);
                    force_domain(reset_domain[a], 0);
                    $fwrite(info_log, "reset_stop %0d %0.0f\n", reset_domain[a], $realtime);
                end
            end
        end
    endgenerate

    // board reset pulses at the pin
    // A pulse can wait for a report frame on the wire, and then for the moment at which
    // the reset takes hold while the frame toggle of every ADC is high. The toggles keep
    // their level through the reset, so the aligner's synchronizers, which reset low,
    // are offered a delivery edge in their first cycle.
    // reset_n to board_reset takes the pin's two synchronizer flops and 64 filter cycles
    localparam real FILTER_PS = 655000.0;
    localparam real TOGGLE_MARGIN_PS = 150000.0;

    integer board_resets_applied;
    real    toggle_rise;
    real    toggle_period;

    initial begin
        board_resets_applied = 0;
        toggle_rise = 0.0;
        toggle_period = 1.0e6;
    end

    task automatic wait_toggles_high;
        real first;
        real target;
        integer step;
        begin
            target = $realtime + FILTER_PS;
            first = toggle_rise + TOGGLE_MARGIN_PS;
            step = 0;
            while (first + (step + 1) * toggle_period <= target)
                step = step + 1;
            if (target > first + step * toggle_period + toggle_period / 2.0 -
                    2.0 * TOGGLE_MARGIN_PS)
                target = first + (step + 1) * toggle_period;
            else if (target < first + step * toggle_period)
                target = first + step * toggle_period;
            #(target - FILTER_PS - $realtime);
        end
    endtask

    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : board_reset
            initial begin
                #1;
                if (a < board_reset_count) begin
                    #(board_reset_start[a] - $realtime);
                    if (board_reset_report[a] > 0)
                        while (!(sink.report_count == board_reset_report[a] - 1 && sink.in_frame &&
                                 sink.length > 22 && sink.frame[22] == 8'h01))
                            @(sink.length);
                    if (board_reset_toggle[a] != 0) begin
`ifdef NETLIST
                        $display("tb_top: placing a reset on the frame toggles needs the RTL");
                        $fatal(1);
`else
                        wait_toggles_high;
`endif
                    end
                    reset_n = 1'b0;
                    board_resets_applied = board_resets_applied + 1;
                    $fwrite(info_log, "board_reset %0d %0.0f\n", a, $realtime);
                    #(board_reset_length[a]);
                    reset_n = 1'b1;
                    $fwrite(info_log, "board_release %0d %0.0f\n", a, $realtime);
                end
            end
        end
    endgenerate

    // zero-crossing edges in the first cycle of the crossing unit after a board reset
    generate
        for (a = 0; a < PROCESSES; a = a + 1) begin : placed_edge
            initial begin
                #1;
                if (a < placed_count) begin
`ifdef NETLIST
                    $display("tb_top: placed crossing edges need the RTL");
                    $fatal(1);
`else
                    while (board_resets_applied <= placed_board[a])
                        @(board_resets_applied);
                    while (dut.core.crossings.rst !== 1'b1)
                        @(dut.core.crossings.rst);
                    @(negedge dut.clk_dsp);
                    while (dut.core.crossings.rst !== 1'b0)
                        @(negedge dut.clk_dsp);
                    zc[placed_phase[a]] = 1'b1;
                    $fwrite(info_log, "zc_placed %0d %0.0f\n", placed_phase[a], $realtime);
                    #(placed_high[a]);
                    zc[placed_phase[a]] = 1'b0;
`endif
                end
            end
        end
    endgenerate

    // host requests at their times, one a line: time in ps, the fault, its byte, the gap,
    // the trigger, then the frame's bytes. Trigger 1 waits for the next end of the receive
    // reset and sends the frame so that its first byte reaches the MAC in the MAC's first
    // cycle, two clk_rx edges behind the IDDR. Trigger 2 sends it as the next board reset
    // pulse starts.
    integer host_file;
    integer host_count;
    integer host_value;
    integer host_fault_at;
    integer host_gap;
    integer host_trigger;
    integer host_board;
    integer host_index;
    real    host_time;
    reg [8*24-1:0] host_fault;

    initial begin
        #1;
        path = 0;
        $sformat(path, "%0s/host.txt", directory);
        host_file = $fopen(path, "r");
        if (host_file != 0) begin
            while ($fscanf(host_file, "%f %s %d %d %d %d", host_time, host_fault, host_fault_at,
                           host_gap, host_trigger, host_count) == 6) begin
                for (host_index = 0; host_index < host_count; host_index = host_index + 1) begin
                    status = $fscanf(host_file, "%h", host_value);
                    phy.push_byte(host_value[7:0]);
                end
                if (host_time > $realtime)
                    #(host_time - $realtime);
                if (host_trigger == 1) begin
`ifdef NETLIST
                    $display("tb_top: a request placed on the receive reset needs the RTL");
                    $fatal(1);
`else
                    while (dut.rst_rx !== 1'b1)
                        @(dut.rst_rx);
                    while (dut.rst_rx !== 1'b0)
                        @(dut.rst_rx);
                    @(negedge rgmii_rxc);
`endif
                end else if (host_trigger == 2) begin
                    host_board = board_resets_applied;
                    while (board_resets_applied <= host_board)
                        @(board_resets_applied);
                end
                if (phy.fault_code(host_fault) < 0) begin
                    $display("tb_top: unknown fault %0s in host.txt", host_fault);
                    $fatal(1);
                end
                phy.push_frame(phy.fault_code(host_fault), host_fault_at, host_gap);
                $fwrite(info_log, "host_frame %0d %0.0f\n", phy.queue_tail - 1, $realtime);
            end
            $fclose(host_file);
        end
    end

    // phy reset pin
    initial begin
        #2;
        $fwrite(info_log, "phy_reset %0d %0.0f\n", phy_reset_n === 1'b1, $realtime);
        forever begin
            @(phy_reset_n);
            $fwrite(info_log, "phy_reset %0d %0.0f\n", phy_reset_n === 1'b1, $realtime);
        end
    end

    // A scenario can number its first tick, to run the count across its wrap. The
    // count is written behind the aligner's back after the first clk_dsp reset, long
    // before the flywheel issues its first tick.
    initial begin
        #1;
        if (start_tick != 48'd0) begin
`ifdef NETLIST
            $display("tb_top: a start tick needs the RTL, the netlist has no tick register by name");
            $fatal(1);
`else
            wait (dut.core.aligner.rst === 1'b1);
            wait (dut.core.aligner.rst === 1'b0);
            @(negedge dut.clk_dsp);
            dut.core.aligner.tick_count = start_tick - 48'd1;
            dut.core.aligner.ticked = 1'b1;
`endif
        end
    end

`ifndef NETLIST
    // Synthesis flattens and renames the core, so a netlist run logs only at the
    // pins and its frames are compared with those of the RTL run.

    // The controller issues no refresh while clk_sdram is in reset, so the part may lapse
    // from the reset to the second refresh after it, and its old contents count as lost.
    longint refreshes_at_release;

    initial refreshes_at_release = 0;

    always @(posedge dut.rst_sdram)
        sdram.refresh_gap_allowed = 1'b1;

    always @(negedge dut.rst_sdram)
        refreshes_at_release = sdram.refreshes;

    always @(sdram.refreshes)
        if (dut.rst_sdram === 1'b0 && sdram.refreshes > refreshes_at_release + 1)
            sdram.refresh_gap_allowed = 1'b0;

    // soft resets of the adc domains
    initial begin
        #2;
        forever begin
            @(dut.core.soft_reset_adc);
            $fwrite(info_log, "soft_reset_adc %0d %0.0f\n", dut.core.soft_reset_adc, $realtime);
        end
    end

    // domain resets as the synchronizers give them
    initial begin
        #2;
        $fwrite(info_log, "rst_dsp %0d %0.0f\n", dut.rst_dsp === 1'b1, $realtime);
        forever begin
            @(dut.rst_dsp);
            $fwrite(info_log, "rst_dsp %0d %0.0f\n", dut.rst_dsp === 1'b1, $realtime);
        end
    end

    initial begin
        #2;
        $fwrite(info_log, "rst_tx %0d %0.0f\n", dut.rst_tx === 1'b1, $realtime);
        forever begin
            @(dut.rst_tx);
            $fwrite(info_log, "rst_tx %0d %0.0f\n", dut.rst_tx === 1'b1, $realtime);
        end
    end

    initial begin
        #2;
        $fwrite(info_log, "rst_rx %0d %0.0f\n", dut.rst_rx === 1'b1, $realtime);
        forever begin
            @(dut.rst_rx);
            $fwrite(info_log, "rst_rx %0d %0.0f\n", dut.rst_rx === 1'b1, $realtime);
        end
    end

    initial begin
        #2;
        $fwrite(info_log, "rst_sdram %0d %0.0f\n", dut.rst_sdram === 1'b1, $realtime);
        forever begin
            @(dut.rst_sdram);
            $fwrite(info_log, "rst_sdram %0d %0.0f\n", dut.rst_sdram === 1'b1, $realtime);
        end
    end

    // first cycle of a unit after its reset
    // Each line gives the time of the unit's first active clock edge and what its input
    // register takes at that edge: the frame toggles at the aligner, the crossing inputs at
    // the crossing unit, and RX_DV with the byte at the receive MAC. The inputs are read at
    // the ports, which keeps the bench clear of the units' own flops.
    real    aligner_active_time;
    reg [2:0] aligner_active_toggles;

    initial begin
        #2;
        forever begin
            while (dut.core.aligner.rst !== 1'b1)
                @(dut.core.aligner.rst);
            @(negedge dut.clk_dsp);
            while (dut.core.aligner.rst !== 1'b0)
                @(negedge dut.clk_dsp);
            @(posedge dut.clk_dsp);
            aligner_active_time = $realtime;
            aligner_active_toggles = dut.core.adc_frame_toggle;
            $fwrite(info_log, "aligner_active %0d %0.0f\n", aligner_active_toggles,
                    aligner_active_time);
        end
    end

    real    zc_active_time;
    reg [2:0] zc_active_levels;

    initial begin
        #2;
        forever begin
            while (dut.core.crossings.rst !== 1'b1)
                @(dut.core.crossings.rst);
            @(negedge dut.clk_dsp);
            while (dut.core.crossings.rst !== 1'b0)
                @(negedge dut.clk_dsp);
            @(posedge dut.clk_dsp);
            zc_active_time = $realtime;
            zc_active_levels = zc;
            $fwrite(info_log, "zc_active %0d %0.0f\n", zc_active_levels, zc_active_time);
        end
    end

    // the IDDR outputs change on the rising edge, so they are read at the falling one before
    reg [8:0] mac_active_input;

    initial begin
        #2;
        forever begin
            while (dut.core.receiver.mac_reset !== 1'b1)
                @(dut.core.receiver.mac_reset);
            @(negedge rgmii_rxc);
            while (dut.core.receiver.mac_reset !== 1'b0)
                @(negedge rgmii_rxc);
            mac_active_input = {dut.rgmii_rxctl_rise, dut.rgmii_rxd_fall, dut.rgmii_rxd_rise};
            @(posedge rgmii_rxc);
            $fwrite(info_log, "mac_rx_active %0d %0.0f\n", mac_active_input, $realtime);
        end
    end

    // frame toggle of adc 0, for placing a board reset
    always @(posedge dut.core.adc_frame_toggle[0]) begin
        if (toggle_rise > 0.0)
            toggle_period = $realtime - toggle_rise;
        toggle_rise = $realtime;
    end

    // request frames on the receive wire, by their index in host.txt
    always @(phy.frames_started)
        if (phy.frames_started > 0)
            $fwrite(info_log, "host_start %0d %0.0f\n", phy.started_index, phy.started_time);

    always @(phy.frames_sent)
        if (phy.frames_sent > 0)
            $fwrite(info_log, "host_end %0d %0.0f\n", phy.ended_index, $realtime);

    always @(phy.frames_dropped)
        if (phy.frames_dropped > 0)
            $fwrite(info_log, "host_dropped %0d %0.0f\n", phy.dropped_index, $realtime);

    always @(phy.frames_cut)
        if (phy.frames_cut > 0)
            $fwrite(info_log, "host_cut %0d %0.0f\n", phy.cut_index, $realtime);

    // The logs below start at the second clk_dsp edge. At the first one every unit output
    // still shows its power-up value, which no document defines.
    integer dsp_edges;

    initial dsp_edges = 0;

    always @(posedge dut.clk_dsp)
        dsp_edges <= dsp_edges + 1;

    // tick stream
    always @(posedge dut.clk_dsp) begin
        if (dut.core.tick_strobe && dsp_edges > 0)
            $fwrite(tick_log, "%0.0f %h %h %h %h\n", $realtime, dut.core.tick_count,
                    dut.core.tick_samples, dut.core.tick_valid, dut.core.tick_adc_live);
    end

    // crossing stamps
    reg [161:0] zc_latest_seen;
    reg [2:0]   zc_valid_seen;
    integer     phase;

    initial begin
        zc_latest_seen = 162'd0;
        zc_valid_seen = 3'd0;
    end

    always @(posedge dut.clk_dsp) begin
        for (phase = 0; phase < 3; phase = phase + 1)
            if (dut.core.zc_latest_valid[phase] && dsp_edges > 0 &&
                    (!zc_valid_seen[phase] ||
                     dut.core.zc_latest[54*phase +: 54] != zc_latest_seen[54*phase +: 54]))
                $fwrite(zc_log, "%0.0f %0d %0d %0d\n", $realtime, phase,
                        dut.core.zc_latest[54*phase+6 +: 48], dut.core.zc_latest[54*phase +: 6]);
        zc_latest_seen <= dut.core.zc_latest;
        zc_valid_seen <= dut.core.zc_latest_valid;
    end

    // detection records of every window, modes 0 to 3
    always @(posedge dut.clk_dsp) begin
        if (dut.core.det_done[0] && dsp_edges > 0)
            $fwrite(det_log, "%0.0f %h %h %h %h %h %h %h\n", $realtime, dut.core.det_done,
                    dut.core.det_hit, dut.core.det_channel, dut.core.det_start,
                    dut.core.det_lag, dut.core.det_frac, dut.core.det_metric);
    end

    // event records taken by the framer
    reg evt_valid_seen;

    initial evt_valid_seen = 1'b0;

    always @(posedge dut.clk_dsp) begin
        if (dsp_edges > 0) begin
            if (dut.core.evt_valid && !evt_valid_seen)
                $fwrite(event_log, "open %0.0f %h\n", $realtime, dut.core.evt_first);
            if (dut.core.evt_valid && dut.core.evt_ready)
                $fwrite(event_log, "taken %0.0f %h\n", $realtime, dut.core.evt_first);
            evt_valid_seen <= dut.core.evt_valid && !dut.core.evt_ready;
        end
    end

    // the clk_tx edge that first samples rst_tx, the first with its copies in the core set
    reg tx_reset_sampled = 1'b0;

    always @(posedge dut.clk_tx) begin
        if (dut.core.tx_reset[0] === 1'b1 && !tx_reset_sampled)
            $fwrite(event_log, "tx_sampled %0.0f\n", $realtime);
        tx_reset_sampled <= (dut.core.tx_reset[0] === 1'b1);
    end

    // the addresses that the framer puts in every report header
    always @(dut.core.host_mac or dut.core.device_mac)
        if (^{dut.core.host_mac, dut.core.device_mac} !== 1'bx)
            $fwrite(event_log, "mac %0.0f %h %h\n", $realtime, dut.core.host_mac,
                    dut.core.device_mac);

    // report and response fifo readiness, to see a frame taken in the first ready cycle
    reg report_ready_seen;
    reg response_ready_seen;

    initial begin
        report_ready_seen = 1'b0;
        response_ready_seen = 1'b0;
    end

    always @(posedge dut.clk_dsp) begin
        if (dut.core.report_ready && !report_ready_seen && dsp_edges > 0)
            $fwrite(event_log, "ready %0.0f %0d\n", $realtime, dut.core.report_valid);
        report_ready_seen <= dut.core.report_ready;
        if (dut.core.response_ready && !response_ready_seen && dsp_edges > 0)
            $fwrite(event_log, "response %0.0f %0d\n", $realtime, dut.core.response_valid);
        response_ready_seen <= dut.core.response_ready;
    end
`endif

`ifdef XCHECK
    // unknown outputs after the reset of their domain
    initial unknown_count = 0;

    task unknown_seen(input [8*32-1:0] name);
        begin
            if (unknown_count < 20)
                $display("tb_top: %0s unknown at %0t", name, $realtime);
            unknown_count = unknown_count + 1;
        end
    endtask

    // a planted unknown on one pin shows that the monitor sees it
    initial begin
        if ($test$plusargs("plant_unknown")) begin
            #40000000;
            force led[2] = 1'bx;
            #1000000;
            release led[2];
        end
    end

    always @(*) begin
        if (dut.rst_dsp === 1'b0) begin
            if (^{adc_sclk, adc_sdio, adc_cs_n, mdc, mdio, phy_reset_n, led} === 1'bx)
                unknown_seen("clk_dsp outputs");
        end
        if (dut.rst_tx === 1'b0) begin
            if (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd} === 1'bx)
                unknown_seen("clk_tx outputs");
        end
        if (dut.rst_sdram === 1'b0) begin
            if (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                  sdram_ba, sdram_a, sdram_dqm, dut.sdram_dq_oe} === 1'bx)
                unknown_seen("clk_sdram outputs");
        end
    end

    // write data counts where the part samples it, at the falling edge of clk_sdram
    always @(negedge dut.clk_sdram) begin
        if (dut.rst_sdram === 1'b0 && ^(sdram_dq & dut.sdram_dq_oe) === 1'bx)
            unknown_seen("sdram_dq");
    end

`endif

endmodule

`default_nettype wire
