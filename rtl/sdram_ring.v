`default_nettype none

module sdram_ring (
    input  wire         clk_dsp,
    input  wire         rst_dsp,
    input  wire         clk_sdram,
    input  wire         rst_sdram,
    input  wire         clk_tx,
    input  wire         rst_tx,

    input  wire         tick_strobe,
    input  wire [47:0]  tick_count,
    input  wire [191:0] tick_samples,
    input  wire [11:0]  tick_valid,

    input  wire         capture_valid,
    input  wire [47:0]  capture_start,
    input  wire [31:0]  capture_count,
    input  wire [11:0]  capture_mask,
    input  wire [31:0]  capture_session,
    input  wire [15:0]  capture_sequence,
    input  wire [47:0]  capture_destination,
    input  wire [47:0]  capture_source,
    output wire         capture_done,
    output wire [7:0]   capture_result,
    output wire [47:0]  capture_cont_tick,
    output wire [47:0]  capture_end_tick,

    output wire [47:0]  ring_cont_tick,
    output wire [47:0]  ring_end_tick,
    output wire [31:0]  ring_blocks_dropped,
    output wire [2:0]   capture_state,
    output wire [15:0]  capture_state_sequence,

    output wire         capture_tx_valid,
    input  wire         capture_tx_ready,
    output wire [7:0]   capture_tx_data,
    output wire         capture_tx_last,
    output wire         capture_tx_frame_ready,

    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [1:0]   sdram_dqm,
    output wire [15:0]  sdram_dq_o,
    output wire [15:0]  sdram_dq_oe,
    input  wire [15:0]  sdram_dq_i
);

    // reset copies
    // Every part takes its own registered copy of its domain's reset, because one flop
    // reached the write side of the capture FIFO and the controller across most of the die.
    // Each is set at once by the reset and cleared at an edge, as in plc_core.
    /* verilator lint_off PROCASSINIT */
    reg [6:0] sdram_reset = 7'h7F;
    reg [4:0] dsp_reset = 5'h1F;
    reg [0:0] tx_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    genvar copy;
    generate
        for (copy = 0; copy < 7; copy = copy + 1) begin : sdram_reset_copy
            (* keep *)
            always @(posedge clk_sdram or posedge rst_sdram)
                if (rst_sdram)
                    sdram_reset[copy] <= 1'b1;
                else
                    sdram_reset[copy] <= 1'b0;
        end
        for (copy = 0; copy < 5; copy = copy + 1) begin : dsp_reset_copy
            (* keep *)
            always @(posedge clk_dsp or posedge rst_dsp)
                if (rst_dsp)
                    dsp_reset[copy] <= 1'b1;
                else
                    dsp_reset[copy] <= 1'b0;
        end
        for (copy = 0; copy < 1; copy = copy + 1) begin : tx_reset_copy
            (* keep *)
            always @(posedge clk_tx or posedge rst_tx)
                if (rst_tx)
                    tx_reset[copy] <= 1'b1;
                else
                    tx_reset[copy] <= 1'b0;
        end
    endgenerate

    // ring writer, clk_dsp
    wire        entry_free;
    wire        entry_empty;
    wire        crossing_stopped;
    wire        word_write;
    wire [10:0] word_index;
    wire [15:0] word_data;
    wire        block_commit;
    wire [40:0] writer_block;
    wire [13:0] writer_slot;

    ring_writer writer (
        .clk              (clk_dsp),
        .rst              (dsp_reset[0]),
        .tick_strobe      (tick_strobe),
        .tick_count       (tick_count),
        .tick_samples     (tick_samples),
        .tick_valid       (tick_valid),
        .entry_free       (entry_free),
        .entry_empty      (entry_empty),
        .crossing_stopped (crossing_stopped),
        .write            (word_write),
        .word             (word_index),
        .data             (word_data),
        .commit           (block_commit),
        .block            (writer_block),
        .slot             (writer_slot),
        .blocks_dropped   (ring_blocks_dropped)
    );

    // block crossing
    // The read side is held in reset through the power-up sequence, so that the writer sees no
    // free entry and drops and counts the blocks of that time.
    wire        controller_starting;
    wire        block_reset = sdram_reset[0] | controller_starting;
    wire        block_pending;
    wire        block_stopped;
    wire [40:0] pending_block;
    wire [13:0] pending_slot;
    wire [10:0] fetch_word;
    wire [15:0] fetch_data;
    wire        block_release;

    block_fifo blocks (
        .wr_clk     (clk_dsp),
        .wr_rst     (dsp_reset[1]),
        .wr_stopped (crossing_stopped),
        .wr_free    (entry_free),
        .wr_empty   (entry_empty),
        .wr_write   (word_write),
        .wr_word    (word_index),
        .wr_data    (word_data),
        .wr_commit  (block_commit),
        .wr_block   (writer_block),
        .wr_slot    (writer_slot),
        .rd_clk     (clk_sdram),
        .rd_rst     (block_reset),
        .rd_stopped (block_stopped),
        .rd_pending (block_pending),
        .rd_block   (pending_block),
        .rd_slot    (pending_slot),
        .rd_word    (fetch_word),
        .rd_data    (fetch_data),
        .rd_release (block_release)
    );

    // controller, clk_sdram
    wire        read_request;
    wire        read_readable;
    wire        ring_first_advance;
    wire        ring_restart;
    wire [14:0] read_row;
    wire [5:0]  read_column;
    wire        read_grant;
    wire        read_refused;
    wire        read_valid;
    wire [15:0] read_data;
    wire [40:0] ring_first;
    wire [40:0] ring_written_end;
    wire [13:0] ring_last_slot;

    sdram_controller controller (
        .clk           (clk_sdram),
        .rst           (sdram_reset[1]),
        .ring_rst      (sdram_reset[6]),
        .block_pending (block_pending),
        .block_stopped (block_stopped),
        .pending_block (pending_block),
        .pending_slot  (pending_slot),
        .fetch_word    (fetch_word),
        .fetch_data    (fetch_data),
        .block_release (block_release),
        .read_request  (read_request),
        .read_row      (read_row),
        .read_column   (read_column),
        .read_readable (read_readable),
        .read_grant    (read_grant),
        .read_refused  (read_refused),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .first         (ring_first),
        .written_end   (ring_written_end),
        .last_slot     (ring_last_slot),
        .first_advance (ring_first_advance),
        .ring_restart  (ring_restart),
        .powering_up   (controller_starting),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq_o    (sdram_dq_o),
        .sdram_dq_oe   (sdram_dq_oe),
        .sdram_dq_i    (sdram_dq_i)
    );

    // capture command crossing
    wire         command_busy;
    wire         command_done;
    wire         command_refused;
    wire [89:0]  command_answer;
    wire         command_valid;
    wire [235:0] command_fields;
    wire         reader_done;
    wire [7:0]   reader_result;
    wire [40:0]  reader_first;
    wire [40:0]  reader_end;

    handshake_crossing #(.REQUEST_WIDTH(236), .RESPONSE_WIDTH(90)) command_crossing (
        .source_clk      (clk_dsp),
        .source_rst      (dsp_reset[2]),
        .source_valid    (capture_valid),
        .source_request  ({capture_start, capture_count, capture_mask, capture_session,
                           capture_sequence, capture_destination, capture_source}),
        .source_busy     (command_busy),
        .source_done     (command_done),
        .source_refused  (command_refused),
        .source_response (command_answer),
        .dest_clk        (clk_sdram),
        .dest_rst        (sdram_reset[2]),
        .dest_valid      (command_valid),
        .dest_request    (command_fields),
        .dest_done       (reader_done),
        .dest_response   ({reader_result, reader_first, reader_end})
    );

    // capture reader and its fifo
    wire        fifo_valid;
    wire        fifo_ready;
    wire [8:0]  fifo_data;
    wire        fifo_frame_released;
    wire [2:0]  reader_state;
    wire [15:0] reader_sequence;

    capture_reader reader (
        .clk                 (clk_sdram),
        .rst                 (sdram_reset[3]),
        .command_valid       (command_valid),
        .command_start       (command_fields[235:188]),
        .command_count       (command_fields[187:156]),
        .command_mask        (command_fields[155:144]),
        .command_session     (command_fields[143:112]),
        .command_sequence    (command_fields[111:96]),
        .command_destination (command_fields[95:48]),
        .command_source      (command_fields[47:0]),
        .command_done        (reader_done),
        .command_result      (reader_result),
        .command_first       (reader_first),
        .command_end         (reader_end),
        .ring_first          (ring_first),
        .ring_written_end    (ring_written_end),
        .ring_last_slot      (ring_last_slot),
        .ring_first_advance  (ring_first_advance),
        .ring_restart        (ring_restart),
        .read_request        (read_request),
        .read_readable       (read_readable),
        .read_row            (read_row),
        .read_column         (read_column),
        .read_grant          (read_grant),
        .read_refused        (read_refused),
        .read_valid          (read_valid),
        .read_data           (read_data),
        .fifo_valid          (fifo_valid),
        .fifo_ready          (fifo_ready),
        .fifo_data           (fifo_data),
        .fifo_frame_released (fifo_frame_released),
        .state               (reader_state),
        .state_sequence      (reader_sequence)
    );

    wire [8:0] capture_tx_word;

    async_fifo #(.WIDTH(9), .ADDR_WIDTH(12), .FRAMED(1)) capture_fifo (
        .wr_clk            (clk_sdram),
        .wr_rst            (sdram_reset[4]),
        .wr_valid          (fifo_valid),
        .wr_ready          (fifo_ready),
        .wr_data           (fifo_data),
        .wr_frame_released (fifo_frame_released),
        .rd_clk            (clk_tx),
        .rd_rst            (tx_reset[0]),
        .rd_valid          (capture_tx_valid),
        .rd_ready          (capture_tx_ready),
        .rd_data           (capture_tx_word),
        .rd_frame_ready    (capture_tx_frame_ready)
    );

    assign capture_tx_data = capture_tx_word[7:0];
    assign capture_tx_last = capture_tx_word[8];

    // status crossing, asked for again as soon as each answer arrives
    wire         status_valid;
    wire         status_busy;
    wire         status_done;
    wire         status_refused;
    wire [100:0] status_answer;
    wire         status_request;

    handshake_crossing #(.REQUEST_WIDTH(1), .RESPONSE_WIDTH(101)) status_crossing (
        .source_clk      (clk_dsp),
        .source_rst      (dsp_reset[3]),
        .source_valid    (1'b1),
        .source_request  (1'b0),
        .source_busy     (status_busy),
        .source_done     (status_done),
        .source_refused  (status_refused),
        .source_response (status_answer),
        .dest_clk        (clk_sdram),
        .dest_rst        (sdram_reset[5]),
        .dest_valid      (status_valid),
        .dest_request    (status_request),
        .dest_done       (status_valid),
        .dest_response   ({ring_first, ring_written_end, reader_state, reader_sequence})
    );

    // status, clk_dsp
    ring_status status (
        .clk                    (clk_dsp),
        .rst                    (dsp_reset[4]),
        .capture_sequence       (capture_sequence),
        .command_done           (command_done),
        .command_refused        (command_refused),
        .command_result         (command_answer[89:82]),
        .command_first          (command_answer[81:41]),
        .command_end            (command_answer[40:0]),
        .status_busy            (status_busy),
        .status_done            (status_done),
        .status_refused         (status_refused),
        .status_first           (status_answer[100:60]),
        .status_end             (status_answer[59:19]),
        .status_state           (status_answer[18:16]),
        .status_sequence        (status_answer[15:0]),
        .capture_done           (capture_done),
        .capture_result         (capture_result),
        .capture_cont_tick      (capture_cont_tick),
        .capture_end_tick       (capture_end_tick),
        .ring_cont_tick         (ring_cont_tick),
        .ring_end_tick          (ring_end_tick),
        .capture_state          (capture_state),
        .capture_state_sequence (capture_state_sequence)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, command_busy, status_request};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
