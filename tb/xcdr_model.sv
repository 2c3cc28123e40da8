package xcdr_model;

  timeunit 1ns;
  timeprecision 1ps;

  // TYPES
  typedef bit [65:0]      block_t;
  typedef bit [64:0]      block65_t;
  typedef bit [4*66-1:0]  quad_t;
  typedef bit [8*66-1:0]  octet_t;
  typedef bit [256:0]     unit_t;
  typedef bit [512:0]     super_t;
  typedef bit [2111:0]    codeword_t;
  typedef bit [127:0]     word_t;
  typedef bit [65*128-1:0] frame_t;

  localparam bit [31:0] FIRE_POLY = 32'h00A0_0805;        // g(x) below x^32
  localparam bit [57:0] PN_SEED   = 58'h2AA_AAAA_AAAA_AAAA;
  localparam int        TRAP_LAST = 2101;
  localparam int        TRAP_LEAD = 40886;                 // 42987 - 2101

  localparam block_t IDLE_BLOCK  = {56'h0, 8'h1E, 2'b01};
  localparam block_t ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // REPORTING
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // FIRE ARITHMETIC
  function automatic bit [31:0] fire_step(bit [31:0] remainder, bit value);
    return {remainder[30:0], value} ^ (remainder[31] ? FIRE_POLY : 32'h0);
  endfunction

  function automatic bit [31:0] fire_mul(bit [31:0] a, bit [31:0] b);
    /*verilator no_inline_task*/
    bit [31:0] product = 0;
    for (int i = 31; i >= 0; i--) begin
      product = fire_step(product, 1'b0);
      if (b[i]) product ^= a;
    end
    return product;
  endfunction

  function automatic bit [31:0] fire_power(int exponent);
    bit [31:0] result = 32'h1;
    bit [31:0] base = 32'h2;
    int rest = exponent;
    while (rest > 0) begin
      if (rest[0]) result = fire_mul(result, base);
      base = fire_mul(base, base);
      rest = rest >> 1;
    end
    return result;
  endfunction

  function automatic bit [31:0] syndrome(codeword_t line);
    /*verilator no_inline_task*/
    bit [31:0] remainder = 0;
    for (int k = 0; k < 2112; k++) remainder = fire_step(remainder, line[k]);
    return remainder;
  endfunction

  function automatic codeword_t make_pn();
    /*verilator no_inline_task*/
    codeword_t pn = 0;
    bit [57:0] state = PN_SEED;
    bit value;
    for (int n = 0; n < 2112; n++) begin
      value = state[38] ^ state[57];
      pn[n] = value;
      state = {state[56:0], value};
    end
    return pn;
  endfunction

  // TABLES
  codeword_t pn_table;
  bit [31:0] pn_syndrome;
  bit [31:0] trap_lead;
  bit [31:0] old_word_term [66];                        // x^(2112+65-b) mod g

  function automatic void init_tables();
    pn_table = make_pn();
    pn_syndrome = syndrome(pn_table);
    trap_lead = fire_power(TRAP_LEAD);
    for (int b = 0; b < 66; b++) old_word_term[b] = fire_power(2112 + 65 - b);
  endfunction

  // FIRE CODEC
  function automatic codeword_t fire_encode(bit [2079:0] message);
    /*verilator no_inline_task*/
    codeword_t line = 0;
    bit [31:0] remainder = 0;
    bit feedback;
    for (int k = 0; k < 2080; k++) begin
      feedback = message[k] ^ remainder[31];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? FIRE_POLY : 32'h0);
    end
    line[2079:0] = message;
    for (int i = 0; i < 32; i++) line[2080 + i] = remainder[31 - i];
    return line;
  endfunction

  // Returns 0 clean, 1 corrected, 2 uncorrectable; fix holds the burst.
  function automatic int fire_decode(codeword_t line, output codeword_t fix);
    bit [31:0] trap;
    bit [31:0] remainder = syndrome(line);
    fix = 0;
    if (remainder == 0) return 0;
    trap = fire_mul(remainder, trap_lead);
    for (int t = 0; t <= TRAP_LAST; t++) begin
      if (trap[31:11] == 0) begin
        for (int j = 0; j < 11; j++) fix[t + j] = trap[10 - j];
        return 1;
      end
      trap = fire_step(trap, 1'b0);
    end
    return 2;
  endfunction

  // Sliding syndrome over 66-bit words, as the lock hunt forms it.
  function automatic bit [31:0] slide(bit [31:0] remainder, bit [65:0] fresh, bit [65:0] old);
    for (int b = 0; b < 66; b++) remainder = fire_step(remainder, fresh[b]);
    for (int b = 0; b < 66; b++) if (old[b]) remainder ^= old_word_term[b];
    return remainder;
  endfunction

  // SCRAMBLER
  function automatic bit [63:0] scramble64(inout bit [57:0] history, input bit [63:0] data);
    /*verilator no_inline_task*/
    bit [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = data[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return line;
  endfunction

  function automatic bit [63:0] descramble64(inout bit [57:0] history, input bit [63:0] line);
    /*verilator no_inline_task*/
    bit [63:0] data;
    for (int i = 0; i < 64; i++) begin
      data[i] = line[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return data;
  endfunction

  function automatic bit [255:0] scramble256(inout bit [57:0] history, input bit [255:0] data);
    /*verilator no_inline_task*/
    bit [255:0] line;
    for (int i = 0; i < 256; i++) begin
      line[i] = data[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return line;
  endfunction

  function automatic bit [255:0] descramble256(inout bit [57:0] history, input bit [255:0] line);
    /*verilator no_inline_task*/
    bit [255:0] data;
    for (int i = 0; i < 256; i++) begin
      data[i] = line[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return data;
  endfunction

  // 66B BLOCKS
  function automatic block_t data_block(bit [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic block_t control_block(bit [7:0] kind, bit [55:0] rest);
    return {rest, kind, 2'b01};
  endfunction

  function automatic bit is_data(block_t block);
    return block[1:0] == 2'b10;
  endfunction

  function automatic bit is_control(block_t block);
    return block[1:0] == 2'b01;
  endfunction

  function automatic bit [7:0] type_of_nibble(bit [3:0] nibble);
    case (nibble)
      4'h1: return 8'h1E;
      4'h2: return 8'h2D;
      4'h3: return 8'h33;
      4'h4: return 8'h4B;
      4'h5: return 8'h55;
      4'h6: return 8'h66;
      4'h7: return 8'h78;
      4'h8: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'hB: return 8'hB4;
      4'hC: return 8'hCC;
      4'hD: return 8'hD2;
      4'hE: return 8'hE1;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit type_valid(bit [7:0] kind);
    return kind[7:4] != 0 && type_of_nibble(kind[7:4]) == kind;
  endfunction

  function automatic bit block_valid(block_t block);
    if (is_data(block)) return 1;
    if (is_control(block)) return type_valid(block[9:2]);
    return 0;
  endfunction

  function automatic block_t clean(block_t block);
    return block_valid(block) ? block : ERROR_BLOCK;
  endfunction

  function automatic string block_text(block_t block);
    return $sformatf("%017h", block);
  endfunction

  // 65B TRANSCODE
  function automatic block65_t to65(block_t block);
    return {block[65:2], block[1] ^ block[10]};
  endfunction

  function automatic block_t from65(block65_t value);
    bit high = value[0] ^ value[9];
    return {value[64:1], high, ~high};
  endfunction

  // 257B CODING
  function automatic unit_t unit_encode(quad_t blocks);
    /*verilator no_inline_task*/
    unit_t unit = 0;
    block_t block;
    bit all_data = 1;
    bit first = 1;
    int position = 5;
    for (int i = 0; i < 4; i++) if (!is_data(blocks[66*i +: 66])) all_data = 0;
    if (all_data) begin
      unit[0] = 1;
      for (int i = 0; i < 4; i++) unit[1 + 64*i +: 64] = blocks[66*i + 2 +: 64];
      return unit;
    end
    for (int i = 0; i < 4; i++) begin
      block = blocks[66*i +: 66];
      unit[1 + i] = is_data(block);
      if (is_data(block)) begin
        unit[position +: 64] = block[65:2];
        position += 64;
      end else if (first) begin
        unit[position +: 4] = block[9:6];
        unit[position + 4 +: 56] = block[65:10];
        position += 60;
        first = 0;
      end else begin
        unit[position +: 64] = block[65:2];
        position += 64;
      end
    end
    return unit;
  endfunction

  // Returns 0 for an invalid unit (mask 1111 or first nibble 0).
  function automatic bit unit_decode(unit_t unit, output quad_t blocks);
    /*verilator no_inline_task*/
    bit first = 1;
    int position = 5;
    bit [3:0] mask = unit[4:1];
    blocks = 0;
    if (unit[0]) begin
      for (int i = 0; i < 4; i++) blocks[66*i +: 66] = data_block(unit[1 + 64*i +: 64]);
      return 1;
    end
    if (mask == 4'hF) begin
      for (int i = 0; i < 4; i++) blocks[66*i +: 66] = ERROR_BLOCK;
      return 0;
    end
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        blocks[66*i +: 66] = data_block(unit[position +: 64]);
        position += 64;
      end else if (first) begin
        if (unit[position +: 4] == 0) begin
          for (int k = 0; k < 4; k++) blocks[66*k +: 66] = ERROR_BLOCK;
          return 0;
        end
        blocks[66*i +: 66] = control_block(type_of_nibble(unit[position +: 4]), unit[position + 4 +: 56]);
        position += 60;
        first = 0;
      end else begin
        blocks[66*i +: 66] = control_block(unit[position +: 8], unit[position + 8 +: 56]);
        position += 64;
      end
    end
    return 1;
  endfunction

  // 513B CODING
  function automatic super_t super_encode(octet_t blocks);
    /*verilator no_inline_task*/
    super_t value = 0;
    block_t block;
    int position = 1;
    int controls[$];
    for (int i = 0; i < 8; i++) if (!is_data(blocks[66*i +: 66])) controls.push_back(i);
    if (controls.size() == 0) begin
      value[0] = 1;
      for (int i = 0; i < 8; i++) value[1 + 64*i +: 64] = blocks[66*i + 2 +: 64];
      return value;
    end
    foreach (controls[n]) begin
      block = blocks[66*controls[n] +: 66];
      value[position +: 8] = {block[9:6], 3'(controls[n]), n + 1 < controls.size()};
      value[position + 8 +: 56] = block[65:10];
      position += 64;
    end
    for (int i = 0; i < 8; i++) begin
      block = blocks[66*i +: 66];
      if (is_data(block)) begin
        value[position +: 64] = block[65:2];
        position += 64;
      end
    end
    return value;
  endfunction

  // Returns 0 for a malformed superblock.
  function automatic bit super_decode(super_t value, output octet_t blocks);
    /*verilator no_inline_task*/
    bit [7:0] used = 0;
    bit [7:0] header;
    int position = 1;
    int last = -1;
    int index;
    bit more;
    blocks = 0;
    if (value[0]) begin
      for (int i = 0; i < 8; i++) blocks[66*i +: 66] = data_block(value[1 + 64*i +: 64]);
      return 1;
    end
    do begin
      if (position > 449) return 0;
      header = value[position +: 8];
      index = header[3:1];
      if (index <= last || header[7:4] == 0) return 0;
      blocks[66*index +: 66] = control_block(type_of_nibble(header[7:4]), value[position + 8 +: 56]);
      used[index] = 1;
      last = index;
      more = header[0];
      position += 64;
    end while (more);
    for (int i = 0; i < 8; i++) begin
      if (!used[i]) begin
        blocks[66*i +: 66] = data_block(value[position +: 64]);
        position += 64;
      end
    end
    return 1;
  endfunction

  // Start bit of each block's 64 bits inside the superblock.
  function automatic void super_places(octet_t blocks, output int place [8]);
    /*verilator no_inline_task*/
    int position = 1;
    bit all_data = 1;
    for (int i = 0; i < 8; i++) if (!is_data(blocks[66*i +: 66])) all_data = 0;
    for (int i = 0; i < 8; i++) place[i] = 1 + 64*i;
    if (all_data) return;
    for (int i = 0; i < 8; i++) begin
      if (!is_data(blocks[66*i +: 66])) begin
        place[i] = position;
        position += 64;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (is_data(blocks[66*i +: 66])) begin
        place[i] = position;
        position += 64;
      end
    end
  endfunction

  // TRAFFIC
  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic block_t random_control(bit allow_invalid);
    /*verilator no_inline_task*/
    bit [63:0] rest = random64();
    bit [7:0] kind;
    if (allow_invalid && $urandom_range(39) == 0) begin
      do kind = 8'($urandom); while (type_valid(kind));
      return control_block(kind, rest[55:0]);
    end
    if ($urandom_range(7) == 0) return IDLE_BLOCK;
    kind = type_of_nibble(4'($urandom_range(15, 1)));
    return control_block(kind, rest[55:0]);
  endfunction

  function automatic block_t random_block(int control_percent, bit allow_invalid);
    if ($urandom_range(99) < control_percent) return random_control(allow_invalid);
    return data_block(random64());
  endfunction

  function automatic octet_t random_octet();
    octet_t blocks;
    bit all_idle;
    do begin
      all_idle = 1;
      for (int i = 0; i < 8; i++) begin
        blocks[66*i +: 66] = random_block(30, 0);
        if (blocks[66*i +: 66] != IDLE_BLOCK) all_idle = 0;
      end
    end while (all_idle);
    return blocks;
  endfunction

  function automatic bit all_errors(octet_t blocks);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8; i++) if (blocks[66*i +: 66] != ERROR_BLOCK) return 0;
    return 1;
  endfunction

  function automatic bit all_idle(octet_t blocks);
    /*verilator no_inline_task*/
    for (int i = 0; i < 8; i++) if (blocks[66*i +: 66] != IDLE_BLOCK) return 0;
    return 1;
  endfunction

  // INGRESS SCOREBOARD
  // Expected 66b blocks of one port in client order, matched against the
  // superblocks that leave on ln_tx.
  class ingress_board;
    int port;
    block_t expected[$];
    longint first_word[$];                             // client word of the block's first bit
    int first_bits[$];                                 // bits of the block in that word
    longint arrival[8192];                             // client word arrival times
    int state = 0;                                     // 0 off, 1 hunt, 2 strict
    bit event_done = 1;
    int skip_limit = 2;
    int skipped = 0;
    longint passed = 0;                                // client blocks passed over by the hunt
    longint supers = 0;
    longint base_index = 0;                            // block index of expected[0]
    longint floor_index = 0;                           // first block whose match ends the hunt
    longint first_match_ps = -1;
    bit latency_on = 0;
    longint latency_max_ps = 0;
    longint latency_word = -1;                         // client word that set latency_max_ps
    longint latency_limit_ps = 0;
    longint frame_start[$];                            // block index of each frame start
    bit frame_whole[$];
    int current_frame = -1;
    longint lead_index = -1;                           // first 257b block after block alignment

    function new(int port_number);
      port = port_number;
      foreach (arrival[i]) arrival[i] = 0;
    endfunction

    function void push(block_t block, longint word, int bits);
      expected.push_back(block);
      first_word.push_back(word);
      first_bits.push_back(bits);
      if (state != 2 && expected.size() > 6000) drop(2000);
    endfunction

    function void drop(int count);
      for (int i = 0; i < count && expected.size() > 0; i++) begin
        void'(expected.pop_front());
        void'(first_word.pop_front());
        void'(first_bits.pop_front());
        base_index++;
      end
    endfunction

    function void start_hunt(int limit, bit done);
      state = 1;
      skip_limit = limit;
      skipped = 0;
      passed = 0;
      event_done = done;
      floor_index = 0;
      first_match_ps = -1;
    endfunction

    // Superblocks of blocks already sent may still leave after the event.
    function void floor_at_next();
      floor_index = base_index + expected.size();
    endfunction

    function void finish_event();
      event_done = 1;
    endfunction

    function void stop();
      state = 0;
    endfunction

    function bit match_at(int index, octet_t blocks);
      for (int i = 0; i < 8; i++) if (expected[index + i] != blocks[66*i +: 66]) return 0;
      return 1;
    endfunction

    // A superblock of a frame; times hold the transfer time of frame words 4k..4k+4.
    function void take(octet_t blocks, int k, longint times [5], bit frame_first);
      int found = -1;
      if (state == 0) begin
        fail($sformatf("ingress port %0d: superblock on ln_tx while the port is off", port));
        return;
      end
      if (frame_first) current_frame = -1;
      supers++;
      if (lead_index >= 0) begin
        check_lead(blocks);
        lead_index = -1;
      end
      if (state == 2) begin
        if (expected.size() < 8 || !match_at(0, blocks)) begin
          report_mismatch(blocks);
          return;
        end
        found = 0;
      end else if (all_errors(blocks)) begin
        // It matches any run of eight error blocks, so it cannot place the stream.
        return;
      end else begin
        for (int i = 0; i + 8 <= expected.size(); i++) begin
          if (expected[i] == blocks[65:0] && match_at(i, blocks)) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          if (blocks[65:0] != ERROR_BLOCK)
            fail($sformatf("ingress port %0d: superblock after the event matches no client data and does not start with an error block (%s)",
                           port, super_text(blocks)));
          skipped++;
          if (skipped > skip_limit)
            fail($sformatf("ingress port %0d: %0d superblocks after the event match no client data (last %s)",
                           port, skipped, super_text(blocks)));
          return;
        end
        passed += found;
        if (event_done && base_index + found >= floor_index) begin
          state = 2;
          first_match_ps = now_ps();
        end
      end
      if (frame_first) begin
        frame_start.push_back(base_index + found);
        frame_whole.push_back(1);
        current_frame = frame_start.size() - 1;
      end
      if (latency_on) measure(blocks, found, k, times);
      drop(found + 8);
    endfunction

    // The fifth word of superblock k (k < 15) also carries the start of
    // superblock k+1 and cannot leave before that one is coded, so bits
    // placed there are timed by the superblock's fourth word instead.
    function void measure(octet_t blocks, int index, int k, longint times [5]);
      int place [8];
      int bits;
      int last_place;
      longint word;
      super_places(blocks, place);
      for (int i = 0; i < 8; i++) begin
        word = first_word[index + i];
        bits = first_bits[index + i];
        if (word < 0) continue;
        // bits in the first word end at payload bit bits-2
        last_place = place[i] + (bits >= 2 ? bits - 2 : 0);
        if (is_control(blocks[66*i +: 66]) && last_place < place[i] + 7) last_place = place[i] + 7;
        if (bits >= 65) last_place = place[i] + 63;
        check_latency(word, leave_time(k, last_place, times));
        if (bits < 65) check_latency(word + 1, leave_time(k, place[i] + 63, times));
      end
    endfunction

    function longint leave_time(int k, int place, longint times [5]);
      int slot = (513*k + place) / 128 - 4*k;
      return times[slot == 4 && k < 15 ? 3 : slot];
    endfunction

    function void check_latency(longint word, longint leave_ps);
      longint latency = leave_ps - arrival[word % 8192];
      if (latency > latency_max_ps) begin
        latency_max_ps = latency;
        latency_word = word;
      end
      if (latency_limit_ps > 0 && latency > latency_limit_ps)
        fail($sformatf("ingress port %0d: client word %0d left ln_tx %0d ps after arrival, limit %0d ps",
                       port, word, latency, latency_limit_ps));
    endfunction

    // The first 257b block after block alignment is an error block, and the
    // superblock pairs it with the block that follows.
    function void check_lead(octet_t blocks);
      int at = int'(lead_index - base_index);
      bit good = at >= 0 && at + 8 <= expected.size();
      for (int i = 0; i < 4; i++) if (blocks[66*i +: 66] != ERROR_BLOCK) good = 0;
      for (int i = 4; i < 8 && good; i++) if (expected[at + i] != blocks[66*i +: 66]) good = 0;
      if (good) return;
      for (int i = 0; i < 8 && at >= 0 && at + i < expected.size(); i++)
        $display("  block %0d expected %s received %s", i, block_text(i < 4 ? ERROR_BLOCK : expected[at + i]),
                 block_text(blocks[66*i +: 66]));
      fail($sformatf("ingress port %0d: first superblock after block alignment is not an error block and the 257b block after it",
                     port));
    endfunction

    function void mark_short_frame();
      if (current_frame >= 0) frame_whole[current_frame] = 0;
      current_frame = -1;
    endfunction

    function string super_text(octet_t blocks);
      string text = "";
      for (int i = 0; i < 8; i++) text = {text, " ", block_text(blocks[66*i +: 66])};
      return text;
    endfunction

    function void report_mismatch(octet_t blocks);
      string text = "";
      for (int i = 0; i < 8 && i < expected.size(); i++) text = {text, " ", block_text(expected[i])};
      $display("  expected%s", text);
      $display("  received%s", super_text(blocks));
      fail($sformatf("ingress port %0d: superblock %0d on ln_tx differs from the client data", port, supers));
    endfunction
  endclass

  // EGRESS SCOREBOARD
  // Superblocks sent on ln_rx, matched against the 66b blocks on cl_tx.
  class egress_board;
    int port;
    octet_t sent[$];
    longint sent_base = 0;                             // superblock index of sent[0]
    int state = 0;                                     // 0 off, 1 hunt, 2 strict
    bit event_done = 1;
    longint floor_index = 0;
    longint count_from_ps = 0;
    block_t recent[$];
    bit recent_counted[$];
    octet_t window;
    octet_t last_popped = 0;
    octet_t buffer;
    int buffer_fill = 0;
    bit underrun_ok = 0;
    longint idle_supers = 0;
    longint matched = 0;
    longint first_match_ps = -1;
    longint match_time[$];                             // cl_tx time of each matched superblock
    bit timing_on = 0;

    function new(int port_number);
      port = port_number;
    endfunction

    function void add(octet_t blocks);
      sent.push_back(blocks);
    endfunction

    function longint next_index();
      return sent_base + sent.size();
    endfunction

    function void start_hunt(longint lowest, bit done);
      state = 1;
      floor_index = lowest;
      event_done = done;
      recent.delete();
      recent_counted.delete();
      count_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      first_match_ps = -1;
    endfunction

    function void finish_event(longint count_from);
      event_done = 1;
      count_from_ps = count_from;
    endfunction

    function void stop();
      state = 0;
    endfunction

    function void pop_through(int index);
      for (int i = 0; i <= index; i++) begin
        last_popped = sent.pop_front();
        sent_base++;
      end
    endfunction

    // seen_ps is when the block's last word was on cl_tx.
    function void take(block_t block, longint seen_ps);
      if (state == 0) return;
      if (state == 1) hunt(block, seen_ps);
      else strict(block);
    endfunction

    function void hunt(block_t block, longint seen_ps);
      int found = -1;
      int counted = 0;
      int back;
      octet_t previous;
      recent.push_back(block);
      recent_counted.push_back(block != IDLE_BLOCK && seen_ps >= count_from_ps);
      if (recent.size() > 64) begin
        void'(recent.pop_front());
        void'(recent_counted.pop_front());
      end
      if (recent.size() < 8) return;
      for (int i = 0; i < 8; i++) window[66*i +: 66] = recent[recent.size() - 8 + i];
      for (int i = 0; i < sent.size(); i++) begin
        if (sent[i] == window) begin
          found = i;
          break;
        end
      end
      if (found < 0) return;
      // the tail of the previous superblock may precede the first whole one
      previous = found > 0 ? sent[found - 1] : last_popped;
      back = 0;
      while (back < 7 && recent.size() >= 9 + back
             && recent[recent.size() - 9 - back] == previous[66*(7 - back) +: 66]) back++;
      for (int i = 0; i + 8 + back < recent.size(); i++) if (recent_counted[i]) counted++;
      recent.delete();
      recent_counted.delete();
      if (event_done && sent_base + found >= floor_index) begin
        if (counted > 0)
          fail($sformatf("egress port %0d: %0d blocks on cl_tx before the first superblock are neither idle nor sent data",
                         port, counted));
        state = 2;
        buffer_fill = 0;
        first_match_ps = now_ps();
        matched++;
        if (timing_on) match_time.push_back(now_ps());
      end
      pop_through(found);
    endfunction

    function void strict(block_t block);
      buffer[66*buffer_fill +: 66] = block;
      buffer_fill++;
      if (buffer_fill < 8) return;
      buffer_fill = 0;
      if (sent.size() > 0 && sent[0] == buffer) begin
        pop_through(0);
        matched++;
        if (timing_on) match_time.push_back(now_ps());
        return;
      end
      if (all_idle(buffer)) begin
        idle_supers++;
        if (!underrun_ok)
          fail($sformatf("egress port %0d: idle superblock on cl_tx in place of superblock %0d", port, sent_base));
        return;
      end
      for (int i = 0; i < 8; i++)
        $display("  block %0d expected %s received %s", i,
                 sent.size() > 0 ? block_text(sent[0][66*i +: 66]) : "none", block_text(buffer[66*i +: 66]));
      fail($sformatf("egress port %0d: superblock %0d on cl_tx differs from the line data", port, sent_base));
    endfunction
  endclass

  // M16 CLIENT SOURCE
  // One port's FEC stream: scrambled 66b blocks, transcoded, encoded, PN applied.
  class fire_source;
    int port;
    ingress_board board;
    bit [57:0] history;
    codeword_t line;
    int position = 2112;
    longint codewords = 0;
    longint words = 0;
    int skip;                                          // stream bits before the first word
    int burst_start[$];
    int burst_length[$];
    bit [10:0] burst_pattern[$];                       // bit j hits codeword bit start+j
    int corrected = 0;
    int uncorrectable = 0;
    bit pending_uncorrectable = 0;
    int control_percent = 30;
    bit allow_invalid = 1;
    int steady_burst = -1;                             // start of a one-bit burst in every codeword

    function new(int port_number, ingress_board target, int bit_offset);
      port = port_number;
      board = target;
      history = {$urandom, $urandom};
      skip = (66 * $urandom_range(31) + (66 - bit_offset) % 66) % 2112;
      position = 2112;
      codewords = -1;
    endfunction

    function int word_edge();
      return skip % 66;
    endfunction

    function void plan_burst(int start, int length);
      bit [10:0] pattern = 11'($urandom);
      pattern[0] = 1;
      pattern[length - 1] = 1;
      for (int j = length; j < 11; j++) pattern[j] = 0;
      burst_start.push_back(start);
      burst_length.push_back(length);
      burst_pattern.push_back(pattern);
    endfunction

    function void plan_clean();
      burst_start.push_back(-2);
      burst_length.push_back(0);
      burst_pattern.push_back(0);
    endfunction

    function void plan_uncorrectable();
      burst_start.push_back(-1);
      burst_length.push_back(0);
      burst_pattern.push_back(0);
    endfunction

    function int planned();
      return burst_start.size();
    endfunction

    function void new_codeword();
      codeword_t code;
      codeword_t errors = 0;
      codeword_t fix;
      bit [2079:0] message;
      block_t blocks [32];
      block_t scrambled;
      longint bit_index;
      int start = 0;
      int length = 0;
      bit [10:0] pattern = 0;
      int outcome = 0;
      int first = 0;
      int second = 0;
      codewords++;
      if (burst_start.size() == 0 && steady_burst >= 0) plan_burst(steady_burst, 1);
      for (int j = 0; j < 32; j++) begin
        blocks[j] = random_block(control_percent, allow_invalid);
        scrambled = {scramble64(history, blocks[j][65:2]), blocks[j][1:0]};
        message[65*j +: 65] = to65(scrambled);
      end
      code = fire_encode(message);
      if (burst_start.size() > 0) begin
        start = burst_start.pop_front();
        length = burst_length.pop_front();
        pattern = burst_pattern.pop_front();
        if (start >= 0) begin
          for (int j = 0; j < length; j++) errors[start + j] = pattern[j];
          outcome = fire_decode(code ^ errors, fix);
          if (outcome != 1 || fix != errors)
            fail($sformatf("model: burst at %0d length %0d not corrected by the reference decoder", start, length));
          corrected++;
        end else if (start == -1) begin
          do begin
            errors = 0;
            first = $urandom_range(1900);
            second = first + 12 + $urandom_range(80);
            errors[first] = 1;
            errors[second] = 1;
            errors[first + 1] = $urandom_range(1);
            outcome = fire_decode(code ^ errors, fix);
          end while (outcome != 2);
          uncorrectable++;
        end
      end
      for (int j = 0; j < 32; j++) begin
        bit_index = 2112 * codewords + 65 * j;
        board.push(outcome == 2 && errors != 0 ? ERROR_BLOCK : clean(blocks[j]),
                   bit_index >= skip ? (bit_index - skip) / 66 : -1,
                   bit_index >= skip ? 66 - int'((bit_index - skip) % 66) : 0);
      end
      line = code ^ errors ^ pn_table;
      position = 0;
    endfunction

    function bit [65:0] next_word();
      bit [65:0] word;
      if (codewords < 0) begin
        new_codeword();
        position = skip;
      end
      if (position + 66 <= 2112) begin
        word = line[position +: 66];
        position += 66;
      end else begin
        for (int b = 0; b < 66; b++) begin
          if (position == 2112) new_codeword();
          word[b] = line[position];
          position++;
        end
      end
      words++;
      return word;
    endfunction
  endclass

  // M32 CLIENT SOURCE
  // One port's 257b stream, four words per block.
  class unit_source;
    int port;
    ingress_board board;
    bit [57:0] history;
    unit_t line;
    int word_index = 0;
    longint words = 0;
    int invalid_percent = 2;
    bit allow_invalid = 1;

    function new(int port_number, ingress_board target);
      port = port_number;
      board = target;
      history = {$urandom, $urandom};
    endfunction

    function void new_unit();
      quad_t blocks;
      unit_t unit;
      block_t block;
      int first = -1;
      int roll = $urandom_range(99);
      for (int i = 0; i < 4; i++) begin
        block = random_block(30, allow_invalid);
        if (!is_data(block) && first < 0) begin
          first = i;
          if (!type_valid(block[9:2])) block = control_block(type_of_nibble(4'($urandom_range(15, 1))), block[65:10]);
        end
        blocks[66*i +: 66] = block;
      end
      unit = unit_encode(blocks);
      if (roll < invalid_percent) begin
        unit[0] = 0;
        if (roll % 2 == 0 || first < 0) begin
          unit[4:1] = 4'hF;
        end else begin
          unit[5 + 64 * first +: 4] = 0;
        end
        for (int i = 0; i < 4; i++) board.push(ERROR_BLOCK, -1, 0);
      end else begin
        for (int i = 0; i < 4; i++) board.push(clean(blocks[66*i +: 66]), -1, 0);
      end
      line = {scramble256(history, unit[256:1]), unit[0]};
    endfunction

    function bit [65:0] next_word();
      bit [65:0] word;
      if (word_index == 0) new_unit();
      if (word_index < 3) word = line[66*word_index +: 66];
      else word = {7'($urandom), line[256:198]};
      word_index = (word_index + 1) % 4;
      words++;
      return word;
    endfunction
  endclass

  // M16 CLIENT SINK
  // Hunts codeword lock on one port's cl_tx words and restores its 66b blocks.
  class fire_sink;
    int port;
    egress_board board;
    bit [65:0] ring [32];
    longint ring_ps [32];
    int head = 0;
    int filled = 0;
    bit [31:0] remainder = 0;
    int state = 0;                                     // 0 hunt, 1 confirm, 2 locked
    int countdown = 0;
    bit [57:0] history = 0;
    bit warm = 0;
    bit strict = 0;

    function new(int port_number, egress_board target);
      port = port_number;
      board = target;
      restart();
    endfunction

    function void restart();
      for (int i = 0; i < 32; i++) begin
        ring[i] = 0;
        ring_ps[i] = 0;
      end
      head = 0;
      filled = 0;
      remainder = 0;
      state = 0;
      warm = 0;
    endfunction

    function void take(bit [65:0] word);
      bit match;
      remainder = slide(remainder, word, ring[head]);
      ring[head] = word;
      ring_ps[head] = now_ps();
      head = (head + 1) % 32;
      if (filled < 32) filled++;
      if (filled < 32) return;
      match = remainder == pn_syndrome;
      case (state)
        0: if (match) begin
          state = 1;
          countdown = 32;
        end
        1: begin
          countdown--;
          if (countdown == 0) begin
            if (match) begin
              state = 2;
              countdown = 32;
              warm = 0;
              emit();
            end else state = 0;
          end
        end
        default: begin
          countdown--;
          if (countdown == 0) begin
            countdown = 32;
            if (match) emit();
            else if (strict) fail($sformatf("egress port %0d: codeword on cl_tx has a nonzero syndrome", port));
            else state = 0;
          end
        end
      endcase
    endfunction

    function void emit();
      codeword_t line;
      block_t block;
      for (int i = 0; i < 32; i++) line[66*i +: 66] = ring[(head + i) % 32];
      line ^= pn_table;
      for (int j = 0; j < 32; j++) begin
        block = from65(line[65*j +: 65]);
        block[65:2] = descramble64(history, block[65:2]);
        if (warm) board.take(block, ring_ps[(head + (65*j + 64) / 66) % 32]);
        warm = 1;
      end
    endfunction
  endclass

  // M32 CLIENT SINK
  // Collects one port's 257b blocks on cl_tx and restores its 66b blocks.
  class unit_sink;
    int port;
    egress_board board;
    bit [65:0] words [4];
    int count = 0;
    bit aligned = 0;
    bit warm = 0;
    bit strict = 0;
    bit [57:0] history = 0;

    function new(int port_number, egress_board target);
      port = port_number;
      board = target;
    endfunction

    function void restart();
      count = 0;
      aligned = 0;
      warm = 0;
    endfunction

    function void slot(bit valid, bit [65:0] word);
      if (!valid) begin
        if (aligned && count != 0 && count != 4 && strict)
          fail($sformatf("egress port %0d: 257b block on cl_tx cut after %0d words", port, count));
        count = 0;
        aligned = 1;
        return;
      end
      if (!aligned) return;
      if (count == 4) begin
        if (strict) fail($sformatf("egress port %0d: more than four valid words between idle slots on cl_tx", port));
        return;
      end
      words[count] = word;
      count++;
      if (count == 4) finish();
    endfunction

    function void finish();
      unit_t unit;
      quad_t blocks;
      bit valid;
      if (strict && words[3][65:59] != 0)
        fail($sformatf("egress port %0d: bits 59 to 65 of the last 257b word on cl_tx are not zero", port));
      unit = {words[3][58:0], words[2], words[1], words[0]};
      unit[256:1] = descramble256(history, unit[256:1]);
      if (!warm) begin
        warm = 1;
        return;
      end
      valid = unit_decode(unit, blocks);
      if (!valid && strict) fail($sformatf("egress port %0d: invalid 257b block on cl_tx", port));
      for (int i = 0; i < 4; i++) board.take(blocks[66*i +: 66], now_ps());
    endfunction
  endclass

  // LINE FRAME SOURCE
  // One port's egress frames as the mapper sends them.
  class frame_source;
    int port;
    egress_board board;
    word_t words[$];
    bit sofs[$];

    function new(int port_number, egress_board target);
      port = port_number;
      board = target;
    endfunction

    function void make_frame();
      frame_t frame = 0;
      octet_t blocks;
      for (int k = 0; k < 16; k++) begin
        blocks = random_octet();
        board.add(blocks);
        frame[513*k +: 513] = super_encode(blocks);
      end
      for (int n = 0; n < 65; n++) begin
        words.push_back(frame[128*n +: 128]);
        sofs.push_back(n == 0);
      end
    endfunction

    // Drops the rest of the current frame; the next word starts a new frame.
    function longint restart();
      words.delete();
      sofs.delete();
      return board.next_index();
    endfunction

    function void peek(output word_t word, output bit sof);
      if (words.size() == 0) make_frame();
      word = words[0];
      sof = sofs[0];
    endfunction

    function void pop();
      void'(words.pop_front());
      void'(sofs.pop_front());
    endfunction
  endclass

endpackage
