// Fire-code (2112,2080) encoder that transcodes, adds parity and PN-2112, and packs 66-bit words.
module eg_fenc (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  port_en,
    input  wire        es_valid,
    input  wire [1:0]  es_port,
    input  wire        es_sop,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [65:0] es_data,         // sync header bit 0 is implied by bit 1
    // verilator lint_on UNUSEDSIGNAL
    output reg         fe_valid,
    output reg  [1:0]  fe_port,
    output reg  [65:0] fe_data
);

    // CODE CONSTANTS
    localparam [31:0] POLY = 32'h00A0_0805;     // x^23 + x^21 + x^11 + x^2 + 1 below x^32
    localparam [57:0] SEED = 58'h2AA_AAAA_AAAA_AAAA;

    // Row d of the parity update: which of {block[64:0], remainder[31:0]} feed the new
    // remainder bit d after the 65 bits of a block, first bit at the highest degree.
    function [96:0] parity_row;
        input integer row;
        reg [3103:0] term;
        reg [96:0]   feedback;
        integer      n;
        integer      d;
        begin
            term = {3104{1'b0}};
            for (d = 0; d < 32; d = d + 1) begin
                term[97*d+d] = 1'b1;
            end
            for (n = 0; n < 65; n = n + 1) begin
                feedback = term[97*31 +: 97];
                feedback[32+n] = !feedback[32+n];
                for (d = 31; d > 0; d = d - 1) begin
                    term[97*d +: 97] = term[97*(d-1) +: 97] ^ (POLY[d] ? feedback : {97{1'b0}});
                end
                term[96:0] = feedback;
            end
            parity_row = term[97*row +: 97];
        end
    endfunction

    // PN-2112 in line order, bit n at index n.
    function [2111:0] pn_sequence;
        input integer length;
        reg [57:0] state;
        integer    n;
        begin
            state = SEED;
            pn_sequence = {2112{1'b0}};
            for (n = 0; n < length; n = n + 1) begin
                pn_sequence[n] = state[38] ^ state[57];
                state = {state[56:0], pn_sequence[n]};
            end
        end
    endfunction

    localparam [2111:0] PN = pn_sequence(2112);

    // PORT CONTEXT
    reg [3:0]   active;                 // codeword under way
    reg [19:0]  number;                 // next block of the codeword, 5 bits a port
    reg [259:0] previous;               // last 65b block, 65 bits a port
    reg [127:0] remainder;              // parity state, 32 bits a port

    wire        use_block    = es_valid && port_en[es_port];
    wire        restart      = es_sop || !active[es_port];
    wire [4:0]  number_now   = restart ? 5'd0 : number[5*es_port +: 5];
    wire [4:0]  word_number  = number_now - 5'd1;
    wire [64:0] previous_now = previous[65*es_port +: 65];
    wire [31:0] held_parity  = remainder[32*es_port +: 32];
    wire [31:0] parity_in    = number_now == 5'd0 ? 32'd0 : held_parity;

    // 65B TRANSCODE
    wire [64:0] block = {es_data[65:2], es_data[1] ^ es_data[10]};

    // PARITY
    wire [31:0] parity_next;

    genvar d;
    generate
        for (d = 0; d < 32; d = d + 1) begin : g_parity
            localparam [96:0] ROW = parity_row(d);
            assign parity_next[d] = ^({block, parity_in} & ROW);
        end
    endgenerate

    // WORD PACKING
    // Word i is bits i to 64 of block i and bits 0 to i of block i+1, so it leaves when
    // block i+1 arrives. Word 31 ends with the parity, highest degree first.
    reg  [31:0] parity_line;
    integer     b;

    always @* begin
        for (b = 0; b < 32; b = b + 1) begin
            parity_line[b] = held_parity[31-b];
        end
    end

    wire [96:0] window = {number_now == 5'd0 ? parity_line : block[31:0], previous_now};
    wire [65:0] word   = window[{2'd0, word_number} +: 66];
    wire [65:0] pn_word;

    genvar w;
    genvar c;
    generate
        for (c = 0; c < 66; c = c + 1) begin : g_pn
            wire [31:0] column;
            for (w = 0; w < 32; w = w + 1) begin : g_word
                assign column[w] = PN[66*w+c];
            end
            assign pn_word[c] = column[word_number];
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    active[p] <= 1'b0;
                end else if (use_block && es_port == p) begin
                    active[p]              <= 1'b1;
                    number[5*p +: 5]       <= number_now + 5'd1;
                    previous[65*p +: 65]   <= block;
                    remainder[32*p +: 32]  <= parity_next;
                end
            end
        end
    endgenerate

    // OUTPUT
    always @(posedge clk) begin
        fe_valid <= !rst && use_block && !restart;
        fe_port  <= es_port;
        fe_data  <= word ^ pn_word;
    end

endmodule
