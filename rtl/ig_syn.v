// Syndrome of each port's aligned words, sliding while hunting and per codeword once locked.
module ig_syn (
    input  wire         clk,
    input  wire         al_valid,
    input  wire [1:0]   al_port,
    input  wire [65:0]  al_data,
    input  wire         al_restart,
    input  wire         al_old,
    input  wire [65:0]  old_word,
    output wire [127:0] syn_all
);

    reg [31:0] syn [0:3];

    // UPDATE
    // Word bit 0 is the first on the line, so it has the highest degree.
    wire [31:0] current = al_restart ? 32'd0 : syn[al_port];
    reg  [65:0] new_poly;
    reg  [65:0] old_poly;
    integer j;
    always @* begin
        for (j = 0; j < 66; j = j + 1) begin
            new_poly[j] = al_data[65-j];
            old_poly[j] = old_word[65-j] & al_old;
        end
    end

    wire [31:0] shifted_part;
    wire [31:0] old_part;

    ig_gfmul #(
        .WIDTH  (98),
        .POWER  (0)
    ) u_shift (
        .in     ({current, new_poly}),
        .out    (shifted_part)
    );

    ig_gfmul #(
        .WIDTH  (66),
        .POWER  (2112)
    ) u_old (
        .in     (old_poly),
        .out    (old_part)
    );

    always @(posedge clk) begin
        if (al_valid) begin
            syn[al_port] <= shifted_part ^ old_part;
        end
    end

    assign syn_all = {syn[3], syn[2], syn[1], syn[0]};

endmodule
