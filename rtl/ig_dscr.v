// Self-synchronizing descrambler for the client payload, one history per port.
module ig_dscr (
    input  wire         clk,
    input  wire         rst,
    input  wire         mode_m32,
    input  wire [3:0]   port_en,
    input  wire         fc_valid,
    input  wire [1:0]   fc_port,
    input  wire         fc_sop,
    input  wire [65:0]  fc_block,
    input  wire         b32_valid,
    input  wire         b32_port,
    input  wire [256:0] b32_data,
    input  wire         realign,
    output reg          ds_valid,
    output reg  [1:0]   ds_port,
    output reg          ds_sop,
    output reg          ds_err,
    output reg  [256:0] ds_data
);

    // INPUT SELECT
    // An M16 block uses the low 64 bits of the shared 256-bit descrambler.
    wire         in_valid = mode_m32 ? b32_valid : fc_valid;
    wire [1:0]   in_port  = mode_m32 ? {1'b0, b32_port} : fc_port;
    wire [255:0] line     = {b32_data[256:65], mode_m32 ? b32_data[64:1] : fc_block[65:2]};
    wire         use_unit = in_valid && port_en[in_port];

    // DESCRAMBLER
    reg  [231:0] history;               // last 58 line bits of each port, oldest at bit 0
    wire [57:0]  past   = history[58*in_port +: 58];
    wire [313:0] stream = {line, past};
    wire [255:0] clear;

    genvar k;
    generate
        for (k = 0; k < 256; k = k + 1) begin : g_bit
            assign clear[k] = stream[k+58] ^ stream[k+19] ^ stream[k];
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_history
            always @(posedge clk) begin
                if (use_unit && in_port == p) begin
                    history[58*p +: 58] <= mode_m32 ? line[255:198] : line[63:6];
                end
            end
        end
    endgenerate

    // M32 PAIRING
    // A block that does not come exactly ten cycles after the port's previous one starts a new
    // pair and is flagged, because a block was lost and the history is stale.
    reg [1:0] second;                   // next block closes a pair
    reg [7:0] age;                      // cycles since the port's last block, 4 bits a port

    wire       own     = in_port[0];
    wire [3:0] own_age = age[4*own +: 4];
    wire       follows = own_age == 4'd10;
    wire       closes  = follows && second[own];

    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pair
            always @(posedge clk) begin
                if (rst || realign || !port_en[p]) begin
                    second[p]     <= 1'b0;
                    age[4*p +: 4] <= 4'hF;
                end else if (mode_m32 && use_unit && own == p) begin
                    second[p]     <= !closes;
                    age[4*p +: 4] <= 4'd1;
                end else if (age[4*p +: 4] != 4'hF) begin
                    age[4*p +: 4] <= age[4*p +: 4] + 4'd1;
                end
            end
        end
    endgenerate

    // OUTPUT
    always @(posedge clk) begin
        ds_valid <= !rst && use_unit;
        ds_port  <= in_port;
        ds_sop   <= mode_m32 ? !closes : fc_sop;
        ds_err   <= mode_m32 && !follows;
        ds_data  <= mode_m32 ? {clear, b32_data[0]} : {191'd0, clear[63:0], fc_block[1:0]};
    end

endmodule
