// Client transmit registers, driven in calendar order.
module eg_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         mode_m32,
    input  wire [3:0]   port_en,
    input  wire         fe_valid,
    input  wire [1:0]   fe_port,
    input  wire [65:0]  fe_data,
    input  wire         es_valid,
    input  wire [1:0]   es_port,
    input  wire [256:0] es_data,
    output reg  [65:0]  cl_tx_data,
    output reg  [1:0]   cl_tx_tag,
    output reg          cl_tx_valid
);

    // CALENDAR
    // The slot counter runs in step with eg_xcode's calendar. A block reaches the pins 7 cycles
    // after eg_xcode serves it in M16 and 12 cycles after in M32, so the slot loaded here starts
    // at 2 in M16 and at 1 in M32.
    reg  [3:0] slot;
    wire [3:0] slot_next = mode_m32 ? (slot == 4'd9 ? 4'd0 : slot + 4'd1) : {2'd0, slot[1:0] + 2'd1};

    always @(posedge clk) begin
        if (rst) begin
            slot <= mode_m32 ? 4'd1 : 4'd2;
        end else begin
            slot <= slot_next;
        end
    end

    // M32 BLOCK WORDS
    // Word 0 goes out as the block arrives, and words 1 to 3 wait here.
    reg [381:0] rest;                   // words 1 to 3, 191 bits a port
    reg [1:0]   have;                   // a block is being sent

    wire         port32   = slot[0];
    wire         first32  = slot[3:1] == 3'd1;
    wire         on32     = port_en[{1'b0, port32}];
    wire         arrive   = es_valid && es_port == {1'b0, port32} && on32;
    wire [190:0] rest_now = port32 ? rest[381:191] : rest[190:0];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            always @(posedge clk) begin
                if (rst || !port_en[p]) begin
                    have[p] <= 1'b0;
                end else if (mode_m32 && first32 && port32 == p) begin
                    have[p]            <= arrive;
                    rest[191*p +: 191] <= es_data[256:66];
                end
            end
        end
    endgenerate

    reg [65:0] word32;
    reg        valid32;

    always @* begin
        case (slot[3:1])
            3'd0: begin
                word32  = 66'd0;
                valid32 = 1'b0;
            end
            3'd1: begin
                word32  = es_data[65:0];
                valid32 = arrive;
            end
            3'd2: begin
                word32  = rest_now[65:0];
                valid32 = have[port32] && on32;
            end
            3'd3: begin
                word32  = rest_now[131:66];
                valid32 = have[port32] && on32;
            end
            default: begin
                word32  = {7'd0, rest_now[190:132]};
                valid32 = have[port32] && on32;
            end
        endcase
    end

    // PINS
    always @(posedge clk) begin
        if (rst) begin
            cl_tx_valid <= 1'b0;
        end else if (mode_m32) begin
            cl_tx_valid <= valid32;
        end else begin
            cl_tx_valid <= fe_valid && fe_port == slot[1:0] && port_en[slot[1:0]];
        end
        cl_tx_tag  <= mode_m32 ? {1'b0, port32} : slot[1:0];
        cl_tx_data <= mode_m32 ? word32 : fe_data;
    end

endmodule
