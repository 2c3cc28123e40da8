// Configuration registers with an in-order request and response queue on the line clock.
module cfg (
    input  wire         clk,
    input  wire         rst,
    input  wire         req_valid,
    // Bits 127 to 64 of a request are zero by format and not decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]   rsp_room,
    output wire         rsp_avail,
    output wire [127:0] rsp_data,
    input  wire         rsp_take,
    output reg  [31:0]  reg_mode,
    output reg          mode_write,
    output reg          ctrl_core_restart,
    output reg          ctrl_line_restart,
    input  wire         active_m32,
    input  wire         busy,
    input  wire [3:0]   fc_locked,
    input  wire [1:0]   m32_aligned,
    input  wire [3:0]   port_en,
    output reg          snap_req,
    output reg  [4:0]   snap_sel,
    input  wire         snap_ack,
    input  wire [31:0]  snap_data,
    output reg          snap_pend,
    input  wire         ev_lndrop,
    input  wire         ev_lnhold
);

    localparam KIND_READ  = 2'd0;
    localparam KIND_WRITE = 2'd1;
    localparam KIND_OTHER = 2'd2;

    localparam STATUS_DONE     = 2'd0;
    localparam STATUS_ADDRESS  = 2'd1;
    localparam STATUS_READONLY = 2'd2;

    localparam TARGET_UNKNOWN = 3'd0;
    localparam TARGET_ID      = 3'd1;
    localparam TARGET_MODE    = 3'd2;
    localparam TARGET_CTRL    = 3'd3;
    localparam TARGET_STATUS  = 3'd4;
    localparam TARGET_COUNT   = 3'd5;
    localparam TARGET_LNDROP  = 3'd6;
    localparam TARGET_LNHOLD  = 3'd7;

    localparam BLOCK_ID = 32'h58434452;

    // QUEUE
    // Each of the four entries holds a request until it is answered and then its
    // response until ln_tx takes it, so room is shared by both.
    reg  [1:0]  entry_kind   [0:3];
    reg  [2:0]  entry_target [0:3];
    reg  [7:0]  entry_seq    [0:3];
    reg  [15:0] entry_addr   [0:3];
    reg  [31:0] entry_data   [0:3];
    reg  [1:0]  entry_status [0:3];

    reg  [2:0]  head;        // oldest response
    reg  [2:0]  next;        // oldest request not yet answered
    reg  [2:0]  tail;        // first free entry
    wire [2:0]  used;
    wire        accept;
    wire        answer;
    reg  [31:0] answer_data;
    reg  [1:0]  answer_status;

    assign used      = tail - head;
    assign rsp_room  = 3'd4 - used;
    assign rsp_avail = head != next;
    assign accept    = req_valid && used != 3'd4;

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            next <= 3'd0;
            tail <= 3'd0;
        end else begin
            if (rsp_take)
                head <= head + 3'd1;
            if (answer)
                next <= next + 3'd1;
            if (accept)
                tail <= tail + 3'd1;
        end
    end

    // The address is decoded on the way in, to keep the compare out of the answer cycle.
    wire [15:0] req_addr;
    wire [2:0]  req_target;

    assign req_addr   = req_data[31:16];
    assign req_target = (req_addr == 16'h0000) ? TARGET_ID
                      : (req_addr == 16'h0001) ? TARGET_MODE
                      : (req_addr == 16'h0002) ? TARGET_CTRL
                      : (req_addr == 16'h0003) ? TARGET_STATUS
                      : (req_addr == 16'h0021) ? TARGET_LNDROP
                      : (req_addr == 16'h0022) ? TARGET_LNHOLD
                      : (req_addr >= 16'h0010 && req_addr <= 16'h0020) ? TARGET_COUNT
                      : TARGET_UNKNOWN;

    always @(posedge clk) begin
        if (accept) begin
            entry_target[tail[1:0]] <= req_target;
            entry_seq[tail[1:0]]    <= req_data[15:8];
            entry_addr[tail[1:0]]   <= req_data[31:16];
            entry_data[tail[1:0]]   <= req_data[63:32];
            if (req_data[7:0] == 8'h01)
                entry_kind[tail[1:0]] <= KIND_READ;
            else if (req_data[7:0] == 8'h02)
                entry_kind[tail[1:0]] <= KIND_WRITE;
            else
                entry_kind[tail[1:0]] <= KIND_OTHER;
        end
        if (answer) begin
            entry_data[next[1:0]]   <= answer_data;
            entry_status[next[1:0]] <= answer_status;
        end
    end

    // RESPONSE
    wire [1:0] out_kind;
    wire [7:0] out_opcode;

    assign out_kind   = entry_kind[head[1:0]];
    assign out_opcode = (out_kind == KIND_READ)  ? 8'h81
                      : (out_kind == KIND_WRITE) ? 8'h82
                      : 8'h80;

    assign rsp_data = {56'd0, 6'd0, entry_status[head[1:0]], entry_data[head[1:0]],
                       entry_addr[head[1:0]], entry_seq[head[1:0]], out_opcode};

    // DECODE
    wire        pending;
    wire [1:0]  kind;
    wire [2:0]  target;
    wire [4:0]  count_index;
    // Only the MODE and CTRL fields of the write data are decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        is_id;
    wire        is_mode;
    wire        is_ctrl;
    wire        is_status;
    wire        is_core_count;
    wire        is_lndrop;
    wire        is_lnhold;
    wire        is_known;
    wire        is_write;

    assign pending     = next != tail;
    assign kind        = entry_kind[next[1:0]];
    assign wdata       = entry_data[next[1:0]];
    assign count_index = {entry_addr[next[1:0]][5], entry_addr[next[1:0]][3:0]};

    assign target        = entry_target[next[1:0]];
    assign is_id         = target == TARGET_ID;
    assign is_mode       = target == TARGET_MODE;
    assign is_ctrl       = target == TARGET_CTRL;
    assign is_status     = target == TARGET_STATUS;
    assign is_core_count = target == TARGET_COUNT;
    assign is_lndrop     = target == TARGET_LNDROP;
    assign is_lnhold     = target == TARGET_LNHOLD;
    assign is_known      = target != TARGET_UNKNOWN;
    assign is_write      = kind == KIND_WRITE;

    // SNAPSHOT
    // A core count read waits here for the acknowledge, and later requests wait behind it.
    wire ack_sync;
    wire core_read;
    wire snap_done;

    xcdr_sync2 u_ack_sync (
        .clk    (clk),
        .d      (snap_ack),
        .q      (ack_sync)
    );

    assign core_read = pending && kind == KIND_READ && is_core_count;
    assign snap_done = snap_pend && ack_sync == snap_req;
    assign answer    = pending && (!core_read || snap_done);

    always @(posedge clk) begin
        if (rst) begin
            snap_req  <= 1'b0;
            snap_sel  <= 5'd0;
            snap_pend <= 1'b0;
        end else if (core_read && !snap_pend) begin
            snap_req  <= !snap_req;
            snap_sel  <= count_index;
            snap_pend <= 1'b1;
        end else if (answer) begin
            snap_pend <= 1'b0;
        end
    end

    // LINE COUNTS
    reg  [31:0] lndrop_count;
    reg  [31:0] lnhold_count;
    wire        lndrop_read;
    wire        lnhold_read;

    assign lndrop_read = answer && kind == KIND_READ && is_lndrop;
    assign lnhold_read = answer && kind == KIND_READ && is_lnhold;

    always @(posedge clk) begin
        if (rst)
            lndrop_count <= 32'd0;
        else if (lndrop_read)
            lndrop_count <= {31'd0, ev_lndrop};
        else if (ev_lndrop && lndrop_count != 32'hffffffff)
            lndrop_count <= lndrop_count + 32'd1;
    end

    always @(posedge clk) begin
        if (rst)
            lnhold_count <= 32'd0;
        else if (lnhold_read)
            lnhold_count <= {31'd0, ev_lnhold};
        else if (ev_lnhold && lnhold_count != 32'hffffffff)
            lnhold_count <= lnhold_count + 32'd1;
    end

    // STATUS
    // A restart or mode change just written shows as busy before mode_ctl has started it,
    // so a STATUS read right behind the write sees it.
    wire [5:0]  lock_sync;
    wire [3:0]  lock;
    wire        busy_seen;
    wire [31:0] status_value;

    xcdr_sync2 #(.WIDTH(6)) u_lock_sync (
        .clk    (clk),
        .d      ({m32_aligned, fc_locked}),
        .q      (lock_sync)
    );

    assign lock = (active_m32 ? {2'b00, lock_sync[5:4]} : lock_sync[3:0])
                  & port_en & reg_mode[7:4];
    assign busy_seen = busy || ctrl_core_restart || ctrl_line_restart
                       || (mode_write && reg_mode[0] != active_m32);
    assign status_value = {24'd0, lock, 2'b00, busy_seen, active_m32};

    // ANSWER
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (is_id)
            read_value = BLOCK_ID;
        if (is_mode)
            read_value = reg_mode;
        if (is_status)
            read_value = status_value;
        if (is_core_count)
            read_value = snap_data;
        if (is_lndrop)
            read_value = lndrop_count;
        if (is_lnhold)
            read_value = lnhold_count;
    end

    always @(*) begin
        answer_data   = 32'd0;
        answer_status = STATUS_DONE;
        if (kind == KIND_READ) begin
            answer_data = read_value;
            if (!is_known)
                answer_status = STATUS_ADDRESS;
        end else if (is_write) begin
            if (!is_known)
                answer_status = STATUS_ADDRESS;
            else if (is_mode)
                answer_data = {24'd0, wdata[7:4], 3'd0, wdata[0]};
            else if (is_id || is_status) begin
                answer_data   = read_value;
                answer_status = STATUS_READONLY;
            end else if (!is_ctrl)
                answer_status = STATUS_READONLY;
        end
    end

    // REGISTER WRITES
    always @(posedge clk) begin
        if (rst) begin
            reg_mode          <= 32'h00000001;
            mode_write        <= 1'b0;
            ctrl_core_restart <= 1'b0;
            ctrl_line_restart <= 1'b0;
        end else begin
            mode_write        <= answer && is_write && is_mode;
            ctrl_core_restart <= answer && is_write && is_ctrl && wdata[0];
            ctrl_line_restart <= answer && is_write && is_ctrl && wdata[1];
            if (answer && is_write && is_mode)
                reg_mode <= {24'd0, wdata[7:4], 3'd0, wdata[0]};
        end
    end

endmodule
