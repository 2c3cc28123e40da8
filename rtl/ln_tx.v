// Line transmitter: serves the ingress queues and the response queue onto ln_tx.
module ln_tx (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,
    input  wire [3:0]   port_en,
    input  wire [3:0]   igf_avail,
    output wire         igf_ren,
    output wire [1:0]   igf_rport,
    input  wire [127:0] igf_rdata,
    input  wire         igf_rsof,
    input  wire         rsp_avail,
    input  wire [127:0] rsp_data,
    output wire         rsp_take,
    output reg  [127:0] ln_tx_data,
    output reg  [2:0]   ln_tx_tag,
    output reg          ln_tx_sof,
    output reg          ln_tx_valid,
    input  wire         ln_tx_ready
);

    // WORD STAGES
    // A queue word lands on igf_rdata the cycle after its read and stays there
    // until the next read, so the macro output is the first prefetch stage.
    reg         land_valid;
    reg [1:0]   land_port;
    reg         buffer_valid;
    reg [127:0] buffer_data;
    reg [2:0]   buffer_tag;
    reg         buffer_sof;

    // ARBITRATION
    // The port queues take turns and go ahead of the response queue. A response is
    // loaded straight into the buffer, so it goes when the buffer is free and no port
    // asks, and may pass a port word that waits in the landing stage.
    reg  [1:0] last;
    wire [3:0] request    = igf_avail & port_en & {4{!hold}};
    wire [3:0] after      = 4'b1110 << last;
    wire [3:0] ahead      = request & after;
    wire [3:0] pool       = (ahead != 4'd0) ? ahead : request;
    wire       port_valid = (request != 4'd0);
    reg  [1:0] pick;

    always @(*) begin
        casez (pool)
            4'b???1: pick = 2'd0;
            4'b??10: pick = 2'd1;
            4'b?100: pick = 2'd2;
            default: pick = 2'd3;
        endcase
    end

    // Words of a port that has been disabled are dropped here. The output
    // registers cannot drop theirs, because the bus holds a word until taken.
    wire buffer_live  = buffer_valid && (buffer_tag[2] || port_en[buffer_tag[1:0]]);
    wire land_live    = land_valid && port_en[land_port];
    wire stages_full  = buffer_live && land_live;
    wire issue_port   = port_valid && !stages_full;
    wire issue_rsp    = rsp_avail && !port_valid && !buffer_live;

    assign igf_ren   = issue_port;
    assign igf_rport = pick;
    assign rsp_take  = issue_rsp;

    always @(posedge clk) begin
        if (rst) begin
            last <= 2'd3;
        end else if (issue_port) begin
            last <= pick;
        end
    end

    // STAGE CONTROL
    // ln_tx_ready goes only through this OR to the load enables.
    wire advance   = ln_tx_ready || !ln_tx_valid;
    wire land_load = land_live && (buffer_live == advance);

    always @(posedge clk) begin
        if (rst) begin
            land_valid   <= 1'b0;
            buffer_valid <= 1'b0;
        end else begin
            land_valid   <= issue_port || (land_live && !advance && (buffer_live || issue_rsp));
            buffer_valid <= issue_rsp || (buffer_live && land_live) ||
                            ((buffer_live || land_live) && !advance);
        end
    end

    always @(posedge clk) begin
        if (issue_port) begin
            land_port <= pick;
        end
    end

    always @(posedge clk) begin
        if (issue_rsp) begin
            buffer_data <= rsp_data;
            buffer_tag  <= 3'd7;
            buffer_sof  <= 1'b1;
        end else if (land_load) begin
            buffer_data <= igf_rdata;
            buffer_tag  <= {1'b0, land_port};
            buffer_sof  <= igf_rsof;
        end
    end

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            ln_tx_valid <= 1'b0;
            ln_tx_data  <= 128'd0;
            ln_tx_tag   <= 3'd0;
            ln_tx_sof   <= 1'b0;
        end else if (advance) begin
            ln_tx_valid <= buffer_live || land_live;
            if (buffer_live) begin
                ln_tx_data <= buffer_data;
                ln_tx_tag  <= buffer_tag;
                ln_tx_sof  <= buffer_sof;
            end else if (land_live) begin
                ln_tx_data <= igf_rdata;
                ln_tx_tag  <= {1'b0, land_port};
                ln_tx_sof  <= igf_rsof;
            end
        end
    end

endmodule
