// Sausalito-XCDR: 16GFC/32GFC transcoder with Fire-code FEC termination.
module xcdr #(
    parameter TRAP_PAR = 40
) (
    input  wire         clk_fc16,
    input  wire         clk_fc32,
    input  wire         clk_odu,
    input  wire         scan_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    input  wire [65:0]  cl_rx_data,
    input  wire [1:0]   cl_rx_tag,
    input  wire         cl_rx_valid,
    output wire [65:0]  cl_tx_data,
    output wire [1:0]   cl_tx_tag,
    output wire         cl_tx_valid,

    output wire [127:0] ln_tx_data,
    output wire [2:0]   ln_tx_tag,
    output wire         ln_tx_sof,
    output wire         ln_tx_valid,
    input  wire         ln_tx_ready,
    input  wire [127:0] ln_rx_data,
    input  wire [2:0]   ln_rx_tag,
    input  wire         ln_rx_sof,
    input  wire         ln_rx_valid,
    output wire [7:0]   ln_rx_ready
);

    // CLOCKS
    wire clk_core_free;
    wire clk_core;
    wire clk_fire;
    wire clk_line;
    wire root_en;
    wire fire_en;
    wire mux_sel_m32;
    wire mux_on_m16;
    wire mux_on_m32;

    ck_mux u_ck_mux (
        .clk_fc16   (clk_fc16),
        .clk_fc32   (clk_fc32),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .rst_n      (rst_n),
        .sel_m32    (mux_sel_m32),
        .clk_out    (clk_core_free),
        .on_m16     (mux_on_m16),
        .on_m32     (mux_on_m32)
    );

    xcdr_cg u_root_cg (
        .clk        (clk_core_free),
        .en         (root_en),
        .test_en    (scan_mode),
        .gclk       (clk_core)
    );

    xcdr_cg u_fire_cg (
        .clk        (clk_core),
        .en         (fire_en),
        .test_en    (scan_mode),
        .gclk       (clk_fire)
    );

    // The store gates of the per-port units take the scan enable as their test enable, so
    // that every flop behind them shifts. In capture they follow their load conditions, and a
    // store that is not loaded keeps its value, as the hold mux of release 1.0 kept it.
    wire gate_te = scan_en & scan_mode;

    xcdr_dft_ckmux u_odu_dft (
        .clk_func   (clk_odu),
        .clk_test   (scan_clk),
        .test_mode  (scan_mode),
        .clk_out    (clk_line)
    );

    // CORE CONTROL, UNGATED BRANCH
    wire       mc_core_rst;
    wire       mc_line_rst;
    wire       mc_mode_m32;
    wire       mc_fire_on;
    wire [3:0] mc_port_en;
    wire       mc_busy;
    wire       snap_pend;
    wire       core_rst;
    wire       core_por;
    wire       core_line_rst;
    wire       core_rel;
    wire       mode_m32;
    wire [3:0] port_en;
    wire       line_rst;

    core_ctl u_core_ctl (
        .clk        (clk_core_free),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .mc_core_rst(mc_core_rst),
        .mc_line_rst(mc_line_rst),
        .mc_mode_m32(mc_mode_m32),
        .mc_fire_on (mc_fire_on),
        .mc_port_en (mc_port_en),
        .mc_busy    (mc_busy),
        .snap_pend  (snap_pend),
        .root_en    (root_en),
        .fire_en    (fire_en),
        .core_por   (core_por),
        .core_rst   (core_rst),
        .line_rst   (core_line_rst),
        .core_rel   (core_rel),
        .mode_m32   (mode_m32),
        .port_en    (port_en)
    );

    // INGRESS, CORE
    wire         w16_valid;
    wire [1:0]   w16_port;
    wire [65:0]  w16_data;
    wire         b32_valid;
    wire         b32_port;
    wire [256:0] b32_data;
    wire [1:0]   m32_aligned;
    wire         ev_realign;

    ig_in u_ig_in (
        .clk        (clk_core),
        .rst        (core_rst),
        .mode_m32   (mode_m32),
        .port_en    (port_en),
        .cl_rx_data (cl_rx_data),
        .cl_rx_tag  (cl_rx_tag),
        .cl_rx_valid(cl_rx_valid),
        .w16_valid  (w16_valid),
        .w16_port   (w16_port),
        .w16_data   (w16_data),
        .b32_valid  (b32_valid),
        .b32_port   (b32_port),
        .b32_data   (b32_data),
        .aligned    (m32_aligned),
        .ev_realign (ev_realign)
    );

    wire        fc_valid;
    wire [1:0]  fc_port;
    wire        fc_sop;
    wire [65:0] fc_block;
    wire [3:0]  fc_locked;
    wire [3:0]  ev_corr;
    wire [3:0]  ev_uncorr;

    ig_fire #(
        .TRAP_PAR   (TRAP_PAR)
    ) u_ig_fire (
        .clk        (clk_fire),
        .rst        (core_rst),
        .por        (core_por),
        .port_en    (port_en),
        .w16_valid  (w16_valid),
        .w16_port   (w16_port),
        .w16_data   (w16_data),
        .fc_valid   (fc_valid),
        .fc_port    (fc_port),
        .fc_sop     (fc_sop),
        .fc_block   (fc_block),
        .locked     (fc_locked),
        .ev_corr    (ev_corr),
        .ev_uncorr  (ev_uncorr)
    );

    wire         ds_valid;
    wire [1:0]   ds_port;
    wire         ds_sop;
    wire         ds_err;
    wire [256:0] ds_data;

    ig_dscr u_ig_dscr (
        .clk        (clk_core),
        .rst        (core_rst),
        .mode_m32   (mode_m32),
        .port_en    (port_en),
        .fc_valid   (fc_valid),
        .fc_port    (fc_port),
        .fc_sop     (fc_sop),
        .fc_block   (fc_block),
        .b32_valid  (b32_valid),
        .b32_port   (b32_port),
        .b32_data   (b32_data),
        .realign    (ev_realign),
        .ds_valid   (ds_valid),
        .ds_port    (ds_port),
        .ds_sop     (ds_sop),
        .ds_err     (ds_err),
        .ds_data    (ds_data)
    );

    wire         sb_valid;
    wire [1:0]   sb_port;
    wire [512:0] sb_data;

    ig_xcode u_ig_xcode (
        .clk        (clk_core),
        .rst        (core_rst),
        .test_en    (gate_te),
        .mode_m32   (mode_m32),
        .port_en    (port_en),
        .ds_valid   (ds_valid),
        .ds_port    (ds_port),
        .ds_sop     (ds_sop),
        .ds_err     (ds_err),
        .ds_data    (ds_data),
        .sb_valid   (sb_valid),
        .sb_port    (sb_port),
        .sb_data    (sb_data)
    );

    wire         igf_wen;
    wire [1:0]   igf_wport;
    wire [127:0] igf_wdata;
    wire [127:0] igf_wmask;
    wire         igf_wsof;
    wire         igf_wcommit;
    wire [3:0]   igf_room;
    wire [3:0]   ev_frdrop;

    ig_gear u_ig_gear (
        .clk        (clk_core),
        .rst        (core_line_rst),
        .test_en    (gate_te),
        .port_en    (port_en),
        .sb_valid   (sb_valid),
        .sb_port    (sb_port),
        .sb_data    (sb_data),
        .igf_room   (igf_room),
        .igf_wen    (igf_wen),
        .igf_wport  (igf_wport),
        .igf_wdata  (igf_wdata),
        .igf_wmask  (igf_wmask),
        .igf_wsof   (igf_wsof),
        .igf_wcommit(igf_wcommit),
        .ev_frdrop  (ev_frdrop)
    );

    // INGRESS QUEUES
    wire         igm_wen;
    wire [6:0]   igm_waddr;
    wire [127:0] igm_wdata;
    wire [127:0] igm_wmask;
    wire         igm_ren;
    wire [6:0]   igm_raddr;
    wire [127:0] igm_rdata;
    wire [3:0]   igf_avail;
    wire         igf_ren;
    wire [1:0]   igf_rport;
    wire [127:0] igf_rdata;
    wire         igf_rsof;
    wire         mc_hold;
    wire [3:0]   line_port_en;

    ig_fifo u_ig_fifo (
        .wclk       (clk_core),
        .wrst       (core_line_rst),
        .wport_en   (port_en),
        .wen        (igf_wen),
        .wport      (igf_wport),
        .wdata      (igf_wdata),
        .wmask      (igf_wmask),
        .wsof       (igf_wsof),
        .wcommit    (igf_wcommit),
        .room       (igf_room),
        .rclk       (clk_line),
        .rrst       (line_rst),
        .rport_en   (line_port_en),
        .avail      (igf_avail),
        .ren        (igf_ren),
        .rport      (igf_rport),
        .rdata      (igf_rdata),
        .rsof       (igf_rsof),
        .mem_wen    (igm_wen),
        .mem_waddr  (igm_waddr),
        .mem_wdata  (igm_wdata),
        .mem_wmask  (igm_wmask),
        .mem_ren    (igm_ren),
        .mem_raddr  (igm_raddr),
        .mem_rdata  (igm_rdata)
    );

    xcdr_rf128x64 u_igf0 (
        .wclk       (clk_core),
        .wen        (igm_wen),
        .waddr      (igm_waddr),
        .wdata      (igm_wdata[63:0]),
        .wmask      (igm_wmask[63:0]),
        .rclk       (clk_line),
        .ren        (igm_ren),
        .raddr      (igm_raddr),
        .rdata      (igm_rdata[63:0])
    );

    xcdr_rf128x64 u_igf1 (
        .wclk       (clk_core),
        .wen        (igm_wen),
        .waddr      (igm_waddr),
        .wdata      (igm_wdata[127:64]),
        .wmask      (igm_wmask[127:64]),
        .rclk       (clk_line),
        .ren        (igm_ren),
        .raddr      (igm_raddr),
        .rdata      (igm_rdata[127:64])
    );

    // LINE SIDE
    wire         rsp_avail;
    wire [127:0] rsp_data;
    wire         rsp_take;
    wire         odu_rst;

    // Only the block reset clears ln_tx. A word it has taken from a queue or from cfg
    // stays through the line-side reset of a change or restart until the mapper takes it.
    ln_tx u_ln_tx (
        .clk        (clk_line),
        .rst        (odu_rst),
        .hold       (mc_hold),
        .port_en    (line_port_en),
        .igf_avail  (igf_avail),
        .igf_ren    (igf_ren),
        .igf_rport  (igf_rport),
        .igf_rdata  (igf_rdata),
        .igf_rsof   (igf_rsof),
        .rsp_avail  (rsp_avail),
        .rsp_data   (rsp_data),
        .rsp_take   (rsp_take),
        .ln_tx_data (ln_tx_data),
        .ln_tx_tag  (ln_tx_tag),
        .ln_tx_sof  (ln_tx_sof),
        .ln_tx_valid(ln_tx_valid),
        .ln_tx_ready(ln_tx_ready)
    );

    wire         egf_wen;
    wire [1:0]   egf_wport;
    wire [127:0] egf_wdata;
    wire         egf_wsof;
    wire [23:0]  egf_free;
    wire         req_valid;
    wire [127:0] req_data;
    wire [2:0]   rsp_room;
    wire         ev_lndrop;
    wire         ev_lnhold;

    ln_rx u_ln_rx (
        .clk        (clk_line),
        .rst        (line_rst),
        .hold       (mc_hold),
        .port_en    (line_port_en),
        .ln_rx_data (ln_rx_data),
        .ln_rx_tag  (ln_rx_tag),
        .ln_rx_sof  (ln_rx_sof),
        .ln_rx_valid(ln_rx_valid),
        .ln_rx_ready(ln_rx_ready),
        .egf_free   (egf_free),
        .egf_wen    (egf_wen),
        .egf_wport  (egf_wport),
        .egf_wdata  (egf_wdata),
        .egf_wsof   (egf_wsof),
        .rsp_room   (rsp_room),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .ev_lndrop  (ev_lndrop),
        .ev_lnhold  (ev_lnhold)
    );

    // EGRESS QUEUES
    wire         egm_wen;
    wire [6:0]   egm_waddr;
    wire [127:0] egm_wdata;
    wire         egm_ren;
    wire [6:0]   egm_raddr;
    wire [127:0] egm_rdata;
    wire [23:0]  egf_level;
    wire         egf_ren;
    wire [1:0]   egf_rport;
    wire [127:0] egf_rdata;
    wire         egf_rsof;

    eg_fifo u_eg_fifo (
        .wclk       (clk_line),
        .wrst       (line_rst),
        .wport_en   (line_port_en),
        .wen        (egf_wen),
        .wport      (egf_wport),
        .wdata      (egf_wdata),
        .wsof       (egf_wsof),
        .free       (egf_free),
        .rclk       (clk_core),
        .rrst       (core_line_rst),
        .rport_en   (port_en),
        .level      (egf_level),
        .ren        (egf_ren),
        .rport      (egf_rport),
        .rdata      (egf_rdata),
        .rsof       (egf_rsof),
        .mem_wen    (egm_wen),
        .mem_waddr  (egm_waddr),
        .mem_wdata  (egm_wdata),
        .mem_ren    (egm_ren),
        .mem_raddr  (egm_raddr),
        .mem_rdata  (egm_rdata)
    );

    xcdr_rf128x64 u_egf0 (
        .wclk       (clk_line),
        .wen        (egm_wen),
        .waddr      (egm_waddr),
        .wdata      (egm_wdata[63:0]),
        .wmask      ({64{1'b1}}),
        .rclk       (clk_core),
        .ren        (egm_ren),
        .raddr      (egm_raddr),
        .rdata      (egm_rdata[63:0])
    );

    xcdr_rf128x64 u_egf1 (
        .wclk       (clk_line),
        .wen        (egm_wen),
        .waddr      (egm_waddr),
        .wdata      (egm_wdata[127:64]),
        .wmask      ({64{1'b1}}),
        .rclk       (clk_core),
        .ren        (egm_ren),
        .raddr      (egm_raddr),
        .rdata      (egm_rdata[127:64])
    );

    // EGRESS, CORE
    wire [3:0]   egs_ready;
    wire         egs_take;
    wire [1:0]   egs_port;
    wire [512:0] egs_data;

    eg_ungear u_eg_ungear (
        .clk        (clk_core),
        .rst        (core_line_rst),
        .test_en    (gate_te),
        .port_en    (port_en),
        .egf_level  (egf_level),
        .egf_ren    (egf_ren),
        .egf_rport  (egf_rport),
        .egf_rdata  (egf_rdata),
        .egf_rsof   (egf_rsof),
        .egs_ready  (egs_ready),
        .egs_take   (egs_take),
        .egs_port   (egs_port),
        .egs_data   (egs_data)
    );

    wire         ex_valid;
    wire [1:0]   ex_port;
    wire         ex_sop;
    wire [256:0] ex_data;
    wire [3:0]   ev_underrun;

    eg_xcode u_eg_xcode (
        .clk        (clk_core),
        .rst        (core_rst),
        .test_en    (gate_te),
        .line_rst   (core_line_rst),
        .mode_m32   (mode_m32),
        .port_en    (port_en),
        .egs_ready  (egs_ready),
        .egs_take   (egs_take),
        .egs_port   (egs_port),
        .egs_data   (egs_data),
        .ex_valid   (ex_valid),
        .ex_port    (ex_port),
        .ex_sop     (ex_sop),
        .ex_data    (ex_data),
        .ev_underrun(ev_underrun)
    );

    wire         es_valid;
    wire [1:0]   es_port;
    wire         es_sop;
    wire [256:0] es_data;

    eg_scr u_eg_scr (
        .clk        (clk_core),
        .rst        (core_rst),
        .mode_m32   (mode_m32),
        .ex_valid   (ex_valid),
        .ex_port    (ex_port),
        .ex_sop     (ex_sop),
        .ex_data    (ex_data),
        .es_valid   (es_valid),
        .es_port    (es_port),
        .es_sop     (es_sop),
        .es_data    (es_data)
    );

    wire        fe_valid;
    wire [1:0]  fe_port;
    wire [65:0] fe_data;

    eg_fenc u_eg_fenc (
        .clk        (clk_fire),
        .rst        (core_rst),
        .port_en    (port_en),
        .es_valid   (es_valid),
        .es_port    (es_port),
        .es_sop     (es_sop),
        .es_data    (es_data[65:0]),
        .fe_valid   (fe_valid),
        .fe_port    (fe_port),
        .fe_data    (fe_data)
    );

    eg_out u_eg_out (
        .clk        (clk_core),
        .rst        (core_rst),
        .mode_m32   (mode_m32),
        .port_en    (port_en),
        .fe_valid   (fe_valid),
        .fe_port    (fe_port),
        .fe_data    (fe_data),
        .es_valid   (es_valid),
        .es_port    (es_port),
        .es_data    (es_data),
        .cl_tx_data (cl_tx_data),
        .cl_tx_tag  (cl_tx_tag),
        .cl_tx_valid(cl_tx_valid)
    );

    // COUNTS AND CONFIGURATION
    wire        snap_req;
    wire [4:0]  snap_sel;
    wire        snap_ack;
    wire [31:0] snap_data;

    core_cnt u_core_cnt (
        .clk        (clk_core),
        .clk_free   (clk_core_free),
        .por        (core_por),
        .mode_m32   (mode_m32),
        .ev_corr    (ev_corr),
        .ev_uncorr  (ev_uncorr),
        .ev_underrun(ev_underrun),
        .ev_frdrop  (ev_frdrop),
        .ev_realign (ev_realign),
        .snap_req   (snap_req),
        .snap_sel   (snap_sel),
        .snap_ack   (snap_ack),
        .snap_data  (snap_data)
    );

    wire [31:0] reg_mode;
    wire        ctrl_core_restart;
    wire        ctrl_line_restart;
    wire        mode_write;

    cfg u_cfg (
        .clk        (clk_line),
        .rst        (odu_rst),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .rsp_room   (rsp_room),
        .rsp_avail  (rsp_avail),
        .rsp_data   (rsp_data),
        .rsp_take   (rsp_take),
        .reg_mode   (reg_mode),
        .mode_write (mode_write),
        .ctrl_core_restart(ctrl_core_restart),
        .ctrl_line_restart(ctrl_line_restart),
        .active_m32 (mc_mode_m32),
        .busy       (mc_busy),
        .fc_locked  (fc_locked),
        .m32_aligned(m32_aligned),
        .port_en    (line_port_en),
        .snap_req   (snap_req),
        .snap_sel   (snap_sel),
        .snap_ack   (snap_ack),
        .snap_data  (snap_data),
        .snap_pend  (snap_pend),
        .ev_lndrop  (ev_lndrop),
        .ev_lnhold  (ev_lnhold)
    );

    mode_ctl u_mode_ctl (
        .clk        (clk_line),
        .rst_n      (rst_n),
        .odu_rst    (odu_rst),
        .reg_mode   (reg_mode),
        .mode_write (mode_write),
        .core_restart(ctrl_core_restart),
        .line_restart(ctrl_line_restart),
        .mux_on_m16 (mux_on_m16),
        .mux_on_m32 (mux_on_m32),
        .core_rel   (core_rel),
        .mux_sel_m32(mux_sel_m32),
        .mc_core_rst(mc_core_rst),
        .mc_line_rst(mc_line_rst),
        .mc_mode_m32(mc_mode_m32),
        .mc_fire_on (mc_fire_on),
        .mc_port_en (mc_port_en),
        .mc_hold    (mc_hold),
        .mc_busy    (mc_busy),
        .line_rst   (line_rst),
        .line_port_en(line_port_en)
    );

    // FIRE GATE CHECK
    // The m32 false path on the Fire units rests on this: their gate never passes a clk_fc32 edge.
    always @(posedge clk_fc32) begin
        if (rst_n) begin
            assert (!(mux_on_m32 && fire_en));
        end
    end

    // SCAN
    // The flow stitches the chains and reconnects these outputs.
    assign scan_out = {12{1'b0}} & {12{scan_mode}};

endmodule
