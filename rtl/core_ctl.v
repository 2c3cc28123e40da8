// Core-side resets, mode, port enables and clock-gate enables on the ungated branch.
module core_ctl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_mode,
    input  wire       mc_core_rst,
    input  wire       mc_line_rst,
    input  wire       mc_mode_m32,
    input  wire       mc_fire_on,
    input  wire [3:0] mc_port_en,
    input  wire       mc_busy,
    input  wire       snap_pend,
    output reg        root_en,
    output reg        fire_en,
    output wire       core_por,
    output reg        core_rst,
    output reg        line_rst,
    output reg        core_rel,
    output reg        mode_m32,
    output reg  [3:0] port_en
);

    // SYNCHRONIZERS
    wire       core_rst_req;
    wire       line_rst_req;
    wire       mode_sync;
    wire       fire_sync;
    wire [3:0] port_sync;
    wire       busy_sync;
    wire       snap_sync;

    xcdr_sync2 u_por_sync (
        .clk    (clk),
        .d      (~rst_n),
        .q      (core_por)
    );

    xcdr_sync2 #(.WIDTH(2)) u_rst_sync (
        .clk    (clk),
        .d      ({mc_line_rst, mc_core_rst}),
        .q      ({line_rst_req, core_rst_req})
    );

    xcdr_sync2 #(.WIDTH(2)) u_mode_sync (
        .clk    (clk),
        .d      ({mc_fire_on, mc_mode_m32}),
        .q      ({fire_sync, mode_sync})
    );

    xcdr_sync2 #(.WIDTH(4)) u_port_sync (
        .clk    (clk),
        .d      (mc_port_en),
        .q      (port_sync)
    );

    xcdr_sync2 #(.WIDTH(2)) u_gate_sync (
        .clk    (clk),
        .d      ({snap_pend, mc_busy}),
        .q      ({snap_sync, busy_sync})
    );

    // RESETS
    always @(posedge clk) begin
        core_rst <= core_por | core_rst_req;
        line_rst <= core_por | core_rst_req | line_rst_req;
        core_rel <= !(core_rst || line_rst);
    end

    // MODE AND PORTS
    always @(posedge clk) begin
        mode_m32 <= mode_sync;
        port_en  <= port_sync;
        fire_en  <= fire_sync;
    end

    // ROOT GATE
    // The count runs out 64 cycles after the last port enable falls, for the flush.
    reg [5:0] flush_count;

    always @(posedge clk) begin
        if (core_por)
            flush_count <= 6'd0;
        else if (port_en != 4'b0000)
            flush_count <= 6'd63;
        else if (flush_count != 6'd0)
            flush_count <= flush_count - 6'd1;
    end

    always @(posedge clk) begin
        root_en <= (port_en != 4'b0000) || (flush_count != 6'd0) || busy_sync
                   || snap_sync || line_rst || scan_mode;
    end

endmodule
