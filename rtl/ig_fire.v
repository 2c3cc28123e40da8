// Fire-code decoder and codeword lock of the four M16 ports.
module ig_fire #(
    parameter TRAP_PAR = 48
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,
    input  wire [3:0]  port_en,
    input  wire        w16_valid,
    input  wire [1:0]  w16_port,
    input  wire [65:0] w16_data,
    output wire        fc_valid,
    output wire [1:0]  fc_port,
    output wire        fc_sop,
    output wire [65:0] fc_block,
    output wire [3:0]  locked,
    output wire [3:0]  ev_corr,
    output wire [3:0]  ev_uncorr
);

    // LOCK AND SLIP
    wire         al_valid;
    wire [1:0]   al_port;
    wire [65:0]  al_data;
    wire [5:0]   al_addr;
    wire         al_restart;
    wire         al_old;
    wire         hunt_en;
    wire [1:0]   hunt_port;
    wire [5:0]   hunt_addr;
    wire [127:0] syn_all;
    wire [3:0]   cw_final;
    wire         cw_half;
    wire         cw_first;
    wire [3:0]   res_done;
    wire [3:0]   res_corr;
    wire [3:0]   res_unc;

    ig_lock u_lock (
        .clk        (clk),
        .rst        (rst),
        .por        (por),
        .port_en    (port_en),
        .w16_valid  (w16_valid),
        .w16_port   (w16_port),
        .w16_data   (w16_data),
        .al_valid   (al_valid),
        .al_port    (al_port),
        .al_data    (al_data),
        .al_addr    (al_addr),
        .al_restart (al_restart),
        .al_old     (al_old),
        .hunt_en    (hunt_en),
        .hunt_port  (hunt_port),
        .hunt_addr  (hunt_addr),
        .syn_all    (syn_all),
        .cw_final   (cw_final),
        .cw_half    (cw_half),
        .cw_first   (cw_first),
        .res_done   (res_done),
        .res_unc    (res_unc),
        .locked     (locked)
    );

    // SYNDROME
    wire [65:0] rd_word;

    ig_syn u_syn (
        .clk        (clk),
        .al_valid   (al_valid),
        .al_port    (al_port),
        .al_data    (al_data),
        .al_restart (al_restart),
        .al_old     (al_old),
        .old_word   (rd_word),
        .syn_all    (syn_all)
    );

    // CODEWORD BUFFER
    wire         corr_en;
    wire [1:0]   corr_port;
    wire [5:0]   corr_addr;
    wire [2:0]   mem_wen;
    wire [6:0]   mem_waddr;
    wire [191:0] mem_wdata;
    wire [191:0] mem_wmask;
    wire [2:0]   mem_ren;
    wire [6:0]   mem_raddr;
    wire [131:0] mem_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [59:0]  spare_rdata;              // bits 132 to 191 of an entry are not used
    /* verilator lint_on UNUSEDSIGNAL */

    ig_cwb u_cwb (
        .clk        (clk),
        .wr_en      (al_valid),
        .wr_port    (al_port),
        .wr_addr    (al_addr),
        .wr_word    (al_data),
        .hunt_en    (hunt_en),
        .hunt_port  (hunt_port),
        .hunt_addr  (hunt_addr),
        .corr_en    (corr_en),
        .corr_port  (corr_port),
        .corr_addr  (corr_addr),
        .rd_word    (rd_word),
        .mem_wen    (mem_wen),
        .mem_waddr  (mem_waddr),
        .mem_wdata  (mem_wdata),
        .mem_wmask  (mem_wmask),
        .mem_ren    (mem_ren),
        .mem_raddr  (mem_raddr),
        .mem_rdata  (mem_rdata)
    );

    xcdr_rf128x64 u_cwb0 (
        .wclk       (clk),
        .wen        (mem_wen[0]),
        .waddr      (mem_waddr),
        .wdata      (mem_wdata[63:0]),
        .wmask      (mem_wmask[63:0]),
        .rclk       (clk),
        .ren        (mem_ren[0]),
        .raddr      (mem_raddr),
        .rdata      (mem_rdata[63:0])
    );

    xcdr_rf128x64 u_cwb1 (
        .wclk       (clk),
        .wen        (mem_wen[1]),
        .waddr      (mem_waddr),
        .wdata      (mem_wdata[127:64]),
        .wmask      (mem_wmask[127:64]),
        .rclk       (clk),
        .ren        (mem_ren[1]),
        .raddr      (mem_raddr),
        .rdata      (mem_rdata[127:64])
    );

    xcdr_rf128x64 u_cwb2 (
        .wclk       (clk),
        .wen        (mem_wen[2]),
        .waddr      (mem_waddr),
        .wdata      (mem_wdata[191:128]),
        .wmask      (mem_wmask[191:128]),
        .rclk       (clk),
        .ren        (mem_ren[2]),
        .raddr      (mem_raddr),
        .rdata      ({spare_rdata, mem_rdata[131:128]})
    );

    // TRAPPERS
    wire [3:0]  trap_start;
    wire [3:0]  trap_half;
    wire [3:0]  trap_first;
    wire [19:0] res_word;
    wire [27:0] res_bit;
    wire [43:0] res_pattern;

    ig_trap #(
        .TRAP_PAR   (TRAP_PAR)
    ) u_trap0 (
        .clk        (clk),
        .rst        (rst),
        .en         (port_en[0]),
        .load       (cw_final[0]),
        .syn        (syn_all[31:0]),
        .half       (cw_half),
        .first      (cw_first),
        .start      (trap_start[0]),
        .cw_half    (trap_half[0]),
        .cw_first   (trap_first[0]),
        .done       (res_done[0]),
        .res_corr   (res_corr[0]),
        .res_unc    (res_unc[0]),
        .res_word   (res_word[4:0]),
        .res_bit    (res_bit[6:0]),
        .res_pattern(res_pattern[10:0])
    );

    ig_trap #(
        .TRAP_PAR   (TRAP_PAR)
    ) u_trap1 (
        .clk        (clk),
        .rst        (rst),
        .en         (port_en[1]),
        .load       (cw_final[1]),
        .syn        (syn_all[63:32]),
        .half       (cw_half),
        .first      (cw_first),
        .start      (trap_start[1]),
        .cw_half    (trap_half[1]),
        .cw_first   (trap_first[1]),
        .done       (res_done[1]),
        .res_corr   (res_corr[1]),
        .res_unc    (res_unc[1]),
        .res_word   (res_word[9:5]),
        .res_bit    (res_bit[13:7]),
        .res_pattern(res_pattern[21:11])
    );

    ig_trap #(
        .TRAP_PAR   (TRAP_PAR)
    ) u_trap2 (
        .clk        (clk),
        .rst        (rst),
        .en         (port_en[2]),
        .load       (cw_final[2]),
        .syn        (syn_all[95:64]),
        .half       (cw_half),
        .first      (cw_first),
        .start      (trap_start[2]),
        .cw_half    (trap_half[2]),
        .cw_first   (trap_first[2]),
        .done       (res_done[2]),
        .res_corr   (res_corr[2]),
        .res_unc    (res_unc[2]),
        .res_word   (res_word[14:10]),
        .res_bit    (res_bit[20:14]),
        .res_pattern(res_pattern[32:22])
    );

    ig_trap #(
        .TRAP_PAR   (TRAP_PAR)
    ) u_trap3 (
        .clk        (clk),
        .rst        (rst),
        .en         (port_en[3]),
        .load       (cw_final[3]),
        .syn        (syn_all[127:96]),
        .half       (cw_half),
        .first      (cw_first),
        .start      (trap_start[3]),
        .cw_half    (trap_half[3]),
        .cw_first   (trap_first[3]),
        .done       (res_done[3]),
        .res_corr   (res_corr[3]),
        .res_unc    (res_unc[3]),
        .res_word   (res_word[19:15]),
        .res_bit    (res_bit[27:21]),
        .res_pattern(res_pattern[43:33])
    );

    // CORRECTION
    ig_corr u_corr (
        .clk        (clk),
        .rst        (rst),
        .port_en    (port_en),
        .w16_valid  (w16_valid),
        .w16_port   (w16_port),
        .trap_start (trap_start),
        .cw_half    (trap_half),
        .cw_first   (trap_first),
        .res_corr   (res_corr),
        .res_unc    (res_unc),
        .res_word   (res_word),
        .res_bit    (res_bit),
        .res_pattern(res_pattern),
        .rd_en      (corr_en),
        .rd_port    (corr_port),
        .rd_addr    (corr_addr),
        .rd_word    (rd_word),
        .fc_valid   (fc_valid),
        .fc_port    (fc_port),
        .fc_sop     (fc_sop),
        .fc_block   (fc_block),
        .ev_corr    (ev_corr),
        .ev_uncorr  (ev_uncorr)
    );

endmodule
