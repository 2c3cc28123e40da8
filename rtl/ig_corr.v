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
    // A realign can take a slot from a port, so a codeword may be trapped before the read-out of
    // the previous one ends. It then waits in queued_* and starts when that read-out ends.
    reg [3:0]  active;
    reg [3:0]  half;
    reg [3:0]  first;
    reg [4:0]  index [0:3];
    reg [30:0] carry [0:3];        // last 31 bits of the previous corrected word
    reg [3:0]  hold;               // read-out corrects with the kept results
    reg [3:0]  queued;
    reg [3:0]  queued_half;
    reg [3:0]  queued_first;

    assign rd_en   = active[slot];
    assign rd_port = slot;
    assign rd_addr = {half[slot], index[slot]};

    reg [3:0] reading;
    reg [3:0] free;                // no read-out left after this cycle
    integer p;

    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            reading[p] = rd_en & (slot == p[1:0]);
            free[p]    = ~active[p] | (reading[p] & (index[p] == 5'd31));
        end
    end

    wire [3:0] start_new    = trap_start & free & ~queued;
    wire [3:0] start_queued = free & queued;
    wire [3:0] enqueue      = trap_start & ~start_new;

    integer q;
    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (rst | ~port_en[q]) begin
                active[q] <= 1'b0;
                queued[q] <= 1'b0;
            end else begin
                if (start_new[q]) begin
                    active[q] <= 1'b1;
                    half[q]   <= cw_half[q];
                    first[q]  <= cw_first[q];
                    index[q]  <= 5'd0;
                end else if (start_queued[q]) begin
                    active[q] <= 1'b1;
                    half[q]   <= queued_half[q];
                    first[q]  <= queued_first[q];
                    index[q]  <= 5'd0;
                end else if (reading[q]) begin
                    index[q] <= index[q] + 5'd1;
                    if (index[q] == 5'd31) begin
                        active[q] <= 1'b0;
                    end
                end

                if (enqueue[q]) begin
                    queued[q] <= 1'b1;
                end else if (start_queued[q]) begin
                    queued[q] <= 1'b0;
                end
            end

            if (enqueue[q]) begin
                hold[q]         <= 1'b1;
                queued_half[q]  <= cw_half[q];
                queued_first[q] <= cw_first[q];
            end else if (start_new[q] | start_queued[q]) begin
                hold[q] <= 1'b0;
            end
        end
    end

    // QUEUE CHECK
    // A waiting codeword starts within 17 words of its port after its own last word, as many as
    // arrive during the longest trap search, so one place is enough.
    always @(posedge clk) begin
        if (!rst) begin
            assert ((trap_start & queued & ~free) == 4'd0);
        end
    end

    // KEPT RESULTS
    // The trapper's results move on two cycles after its next start, so a read-out that runs
    // past that start corrects with a copy taken in the cycle before.
    reg  [3:0]  grab;
    reg  [3:0]  kept_corr;
    reg  [3:0]  kept_unc;
    reg  [19:0] kept_word;
    reg  [27:0] kept_bit;
    reg  [43:0] kept_pattern;

    integer k;
    always @(posedge clk) begin
        grab <= enqueue;
        for (k = 0; k < 4; k = k + 1) begin
            if (grab[k]) begin
                kept_corr[k]             <= res_corr[k];
                kept_unc[k]              <= res_unc[k];
                kept_word[5*k +: 5]      <= res_word[5*k +: 5];
                kept_bit[7*k +: 7]       <= res_bit[7*k +: 7];
                kept_pattern[11*k +: 11] <= res_pattern[11*k +: 11];
            end
        end
    end

    reg       read_valid;
    reg [1:0] read_port;
    reg [4:0] read_index;
    reg       read_first;
    reg       read_hold;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= rd_en;
        end

        read_port  <= slot;
        read_index <= index[slot];
        read_first <= first[slot] & (index[slot] == 5'd0);
        read_hold  <= hold[slot];
    end

    // CORRECTION
    wire [3:0]  use_corr      = read_hold ? kept_corr : res_corr;
    wire [3:0]  use_unc       = read_hold ? kept_unc : res_unc;
    wire [19:0] use_word      = read_hold ? kept_word : res_word;
    wire [27:0] use_bit       = read_hold ? kept_bit : res_bit;
    wire [43:0] use_pattern   = read_hold ? kept_pattern : res_pattern;
    wire        corrected     = use_corr[read_port];
    wire        uncorrectable = use_unc[read_port];
    wire [4:0]  burst_word    = use_word[5*read_port +: 5];
    wire [6:0]  burst_bit     = use_bit[7*read_port +: 7];
    wire [10:0] pattern       = use_pattern[11*read_port +: 11];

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
