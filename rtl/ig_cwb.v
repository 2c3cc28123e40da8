// Codeword buffer control: two 66-bit words per entry across three register-file macros.
module ig_cwb (
    input  wire         clk,

    input  wire         wr_en,
    input  wire [1:0]   wr_port,
    input  wire [5:0]   wr_addr,
    input  wire [65:0]  wr_word,

    input  wire         hunt_en,
    input  wire [1:0]   hunt_port,
    input  wire [5:0]   hunt_addr,
    input  wire         corr_en,
    input  wire [1:0]   corr_port,
    input  wire [5:0]   corr_addr,
    output wire [65:0]  rd_word,

    output wire [2:0]   mem_wen,
    output wire [6:0]   mem_waddr,
    output wire [191:0] mem_wdata,
    output wire [191:0] mem_wmask,
    output wire [2:0]   mem_ren,
    output wire [6:0]   mem_raddr,
    input  wire [131:0] mem_rdata
);

    // WRITE
    // Word 2k of a port's ring takes bits 0 to 65 of entry k and word 2k+1 bits 66 to 131.
    wire wr_lane = wr_addr[0];

    assign mem_wen   = {wr_en & wr_lane, wr_en, wr_en & ~wr_lane};
    assign mem_waddr = {wr_port, wr_addr[5:1]};
    assign mem_wdata = {60'd0, wr_word, wr_word};
    assign mem_wmask = {60'd0, {66{wr_lane}}, {66{~wr_lane}}};

    // READ
    // The decoder's read wins a shared slot. A port that has just lost lock needs no hunt read
    // until its last codeword has been read out, so the two do not meet in calendar order.
    wire       rd_en   = corr_en | hunt_en;
    wire [1:0] rd_port = corr_en ? corr_port : hunt_port;
    wire [5:0] rd_addr = corr_en ? corr_addr : hunt_addr;
    wire       rd_lane = rd_addr[0];
    reg        lane;

    assign mem_ren   = {rd_en & rd_lane, rd_en, rd_en & ~rd_lane};
    assign mem_raddr = {rd_port, rd_addr[5:1]};

    always @(posedge clk) begin
        if (rd_en) begin
            lane <= rd_lane;
        end
    end

    assign rd_word = lane ? mem_rdata[131:66] : mem_rdata[65:0];

endmodule
