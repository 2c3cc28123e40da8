// Ingress gearbox: places superblocks in line frames and writes them to the ingress queues.
module ig_gear (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_en,        // clock gate test enable
    input  wire [3:0]   port_en,
    input  wire         sb_valid,
    input  wire [1:0]   sb_port,
    input  wire [512:0] sb_data,
    input  wire [3:0]   igf_room,
    output wire         igf_wen,
    output wire [1:0]   igf_wport,
    output wire [127:0] igf_wdata,
    output wire [127:0] igf_wmask,
    output wire         igf_wsof,
    output wire         igf_wcommit,
    output reg  [3:0]   ev_frdrop
);

    // FRAME POSITION PER PORT
    reg [15:0] sb_count;                // superblock number k, 4 bits a port
    reg [3:0]  cut;                     // rest of the frame is dropped

    wire [3:0] count_now = sb_count[4*sb_port +: 4];
    wire       room_now  = igf_room[sb_port];
    wire       open_now  = (count_now == 4'd0) || !cut[sb_port];
    wire       accept    = sb_valid && port_en[sb_port] && open_now && room_now;
    wire       refuse    = sb_valid && port_en[sb_port] && open_now && !room_now;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire here = sb_valid && (sb_port == p);

            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    sb_count[4*p +: 4] <= 4'd0;
                    cut[p]             <= 1'b0;
                    ev_frdrop[p]       <= 1'b0;
                end else begin
                    ev_frdrop[p] <= here && refuse;
                    if (here) begin
                        sb_count[4*p +: 4] <= count_now + 4'd1;
                        if (accept) begin
                            cut[p] <= 1'b0;
                        end else if (refuse) begin
                            cut[p] <= 1'b1;
                        end
                    end
                end
            end
        end
    endgenerate

    // PORT BUFFERS
    // Superblocks of different ports can finish one cycle apart, so each port keeps its own
    // until all five writes are done. A superblock is stored already shifted up by k bits,
    // and the buffer moves down one word per write.
    wire [527:0] placed = {15'd0, sb_data} << count_now;

    reg [2111:0] rest;                  // 528 bits a port
    reg [15:0]   shift;                 // k, 4 bits a port
    reg [11:0]   step;                  // next write 0 to 4, 3 bits a port
    reg [3:0]    pending;

    // TURN
    // A fresh superblock writes first, because its first word holds the oldest client bits.
    // The other writes take turns in port order.
    reg  [1:0] last;
    reg  [1:0] pick;
    reg  [1:0] candidate;
    reg  [3:0] fresh;
    integer    n;

    always @* begin
        for (n = 0; n < 4; n = n + 1) begin
            fresh[n] = pending[n] && (step[3*n +: 3] == 3'd0);
        end
        pick = last;
        for (n = 4; n >= 1; n = n - 1) begin
            candidate = last + n[1:0];
            if (pending[candidate]) begin
                pick = candidate;
            end
        end
        for (n = 3; n >= 0; n = n - 1) begin
            if (fresh[n]) begin
                pick = n[1:0];
            end
        end
    end

    wire       write     = pending[pick];
    wire [2:0] step_now  = step[3*pick +: 3];
    wire [3:0] shift_now = shift[4*pick +: 4];

    always @(posedge clk) begin
        if (rst) begin
            last <= 2'd0;
        end else if (write) begin
            last <= pick;
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_buffer
            wire load = accept && (sb_port == p);
            wire move = write && (pick == p);

            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    pending[p] <= 1'b0;
                end else if (load) begin
                    pending[p] <= 1'b1;
                end else if (move && (step[3*p +: 3] == 3'd4)) begin
                    pending[p] <= 1'b0;
                end
            end

            // The port's buffer is clocked only in the cycles that load or move it.
            wire gclk;

            xcdr_cg u_cg (
                .clk        (clk),
                .en         (load || move),
                .test_en    (test_en),
                .gclk       (gclk)
            );

            always @(posedge gclk) begin
                if (load) begin
                    rest[528*p +: 528] <= placed;
                    shift[4*p +: 4]    <= count_now;
                    step[3*p +: 3]     <= 3'd0;
                end else begin
                    rest[528*p +: 528] <= {128'd0, rest[528*p+128 +: 400]};
                    step[3*p +: 3]     <= step[3*p +: 3] + 3'd1;
                end
            end
        end
    endgenerate

    // QUEUE WRITE
    wire [127:0] low_bits;              // bits 0 to k-1 of a word
    wire         first      = (step_now == 3'd0);
    wire         final_word = (step_now == 3'd4);

    assign low_bits = ~({128{1'b1}} << shift_now);

    assign igf_wen     = write && port_en[pick];
    assign igf_wport   = pick;
    assign igf_wdata   = rest[528*pick +: 128];
    assign igf_wsof    = first && (shift_now == 4'd0);
    assign igf_wcommit = !final_word || (shift_now == 4'd15);

    // Word 64 after superblock 15 is written whole so its pad reads as zero.
    assign igf_wmask = first                ? ~low_bits :
                       !final_word          ? {128{1'b1}} :
                       (shift_now == 4'd15) ? {128{1'b1}} :
                                              {low_bits[126:0], 1'b1};

endmodule
