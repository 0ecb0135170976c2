`timescale 1ns / 1ps
`default_nettype none

// An entry narrower than 9 bits sits in one 9-bit half of an 18-bit word, whose
// top bit is the parity bit and is skipped, as in the INITVAL layout that synthesis
// writes. Port A of the 36-bit mode is the write port and port B the read port.
// A read of an address that the other port writes in the same cycle returns the
// old data here, which the hardware does not promise.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDE = DATA_WIDTH_A == 36;

    localparam [20479:0] INITVALS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    // settings
    function legal_width(input integer width);
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 ||
                      width == 36;
    endfunction

    function legal_mode(input [8*16-1:0] mode);
        legal_mode = mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    initial begin
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) ||
                (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36) ||
                !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") ||
                !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
                !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") ||
                !legal_mode(WRITEMODE_A) || !legal_mode(WRITEMODE_B) ||
                !(CLKAMUX == "CLKA" || CLKAMUX == "INV") ||
                !(CLKBMUX == "CLKB" || CLKBMUX == "INV")) begin
            $display("DP16KD %m: setting not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
            $fatal(1);
        end
    end

    // contents
    reg [17:0] memory [0:1023];
    integer word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITVALS[320 * (word / 16) + 20 * (word % 16) +: 18];

    function [4:0] offset(input integer width, input [13:0] address);
        case (width)
            1, 2, 4: offset = 5'd9 * address[3] + (address[2:0] & ~(width - 1));
            9:       offset = 5'd9 * address[3];
            default: offset = 5'd0;
        endcase
    endfunction

    function [17:0] lanes(input integer width, input [13:0] address);
        if (width >= 18)
            lanes = {{9{address[1]}}, {9{address[0]}}};
        else
            lanes = ((18'd1 << width) - 18'd1) << offset(width, address);
    endfunction

    function [17:0] merge(input [17:0] old, input [17:0] data, input [17:0] mask);
        merge = (old & ~mask) | (data & mask);
    endfunction

    function [17:0] entry(input integer width, input [17:0] stored, input [13:0] address);
        if (width >= 18)
            entry = stored;
        else
            entry = (stored >> offset(width, address)) & ((18'd1 << width) - 18'd1);
    endfunction

    function [2:0] decode(input [8*5-1:0] text);
        decode = {text[16], text[8], text[0]};
    endfunction

    // pins
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire        enable_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire        enable_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire        async_a = RESETMODE == "ASYNC" && RSTA;
    wire        async_b = RESETMODE == "ASYNC" && RSTB;
    wire        sync_a = RESETMODE == "SYNC" && RSTA;
    wire        sync_b = RESETMODE == "SYNC" && RSTB;

    wire [9:0]  word_a = address_a[13:4];
    wire [9:0]  word_b = address_b[13:4];
    wire [9:0]  low_a = {address_a[13:5], 1'b0};
    wire [9:0]  low_b = {address_b[13:5], 1'b0};
    wire [17:0] placed_a = (data_a & ((18'd1 << DATA_WIDTH_A) - 18'd1)) << offset(DATA_WIDTH_A, address_a);
    wire [17:0] placed_b = (data_b & ((18'd1 << DATA_WIDTH_B) - 18'd1)) << offset(DATA_WIDTH_B, address_b);
    wire [17:0] written_a = merge(memory[word_a], placed_a, lanes(DATA_WIDTH_A, address_a));
    wire [17:0] written_b = merge(memory[word_b], placed_b, lanes(DATA_WIDTH_B, address_b));

    // port a
    reg [17:0] latch_a;
    reg [17:0] register_a;

    always @(posedge clock_a)
        if (enable_a && WEA) begin
            if (WIDE) begin
                memory[low_a] <= merge(memory[low_a], data_a, lanes(18, address_a));
                memory[low_a + 10'd1] <= merge(memory[low_a + 10'd1], data_b, lanes(18, address_a >> 2));
            end else begin
                memory[word_a] <= written_a;
            end
        end

    always @(posedge clock_a or posedge async_a)
        if (async_a || sync_a)
            latch_a <= 18'd0;
        else if (enable_a && !WIDE) begin
            if (!WEA)
                latch_a <= entry(DATA_WIDTH_A, memory[word_a], address_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= entry(DATA_WIDTH_A, written_a, address_a);
            else if (WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= entry(DATA_WIDTH_A, memory[word_a], address_a);
        end

    always @(posedge clock_a or posedge async_a)
        if (async_a || sync_a)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;

    // port b
    reg [35:0] latch_b;
    reg [35:0] register_b;

    always @(posedge clock_b)
        if (enable_b && WEB && !WIDE)
            memory[word_b] <= written_b;

    always @(posedge clock_b or posedge async_b)
        if (async_b || sync_b)
            latch_b <= 36'd0;
        else if (enable_b) begin
            if (WIDE)
                latch_b <= {memory[low_b + 10'd1], memory[low_b]};
            else if (!WEB)
                latch_b <= {18'd0, entry(DATA_WIDTH_B, memory[word_b], address_b)};
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= {18'd0, entry(DATA_WIDTH_B, written_b, address_b)};
            else if (WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= {18'd0, entry(DATA_WIDTH_B, memory[word_b], address_b)};
        end

    always @(posedge clock_b or posedge async_b)
        if (async_b || sync_b)
            register_b <= 36'd0;
        else if (OCEB)
            register_b <= latch_b;

    // outputs
    wire [17:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b[17:0] : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

endmodule

// Input, pipeline and output registers follow their CLK, CE and RST settings,
// reset taking priority over the enable. The sign inputs are registered with
// their operands. The CLKn_DIV settings are taken as leaving the clocks
// undivided, which is their default and the only value the netlist uses.
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9,
    input  wire A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9,
    input  wire B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9,
    input  wire C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    initial begin
        if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE" ||
                !(RESETMODE == "SYNC" || RESETMODE == "ASYNC") ||
                CLK0_DIV != "ENABLED" || CLK1_DIV != "ENABLED" ||
                CLK2_DIV != "ENABLED" || CLK3_DIV != "ENABLED") begin
            $display("MULT18X18D %m: bypass, clock or reset setting not modelled");
            $fatal(1);
        end
    end

    always @(*)
        if (SOURCEA || SOURCEB) begin
            $display("MULT18X18D %m: shift-chain source not modelled");
            $fatal(1);
        end

    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    // operands
    wire [18:0] a_stage;
    wire [18:0] b_stage;
    wire [17:0] c_stage;

    mult18x18d_register #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE),
                          .RESET(REG_INPUTA_RST), .RESETMODE(RESETMODE)) input_a (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d({SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0}), .q(a_stage)
    );

    mult18x18d_register #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE),
                          .RESET(REG_INPUTB_RST), .RESETMODE(RESETMODE)) input_b (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d({SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0}), .q(b_stage)
    );

    mult18x18d_register #(.WIDTH(18), .CLOCK(REG_INPUTC_CLK), .ENABLE(REG_INPUTC_CE),
                          .RESET(REG_INPUTC_RST), .RESETMODE(RESETMODE)) input_c (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d({C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0}), .q(c_stage)
    );

    // product
    wire signed [18:0] a_extended = {a_stage[18] & a_stage[17], a_stage[17:0]};
    wire signed [18:0] b_extended = {b_stage[18] & b_stage[17], b_stage[17:0]};
    wire signed [37:0] product = a_extended * b_extended;
    wire        [36:0] pipelined;
    wire        [36:0] registered;

    mult18x18d_register #(.WIDTH(37), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE),
                          .RESET(REG_PIPELINE_RST), .RESETMODE(RESETMODE)) pipeline (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d({a_stage[18] | b_stage[18], product[35:0]}), .q(pipelined)
    );

    mult18x18d_register #(.WIDTH(37), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE),
                          .RESET(REG_OUTPUT_RST), .RESETMODE(RESETMODE)) output_register (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d(pipelined), .q(registered)
    );

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = registered;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_stage;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule

// one optional register of the multiplier, on clock, enable and reset pins
// named by the settings (CLK0 to CLK3, CE0 to CE3, RST0 to RST3)
module mult18x18d_register #(
    parameter integer WIDTH = 18,
    parameter CLOCK = "NONE",
    parameter ENABLE = "CE0",
    parameter RESET = "RST0",
    parameter RESETMODE = "SYNC"
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    function [1:0] pin(input [8*4-1:0] name);
        pin = name[1:0];
    endfunction

    initial begin
        if (CLOCK != "NONE" && !(CLOCK == "CLK0" || CLOCK == "CLK1" || CLOCK == "CLK2" || CLOCK == "CLK3") ||
                !(ENABLE == "CE0" || ENABLE == "CE1" || ENABLE == "CE2" || ENABLE == "CE3") ||
                !(RESET == "RST0" || RESET == "RST1" || RESET == "RST2" || RESET == "RST3")) begin
            $display("MULT18X18D %m: register pins %0s %0s %0s not modelled", CLOCK, ENABLE, RESET);
            $fatal(1);
        end
    end

    wire clock = clocks[pin(CLOCK)];
    wire enable = enables[pin(ENABLE)];
    wire reset = resets[pin(RESET)];
    wire reset_now = RESETMODE == "ASYNC" && reset;

    reg [WIDTH-1:0] value = {WIDTH{1'b0}};

    always @(posedge clock or posedge reset_now)
        if (reset)
            value <= {WIDTH{1'b0}};
        else if (enable)
            value <= d;

    assign q = CLOCK == "NONE" ? d : value;

endmodule

// The library's pad buffer tests T against z, which Verilator cannot build at
// the pins, so this one takes T as a plain enable.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : receive
            assign O = B;
        end else begin : drive
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

`default_nettype wire
