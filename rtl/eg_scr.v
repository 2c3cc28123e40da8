// Client payload scrambler, 1 + x^39 + x^58, one state per port.
module eg_scr (
    input  wire         clk,
    input  wire         rst,
    input  wire         mode_m32,
    input  wire         ex_valid,
    input  wire [1:0]   ex_port,
    input  wire         ex_sop,
    input  wire [256:0] ex_data,
    output reg          es_valid,
    output reg  [1:0]   es_port,
    output reg          es_sop,
    output reg  [256:0] es_data
);

    // IMPULSE RESPONSE
    // Bit n is the coefficient of x^n in 1 / (1 + x^39 + x^58).
    function [115:0] impulse;
        input integer length;
        integer n;
        begin
            impulse = 116'd1;
            for (n = 1; n < length; n = n + 1) begin
                if (n >= 58) begin
                    impulse[n] = impulse[n-39] ^ impulse[n-58];
                end else if (n >= 39) begin
                    impulse[n] = impulse[n-39];
                end
            end
        end
    endfunction

    localparam [115:0] RESPONSE = impulse(116);

    // SCRAMBLER
    // The state is folded into the first 58 inputs u. Bits below 116 are flat parities of u,
    // and later bits use the squared recursion s(k) = u(k) ^ u(k-39) ^ u(k-58) ^ s(k-78) ^
    // s(k-116), so the XOR chain stays two steps deep across the 256-bit block.
    // A new stream starts from the reset state, so a port's line bits repeat after an enable.
    reg  [231:0] state;                 // last 58 line bits of each port, oldest at bit 0
    wire [57:0]  past  = ex_sop ? {58{1'b1}} : state[58*ex_port +: 58];
    wire [255:0] plain = {ex_data[256:65], mode_m32 ? ex_data[64:1] : ex_data[65:2]};
    wire [255:0] folded;
    wire [255:0] line;

    genvar k;
    genvar t;
    generate
        for (k = 0; k < 256; k = k + 1) begin : g_bit
            if (k < 39) begin : g_both
                assign folded[k] = plain[k] ^ past[k+19] ^ past[k];
            end else if (k < 58) begin : g_one
                assign folded[k] = plain[k] ^ past[k];
            end else begin : g_none
                assign folded[k] = plain[k];
            end

            if (k < 116) begin : g_flat
                wire [k:0] terms;
                for (t = 0; t <= k; t = t + 1) begin : g_term
                    assign terms[t] = RESPONSE[k-t] & folded[t];
                end
                assign line[k] = ^terms;
            end else begin : g_square
                assign line[k] = folded[k] ^ folded[k-39] ^ folded[k-58] ^ line[k-116] ^ line[k-78];
            end
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_state
            always @(posedge clk) begin
                if (rst) begin
                    state[58*p +: 58] <= {58{1'b1}};
                end else if (ex_valid && ex_port == p) begin
                    state[58*p +: 58] <= mode_m32 ? line[255:198] : line[63:6];
                end
            end
        end
    endgenerate

    // OUTPUT
    // In M16 the bits above the 66b block carry no meaning.
    always @(posedge clk) begin
        es_valid <= !rst && ex_valid;
        es_port  <= ex_port;
        es_sop   <= ex_sop;
        es_data  <= {line[255:65], mode_m32 ? {line[64:0], ex_data[0]} : {line[63:0], ex_data[1:0]}};
    end

endmodule
