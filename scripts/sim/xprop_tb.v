`timescale 1ns/1ps

module xprop_tb;

    reg          clk_fc16 = 1'b0;
    reg          clk_fc32 = 1'b0;
    reg          clk_odu = 1'b0;
    reg          rst_n = 1'b0;
    reg [65:0]   cl_rx_data = {66{1'bx}};
    reg [1:0]    cl_rx_tag = 2'bxx;
    reg          cl_rx_valid = 1'b0;
    reg [127:0]  ln_rx_data = {128{1'bx}};
    reg [2:0]    ln_rx_tag = 3'bxxx;
    reg          ln_rx_sof = 1'bx;
    reg          ln_rx_valid = 1'b0;
    wire [7:0]   ln_rx_ready;
    wire [11:0]  scan_out;
    wire [65:0]  cl_tx_data;
    wire [1:0]   cl_tx_tag;
    wire         cl_tx_valid;
    wire [127:0] ln_tx_data;
    wire [2:0]   ln_tx_tag;
    wire         ln_tx_sof;
    wire         ln_tx_valid;

    `include "functional_dut.vh"

    // CONTROL OUTPUTS
    wire [16:0] control = {ln_rx_ready, ln_tx_valid, ln_tx_sof, ln_tx_tag, cl_tx_valid, cl_tx_tag};
    wire        scan_known = ^scan_out !== 1'bx;
    wire        known = (^control !== 1'bx) && scan_known;

    integer     odu_cycle = 0;
    integer     window;
    integer     last_unknown = -1;
    integer     unknown_samples = 0;
    reg         released = 1'b0;

    always @(posedge clk_odu) if (released) odu_cycle <= odu_cycle + 1;

    // Sampled mid-phase on both clocks, away from every edge.
    always @(negedge clk_odu or negedge clk_fc16 or negedge clk_fc32) begin
        #0.2;
        if (released && !known) begin
            last_unknown = odu_cycle;
            if (odu_cycle >= window) begin
                unknown_samples = unknown_samples + 1;
                if (unknown_samples <= 5) begin
                    $display("UNKNOWN %0d ln_rx_ready=%b ln_tx_valid=%b ln_tx_sof=%b ln_tx_tag=%b cl_tx_valid=%b cl_tx_tag=%b scan_out=%b",
                             odu_cycle, ln_rx_ready, ln_tx_valid, ln_tx_sof, ln_tx_tag, cl_tx_valid, cl_tx_tag, scan_out);
                end
            end
        end
    end

    // ID READ
    // The response must come back with known data once the block is up.
    reg [127:0] response;
    reg         answered = 1'b0;

    always @(posedge clk_odu) begin
        if (ln_tx_valid === 1'b1 && ln_tx_tag === 3'd7 && !answered) begin
            response <= ln_tx_data;
            answered <= 1'b1;
        end
    end

    integer reset_ns;
    integer run_cycles;

    initial begin
        if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 120;
        if (!$value$plusargs("window=%d", window)) window = 64;
        if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 1200;

        #1 $display("START %b %b", control, scan_out);
        #(reset_ns - 1);
        $display("RESET_END %b %b", control, scan_out);
        @(negedge clk_odu);
        rst_n = 1'b1;
        released = 1'b1;

        while (ln_rx_ready[7] !== 1'b1 && odu_cycle < run_cycles) @(posedge clk_odu);
        $display("READY %0d", odu_cycle);
        @(posedge clk_odu);
        #0.3;
        ln_rx_data = {56'd0, 8'd0, 32'd0, 16'h0000, 8'h11, 8'h01};
        ln_rx_tag = 3'd7;
        ln_rx_sof = 1'b0;
        ln_rx_valid = 1'b1;
        @(posedge clk_odu);
        while (ln_rx_ready[7] !== 1'b1) @(posedge clk_odu);
        #0.3;
        ln_rx_valid = 1'b0;
        ln_rx_data = {128{1'bx}};
        ln_rx_tag = 3'bxxx;
        ln_rx_sof = 1'bx;

        while (odu_cycle < run_cycles) @(posedge clk_odu);
        if (answered) begin
            $display("RESPONSE %h", response[71:0]);
        end
        $display("END %0d %0d %0d", odu_cycle, last_unknown, unknown_samples);
        $finish;
    end

endmodule
