`timescale 1ns/1ps

module switch_tb;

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

    // MUX PHASES
    // Every high and low phase of the leg combiner output, from the end of reset.
    `include "mux_probe.vh"
    wire    mux_clock = `MUX_OUTPUT;
    realtime last_edge = 0.0;
    realtime shortest = 1.0e9;
    integer short_phases = 0;
    integer phases = 0;

    always @(mux_clock) begin
        if (rst_n === 1'b1 && last_edge > 0.0) begin
            phases = phases + 1;
            if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
            if ($realtime - last_edge < 0.470 || (mux_clock !== 1'b0 && mux_clock !== 1'b1)) begin
                short_phases = short_phases + 1;
                $display("SHORT %0.3f %0.3f %b", $realtime, $realtime - last_edge, mux_clock);
                if (short_phases == 10) begin
                    $display("END %0d %0d %0.3f", phases, short_phases, shortest);
                    $finish;
                end
            end
        end
        last_edge = $realtime;
    end

    // CLIENT SOURCE
    // M16 at codeword alignment, M32 in 257b blocks. Each change starts a new epoch
    // in the block numbers, so words from before it can never pass for new ones.
    integer      seed;
    reg          source_m32 = 1'b0;
    reg          running = 1'b0;
    reg [3:0]    epoch = 4'd0;
    reg [2111:0] line     [0:3];
    reg [57:0]   history  [0:3];
    integer      number   [0:3];
    integer      position [0:3];
    reg [256:0]  unit     [0:1];
    integer      slot16 = 0;
    integer      slot32 = 0;
    integer      p;
    reg [2111:0] next_line;
    reg [57:0]   next_state;

    task restart_source;
        reg [2111:0] fresh;
        reg [57:0]   state;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                number[p] = 0;
                position[p] = 0;
                state = history[p];
                fire_codeword(p[1:0], {epoch, 12'd0}, state, fresh);
                history[p] = state;
                line[p] = fresh;
            end
            slot16 = 0;
            slot32 = 0;
        end
    endtask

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
                payload = block_payload(q[1:0], {epoch, number[q][11:0]}, i[5:0]);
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

    always @(posedge clk_fc16) begin
        if (running && !source_m32) begin
            #0.1;
            p = slot16 % 4;
            cl_rx_tag = p[1:0];
            cl_rx_valid = 1'b1;
            cl_rx_data = line[p][66*position[p] +: 66];
            position[p] = position[p] + 1;
            if (position[p] == 32) begin
                number[p] = number[p] + 1;
                next_state = history[p];
                fire_codeword(p[1:0], {epoch, number[p][11:0]}, next_state, next_line);
                history[p] = next_state;
                line[p] = next_line;
                position[p] = 0;
            end
            slot16 = slot16 + 1;
        end
    end

    always @(posedge clk_fc32) begin
        if (running && source_m32) begin
            #0.1;
            p = slot32 % 2;
            cl_rx_tag = p[1:0];
            case (slot32 / 2)
                0: begin
                    cl_rx_valid = 1'b0;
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

    // LINE MONITOR
    // Frames are rebuilt per port from sof, and each superblock is judged: clean when
    // all eight blocks are data blocks of this epoch that follow the port's last one.
    reg [512:0] gathered [0:3];
    integer     filled   [0:3];
    integer     count    [0:3];
    integer     expected [0:3];
    integer     clean    [0:3];

    task judge(input integer q);
        reg [63:0] payload;
        reg        good;
        integer    i;
        integer    order;
        integer    size;
        begin
            good = gathered[q][0];
            size = source_m32 ? 4 : 32;
            for (i = 0; i < 8 && good; i = i + 1) begin
                payload = gathered[q][1 + 64*i +: 64];
                order = payload[17:6] * size + payload[5:0];
                if (payload != block_payload(q[1:0], payload[21:6], payload[5:0]) || payload[21:18] != epoch
                        || (expected[q] >= 0 && order != expected[q])) begin
                    good = 1'b0;
                end
                expected[q] = order + 1;
            end
            if (!good) begin
                expected[q] = -1;
                clean[q] = 0;
            end else begin
                clean[q] = clean[q] + 1;
            end
            $display("SB %0d %0.3f %0d", q, $realtime, good);
        end
    endtask

    always @(posedge clk_odu) begin : monitor
        integer q;
        integer b;
        if (ln_tx_valid === 1'b1 && ln_tx_tag !== 3'd7) begin
            q = ln_tx_tag;
            if (ln_tx_sof === 1'b1) begin
                filled[q] = 0;
                count[q] = 0;
            end
            for (b = 0; b < 128; b = b + 1) begin
                if (count[q] < 16) begin
                    gathered[q][filled[q]] = ln_tx_data[b];
                    filled[q] = filled[q] + 1;
                    if (filled[q] == 513) begin
                        judge(q);
                        filled[q] = 0;
                        count[q] = count[q] + 1;
                    end
                end
            end
        end
    end

    // SWITCHES
    integer switches;
    integer settle;
    integer limit_ns;
    integer n;
    integer wait_cycles;
    realtime request;
    realtime ready_time;
    reg     all_clean;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("switches=%d", switches)) switches = 20;
        if (!$value$plusargs("settle=%d", settle)) settle = 4;
        if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 4000;
        make_pn;
        for (p = 0; p < 4; p = p + 1) begin
            history[p] = {$random(seed), $random(seed)};
            filled[p] = 0;
            count[p] = 16;
            expected[p] = -1;
            clean[p] = 0;
        end
        restart_source;

        #150 rst_n = 1'b1;
        while (ln_rx_ready[7] !== 1'b1) @(posedge clk_odu);
        running = 1'b1;

        // Change n goes to M16 when n is even, to M32 when odd.
        for (n = 0; n <= switches; n = n + 1) begin
            wait_cycles = {$random(seed)} % 48;
            repeat (wait_cycles) @(posedge clk_odu);
            #({$random(seed)} % 1600 / 1000.0);
            request = $realtime;
            epoch = epoch + 4'd1;
            source_m32 = n % 2;
            restart_source;
            for (p = 0; p < 4; p = p + 1) begin
                expected[p] = -1;
                clean[p] = 0;
            end
            config_write(16'h0001, {24'd0, 4'hf, 3'd0, source_m32}, n[7:0]);
            wait_change(2000);
            ready_time = $realtime;
            $display("CHANGE %0d %0d %0.3f %0.3f", n, source_m32, request, ready_time);
            $fflush;

            // Wait for settle clean superblocks on every port of the mode.
            all_clean = 1'b0;
            while (!all_clean && $realtime - ready_time < limit_ns) begin
                @(posedge clk_odu);
                all_clean = clean[0] >= settle && clean[1] >= settle
                            && (source_m32 || (clean[2] >= settle && clean[3] >= settle));
            end
            $display("SETTLED %0d %0.3f %0d %0d %0d %0d", n, $realtime, clean[0], clean[1], clean[2], clean[3]);
            $fflush;
        end
        $display("END %0d %0d %0.3f", phases, short_phases, shortest);
        $finish;
    end

endmodule
