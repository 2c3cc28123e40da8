// Glitch-free switch between the two client clocks, followed by the scan clock mux.
module ck_mux (
    input  wire clk_fc16,
    input  wire clk_fc32,
    input  wire scan_clk,
    input  wire scan_mode,
    input  wire rst_n,
    input  wire sel_m32,
    output wire clk_out,
    output wire on_m16,
    output wire on_m32
);

    // rst_n forces only the clk_fc32 leg off. mode_ctl selects clk_fc16 from its reset,
    // so the core clock comes up on that leg through the normal handshake and runs during
    // reset. Forcing a leg on here would let a reset in mid-switch turn both legs on.

    // CLK_FC16 LEG
    wire sel16_first_n;
    wire sel16_m32;          // sel_m32 in the clk_fc16 domain
    wire peer32_first_n;
    wire peer32_on;          // on_m32 in the clk_fc16 domain
    wire stop16;

    DFFHQNx1_ASAP7_75t_R u_sel16_meta (
        .CLK    (clk_fc16),
        .D      (sel_m32),
        .QN     (sel16_first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_sel16_sync (
        .CLK    (clk_fc16),
        .D      (sel16_first_n),
        .QN     (sel16_m32)
    );

    DFFHQNx1_ASAP7_75t_R u_peer32_meta (
        .CLK    (clk_fc16),
        .D      (on_m32),
        .QN     (peer32_first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_peer32_sync (
        .CLK    (clk_fc16),
        .D      (peer32_first_n),
        .QN     (peer32_on)
    );

    OR2x2_ASAP7_75t_R u_stop16 (
        .A      (sel16_m32),
        .B      (peer32_on),
        .Y      (stop16)
    );

    DFFLQNx1_ASAP7_75t_R u_en16 (
        .CLK    (clk_fc16),
        .D      (stop16),
        .QN     (on_m16)
    );

    // CLK_FC32 LEG
    wire sel_m16;
    wire sel32_first_n;
    wire sel32_m16;          // inverted select in the clk_fc32 domain
    wire peer16_first_n;
    wire peer16_on;          // on_m16 in the clk_fc32 domain
    wire stop32;

    INVx1_ASAP7_75t_R u_sel_inv (
        .A      (sel_m32),
        .Y      (sel_m16)
    );

    DFFASRHQNx1_ASAP7_75t_R u_sel32_meta (
        .CLK    (clk_fc32),
        .D      (sel_m16),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (sel32_first_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_sel32_sync (
        .CLK    (clk_fc32),
        .D      (sel32_first_n),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (sel32_m16)
    );

    DFFHQNx1_ASAP7_75t_R u_peer16_meta (
        .CLK    (clk_fc32),
        .D      (on_m16),
        .QN     (peer16_first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_peer16_sync (
        .CLK    (clk_fc32),
        .D      (peer16_first_n),
        .QN     (peer16_on)
    );

    OR2x2_ASAP7_75t_R u_stop32 (
        .A      (sel32_m16),
        .B      (peer16_on),
        .Y      (stop32)
    );

    DFFLQNx1_ASAP7_75t_R u_en32 (
        .CLK    (clk_fc32),
        .D      (stop32),
        .QN     (on_m32)
    );

    // LEG COMBINE
    // One AO22 passes both edges of either leg through the same gate.
    wire clk_client;

    AO22x2_ASAP7_75t_R u_leg_ao22 (
        .A1     (clk_fc16),
        .A2     (on_m16),
        .B1     (clk_fc32),
        .B2     (on_m32),
        .Y      (clk_client)
    );

    // SCAN CLOCK
    xcdr_dft_ckmux u_dft (
        .clk_func   (clk_client),
        .clk_test   (scan_clk),
        .test_mode  (scan_mode),
        .clk_out    (clk_out)
    );

    // LEG CHECK
    always @(posedge clk_fc16) begin
        if (rst_n)
            assert (!(on_m16 && on_m32));
    end

    always @(posedge clk_fc32) begin
        if (rst_n)
            assert (!(on_m16 && on_m32));
    end

endmodule
