// CLIENT STREAM
// Every data block carries its own port, codeword and block number and a hash of them,
// so a superblock read back from the design names the blocks it holds.
localparam [7:0]  MARK     = 8'h5a;
localparam [31:0] FIRE_LOW = 32'h00a0_0805;    // g(x) without x^32
localparam [57:0] PN_SEED  = 58'h2aa_aaaa_aaaa_aaaa;

reg [2111:0] pn_2112;

function [31:0] block_hash(input [1:0] port, input [15:0] number, input [5:0] index);
    reg [31:0] value;
    begin
        value = {port, index, 8'h3c, number} ^ 32'h9e37_79b9;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        block_hash = value * 32'd2654435761;
    end
endfunction

function [63:0] block_payload(input [1:0] port, input [15:0] number, input [5:0] index);
    block_payload = {block_hash(port, number, index), MARK, port, number, index};
endfunction

task make_pn;
    reg [57:0] state;
    reg        value;
    integer    n;
    begin
        state = PN_SEED;
        for (n = 0; n < 2112; n = n + 1) begin
            value = state[38] ^ state[57];
            pn_2112[n] = value;
            state = {state[56:0], value};
        end
    end
endtask

// One M16 codeword of 32 data blocks, scrambled, transcoded, Fire coded and with
// PN-2112 applied; bit n of the result is line bit n.
task fire_codeword(input [1:0] port, input [15:0] number, inout [57:0] history,
                   output [2111:0] line);
    reg [63:0]   payload;
    reg [31:0]   remainder;
    reg          bit_out;
    reg          feedback;
    integer      index;
    integer      d;
    integer      k;
    begin
        for (index = 0; index < 32; index = index + 1) begin
            payload = block_payload(port, number, index[5:0]);
            for (d = 0; d < 64; d = d + 1) begin
                bit_out = payload[d] ^ history[38] ^ history[57];
                history = {history[56:0], bit_out};
                line[65*index + 1 + d] = bit_out;
            end
            line[65*index] = ~line[65*index + 9];
        end
        remainder = 32'd0;
        for (k = 0; k < 2080; k = k + 1) begin
            feedback = line[k] ^ remainder[31];
            remainder = {remainder[30:0], 1'b0} ^ (feedback ? FIRE_LOW : 32'd0);
        end
        for (k = 0; k < 32; k = k + 1) begin
            line[2080 + k] = remainder[31 - k];
        end
        line = line ^ pn_2112;
    end
endtask

// CONFIGURATION
// A request word waits on ln_rx until ln_rx_ready[7] takes it.
task config_write(input [15:0] address, input [31:0] value, input [7:0] number);
    begin
        @(posedge clk_odu);
        #0.3;
        ln_rx_data  = {56'd0, 8'd0, value, address, number, 8'h02};
        ln_rx_tag   = 3'd7;
        ln_rx_sof   = 1'b0;
        ln_rx_valid = 1'b1;
        @(posedge clk_odu);
        while (ln_rx_ready[7] !== 1'b1) @(posedge clk_odu);
        #0.3;
        ln_rx_valid = 1'b0;
        ln_rx_data  = 128'd0;
    end
endtask

// Waits for a change or restart to hold the line interface and release it again.
task wait_change(input integer limit_ns);
    realtime start;
    begin
        start = $realtime;
        while (ln_rx_ready[7] === 1'b1 && $realtime - start < limit_ns) @(posedge clk_odu);
        while (ln_rx_ready[7] !== 1'b1 && $realtime - start < limit_ns) @(posedge clk_odu);
        if ($realtime - start >= limit_ns) begin
            $display("ERROR change not done within %0d ns", limit_ns);
            $finish;
        end
    end
endtask
