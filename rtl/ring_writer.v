`default_nettype none

module ring_writer (
    input  wire         clk,
    input  wire         rst,

    input  wire         tick_strobe,
    input  wire [47:0]  tick_count,
    input  wire [191:0] tick_samples,
    input  wire [11:0]  tick_valid,

    input  wire         entry_free,
    input  wire         entry_empty,
    input  wire         crossing_stopped,
    output reg          write,
    output reg  [10:0]  word,
    output reg  [15:0]  data,
    output reg          commit,
    output reg  [40:0]  block,
    output reg  [13:0]  slot,

    output reg  [31:0]  blocks_dropped
);

    localparam [13:0] LAST_SLOT = 14'd10921;
    localparam [14:0] RING_SLOTS = 15'd10922;

    reg [191:0] held_samples;
    reg  [11:0] held_valid;
    reg         filling;
    reg         sending;
    reg         closing;
    reg   [3:0] channel;
    reg  [10:0] next_word;
    reg  [47:0] next_tick;
    reg         tick_known;
    reg  [40:0] next_block;
    reg         block_known;
    reg  [40:0] divide_bits;
    reg   [5:0] divide_steps;
    reg         dividing;
    reg         tick_taken;
    reg  [40:0] tick_block;
    reg         tick_follows;
    reg         block_start;
    reg         block_end;
    reg         block_follows;
    reg         picked_write;
    reg         picked_commit;
    reg  [10:0] picked_word;
    reg  [15:0] picked_sample;
    reg         picked_valid;

    wire last_channel = channel == 4'd11;

    // A commit still on its way to the crossing is not yet counted there, so while one is,
    // a new block needs both entries free.
    wire entry_claimable = (picked_commit | commit) ? entry_empty : entry_free;

    wire [15:0] sample = held_samples[16*channel +: 16];
    wire        sample_valid = held_valid[channel];

    // slot remainder, one bit a cycle
    wire [14:0] remainder = {slot, divide_bits[40]};
    wire [14:0] reduced = remainder - RING_SLOTS;

    // tick in
    // The tick is acted on a cycle after its strobe, with the sequence compares and the
    // block position already registered. Ticks must be 14 cycles apart, so that the samples
    // held from the strobe are sent out and a block is committed before the next block start
    // changes its number.
    always @(posedge clk)
        if (tick_strobe) begin
            held_samples <= tick_samples;
            held_valid <= tick_valid;
            tick_block <= tick_count[47:7];
            tick_follows <= tick_known & (tick_count == next_tick);
            block_follows <= block_known & !dividing & (tick_count[47:7] == next_block);
            block_start <= tick_count[6:0] == 7'd0;
            block_end <= tick_count[6:0] == 7'd127;
        end

    always @(posedge clk)
        if (rst)
            tick_taken <= 1'b0;
        else
            tick_taken <= tick_strobe;

    // block claimed or dropped at its first tick

    always @(posedge clk)
        if (rst) begin
            filling <= 1'b0;
            sending <= 1'b0;
            closing <= 1'b0;
            next_word <= 11'd0;
            tick_known <= 1'b0;
            block_known <= 1'b0;
            divide_steps <= 6'd0;
            dividing <= 1'b0;
            block <= 41'd0;
            slot <= 14'd0;
            blocks_dropped <= 32'd0;
        end else begin
            if (tick_strobe) begin
                next_tick <= tick_count + 48'd1;
                tick_known <= 1'b1;
            end

            // A block that does not follow the one before (a reset, or a jump of the tick count)
            // takes its slot from the block number, which a restoring division finds in 41 cycles,
            // long before the block is committed. Consecutive blocks count on from the slot before,
            // so that the slots stay in sequence when the block number wraps at 2^41.
            if (tick_taken & block_start) begin
                next_block <= tick_block + 41'd1;
                block_known <= 1'b1;
                if (block_follows) begin
                    slot <= (slot == LAST_SLOT) ? 14'd0 : slot + 14'd1;
                end else begin
                    slot <= 14'd0;
                    divide_steps <= 6'd41;
                    dividing <= 1'b1;
                end
            end else if (dividing) begin
                slot <= reduced[14] ? remainder[13:0] : reduced[13:0];
                divide_steps <= divide_steps - 6'd1;
                dividing <= divide_steps != 6'd1;
            end

            // a tick out of sequence leaves the block unfinished, so it is given up uncounted
            if (tick_taken & block_start) begin
                block <= tick_block;
                next_word <= 11'd0;
                filling <= entry_claimable;
                if (!entry_claimable)
                    blocks_dropped <= blocks_dropped + 32'd1;
            end else if (tick_taken & !tick_follows) begin
                filling <= 1'b0;
            end else if (filling & crossing_stopped) begin
                filling <= 1'b0;
                blocks_dropped <= blocks_dropped + 32'd1;
            end else if (commit) begin
                filling <= 1'b0;
            end

            if (tick_taken & (block_start ? entry_claimable : filling & tick_follows & !crossing_stopped)) begin
                sending <= 1'b1;
                closing <= block_end;
            end else if (sending) begin
                next_word <= next_word + 11'd1;
                if (last_channel)
                    sending <= 1'b0;
            end
        end

    // The dividend takes no reset and turns round rather than filling with zeros, because
    // only its top bit is read and only while dividing, so its enable comes from flops alone.
    always @(posedge clk)
        if (tick_taken & block_start) begin
            if (!block_follows)
                divide_bits <= tick_block;
        end else if (dividing) begin
            divide_bits <= {divide_bits[39:0], divide_bits[40]};
        end

    // The channel count rests at zero between ticks, so a tick start reaches it only through
    // sending. A tick never starts while one is sent, as ticks are at least 14 cycles apart.
    always @(posedge clk)
        if (!sending)
            channel <= 4'd0;
        else
            channel <= channel + 4'd1;

    // words out, picked in one cycle and marked in the next

    always @(posedge clk)
        if (rst) begin
            picked_write <= 1'b0;
            picked_commit <= 1'b0;
            write <= 1'b0;
            commit <= 1'b0;
        end else begin
            picked_write <= sending & filling;
            picked_commit <= sending & filling & last_channel & closing;
            write <= picked_write;
            commit <= picked_commit;
        end

    always @(posedge clk) begin
        picked_word <= next_word;
        picked_sample <= sample;
        picked_valid <= sample_valid;
        word <= picked_word;
        if (!picked_valid)
            data <= 16'h8000;
        else if (picked_sample == 16'h8000)
            data <= 16'h8001;
        else
            data <= picked_sample;
    end

endmodule

`default_nettype wire
