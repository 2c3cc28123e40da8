// Saturating core event counts, read one at a time through the snapshot handshake.
module core_cnt (
    input  wire        clk,
    input  wire        clk_free,
    input  wire        por,
    input  wire        mode_m32,
    input  wire [3:0]  ev_corr,
    input  wire [3:0]  ev_uncorr,
    input  wire [3:0]  ev_underrun,
    input  wire [3:0]  ev_frdrop,
    input  wire        ev_realign,
    input  wire        snap_req,
    input  wire [4:0]  snap_sel,
    output reg         snap_ack,
    output reg  [31:0] snap_data
);

    localparam COUNTS = 17;

    // REQUEST
    // snap_sel is held by cfg from before the toggle until the acknowledge, so it is
    // captured, decoded, once the synchronized toggle arrives.
    wire              request;
    reg               taken;             // toggles when a request is taken
    reg  [COUNTS-1:0] pick;              // one-hot count select

    xcdr_sync2 u_req_sync (
        .clk    (clk_free),
        .d      (snap_req),
        .q      (request)
    );

    always @(posedge clk_free) begin
        if (por) begin
            taken <= 1'b0;
            pick  <= {COUNTS{1'b0}};
        end else if (request != taken) begin
            taken <= request;
            pick  <= {{(COUNTS-1){1'b0}}, 1'b1} << snap_sel;
        end
    end

    // COPY
    // The copy state lives on the gated clock, so a copy can only happen on an edge
    // that the root gate has passed. The acknowledge is taken from the ungated branch.
    reg  served;                         // toggles with every copy
    wire copy;

    assign copy = taken ^ served;

    always @(posedge clk) begin
        if (por)
            served <= 1'b0;
        else if (copy)
            served <= taken;
    end

    always @(posedge clk_free) begin
        if (por)
            snap_ack <= 1'b0;
        else
            snap_ack <= served;
    end

    // COUNTS
    // The Fire events are taken only in M16. Their registers sit behind the Fire gate, so in
    // M32 they hold their last value while this clock runs on.
    wire [COUNTS-1:0] events;
    wire [31:0]       picked [0:COUNTS-1];
    wire [3:0]        fire_corr   = ev_corr & {4{!mode_m32}};
    wire [3:0]        fire_uncorr = ev_uncorr & {4{!mode_m32}};

    assign events = {ev_realign, ev_frdrop, ev_underrun, fire_uncorr, fire_corr};

    genvar index;
    generate
        for (index = 0; index < COUNTS; index = index + 1) begin : g_count
            reg [31:0] count;

            always @(posedge clk) begin
                if (por)
                    count <= 32'd0;
                else if (copy && pick[index])
                    count <= {31'd0, events[index]};
                else if (events[index] && count != 32'hffffffff)
                    count <= count + 32'd1;
            end

            if (index == 0) begin : g_first
                assign picked[index] = pick[index] ? count : 32'd0;
            end else begin : g_next
                assign picked[index] = picked[index - 1] | (pick[index] ? count : 32'd0);
            end
        end
    endgenerate

    // HOLDING REGISTER
    always @(posedge clk) begin
        if (por)
            snap_data <= 32'd0;
        else if (copy)
            snap_data <= picked[COUNTS-1];
    end

endmodule
