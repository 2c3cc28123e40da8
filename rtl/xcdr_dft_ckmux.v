// Test clock mux that hands the clock to scan_clk in test mode.
module xcdr_dft_ckmux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    wire func_mode;

    INVx2_ASAP7_75t_R u_inv (
        .A      (test_mode),
        .Y      (func_mode)
    );

    AO22x2_ASAP7_75t_R u_ao22 (
        .A1     (clk_func),
        .A2     (func_mode),
        .B1     (clk_test),
        .B2     (test_mode),
        .Y      (clk_out)
    );

endmodule
