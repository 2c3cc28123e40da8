module xcdr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xcdr_model::*;

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_ID       = 16'h0000;
  localparam bit [15:0] REG_MODE     = 16'h0001;
  localparam bit [15:0] REG_CTRL     = 16'h0002;
  localparam bit [15:0] REG_STATUS   = 16'h0003;
  localparam bit [15:0] REG_CORR     = 16'h0010;
  localparam bit [15:0] REG_UNC      = 16'h0014;
  localparam bit [15:0] REG_UNDERRUN = 16'h0018;
  localparam bit [15:0] REG_FRDROP   = 16'h001C;
  localparam bit [15:0] REG_REALIGN  = 16'h0020;
  localparam bit [15:0] REG_LNDROP   = 16'h0021;
  localparam bit [15:0] REG_LNHOLD   = 16'h0022;

  localparam bit [7:0] OP_READ  = 8'h01;
  localparam bit [7:0] OP_WRITE = 8'h02;

  // PINS
  logic         clk_fc16 = 0;
  logic         clk_fc32 = 0;
  logic         clk_odu = 0;
  logic         scan_clk = 0;
  logic         rst_n = 0;
  wire  [11:0]  scan_out;
  wire  [65:0]  cl_rx_data;
  wire  [1:0]   cl_rx_tag;
  wire          cl_rx_valid;
  wire  [65:0]  cl_tx_data;
  wire  [1:0]   cl_tx_tag;
  wire          cl_tx_valid;
  wire  [127:0] ln_tx_data;
  wire  [2:0]   ln_tx_tag;
  wire          ln_tx_sof;
  wire          ln_tx_valid;
  logic         ln_tx_ready = 0;
  logic [127:0] ln_rx_data = 0;
  logic [2:0]   ln_rx_tag = 0;
  logic         ln_rx_sof = 0;
  logic         ln_rx_valid = 0;
  wire  [7:0]   ln_rx_ready;

  xcdr dut (
    .clk_fc16    (clk_fc16),
    .clk_fc32    (clk_fc32),
    .clk_odu     (clk_odu),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out),
    .cl_rx_data  (cl_rx_data),
    .cl_rx_tag   (cl_rx_tag),
    .cl_rx_valid (cl_rx_valid),
    .cl_tx_data  (cl_tx_data),
    .cl_tx_tag   (cl_tx_tag),
    .cl_tx_valid (cl_tx_valid),
    .ln_tx_data  (ln_tx_data),
    .ln_tx_tag   (ln_tx_tag),
    .ln_tx_sof   (ln_tx_sof),
    .ln_tx_valid (ln_tx_valid),
    .ln_tx_ready (ln_tx_ready),
    .ln_rx_data  (ln_rx_data),
    .ln_rx_tag   (ln_rx_tag),
    .ln_rx_sof   (ln_rx_sof),
    .ln_rx_valid (ln_rx_valid),
    .ln_rx_ready (ln_rx_ready)
  );

  // CLOCKS
  // Edge n of a clock falls at n half periods, kept in seventeenths of a
  // femtosecond and rounded to the picosecond, so no error accumulates.
  localparam longint HALF_FC32 = 64'd8_000_000;
  localparam longint HALF_FC16 = 64'd10_000_000;
  localparam longint HALF_ODU  = 64'd13_600_000;
  localparam longint HALF_SCAN = 64'd85_000_000;
  localparam longint ODU_PHASE_FS = 64'd313_000;

  real fc16_ps = 20000.0 / 17.0;
  real odu_ps = 1600.0;

  function automatic longint scaled(longint half);
    real period_ns = 0.0;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.9403 || period_ns > 0.9421))
      return longint'(half * period_ns / 0.94117647 + 0.5);
    return half;
  endfunction

  function automatic longint edge_ps(longint n, longint half, longint phase_fs);
    return (phase_fs + n * half / 17 + 500) / 1000;
  endfunction

  initial begin : clock_fc32
    longint half;
    longint next;
    longint last;
    half = scaled(HALF_FC32);
    last = 0;
    for (longint n = 1; ; n++) begin
      next = edge_ps(n, half, 0);
      #((next - last) * 1ps);
      last = next;
      clk_fc32 = ~clk_fc32;
    end
  end

  initial begin : clock_fc16
    longint half;
    longint next;
    longint last;
    half = scaled(HALF_FC16);
    last = 0;
    fc16_ps = 2.0 * half / 17000.0;
    for (longint n = 1; ; n++) begin
      next = edge_ps(n, half, 0);
      #((next - last) * 1ps);
      last = next;
      clk_fc16 = ~clk_fc16;
    end
  end

  initial begin : clock_odu
    longint half;
    longint next;
    longint last;
    half = scaled(HALF_ODU);
    last = 0;
    odu_ps = 2.0 * half / 17000.0;
    for (longint n = 1; ; n++) begin
      next = edge_ps(n, half, ODU_PHASE_FS);
      #((next - last) * 1ps);
      last = next;
      clk_odu = ~clk_odu;
    end
  end

  initial begin : clock_scan
    longint half;
    longint next;
    longint last;
    half = scaled(HALF_SCAN);
    last = 0;
    for (longint n = 1; ; n++) begin
      next = edge_ps(n, half, 0);
      #((next - last) * 1ps);
      last = next;
      scan_clk = ~scan_clk;
    end
  end

  // BENCH STATE
  string       test_name = "";
  real         watchdog_us = 30.0;
  bit          judge = 0;                              // outputs are checked
  bit          ready_rules = 0;                        // idle tags must show ready
  bit          client_strict = 0;                      // cl_tx calendar and codewords are strict
  bit          client_m32 = 1;                         // format and clock of the client buses
  bit [3:0]    client_on = 0;
  bit [3:0]    port_line = 0;                          // ports enabled as the bench knows them
  longint      odu_cycle = 0;

  ingress_board ingress [4];
  egress_board  egress [4];
  fire_source   fire_sources [4];
  unit_source   unit_sources [2];
  fire_sink     fire_sinks [4];
  unit_sink     unit_sinks [2];
  frame_source  mapper [4];

  // LINE SIDE STATE
  typedef struct packed {
    bit [7:0]  opcode;
    bit [7:0]  number;
    bit [15:0] address;
    bit [31:0] data;
  } request_t;

  typedef struct {
    request_t  request;
    bit [7:0]  after;                                  // request that must be taken first
    int        delay;                                  // cycles from that take
  } chase_t;

  request_t    request_queue[$];
  request_t    pending[$];
  chase_t      chases[$];
  bit [127:0]  responses [256];
  bit          answered [256];
  bit          request_taken [256];
  longint      request_cycle [256];
  bit [7:0]    next_number = 0;
  bit          flood = 0;                              // a read of ID whenever ln_rx_ready[7] is high
  longint      flood_taken = 0;

  bit [127:0]  raw_data[$];
  bit [2:0]    raw_tag[$];
  bit          raw_sof[$];

  bit [3:0]    mapper_on = 0;
  longint      pace_acc [4];
  longint      pace_inc [4];
  longint      words_sent [4];
  longint      ahead [4];
  longint      first_take_cycle [4];
  int          next_port = 0;

  int          tx_ready_mode = 0;                      // 0 always high, 1 random, 2 low
  int          tx_ready_percent = 85;
  bit          tx_last_valid = 0;
  bit          tx_last_ready = 0;
  bit [132:0]  tx_last_word = 0;
  bit          tx_held = 0;                            // the mapper holds ln_tx_ready low
  bit [7:0]    tx_held_after = 0;                      // until this request is taken
  longint      tx_held_cycles = 0;                     // and this many cycles more
  int          hold_words = 0;                         // port words on ln_tx since the ready bits fell

  bit          hold_window = 0;                        // a change or restart is expected
  bit          hold_seen = 0;                          // every ready bit has fallen
  longint      hold_cycle = 0;
  longint      rise_cycle = 0;
  longint      rise_ps = 0;
  int          reset_cycles = 0;
  bit [7:0]    ready_low_seen = 0;
  bit          held_next = 0;                          // next trigger goes with ln_tx_ready held low
  bit          race_next = 0;                          // next trigger is chased by a count read
  bit [7:0]    held_reads[$];
  bit [7:0]    race_reads[$];
  int          races_early = 0;                        // count reads taken before the ready bits fell

  bit [3:0]    expect_sof = 0;
  longint      drops_expected = 0;
  longint      holds_expected = 0;
  bit          count_holds = 0;
  bit          restart_holds = 0;                      // a line restart keeps counting holds
  bit          short_ok = 0;
  longint      short_frames [4];

  frame_t      rx_frame [4];
  int          rx_words [4];
  int          rx_supers [4];                          // superblocks of the open frame judged
  longint      rx_times [4][65];
  bit          rx_open [4];
  bit          measure_on = 0;
  longint      sof_times [4][$];

  // CLIENT SIDE STATE
  longint      slot16 = 0;
  longint      slot32 = 0;
  int          calendar_skip = 0;                      // slots skipped at the next M16 word
  int          calendar_back = 0;                      // words until the calendar steps back
  int          calendar_fill = 0;                      // words sent only to be dropped by a realign
  int          codeword_word = -1;                     // word of the first codeword of aligned M16 clients
  int          unit_gap [2];
  bit          unit_started [2];
  logic [65:0] m16_data = 0;
  logic [1:0]  m16_tag = 0;
  logic        m16_valid = 0;
  logic [65:0] m32_data = 0;
  logic [1:0]  m32_tag = 0;
  logic        m32_valid = 0;
  int          tx_slot16 = 0;
  bit          tx_slot16_known = 0;
  int          tx_parity = 0;
  bit          tx_parity_known = 0;
  bit          tx_gap_port0 = 0;
  bit          phase_taken = 0;                        // a valid cl_rx word has given the calendar phase
  bit [1:0]    lead_wait = 0;                          // M32 port waits for its first invalid slot
  bit [1:0]    client_stop = 0;                        // M32 port stops at its next invalid slot

  assign cl_rx_data  = client_m32 ? m32_data : m16_data;
  assign cl_rx_tag   = client_m32 ? m32_tag : m16_tag;
  assign cl_rx_valid = client_m32 ? m32_valid : m16_valid;

  initial begin
    init_tables();
    for (int p = 0; p < 4; p++) begin
      ingress[p] = new(p);
      egress[p] = new(p);
      fire_sinks[p] = new(p, egress[p]);
      mapper[p] = new(p, egress[p]);
      pace_acc[p] = 0;
      pace_inc[p] = 0;
      words_sent[p] = 0;
      ahead[p] = 0;
      first_take_cycle[p] = -1;
      short_frames[p] = 0;
      rx_words[p] = 0;
      rx_supers[p] = 0;
      rx_open[p] = 0;
      rx_frame[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      unit_sinks[p] = new(p, egress[p]);
      unit_gap[p] = $urandom_range(4);
      unit_started[p] = 0;
    end
    for (int n = 0; n < 256; n++) begin
      answered[n] = 0;
      request_taken[n] = 0;
      request_cycle[n] = 0;
      responses[n] = 0;
    end
  end

  // LINE SIDE
  always @(negedge clk_odu) line_cycle();

  function automatic void line_cycle();
    bit [7:0] ready = ln_rx_ready;
    odu_cycle++;
    if (!rst_n) begin
      reset_cycles++;

      // the mapper may offer words while every ready bit is low
      ln_rx_valid <= reset_cycles > 6 && $urandom_range(1);
      ln_rx_tag <= 3'($urandom);
      ln_rx_sof <= 1'($urandom);
      ln_rx_data <= {random64(), random64()};
      ln_tx_ready <= 0;
      tx_last_valid = 0;
      if (reset_cycles > 6 && ready != 0) fail($sformatf("ln_rx_ready %02h while rst_n is low", ready));
      return;
    end
    reset_cycles = 0;
    line_transmit();
    line_receive(ready);
  endfunction

  function automatic void line_transmit();
    bit ready_now;
    bit [132:0] word = {ln_tx_valid, ln_tx_sof, ln_tx_tag, ln_tx_data};
    if (tx_last_valid && !tx_last_ready && word != tx_last_word)
      fail($sformatf("ln_tx changed while ln_tx_ready was low: valid %0d tag %0d sof %0d data %032h, was tag %0d sof %0d data %032h",
                     ln_tx_valid, ln_tx_tag, ln_tx_sof, ln_tx_data, tx_last_word[130:128], tx_last_word[131], tx_last_word[127:0]));
    case (tx_ready_mode)
      0: ready_now = 1;
      1: ready_now = $urandom_range(99) < tx_ready_percent;
      default: ready_now = 0;
    endcase
    if (tx_held && request_taken[tx_held_after] && odu_cycle >= request_cycle[tx_held_after] + tx_held_cycles) tx_held = 0;
    if (tx_held) ready_now = 0;
    ln_tx_ready <= ready_now;
    tx_last_valid = ln_tx_valid;
    tx_last_ready = ready_now;
    tx_last_word = word;
    if (judge && ln_tx_valid && ready_now)
      transmit_word(ln_tx_data, ln_tx_tag, ln_tx_sof, now_ps() + longint'(odu_ps / 2.0));
  endfunction

  function automatic void transmit_word(bit [127:0] data, bit [2:0] tag, bit sof, longint leave_ps);
    // ln_tx reads no port queue while a change or restart runs, so only the
    // word on the bus and the two behind it may still leave.
    if (tag != 7 && hold_seen) begin
      hold_words++;
      if (hold_words > 3) fail($sformatf("port %0d word on ln_tx, the fourth since a change or restart began", tag));
    end
    if (tag == 7) response_word(data, sof);
    else if (tag < 4) frame_word(tag, data, sof, leave_ps);
    else fail($sformatf("ln_tx word with unused tag %0d", tag));
  endfunction

  function automatic void response_word(bit [127:0] data, bit sof);
    request_t request;
    bit [7:0] opcode;
    if (!sof) fail("configuration response on ln_tx without sof");
    if (pending.size() == 0) begin
      fail($sformatf("configuration response %032h with no request outstanding", data));
      return;
    end
    request = pending.pop_front();
    opcode = request.opcode == OP_READ ? 8'h81 : request.opcode == OP_WRITE ? 8'h82 : 8'h80;
    if (data[7:0] != opcode || data[15:8] != request.number || data[31:16] != request.address || data[127:72] != 0)
      fail($sformatf("response %032h does not answer request %02h number %02h address %04h",
                     data, request.opcode, request.number, request.address));
    if (request.opcode == OP_READ && request.address == REG_ID && data[71:32] != 40'h00_5843_4452)
      fail($sformatf("read of ID number %02h answered %032h", request.number, data));
    responses[request.number] = data;
    answered[request.number] = 1;
  endfunction

  function automatic void frame_word(int port, bit [127:0] data, bit sof, longint leave_ps);
    if (!port_line[port] && ingress[port].state == 0) begin
      fail($sformatf("word of disabled port %0d on ln_tx", port));
      return;
    end
    if (sof) begin
      if (rx_open[port]) short_frame(port);
      rx_open[port] = 1;
      rx_words[port] = 0;
      rx_supers[port] = 0;
      if (measure_on) sof_times[port].push_back(leave_ps);
    end else if (!rx_open[port]) begin
      fail($sformatf("port %0d word on ln_tx outside a frame", port));
      return;
    end
    rx_frame[port][128*rx_words[port] +: 128] = data;
    rx_times[port][rx_words[port]] = leave_ps;
    rx_words[port]++;

    // Superblock k ends in word 4k+4. It is judged at once, because a frame
    // can stay open across a loss of lock.
    if (rx_supers[port] < 16 && rx_words[port] == 4*rx_supers[port] + 5) begin
      frame_super(port, rx_supers[port]);
      rx_supers[port]++;
    end
    if (rx_words[port] == 65) begin
      if (rx_frame[port][128*64 + 16 +: 112] != 0) fail($sformatf("port %0d frame pad bits are not zero", port));
      rx_open[port] = 0;
    end
  endfunction

  function automatic void frame_super(int port, int k);
    octet_t blocks;
    longint times [5];
    if (!super_decode(rx_frame[port][513*k +: 513], blocks)) blocks = '1;
    for (int n = 0; n < 5; n++) times[n] = rx_times[port][4*k + n];
    ingress[port].take(blocks, k, times, k == 0);
  endfunction

  function automatic void short_frame(int port);
    short_frames[port]++;
    ingress[port].mark_short_frame();
    if (ingress[port].state != 2) return;
    if (!short_ok) fail($sformatf("port %0d frame on ln_tx cut after %0d words", port, rx_words[port]));
    ingress[port].start_hunt(0, 1);
  endfunction

  function automatic bit port_can(int port);
    return mapper_on[port] && pace_acc[port] / 1280 + ahead[port] > words_sent[port];
  endfunction

  function automatic void line_receive(bit [7:0] ready);
    int kind = 0;                                      // 1 request, 2 raw word, 3 port word
    int port = 0;
    word_t word = 0;
    bit sof = 0;
    bit [2:0] tag = 0;
    bit taken;
    if (judge && ready_rules) begin
      if (ready[6:4] != 3'b111) fail($sformatf("ln_rx_ready %02h: unused tags not ready", ready));
      for (int p = 0; p < 4; p++)
        if (!port_line[p] && !ready[p]) fail($sformatf("ln_rx_ready %02h: disabled port %0d not ready", ready, p));
    end
    ready_low_seen |= ~ready;
    if (ready == 0) begin
      if (hold_window && !hold_seen) begin
        hold_seen = 1;
        hold_cycle = odu_cycle;
        hold_words = 0;
      end
    end else if (hold_seen) begin
      hold_seen = 0;
      hold_window = 0;
      rise_cycle = odu_cycle;
      rise_ps = now_ps() - longint'(odu_ps / 2.0);
    end
    for (int p = 0; p < 4; p++) if (mapper_on[p]) pace_acc[p] += pace_inc[p];

    for (int n = chases.size() - 1; n >= 0; n--) begin
      if (request_taken[chases[n].after] && odu_cycle >= request_cycle[chases[n].after] + chases[n].delay) begin
        request_queue.push_front(chases[n].request);
        chases.delete(n);
      end
    end

    // A request flood leaves the bus to the egress words that are due.
    if (flood) begin
      if (request_queue.size() == 0) void'(new_request(OP_READ, REG_ID, 0));
      for (int i = 0; i < 4 && kind == 0; i++) begin
        port = (next_port + i) % 4;
        if (port_can(port) && ready[port]) begin
          kind = 3;
          next_port = port + 1;
        end
      end
    end

    if (kind == 0 && request_queue.size() > 0 && ready[7]) kind = 1;
    else if (kind == 0 && raw_data.size() > 0 && ready[raw_tag[0]]) kind = 2;
    else if (kind == 0) begin
      for (int i = 0; i < 4; i++) begin
        port = (next_port + i) % 4;
        if (port_can(port) && ready[port]) begin
          kind = 3;
          next_port = port + 1;
          break;
        end
      end
    end
    if (kind == 0) begin
      if (request_queue.size() > 0) kind = 1;
      else if (raw_data.size() > 0) kind = 2;
      else begin
        for (int i = 0; i < 4; i++) begin
          port = (next_port + i) % 4;
          if (port_can(port)) begin
            kind = 3;
            break;
          end
        end
      end
    end

    case (kind)
      1: begin
        word = {64'h0, request_queue[0].data, request_queue[0].address, request_queue[0].number, request_queue[0].opcode};
        tag = 7;
        sof = $urandom_range(1);
      end
      2: begin
        word = raw_data[0];
        tag = raw_tag[0];
        sof = raw_sof[0];
      end
      3: begin
        mapper[port].peek(word, sof);
        tag = 3'(port);
      end
      default: ;
    endcase
    ln_rx_valid <= kind != 0;
    ln_rx_tag <= kind != 0 ? tag : 3'($urandom);
    ln_rx_sof <= kind != 0 ? sof : 1'($urandom);
    ln_rx_data <= kind != 0 ? word : {random64(), random64()};
    taken = kind != 0 && ready[tag];
    if (kind == 3 && !taken && count_holds) holds_expected++;
    if (kind == 2 && tag < 4 && !taken && count_holds) holds_expected++;
    if (!taken) return;

    if (tag >= 4 && tag <= 6) drops_expected++;
    else if (tag < 4) begin
      if (!port_line[tag]) drops_expected++;
      else if (expect_sof[tag] && !sof) drops_expected++;
      else expect_sof[tag] = 0;
    end
    case (kind)
      1: begin
        request_taken[request_queue[0].number] = 1;
        request_cycle[request_queue[0].number] = odu_cycle;
        if (flood) flood_taken++;
        pending.push_back(request_queue.pop_front());
      end
      2: begin
        void'(raw_data.pop_front());
        void'(raw_tag.pop_front());
        void'(raw_sof.pop_front());
      end
      default: begin
        mapper[port].pop();
        words_sent[port]++;
        if (first_take_cycle[port] < 0) first_take_cycle[port] = odu_cycle;
      end
    endcase
  endfunction

  // CLIENT SIDE, M16
  always @(negedge clk_fc16) begin
    if (!client_m32) begin
      client16_drive();
      if (judge && rst_n) client16_monitor();
    end
  end

  function automatic void client16_drive();
    int port;
    slot16 += calendar_skip;
    calendar_skip = 0;
    if (calendar_back > 0) begin
      calendar_back--;
      if (calendar_back == 0) calendar_skip = 3;
    end
    port = int'(slot16 % 4);
    slot16++;
    if (calendar_fill > 0) begin
      calendar_fill--;
      m16_valid <= 1;
      m16_tag <= 2'(port);
      m16_data <= {2'($urandom), random64()};
    end else if (client_on[port] && fire_sources[port] != null) begin
      m16_valid <= 1;
      m16_tag <= 2'(port);
      m16_data <= fire_sources[port].next_word();
      ingress[port].arrival[(fire_sources[port].words - 1) % 8192] = now_ps() + longint'(fc16_ps / 2.0);
      move_check(port);
    end else begin
      m16_valid <= 0;
      m16_tag <= 2'($urandom);
      m16_data <= {2'($urandom), random64()};
    end
  endfunction

  function automatic void client16_monitor();
    int port;
    if (cl_tx_valid) begin
      port = cl_tx_tag;
      if (client_strict && tx_slot16_known && port != tx_slot16)
        fail($sformatf("cl_tx word of port %0d in the slot of port %0d", port, tx_slot16));
      if (client_strict && !port_line[port]) fail($sformatf("cl_tx word of disabled port %0d", port));
      tx_slot16 = port;
      tx_slot16_known = 1;
      fire_sinks[port].take(cl_tx_data);
    end else if (client_strict && tx_slot16_known && port_line[tx_slot16]) begin
      fail($sformatf("cl_tx slot of enabled port %0d is not valid", tx_slot16));
    end
    tx_slot16 = (tx_slot16 + 1) % 4;
  endfunction

  // CLIENT SIDE, M32
  always @(negedge clk_fc32) begin
    if (client_m32) begin
      client32_drive();
      if (judge && rst_n) client32_monitor();
    end
  end

  function automatic void client32_drive();
    int slot = int'(slot32 % 10);
    int port = slot % 2;
    int index = slot / 2;
    slot32++;
    if (client_stop[port] && index == unit_gap[port]) client_on[port] = 0;
    if (client_on[port] && unit_sources[port] != null && index == unit_gap[port]) unit_started[port] = 1;
    if (client_on[port] && unit_sources[port] != null && unit_started[port] && index != unit_gap[port]) begin
      phase_taken = 1;
      m32_valid <= 1;
      m32_tag <= 2'(port);
      m32_data <= unit_sources[port].next_word();
    end else begin
      if (lead_wait[port] && phase_taken) begin
        ingress[port].lead_index = ingress[port].base_index + ingress[port].expected.size();
        lead_wait[port] = 0;
      end
      m32_valid <= 0;
      m32_tag <= 2'($urandom);
      m32_data <= {2'($urandom), random64()};
    end
  endfunction

  function automatic void client32_monitor();
    int port;
    if (cl_tx_valid) begin
      port = cl_tx_tag;
      if (port > 1) begin
        if (client_strict) fail($sformatf("cl_tx word with tag %0d in M32", port));
        return;
      end
      if (client_strict && tx_parity_known && port != tx_parity)
        fail($sformatf("cl_tx word of port %0d in the slot of port %0d", port, tx_parity));
      if (client_strict && !port_line[port]) fail($sformatf("cl_tx word of disabled port %0d", port));
      tx_parity = port;
      tx_parity_known = 1;
      unit_sinks[port].slot(1, cl_tx_data);
      tx_gap_port0 = 0;
    end else if (tx_parity_known) begin
      port = tx_parity;
      if (client_strict && port == 1 && port_line == 4'b0011 && !tx_gap_port0)
        fail("cl_tx idle slot of port 1 does not follow that of port 0");
      unit_sinks[port].slot(0, 0);
      tx_gap_port0 = port == 0;
    end
    tx_parity ^= 1;
  endfunction

  // STANDBY
  // The root gate stops the core tree with every port off, so the cl_tx
  // registers hold whatever they had.
  bit          tx_frozen = 0;

  always @(cl_tx_data or cl_tx_tag or cl_tx_valid)
    if (tx_frozen)
      fail($sformatf("cl_tx changed in standby (valid %0d, tag %0d), the core clock is running", cl_tx_valid, cl_tx_tag));

  // Sends the M16 words one slot ahead of the calendar, for the given
  // number of words or, with 0, from now on.
  function automatic void calendar_jump(int words);
    calendar_skip = 1;
    calendar_back = words;
  endfunction

  // Moves the M16 calendar for good. The three mismatched words before the
  // realign are dropped, so they carry no stream data and every port keeps
  // its words.
  function automatic void calendar_move(int slots);
    calendar_skip = slots;
    calendar_fill = 3;
  endfunction

  // CALENDAR MOVES AT A CODEWORD WORD
  typedef struct {
    int     port;                                      // port of the last word before the move
    int     slots;
    longint codeword;
    int     word;                                      // move after this word of the codeword
  } move_t;

  move_t       move_plan[$];

  function automatic void move_check(int port);
    move_t next;
    if (move_plan.size() == 0 || move_plan[0].port != port) return;
    next = move_plan[0];
    if (fire_sources[port].codewords > next.codeword) begin
      fail($sformatf("calendar move after word %0d of codeword %0d of port %0d missed", next.word, next.codeword, port));
      void'(move_plan.pop_front());
    end else if (fire_sources[port].codewords == next.codeword && fire_sources[port].position >= 66 * (next.word + 1)) begin
      calendar_move(next.slots);
      void'(move_plan.pop_front());
    end
  endfunction

  // WAITS
  task automatic wait_odu(int count);
    repeat (count) @(negedge clk_odu);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns * 1ns);
  endtask

  // CONFIGURATION ACCESS
  function automatic request_t make_request(bit [7:0] opcode, bit [15:0] address, bit [31:0] data);
    request_t request;
    request.opcode = opcode;
    request.number = next_number;
    request.address = address;
    request.data = data;
    answered[next_number] = 0;
    request_taken[next_number] = 0;
    next_number++;
    return request;
  endfunction

  function automatic bit [7:0] new_request(bit [7:0] opcode, bit [15:0] address, bit [31:0] data);
    request_t request = make_request(opcode, address, data);
    request_queue.push_back(request);
    return request.number;
  endfunction

  task automatic config_send(bit [7:0] opcode, bit [15:0] address, bit [31:0] data, output bit [7:0] number);
    number = new_request(opcode, address, data);
  endtask

  // Sends a request a given number of cycles after another one is taken.
  task automatic config_chase(bit [7:0] opcode, bit [15:0] address, bit [31:0] data, bit [7:0] after, int delay,
                              output bit [7:0] number);
    chase_t chase;
    chase.request = make_request(opcode, address, data);
    chase.after = after;
    chase.delay = delay;
    chases.push_back(chase);
    number = chase.request.number;
  endtask

  task automatic config_wait(bit [7:0] number, output bit [127:0] response);
    longint limit = now_ps() + 30_000_000;
    while (!answered[number]) begin
      @(negedge clk_odu);
      if (now_ps() > limit) fail($sformatf("no response to request %02h", number));
    end
    response = responses[number];
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    bit [7:0] number;
    bit [127:0] response;
    config_send(OP_READ, address, 32'h0, number);
    config_wait(number, response);
    if (response[71:64] != 0) fail($sformatf("read of %04h answered status %0d", address, response[71:64]));
    value = response[63:32];
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] value);
    bit [7:0] number;
    bit [127:0] response;
    config_send(OP_WRITE, address, value, number);
    config_wait(number, response);
    if (response[71:64] != 0) fail($sformatf("write of %04h answered status %0d", address, response[71:64]));
    if (response[63:32] != value)
      fail($sformatf("write of %08h to %04h answered value %08h", value, address, response[63:32]));
  endtask

  task automatic register_expect(bit [15:0] address, bit [31:0] value);
    bit [31:0] actual;
    register_read(address, actual);
    if (actual != value) fail($sformatf("register %04h reads %08h, expected %08h", address, actual, value));
  endtask

  task automatic raw_send(bit [2:0] tag, bit sof, int count);
    for (int n = 0; n < count; n++) begin
      raw_data.push_back({random64(), random64()});
      raw_tag.push_back(tag);
      raw_sof.push_back(sof);
    end
  endtask

  task automatic wait_line_idle();
    longint limit = now_ps() + 10_000_000 + 2_000 * raw_data.size();
    while (raw_data.size() > 0 || request_queue.size() > 0 || pending.size() > 0) begin
      @(negedge clk_odu);
      if (now_ps() > limit) fail("line requests not drained");
    end
    wait_odu(4);
  endtask

  // PORTS
  task automatic set_client_strict(bit strict);
    client_strict = strict;
    for (int p = 0; p < 4; p++) fire_sinks[p].strict = strict;
    for (int p = 0; p < 2; p++) unit_sinks[p].strict = strict;
  endtask

  // Only where every client sink restarts. A running M32 sink that misses
  // its idle slot loses the next 257b block.
  task automatic forget_tx_calendar();
    tx_slot16_known = 0;
    tx_parity_known = 0;
  endtask

  function automatic void start_client(int port, bit m32, int offset);
    if (m32) begin
      unit_sources[port] = new(port, ingress[port]);
      unit_started[port] = 0;
    end else begin
      fire_sources[port] = new(port, ingress[port], offset);
      if (codeword_word >= 0 && offset == 0) fire_sources[port].skip = 66 * codeword_word;
    end
    client_on[port] = 1;
  endfunction

  function automatic longint restart_mapper(int port);
    longint lowest = mapper[port].restart();
    pace_acc[port] = 1280;
    pace_inc[port] = 0;
    words_sent[port] = 0;
    ahead[port] = 0;
    first_take_cycle[port] = -1;
    return lowest;
  endfunction

  function automatic void pace_port(int port, bit m32);
    pace_inc[port] = m32 ? 442 : 221;
  endfunction

  function automatic void restart_sink(int port);
    fire_sinks[port].restart();
    if (port < 2) unit_sinks[port].restart();
  endfunction

  // An M32 port aligns at its first invalid slot after the word that gives
  // the calendar phase, and the 257b block after that slot is the first one
  // delivered. Idle slots before that word do not count.
  function automatic void lead_arm(bit [1:0] ports, bit phase_known);
    phase_taken = phase_known;
    lead_wait = ports;
    for (int p = 0; p < 2; p++) ingress[p].lead_index = -1;
  endfunction

  // Starts a freshly enabled port in both directions.
  task automatic start_port(int port, bit m32, int offset);
    start_client(port, m32, offset);
    join_port(port, m32);
  endtask

  // Takes up an enabled port whose client stream is already running.
  task automatic join_port(int port, bit m32);
    longint lowest;
    lowest = restart_mapper(port);
    pace_port(port, m32);
    mapper_on[port] = 1;
    ingress[port].start_hunt(2, 1);
    egress[port].start_hunt(lowest, 1);
    egress[port].count_from_ps = now_ps();
    restart_sink(port);
  endtask

  task automatic stop_port(int port);
    client_on[port] = 0;
    mapper_on[port] = 0;
    ingress[port].stop();
    egress[port].stop();
  endtask

  task automatic power_on();
    rst_n = 0;
    wait_ns(40.3);
    rst_n = 1;
    wait_ready("power-on reset");
    judge = 1;
    ready_rules = 1;
  endtask

  task automatic wait_ready(string what);
    longint limit = now_ps() + 5_000_000;
    while (ln_rx_ready == 0) begin
      @(negedge clk_odu);
      if (now_ps() > limit) fail($sformatf("ln_rx_ready still low 5 us after the %s", what));
    end
  endtask

  task automatic wait_sync(bit [3:0] ports, real limit_us, string what);
    longint limit = now_ps() + longint'(limit_us * 1e6);
    bit done = 0;
    while (!done) begin
      done = 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && (ingress[p].state != 2 || egress[p].state != 2)) done = 0;
      if (!done) begin
        wait_ns(10.0);
        if (now_ps() > limit) begin
          bit [31:0] status;
          for (int p = 0; p < 4; p++)
            if (ports[p]) $display("  port %0d ingress %s, egress %s, %0d superblocks on ln_tx, %0d unmatched", p,
                                   ingress[p].state == 2 ? "in step" : "hunting",
                                   egress[p].state == 2 ? "in step" : "hunting", ingress[p].supers, ingress[p].skipped);
          register_read(REG_STATUS, status);
          $display("  STATUS %08h", status);
          fail($sformatf("traffic not flowing %0.1f us after %s", limit_us, what));
        end
      end
    end
  endtask

  // Polls STATUS until the ports lock; fails once a poll taken after the limit still misses one.
  task automatic wait_lock(bit [3:0] ports, longint start_ps, longint limit_ps [4], real gap_ns, output longint lock_ps [4]);
    bit [31:0] status;
    bit [7:0] number;
    bit [127:0] response;
    longint issued;
    bit done = 0;
    for (int p = 0; p < 4; p++) lock_ps[p] = -1;
    while (!done) begin
      issued = now_ps();
      config_send(OP_READ, REG_STATUS, 0, number);
      config_wait(number, response);
      status = response[63:32];
      done = 1;
      for (int p = 0; p < 4; p++) begin
        if (!ports[p]) continue;
        if (status[4 + p] && lock_ps[p] < 0) lock_ps[p] = now_ps() - start_ps;
        if (lock_ps[p] < 0) begin
          done = 0;
          if (issued - start_ps > limit_ps[p])
            fail($sformatf("port %0d not locked %0d ns after the start of the hunt", p, (issued - start_ps) / 1000));
        end
      end
      if (!done && gap_ns > 0.0) wait_ns(gap_ns);
    end
  endtask

  // Latest lock of a hunt that reaches the right offset in the given dwell,
  // with 48 cycles for the pipeline and the STATUS synchronizer.
  function automatic longint hunt_limit(int dwells);
    return longint'((dwells * 63 * 4 + 3 * 128 + 48) * fc16_ps);
  endfunction

  // CHANGES AND RESTARTS
  // The write that starts a change or restart. With held_next the mapper
  // holds ln_tx_ready low, a read of ID is taken and the write follows 3 to
  // 6 cycles later, while the read's response waits on ln_tx. With
  // race_next a count read follows the write 2 to 4 cycles later, before
  // the ready bits fall.
  task automatic send_trigger(bit [15:0] address, bit [31:0] value, output bit [7:0] number);
    bit [7:0] probe;
    if (held_next) begin
      held_next = 0;
      tx_held = 1;
      tx_held_cycles = $urandom_range(60, 30);
      wait_odu($urandom_range(4, 1));
      config_send(OP_READ, REG_ID, 0, probe);
      tx_held_after = probe;
      held_reads.push_back(probe);
      config_chase(OP_WRITE, address, value, probe, $urandom_range(6, 3), number);
    end else begin
      config_send(OP_WRITE, address, value, number);
    end
    if (race_next) begin
      race_next = 0;
      config_chase(OP_READ, REG_CORR + 16'($urandom_range(16)), 0, number, $urandom_range(4, 2), probe);
      race_reads.push_back(probe);
    end
  endtask

  // Every request taken around the trigger is answered.
  task automatic settle_side_reads();
    bit [127:0] response;
    while (held_reads.size() > 0) config_wait(held_reads.pop_front(), response);
    while (race_reads.size() > 0) begin
      bit [7:0] number = race_reads.pop_front();
      config_wait(number, response);
      if (response[71:64] != 0) fail($sformatf("count read %04h answered status %0d", response[31:16], response[71:64]));
      if (request_cycle[number] < hold_cycle) races_early++;
    end
  endtask

  // Port words kept on ln_tx may leave after the ready bits rise and
  // complete superblocks of blocks sent before the change, so only later
  // blocks end the hunt.
  function automatic void hunt_after_change(int port, int limit);
    ingress[port].start_hunt(limit, 0);
    ingress[port].floor_at_next();
  endfunction

  // Common frame of a mode change, core restart and line restart: the
  // trigger is written, every ready bit must fall and then rise again.
  task automatic hold_begin(bit [7:0] number);
    longint limit = now_ps() + 5_000_000;
    while (!request_taken[number]) begin
      @(negedge clk_odu);
      if (now_ps() > limit) fail("change request not taken");
    end
    hold_window = 1;
    ready_rules = 0;
    count_holds = 0;
    mapper_on = 0;
  endtask

  task automatic hold_wait_fall();
    longint limit = odu_cycle + 64;
    while (!hold_seen) begin
      @(negedge clk_odu);
      if (odu_cycle > limit) fail("ln_rx_ready bits did not all fall for a change or restart");
    end
  endtask

  task automatic hold_wait_rise();
    longint limit = now_ps() + 20_000_000;
    while (hold_window) begin
      @(negedge clk_odu);
      if (now_ps() > limit) fail("ln_rx_ready bits still low 20 us after a change or restart");
    end
  endtask

  task automatic mode_change(bit m32, bit [3:0] enables, int offsets [4], output longint end_ps);
    bit [7:0] number;
    bit [127:0] response;
    bit [31:0] value = {24'h0, enables, 3'b000, m32};
    send_trigger(REG_MODE, value, number);
    hold_begin(number);
    set_client_strict(0);
    forget_tx_calendar();
    client_m32 = m32;
    client_on = 0;
    for (int p = 0; p < 4; p++) begin
      hunt_after_change(p, 2);
      if (enables[p]) start_client(p, m32, offsets[p]);
    end
    hold_wait_fall();
    for (int p = 0; p < 4; p++) begin
      egress[p].start_hunt(restart_mapper(p), 0);
      mapper_on[p] = enables[p];
    end
    hold_wait_rise();
    end_ps = rise_ps;
    port_line = enables;
    expect_sof = 4'hF;
    for (int p = 0; p < 4; p++) begin
      if (enables[p]) begin
        ingress[p].finish_event();
        egress[p].finish_event(end_ps + 100_000);
        restart_sink(p);
        pace_port(p, m32);
      end else begin
        ingress[p].stop();
        egress[p].stop();
      end
    end
    config_wait(number, response);
    if (response[71:64] != 0 || response[63:32] != value)
      fail($sformatf("MODE write answered status %0d value %08h", response[71:64], response[63:32]));
    settle_side_reads();
    wait_ns(300.0);
    set_client_strict(1);
    ready_rules = 1;
  endtask

  // Core restart; a STATUS read waits on the bus and must be taken in the
  // first cycle after the ready bits rise.
  task automatic core_restart(bit m32, bit [3:0] enables, output longint end_ps);
    bit [7:0] number;
    bit [7:0] probe;
    bit [127:0] response;
    send_trigger(REG_CTRL, 32'h1, number);
    hold_begin(number);
    set_client_strict(0);
    forget_tx_calendar();
    for (int p = 0; p < 4; p++) if (enables[p]) hunt_after_change(p, 2);
    hold_wait_fall();
    for (int p = 0; p < 4; p++) begin
      if (!enables[p]) continue;
      egress[p].start_hunt(restart_mapper(p), 0);
      mapper_on[p] = 1;
    end
    config_send(OP_READ, REG_STATUS, 0, probe);
    hold_wait_rise();
    end_ps = rise_ps;
    expect_sof = 4'hF;
    for (int p = 0; p < 4; p++) begin
      if (!enables[p]) continue;
      ingress[p].finish_event();
      egress[p].finish_event(end_ps + 100_000);
      restart_sink(p);
      pace_port(p, m32);
    end
    config_wait(number, response);
    if (response[71:64] != 0 || response[63:32] != 0)
      fail($sformatf("CTRL write answered status %0d value %08h", response[71:64], response[63:32]));
    settle_side_reads();
    config_wait(probe, response);
    if (request_cycle[probe] != rise_cycle)
      fail($sformatf("request waiting on ln_rx taken %0d cycles after the ready bits rose", request_cycle[probe] - rise_cycle));
    if (response[33] != 0 || response[32] != m32)
      fail($sformatf("STATUS %08h right after the core restart", response[63:32]));
    wait_ns(300.0);
    set_client_strict(1);
    ready_rules = 1;
  endtask

  // Line restart; the port words waiting on the bus must be taken from the
  // first cycle after the ready bits rise.
  task automatic line_restart(bit m32, bit [3:0] enables, output longint end_ps);
    bit [7:0] number;
    bit [127:0] response;
    send_trigger(REG_CTRL, 32'h2, number);
    hold_begin(number);
    count_holds = restart_holds;
    for (int p = 0; p < 4; p++) if (enables[p]) hunt_after_change(p, 0);
    hold_wait_fall();
    for (int p = 0; p < 4; p++) begin
      if (!enables[p]) continue;
      egress[p].start_hunt(restart_mapper(p), 0);
      mapper_on[p] = 1;
    end
    hold_wait_rise();
    end_ps = rise_ps;
    expect_sof = 4'hF;
    for (int p = 0; p < 4; p++) begin
      if (!enables[p]) continue;
      ingress[p].finish_event();
      egress[p].finish_event(end_ps + 100_000);
      pace_port(p, m32);
    end
    config_wait(number, response);
    if (response[71:64] != 0 || response[63:32] != 0)
      fail($sformatf("CTRL write answered status %0d value %08h", response[71:64], response[63:32]));
    settle_side_reads();
    wait_odu(4);
    if (enables != 0) begin
      longint first = -1;
      for (int p = 0; p < 4; p++)
        if (enables[p] && first_take_cycle[p] >= 0 && (first < 0 || first_take_cycle[p] < first)) first = first_take_cycle[p];
      if (first != rise_cycle)
        fail($sformatf("port word waiting on ln_rx taken %0d cycles after the ready bits rose", first - rise_cycle));
    end
    ready_rules = 1;
  endtask

  // COUNTS
  task automatic count_expect(bit [15:0] address, longint value, string what);
    bit [31:0] actual;
    register_read(address, actual);
    if (actual != value) fail($sformatf("%s count reads %0d, expected %0d", what, actual, value));
  endtask

  task automatic check_quiet_counts(bit [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) continue;
      count_expect(REG_UNDERRUN + 16'(p), 0, $sformatf("UNDERRUN%0d", p));
      count_expect(REG_FRDROP + 16'(p), 0, $sformatf("FRDROP%0d", p));
    end
  endtask

  // RUNS
  task automatic set_gaps(int gap0, int gap1);
    unit_gap[0] = gap0;
    unit_gap[1] = gap1;
  endtask

  task automatic bring_up(bit m32, bit [3:0] enables, int offsets [4]);
    longint end_ps;
    power_on();
    if (m32) begin
      register_write(REG_MODE, {24'h0, enables, 4'h1});
      wait_odu(80);
      port_line = enables;
      lead_arm(enables[1:0], 0);
      for (int p = 0; p < 4; p++) if (enables[p]) start_port(p, 1, 0);
    end else begin
      mode_change(0, enables, offsets, end_ps);
    end
  endtask

  task automatic run_workload();
    int offsets [4] = '{0, 0, 0, 0};
    real ingress_rate = 0.0;
    real egress_rate = 0.0;
    longint span;
    tx_ready_mode = 0;
    set_gaps(3, 0);
    bring_up(1, 4'b0011, offsets);
    wait_sync(4'b0011, 4.0, "bring-up");
    set_client_strict(1);
    wait_ns(1000.0);
    count_holds = 1;
    holds_expected = 0;
    measure_on = 1;
    for (int p = 0; p < 2; p++) begin
      sof_times[p].delete();
      egress[p].match_time.delete();
      egress[p].timing_on = 1;
    end
    wait_ns(6000.0);
    measure_on = 0;
    for (int p = 0; p < 2; p++) begin
      if (sof_times[p].size() < 18) fail($sformatf("port %0d: only %0d frames in the window", p, sof_times[p].size()));
      span = sof_times[p][17] - sof_times[p][0];
      ingress_rate += 272.0e6 / span;
      if (egress[p].match_time.size() < 273) fail($sformatf("port %0d: only %0d egress superblocks in the window", p, egress[p].match_time.size()));
      span = egress[p].match_time[272] - egress[p].match_time[0];
      egress_rate += 272.0e6 / span;
    end
    $display("ingress %0.3f egress %0.3f superblocks per us", ingress_rate, egress_rate);
    $display("FIGURE superblocks_per_us %0.2f", ingress_rate < egress_rate ? ingress_rate : egress_rate);
    check_quiet_counts(4'b0011);
    count_expect(REG_LNHOLD, holds_expected, "LNHOLD");
    count_expect(REG_LNDROP, 0, "LNDROP");
    count_expect(REG_REALIGN, 0, "REALIGN");
  endtask

  task automatic plan_errors(int port, int bursts, int uncorrectable);
    int kinds [$];
    int length;
    int start;
    int boundary;
    for (int n = 0; n < bursts; n++) kinds.push_back(1);
    for (int n = 0; n < uncorrectable; n++) kinds.push_back(2);
    kinds.shuffle();
    foreach (kinds[n]) begin
      if (kinds[n] == 2) fire_sources[port].plan_uncorrectable();
      else begin
        length = 1 + (n * 5 + port * 3) % 11;
        case ((n + port) % 5)
          0: start = 0;
          1: start = 2112 - length;
          2: begin
            boundary = fire_sources[port].word_edge() + 66 * $urandom_range(30, 1);
            start = boundary - length / 2 - 1;
            if (start < 0) start = 0;
            if (start > 2112 - length) start = 2112 - length;
          end
          3: start = 2080 + $urandom_range(32 - length);
          default: start = $urandom_range(2112 - length);
        endcase
        fire_sources[port].plan_burst(start, length);
      end
      fire_sources[port].plan_clean();
    end
  endtask

  task automatic read_fire_counts(int order [8], int corrected [4], int uncorrectable [4]);
    int port;
    for (int n = 0; n < 8; n++) begin
      port = order[n] % 4;
      if (order[n] < 4) count_expect(REG_CORR + 16'(port), corrected[port], $sformatf("CORR%0d", port));
      else count_expect(REG_UNC + 16'(port), uncorrectable[port], $sformatf("UNC%0d", port));
    end
  endtask

  task automatic run_m16_burst();
    int offsets [4] = '{0, 1, 2, 3};
    int corrected [4];
    int uncorrectable [4];
    int previous_corr [4];
    int previous_unc [4];
    int first_order [8] = '{0, 5, 2, 7, 4, 1, 6, 3};
    int second_order [8] = '{7, 3, 4, 0, 6, 2, 5, 1};
    int aligned [4] = '{0, 0, 0, 0};
    longint worst = 0;
    int worst_port = 0;
    longint end_ps;
    longint limits [4];
    longint locks [4];
    offsets.shuffle();
    tx_ready_mode = 0;
    bring_up(0, 4'hF, offsets);
    wait_sync(4'hF, 25.0, "the change to M16");
    for (int p = 0; p < 4; p++) begin
      ingress[p].latency_on = 1;
      ingress[p].latency_limit_ps = longint'(232.0 * fc16_ps + 12.0 * odu_ps);
    end
    for (int p = 0; p < 4; p++) begin
      count_expect(REG_CORR + 16'(p), 0, $sformatf("CORR%0d", p));
      count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d", p));
      previous_corr[p] = fire_sources[p].corrected;
      previous_unc[p] = fire_sources[p].uncorrectable;
    end

    for (int p = 0; p < 4; p++) plan_errors(p, 2 + p, p % 2 + 1);
    wait_planned();
    wait_ns(1200.0);
    for (int p = 0; p < 4; p++) begin
      corrected[p] = fire_sources[p].corrected - previous_corr[p];
      uncorrectable[p] = fire_sources[p].uncorrectable - previous_unc[p];
      previous_corr[p] = fire_sources[p].corrected;
      previous_unc[p] = fire_sources[p].uncorrectable;
    end
    read_fire_counts(first_order, corrected, uncorrectable);

    for (int p = 0; p < 4; p++) plan_errors(p, 5 - p, (p + 1) % 2 + (p == 2));
    wait_planned();
    wait_ns(1200.0);
    for (int p = 0; p < 4; p++) begin
      corrected[p] = fire_sources[p].corrected - previous_corr[p];
      uncorrectable[p] = fire_sources[p].uncorrectable - previous_unc[p];
    end
    read_fire_counts(second_order, corrected, uncorrectable);
    register_expect(REG_STATUS, 32'h0000_00F0);
    for (int p = 0; p < 4; p++) begin
      if (ingress[p].latency_max_ps > worst) begin
        worst = ingress[p].latency_max_ps;
        worst_port = p;
      end
    end
    $display("M16 latency to ln_tx %0d ps (port %0d, client word %0d), limit %0d ps", worst, worst_port,
             ingress[worst_port].latency_word, ingress[0].latency_limit_ps);
    $display("FIGURE m16_line_latency_cycles %0d", longint'($ceil(worst / fc16_ps)));

    // to M32 and back, ports 0 and 1 try their kept offsets right after offset 0
    for (int p = 0; p < 4; p++) ingress[p].latency_on = 0;
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M32");
    mode_change(0, 4'hF, offsets, end_ps);
    limits[0] = longint'((2 * 63 * 4 + 4 * 128 + 160) * fc16_ps);
    limits[1] = limits[0];
    limits[2] = longint'((66 * 63 * 4 + 4 * 128 + 160) * fc16_ps);
    limits[3] = limits[2];
    wait_lock(4'hF, end_ps, limits, 150.0, locks);
    for (int p = 0; p < 4; p++) $display("port %0d locked again within %0d ns", p, locks[p] / 1000);
    wait_sync(4'hF, 3.0, "the change back to M16");
  endtask

  task automatic wait_planned();
    longint limit = now_ps() + 20_000_000;
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int p = 0; p < 4; p++) if (fire_sources[p].planned() > 0) busy = 1;
      wait_ns(50.0);
      if (now_ps() > limit) fail("planned codewords not sent");
    end
  endtask

  task automatic run_m16_lock();
    int offsets [4] = '{0, 0, 0, 0};
    longint limits [4];
    longint locks [4];
    longint end_ps;
    longint shift_ps;
    longint lost_ps;
    offsets[0] = $urandom_range(65, 1);
    $display("port 0 codeword boundary at bit %0d", offsets[0]);
    tx_ready_mode = 1;
    tx_ready_percent = 90;
    power_on();
    mode_change(0, 4'hF, offsets, end_ps);
    wait_ns(150.0);

    // three words out of phase keep the calendar, four realign it there and back
    calendar_jump(3);
    wait_ns(60.0);
    calendar_jump(4);
    wait_ns(60.0);
    calendar_jump(0);
    shift_ps = now_ps();
    // The realignment can drop words inside the dwell at the right offset,
    // and the hunt then passes that offset once. The bound therefore runs
    // from the shift and allows one more dwell than a full hunt.
    for (int p = 0; p < 4; p++) limits[p] = shift_ps - end_ps + longint'((67 * 63 * 4 + 4 * 128 + 128) * fc16_ps);
    wait_lock(4'hF, end_ps, limits, 150.0, locks);
    for (int p = 0; p < 4; p++) $display("port %0d locked within %0d ns", p, locks[p] / 1000);
    wait_sync(4'hF, 4.0, "lock");
    wait_ns(1500.0);
    count_expect(REG_REALIGN, 3, "REALIGN");
    for (int p = 0; p < 4; p++) begin
      count_expect(REG_CORR + 16'(p), 0, $sformatf("CORR%0d", p));
      count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d", p));
    end
    register_expect(REG_STATUS, 32'h0000_00F0);

    // seven uncorrectable codewords in a row keep lock
    for (int n = 0; n < 7; n++) fire_sources[0].plan_uncorrectable();
    fire_sources[0].plan_clean();
    wait_planned();
    wait_ns(1000.0);
    register_expect(REG_STATUS, 32'h0000_00F0);
    count_expect(REG_UNC, 7, "UNC0");

    // the eighth drops it, and the hunt goes on from the next offset
    ingress[0].start_hunt(2, 0);
    for (int n = 0; n < 8; n++) fire_sources[0].plan_uncorrectable();
    wait_planned();
    lost_ps = now_ps();
    wait_ns(1000.0);
    ingress[0].floor_at_next();
    register_expect(REG_STATUS, 32'h0000_00E0);
    limits[0] = longint'((67 * 63 * 4 + 6 * 128) * fc16_ps);
    wait_lock(4'b0001, lost_ps, limits, 150.0, locks);
    $display("port 0 locked again within %0d ns", locks[0] / 1000);
    if (locks[0] < longint'(64 * 63 * 4 * fc16_ps))
      fail($sformatf("port 0 locked again %0d ns after losing lock, before the hunt could pass the other offsets", locks[0] / 1000));
    ingress[0].finish_event();
    wait_sync(4'b0001, 3.0, "the loss of lock");
    count_expect(REG_UNC, 8, "UNC0");
    count_expect(REG_CORR, 0, "CORR0");
    register_expect(REG_STATUS, 32'h0000_00F0);
  endtask

  task automatic check_resume(bit [3:0] ports, longint end_ps, real limit_us, string what);
    wait_sync(ports, limit_us + 0.5, what);
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) continue;
      if (ingress[p].first_match_ps - end_ps > longint'(limit_us * 1e6))
        fail($sformatf("port %0d ingress resumed %0d ns after %s", p, (ingress[p].first_match_ps - end_ps) / 1000, what));
      if (egress[p].first_match_ps - end_ps > longint'(limit_us * 1e6))
        fail($sformatf("port %0d egress resumed %0d ns after %s", p, (egress[p].first_match_ps - end_ps) / 1000, what));
      $display("port %0d resumed %0d ns (ingress) and %0d ns (egress) after %s", p,
               (ingress[p].first_match_ps - end_ps) / 1000, (egress[p].first_match_ps - end_ps) / 1000, what);
    end
  endtask

  task automatic run_mode_change();
    int offsets [4] = '{3, 1, 2, 4};
    int aligned [4] = '{0, 0, 0, 0};
    longint end_ps;
    tx_ready_mode = 1;
    set_gaps(4, 4);
    tx_ready_percent = 90;
    bring_up(0, 4'hF, offsets);
    wait_sync(4'hF, 25.0, "the change to M16");
    wait_ns(500.0);
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M32");
    register_expect(REG_STATUS, 32'h0000_0031);
    wait_ns(500.0);
    mode_change(0, 4'hF, aligned, end_ps);
    check_resume(4'hF, end_ps, 2.0, "the change back to M16");
    wait_ns(500.0);
    register_expect(REG_STATUS, 32'h0000_00F0);
    register_expect(REG_MODE, 32'h0000_00F0);

    // M16 with ports 2 and 3 off, the hunt of ports 0 and 1 alone
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the second change to M32");
    mode_change(0, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M16 with two ports");
    wait_ns(300.0);
    register_expect(REG_STATUS, 32'h0000_0030);

    // the mapper holds ln_tx with words waiting as each change or restart starts
    held_next = 1;
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M32 with ln_tx held");
    held_next = 1;
    core_restart(1, 4'b0011, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the core restart with ln_tx held");
    held_next = 1;
    line_restart(1, 4'b0011, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the line restart with ln_tx held");
    wait_ns(300.0);
    register_expect(REG_STATUS, 32'h0000_0031);
  endtask

  task automatic run_line_flow();
    int offsets [4] = '{0, 0, 0, 0};
    longint end_ps;
    bit [7:0] numbers [$];
    bit [7:0] number;
    bit [127:0] response;
    int mark [2];
    longint expected;
    longint grid;
    int whole;
    tx_ready_mode = 0;
    set_gaps(0, 0);
    bring_up(1, 4'b0011, offsets);
    wait_sync(4'b0011, 4.0, "bring-up");
    set_client_strict(1);
    count_expect(REG_LNHOLD, 0, "LNHOLD");
    count_expect(REG_LNDROP, 0, "LNDROP");
    drops_expected = 0;
    holds_expected = 0;
    count_holds = 1;

    // port 0 runs ahead and fills its queue, port 1 keeps its pace
    ready_low_seen = 0;
    ahead[0] = 40;
    raw_send(3'd4, 0, 2);
    raw_send(3'd5, 1, 2);
    raw_send(3'd6, 0, 2);
    raw_send(3'd2, 1, 2);
    raw_send(3'd3, 0, 1);
    wait_ns(1500.0);
    if (!ready_low_seen[0]) fail("ln_rx_ready[0] never fell while port 0 ran ahead");
    if (ready_low_seen[1]) fail("ln_rx_ready[1] fell while only port 0 ran ahead");
    ahead[0] = 0;
    wait_ns(800.0);
    count_holds = 0;
    wait_line_idle();
    count_expect(REG_LNHOLD, holds_expected, "LNHOLD");
    count_expect(REG_LNDROP, drops_expected, "LNDROP");
    drops_expected = 0;
    check_quiet_counts(4'b0011);

    // ln_tx held low, with requests queued behind it
    // an open frame may still be cut, so it belongs to the window
    for (int p = 0; p < 2; p++) mark[p] = ingress[p].frame_start.size() - (rx_open[p] && rx_supers[p] > 0);
    short_ok = 1;
    tx_ready_mode = 2;
    wait_ns(300.0);
    for (int n = 0; n < 7; n++) begin
      config_send(OP_READ, n % 2 ? REG_ID : REG_MODE, 0, number);
      numbers.push_back(number);
    end
    wait_ns(1200.0);
    tx_ready_mode = 1;
    tx_ready_percent = 75;
    foreach (numbers[n]) begin
      config_wait(numbers[n], response);
      if (response[63:32] != (n % 2 ? 32'h5843_4452 : 32'h0000_0031))
        fail($sformatf("read behind backpressure answered %08h", response[63:32]));
    end
    wait_ns(1500.0);
    tx_ready_mode = 0;
    wait_ns(700.0);
    short_ok = 0;
    for (int p = 0; p < 2; p++) begin
      if (ingress[p].state != 2) fail($sformatf("port %0d ingress not resynchronized after the drops", p));
      whole = 0;
      for (int n = mark[p]; n < ingress[p].frame_start.size(); n++) whole += ingress[p].frame_whole[n];
      grid = ingress[p].frame_start[ingress[p].frame_start.size() - 1] - ingress[p].frame_start[mark[p] - 1];
      if (grid % 128 != 0) fail($sformatf("port %0d frames after the drops left the 16-superblock grid", p));
      expected = grid / 128 - whole;
      $display("port %0d: %0d short frames seen, %0d frames cut", p, short_frames[p], expected);
      if (expected < 1) fail($sformatf("port %0d lost no frame while ln_tx was held", p));
      count_expect(REG_FRDROP + 16'(p), expected, $sformatf("FRDROP%0d", p));
    end
    count_expect(REG_UNDERRUN, 0, "UNDERRUN0");
    count_expect(REG_UNDERRUN + 1, 0, "UNDERRUN1");

    // a steady stream of requests beside full traffic, M32 and then M16
    request_flood(4'b0011, "M32");
    mode_change(0, 4'hF, offsets, end_ps);
    wait_sync(4'hF, 3.0, "the change to M16");
    wait_ns(300.0);
    check_quiet_counts(4'hF);
    request_flood(4'hF, "M16");
  endtask

  // The rate is taken over whole frames, as in the workload, and may miss
  // 106.25 by one clk_odu cycle at either end of each port's span.
  task automatic request_flood(bit [3:0] ports, string mode);
    real rate = 0.0;
    real tolerance = 0.0;
    real port_rate;
    longint span;
    int frames;
    for (int p = 0; p < 4; p++) sof_times[p].delete();
    measure_on = 1;
    flood = 1;
    flood_taken = 0;
    wait_ns(20000.0);
    flood = 0;
    measure_on = 0;
    wait_line_idle();
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) continue;
      frames = (sof_times[p].size() - 1) / 17 * 17;
      if (frames < 17) fail($sformatf("port %0d: only %0d frames on ln_tx in 20 us of requests", p, sof_times[p].size()));
      span = sof_times[p][frames] - sof_times[p][0];
      port_rate = 16.0e6 * frames / span;
      rate += port_rate;
      tolerance += port_rate * 2.0 * odu_ps / span;
    end
    $display("%s: %0d requests answered in 20 us, ingress %0.3f superblocks per us", mode, flood_taken, rate);
    if (rate < 106.25 - tolerance)
      fail($sformatf("%s ingress carried %0.3f superblocks per us beside a steady stream of requests", mode, rate));
    check_quiet_counts(ports);
  endtask

  task automatic run_underrun();
    int offsets [4] = '{0, 0, 0, 0};
    longint idle_before;
    tx_ready_mode = 1;
    set_gaps(1, 2);
    tx_ready_percent = 90;
    bring_up(1, 4'b0011, offsets);
    wait_sync(4'b0011, 4.0, "bring-up");
    set_client_strict(1);
    wait_ns(300.0);
    check_quiet_counts(4'b0011);

    // wander of up to 12 words either way
    for (int step = 0; step < 48; step++) begin
      ahead[0] = step < 12 ? step : step < 36 ? 24 - step : step - 48;
      ahead[1] = -ahead[0];
      wait_ns(60.0);
    end
    ahead[0] = 0;
    ahead[1] = 0;
    wait_ns(400.0);
    count_expect(REG_UNDERRUN, 0, "UNDERRUN0 after wander");
    count_expect(REG_UNDERRUN + 1, 0, "UNDERRUN1 after wander");

    // port 0 delivered at 90% of its rate
    idle_before = egress[0].idle_supers;
    egress[0].underrun_ok = 1;
    pace_inc[0] = 398;
    wait_ns(2500.0);
    pace_inc[0] = 442;
    ahead[0] = 16;
    wait_ns(800.0);
    egress[0].underrun_ok = 0;
    wait_ns(400.0);
    if (egress[0].idle_supers == idle_before) fail("no idle superblock on cl_tx while port 0 was starved");
    $display("port 0: %0d superblocks replaced by idle blocks", egress[0].idle_supers - idle_before);
    count_expect(REG_UNDERRUN, egress[0].idle_supers - idle_before, "UNDERRUN0");
    count_expect(REG_UNDERRUN + 1, 0, "UNDERRUN1");
    count_expect(REG_FRDROP, 0, "FRDROP0");

    // port 1 frame cut short on ln_rx, the port realigns to the next sof
    while (mapper[1].words.size() < 8 || mapper[1].words.size() > 57) wait_odu(1);
    $display("port 1 frame cut after %0d words", 65 - mapper[1].words.size());
    egress[1].start_hunt(mapper[1].restart(), 1);
    egress[1].count_from_ps = now_ps();
    wait_sync(4'b0010, 2.0, "the cut frame");
    wait_ns(500.0);
    count_expect(REG_LNDROP, 0, "LNDROP");
  endtask

  task automatic run_reset_pin();
    int offsets [4] = '{0, 0, 0, 0};
    bit [7:0] probe;
    bit [127:0] response;
    tx_ready_mode = 1;
    set_gaps(4, 0);
    tx_ready_percent = 90;
    bring_up(1, 4'b0011, offsets);
    wait_sync(4'b0011, 4.0, "bring-up");
    set_client_strict(1);
    raw_send(3'd5, 0, 2);
    wait_ns(500.0);
    wait_line_idle();

    // pulse in mid-traffic
    @(negedge clk_odu);
    wait_ns(0.37);
    judge = 0;
    ready_rules = 0;
    set_client_strict(0);
    forget_tx_calendar();
    mapper_on = 0;
    for (int p = 0; p < 4; p++) begin
      rx_open[p] = 0;
      ingress[p].stop();
      egress[p].stop();
    end
    rst_n = 0;
    wait_ns(47.1);
    rst_n = 1;
    port_line = 0;
    expect_sof = 4'hF;
    drops_expected = 0;
    hold_window = 1;
    hold_seen = 1;
    hold_cycle = odu_cycle;
    hold_words = 0;
    config_send(OP_READ, REG_ID, 0, probe);
    raw_send(3'd0, 1, 1);
    hold_wait_rise();
    judge = 1;
    config_wait(probe, response);
    if (response[63:32] != 32'h5843_4452) fail("ID read after rst_n");
    if (request_cycle[probe] != rise_cycle)
      fail($sformatf("request waiting on ln_rx taken %0d cycles after the ready bits rose", request_cycle[probe] - rise_cycle));
    ready_rules = 1;
    wait_line_idle();
    register_expect(REG_MODE, 32'h0000_0001);
    register_expect(REG_STATUS, 32'h0000_0001);
    count_expect(REG_LNDROP, drops_expected, "LNDROP after rst_n");
    drops_expected = 0;

    // traffic again
    // The clients ran on through the reset and stop before the enable, so
    // each new stream starts at a block boundary.
    client_on = 0;
    register_write(REG_MODE, 32'h0000_0031);
    wait_odu(80);
    port_line = 4'b0011;
    lead_arm(2'b11, 0);
    for (int p = 0; p < 2; p++) start_port(p, 1, 0);
    wait_sync(4'b0011, 3.0, "rst_n");
    set_client_strict(1);
    wait_ns(800.0);
    register_expect(REG_STATUS, 32'h0000_0031);
    check_quiet_counts(4'b0011);
  endtask

  task automatic run_reset_core();
    int offsets [4] = '{5, 3, 2, 1};
    int aligned [4] = '{0, 0, 0, 0};
    longint end_ps;
    longint start_ps;
    longint limits [4];
    longint locks [4];
    tx_ready_mode = 1;
    tx_ready_percent = 90;
    power_on();
    mode_change(0, 4'hF, offsets, end_ps);

    // restart before the first lock
    // No port has locked since rst_n, so every hunt runs through the
    // offsets in order and a port at offset k locks in dwell k+1.
    core_restart(0, 4'hF, end_ps);
    for (int p = 0; p < 4; p++) limits[p] = hunt_limit(offsets[p] + 1);
    wait_lock(4'hF, end_ps, limits, 0.0, locks);
    for (int p = 0; p < 4; p++) $display("port %0d at offset %0d locked within %0d ns of the first restart", p, offsets[p], locks[p] / 1000);
    wait_sync(4'hF, 5.0, "the first core restart");

    // restart in mid-traffic, the kept offset is tried first or right after offset 0
    raw_send(3'd6, 0, 3);
    wait_ns(300.0);
    core_restart(0, 4'hF, end_ps);
    for (int p = 0; p < 4; p++) limits[p] = hunt_limit(2);
    wait_lock(4'hF, end_ps, limits, 0.0, locks);
    for (int p = 0; p < 4; p++) $display("port %0d locked again within %0d ns", p, locks[p] / 1000);
    check_resume(4'hF, end_ps, 3.0, "the core restart");
    wait_ns(500.0);
    register_expect(REG_MODE, 32'h0000_00F0);
    count_expect(REG_LNDROP, 3, "LNDROP across the core restart");
    for (int p = 0; p < 4; p++) count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d", p));

    // port 0 off and on again, it keeps its offset like the others
    mapper_on[0] = 0;
    wait_odu(8);
    set_client_strict(0);
    ingress[0].start_hunt(2, 0);
    egress[0].stop();
    register_write(REG_MODE, 32'h0000_00E0);
    port_line[0] = 0;
    wait_odu(100);
    ingress[0].stop();
    start_ps = now_ps();
    expect_sof[0] = 1;
    register_write(REG_MODE, 32'h0000_00F0);
    port_line[0] = 1;
    join_port(0, 0);
    limits[0] = now_ps() - start_ps + hunt_limit(2);
    wait_lock(4'b0001, start_ps, limits, 0.0, locks);
    $display("port 0 locked within %0d ns of its enable", locks[0] / 1000);
    wait_sync(4'b0001, 3.0, "the enable of port 0");
    set_client_strict(1);
    wait_ns(500.0);
    register_expect(REG_STATUS, 32'h0000_00F0);

    // M32 restarts with fresh client streams
    set_gaps(2, 4);
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M32");
    for (int n = 0; n < 4; n++) fresh_restart(10 * (n % 2), n / 2);
    register_expect(REG_STATUS, 32'h0000_0031);
  endtask

  // The clients stop at their invalid slots once the ready bits fall and start
  // new streams after they rise, the given port first, so no alignment from
  // before the restart may shape the first superblocks. At the nominal
  // clocks 10 clk_odu cycles are 17 core cycles, so writes taken at cycle 0
  // and 10 of 20 meet the calendar at opposite slot parities.
  task automatic fresh_restart(int phase, int first);
    longint end_ps;
    wait_line_idle();
    while (odu_cycle % 20 != phase) @(negedge clk_odu);
    fork
      begin
        wait (hold_seen);
        client_stop = 2'b11;
      end
    join_none
    core_restart(1, 4'b0011, end_ps);
    client_stop = 0;
    lead_arm(2'b11, 0);
    start_client(first, 1, 0);
    wait (phase_taken);
    start_client(1 - first, 1, 0);
    wait_sync(4'b0011, 2.0, "the core restart with fresh client streams");
    for (int p = 0; p < 2; p++)
      if (lead_wait[p] || ingress[p].lead_index >= 0)
        fail($sformatf("port %0d: no superblock after block alignment following the core restart", p));
  endtask

  task automatic run_reset_line();
    int offsets [4] = '{1, 2, 0, 3};
    int aligned [4] = '{0, 0, 0, 0};
    longint end_ps;
    bit [31:0] status;
    bit [31:0] held;
    tx_ready_mode = 1;
    tx_ready_percent = 90;
    bring_up(0, 4'hF, offsets);
    wait_sync(4'hF, 25.0, "the change to M16");
    set_client_strict(1);
    raw_send(3'd4, 1, 2);
    wait_ns(400.0);

    // the mapper keeps port words waiting through the restart
    register_read(REG_LNHOLD, held);
    holds_expected = 0;
    count_holds = 1;
    restart_holds = 1;
    line_restart(0, 4'hF, end_ps);
    restart_holds = 0;
    register_read(REG_STATUS, status);
    if (status != 32'h0000_00F0) fail($sformatf("STATUS %08h after the line restart, lock must survive", status));
    // Ingress resumes at the next frame, which is at most two frame times away.
    check_resume(4'hF, end_ps, 1.5, "the line restart");
    wait_ns(600.0);
    register_expect(REG_MODE, 32'h0000_00F0);
    count_expect(REG_LNDROP, 2, "LNDROP across the line restart");
    for (int p = 0; p < 4; p++) count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d", p));

    // LNHOLD skips the cycles with the line side in reset, at least 8 of them
    count_holds = 0;
    register_read(REG_LNHOLD, held);
    $display("LNHOLD %0d across the line restart, a port word held in %0d cycles", held, holds_expected);
    if (held + 8 > holds_expected)
      fail($sformatf("LNHOLD reads %0d after %0d held cycles, so it counted cycles with the line side in reset", held, holds_expected));

    // repeated line restarts with the mapper always ready
    tx_ready_mode = 0;
    wait_ns(200.0);
    check_quiet_counts(4'hF);
    repeat_line_restarts(0, 4'hF, 40);
    check_quiet_counts(4'hF);
    mode_change(1, 4'b0011, aligned, end_ps);
    check_resume(4'b0011, end_ps, 2.0, "the change to M32");
    check_quiet_counts(4'b0011);
    repeat_line_restarts(1, 4'b0011, 20);
    check_quiet_counts(4'b0011);
  endtask

  // Each port must resume with the superblock after those lost with the
  // cleared queues: the words a 32-word queue and the ln_tx stages hold
  // (at most 9 superblocks), ig_gear's open superblock, one cut on ln_tx,
  // and those coded while the line side is held.
  task automatic repeat_line_restarts(bit m32, bit [3:0] ports, int count);
    longint end_ps;
    real super_ns = m32 ? 20.0 * 0.94117647 : 32.0 * fc16_ps / 1000.0;
    longint lost;
    longint limit;
    longint most = 0;
    for (int n = 0; n < count; n++) begin
      wait_ns(20.0 + $urandom_range(200));
      line_restart(m32, ports, end_ps);
      wait_sync(ports, 1.5, "a line restart");
      limit = 11 + longint'($ceil((rise_cycle - hold_cycle + 1) * odu_ps / 1000.0 / super_ns));
      for (int p = 0; p < 4; p++) begin
        if (!ports[p]) continue;
        lost = ingress[p].passed / 8;
        if (lost > most) most = lost;
        if (lost > limit)
          fail($sformatf("port %0d lost %0d superblocks across line restart %0d, at most %0d may be lost", p, lost, n + 1, limit));
      end
    end
    $display("%0d line restarts in %s, at most %0d superblocks of a port lost", count, m32 ? "M32" : "M16", most);
  endtask

  task automatic run_standby();
    int offsets [4] = '{0, 0, 0, 0};
    longint idle_count;
    longint lowest;
    tx_ready_mode = 1;
    set_gaps(2, 1);
    tx_ready_percent = 90;
    bring_up(1, 4'b0011, offsets);
    wait_sync(4'b0011, 4.0, "bring-up");
    set_client_strict(1);

    // underruns before standby, for a count read with the core clock stopped
    egress[0].underrun_ok = 1;
    ahead[0] = -24;
    wait_ns(400.0);
    ahead[0] = 0;
    wait_ns(600.0);
    egress[0].underrun_ok = 0;
    idle_count = egress[0].idle_supers;
    if (idle_count == 0) fail("no underrun on port 0 before standby");

    // all ports off, with the old frames still arriving
    mapper_on = 0;
    wait_odu(8);
    set_client_strict(0);
    for (int p = 0; p < 2; p++) begin
      ingress[p].start_hunt(2, 0);
      egress[p].stop();
    end
    register_write(REG_MODE, 32'h0000_0001);
    port_line = 0;
    wait_odu(100);
    for (int p = 0; p < 2; p++) begin
      ingress[p].stop();
      egress[p].stop();
    end
    drops_expected = 0;
    tx_frozen = 1;
    mapper_on = 4'b0011;
    wait_ns(300.0);
    mapper_on = 0;
    set_client_strict(1);
    wait_ns(500.0);
    tx_frozen = 0;
    count_expect(REG_UNDERRUN, idle_count, "UNDERRUN0 in standby");
    count_expect(REG_UNDERRUN + 1, 0, "UNDERRUN1 in standby");
    count_expect(REG_FRDROP, 0, "FRDROP0 in standby");
    count_expect(REG_UNC, 0, "UNC0 in standby");
    register_expect(REG_STATUS, 32'h0000_0001);

    // port 0 back, joining the tail of an old frame before a new one
    set_client_strict(0);
    expect_sof[0] = 1;
    register_write(REG_MODE, 32'h0000_0011);
    port_line[0] = 1;
    lowest = egress[0].next_index();
    ingress[0].start_hunt(2, 1);
    egress[0].start_hunt(lowest, 1);
    egress[0].count_from_ps = now_ps();
    restart_sink(0);
    pace_acc[0] = 1280 * words_sent[0] + 1280;
    mapper_on[0] = 1;
    wait_sync(4'b0001, 3.0, "the port enable");
    set_client_strict(1);
    wait_ns(300.0);

    // port 1 back on a new client stream, then off and on again inside 64 cycles
    set_client_strict(0);
    client_on[1] = 0;
    register_write(REG_MODE, 32'h0000_0031);
    port_line[1] = 1;
    wait_odu(80);
    lead_arm(2'b10, 1);
    start_port(1, 1, 0);
    wait_sync(4'b0010, 3.0, "the second port enable");
    mapper_on[1] = 0;
    wait_odu(8);
    set_client_strict(0);
    ingress[1].start_hunt(2, 0);
    egress[1].stop();
    begin
      bit [7:0] off_number;
      bit [7:0] on_number;
      bit [127:0] response;
      config_send(OP_WRITE, REG_MODE, 32'h0000_0011, off_number);
      config_send(OP_WRITE, REG_MODE, 32'h0000_0031, on_number);
      config_wait(on_number, response);
    end
    wait_odu(100);
    join_port(1, 1);
    wait_sync(4'b0011, 3.0, "the quick disable and enable");
    set_client_strict(1);
    wait_ns(500.0);
    mapper_on = 0;
    wait_odu(8);
    wait_line_idle();
    count_expect(REG_LNDROP, drops_expected, "LNDROP");
    count_expect(REG_UNDERRUN + 1, 0, "UNDERRUN1");
  endtask

  task automatic run_config();
    bit [7:0] number;
    bit [7:0] numbers [$];
    bit [127:0] response;
    bit [15:0] unknown [6] = '{16'h0004, 16'h000F, 16'h0023, 16'h0100, 16'h1003, 16'hFFFF};
    bit [7:0] opcodes [4] = '{8'h00, 8'h03, 8'h81, 8'hFF};
    bit [15:0] addresses [$];
    longint end_ps;
    power_on();

    // reset values
    register_expect(REG_ID, 32'h5843_4452);
    register_expect(REG_MODE, 32'h0000_0001);
    register_expect(REG_CTRL, 32'h0000_0000);
    register_expect(REG_STATUS, 32'h0000_0001);
    for (int a = 16'h10; a <= 16'h22; a++) count_expect(16'(a), 0, $sformatf("register %04h", a));

    // read and write
    register_write(REG_MODE, 32'h0000_0031);
    port_line = 4'b0011;
    register_expect(REG_MODE, 32'h0000_0031);
    register_write(REG_MODE, 32'h0000_0001);
    port_line = 0;
    register_expect(REG_MODE, 32'h0000_0001);
    register_write(REG_CTRL, 32'h0000_0000);
    register_expect(REG_CTRL, 32'h0000_0000);

    // read-only registers
    addresses = '{REG_ID, REG_STATUS, REG_CORR, REG_LNHOLD};
    foreach (addresses[n]) begin
      config_send(OP_WRITE, addresses[n], 32'hA5A5_0F0F, number);
      config_wait(number, response);
      if (response[71:64] != 2) fail($sformatf("write to read-only %04h answered status %0d", addresses[n], response[71:64]));
    end
    register_expect(REG_ID, 32'h5843_4452);
    register_expect(REG_STATUS, 32'h0000_0001);

    // unknown addresses and opcodes
    foreach (unknown[n]) begin
      config_send(n % 2 ? OP_WRITE : OP_READ, unknown[n], 32'h0000_00F0, number);
      config_wait(number, response);
      if (response[71:64] != 1) fail($sformatf("access to %04h answered status %0d", unknown[n], response[71:64]));
    end
    register_expect(REG_MODE, 32'h0000_0001);
    foreach (opcodes[n]) begin
      config_send(opcodes[n], REG_MODE, 32'h0000_00F0, number);
      config_wait(number, response);
    end
    register_expect(REG_MODE, 32'h0000_0001);

    // back-to-back requests, sequence numbers wrapping
    wait_line_idle();
    next_number = 8'hF9;
    for (int n = 0; n < 12; n++) begin
      case (n % 4)
        0: config_send(OP_READ, REG_ID, 0, number);
        1: config_send(OP_WRITE, REG_MODE, 32'(n / 4 * 16 + 17), number);
        2: config_send(OP_READ, REG_MODE, 0, number);
        default: config_send(OP_READ, 16'h0030, 0, number);
      endcase
      numbers.push_back(number);
    end
    foreach (numbers[n]) begin
      config_wait(numbers[n], response);
      case (n % 4)
        0: if (response[71:32] != 40'h00_5843_4452) fail($sformatf("back-to-back ID read answered %032h", response));
        1: if (response[71:32] != {8'h00, 32'(n / 4 * 16 + 17)}) fail($sformatf("back-to-back MODE write answered %032h", response));
        2: if (response[71:32] != {8'h00, 32'(n / 4 * 16 + 17)}) fail($sformatf("back-to-back MODE read answered %032h", response));
        default: if (response[71:64] != 1) fail($sformatf("back-to-back unknown read answered %032h", response));
      endcase
    end
    register_write(REG_MODE, 32'h0000_0001);

    // a lone change to M16 and back, then a second write while a change starts
    begin
      int offsets [4] = '{0, 0, 0, 0};
      bit [7:0] second;
      longint lone;
      longint limit;
      mode_change(0, 4'b0000, offsets, end_ps);
      lone = rise_cycle - hold_cycle;
      register_expect(REG_STATUS, 32'h0000_0000);
      mode_change(1, 4'b0000, offsets, end_ps);
      register_expect(REG_STATUS, 32'h0000_0001);
      config_send(OP_WRITE, REG_MODE, 32'h0000_0000, number);
      config_send(OP_WRITE, REG_MODE, 32'h0000_0001, second);
      hold_begin(number);
      client_m32 = 0;
      hold_wait_fall();
      hold_wait_rise();
      config_wait(second, response);
      if (response[71:64] != 0 || response[63:32] != 1) fail($sformatf("second MODE write answered %032h", response));
      // The second change may follow at once, without the ready bits rising in between.
      if (rise_cycle - hold_cycle < lone * 3 / 2) begin
        hold_window = 1;
        limit = now_ps() + 3_000_000;
        while (!hold_seen) begin
          @(negedge clk_odu);
          if (now_ps() > limit) fail("no change back to M32 after the second MODE write");
        end
        hold_wait_rise();
      end
      client_m32 = 1;
      ready_rules = 1;
      wait_odu(100);
      register_expect(REG_STATUS, 32'h0000_0001);
      register_expect(REG_MODE, 32'h0000_0001);
    end

    // core and line restarts keep the registers
    register_write(REG_MODE, 32'h0000_0021);
    port_line = 4'b0010;
    wait_odu(80);
    core_restart(1, 4'b0000, end_ps);
    register_expect(REG_MODE, 32'h0000_0021);
    line_restart(1, 4'b0000, end_ps);
    register_expect(REG_MODE, 32'h0000_0021);
    register_expect(REG_STATUS, 32'h0000_0001);
    for (int a = 16'h10; a <= 16'h22; a++) count_expect(16'(a), 0, $sformatf("register %04h", a));

    // unused tags until LNDROP passes bit 14
    drops_expected = 0;
    for (int n = 0; n < 3; n++) raw_send(3'(4 + n), 1'(n), 5500);
    wait_line_idle();
    count_expect(REG_LNDROP, drops_expected, "LNDROP after a long run of unused tags");

    // requests around the start of a change or restart
    begin
      int offsets [4] = '{0, 0, 0, 0};
      bit m32 = 1;
      races_early = 0;
      for (int n = 0; n < 24; n++) begin
        if (n < 9) held_next = 1;
        else race_next = 1;
        case (n % 3)
          0: core_restart(m32, 4'b0000, end_ps);
          1: line_restart(m32, 4'b0000, end_ps);
          default: begin
            m32 = !m32;
            mode_change(m32, 4'b0000, offsets, end_ps);
          end
        endcase
        register_expect(REG_STATUS, {31'h0, m32});
      end
      $display("%0d of 15 count reads taken before the ready bits fell", races_early);
    end
  endtask

  // Plans the codeword of a port that is read out across a calendar move and
  // the one after it, whose burst, if any, stays out of words 30 and 31.
  localparam int LATE_BURST = 0;                       // in the data bits of word 31
  localparam int EDGE_BURST = 1;                       // across words 30 and 31
  localparam int UNCORRECTABLE = 2;
  localparam int ANY_BURST = 3;

  function automatic void plan_move_codewords(int port, int kind);
    int length = $urandom_range(11, 1);
    case (kind)
      LATE_BURST: fire_sources[port].plan_burst($urandom_range(2080 - length, 2046), length);
      EDGE_BURST: begin
        length = $urandom_range(11, 2);
        fire_sources[port].plan_burst($urandom_range(2045, 2047 - length), length);
      end
      UNCORRECTABLE: fire_sources[port].plan_uncorrectable();
      default: fire_sources[port].plan_burst($urandom_range(2112 - length), length);
    endcase
    length = $urandom_range(11, 1);
    if ($urandom_range(2) == 0) fire_sources[port].plan_clean();
    else fire_sources[port].plan_burst($urandom_range(1980 - length), length);
  endfunction

  // A move of one slot takes a slot from the port of the last word before it,
  // and a move of three is a move back by one. The trap start of codeword n+1
  // comes about 12 words into codeword n+2, with the last read of codeword n
  // 2 cycles ahead of it at TRAP_PAR 48 and 3 at 40. A move of one slot after
  // word 2 to 7 of codeword n+2 delays that read by 3 cycles, and round 5
  // moves twice in a row, so codeword n+1 waits at 40 as well.
  localparam int MOVE_ROUNDS = 6;
  localparam int MOVE_FIRST_WORD = 2;
  localparam int MOVE_LAST_WORD = 7;
  int move_slots [MOVE_ROUNDS] = '{1, 2, 1, 3, 1, 1};
  int move_kinds [MOVE_ROUNDS] = '{LATE_BURST, ANY_BURST, UNCORRECTABLE, ANY_BURST, EDGE_BURST, LATE_BURST};

  task automatic run_m16_fire();
    int aligned [4] = '{0, 0, 0, 0};
    int corrected [4];
    int uncorrectable [4];
    longint codeword [4];
    int order [8] = '{6, 1, 4, 3, 0, 7, 2, 5};
    int realigns = 0;
    int port;
    int word;
    int kind;
    longint limit;
    tx_ready_mode = 0;
    codeword_word = 0;
    bring_up(0, 4'hF, aligned);
    wait_sync(4'hF, 3.0, "the change to M16");
    wait_ns(300.0);

    // calendar moves late in a read-out
    for (int p = 0; p < 4; p++) begin
      corrected[p] = fire_sources[p].corrected;
      uncorrectable[p] = fire_sources[p].uncorrectable;
      codeword[p] = fire_sources[p].codewords + 1;
    end
    for (int n = 0; n < 4 * MOVE_ROUNDS; n++) begin
      port = (n + n / 4) % 4;
      word = $urandom_range(MOVE_LAST_WORD, MOVE_FIRST_WORD);
      for (int p = 0; p < 4; p++) begin
        if (p == port && move_slots[n / 4] == 1) kind = move_kinds[n / 4];
        else kind = $urandom_range(5) == 0 ? UNCORRECTABLE : ANY_BURST;
        plan_move_codewords(p, kind);
      end
      move_plan.push_back('{port, move_slots[n / 4], codeword[port] + 2, word});
      realigns++;
      if (n / 4 == MOVE_ROUNDS - 1) begin
        move_plan.push_back('{port, 1, codeword[port] + 2, word + 1});
        realigns++;
      end
      for (int p = 0; p < 4; p++) codeword[p] += 2;
    end
    limit = now_ps() + 20_000_000;
    while (move_plan.size() > 0 && now_ps() < limit) wait_ns(50.0);
    if (move_plan.size() > 0) fail($sformatf("%0d calendar moves not made", move_plan.size()));
    wait_planned();
    wait_ns(1000.0);
    count_expect(REG_REALIGN, realigns, "REALIGN");
    register_expect(REG_STATUS, 32'h0000_00F0);
    for (int p = 0; p < 4; p++) begin
      corrected[p] = fire_sources[p].corrected - corrected[p];
      uncorrectable[p] = fire_sources[p].uncorrectable - uncorrectable[p];
    end
    read_fire_counts(order, corrected, uncorrectable);
    $display("%0d realigns, CORR %0d %0d %0d %0d, UNC %0d %0d %0d %0d", realigns, corrected[0], corrected[1], corrected[2],
             corrected[3], uncorrectable[0], uncorrectable[1], uncorrectable[2], uncorrectable[3]);

    // changes to M32 while corrections are in flight
    for (int n = 0; n < FIRE_MOMENTS; n++) fire_change(n, fire_moments[n]);
  endtask

  // The MODE write follows the start of a codeword by the given number of
  // clk_odu cycles, out of the 94 that a codeword lasts. The four ports
  // share the codeword phase and the burst position, so their corrections
  // come in four consecutive core cycles at a fixed point. Most moments put
  // the start of the hold there, where a correction is in flight as the
  // Fire gate closes, and the rest are spread over the codeword.
  localparam int FIRE_MOMENTS = 12;
  int fire_moments [FIRE_MOMENTS] = '{8, 29, 30, 31, 32, 33, 34, 35, 36, 50, 64, 78};

  task automatic fire_change(int n, int moment);
    int aligned [4] = '{0, 0, 0, 0};
    longint end_ps;
    longint sent [4];
    longint codewords;
    bit [31:0] value;
    for (int p = 0; p < 4; p++) fire_sources[p].steady_burst = 700;
    wait_ns(300.0);
    for (int p = 0; p < 4; p++) begin
      register_read(REG_CORR + 16'(p), value);
      count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d in M16", p));
      sent[p] = fire_sources[p].corrected;
    end
    codewords = fire_sources[0].codewords;
    while (fire_sources[0].codewords == codewords) @(negedge clk_odu);
    wait_odu(moment);
    mode_change(1, 4'b0011, aligned, end_ps);

    // Counts of M16 may still arrive, but none after the change. The source
    // counts a codeword as it starts, so two more may be counted than it has
    // sent since the last read.
    for (int p = 0; p < 4; p++) begin
      register_read(REG_CORR + 16'(p), value);
      if (value > fire_sources[p].corrected - sent[p] + 2)
        fail($sformatf("CORR%0d reads %0d after change %0d to M32, only %0d codewords were corrected", p, value, n + 1,
                       fire_sources[p].corrected - sent[p] + 2));
      count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d after change %0d to M32", p, n + 1));
    end
    wait_ns(n == FIRE_MOMENTS - 1 ? 4000.0 : 1000.0);
    for (int p = 0; p < 4; p++) begin
      count_expect(REG_CORR + 16'(p), 0, $sformatf("CORR%0d in M32 after change %0d", p, n + 1));
      count_expect(REG_UNC + 16'(p), 0, $sformatf("UNC%0d in M32 after change %0d", p, n + 1));
    end
    mode_change(0, 4'hF, aligned, end_ps);
    wait_sync(4'hF, 3.0, "the change back to M16");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "m16_lock") watchdog_us = 75.0;
    if (test_name == "config") watchdog_us = 60.0;
    if (test_name == "line_flow") watchdog_us = 70.0;
    if (test_name == "reset_line") watchdog_us = 60.0;
    if (test_name == "m16_fire") watchdog_us = 60.0;
    wait_ns(1.0);
    case (test_name)
      "workload":    run_workload();
      "m16_burst":   run_m16_burst();
      "m16_lock":    run_m16_lock();
      "mode_change": run_mode_change();
      "line_flow":   run_line_flow();
      "underrun":    run_underrun();
      "reset_pin":   run_reset_pin();
      "reset_core":  run_reset_core();
      "reset_line":  run_reset_line();
      "standby":     run_standby();
      "config":      run_config();
      "m16_fire":    run_m16_fire();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ns(50.0);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    wait_ns(1.0);
    while ($realtime < watchdog_us * 1000.0) wait_ns(100.0);
    fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, watchdog_us));
  end

endmodule
