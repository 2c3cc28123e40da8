// Line receiver: takes ln_rx words into the egress queues and passes requests to cfg.
module ln_rx (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,
    input  wire [3:0]   port_en,
    input  wire [127:0] ln_rx_data,
    input  wire [2:0]   ln_rx_tag,
    input  wire         ln_rx_sof,
    input  wire         ln_rx_valid,
    output reg  [7:0]   ln_rx_ready,
    input  wire [23:0]  egf_free,
    output wire         egf_wen,
    output wire [1:0]   egf_wport,
    output wire [127:0] egf_wdata,
    output wire         egf_wsof,
    input  wire [2:0]   rsp_room,
    output wire         req_valid,
    output wire [127:0] req_data,
    output wire         ev_lndrop,
    output wire         ev_lnhold
);

    // EDGE REGISTERS
    reg [127:0] data;
    reg [2:0]   tag;
    reg         sof;
    reg         valid;
    reg [7:0]   ready_seen;             // ready bits driven with that word

    always @(posedge clk) begin
        data <= ln_rx_data;
        tag  <= ln_rx_tag;
        sof  <= ln_rx_sof;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid      <= 1'b0;
            ready_seen <= 8'd0;
        end else begin
            valid      <= ln_rx_valid;
            ready_seen <= ln_rx_ready;
        end
    end

    // WORD SORTING
    reg  [3:0] framed;                  // port has seen a frame mark
    wire       taken   = valid && ready_seen[tag];
    wire       is_port = !tag[2];
    wire       enabled = port_en[tag[1:0]];
    wire       write   = taken && is_port && enabled && (framed[tag[1:0]] || sof);

    assign egf_wen   = write;
    assign egf_wport = tag[1:0];
    assign egf_wdata = data;
    assign egf_wsof  = sof;

    assign req_valid = taken && (tag == 3'd7);
    assign req_data  = data;

    assign ev_lndrop = taken && !write && (tag != 3'd7);
    assign ev_lnhold = valid && is_port && enabled && !ready_seen[tag];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    framed[p] <= 1'b0;
                end else if (write && sof && (tag[1:0] == p)) begin
                    framed[p] <= 1'b1;
                end
            end
        end
    endgenerate

    // READY BITS
    // A high bit may admit one more word on top of the word being written
    // now and the word the current bit admits, so a queue needs that many
    // free entries. Requests are also counted for one cycle after they go to
    // cfg in case its room count follows a cycle late.
    reg        req_last;
    reg  [7:0] ready_next;
    wire [3:0] req_pending = {3'd0, ln_rx_ready[7]} + {3'd0, req_valid} + {3'd0, req_last};

    always @(posedge clk) begin
        if (rst) begin
            req_last <= 1'b0;
        end else begin
            req_last <= req_valid;
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_ready
            wire [6:0] coming = {6'd0, ln_rx_ready[p]} + {6'd0, write && (tag[1:0] == p)};

            always @(*) begin
                ready_next[p] = !port_en[p] || ({1'b0, egf_free[6*p +: 6]} > coming);
            end
        end
    endgenerate

    always @(*) begin
        ready_next[6:4] = 3'b111;
        ready_next[7]   = ({1'b0, rsp_room} > req_pending);
    end

    always @(posedge clk) begin
        if (rst || hold) begin
            ln_rx_ready <= 8'd0;
        end else begin
            ln_rx_ready <= ready_next;
        end
    end

endmodule
