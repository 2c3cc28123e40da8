// Burst correction and 66b block restore of each decoded codeword.
module ig_corr (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   port_en,
    input  wire         w16_valid,
    input  wire [1:0]   w16_port,

    input  wire [3:0]   trap_start,
    input  wire [3:0]   cw_half,
    input  wire [3:0]   cw_first,
    input  wire [3:0]   res_corr,
    input  wire [3:0]   res_unc,
    input  wire [19:0]  res_word,
    input  wire [27:0]  res_bit,
    input  wire [43:0]  res_pattern,

    output wire         rd_en,
    output wire [1:0]   rd_port,
    output wire [5:0]   rd_addr,
    input  wire [65:0]  rd_word,

    output reg          fc_valid,
    output reg  [1:0]   fc_port,
    output reg          fc_sop,
    output reg  [65:0]  fc_block,
    output reg  [3:0]   ev_corr,
    output reg  [3:0]   ev_uncorr
);

    // SLOT
    // A valid word names its slot, and an empty slot follows the previous one.
    reg  [1:0] slot_next;
    wire [1:0] slot = w16_valid ? w16_port : slot_next;

    always @(posedge clk) begin
        if (rst) begin
            slot_next <= 2'd0;
        end else begin
            slot_next <= slot + 2'd1;
        end
    end

    // READ SCHEDULE
    reg [3:0]  active;
    reg [3:0]  half;
    reg [3:0]  first;
    reg [4:0]  index [0:3];
    reg [30:0] carry [0:3];        // last 31 bits of the previous corrected word

    assign rd_en   = active[slot];
    assign rd_port = slot;
    assign rd_addr = {half[slot], index[slot]};

    integer q;
    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (rst | ~port_en[q]) begin
                active[q] <= 1'b0;
            end else if (trap_start[q]) begin
                active[q] <= 1'b1;
                half[q]   <= cw_half[q];
                first[q]  <= cw_first[q];
                index[q]  <= 5'd0;
            end else if (rd_en & (slot == q[1:0])) begin
                index[q] <= index[q] + 5'd1;
                if (index[q] == 5'd31) begin
                    active[q] <= 1'b0;
                end
            end
        end
    end

    reg       read_valid;
    reg [1:0] read_port;
    reg [4:0] read_index;
    reg       read_first;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= rd_en;
        end

        read_port  <= slot;
        read_index <= index[slot];
        read_first <= first[slot] & (index[slot] == 5'd0);
    end

    // CORRECTION
    wire        corrected     = res_corr[read_port];
    wire        uncorrectable = res_unc[read_port];
    wire [4:0]  burst_word    = res_word[5*read_port +: 5];
    wire [6:0]  burst_bit     = res_bit[7*read_port +: 7];
    wire [10:0] pattern       = res_pattern[11*read_port +: 11];

    // Burst bit j, line bit t0+j, is pattern bit 10-j.
    reg [10:0] burst;
    integer j;
    always @* begin
        for (j = 0; j < 11; j = j + 1) begin
            burst[j] = pattern[10-j];
        end
    end

    wire [76:0] window    = {66'd0, burst} << burst_bit;
    wire        on_first  = corrected & (read_index == burst_word);
    wire        on_second = corrected & ({1'b0, read_index} == {1'b0, burst_word} + 6'd1);
    wire [65:0] flip      = on_first  ? window[65:0] :
                            on_second ? {55'd0, window[76:66]} : 66'd0;
    wire [65:0] word      = rd_word ^ flip;

    // BLOCK RESTORE
    // Block i is the last i bits of word i-1 and the first 65-i bits of word i.
    wire [96:0] joined  = {word, carry[read_port]};
    wire [64:0] block   = joined[{2'd0, 5'd31 - read_index} +: 65];
    wire        sh1     = block[0] ^ block[9];
    wire        error   = uncorrectable | read_first;
    wire        deliver = read_valid & port_en[read_port];

    always @(posedge clk) begin
        if (read_valid) begin
            carry[read_port] <= word[65:35];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fc_valid  <= 1'b0;
            ev_corr   <= 4'd0;
            ev_uncorr <= 4'd0;
        end else begin
            fc_valid  <= deliver;
            ev_corr   <= {4{deliver & (read_index == 5'd0) & corrected}} & (4'd1 << read_port);
            ev_uncorr <= {4{deliver & (read_index == 5'd0) & uncorrectable}} & (4'd1 << read_port);
        end
        fc_port  <= read_port;
        fc_sop   <= (read_index[2:0] == 3'd0);
        fc_block <= {block[64:1], sh1 & ~error, ~sh1 & ~error};
    end

endmodule
