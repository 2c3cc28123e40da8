// Egress ungearbox: rebuilds each port's superblocks from its line frames.
module eg_ungear (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,        // clock gate test enable
    input  wire [3:0]   port_en,
    input  wire [23:0]  egf_level,
    output wire         egf_ren,
    output wire [1:0]   egf_rport,
    input  wire [127:0] egf_rdata,
    input  wire         egf_rsof,
    output wire [3:0]   egs_ready,
    input  wire         egs_take,
    input  wire [1:0]   egs_port,
    output wire [512:0] egs_data
);

    // PORT CONTEXT
    reg [3:0]    aligned;               // frame mark found
    reg [3:0]    primed;                // 16 words have waited unread behind the mark
    reg [3:0]    full;                  // last word of the superblock read
    reg [3:0]    complete;              // last word written to the holding register
    reg [15:0]   sb_num;                // superblock k, 4 bits a port
    reg [11:0]   word_num;              // word j of the superblock, 3 bits a port
    reg [507:0]  carry;                 // bits 127:1 of word 4k+4, 127 bits a port
    reg [2051:0] hold;                  // one superblock a port

    assign egs_ready = complete & primed;
    assign egs_data  = hold[513*egs_port +: 513];

    // SLOT GRANT
    // Requests are registered, and a granted port asks again only after its
    // word has been sorted, so each port has at most one slot in flight.
    reg  [3:0] request;
    wire [3:0] want;                    // port asks for the next slot
    wire [3:0] hunt;                    // port looks for a frame mark
    reg  [1:0] last;
    wire [3:0] after = {4{1'b1}} << ({1'b0, last} + 3'd1);
    wire [3:0] ahead = request & after;
    wire [3:0] pool  = (ahead != 4'd0) ? ahead : request;
    reg  [1:0] pick;

    always @(*) begin
        casez (pool)
            4'b???1: pick = 2'd0;
            4'b??10: pick = 2'd1;
            4'b?100: pick = 2'd2;
            default: pick = 2'd3;
        endcase
    end

    wire       grant      = (request != 4'd0);
    wire [3:0] pick_sb    = sb_num[4*pick +: 4];
    wire [2:0] pick_word  = word_num[3*pick +: 3];
    wire       pick_carry = aligned[pick] && (pick_word == 3'd0) && (pick_sb != 4'd0);

    assign egf_ren   = grant && !pick_carry;
    assign egf_rport = pick;

    always @(posedge clk) begin
        if (rst) begin
            last <= 2'd3;
        end else if (grant) begin
            last <= pick;
        end
    end

    // SORT STAGE
    // A word with a frame mark starts superblock 0 wherever it falls. Word 0
    // of a frame without the mark drops the alignment. Either way primed falls
    // until 16 words wait unread behind the next mark, at once if they already do.
    reg        sort_valid;
    reg [1:0]  sort_port;
    reg        sort_read;

    always @(posedge clk) begin
        if (rst) begin
            sort_valid <= 1'b0;
        end else begin
            sort_valid <= grant;
        end
    end

    always @(posedge clk) begin
        sort_port <= pick;
        sort_read <= !pick_carry;
    end

    wire         sort_on    = sort_valid && port_en[sort_port];
    wire         sort_align = aligned[sort_port];
    wire [3:0]   sort_sb    = sb_num[4*sort_port +: 4];
    wire [2:0]   sort_word  = word_num[3*sort_port +: 3];
    wire         mark_in    = sort_read && egf_rsof;
    wire         mark_due   = sort_align && (sort_sb == 4'd0) && (sort_word == 3'd0);
    wire         mark_miss  = sort_read && !egf_rsof && (sort_sb == 4'd0) && (sort_word == 3'd0);
    wire         realign    = (mark_in && !mark_due) || mark_miss;
    wire         keep       = sort_on && (mark_in || (sort_align && !mark_miss));
    wire [3:0]   place_sb   = mark_in ? 4'd0 : sort_sb;
    wire [2:0]   place_word = mark_in ? 3'd0 : sort_word;
    wire [127:0] source     = sort_read ? egf_rdata : {carry[127*sort_port +: 127], 1'b0};
    wire [255:0] twice      = {source, source};

    // WRITE STAGE
    reg         write_valid;
    reg [1:0]   write_port;
    reg [2:0]   write_word;
    reg [3:0]   write_sb;
    reg [127:0] turned;                 // word rotated right by k

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= keep;
        end
    end

    always @(posedge clk) begin
        write_port <= sort_port;
        write_word <= place_word;
        write_sb   <= place_sb;
        turned     <= twice[{4'd0, place_sb} +: 128];
    end

    // The top k bits of each rotated word belong to the chunk below.
    wire [127:0] upper = ~({128{1'b1}} >> write_sb);
    wire [512:0] spread = {turned[0], {4{turned}}};

    // PER PORT
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire       sorting = sort_on && (sort_port == p);
            wire       writing = write_valid && (write_port == p);
            wire       taking  = egs_take && (egs_port == p) && egs_ready[p];
            wire [5:0] level   = egf_level[6*p +: 6];

            // context update
            reg       aligned_next;
            reg       full_next;
            reg [3:0] sb_next;
            reg [2:0] word_next;

            always @(*) begin
                aligned_next = aligned[p];
                full_next    = full[p] && !taking;
                sb_next      = sb_num[4*p +: 4];
                word_next    = word_num[3*p +: 3];
                if (sorting) begin
                    if (mark_in) begin
                        aligned_next = 1'b1;
                        sb_next      = 4'd0;
                        word_next    = 3'd1;
                    end else if (mark_miss) begin
                        aligned_next = 1'b0;
                    end else if (sort_align && (sort_word == 3'd4)) begin
                        full_next    = 1'b1;
                        sb_next      = sort_sb + 4'd1;
                        word_next    = 3'd0;
                    end else if (sort_align) begin
                        word_next    = sort_word + 3'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    aligned[p]           <= 1'b0;
                    primed[p]            <= 1'b0;
                    full[p]              <= 1'b0;
                    complete[p]          <= 1'b0;
                    sb_num[4*p +: 4]     <= 4'd0;
                    word_num[3*p +: 3]   <= 3'd0;
                end else begin
                    aligned[p]           <= aligned_next;
                    primed[p]            <= !(sorting && realign) &&
                                            (primed[p] || (aligned[p] && (level >= 6'd16)));
                    full[p]              <= full_next;
                    complete[p]          <= (complete[p] && !taking) || (writing && (write_word == 3'd4));
                    sb_num[4*p +: 4]     <= sb_next;
                    word_num[3*p +: 3]   <= word_next;
                end
            end

            // The carry is clocked only in the cycles that load it.
            wire carry_gclk;

            xcdr_cg u_carry_cg (
                .clk        (clk),
                .en         (sorting && !mark_in && sort_align && (sort_word == 3'd4)),
                .test_en    (test_en),
                .gclk       (carry_gclk)
            );

            always @(posedge carry_gclk) begin
                carry[127*p +: 127] <= egf_rdata[127:1];
            end

            // next request
            wire need_carry = aligned_next && !full_next && (word_next == 3'd0) && (sb_next != 4'd0);
            wire need_read  = !aligned_next || (!full_next && !need_carry);
            wire granted    = grant && (pick == p);

            assign want[p]  = port_en[p] && !granted &&
                              (need_carry || (need_read && (level != 6'd0)));
            assign hunt[p]  = !aligned_next;

            // holding register
            wire [512:0] fill;

            // Chunk c takes its low bits from word c and its high bits from word c+1, so it
            // is clocked only in the cycles that write one of those two words. Bit 512, the
            // flag, is written with word 4 and rides on the gate of chunk 3.
            genvar c;
            for (c = 0; c < 4; c = c + 1) begin : g_chunk
                localparam [2:0] LOW_WORD  = c;
                localparam [2:0] HIGH_WORD = c + 1;
                localparam       WIDTH     = c == 3 ? 129 : 128;

                wire low  = writing && (write_word == LOW_WORD);
                wire high = writing && (write_word == HIGH_WORD);
                wire gclk;

                assign fill[128*c +: 128] = ({128{low}} & ~upper) | ({128{high}} & upper);

                xcdr_cg u_cg (
                    .clk        (clk),
                    .en         (low || high),
                    .test_en    (test_en),
                    .gclk       (gclk)
                );

                always @(posedge gclk) begin
                    hold[513*p+128*c +: WIDTH] <= (hold[513*p+128*c +: WIDTH] & ~fill[128*c +: WIDTH]) |
                                                  (spread[128*c +: WIDTH] & fill[128*c +: WIDTH]);
                end
            end
            assign fill[512] = writing && (write_word == 3'd4);
        end
    endgenerate

    // REQUEST REGISTER
    // Ports building a superblock go ahead of ports hunting for a frame mark.
    wire [3:0] build = want & ~hunt;

    always @(posedge clk) begin
        if (rst) begin
            request <= 4'd0;
        end else begin
            request <= (build != 4'd0) ? build : want;
        end
    end

endmodule
