// Client receive edge registers, calendar tracking and 257b block assembly.
module ig_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         mode_m32,
    input  wire [3:0]   port_en,
    input  wire [65:0]  cl_rx_data,
    input  wire [1:0]   cl_rx_tag,
    input  wire         cl_rx_valid,
    output wire         w16_valid,
    output wire [1:0]   w16_port,
    output wire [65:0]  w16_data,
    output wire         b32_valid,
    output wire         b32_port,
    output wire [256:0] b32_data,
    output reg  [1:0]   aligned,
    output reg          ev_realign
);

    // EDGE REGISTERS
    // A word counts only if a port was enabled when it was taken. The root gate stops this clock
    // in standby, and the word left in rx_* from before must not set the calendar phase.
    reg [65:0] rx_data;
    reg [1:0]  rx_tag;
    reg        rx_valid;
    reg        rx_live;

    always @(posedge clk) begin
        rx_data  <= cl_rx_data;
        rx_tag   <= cl_rx_tag;
        rx_valid <= cl_rx_valid;
        rx_live  <= port_en != 4'd0;
    end

    // CALENDAR
    reg       locked;                   // calendar phase taken
    reg [1:0] slot;                     // port expected in rx_*
    reg [1:0] misses;

    wire [3:0] usable     = mode_m32 ? {2'b00, port_en[1:0]} : port_en;
    wire       counted    = rx_valid && rx_live && usable[rx_tag];
    wire       match      = rx_tag == slot;
    wire       realign    = locked && counted && !match && misses == 2'd3;
    wire       take_phase = counted && (!locked || realign);
    wire       accept     = counted && (!locked || match || realign);
    wire [1:0] phase      = take_phase ? rx_tag : slot;
    wire [1:0] phase_next = mode_m32 ? {1'b0, !phase[0]} : phase + 2'd1;

    always @(posedge clk) begin
        if (rst || port_en == 4'd0) begin
            locked <= 1'b0;
            slot   <= 2'd0;
            misses <= 2'd0;
        end else begin
            if (take_phase) begin
                locked <= 1'b1;
            end
            slot <= phase_next;
            if (accept) begin
                misses <= 2'd0;
            end else if (counted) begin
                misses <= misses + 2'd1;
            end
        end
        ev_realign <= !rst && realign;
    end

    // M16 WORDS
    assign w16_valid = !mode_m32 && accept;
    assign w16_port  = rx_tag;
    assign w16_data  = rx_data;

    // M32 BLOCK ASSEMBLY
    // A port's four words sit in alternate cycles, so a six-word delay line holds words 0 to 2
    // when word 3 is in rx_data.
    reg [395:0] delay;
    reg [1:0]   found;                  // invalid slot seen, block phase known
    reg [5:0]   count;                  // words of the block so far, 3 bits a port; 4 is spoiled

    wire       port_now  = slot[0];
    wire [2:0] count_now = count[3*port_now +: 3];
    wire       word_ok   = counted && match;

    always @(posedge clk) begin
        delay <= {delay[329:0], rx_data};
    end

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            always @(posedge clk) begin
                if (rst || !locked || realign || !port_en[p]) begin
                    found[p]         <= 1'b0;
                    count[3*p +: 3]  <= 3'd4;
                end else if (port_now == p) begin
                    if (!rx_valid) begin
                        found[p]        <= 1'b1;
                        count[3*p +: 3] <= 3'd0;
                    end else if (!word_ok) begin
                        count[3*p +: 3] <= 3'd4;
                    end else if (count_now != 3'd4) begin
                        count[3*p +: 3] <= count_now + 3'd1;
                    end
                end
            end
        end
    endgenerate

    assign b32_valid = mode_m32 && locked && word_ok && found[port_now] && count_now == 3'd3;
    assign b32_port  = port_now;
    assign b32_data  = {rx_data[58:0], delay[131:66], delay[263:198], delay[395:330]};

    always @(posedge clk) begin
        if (rst) begin
            aligned <= 2'b00;
        end else begin
            aligned <= {2{mode_m32 && locked}} & found & port_en[1:0];
        end
    end

endmodule
