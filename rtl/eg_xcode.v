// Egress calendar and superblock play-out as 66b or 257b blocks.
module eg_xcode (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,        // clock gate test enable
    input  wire         line_rst,
    input  wire         mode_m32,
    input  wire [3:0]   port_en,
    input  wire [3:0]   egs_ready,
    output wire         egs_take,
    output wire [1:0]   egs_port,
    input  wire [512:0] egs_data,
    output reg          ex_valid,
    output reg  [1:0]   ex_port,
    output reg          ex_sop,
    output reg  [256:0] ex_data,
    output reg  [3:0]   ev_underrun
);

    // BLOCK TYPES
    localparam [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b01};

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

    // CALENDAR
    // M16: cycle c serves port c. M32: cycle c serves port c mod 2, and cycles 0 to 7
    // carry block c/2 of that port's 257b block.
    reg  [3:0] calendar;
    wire [1:0] port0    = mode_m32 ? {1'b0, calendar[0]} : calendar[1:0];
    wire [1:0] part0    = calendar[2:1];
    wire       carries0 = !mode_m32 || !calendar[3];

    always @(posedge clk) begin
        if (rst) begin
            calendar <= 4'd0;
        end else if (mode_m32 ? calendar == 4'd9 : calendar == 4'd3) begin
            calendar <= 4'd0;
        end else begin
            calendar <= calendar + 4'd1;
        end
    end

    // PLAY-OUT STATE
    reg [3:0]    started;               // first superblock taken
    reg [3:0]    idle;                  // current superblock is idle fill
    reg [3:0]    fresh;                 // next unit starts the stream
    reg [1:0]    in_unit;               // M32 unit under way
    reg [11:0]   next;                  // next block of the superblock, 3 bits a port
    reg [2051:0] held;                  // current superblock, 513 bits a port

    wire [2:0] next0  = next[3*port0 +: 3];
    wire [2:0] index0 = mode_m32 ? {next0[2], part0} : next0;
    wire       unit0  = !mode_m32 || part0 == 2'd0;
    wire       valid0 = carries0 && port_en[port0] && (unit0 || in_unit[port0[0]]);

    // STAGE 0: CONTROL CHAIN
    // The control blocks lead the superblock, each FC bit extending the chain by one.
    reg [512:0] held0;

    always @* begin
        case (port0)
            2'd0:    held0 = held[512:0];
            2'd1:    held0 = held[1025:513];
            2'd2:    held0 = held[1538:1026];
            default: held0 = held[2051:1539];
        endcase
    end

    reg [7:0] chain;
    reg [7:0] hit;                      // control block at this position
    reg [7:0] later;                    // control block at a later position
    integer   k;

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            if (k == 0) begin
                chain[k] = !held0[0];
            end else begin
                chain[k] = chain[k-1] && held0[64*k-63];
            end
            hit[k]   = chain[k] && held0[64*k+2 +: 3] == index0;
            later[k] = chain[k] && held0[64*k+2 +: 3] > index0;
        end
    end

    reg       valid1;
    reg [1:0] port1;
    reg [2:0] index1;
    reg       idle1;
    reg       sop1;
    reg [7:0] hit1;
    reg [7:0] later1;

    always @(posedge clk) begin
        valid1 <= !rst && valid0;
        port1  <= port0;
        index1 <= index0;
        idle1  <= idle[port0];
        sop1   <= fresh[port0] && unit0;
        hit1   <= hit;
        later1 <= later;
    end

    // STAGE 1: SOURCE SLOT
    // A data block sits after every control block with a later position.
    reg [2:0] behind;
    integer   m;

    always @* begin
        behind = 3'd0;
        for (m = 0; m < 8; m = m + 1) begin
            behind = behind + {2'd0, later1[m]};
        end
    end

    wire [2:0]  data_slot = index1 + behind;
    wire        control1  = |hit1;
    wire [7:0]  source1   = control1 ? hit1 : 8'd1 << data_slot;
    wire [31:0] pick1     = {{8{port1 == 2'd3}}, {8{port1 == 2'd2}}, {8{port1 == 2'd1}}, {8{port1 == 2'd0}}} &
                            {4{source1}};

    reg        valid2;
    reg [1:0]  port2;
    reg [2:0]  index2;
    reg        idle2;
    reg        sop2;
    reg        control2;
    reg [31:0] pick2;

    always @(posedge clk) begin
        valid2   <= !rst && valid1;
        port2    <= port1;
        index2   <= index1;
        idle2    <= idle1;
        sop2     <= sop1;
        control2 <= control1;
        pick2    <= pick1;
    end

    // STAGE 2: SLOT READ
    reg [63:0] word2;
    integer    n;

    always @* begin
        word2 = 64'd0;
        for (n = 0; n < 32; n = n + 1) begin
            if (pick2[n]) begin
                word2 = word2 | held[513*(n/8)+64*(n%8)+1 +: 64];
            end
        end
    end

    // The payload above the type byte is the same for data and control blocks.
    wire [3:0]  high2  = word2[7:4];
    wire [7:0]  byte2  = control2 ? {high2, type_low(high2)} : word2[7:0];
    wire [65:0] block2 = idle2 ? IDLE_BLOCK : {word2[63:8], byte2, control2 ? 2'b01 : 2'b10};

    // TAKE
    // The next superblock is taken while the last block of the current one reads it,
    // and a port that has not started takes at the end of any unit.
    wire unit_end2 = !mode_m32 || index2[1:0] == 2'd3;
    wire due2      = valid2 && unit_end2 && (index2 == 3'd7 || !started[port2]);
    wire live2     = due2 && port_en[port2] && !line_rst && !rst;

    assign egs_take = live2 && egs_ready[port2];
    assign egs_port = port2;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire serve = valid0 && port0 == p;
            wire due   = live2 && port2 == p;

            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    fresh[p] <= 1'b1;
                end else if (serve && unit0) begin
                    fresh[p] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst || line_rst || !port_en[p]) begin
                    started[p]      <= 1'b0;
                    idle[p]         <= 1'b1;
                    next[3*p +: 3]  <= 3'd0;
                end else if (due && egs_ready[p]) begin
                    started[p]      <= 1'b1;
                    idle[p]         <= 1'b0;
                    next[3*p +: 3]  <= 3'd0;
                end else begin
                    if (due) begin
                        idle[p] <= 1'b1;
                    end
                    if (serve) begin
                        next[3*p +: 3] <= index0 + 3'd1;
                    end
                end
                ev_underrun[p] <= due && !egs_ready[p] && started[p];
            end

            // The port's superblock is clocked only in the cycles that take a new one.
            wire held_gclk;

            xcdr_cg u_held_cg (
                .clk        (clk),
                .en         (egs_take && port2 == p),
                .test_en    (test_en),
                .gclk       (held_gclk)
            );

            always @(posedge held_gclk) begin
                held[513*p +: 513] <= egs_data;
            end
        end

        for (p = 0; p < 2; p = p + 1) begin : g_unit
            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    in_unit[p] <= 1'b0;
                end else if (mode_m32 && valid0 && port0 == p) begin
                    in_unit[p] <= part0 != 2'd3;
                end
            end
        end
    endgenerate

    reg        valid3;
    reg [1:0]  port3;
    reg [1:0]  part3;
    reg        sop3;
    reg [65:0] block3;

    always @(posedge clk) begin
        valid3 <= !rst && valid2;
        port3  <= port2;
        part3  <= index2[1:0];
        sop3   <= sop2;
        block3 <= block2;
    end

    // STAGE 3: 257B CODER
    // The first control block drops the lower nibble of its type, so every bit after it
    // moves down by four.
    reg [395:0] unit;                   // blocks 0 to 2 of the unit, 198 bits a port
    reg [1:0]   unit_sop;

    wire [197:0] unit3 = port3[0] ? unit[395:198] : unit[197:0];
    wire [263:0] four  = {block3, unit3};
    wire [3:0]   data3 = {four[199:198] == 2'b10, four[133:132] == 2'b10, four[67:66] == 2'b10, four[1:0] == 2'b10};
    wire [255:0] body3 = {four[263:200], four[197:134], four[131:68], four[65:2]};
    reg  [1:0]   first3;

    always @* begin
        casez (data3)
            4'b???0: first3 = 2'd0;
            4'b??01: first3 = 2'd1;
            4'b?011: first3 = 2'd2;
            default: first3 = 2'd3;
        endcase
    end

    wire [255:0] coded3;

    genvar q;
    generate
        for (q = 0; q < 252; q = q + 1) begin : g_code
            assign coded3[q+4] = q < 64 * first3 ? body3[q] : body3[q+4];
        end
    endgenerate

    assign coded3[3:0] = data3;

    wire         unit_last = part3 == 2'd3;
    wire [256:0] block257  = data3 == 4'hF ? {body3, 1'b1} : {coded3, 1'b0};

    genvar j;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_store
            wire here = mode_m32 && valid3 && port3 == p;

            for (j = 0; j < 3; j = j + 1) begin : g_block
                // The unit's block is clocked only in the cycles that load it.
                wire gclk;

                xcdr_cg u_cg (
                    .clk        (clk),
                    .en         (here && part3 == j),
                    .test_en    (test_en),
                    .gclk       (gclk)
                );

                always @(posedge gclk) begin
                    unit[198*p+66*j +: 66] <= block3;
                end
            end

            always @(posedge clk) begin
                if (here && part3 == 2'd0) begin
                    unit_sop[p] <= sop3;
                end
            end
        end
    endgenerate

    // OUTPUT
    always @(posedge clk) begin
        ex_valid <= !rst && valid3 && (!mode_m32 || unit_last);
        ex_port  <= port3;
        ex_sop   <= mode_m32 ? unit_sop[port3[0]] : sop3;
        ex_data  <= mode_m32 ? block257 : {191'd0, block3};
    end

endmodule
