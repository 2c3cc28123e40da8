`ifndef XCDR_INSTANCE
`define XCDR_INSTANCE xcdr
`endif

    always #(20.0 / 17.0 / 2.0) clk_fc16 = ~clk_fc16;
    always #(16.0 / 17.0 / 2.0) clk_fc32 = ~clk_fc32;
    always #0.8 clk_odu = ~clk_odu;

    `XCDR_INSTANCE dut (
        .clk_fc16   (clk_fc16),
        .clk_fc32   (clk_fc32),
        .clk_odu    (clk_odu),
        .scan_clk   (1'b0),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (12'd0),
        .scan_out   (scan_out),
        .cl_rx_data (cl_rx_data),
        .cl_rx_tag  (cl_rx_tag),
        .cl_rx_valid(cl_rx_valid),
        .cl_tx_data (cl_tx_data),
        .cl_tx_tag  (cl_tx_tag),
        .cl_tx_valid(cl_tx_valid),
        .ln_tx_data (ln_tx_data),
        .ln_tx_tag  (ln_tx_tag),
        .ln_tx_sof  (ln_tx_sof),
        .ln_tx_valid(ln_tx_valid),
        .ln_tx_ready(1'b1),
        .ln_rx_data (ln_rx_data),
        .ln_rx_tag  (ln_rx_tag),
        .ln_rx_sof  (ln_rx_sof),
        .ln_rx_valid(ln_rx_valid),
        .ln_rx_ready(ln_rx_ready)
    );
