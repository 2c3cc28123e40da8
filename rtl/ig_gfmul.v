// Product of a polynomial and a constant power of x, modulo the Fire generator.
module ig_gfmul #(
    parameter WIDTH = 32,
    parameter POWER = 0
) (
    input  wire [WIDTH-1:0] in,     // bit i is the coefficient of x^i
    output wire [31:0]      out
);

    // g(x) less its x^32 term
    localparam [31:0] GEN = 32'h00A0_0805;

    // CONSTANT ARITHMETIC
    function [31:0] times_x(input [31:0] value);
        begin
            times_x = {value[30:0], 1'b0} ^ (value[31] ? GEN : 32'd0);
        end
    endfunction

    function [31:0] times(input [31:0] left, input [31:0] right);
        integer i;
        begin
            times = 32'd0;
            for (i = 31; i >= 0; i = i - 1) begin
                times = times_x(times) ^ (right[i] ? left : 32'd0);
            end
        end
    endfunction

    function [31:0] power_of_x(input integer exponent);
        integer e;
        reg [31:0] square;
        begin
            power_of_x = 32'd1;
            square = 32'd2;
            for (e = exponent; e > 0; e = e / 2) begin
                if (e % 2 == 1) begin
                    power_of_x = times(power_of_x, square);
                end
                square = times(square, square);
            end
        end
    endfunction

    // Row r of the result masks the inputs that feed output bit r.
    function [32*WIDTH-1:0] matrix(input integer exponent);
        integer i;
        integer r;
        reg [31:0] column;
        begin
            matrix = {32*WIDTH{1'b0}};
            column = power_of_x(exponent);
            for (i = 0; i < WIDTH; i = i + 1) begin
                for (r = 0; r < 32; r = r + 1) begin
                    matrix[r*WIDTH+i] = column[r];
                end
                column = times_x(column);
            end
        end
    endfunction

    localparam [32*WIDTH-1:0] MATRIX = matrix(POWER);

    // XOR TREES
    genvar r;
    generate
        for (r = 0; r < 32; r = r + 1) begin : g_row
            assign out[r] = ^(in & MATRIX[r*WIDTH +: WIDTH]);
        end
    endgenerate

endmodule
