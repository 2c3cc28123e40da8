// Ingress gearbox: places superblocks in line frames and writes them to the ingress queues.
module ig_gear (
    input  wire         clk,
    input  wire         rst,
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

    // WRITE SEQUENCE
    // The superblock shifts down one word per write, and the top 15 bits of
    // each word written fill the low bits of the next.
    reg         busy;
    reg [2:0]   step;
    reg [1:0]   port;
    reg [3:0]   shift;                  // k of the superblock being written
    reg [512:0] rest;
    reg [14:0]  spill;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            step <= 3'd0;
        end else if (accept) begin
            busy <= 1'b1;
            step <= 3'd0;
        end else if (busy) begin
            busy <= (step != 3'd4);
            step <= step + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            port  <= sb_port;
            shift <= count_now;
            rest  <= sb_data;
            spill <= 15'd0;
        end else if (busy) begin
            rest  <= {128'd0, rest[512:128]};
            spill <= rest[127:113];
        end
    end

    // QUEUE WRITE
    wire [142:0] window  = {rest[127:0], spill};
    wire [127:0] low_bits;              // bits 0 to k-1 of a word
    wire         first   = (step == 3'd0);
    wire         last    = (step == 3'd4);

    assign low_bits = ~({128{1'b1}} << shift);

    assign igf_wen     = busy && port_en[port];
    assign igf_wport   = port;
    assign igf_wdata   = window[{4'd0, ~shift} +: 128];
    assign igf_wsof    = first && (shift == 4'd0);
    assign igf_wcommit = !last || (shift == 4'd15);

    // Word 64 after superblock 15 is written whole so its pad reads as zero.
    assign igf_wmask = first                 ? ~low_bits :
                       !last                 ? {128{1'b1}} :
                       (shift == 4'd15)      ? {128{1'b1}} :
                                               {low_bits[126:0], 1'b1};

endmodule
