`timescale 1ns/1ps
`default_nettype none

module tb_dsp_mult18;

    localparam integer CYCLES = 200000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         enable = 1'b1;
    reg  [17:0] a = 18'd0;
    reg  [17:0] b = 18'd0;
    wire [35:0] signed_product;
    wire [35:0] unsigned_product;

    dsp_mult18 #(.SIGNED(1)) signed_multiplier (
        .clk(clk), .enable(enable), .a(a), .b(b), .product(signed_product)
    );

    dsp_mult18 #(.SIGNED(0)) unsigned_multiplier (
        .clk(clk), .enable(enable), .a(a), .b(b), .product(unsigned_product)
    );

    // reference pipeline
    reg  [17:0] a_held;
    reg  [17:0] b_held;
    reg  [35:0] signed_expected;
    reg  [35:0] unsigned_expected;

    always @(posedge clk)
        if (enable) begin
            a_held <= a;
            b_held <= b;
            signed_expected <= $signed(a_held) * $signed(b_held);
            unsigned_expected <= a_held * b_held;
        end

    // operands with their extremes weighted up
    function [17:0] operand;
        input integer draw;
        begin
            case (draw & 7)
                0: operand = 18'h20000;
                1: operand = 18'h1ffff;
                2: operand = 18'h3ffff;
                3: operand = 18'd0;
                default: operand = $random;
            endcase
        end
    endfunction

    integer cycle;
    integer errors;
    integer log;
    reg [1023:0] log_name;

    initial begin
        errors = 0;
        if (!$value$plusargs("log=%s", log_name))
            log_name = "products.txt";
        log = $fopen(log_name, "w");

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= 3) begin
                $fdisplay(log, "%0d %h %h", cycle, signed_product, unsigned_product);
                if (signed_product !== signed_expected || unsigned_product !== unsigned_expected) begin
                    if (errors < 10)
                        $display("cycle %0d: %h %h, expected %h %h", cycle, signed_product,
                                 unsigned_product, signed_expected, unsigned_expected);
                    errors = errors + 1;
                end
            end
            a = operand($random);
            b = operand($random);
            enable = cycle < 3 || ($random & 3) != 0;
        end

        $fclose(log);
        if (errors == 0)
            $display("PASS dsp_mult18 %0d cycles", CYCLES);
        else
            $display("FAIL dsp_mult18 %0d mismatches", errors);
        $finish;
    end

endmodule

`default_nettype wire
