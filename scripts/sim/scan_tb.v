`timescale 1ns/1ps

module scan_tb;

    reg          clk_fc16 = 1'b0;
    reg          clk_fc32 = 1'b0;
    reg          clk_odu = 1'b0;
    reg          scan_clk = 1'b0;
    reg          scan_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg [11:0]   scan_in = 12'd0;
    wire [11:0]  scan_out;
    wire [7:0]   ln_rx_ready;
    wire [65:0]  cl_tx_data;
    wire [1:0]   cl_tx_tag;
    wire         cl_tx_valid;
    wire [127:0] ln_tx_data;
    wire [2:0]   ln_tx_tag;
    wire         ln_tx_sof;
    wire         ln_tx_valid;

    // The client and line clocks keep running in shift, as they do in the system.
    always #(20.0 / 17.0 / 2.0) clk_fc16 = ~clk_fc16;
    always #(16.0 / 17.0 / 2.0) clk_fc32 = ~clk_fc32;
    always #0.8 clk_odu = ~clk_odu;

    xcdr dut (
        .clk_fc16   (clk_fc16),
        .clk_fc32   (clk_fc32),
        .clk_odu    (clk_odu),
        .scan_clk   (scan_clk),
        .rst_n      (1'b1),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .cl_rx_data (66'd0),
        .cl_rx_tag  (2'd0),
        .cl_rx_valid(1'b0),
        .cl_tx_data (cl_tx_data),
        .cl_tx_tag  (cl_tx_tag),
        .cl_tx_valid(cl_tx_valid),
        .ln_tx_data (ln_tx_data),
        .ln_tx_tag  (ln_tx_tag),
        .ln_tx_sof  (ln_tx_sof),
        .ln_tx_valid(ln_tx_valid),
        .ln_tx_ready(1'b1),
        .ln_rx_data (128'd0),
        .ln_rx_tag  (3'd0),
        .ln_rx_sof  (1'b0),
        .ln_rx_valid(1'b0),
        .ln_rx_ready(ln_rx_ready)
    );

    // SHIFT
    // Each chain gets its own 31-bit LFSR sequence. The output is sampled 2 ns after
    // each rising scan_clk edge and the next input bit is applied 0.5 ns later.
    integer     shifts;
    integer     n;
    integer     chain;
    reg [30:0]  lfsr [0:11];

    initial begin
        if (!$value$plusargs("shifts=%d", shifts)) shifts = 1500;
        for (chain = 0; chain < 12; chain = chain + 1) begin
            lfsr[chain] = 31'h1234_5678 ^ (chain * 31'h0101_3579);
        end

        // Outputs low outside scan mode
        #20;
        $display("IDLE %b", scan_out);

        scan_mode = 1'b1;
        scan_en = 1'b1;
        #20;
        for (n = 0; n < shifts; n = n + 1) begin
            #3 scan_clk = 1'b1;
            #2 $display("S %0d %b %b", n, scan_out, scan_in);
            #0.5;
            for (chain = 0; chain < 12; chain = chain + 1) begin
                scan_in[chain] = lfsr[chain][30];
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
            #2.5 scan_clk = 1'b0;
            #2;
        end
        $display("END %0d", shifts);
        $finish;
    end

endmodule
