// Sequencer for mode changes, restarts and port enables on the line clock.
module mode_ctl (
    input  wire        clk,
    input  wire        rst_n,
    output wire        odu_rst,
    // Only MODE bits 0 and 7 to 4 are defined, and the MODE level is compared directly,
    // so the other bits and the write strobe are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_mode,
    input  wire        mode_write,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        core_restart,
    input  wire        line_restart,
    input  wire        mux_on_m16,
    input  wire        mux_on_m32,
    input  wire        core_rel,
    output reg         mux_sel_m32,
    output reg         mc_core_rst,
    output reg         mc_line_rst,
    output reg         mc_mode_m32,
    output reg         mc_fire_on,
    output wire [3:0]  mc_port_en,
    output wire        mc_hold,
    output wire        mc_busy,
    output wire        line_rst,
    output wire [3:0]  line_port_en
);

    localparam IDLE    = 3'd0;
    localparam DRAIN   = 3'd1;
    localparam SWITCH  = 3'd2;
    localparam RESET   = 3'd3;
    localparam RELEASE = 3'd4;
    localparam CLOSE   = 3'd5;

    // SYNCHRONIZERS
    wire on16_sync;
    wire on32_sync;
    wire rel_sync;

    xcdr_sync2 u_rst_sync (
        .clk    (clk),
        .d      (~rst_n),
        .q      (odu_rst)
    );

    xcdr_sync2 #(.WIDTH(2)) u_mux_sync (
        .clk    (clk),
        .d      ({mux_on_m32, mux_on_m16}),
        .q      ({on32_sync, on16_sync})
    );

    xcdr_sync2 u_rel_sync (
        .clk    (clk),
        .d      (core_rel),
        .q      (rel_sync)
    );

    // REQUESTS
    reg  core_pend;
    reg  line_pend;
    reg  [2:0] state;
    wire core_want;
    wire line_want;
    wire mode_want;
    wire start;

    assign core_want = core_pend || core_restart;
    assign line_want = line_pend || line_restart;
    assign mode_want = reg_mode[0] != mc_mode_m32;
    assign start     = (state == IDLE || (state == RELEASE && rel_sync))
                       && (mode_want || core_want || line_want);

    always @(posedge clk) begin
        if (odu_rst) begin
            core_pend <= 1'b0;
            line_pend <= 1'b0;
        end else if (start) begin
            core_pend <= 1'b0;
            line_pend <= 1'b0;
        end else begin
            core_pend <= core_want;
            line_pend <= line_want;
        end
    end

    // SEQUENCE
    // From rst_n the block sits on clk_fc16 with the Fire gate open, so the Fire units see
    // the power-on reset too, and the first sequence is a change to M32. A request waiting
    // at the end of a sequence starts the next one at once, so busy does not drop between.
    reg       busy;
    reg       queue_rst;
    reg       target_m32;
    reg       change;
    reg       core_seq;
    reg [2:0] wait_count;
    wire      mux_ready;

    assign mux_ready = target_m32 ? (on32_sync && !on16_sync) : (on16_sync && !on32_sync);

    always @(posedge clk) begin
        if (odu_rst) begin
            state       <= DRAIN;
            wait_count  <= 3'd0;
            busy        <= 1'b1;
            queue_rst   <= 1'b1;
            target_m32  <= 1'b1;
            change      <= 1'b1;
            core_seq    <= 1'b1;
            mux_sel_m32 <= 1'b0;
            mc_mode_m32 <= 1'b0;
            mc_fire_on  <= 1'b1;
            mc_core_rst <= 1'b1;
            mc_line_rst <= 1'b1;
        end else if (start) begin
            state      <= DRAIN;
            wait_count <= 3'd0;
            busy       <= 1'b1;
            target_m32 <= reg_mode[0];
            change     <= mode_want;
            core_seq   <= mode_want || core_want;
        end else begin
            case (state)
                // Words in flight settle while the line interface is held.
                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd7) begin
                        queue_rst   <= 1'b1;
                        mc_line_rst <= 1'b1;
                        mc_core_rst <= core_seq;
                        wait_count  <= 3'd0;
                        if (change && target_m32) begin
                            state       <= CLOSE;
                        end else if (change) begin
                            mux_sel_m32 <= target_m32;
                            mc_mode_m32 <= target_m32;
                            state       <= SWITCH;
                        end else begin
                            state       <= RESET;
                        end
                    end
                end

                // Leaving M16, the core reset must reach the Fire units before their gate
                // closes, or their outputs hold the last edge's value through M32. The gate
                // closes once the core reports the reset, and the mux moves 8 cycles later,
                // after the gate enable has fallen on clk_fc16 edges.
                CLOSE: begin
                    if (mc_fire_on) begin
                        if (!rel_sync)
                            mc_fire_on <= 1'b0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                        if (wait_count == 3'd7) begin
                            mux_sel_m32 <= 1'b1;
                            mc_mode_m32 <= 1'b1;
                            wait_count  <= 3'd0;
                            state       <= SWITCH;
                        end
                    end
                end

                SWITCH: begin
                    if (mux_ready) begin
                        mc_fire_on <= !target_m32;
                        state      <= RESET;
                    end
                end

                // Resets stay on for 8 cycles and until the core reports them.
                RESET: begin
                    if (wait_count != 3'd7)
                        wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd7 && !rel_sync) begin
                        queue_rst   <= 1'b0;
                        mc_line_rst <= 1'b0;
                        mc_core_rst <= 1'b0;
                        state       <= RELEASE;
                    end
                end

                RELEASE: begin
                    if (rel_sync) begin
                        busy  <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign mc_hold  = busy;
    assign mc_busy  = busy;
    assign line_rst = odu_rst || queue_rst;

    // PORT ENABLES
    // Enables change only between sequences. Ports 2 and 3 are kept off in M32.
    reg  [3:0] port_on;
    wire [3:0] port_want;
    wire       port_update;

    assign port_want   = reg_mode[7:4] & {!mc_mode_m32, !mc_mode_m32, 2'b11};
    assign port_update = state == IDLE && !start;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg [5:0] off_count;     // minimum off time left

            always @(posedge clk) begin
                if (odu_rst) begin
                    port_on[port] <= 1'b0;
                    off_count     <= 6'd0;
                end else if (port_update && port_on[port] && !port_want[port]) begin
                    port_on[port] <= 1'b0;
                    off_count     <= 6'd63;
                end else begin
                    if (port_update && !port_on[port] && port_want[port] && off_count == 6'd0)
                        port_on[port] <= 1'b1;
                    if (off_count != 6'd0)
                        off_count <= off_count - 6'd1;
                end
            end
        end
    endgenerate

    assign mc_port_en   = port_on;
    assign line_port_en = port_on;

    // SEQUENCE CHECK
    // Guarded by rst_n because these registers are undefined until the reset has arrived.
    always @(posedge clk) begin
        if (rst_n && !odu_rst)
            assert (!(mc_fire_on && mux_sel_m32));
    end

endmodule
