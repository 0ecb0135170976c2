`timescale 1ns/1ps
`default_nettype none

module sdram_model #(
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RAS = 42.0,
    parameter real T_RC = 60.0,
    parameter real T_RRD = 14.0,
    parameter real T_WR = 15.0,
    parameter integer T_MRD_CYCLES = 2,
    parameter real T_RFC = 60.0,
    parameter real T_REFI = 7800.0,
    parameter real T_POWER_UP = 100000.0,
    parameter real T_AC = 5.4,
    parameter real T_OH = 3.0,
    parameter integer CAS_LATENCY = 3,
    parameter integer BURST_LENGTH = 8
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq
);

    // compare times with a small slack, because the clock edges are sums of reals
    localparam real SLACK = 0.01;
    localparam integer WORDS = 1 << 24;

    reg [15:0] memory [0:WORDS-1];
    reg [7:0]  written [0:WORDS-1];
    reg [7:0]  generation;

    // results the bench reads
    integer    violations;
    integer    printed;
    longint    edges;
    longint    busy_edges;
    longint    command_edges;
    longint    data_edges;
    longint    activates;
    longint    read_bursts;
    longint    write_bursts;
    longint    refreshes;
    longint    words_written;
    longint    words_read;
    reg [23:0] last_write_address;
    reg [15:0] last_write_data;
    real       last_read_time;
    longint    last_read_edge;
    real       read_gap_min;

    // set by the bench
    reg        refresh_gap_allowed;
    real       refresh_limit;

    // bank state
    reg        bank_open [0:3];
    reg [12:0] bank_row [0:3];
    real       bank_activated [0:3];
    real       bank_precharged [0:3];
    real       bank_last_write [0:3];
    reg        bank_auto_precharge [0:3];

    real       last_activate;
    real       last_refresh;
    real       last_mode_load;
    longint    mode_load_edge;
    reg        mode_loaded;
    reg        refresh_started;
    reg        refresh_gap_flagged;
    reg        first_command_seen;

    // burst in progress
    localparam integer IDLE = 0, READING = 1, WRITING = 2;
    integer    burst_kind;
    reg [1:0]  burst_bank;
    reg [12:0] burst_row;
    reg [8:0]  burst_column;
    integer    burst_index;
    reg        burst_auto_precharge;

    // read data, entry j is due at the edge j + 1 after this one
    reg        due_valid [0:15];
    reg [15:0] due_data [0:15];
    reg [1:0]  dqm_now;
    reg [1:0]  dqm_before;

    reg [15:0] dq_value;
    reg        dq_enable;
    assign dq = dq_enable ? dq_value : 16'bz;

    integer    index;

    initial begin
        violations = 0;
        printed = 0;
        edges = 0;
        busy_edges = 0;
        command_edges = 0;
        data_edges = 0;
        activates = 0;
        read_bursts = 0;
        write_bursts = 0;
        refreshes = 0;
        words_written = 0;
        words_read = 0;
        last_read_time = -1.0e9;
        last_read_edge = 0;
        read_gap_min = 1.0e18;
        refresh_gap_allowed = 1'b0;
        refresh_limit = T_REFI;
        generation = 8'd1;
        for (index = 0; index < WORDS; index = index + 1)
            written[index] = 8'd0;
        for (index = 0; index < 4; index = index + 1) begin
            bank_open[index] = 1'b0;
            bank_row[index] = 13'd0;
            bank_activated[index] = -1.0e9;
            bank_precharged[index] = -1.0e9;
            bank_last_write[index] = -1.0e9;
            bank_auto_precharge[index] = 1'b0;
        end
        for (index = 0; index < 16; index = index + 1) begin
            due_valid[index] = 1'b0;
            due_data[index] = 16'd0;
        end
        dqm_now = 2'b00;
        dqm_before = 2'b00;
        last_activate = -1.0e9;
        last_refresh = -1.0e9;
        last_mode_load = -1.0e9;
        mode_load_edge = -100;
        mode_loaded = 1'b0;
        refresh_started = 1'b0;
        refresh_gap_flagged = 1'b0;
        first_command_seen = 1'b0;
        burst_kind = IDLE;
        burst_bank = 2'd0;
        burst_row = 13'd0;
        burst_column = 9'd0;
        burst_index = 0;
        burst_auto_precharge = 1'b0;
        dq_value = 16'd0;
        dq_enable = 1'b0;
    end

    task automatic violation(input string message);
        begin
            violations = violations + 1;
            if (printed < 40) begin
                printed = printed + 1;
                $display("sdram_model: VIOLATION %.2f ns: %s", $realtime, message);
            end
        end
    endtask

    function automatic [23:0] address_of(input [1:0] bank, input [12:0] row, input [8:0] column);
        address_of = {bank, row, column};
    endfunction

    function automatic [8:0] burst_column_at(input [8:0] start, input integer offset);
        burst_column_at = {start[8:3], start[2:0] + offset[2:0]};
    endfunction

    // every old word reads as never written once refresh has lapsed
    task automatic decay;
        begin
            if (generation == 8'd255) begin
                for (index = 0; index < WORDS; index = index + 1)
                    written[index] = 8'd0;
                generation = 8'd1;
            end else begin
                generation = generation + 8'd1;
            end
        end
    endtask

    task automatic close_bank(input integer bank, input real when);
        begin
            bank_open[bank] = 1'b0;
            bank_precharged[bank] = when;
            bank_auto_precharge[bank] = 1'b0;
        end
    endtask

    task automatic check_all_idle(input string what);
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1) begin
                if (bank_open[b])
                    violation($sformatf("%s while bank %0d is active", what, b));
                else if ($realtime - bank_precharged[b] < T_RP - SLACK)
                    violation($sformatf("%s %.2f ns after precharge of bank %0d, tRP %.1f ns",
                        what, $realtime - bank_precharged[b], b, T_RP));
            end
            if ($realtime - last_refresh < T_RFC - SLACK)
                violation($sformatf("%s %.2f ns after auto refresh, tRFC %.1f ns",
                    what, $realtime - last_refresh, T_RFC));
        end
    endtask

    // write word of the running burst
    task automatic burst_step_write;
        reg [23:0] address;
        reg [8:0]  column;
        begin
            column = burst_column_at(burst_column, burst_index);
            address = address_of(burst_bank, burst_row, column);
            if (!dqm_now[0])
                memory[address][7:0] = dq[7:0];
            if (!dqm_now[1])
                memory[address][15:8] = dq[15:8];
            if (dqm_now != 2'b00)
                violation($sformatf("byte mask %b during a write, bank %0d row %0d column %0d",
                    dqm_now, burst_bank, burst_row, column));
            written[address] = generation;
            bank_last_write[burst_bank] = $realtime;
            words_written = words_written + 1;
            data_edges = data_edges + 1;
            last_write_data = memory[address];
            last_write_address = address;
            burst_index = burst_index + 1;
            if (burst_index == BURST_LENGTH) begin
                burst_kind = IDLE;
                if (burst_auto_precharge)
                    close_bank(burst_bank, $realtime + T_WR);
            end
        end
    endtask

    task automatic cancel_reads_from(input integer after);
        integer j;
        begin
            for (j = after - 1; j < 16; j = j + 1)
                if (j >= 0)
                    due_valid[j] = 1'b0;
        end
    endtask

    // command decode
    wire [2:0] command = {ras_n, cas_n, we_n};
    localparam [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100,
                     TERMINATE = 3'b110, PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;

    reg        now_busy;
    integer    bank;
    integer    step;
    reg [23:0] address;

    always @(posedge clk) begin
        edges = edges + 1;
        dqm_before = dqm_now;
        dqm_now = dqm;
        for (step = 0; step < 15; step = step + 1) begin
            due_valid[step] = due_valid[step + 1];
            due_data[step] = due_data[step + 1];
        end
        due_valid[15] = 1'b0;

        // write data of a running burst comes before the command of this edge
        if (burst_kind == WRITING && !(!cs_n && (command == WRITE || command == READ
                || command == TERMINATE || (command == PRECHARGE && (a[10] || ba == burst_bank)))))
            burst_step_write;
        else if (burst_kind == READING) begin
            burst_index = burst_index + 1;
            if (burst_index == BURST_LENGTH) begin
                burst_kind = IDLE;
                if (burst_auto_precharge)
                    close_bank(burst_bank, $realtime);
            end
        end

        // power-up wait and refresh interval
        if (!cs_n && command != NOP) begin
            if (!first_command_seen) begin
                if ($realtime < T_POWER_UP - SLACK)
                    violation($sformatf("command %b before the power-up wait of %.0f ns", command, T_POWER_UP));
                last_refresh = $realtime - T_RFC;
                refresh_started = 1'b1;
            end
            first_command_seen = 1'b1;
            command_edges = command_edges + 1;
        end

        if (refresh_started && !refresh_gap_flagged && $realtime - last_refresh > refresh_limit + SLACK) begin
            refresh_gap_flagged = 1'b1;
            if (!refresh_gap_allowed)
                violation($sformatf("no auto refresh for more than %.0f ns", refresh_limit));
            decay;
        end

        // clock enable low is power-down, in which the part takes no command
        if (!cke && !cs_n && command != NOP)
            violation($sformatf("command %b with clock enable low", command));

        if (!cs_n && edges - mode_load_edge < T_MRD_CYCLES && command != NOP)
            violation($sformatf("command %b %0d cycles after mode register load, tMRD %0d",
                command, edges - mode_load_edge, T_MRD_CYCLES));

        if (!cs_n && cke) begin
            bank = ba;
            case (command)
            ACTIVE: begin
                activates = activates + 1;
                if (!mode_loaded)
                    violation("activate before the mode register was loaded");
                if (bank_open[bank])
                    violation($sformatf("activate of bank %0d, already active with row %0d", bank, bank_row[bank]));
                if ($realtime - bank_precharged[bank] < T_RP - SLACK)
                    violation($sformatf("activate of bank %0d %.2f ns after its precharge, tRP %.1f ns",
                        bank, $realtime - bank_precharged[bank], T_RP));
                if ($realtime - bank_activated[bank] < T_RC - SLACK)
                    violation($sformatf("activate of bank %0d %.2f ns after its last activate, tRC %.1f ns",
                        bank, $realtime - bank_activated[bank], T_RC));
                if ($realtime - last_activate < T_RRD - SLACK)
                    violation($sformatf("activate of bank %0d %.2f ns after another activate, tRRD %.1f ns",
                        bank, $realtime - last_activate, T_RRD));
                if ($realtime - last_refresh < T_RFC - SLACK)
                    violation($sformatf("activate %.2f ns after auto refresh, tRFC %.1f ns",
                        $realtime - last_refresh, T_RFC));
                bank_open[bank] = 1'b1;
                bank_row[bank] = a;
                bank_activated[bank] = $realtime;
                last_activate = $realtime;
            end

            READ, WRITE: begin
                if (!bank_open[bank])
                    violation($sformatf("%s to bank %0d, which is not active", command == READ ? "read" : "write", bank));
                else if ($realtime - bank_activated[bank] < T_RCD - SLACK)
                    violation($sformatf("%s to bank %0d %.2f ns after activate, tRCD %.1f ns",
                        command == READ ? "read" : "write", bank, $realtime - bank_activated[bank], T_RCD));
                if (bank_auto_precharge[bank])
                    violation($sformatf("command to bank %0d during its auto precharge", bank));
                if (burst_kind == READING)
                    cancel_reads_from(command == READ ? CAS_LATENCY : 0);
                burst_bank = ba;
                burst_row = bank_row[bank];
                burst_column = a[8:0];
                burst_index = 0;
                burst_auto_precharge = a[10];
                if (a[10])
                    bank_auto_precharge[bank] = 1'b1;
                if (command == WRITE) begin
                    write_bursts = write_bursts + 1;
                    burst_kind = WRITING;
                    burst_step_write;
                end else begin
                    read_bursts = read_bursts + 1;
                    if (last_read_time > 0.0 && $realtime - last_read_time < read_gap_min)
                        read_gap_min = $realtime - last_read_time;
                    last_read_time = $realtime;
                    last_read_edge = edges;
                    burst_kind = READING;
                    for (step = 0; step < BURST_LENGTH; step = step + 1) begin
                        address = address_of(burst_bank, burst_row, burst_column_at(burst_column, step));
                        if (written[address] != generation)
                            violation($sformatf("read of bank %0d row %0d column %0d, not written since power-up or refresh loss",
                                burst_bank, burst_row, address[8:0]));
                        due_valid[CAS_LATENCY - 1 + step] = bank_open[bank];
                        due_data[CAS_LATENCY - 1 + step] = memory[address];
                    end
                    words_read = words_read + BURST_LENGTH;
                end
            end

            TERMINATE: begin
                if (burst_kind == READING)
                    cancel_reads_from(CAS_LATENCY);
                burst_kind = IDLE;
            end

            PRECHARGE: begin
                for (step = 0; step < 4; step = step + 1) begin
                    if ((a[10] || step == bank) && bank_open[step]) begin
                        if ($realtime - bank_activated[step] < T_RAS - SLACK)
                            violation($sformatf("precharge of bank %0d %.2f ns after activate, tRAS %.1f ns",
                                step, $realtime - bank_activated[step], T_RAS));
                        if ($realtime - bank_last_write[step] < T_WR - SLACK)
                            violation($sformatf("precharge of bank %0d %.2f ns after write data, tWR %.1f ns",
                                step, $realtime - bank_last_write[step], T_WR));
                        if (burst_kind != IDLE && burst_bank == step) begin
                            if (burst_kind == READING)
                                cancel_reads_from(CAS_LATENCY);
                            burst_kind = IDLE;
                        end
                        close_bank(step, $realtime);
                    end
                end
            end

            REFRESH: begin
                refreshes = refreshes + 1;
                check_all_idle("auto refresh");
                last_refresh = $realtime;
                refresh_started = 1'b1;
                refresh_gap_flagged = 1'b0;
            end

            MODE: begin
                check_all_idle("mode register load");
                if (ba != 2'b00 || a[12:10] != 3'b000 || a[9] != 1'b0 || a[8:7] != 2'b00
                        || a[6:4] != CAS_LATENCY || a[3] != 1'b0 || a[2:0] != 3'b011)
                    violation($sformatf("mode register %b_%013b, expected CAS latency %0d, burst length 8, sequential, burst writes",
                        ba, a, CAS_LATENCY));
                mode_loaded = 1'b1;
                mode_load_edge = edges;
                last_mode_load = $realtime;
            end

            default: ;
            endcase
        end

        // bank and refresh occupancy
        now_busy = ($realtime - last_refresh < T_RFC - SLACK);
        for (step = 0; step < 4; step = step + 1)
            if (bank_open[step] || $realtime - bank_precharged[step] < T_RP - SLACK)
                now_busy = 1'b1;
        if (now_busy)
            busy_edges = busy_edges + 1;

        // read data due at the next edge, with the byte masks of two edges before
        if (due_valid[0])
            data_edges = data_edges + 1;
        if (due_valid[0] || dq_enable)
            drive(due_valid[0] && dqm_before == 2'b00, due_data[0]);
    end

    // garbage from the output hold to the access time, so a capture at the wrong phase fails
    task automatic drive(input reg enable, input reg [15:0] value);
        fork
            begin
                #(T_OH);
                dq_value = 16'($urandom);
                #(T_AC - T_OH);
                dq_enable = enable;
                dq_value = value;
            end
        join_none
    endtask

endmodule

`default_nettype wire
