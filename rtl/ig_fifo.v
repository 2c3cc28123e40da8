// Ingress queues: four 32-word queues written on the core clock and read on clk_odu.
module ig_fifo (
    input  wire         wclk,
    input  wire         wrst,
    input  wire [3:0]   wport_en,
    input  wire         wen,
    input  wire [1:0]   wport,
    input  wire [127:0] wdata,
    input  wire [127:0] wmask,
    input  wire         wsof,
    input  wire         wcommit,
    output reg  [3:0]   room,
    input  wire         rclk,
    input  wire         rrst,
    input  wire [3:0]   rport_en,
    output wire [3:0]   avail,
    input  wire         ren,
    input  wire [1:0]   rport,
    output wire [127:0] rdata,
    output reg          rsof,
    output wire         mem_wen,
    output wire [6:0]   mem_waddr,
    output wire [127:0] mem_wdata,
    output wire [127:0] mem_wmask,
    output wire         mem_ren,
    output wire [6:0]   mem_raddr,
    input  wire [127:0] mem_rdata
);

    // POINTERS
    reg  [23:0]  tail;                  // committed tail, 6 bits a port
    reg  [23:0]  tail_gray;
    reg  [23:0]  head_seen;             // head of the read side, binary
    wire [23:0]  head_gray_sync;
    reg  [23:0]  head;
    reg  [23:0]  head_gray;
    wire [23:0]  tail_gray_sync;
    reg  [127:0] mark;                  // frame mark of every entry

    // WRITE SIDE, CORE CLOCK

    xcdr_sync2 #(
        .WIDTH      (24)
    ) u_head_sync (
        .clk        (wclk),
        .d          (head_gray),
        .q          (head_gray_sync)
    );

    assign mem_wen   = wen && wport_en[wport];
    assign mem_waddr = {wport, tail[6*wport +: 5]};
    assign mem_wdata = wdata;
    assign mem_wmask = wmask;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_write
            wire [5:0] tail_next = tail[6*p +: 6] + 6'd1;
            wire [5:0] used      = tail[6*p +: 6] - head_seen[6*p +: 6];
            wire [5:0] gray      = head_gray_sync[6*p +: 6];
            wire [5:0] binary    = {^gray[5:5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray[5:0]};

            // room resets to the value of an empty queue, because ig_gear may hand over a
            // superblock in the first cycle after any reset of this side.
            always @(posedge wclk) begin
                if (wrst || !wport_en[p]) begin
                    tail[6*p +: 6]      <= 6'd0;
                    tail_gray[6*p +: 6] <= 6'd0;
                    head_seen[6*p +: 6] <= 6'd0;
                    room[p]             <= 1'b1;
                end else begin
                    if (mem_wen && wcommit && (wport == p)) begin
                        tail[6*p +: 6]      <= tail_next;
                        tail_gray[6*p +: 6] <= tail_next ^ (tail_next >> 1);
                    end
                    head_seen[6*p +: 6] <= binary;
                    room[p]             <= (used <= 6'd27);
                end
            end
        end
    endgenerate

    always @(posedge wclk) begin
        if (mem_wen) begin
            mark[mem_waddr] <= wsof;
        end
    end

    // READ SIDE, CLK_ODU
    // The mark of an entry is read on clk_odu only after its tail has crossed,
    // so the flop is stable when sampled.
    xcdr_sync2 #(
        .WIDTH      (24)
    ) u_tail_sync (
        .clk        (rclk),
        .d          (tail_gray),
        .q          (tail_gray_sync)
    );

    assign mem_ren   = ren;
    assign mem_raddr = {rport, head[6*rport +: 5]};
    assign rdata     = mem_rdata;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_read
            wire [5:0] head_next = head[6*p +: 6] + 6'd1;

            assign avail[p] = (tail_gray_sync[6*p +: 6] != head_gray[6*p +: 6]);

            always @(posedge rclk) begin
                if (rrst || !rport_en[p]) begin
                    head[6*p +: 6]      <= 6'd0;
                    head_gray[6*p +: 6] <= 6'd0;
                end else if (ren && (rport == p)) begin
                    head[6*p +: 6]      <= head_next;
                    head_gray[6*p +: 6] <= head_next ^ (head_next >> 1);
                end
            end
        end
    endgenerate

    // rsof has no reset. ln_tx keeps a landed word through the read-side reset of a
    // change or restart, and its frame mark must stay with it.
    always @(posedge rclk) begin
        if (ren) begin
            rsof <= mark[mem_raddr];
        end
    end

endmodule
