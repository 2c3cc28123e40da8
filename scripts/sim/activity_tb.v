`timescale 1ns/1ps

module activity_tb;

    reg          clk_fc16 = 1'b0;
    reg          clk_fc32 = 1'b0;
    reg          clk_odu = 1'b0;
    reg          rst_n = 1'b0;
    reg [65:0]   cl_rx_data = 66'd0;
    reg [1:0]    cl_rx_tag = 2'd0;
    reg          cl_rx_valid = 1'b0;
    reg [127:0]  ln_rx_data = 128'd0;
    reg [2:0]    ln_rx_tag = 3'd0;
    reg          ln_rx_sof = 1'b0;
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

    `include "stimulus.vh"

    // CLIENT SOURCE
    // M32 on ports 0 and 1, one 257b block of four scrambled data blocks in four of
    // each port's five slots. The idle slot carries random data, as a client bus does.
    integer      seed;
    reg          running = 1'b0;
    reg [57:0]   history [0:1];
    integer      number  [0:1];
    reg [256:0]  unit    [0:1];
    integer      slot32 = 0;
    integer      p;

    task m32_block(input integer q);
        reg [63:0] payload;
        reg [57:0] state;
        reg        bit_out;
        integer    i;
        integer    d;
        begin
            state = history[q];
            unit[q][0] = 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                payload = block_payload(q[1:0], number[q][15:0], i[5:0]);
                for (d = 0; d < 64; d = d + 1) begin
                    bit_out = payload[d] ^ state[38] ^ state[57];
                    state = {state[56:0], bit_out};
                    unit[q][1 + 64*i + d] = bit_out;
                end
            end
            history[q] = state;
            number[q] = number[q] + 1;
        end
    endtask

    always @(posedge clk_fc32) begin
        if (running) begin
            #0.1;
            p = slot32 % 2;
            cl_rx_tag = p[1:0];
            case (slot32 / 2)
                0: begin
                    cl_rx_valid = 1'b0;
                    cl_rx_data = {$random(seed), $random(seed), $random(seed)};
                    m32_block(p);
                end
                1: begin cl_rx_valid = 1'b1; cl_rx_data = unit[p][65:0]; end
                2: begin cl_rx_valid = 1'b1; cl_rx_data = unit[p][131:66]; end
                3: begin cl_rx_valid = 1'b1; cl_rx_data = unit[p][197:132]; end
                default: begin cl_rx_valid = 1'b1; cl_rx_data = {7'd0, unit[p][256:198]}; end
            endcase
            slot32 = (slot32 + 1) % 10;
        end
    end

    // LINE LOOPBACK
    // The mapper returns every port word of ln_tx on ln_rx, so egress runs at exactly
    // the ingress rate. Words wait in order while their ready bit is low.
    localparam DEPTH = 256;
    reg [131:0] loop [0:DEPTH-1];              // sof, tag, data
    integer     head = 0;
    integer     tail = 0;
    reg         looping = 1'b0;

    always @(posedge clk_odu) begin
        if (ln_rx_valid === 1'b1 && ln_rx_ready[ln_rx_tag] === 1'b1 && looping) begin
            head = (head + 1) % DEPTH;
        end
        if (ln_tx_valid === 1'b1 && ln_tx_tag < 3'd4 && looping) begin
            loop[tail] = {ln_tx_sof, ln_tx_tag, ln_tx_data};
            tail = (tail + 1) % DEPTH;
            if (tail == head) begin
                $display("ERROR loopback overflow");
                $finish;
            end
        end
        if (looping) begin
            #0.3;
            ln_rx_valid = head != tail;
            {ln_rx_sof, ln_rx_tag, ln_rx_data} = loop[head];
        end
    end

    // WINDOW COUNTS
    // Ingress words per port on ln_tx, and egress 257b blocks on cl_tx by header. The
    // cl_tx slots alternate between the ports, so an idle slot belongs to the port
    // after the last valid word, and the next valid word of that port starts a block.
    reg         counting = 1'b0;
    integer     line_words [0:3];
    reg         in_block   [0:1];
    reg         slot_port = 1'b0;
    integer     data_blocks = 0;
    integer     other_blocks = 0;

    always @(posedge clk_odu) begin
        if (counting && ln_tx_valid === 1'b1 && ln_tx_tag < 3'd4)
            line_words[ln_tx_tag] = line_words[ln_tx_tag] + 1;
    end

    always @(posedge clk_fc32) begin
        if (cl_tx_valid === 1'b1) begin
            slot_port = cl_tx_tag[0];
            if (counting && !in_block[slot_port]) begin
                if (cl_tx_data[0] === 1'b1) data_blocks = data_blocks + 1;
                else other_blocks = other_blocks + 1;
            end
            in_block[slot_port] = 1'b1;
        end else begin
            in_block[slot_port] = 1'b0;
        end
        slot_port = !slot_port;
    end

    // RUN
    string       workload;
    string       dump_file;
    integer      settle_ns;
    integer      window_ns;
    realtime     window_start;

    initial begin
        if (!$value$plusargs("workload=%s", workload)) workload = "m32";
        if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "activity.vcd";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("settle_ns=%d", settle_ns)) settle_ns = 3000;
        if (!$value$plusargs("window_ns=%d", window_ns)) window_ns = 2000;
        for (p = 0; p < 4; p = p + 1) line_words[p] = 0;
        for (p = 0; p < 2; p = p + 1) begin
            history[p] = {$random(seed), $random(seed)};
            number[p] = 0;
            in_block[p] = 1'b0;
        end

        // The block comes out of reset and changes to M32 by itself.
        #150 rst_n = 1'b1;
        while (ln_rx_ready[7] !== 1'b1) @(posedge clk_odu);
        $display("READY %0.3f", $realtime);

        if (workload == "m32") begin
            config_write(16'h0001, 32'h0000_0031, 8'd1);
            running = 1'b1;
            @(posedge clk_odu);
            looping = 1'b1;
        end else begin
            config_write(16'h0001, 32'h0000_0001, 8'd1);
        end
        #(settle_ns);

        @(posedge clk_odu);
        window_start = $realtime;
        $display("WINDOW_START %0.3f", window_start);
        $dumpfile(dump_file);
        $dumpvars(0, activity_tb.dut);
        counting = 1'b1;
        #(window_ns);
        @(posedge clk_odu);
        counting = 1'b0;
        $dumpflush;
        $display("WINDOW_END %0.3f", $realtime);
        $display("LOAD %0d %0d %0d %0d %0d %0d", line_words[0], line_words[1], line_words[2], line_words[3],
                 data_blocks, other_blocks);
        $finish;
    end

endmodule
