// 513b superblock coder for eight 66b blocks or two 257b blocks of a port.
module ig_xcode (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,        // clock gate test enable
    input  wire         mode_m32,
    input  wire [3:0]   port_en,
    input  wire         ds_valid,
    input  wire [1:0]   ds_port,
    input  wire         ds_sop,
    input  wire         ds_err,
    input  wire [256:0] ds_data,
    output reg          sb_valid,
    output reg  [1:0]   sb_port,
    output reg  [512:0] sb_data
);

    // BLOCK TYPES
    localparam [55:0] ERROR_CODES = {8{7'h1E}};

    // Lower nibble of the valid block type with this upper nibble.
    function [3:0] type_low;
        input [3:0] high;
        begin
            case (high)
                4'h1:    type_low = 4'hE;
                4'h2:    type_low = 4'hD;
                4'h4:    type_low = 4'hB;
                4'h7:    type_low = 4'h8;
                4'h8:    type_low = 4'h7;
                4'hB:    type_low = 4'h4;
                4'hD:    type_low = 4'h2;
                4'hE:    type_low = 4'h1;
                default: type_low = high;
            endcase
        end
    endfunction

    // Superblock form of a block, with FC left at zero. An invalid block becomes an error block.
    function [63:0] coded;
        input [65:0] block;
        input        spoil;
        input [2:0]  pos;
        reg          data;
        reg          control;
        begin
            data    = block[1:0] == 2'b10;
            control = block[1:0] == 2'b01 && block[9:6] != 4'h0 && block[5:2] == type_low(block[9:6]);
            if (spoil || !(data || control)) begin
                coded = {ERROR_CODES, 4'h1, pos, 1'b0};
            end else if (control) begin
                coded = {block[65:6], pos, 1'b0};
            end else begin
                coded = block[65:2];
            end
        end
    endfunction

    // 257B DECODE
    wire         header  = ds_data[0];
    wire [255:0] payload = ds_data[256:1];
    wire [3:0]   mask    = payload[3:0];
    wire [259:0] compact = {4'd0, payload[255:4], 4'd0};
    reg  [1:0]   first;                 // first control block

    always @* begin
        casez (mask)
            4'b???0: first = 2'd0;
            4'b??01: first = 2'd1;
            4'b?011: first = 2'd2;
            default: first = 2'd3;
        endcase
    end

    wire [3:0] high   = compact[64*first+4 +: 4];
    wire       spoil  = ds_err || (!header && (mask == 4'hF || high == 4'h0));
    wire       second = !ds_sop;

    // LANES
    // M32 decodes four blocks at once. An M16 block goes through every lane, so store slot j
    // always loads from lane j mod 4.
    reg  [2:0]   index;
    wire [255:0] lane_code;
    wire [3:0]   lane_ctrl;

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_lane
            wire [63:0] kept   = compact[64*a+4 +: 64];
            wire [63:0] moved  = compact[64*a +: 64];
            wire [63:0] opened = {compact[64*a+4 +: 60], type_low(high)};
            wire [63:0] body   = header ? payload[64*a +: 64] :
                                 a < first ? kept : a == first ? opened : moved;
            wire        ctrl32 = spoil || (!header && !mask[a]);
            wire [65:0] block  = mode_m32 ? {body, ctrl32 ? 2'b01 : 2'b10} : ds_data[65:0];
            wire [1:0]  number = a;
            wire [2:0]  pos    = mode_m32 ? {second, number} : index;

            assign lane_code[64*a +: 64] = coded(block, mode_m32 && spoil, pos);
            assign lane_ctrl[a] = mode_m32 ? ctrl32 : ds_data[1:0] != 2'b10;
        end
    endgenerate

    // PORT STATE
    reg [3:0]    active;                // collecting a group
    reg [11:0]   count;                 // next block of an M16 group, 3 bits a port
    reg [11:0]   rank;                  // control blocks so far, 3 bits a port
    reg [1791:0] store;                 // blocks 0 to 6, 448 bits a port
    reg [27:0]   store_ctrl;
    reg [83:0]   store_rank;

    wire       go     = ds_valid && port_en[ds_port] && (ds_sop || active[ds_port]);
    wire [2:0] rank_now = rank[3*ds_port +: 3];

    always @* begin
        index = ds_sop ? 3'd0 : count[3*ds_port +: 3];
    end

    wire       fire16 = go && !mode_m32 && index == 3'd7;
    wire       fire32 = go && mode_m32 && second;
    wire       fire   = fire16 || fire32;
    wire [2:0] rank16 = index == 3'd0 ? 3'd0 : rank_now;

    // M32 lane ranks
    wire [2:0] lane_base = ds_sop ? 3'd0 : rank_now;
    wire [2:0] rank32_0  = lane_base;
    wire [2:0] rank32_1  = rank32_0 + {2'd0, lane_ctrl[0]};
    wire [2:0] rank32_2  = rank32_1 + {2'd0, lane_ctrl[1]};
    wire [2:0] rank32_3  = rank32_2 + {2'd0, lane_ctrl[2]};
    wire [2:0] rank32_4  = rank32_3 + {2'd0, lane_ctrl[3]};
    wire [11:0] rank32   = {rank32_3, rank32_2, rank32_1, rank32_0};

    genvar p;
    genvar j;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire here = go && ds_port == p;

            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    active[p]       <= 1'b0;
                    count[3*p +: 3] <= 3'd0;
                    rank[3*p +: 3]  <= 3'd0;
                end else if (here && !mode_m32) begin
                    active[p]       <= 1'b1;
                    count[3*p +: 3] <= index + 3'd1;
                    rank[3*p +: 3]  <= rank16 + {2'd0, lane_ctrl[3]};
                end else if (here) begin
                    active[p]       <= !second;
                    rank[3*p +: 3]  <= rank32_4;
                end
            end

            for (j = 0; j < 7; j = j + 1) begin : g_slot
                wire load = mode_m32 ? here && second == (j >= 4) : here && index == j;

                // The slot is clocked only in the cycles that load it.
                wire gclk;

                xcdr_cg u_cg (
                    .clk        (clk),
                    .en         (load),
                    .test_en    (test_en),
                    .gclk       (gclk)
                );

                always @(posedge gclk) begin
                    store[448*p+64*j +: 64]   <= lane_code[64*(j%4) +: 64];
                    store_ctrl[7*p+j]         <= lane_ctrl[j%4];
                    store_rank[21*p+3*j +: 3] <= mode_m32 ? rank32[3*(j%4) +: 3] : rank16;
                end
            end
        end
    endgenerate

    // STAGE 1: SLOT SELECTS
    reg [6:0]   held_ctrl;
    reg [20:0]  held_rank;

    always @* begin
        case (ds_port)
            2'd0: begin
                held_ctrl = store_ctrl[6:0];
                held_rank = store_rank[20:0];
            end
            2'd1: begin
                held_ctrl = store_ctrl[13:7];
                held_rank = store_rank[41:21];
            end
            2'd2: begin
                held_ctrl = store_ctrl[20:14];
                held_rank = store_rank[62:42];
            end
            default: begin
                held_ctrl = store_ctrl[27:21];
                held_rank = store_rank[83:63];
            end
        endcase
    end

    wire [7:0]  all_ctrl = mode_m32 ? {lane_ctrl, held_ctrl[3:0]} : {lane_ctrl[3], held_ctrl};
    wire [23:0] all_rank = mode_m32 ? {rank32, held_rank[11:0]} : {rank16, held_rank};
    wire [2:0]  rank_last = all_rank[23:21];
    wire        ctrl_last = all_ctrl[7];

    // Control block i goes to slot rank_i. Data block i goes to slot i - rank_i plus the
    // control count rank_last + ctrl_last, formed by shifting a one-hot rather than adding.
    reg [63:0] select;                  // slot s takes block i when bit 8s+i is set
    reg [7:0]  follow;                  // FC of each block
    reg [7:0]  spread;
    reg [7:0]  gather;
    integer    i;
    integer    s;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            spread = 8'd1 << all_rank[3*i +: 3];
            for (s = 0; s < 8; s = s + 1) begin
                gather[s] = s <= i ? spread[(i-s)%8] : 1'b0;
            end
            gather = gather << rank_last;
            if (ctrl_last) begin
                gather = gather << 1;
            end
            for (s = 0; s < 8; s = s + 1) begin
                select[8*s+i] = all_ctrl[i] ? spread[s] : gather[s];
            end
            if (i == 7) begin
                follow[i] = 1'b0;
            end else begin
                follow[i] = all_ctrl[i] && (ctrl_last || rank_last != all_rank[3*i +: 3] + 3'd1);
            end
        end
    end

    reg        coding;
    reg [1:0]  coding_port;
    reg [63:0] coding_select;
    reg [7:0]  coding_follow;
    reg        coding_data;             // flag F
    reg [63:0] coding_last;             // block 7

    always @(posedge clk) begin
        coding        <= !rst && fire;
        coding_port   <= ds_port;
        coding_select <= select;
        coding_follow <= follow;
        coding_data   <= rank_last == 3'd0 && !ctrl_last;
        coding_last   <= lane_code[255:192];
    end

    // STAGE 2: SLOT MUX
    reg [447:0] coding_held;

    always @* begin
        case (coding_port)
            2'd0:    coding_held = store[447:0];
            2'd1:    coding_held = store[895:448];
            2'd2:    coding_held = store[1343:896];
            default: coding_held = store[1791:1344];
        endcase
    end

    wire [511:0] joined = {coding_last, coding_held};
    wire [511:0] blocks;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_block
            assign blocks[64*a +: 64] = {joined[64*a+1 +: 63], joined[64*a] | coding_follow[a]};
        end
    endgenerate

    reg  [511:0] slots;
    integer      slot_number;
    integer      block_number;

    always @* begin
        slots = 512'd0;
        for (slot_number = 0; slot_number < 8; slot_number = slot_number + 1) begin
            for (block_number = 0; block_number < 8; block_number = block_number + 1) begin
                if (coding_select[8*slot_number+block_number]) begin
                    slots[64*slot_number +: 64] = slots[64*slot_number +: 64] | blocks[64*block_number +: 64];
                end
            end
        end
    end

    always @(posedge clk) begin
        sb_valid <= !rst && coding;
        sb_port  <= coding_port;
        sb_data  <= {slots, coding_data};
    end

endmodule
