// Codeword lock, bit slip and PN-2112 removal of the four M16 ports.
module ig_lock (
    input  wire         clk,
    input  wire         rst,
    input  wire         por,
    input  wire [3:0]   port_en,
    input  wire         w16_valid,
    input  wire [1:0]   w16_port,
    input  wire [65:0]  w16_data,

    output reg          al_valid,
    output reg  [1:0]   al_port,
    output reg  [65:0]  al_data,
    output reg  [5:0]   al_addr,
    output reg          al_restart,
    output reg          al_old,

    output wire         hunt_en,
    output wire [1:0]   hunt_port,
    output wire [5:0]   hunt_addr,

    input  wire [127:0] syn_all,
    output reg  [3:0]   cw_final,
    output wire         cw_half,
    output wire         cw_first,

    input  wire [3:0]   res_done,
    input  wire [3:0]   res_unc,
    output wire [3:0]   locked
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] LOCK    = 2'd2;

    localparam [31:0] GEN     = 32'h00A0_0805;
    localparam [57:0] PN_SEED = 58'h2AA_AAAA_AAAA_AAAA;

    // PN-2112
    function [2111:0] pn_sequence(input [57:0] seed);
        integer n;
        reg [57:0] lfsr;
        reg        out;
        begin
            lfsr = seed;
            for (n = 0; n < 2112; n = n + 1) begin
                out = lfsr[38] ^ lfsr[57];
                pn_sequence[n] = out;
                lfsr = {lfsr[56:0], out};
            end
        end
    endfunction

    // Syndrome of PN-2112 taken as a codeword, first bit of highest degree
    function [31:0] pn_syndrome(input [2111:0] pn_bits);
        integer n;
        begin
            pn_syndrome = 32'd0;
            for (n = 0; n < 2112; n = n + 1) begin
                pn_syndrome = {pn_syndrome[30:0], pn_bits[n]} ^ (pn_syndrome[31] ? GEN : 32'd0);
            end
        end
    endfunction

    localparam [2111:0] PN     = pn_sequence(PN_SEED);
    localparam [31:0]   PN_SYN = pn_syndrome(PN);

    // PORT STATE
    reg [65:0] prev     [0:3];
    reg [1:0]  state    [0:3];
    reg [6:0]  offset   [0:3];
    reg [6:0]  held     [0:3];     // cleared by por only
    reg [5:0]  count    [0:3];     // words at this offset
    reg [1:0]  confirms [0:3];
    reg [4:0]  phase    [0:3];     // word number in the codeword
    reg [5:0]  wptr     [0:3];
    reg [2:0]  unc      [0:3];
    reg [3:0]  have_prev;
    reg [3:0]  full;               // window holds 32 words of this offset
    reg [3:0]  try_held;
    reg [3:0]  try_one;
    reg [3:0]  first;

    // SLIP AND PN REMOVAL
    wire         in_valid  = w16_valid & port_en[w16_port];
    wire [1:0]   in_state  = state[w16_port];
    wire [5:0]   in_count  = count[w16_port];
    wire [4:0]   in_phase  = phase[w16_port];
    wire [5:0]   in_wptr   = wptr[w16_port];
    wire [6:0]   in_offset = offset[w16_port];
    wire         in_old    = (in_state != LOCK) & full[w16_port];
    wire [131:0] stream    = {w16_data, prev[w16_port]};

    // Offset 0 takes the current word whole rather than the previous one.
    // A codeword at word alignment then need not wait for the next word.
    wire [7:0]   shift     = (in_offset == 7'd0) ? 8'd66 : {1'b0, in_offset};
    wire [65:0]  slipped   = stream[shift +: 66];

    reg [65:0] pn_word;
    integer i;
    always @* begin
        pn_word = 66'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (in_phase == i[4:0]) begin
                pn_word = PN[66*i +: 66];
            end
        end
    end

    assign hunt_en   = in_valid & have_prev[w16_port] & in_old;
    assign hunt_port = w16_port;
    assign hunt_addr = {~in_wptr[5], in_wptr[4:0]};

    // PIPELINE
    reg       al_test;
    reg [1:0] al_state;
    reg       check_valid;
    reg [1:0] check_port;
    reg       check_test;
    reg [1:0] check_state;

    always @(posedge clk) begin
        if (rst) begin
            al_valid <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            al_valid <= in_valid & have_prev[w16_port];
            check_valid <= al_valid;
        end

        al_port     <= w16_port;
        al_data     <= slipped ^ ((in_state == LOCK) ? pn_word : 66'd0);
        al_addr     <= in_wptr;
        al_restart  <= ((in_state == HUNT) & (in_count == 6'd0)) | ((in_state == LOCK) & (in_phase == 5'd0));
        al_old      <= in_old;
        al_test     <= ((in_state == HUNT) & (in_count >= 6'd31)) | ((in_state == CONFIRM) & (in_phase == 5'd31));
        al_state    <= in_state;

        check_port  <= al_port;
        check_test  <= al_test;
        check_state <= al_state;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            prev[w16_port] <= w16_data;
        end
    end

    // LOCK STATE MACHINE
    wire [31:0] check_syn = syn_all[32*check_port +: 32];
    wire        match     = (check_syn == PN_SYN);

    reg [3:0] clear;
    reg [3:0] lose;
    reg [3:0] word;
    reg [3:0] gain;
    reg [3:0] dwell_end;
    integer c;
    integer q;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            clear[c]     = rst | ~port_en[c];
            lose[c]      = res_done[c] & res_unc[c] & (state[c] == LOCK) & (unc[c] == 3'd7);
            word[c]      = check_valid & (check_port == c[1:0]) & (check_state == state[c]) & ~clear[c] & ~lose[c];
            gain[c]      = word[c] & (state[c] == CONFIRM) & (phase[c] == 5'd31) & match & (confirms[c] == 2'd2);
            dwell_end[c] = word[c] & (state[c] == HUNT) & ~(check_test & match) & (count[c] == 6'd62);
            cw_final[c]  = word[c] & (state[c] == LOCK) & (phase[c] == 5'd31);
        end
    end

    assign cw_half  = wptr[check_port][5];
    assign cw_first = first[check_port];

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (clear[q]) begin
                state[q]    <= HUNT;
                offset[q]   <= 7'd0;
                count[q]    <= 6'd0;
                confirms[q] <= 2'd0;
                phase[q]    <= 5'd0;
                wptr[q]     <= 6'd0;
                full[q]     <= 1'b0;
                try_held[q] <= 1'b1;
                try_one[q]  <= 1'b0;
                first[q]    <= 1'b0;
            end else if (lose[q]) begin
                state[q]    <= HUNT;
                offset[q]   <= (offset[q] == 7'd65) ? 7'd0 : offset[q] + 7'd1;
                count[q]    <= 6'd0;
                full[q]     <= 1'b0;
                try_held[q] <= 1'b0;
                try_one[q]  <= 1'b0;
            end else if (word[q]) begin
                wptr[q] <= wptr[q] + 6'd1;
                case (state[q])
                    HUNT: begin
                        count[q] <= count[q] + 6'd1;
                        if (count[q] == 6'd31) begin
                            full[q] <= 1'b1;
                        end
                        if (check_test & match) begin
                            state[q]    <= CONFIRM;
                            confirms[q] <= 2'd0;
                            phase[q]    <= 5'd0;
                        end else if (dwell_end[q]) begin
                            count[q] <= 6'd0;
                            full[q]  <= 1'b0;
                            if (try_held[q]) begin
                                offset[q]   <= (held[q] == 7'd0) ? 7'd1 : held[q];
                                try_held[q] <= 1'b0;
                                try_one[q]  <= (held[q] > 7'd1);
                            end else if (try_one[q]) begin
                                offset[q]  <= 7'd1;
                                try_one[q] <= 1'b0;
                            end else begin
                                offset[q] <= (offset[q] == 7'd65) ? 7'd0 : offset[q] + 7'd1;
                            end
                        end
                    end
                    CONFIRM: begin
                        phase[q] <= phase[q] + 5'd1;
                        if (phase[q] == 5'd31) begin
                            if (gain[q]) begin
                                // Codewords start at a ring half from here on, so the decoder needs only the half.
                                state[q]    <= LOCK;
                                wptr[q]     <= {~wptr[q][5], 5'd0};
                                try_held[q] <= 1'b0;
                                try_one[q]  <= 1'b0;
                                first[q]    <= 1'b1;
                            end else if (match) begin
                                confirms[q] <= confirms[q] + 2'd1;
                            end else begin
                                // Back to the hunt at this offset with a full window and 32 tests to go.
                                state[q] <= HUNT;
                                count[q] <= 6'd31;
                            end
                        end
                    end
                    default: begin
                        phase[q] <= phase[q] + 5'd1;
                        if (phase[q] == 5'd31) begin
                            first[q] <= 1'b0;
                        end
                    end
                endcase
            end

            if (clear[q]) begin
                have_prev[q] <= 1'b0;
            end else if (in_valid & (w16_port == q[1:0])) begin
                have_prev[q] <= 1'b1;
            end

            if (clear[q] | gain[q]) begin
                unc[q] <= 3'd0;
            end else if (res_done[q] & (state[q] == LOCK)) begin
                unc[q] <= res_unc[q] ? unc[q] + 3'd1 : 3'd0;
            end

            if (por) begin
                held[q] <= 7'd0;
            end else if (gain[q]) begin
                held[q] <= offset[q];
            end
        end
    end

    // LOCK STATUS
    // Registered because cfg synchronizes it into clk_odu.
    reg [3:0] locked_q;

    always @(posedge clk) begin
        locked_q[0] <= port_en[0] & (state[0] == LOCK);
        locked_q[1] <= port_en[1] & (state[1] == LOCK);
        locked_q[2] <= port_en[2] & (state[2] == LOCK);
        locked_q[3] <= port_en[3] & (state[3] == LOCK);
    end

    assign locked = locked_q;

endmodule
