// Self-checking top-level testbench of Saury-QKD, driven by the reference model's case files.
module saury_qkd_tb;

  // HOST PACKET TYPES
  localparam logic [3:0] T_START        = 4'd1;
  localparam logic [3:0] T_BASIS        = 4'd2;
  localparam logic [3:0] T_MASK         = 4'd2;
  localparam logic [3:0] T_PARITY       = 4'd3;
  localparam logic [3:0] T_SYNDROME     = 4'd4;
  localparam logic [3:0] T_TAG          = 4'd5;
  localparam logic [3:0] T_LENGTH       = 4'd6;
  localparam logic [3:0] T_CONFIG       = 4'd7;
  localparam logic [3:0] T_SEED_CHANGE  = 4'd8;
  localparam logic [3:0] T_SEED_WRITE   = 4'd9;
  localparam logic [3:0] T_SEED_RELEASE = 4'd10;
  localparam logic [3:0] T_TABLE_WRITE  = 4'd11;
  localparam logic [3:0] T_TABLE_COMMIT = 4'd12;
  localparam logic [3:0] T_PERM_SELECT  = 4'd13;
  localparam logic [3:0] T_EVENT        = 4'd14;

  // EVENTS AND DROP REASONS
  localparam int EV_STARTED       = 0;
  localparam int EV_ABANDONED     = 1;
  localparam int EV_DROPPED       = 2;
  localparam int EV_VERIFY_FAILED = 3;
  localparam int EV_DISCARDED     = 4;
  localparam int EV_SEED_STOPPED  = 5;
  localparam int EV_HASH_DONE     = 6;
  localparam int EV_RECON_DONE    = 7;
  localparam int EV_REPLAY        = 8;

  localparam int MALFORMED   = 1;
  localparam int UNEXPECTED  = 2;
  localparam int IN_USE      = 3;
  localparam int NOT_STARTED = 4;
  localparam int OVERFLOW    = 5;

  // CASE RECORD LAYOUT
  localparam int R_M           = 1;
  localparam int R_OUTCOME     = 2;
  localparam int R_L2          = 3;
  localparam int R_TAG         = 4;
  localparam int R_PEER_TAG    = 6;
  localparam int R_KEY_BYTES   = 11;
  localparam int R_PARITY      = 16;   // chip pass 1, then peer, then both of pass 2
  localparam int R_SYNDROME    = 144;  // 129 lines each, in the same order
  localparam int R_KEY         = 660;

  // SCENARIOS
  localparam int S_WORKLOAD     = 0;
  localparam int S_HIGH_ERROR   = 1;
  localparam int S_SEED_CHANGE  = 2;
  localparam int S_DET_RESET    = 3;
  localparam int S_HOST_RESET   = 4;
  localparam int S_ALL_RESETS   = 5;
  localparam int S_PEER_ORDER   = 6;
  localparam int S_PERM_REWRITE = 7;
  localparam int S_BACKPRESSURE = 8;
  localparam int S_VERIFY_FAIL  = 9;
  localparam int S_CORE_RESET     = 10;
  localparam int S_DISCARD_RING   = 11;
  localparam int S_PERM_TIMING    = 12;
  localparam int S_EXCHANGE       = 13;
  localparam int S_TAG_AFTER_SEND = 14;
  localparam int S_STALE_EVENTS   = 15;
  localparam int S_REPLAY         = 16;
  localparam int S_BLOCK_END      = 17;
  localparam int S_HOST_CROSSINGS = 18;
  localparam int S_DET_CROSSINGS  = 19;
  localparam int S_QUEUE_FULL     = 20;
  localparam int S_TAG_WAIT       = 21;
  localparam int S_STARTED_ORDER  = 22;

  localparam int DET_OFF     = 0;
  localparam int DET_RUN     = 1;
  localparam int DET_GARBAGE = 2;

  localparam int KIND_CONTROL = 0;
  localparam int KIND_BASIS   = 1;

  localparam int NONE = -1;

  // PINS
  logic        core_clk = 1'b0;
  logic        det_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_det_n = 1'b1;
  logic        rst_host_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        det_valid = 1'b0;
  logic [3:0]  det_click = 4'd0;
  logic [3:0]  det_basis = 4'd0;
  logic [3:0]  det_bit = 4'd0;
  logic        host_in_valid = 1'b0;
  logic [15:0] host_in_data = 16'd0;
  logic        host_out_ready = 1'b0;
  logic        key_ready = 1'b0;
  wire         host_in_ready;
  wire         host_out_valid;
  wire  [15:0] host_out_data;
  wire         key_valid;
  wire  [7:0]  key_data;

  saury_qkd dut (
    .det_clk        (det_clk),
    .det_valid      (det_valid),
    .det_click      (det_click),
    .det_basis      (det_basis),
    .det_bit        (det_bit),
    .rst_det_n      (rst_det_n),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .rst_core_n     (rst_core_n),
    .rst_host_n     (rst_host_n),
    .test_mode      (test_mode)
  );

  // CASE FILES
  logic [31:0] param [0:63];
  logic [12:0] det0 [0:16383];
  logic [12:0] det1 [0:16383];
  logic [15:0] basis0 [0:8191];
  logic [15:0] basis1 [0:8191];
  logic [15:0] mask0 [0:8191];
  logic [15:0] mask1 [0:8191];
  logic [15:0] blocks [0:16383];
  logic [15:0] tables [0:12287];
  logic [31:0] seeds [0:383];
  logic [12:0] extra_det [0:1023];  // bench-made stream after the file (backpressure)

  // RUN STATE
  string   test_name = "workload";
  string   case_name = "";
  int      scenario = S_WORKLOAD;
  real     core_period = 8.695;
  real     core_half = 4.3475;
  int unsigned random_state = 32'h1234_5678;
  int      errors = 0;
  realtime stop_time = 0.0;
  realtime watchdog_ns = 2.0e6;
  realtime phase_start = 0.0;
  event    phase_stop;
  realtime last_output_time = 0.0;
  bit      scan_phase = 1'b0;
  int      host_edges = 0;
  int      release_edge = 0;
  int      hold_edge = 0;           // last host cycle with the output held
  int      reset_samples = 0;
  int      key_epoch = 0;
  int      abandon_cause = 0;  // cause that an ABANDONED event may carry now
  int      segments_run = 0;
  int      segment_run_first [0:1];
  int      segment_run_file [0:1];

  // SEGMENT
  int      segment_file = 0;
  int      segment_first = 0;
  int      segment_blocks = 0;
  int      det_mode = DET_OFF;
  int      det_line = 0;
  int      det_lines = 0;
  int      det_slots = 0;
  int      det_stalls = 0;
  int      extra_lines = 0;
  bit      det_guard = 1'b1;
  bit      det_pause = 1'b0;
  bit      det_done = 1'b0;
  realtime det_end_time = 0.0;
  int      file_slots = 0;
  int      bases_reserved = 0;
  int      bases_delivered = 0;
  int      bases_total = 0;
  bit      basis_enable = 1'b0;
  bit      mask_open = 1'b0;
  int      mask_words = 0;
  int      chip_kept = 0;
  int      mask_drops = 0;
  int      lenient_from = 1 << 30;
  bit      tail_dropped = 1'b0;
  int      det_stop_at = 1 << 30;
  int      starve_from = 1 << 30;
  int      starve_to = 1 << 30;
  int      abandoned_det_block = NONE;
  int      watch_slot = 1 << 30;
  realtime watch_time = -1.0;           // when the line holding watch_slot was driven

  // HOST INPUT
  logic [15:0] control_words [$];
  int          control_lengths [$];
  logic [15:0] urgent_words [$];
  int          urgent_lengths [$];
  logic [15:0] packet [$];
  logic [15:0] build [$];
  int          packet_position = 0;
  int          packet_kind = KIND_CONTROL;
  int          packet_slots = 0;
  bit          control_hold = 1'b0;
  bit          in_transfer = 1'b0;
  realtime     basis_header_time = 0.0;
  int          basis_headers = 0;
  int          start_taken_edge = 0;

  // HOST OUTPUT
  logic [15:0] rx_header = 16'd0;
  logic [15:0] rx_body [$];
  int          rx_need = 0;
  bit          rx_busy = 1'b0;
  bit          out_pending = 1'b0;
  logic [15:0] out_pending_data = 16'd0;
  bit          key_pending = 1'b0;
  logic [7:0]  key_pending_data = 8'd0;
  int          ready_high_samples = 0;
  bit          out_random = 1'b0;
  bit          out_hold = 1'b0;
  int          out_pace = 0;           // host reads one output word in this many cycles
  int          out_budget = -1;        // output words the host still reads, -1 for no limit
  bit          key_random = 1'b0;
  bit          key_hold = 1'b0;

  // EVENTS
  int      started_count = 0;
  int      starts_expected = 0;
  int      started_block = NONE;
  int      expected_start = 0;
  int      hash_columns = 0;
  int      seed_stopped_count = 0;
  int      seed_stopped_block = NONE;
  int      seed_change_block = NONE;
  int      max_hash_cycles = 0;
  int      max_recon_cycles = 0;
  int      min_hashed_m = 1 << 30;
  int      last_hashed_block = NONE;
  realtime first_key_time = -1.0;
  realtime last_recon_time = 0.0;
  realtime last_hash_time = 0.0;
  int      drop_reason [$];
  int      drop_type [$];
  int      drop_block [$];
  bit      drop_optional [$];
  int      drop_seen [$];
  int      drop_epoch [$];           // host resets before the packet was sent
  int      drop_first [$];           // event number of the first report
  int      table_in_use_drops = 0;
  int      event_count = 0;
  int      started_event = NONE;     // event number of the last STARTED taken

  // REPLAY AFTER A HOST RESET
  int      recent_code [$];           // last four events taken, oldest first
  int      recent_block [$];
  int      recent_detail [$];
  int      next_event = 0;            // number of the next new event, modulo 256
  bit      replay_due = 1'b0;
  bit      replay_allowed = 1'b0;     // after a core reset, which the RTL may also answer with REPLAY
  int      replay_skip = 0;
  int      replay_index = 0;
  int      replayed = 0;
  int      fresh_events = 0;
  int      abandoned_events = 0;
  int      host_resets = 0;
  int      stale_start = NONE;        // START still unanswered at the last host reset
  int      spare_start = 32;          // START numbers that no segment uses
  bit      reset_probe = 1'b0;        // drive every port during the host reset
  int      words_taken = 0;

  // KEY PORT
  logic [7:0] key_log [$];
  int         key_log_epoch [$];
  bit         online_keys = 1'b1;
  int         online_block = 0;
  int         key_matched [0:15];

  // BLOCKS, BY NUMBER
  bit      block_parity1 [0:15];
  bit      block_syndrome1 [0:15];
  bit      block_parity2 [0:15];
  bit      block_syndrome2 [0:15];
  bit      block_tag [0:15];
  bit      block_tag_sent [0:15];
  bit      block_recon_done [0:15];
  bit      block_hash_done [0:15];
  bit      block_failed [0:15];
  bit      block_discarded [0:15];
  bit      block_abandoned [0:15];
  bit      block_void [0:15];
  bit      block_lost [0:15];
  int      block_end_epoch [0:15];
  int      block_bytes [0:15];
  int      block_recon_cycles [0:15];
  int      block_hash_cycles [0:15];
  realtime block_key_end [0:15];

  // SCENARIO BLOCKS
  int      special_block = NONE;
  int      a_only_block = NONE;
  int      rewrite_block = NONE;
  int      parity_hold_block = NONE;  // the peer answers its PARITY pass 1 late, or never
  int      length_hold_block = NONE;  // its LENGTH waits for the next host reset
  bit      parity_held = 1'b0;
  bit      commit_b_later = 1'b0;
  bit      b_committed = 1'b0;
  bit      early_tag_due = 1'b0;
  int      early_tag_drop = NONE;     // index of the expected drop of an early peer TAG

  // BLOCK NUMBERS AFTER A HOST RESET
  // Rounds that restart a segment reuse the case blocks under new chip numbers, so the
  // per-block arrays stay indexed by case block and only packet headers are translated.
  localparam int RESTART_STEP = 16;   // more than the eight blocks of a case file
  int      chip_shift = 0;            // chip number less case block, modulo 256
  bit      closed_number [0:255];     // chip numbers that the host closed at a host reset
  int      closed_outcome [0:255];    // the one event that a closed block may still get
  bit      closed_recon_done [0:255]; // RECON_DONE taken, before or after the close
  int      closed_events = 0;

  // CLOCKS
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
    end
  end

  initial begin
    #3.7;
    forever begin
      det_clk = 1'b1;
      #5.0;
      det_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #6.1;
    forever begin
      host_clk = 1'b1;
      #10.0;
      host_clk = 1'b0;
      #10.0;
    end
  end

  // UTILITIES
  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state & 32'h7fff_ffff);
  endfunction

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 30) $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (stop_time == 0.0) stop_time = $realtime + 3000.0;
  endfunction

  function automatic logic [15:0] record(int number, int offset);
    return blocks[1024 * number + offset];
  endfunction

  function automatic int outcome_of(int number);
    return int'(record(number, R_OUTCOME));
  endfunction

  function automatic int key_length(int number);
    return (outcome_of(number) == 0) ? int'(record(number, R_KEY_BYTES)) : 0;
  endfunction

  function automatic logic [7:0] key_byte(int number, int index);
    logic [15:0] pair;
    pair = record(number, R_KEY + index / 2);
    return (index % 2 == 1) ? pair[15:8] : pair[7:0];
  endfunction

  function automatic logic [12:0] det_word(int line);
    if (line < det_lines) return (segment_file == 0) ? det0[line] : det1[line];
    return extra_det[line - det_lines];
  endfunction

  function automatic logic [15:0] basis_word(int index);
    return (segment_file == 0) ? basis0[index] : basis1[index];
  endfunction

  function automatic logic [15:0] bench_mask_word(int index);
    logic [15:0] word;
    logic [12:0] line;
    logic [15:0] peer;
    if (index < file_slots / 16) return (segment_file == 0) ? mask0[index] : mask1[index];
    peer = basis_word(index);
    word = 16'd0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      line = extra_det[(index - file_slots / 16) * 4 + quarter];
      for (int lane = 0; lane < 4; lane++)
        word[4 * quarter + lane] = line[lane] && (line[4 + lane] == peer[4 * quarter + lane]);
    end
    return word;
  endfunction

  function automatic bit in_segment(int number);
    for (int s = 0; s < segments_run; s++)
      if (number >= segment_run_first[s] && number < segment_run_first[s] + int'(param[1 + segment_run_file[s]]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int chip_block(int number);
    return (number + chip_shift) & 255;
  endfunction

  // case block of a chip number, NONE outside the running segment's numbers
  function automatic int case_block(int chip);
    int number;
    number = (chip - chip_shift) & 255;
    return (number < 16) ? number : NONE;
  endfunction

  function automatic bit block_final(int number);
    return block_abandoned[number] || block_void[number] || block_failed[number] || block_discarded[number]
           || block_hash_done[number] || block_lost[number];
  endfunction

  // HOST PACKETS
  function automatic void open_packet(logic [3:0] kind, logic [3:0] aux, int number);
    build.delete();
    build.push_back({kind, aux, 8'(number)});
  endfunction

  function automatic void add_word(logic [15:0] word);
    build.push_back(word);
  endfunction

  function automatic void close_packet();
    control_lengths.push_back(build.size());
    foreach (build[i]) control_words.push_back(build[i]);
  endfunction

  function automatic void close_urgent();
    urgent_lengths.push_back(build.size());
    foreach (build[i]) urgent_words.push_back(build[i]);
  endfunction

  function automatic void send_simple(logic [3:0] kind, logic [3:0] aux, int number);
    open_packet(kind, aux, number);
    close_packet();
  endfunction

  function automatic void send_config(int address, logic [15:0] value);
    open_packet(T_CONFIG, 4'(address), 0);
    add_word(value);
    close_packet();
  endfunction

  function automatic void send_seed(int which, int first_word, int count);
    open_packet(T_SEED_WRITE, 4'd0, 0);
    add_word(16'(count));
    add_word(16'(first_word));
    for (int w = first_word; w < first_word + count; w++) begin
      add_word(seeds[192 * which + w][15:0]);
      add_word(seeds[192 * which + w][31:16]);
    end
    close_packet();
  endfunction

  function automatic void send_tables(int permutation, int source, int first_word, int count);
    open_packet(T_TABLE_WRITE, 4'(permutation), 0);
    add_word(16'(count));
    add_word(16'(first_word));
    for (int e = 4 * first_word; e < 4 * (first_word + count); e++)
      add_word({4'd0, tables[source + e][11:0]});
    close_packet();
  endfunction

  function automatic void send_peer_parity(int number, int pass, int target);
    open_packet(T_PARITY, 4'(pass), chip_block(target));
    for (int w = 0; w < 32; w++) add_word(record(number, R_PARITY + 64 * (pass - 1) + 32 + w));
    close_packet();
  endfunction

  function automatic void send_peer_syndrome(int number, int pass, int extra);
    int base;
    int count;
    base = R_SYNDROME + 258 * (pass - 1) + 129;
    count = int'(record(number, base)) + extra;
    open_packet(T_SYNDROME, 4'(pass), chip_block(number));
    add_word(16'(count));
    for (int w = 0; w < (count + 3) / 4; w++) add_word((w < 128) ? record(number, base + 1 + w) : 16'd0);
    close_packet();
  endfunction

  function automatic void send_peer_tag(int number);
    open_packet(T_TAG, 4'd0, chip_block(number));
    add_word(record(number, R_PEER_TAG));
    add_word(record(number, R_PEER_TAG + 1));
    close_packet();
  endfunction

  function automatic void send_length(int number, int bits);
    open_packet(T_LENGTH, 4'd0, chip_block(number));
    add_word(16'(bits));
    close_packet();
  endfunction

  function automatic void expect_drop(int reason, int kind, int number, bit optional);
    drop_reason.push_back(reason);
    drop_type.push_back(kind);
    drop_block.push_back(number);
    drop_optional.push_back(optional);
    drop_seen.push_back(0);
    drop_epoch.push_back(host_resets);
    drop_first.push_back(NONE);
  endfunction

  // HOST INPUT DRIVER
  function automatic int basis_room();
    int outstanding;
    int room;
    if (!basis_enable) return 0;
    outstanding = bases_reserved - 16 * mask_words;
    room = (511 - outstanding) / 16;
    if (room > 16) room = 16;
    if (room > (bases_total - bases_reserved) / 16) room = (bases_total - bases_reserved) / 16;
    return (room < 0) ? 0 : room;
  endfunction

  function automatic void take_basis(int count);
    packet.push_back({T_BASIS, 4'(count - 1), 8'd0});
    for (int w = 0; w < count; w++) packet.push_back(basis_word(bases_reserved / 16 + w));
    bases_reserved = bases_reserved + 16 * count;
    packet_kind = KIND_BASIS;
    packet_slots = 16 * count;
  endfunction

  function automatic void choose_packet();
    int room;
    int length;
    packet.delete();
    packet_position = 0;
    packet_kind = KIND_CONTROL;
    if (urgent_lengths.size() > 0) begin
      length = urgent_lengths.pop_front();
      repeat (length) packet.push_back(urgent_words.pop_front());
      return;
    end
    if (control_hold) return;
    room = basis_room();
    if (room > 0 && bases_reserved - det_slots < 128) begin
      take_basis(room);
    end else if (control_lengths.size() > 0) begin
      length = control_lengths.pop_front();
      repeat (length) packet.push_back(control_words.pop_front());
    end else if (room >= 4 || (room > 0 && room == (bases_total - bases_reserved) / 16)) begin
      take_basis(room);
    end
  endfunction

  function automatic void packet_sent();
    if (packet_kind == KIND_BASIS) bases_delivered = bases_delivered + packet_slots;
  endfunction

  function automatic void drive_host();
    if (in_transfer) begin
      words_taken = words_taken + 1;
      if (packet_position == 0 && packet[0][15:12] == T_START) start_taken_edge = host_edges;
      packet_position = packet_position + 1;
      if (packet_position == packet.size()) packet_sent();
    end
    in_transfer = 1'b0;
    host_out_ready = (out_hold || out_budget == 0) ? 1'b0 : out_random ? (next_random() % 4 != 0)
                     : (out_pace > 1) ? (host_edges % out_pace == 0) : 1'b1;
    key_ready = key_hold ? 1'b0 : key_random ? 1'(next_random() % 2) : 1'b1;
    if (!rst_host_n || !rst_core_n) begin
      host_in_valid = reset_probe;
      host_in_data = 16'(next_random());
      if (reset_probe) begin
        host_out_ready = 1'b1;
        key_ready = 1'b1;
      end
      return;
    end
    if (packet_position >= packet.size()) choose_packet();
    if (packet_position < packet.size()) begin
      host_in_valid = 1'b1;
      host_in_data = packet[packet_position];
    end else begin
      host_in_valid = 1'b0;
      host_in_data = 16'(next_random());
    end
  endfunction

  // HOST OUTPUT MONITOR
  function automatic void sample_host();
    bit in_reset;
    in_reset = !rst_host_n || !rst_core_n;
    reset_samples = in_reset ? reset_samples + 1 : 0;
    if (reset_samples >= 2 && (host_in_ready || host_out_valid || key_valid))
      fail($sformatf("ready %0b, out valid %0b, key valid %0b while the host or core domain is in reset",
                     host_in_ready, host_out_valid, key_valid));
    if (reset_probe && !rst_host_n && (host_in_ready || host_out_valid || key_valid))
      fail($sformatf("a port takes a transfer during the host reset: ready %0b, out valid %0b, key valid %0b",
                     host_in_ready, host_out_valid, key_valid));
    // The input may fill while the host leaves the output unread.
    if (out_hold) hold_edge = host_edges;
    if (!in_reset && host_edges - release_edge > 8 && host_edges - hold_edge > 8 && !host_in_ready)
      fail($sformatf("host_in_ready low %0d host cycles after the last reset", host_edges - release_edge));

    if (!in_reset && out_pending && (!host_out_valid || host_out_data != out_pending_data))
      fail($sformatf("host output word %04h withdrawn before the transfer", out_pending_data));
    if (!in_reset && key_pending && (!key_valid || key_data != key_pending_data))
      fail($sformatf("key byte %02h withdrawn before the transfer", key_pending_data));
    if (rx_busy && !host_out_valid && ready_high_samples >= 2)
      fail($sformatf("gap inside a host output packet of type %0d", rx_header[15:12]));
    ready_high_samples = host_out_ready ? ready_high_samples + 1 : 0;

    out_pending = host_out_valid && !host_out_ready;
    out_pending_data = host_out_data;
    key_pending = key_valid && !key_ready;
    key_pending_data = key_data;
    in_transfer = host_in_valid && host_in_ready;
    if (in_transfer && packet_position == 0 && packet_kind == KIND_BASIS) begin
      basis_headers = basis_headers + 1;
      basis_header_time = $realtime + 0.5;
    end
    if (host_out_valid && host_out_ready) begin
      if (out_budget > 0) out_budget = out_budget - 1;
      last_output_time = $realtime;
      receive_word(host_out_data);
    end
    if (key_valid && key_ready) receive_key(key_data);
  endfunction

  function automatic void receive_word(logic [15:0] word);
    if (!rx_busy) begin
      rx_header = word;
      rx_body.delete();
      rx_busy = 1'b1;
      case (word[15:12])
        T_MASK:     rx_need = int'(word[11:8]) + 1;
        T_PARITY:   rx_need = 32;
        T_SYNDROME: rx_need = 1;
        T_TAG:      rx_need = 3;
        T_EVENT:    rx_need = 1;
        default: begin
          fail($sformatf("host output header %04h has no known type", word));
          rx_busy = 1'b0;
        end
      endcase
      return;
    end
    rx_body.push_back(word);
    if (rx_header[15:12] == T_SYNDROME && rx_body.size() == 1) begin
      if (word > 16'd512) fail($sformatf("SYNDROME count %0d over 512", word));
      rx_need = 1 + (int'(word) + 3) / 4;
    end
    if (rx_body.size() >= rx_need) begin
      rx_busy = 1'b0;
      case (rx_header[15:12])
        T_MASK:     receive_mask();
        T_PARITY:   if (open_number(int'(rx_header[7:0]), "PARITY"))
                      receive_parity(case_block(int'(rx_header[7:0])), int'(rx_header[11:8]));
        T_SYNDROME: if (open_number(int'(rx_header[7:0]), "SYNDROME"))
                      receive_syndrome(case_block(int'(rx_header[7:0])), int'(rx_header[11:8]));
        T_TAG:      if (open_number(int'(rx_header[7:0]), "TAG")) receive_tag(case_block(int'(rx_header[7:0])));
        default:    take_event(int'(rx_header[11:8]), int'(rx_header[7:0]), rx_body[0]);
      endcase
    end
  endfunction

  // SIFTING CHECK
  function automatic void receive_mask();
    logic [15:0] expected;
    int slot;
    int earlier;
    if (!mask_open) begin
      fail($sformatf("MASK packet of %0d words outside a segment", rx_body.size()));
      return;
    end
    foreach (rx_body[i]) begin
      expected = bench_mask_word(mask_words);
      for (int t = 0; t < 16; t++) begin
        slot = 16 * mask_words + t;
        if (rx_body[i][t] && tail_dropped) begin
          fail($sformatf("segment %0d slot %0d reported kept after a slot that the reset lost", segment_file, slot));
        end else if (rx_body[i][t] && (slot >= det_slots || !expected[t])) begin
          fail($sformatf("segment %0d slot %0d reported kept, expected mask word %0d = %04h, seen %04h",
                         segment_file, slot, mask_words, expected, rx_body[i]));
        end else if (!rx_body[i][t] && expected[t] && slot < det_slots) begin
          if (slot >= lenient_from) tail_dropped = 1'b1;
          if (slot >= lenient_from || (slot >= starve_from && slot < starve_to)) mask_drops = mask_drops + 1;
          else fail($sformatf("segment %0d slot %0d not kept, expected mask word %0d = %04h, seen %04h",
                              segment_file, slot, mask_words, expected, rx_body[i]));
        end
      end
      earlier = chip_kept;
      chip_kept = chip_kept + $countones(rx_body[i]);
      if (mask_drops > 0 && chip_kept / 4096 > earlier / 4096 && chip_kept / 4096 <= segment_blocks
          && scenario == S_BACKPRESSURE)
        fail($sformatf("block %0d lost kept slots to a drop", segment_first + earlier / 4096));
      mask_words = mask_words + 1;
    end
  endfunction

  // RECONCILIATION PACKETS
  function automatic bit open_number(int chip, string what);
    if (closed_number[chip]) begin
      fail($sformatf("%s for block %0d, which the host closed at a host reset", what, chip));
      return 1'b0;
    end
    if (case_block(chip) == NONE) begin
      fail($sformatf("%s for block %0d, which no segment holds", what, chip));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit known_block(int number, string what);
    if (number >= 16 || !in_segment(number)) begin
      fail($sformatf("%s for block %0d, which no segment holds", what, number));
      return 1'b0;
    end
    if (block_void[number] || block_abandoned[number]) begin
      fail($sformatf("%s for block %0d after it was %s", what, number,
                     block_void[number] ? "cleared by a core reset" : "abandoned"));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void receive_parity(int number, int pass);
    int base;
    int wrong;
    if (!known_block(number, $sformatf("PARITY pass %0d", pass))) return;
    if (pass != 1 && pass != 2) begin
      fail($sformatf("PARITY of block %0d with pass %0d", number, pass));
      return;
    end
    if (pass == 1 ? block_parity1[number] : block_parity2[number])
      fail($sformatf("second PARITY pass %0d of block %0d", pass, number));
    if (pass == 2 && !block_syndrome1[number])
      fail($sformatf("PARITY pass 2 of block %0d before its SYNDROME pass 1", number));
    if (scenario == S_PERM_TIMING && pass == 2 && number == 1 && !b_committed)
      fail("PARITY pass 2 of block 1 before B was committed");
    if (pass == 1 && number > segment_first && number < segment_first + segment_blocks
        && !block_abandoned[number - 1] && !block_syndrome2[number - 1])
      fail($sformatf("PARITY pass 1 of block %0d before the SYNDROME pass 2 of block %0d", number, number - 1));
    if (pass == 1 && number >= segment_first && number < segment_first + segment_blocks
        && det_slots <= slot_of_kept(segment_file, 4096 * (number - segment_first + 1)))
      fail($sformatf("PARITY pass 1 of block %0d before its last slot was sent", number));
    base = R_PARITY + 64 * (pass - 1);
    wrong = 0;
    foreach (rx_body[w]) if (rx_body[w] != record(number, base + w)) wrong = wrong + 1;
    if (wrong > 0) begin
      for (int w = 0; w < 32; w++)
        if (rx_body[w] != record(number, base + w)) begin
          fail($sformatf("PARITY pass %0d of block %0d: %0d words differ, first word %0d expected %04h seen %04h",
                         pass, number, wrong, w, record(number, base + w), rx_body[w]));
          break;
        end
    end
    if (pass == 1) block_parity1[number] = 1'b1;
    else block_parity2[number] = 1'b1;
    answer_parity(number, pass);
  endfunction

  function automatic void receive_syndrome(int number, int pass);
    int base;
    if (!known_block(number, $sformatf("SYNDROME pass %0d", pass))) return;
    if (pass == 1 ? (!block_parity1[number] || block_syndrome1[number]) : (!block_parity2[number] || block_syndrome2[number]))
      fail($sformatf("SYNDROME pass %0d of block %0d out of order", pass, number));
    base = R_SYNDROME + 258 * (pass - 1);
    if (rx_body[0] != record(number, base)) begin
      fail($sformatf("SYNDROME pass %0d of block %0d: count %0d, expected %0d",
                     pass, number, rx_body[0], record(number, base)));
    end else begin
      for (int w = 1; w < rx_body.size(); w++)
        if (rx_body[w] != record(number, base + w)) begin
          fail($sformatf("SYNDROME pass %0d of block %0d: word %0d expected %04h seen %04h",
                         pass, number, w - 1, record(number, base + w), rx_body[w]));
          break;
        end
    end
    if (pass == 1) block_syndrome1[number] = 1'b1;
    else block_syndrome2[number] = 1'b1;
    answer_syndrome(number, pass);
  endfunction

  function automatic void receive_tag(int number);
    if (!known_block(number, "TAG")) return;
    if (!block_syndrome2[number] || block_tag[number]) fail($sformatf("TAG of block %0d out of order", number));
    if (rx_body[0] != record(number, R_L2))
      fail($sformatf("TAG of block %0d: L2 %0d, expected %0d", number, rx_body[0], record(number, R_L2)));
    if ({rx_body[2], rx_body[1]} != {record(number, R_TAG + 1), record(number, R_TAG)})
      fail($sformatf("TAG of block %0d: tag %08h, expected %08h", number, {rx_body[2], rx_body[1]},
                     {record(number, R_TAG + 1), record(number, R_TAG)}));
    block_tag[number] = 1'b1;
    answer_tag(number);
  endfunction

  // PEER
  function automatic void answer_parity(int number, int pass);
    if (pass == 1 && number == parity_hold_block) begin
      parity_held = 1'b1;
      return;
    end
    send_peer_parity(number, pass, number);
    if (number != special_block) return;
    if (scenario == S_PEER_ORDER && pass == 1) begin
      send_peer_syndrome(number, 1, 0);
      expect_drop(UNEXPECTED, T_SYNDROME, number, 1'b0);
      send_peer_parity(number, 1, number);
      expect_drop(UNEXPECTED, T_PARITY, number, 1'b0);
      send_peer_parity(number, 1, number + 3);
      expect_drop(UNEXPECTED, T_PARITY, number + 3, 1'b0);
      send_simple(T_START, 4'd0, segment_first);
      expect_drop(UNEXPECTED, T_START, segment_first, 1'b0);
    end
    if (scenario == S_PEER_ORDER && pass == 2) begin
      send_peer_tag(number);
      expect_drop(UNEXPECTED, T_TAG, number, 1'b0);
      send_length(number, int'(record(number, R_M)));
      expect_drop(UNEXPECTED, T_LENGTH, number, 1'b0);
    end
  endfunction

  function automatic void answer_syndrome(int number, int pass);
    if (scenario == S_BACKPRESSURE && number == special_block && pass == 1) begin
      send_peer_syndrome(number, 1, 1);
      expect_drop(MALFORMED, T_SYNDROME, number, 1'b0);
    end
    // B only from block 2, sent just ahead of the block's last pass-1 peer packet. A becomes
    // free when pass 2 of block 2 starts, and single-word writes to A run across that point.
    if (scenario == S_PERM_TIMING && number == 2 && pass == 1) begin
      send_simple(T_PERM_SELECT, 4'd2, 2);
      send_peer_syndrome(number, pass, 0);
      for (int i = 0; i < 60; i++) send_tables(0, 8192, 0, 1);
      expect_drop(IN_USE, T_TABLE_WRITE, 0, 1'b1);
      return;
    end
    send_peer_syndrome(number, pass, 0);
    // The output is held from here, and four one-word drops fill the output FIFO, so that the
    // chip's TAG packet cannot leave the chip.
    if (scenario == S_EXCHANGE && pass == 2) begin
      out_hold = 1'b1;
      for (int i = 0; i < 4; i++) begin
        open_packet(4'd15, 4'd0, 8'h60 + i);
        close_packet();
        expect_drop(MALFORMED, 15, 8'h60 + i, 1'b0);
      end
      early_tag_due = 1'b1;
    end
  endfunction

  function automatic void answer_tag(int number);
    if (scenario == S_EXCHANGE) return;
    if (scenario == S_TAG_AFTER_SEND) out_hold = 1'b1;
    send_peer_tag(number);
    if (number == length_hold_block) begin
      block_tag_sent[number] = 1'b1;
      return;
    end
    if (scenario == S_BACKPRESSURE && number == special_block) begin
      send_length(number, 100);
      send_length(number, 2056);
      send_length(number, 1028);
      repeat (3) expect_drop(MALFORMED, T_LENGTH, number, 1'b0);
    end
    send_length(number, int'(record(number, R_M)));
    if (scenario == S_PEER_ORDER && number == special_block) begin
      send_length(number, int'(record(number, R_M)));
      expect_drop(UNEXPECTED, T_LENGTH, number, 1'b0);
    end
    if (outcome_of(number) == 1) expect_drop(UNEXPECTED, T_LENGTH, chip_block(number), 1'b1);
    block_tag_sent[number] = 1'b1;
  endfunction

  // EVENT REPLAY
  // After a host reset the chip sends REPLAY first, with the number of the first event that it
  // sends again, and the host drops those that it has already taken. They must equal its own.
  function automatic void take_replay(int number, int count);
    int skip;
    skip = (next_event - number) & 255;
    $display("%0.1f ns: REPLAY from event %0d, %0d sent again, %0d already taken", $realtime, number, count, skip);
    if (!replay_due && !replay_allowed) fail($sformatf("REPLAY from event %0d without a host reset", number));
    replay_due = 1'b0;
    replay_allowed = 1'b0;
    if (count > 4 || skip > count || skip > recent_code.size()) begin
      fail($sformatf("REPLAY from event %0d with %0d events, the host expects event %0d and holds %0d",
                     number, count, next_event, recent_code.size()));
      return;
    end
    replay_skip = skip;
    replay_index = recent_code.size() - skip;
  endfunction

  function automatic void take_event(int code, int number, logic [15:0] detail);
    event_count = event_count + 1;
    if (code == EV_REPLAY) begin
      take_replay(number, int'(detail));
      return;
    end
    if (replay_due) begin
      fail($sformatf("event %0d for block %0d ahead of REPLAY after the host reset", code, number));
      replay_due = 1'b0;
    end
    replay_allowed = 1'b0;
    // The ABANDONED of a detector reset travels with the mask words, outside the numbered events.
    if (code == EV_ABANDONED && detail == 16'd1) begin
      receive_event(code, number, detail);
      return;
    end
    if (replay_skip > 0) begin
      if (code != recent_code[replay_index] || number != recent_block[replay_index]
          || int'(detail) != recent_detail[replay_index])
        fail($sformatf("event %0d block %0d detail %04h sent again, the host took event %0d block %0d detail %04h",
                       code, number, detail, recent_code[replay_index], recent_block[replay_index],
                       recent_detail[replay_index]));
      $display("%0.1f ns: event %0d block %0d detail %04h sent again, ignored", $realtime, code, number, detail);
      replay_skip = replay_skip - 1;
      replay_index = replay_index + 1;
      replayed = replayed + 1;
      return;
    end
    next_event = (next_event + 1) & 255;
    fresh_events = fresh_events + 1;
    recent_code.push_back(code);
    recent_block.push_back(number);
    recent_detail.push_back(int'(detail));
    if (recent_code.size() > 4) begin
      void'(recent_code.pop_front());
      void'(recent_block.pop_front());
      void'(recent_detail.pop_front());
    end
    receive_event(code, number, detail);
  endfunction

  // EVENTS
  // A block that the host closed at a host reset takes at most one outcome and is not opened again.
  function automatic void take_closed_outcome(int code, int chip, logic [15:0] detail);
    $display("%0.1f ns: event %0d for block %0d, closed at a host reset, detail %04h", $realtime, code, chip, detail);
    closed_events = closed_events + 1;
    // A RECON_DONE that waited in the chip across the reset still arrives, once.
    if (code == EV_RECON_DONE) begin
      if (closed_recon_done[chip])
        fail($sformatf("second RECON_DONE for block %0d, closed at a host reset", chip));
      else if (int'(detail) >= 2355)
        fail($sformatf("RECON_DONE for block %0d after %0d cycles, not less than a block period of 2,355", chip, detail));
      closed_recon_done[chip] = 1'b1;
      return;
    end
    if (!(code inside {EV_ABANDONED, EV_VERIFY_FAILED, EV_DISCARDED}))
      fail($sformatf("event %0d for block %0d, which the host closed at a host reset", code, chip));
    else if (closed_outcome[chip] != NONE)
      fail($sformatf("event %0d for block %0d, closed at a host reset, after its outcome %0d", code, chip,
                     closed_outcome[chip]));
    else
      closed_outcome[chip] = code;
    if (code == EV_ABANDONED) begin
      abandoned_events = abandoned_events + 1;
      if (abandon_cause == 0 || int'(detail) != abandon_cause)
        fail($sformatf("ABANDONED block %0d with cause %0d, none or cause %0d expected", chip, detail, abandon_cause));
    end
  endfunction

  function automatic void receive_event(int code, int number, logic [15:0] detail);
    if (code inside {EV_ABANDONED, EV_VERIFY_FAILED, EV_DISCARDED, EV_HASH_DONE, EV_RECON_DONE}) begin
      if (closed_number[number]) begin
        take_closed_outcome(code, number, detail);
        return;
      end
      if (case_block(number) == NONE && chip_shift != 0) begin
        fail($sformatf("event %0d for block %0d, which neither the running segment nor a closed one holds",
                       code, number));
        return;
      end
      if (case_block(number) != NONE) number = case_block(number);
    end
    case (code)
      EV_STARTED: begin
        // The host skips a number after a host reset, so a late answer to a START from before it is told apart.
        if (started_count >= starts_expected || number != expected_start) begin
          if (number == stale_start) begin
            $display("%0.1f ns: STARTED block %0d answers a START from before the host reset, ignored", $realtime, number);
            stale_start = NONE;
          end else begin
            fail($sformatf("STARTED for block %0d, %s", number, (started_count >= starts_expected)
                           ? "no START is pending" : $sformatf("expected %0d", expected_start)));
          end
          return;
        end
        started_count = started_count + 1;
        started_event = event_count;
        started_block = number;
        hash_columns = int'(detail);
        if (detail == 16'd0 || detail % 32 != 0) fail($sformatf("STARTED with column count %0d", detail));
        $display("%0.1f ns: STARTED block %0d, %0d columns", $realtime, number, detail);
      end
      EV_ABANDONED: begin
        $display("%0.1f ns: ABANDONED block %0d, cause %0d", $realtime, number, detail);
        abandoned_events = abandoned_events + 1;
        if (abandon_cause == 0 || int'(detail) != abandon_cause)
          fail($sformatf("ABANDONED block %0d with cause %0d, none or cause %0d expected", number, detail, abandon_cause));
        if (number < 16 && block_abandoned[number]) fail($sformatf("block %0d abandoned twice", number));
        if (number < 16) begin
          block_abandoned[number] = 1'b1;
          if (block_end_epoch[number] == 0) block_end_epoch[number] = key_epoch;
        end
        if (int'(detail) == 1) begin
          abandoned_det_block = number;
          mask_open = 1'b0;
        end
      end
      EV_DROPPED: receive_drop(int'(detail[15:12]), int'(detail[11:8]), number, detail);
      EV_VERIFY_FAILED: begin
        if (known_block(number, "VERIFY_FAILED")) begin
          if (outcome_of(number) != 1) fail($sformatf("VERIFY_FAILED for block %0d, outcome %0d expected", number, outcome_of(number)));
          if (!block_tag_sent[number]) fail($sformatf("VERIFY_FAILED for block %0d before its peer tag", number));
          if (detail != 16'd0) fail($sformatf("VERIFY_FAILED detail %04h", detail));
          if (block_final(number)) fail($sformatf("VERIFY_FAILED for block %0d after its end", number));
          block_failed[number] = 1'b1;
        end
      end
      EV_DISCARDED: begin
        if (known_block(number, "DISCARDED")) begin
          if (outcome_of(number) != 2) fail($sformatf("DISCARDED for block %0d, outcome %0d expected", number, outcome_of(number)));
          if (detail != record(number, R_L2)) fail($sformatf("DISCARDED block %0d with L2 %0d, expected %0d", number, detail, record(number, R_L2)));
          if (block_final(number)) fail($sformatf("DISCARDED for block %0d after its end", number));
          block_discarded[number] = 1'b1;
        end
      end
      EV_SEED_STOPPED: begin
        $display("%0.1f ns: SEED_STOPPED block %0d", $realtime, number);
        if (seed_change_block == NONE) begin
          if (number != 0) fail($sformatf("SEED_STOPPED for block %0d without a SEED_CHANGE", number));
        end else if (number != seed_change_block || detail != 16'd0) begin
          fail($sformatf("SEED_STOPPED for block %0d detail %0d, SEED_CHANGE named %0d", number, detail, seed_change_block));
        end
        seed_stopped_count = seed_stopped_count + 1;
        seed_stopped_block = number;
        if (scenario == S_SEED_CHANGE && number == seed_change_block) begin
          for (int w = 0; w < 192; w = w + 16) send_seed(1, w, 16);
          send_simple(T_SEED_RELEASE, 4'd0, 0);
        end
      end
      EV_HASH_DONE: begin
        if (known_block(number, "HASH_DONE")) begin
          if (outcome_of(number) != 0) fail($sformatf("HASH_DONE for block %0d, outcome %0d expected", number, outcome_of(number)));
          if (block_final(number)) fail($sformatf("HASH_DONE for block %0d after its end", number));
          if (last_hashed_block != NONE && 8'(number - last_hashed_block) >= 8'd128)
            fail($sformatf("HASH_DONE for block %0d after block %0d", number, last_hashed_block));
          block_hash_done[number] = 1'b1;
          block_hash_cycles[number] = int'(detail);
          last_hashed_block = number;
          last_hash_time = $realtime;
          if (int'(detail) > max_hash_cycles) max_hash_cycles = int'(detail);
          if (int'(record(number, R_M)) < min_hashed_m) min_hashed_m = int'(record(number, R_M));
        end
      end
      EV_RECON_DONE: begin
        if (known_block(number, "RECON_DONE")) begin
          if (!block_tag[number] || block_recon_done[number]) fail($sformatf("RECON_DONE for block %0d out of order", number));
          if (int'(detail) >= 2355)
            fail($sformatf("RECON_DONE for block %0d after %0d cycles, not less than a block period of 2,355", number, detail));
          block_recon_done[number] = 1'b1;
          block_recon_cycles[number] = int'(detail);
          last_recon_time = $realtime;
          if (int'(detail) > max_recon_cycles) max_recon_cycles = int'(detail);
        end
      end
      default: fail($sformatf("EVENT with unknown code %0d, block %0d", code, number));
    endcase
  endfunction

  function automatic void receive_drop(int reason, int kind, int number, logic [15:0] detail);
    $display("%0.1f ns: DROPPED type %0d block %0d reason %0d", $realtime, kind, number, reason);
    if (reason == IN_USE && kind == T_TABLE_WRITE) table_in_use_drops = table_in_use_drops + 1;
    if (detail[7:0] != 8'd0) fail($sformatf("DROPPED detail %04h with low byte set", detail));
    // Until the STARTED that answers the START after a host reset, a drop reports a packet from before it.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0 && started_count >= starts_expected) continue;
      foreach (drop_reason[i]) begin
        if (pass == 0 && drop_epoch[i] >= host_resets) continue;
        if (drop_reason[i] == reason && drop_type[i] == kind && (drop_block[i] == NONE || drop_block[i] == number)
            && (drop_optional[i] || drop_seen[i] == 0)) begin
          if (drop_seen[i] == 0) drop_first[i] = event_count;
          drop_seen[i] = drop_seen[i] + 1;
          return;
        end
      end
    end
    fail($sformatf("unexpected DROPPED: type %0d, block %0d, reason %0d", kind, number, reason));
  endfunction

  // KEY PORT
  function automatic void receive_key(logic [7:0] data);
    key_log.push_back(data);
    key_log_epoch.push_back(key_epoch);
    if (first_key_time < 0.0) first_key_time = $realtime;
    if (!online_keys) return;
    while (online_block < 16 && (!in_segment(online_block) || key_length(online_block) == 0)) online_block++;
    if (online_block >= 16) begin
      fail($sformatf("key byte %02h after the last expected key", data));
      online_keys = 1'b0;
      return;
    end
    if (data != key_byte(online_block, block_bytes[online_block])) begin
      fail($sformatf("key of block %0d byte %0d: expected %02h seen %02h", online_block, block_bytes[online_block],
                     key_byte(online_block, block_bytes[online_block]), data));
      online_keys = 1'b0;
    end
    block_bytes[online_block] = block_bytes[online_block] + 1;
    if (block_bytes[online_block] == key_length(online_block)) begin
      block_key_end[online_block] = $realtime;
      online_block = online_block + 1;
    end
  endfunction

  // DETECTOR DRIVER
  function automatic void drive_det();
    logic [12:0] line;
    int noise;
    noise = next_random();
    det_valid = 1'b0;
    {det_bit, det_basis, det_click} = 12'(noise);
    if (det_mode == DET_GARBAGE) begin
      det_valid = 1'b1;
      return;
    end
    if (det_mode != DET_RUN || det_pause || det_done) return;
    line = det_word(det_line);
    if (line[12] && det_slots >= det_stop_at) return;
    // Hold the stream while bases run short, so that the sifter waits on at most 8 of the
    // FIFO's 16 entries. The cases assume that no slot is dropped.
    if (line[12] && det_guard && bases_delivered + 32 < det_slots + 4) begin
      det_stalls = det_stalls + 1;
      return;
    end
    det_valid = line[12];
    {det_bit, det_basis, det_click} = line[11:0];
    det_line = det_line + 1;
    if (line[12]) begin
      det_slots = det_slots + 4;
      det_end_time = $realtime;
      if (det_slots > watch_slot && watch_time < 0.0) watch_time = $realtime;
    end
    if (det_line == det_lines + extra_lines) det_done = 1'b1;
  endfunction

  // PROCESSES
  initial begin
    forever begin
      @(posedge host_clk);
      host_edges = host_edges + 1;
      #5.0;
      if (!scan_phase) drive_host();
      #14.5;
      if (!scan_phase) sample_host();
    end
  end

  initial begin
    forever begin
      @(posedge det_clk);
      #2.0;
      if (!scan_phase) drive_det();
    end
  end

  initial begin
    forever begin
      #1000.0;
      if (stop_time != 0.0 && $realtime >= stop_time) -> phase_stop;
      if ($realtime - phase_start > watchdog_ns) begin
        fail($sformatf("watchdog: %0.0f ns passed", watchdog_ns));
        -> phase_stop;
      end
      if (!scan_phase && $realtime - last_output_time > 400000.0) begin
        fail("watchdog: no host output word for 400 us");
        -> phase_stop;
      end
    end
  end

  // SEQUENCING
  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic wait_sent();
    while (control_lengths.size() > 0 || urgent_lengths.size() > 0
           || (packet_position < packet.size() && packet_kind == KIND_CONTROL))
      @(posedge host_clk);
  endtask

  task automatic wait_packet_done();
    while (packet_position < packet.size()) @(posedge host_clk);
  endtask

  task automatic wait_started(int count);
    while (started_count < count) @(posedge host_clk);
  endtask

  function automatic void host_side_cleared();
    packet.delete();
    packet_position = 0;
    control_words.delete();
    control_lengths.delete();
    urgent_words.delete();
    urgent_lengths.delete();
    in_transfer = 1'b0;
    rx_busy = 1'b0;
    rx_body.delete();
    out_pending = 1'b0;
    key_pending = 1'b0;
    key_epoch = key_epoch + 1;
    online_keys = 1'b0;
    mask_open = 1'b0;
    basis_enable = 1'b0;
    det_mode = DET_OFF;
  endfunction

  task automatic pulse_resets(bit core, bit det, bit host, real width, int start_block);
    if (core || host) host_side_cleared();
    if (core) begin
      for (int b = 0; b < 16; b++)
        if (in_segment(b) && !block_final(b)) begin
          block_void[b] = 1'b1;
          block_end_epoch[b] = key_epoch;
        end
      seed_change_block = NONE;
    end

    // events kept through a host reset
    if (core) begin
      recent_code.delete();
      recent_block.delete();
      recent_detail.delete();
      next_event = 0;
      replay_due = 1'b0;
      replay_allowed = 1'b1;
      replay_skip = 0;
      stale_start = NONE;
    end else if (host) begin
      host_resets = host_resets + 1;
      replay_due = 1'b1;
      replay_skip = 0;
      stale_start = (started_count < starts_expected) ? expected_start : NONE;
    end
    if (core || host) starts_expected = started_count;

    if (core) rst_core_n = 1'b0;
    if (det) rst_det_n = 1'b0;
    if (host) rst_host_n = 1'b0;
    if (det) det_mode = DET_GARBAGE;
    #(width);
    if (start_block != NONE) begin
      open_packet(T_START, 4'd0, start_block);
      close_urgent();
      starts_expected = starts_expected + 1;
      expected_start = start_block;
    end
    rst_core_n = 1'b1;
    rst_det_n = 1'b1;
    rst_host_n = 1'b1;
    if (det) det_mode = DET_OFF;
    release_edge = host_edges;
  endtask

  function automatic void begin_segment(int file);
    int valid_lines;
    segment_file = file;
    segment_first = 8 * file;
    segment_blocks = int'(param[1 + file]);
    det_lines = int'(param[3 + file]);
    valid_lines = 0;
    for (int i = 0; i < det_lines; i++) valid_lines = valid_lines + int'(det_word(i) >> 12);
    file_slots = 4 * valid_lines;
    det_line = 0;
    det_slots = 0;
    det_done = 1'b0;
    det_pause = 1'b0;
    det_guard = 1'b1;
    bases_reserved = 0;
    bases_delivered = 0;
    bases_total = 16 * ((file_slots + 4 * extra_lines + 15) / 16);
    if (file_slots / 16 > int'(param[5 + file])) fail("basis file shorter than the detector stream");
    mask_words = 0;
    chip_kept = 0;
    lenient_from = 1 << 30;
    tail_dropped = 1'b0;
    det_stop_at = 1 << 30;
    starve_from = 1 << 30;
    starve_to = 1 << 30;
    mask_open = 1'b1;
    basis_enable = 1'b1;
    det_mode = DET_RUN;
    if (segments_run == 0 || segment_run_first[segments_run - 1] != segment_first) begin
      segment_run_first[segments_run] = segment_first;
      segment_run_file[segments_run] = file;
      segments_run = segments_run + 1;
    end
  endfunction

  task automatic setup_chip();
    send_config(0, param[7][15:0]);
    send_config(1, param[7][31:16]);
    send_seed(0, 0, 192);
    send_simple(T_SEED_RELEASE, 4'd0, 0);
    for (int w = 0; w < 1024; w = w + 64) send_tables(0, 0, w, 64);
    // Range errors go to each permutation before its commit, so that IN_USE cannot apply.
    // Their entries are the other permutation's, so a write that slips through changes keys.
    if (scenario == S_BACKPRESSURE) begin
      send_tables(0, 4096, 1000, 64);
      send_tables(0, 4096, 1023, 2);
      repeat (2) expect_drop(MALFORMED, T_TABLE_WRITE, 0, 1'b0);
    end
    send_simple(T_TABLE_COMMIT, 4'd0, 0);
    for (int w = 0; w < 1024; w = w + 64) send_tables(1, 4096, w, 64);
    // B's range errors follow its full load, so that a wrongly accepted write is not overwritten.
    if (scenario == S_BACKPRESSURE) begin
      send_tables(1, 0, 1000, 64);
      send_tables(1, 0, 1023, 2);
      repeat (2) expect_drop(MALFORMED, T_TABLE_WRITE, 0, 1'b0);
    end
    if (!commit_b_later) send_simple(T_TABLE_COMMIT, 4'd1, 0);
    wait_sent();
  endtask

  task automatic start_segment(int file);
    int count;
    count = started_count;
    expected_start = 8 * file;
    starts_expected = starts_expected + 1;
    if (param[8] != 0 && file == 0) send_simple(T_PERM_SELECT, 4'(param[8]), 0);
    send_simple(T_START, 4'd0, 8 * file);
    wait_started(count + 1);
    begin_segment(file);
  endtask

  // slot at which the stream reaches a count of kept bits
  function automatic int slot_of_kept(int file, int kept);
    int count;
    logic [15:0] word;
    count = 0;
    for (int w = 0; w < 8192; w++) begin
      word = (file == 0) ? mask0[w] : mask1[w];
      for (int t = 0; t < 16; t++) begin
        count = count + int'(word[t]);
        if (count >= kept) return 16 * w + t;
      end
    end
    return 1 << 30;
  endfunction

  task automatic wait_slots(int slots);
    while (det_slots < slots && !det_done) @(posedge det_clk);
  endtask

  function automatic bit segment_settled(int file, bit whole);
    int first;
    first = 8 * file;
    if (whole && !(det_done && mask_words >= det_slots / 16)) return 1'b0;
    for (int b = first; b < first + int'(param[1 + file]); b++) begin
      if (whole && !block_parity1[b] && !block_abandoned[b]) return 1'b0;
      if ((block_parity1[b] || whole) && !block_final(b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_settled(int file, bit whole);
    while (!segment_settled(file, whole)) @(posedge host_clk);
  endtask

  // SCENARIOS
  task automatic run_plain();
    int stop;
    int last;
    setup_chip();
    if (scenario == S_PEER_ORDER) parity_hold_block = int'(param[16]) - 3;
    // bases before START
    if (scenario == S_BACKPRESSURE) begin
      open_packet(T_BASIS, 4'd0, 0);
      add_word(16'h5a5a);
      close_packet();
      expect_drop(NOT_STARTED, T_BASIS, 0, 1'b0);
      extra_lines = 600;
      for (int i = 0; i < extra_lines; i++) extra_det[i] = {1'b1, 12'(next_random())};
    end
    start_segment(0);

    // block 100 is never reached, so the first change stays pending
    if (scenario == S_PEER_ORDER) begin
      seed_change_block = 100;
      send_simple(T_SEED_CHANGE, 4'd0, 100);
      send_simple(T_SEED_CHANGE, 4'd0, 100);
      expect_drop(IN_USE, T_SEED_CHANGE, 100, 1'b0);
    end

    // Two more blocks are sifted while the peer holds back the first block's PARITY. The stream then
    // stops at the mask word that ends the third, because the bank has no slot for a fourth block.
    if (scenario == S_PEER_ORDER) begin
      stop = slot_of_kept(0, 4096 * int'(param[16]));
      det_stop_at = stop - stop % 16 + 16;
      while (mask_words < det_stop_at / 16 || !parity_held) @(posedge host_clk);
      host_cycles(200);
      $display("%0.1f ns: blocks up to %0d sifted, PARITY pass 1 of block %0d held", $realtime,
               int'(param[16]) - 1, parity_hold_block);
      send_peer_parity(parity_hold_block, 1, parity_hold_block);
      while (!block_recon_done[parity_hold_block]) @(posedge host_clk);
      det_stop_at = 1 << 30;
    end

    // malformed packets and held ports
    if (scenario == S_BACKPRESSURE) begin
      out_random = 1'b1;
      key_random = 1'b1;
      open_packet(4'd15, 4'd3, 8'h5a);
      close_packet();
      expect_drop(MALFORMED, 15, 8'h5a, 1'b0);
      open_packet(4'd0, 4'd0, 8'h11);
      close_packet();
      expect_drop(MALFORMED, 0, 8'h11, 1'b0);
      send_config(9, 16'h1234);
      expect_drop(MALFORMED, T_CONFIG, 0, 1'b0);
      send_seed(0, 0, 1);
      expect_drop(IN_USE, T_SEED_WRITE, 0, 1'b0);

      // Starve the bases only in the stream added after the last block, so that no block loses a slot.
      while (det_line < det_lines + 200) @(posedge det_clk);
      basis_enable = 1'b0;
      det_guard = 1'b0;
      starve_from = det_slots;
      while (det_line < det_lines + 350) @(posedge det_clk);
      starve_to = det_slots + 128;
      basis_enable = 1'b1;
      det_guard = 1'b1;
      $display("%0.1f ns: bases starved for slots %0d to %0d", $realtime, starve_from, det_slots);
    end

    // seed change with the key port held
    if (scenario == S_SEED_CHANGE) begin
      while (!block_parity1[segment_first + 1]) @(posedge host_clk);
      seed_change_block = int'(param[10]);
      send_simple(T_SEED_CHANGE, 4'd0, seed_change_block);
      key_hold = 1'b1;
      #40000.0;
      key_hold = 1'b0;
    end

    // B is rewritten while A alone is in force
    if (scenario == S_PERM_REWRITE) begin
      send_simple(T_PERM_SELECT, 4'd1, a_only_block);
      send_tables(1, 8192, 0, 1);
      expect_drop(IN_USE, T_TABLE_WRITE, 0, 1'b0);
      // The stream stops so that the block that returns to B' is not sifted before the rewrite.
      while (!block_parity1[a_only_block]) @(posedge host_clk);
      det_pause = 1'b1;
      while (!block_parity2[a_only_block]) @(posedge host_clk);
      for (int w = 0; w < 1024; w = w + 64) send_tables(1, 8192, w, 64);
      send_simple(T_TABLE_COMMIT, 4'd1, 0);
      send_simple(T_PERM_SELECT, 4'd0, rewrite_block);
      send_tables(1, 8192, 0, 1);
      expect_drop(IN_USE, T_TABLE_WRITE, 0, 1'b0);
      wait_sent();
      det_pause = 1'b0;
    end

    // host reset with a few bytes of the last key unsent
    // The keys here are not multiples of 16 bytes, so the key FIFO's pointers end at other places than
    // with the 256-byte keys of the reset cases. The port is held from 20 bytes before the end until
    // HASH_DONE, so that the FIFO has filled when the last byte enters, and then runs until five are left.
    if (scenario == S_PEER_ORDER) begin
      last = NONE;
      for (int b = 0; b < segment_blocks; b++)
        if (key_length(b) > 0) last = b;
      while (block_bytes[last] < key_length(last) - 20) @(posedge host_clk);
      key_hold = 1'b1;
      if (block_bytes[last] != key_length(last) - 20)
        fail($sformatf("key port held only after %0d bytes of block %0d", block_bytes[last], last));
      while (!block_hash_done[last]) @(posedge host_clk);
      key_hold = 1'b0;
      while (block_bytes[last] < key_length(last) - 5) @(posedge host_clk);
      key_hold = 1'b1;
      wait_settled(0, 1'b1);
      #400.0;
      if (key_length(last) - block_bytes[last] != 5 || !key_valid)
        fail($sformatf("block %0d has %0d key bytes unsent, key_valid %0b, five waiting expected",
                       last, key_length(last) - block_bytes[last], key_valid));
      $display("%0.1f ns: key of block %0d whole with %0d bytes held", $realtime, last, key_length(last) - block_bytes[last]);
      judge_host_reset(NONE);
    end

    wait_settled(0, 1'b1);
  endtask

  task automatic run_det_reset();
    int reset_slot;
    int count;
    int sent;
    setup_chip();
    start_segment(0);
    // stop the stream half a mask word into the open block so that the flush shows
    reset_slot = slot_of_kept(0, 4096 * segment_blocks + int'(param[15]) / 2);
    det_stop_at = reset_slot - reset_slot % 16 + 24;
    while (det_slots < det_stop_at || bases_delivered < det_stop_at + 48) @(posedge host_clk);
    basis_enable = 1'b0;
    control_hold = 1'b1;
    wait_packet_done();

    // two whole words wait in the basis queue, so sixteen more cannot fit
    open_packet(T_BASIS, 4'd15, 0);
    for (int w = 0; w < 16; w++) add_word(16'(next_random()));
    close_urgent();
    expect_drop(OVERFLOW, T_BASIS, 0, 1'b0);
    host_cycles(40);
    sent = det_slots;
    abandon_cause = 1;
    count = started_count;
    $display("%0.1f ns: detector reset after %0d slots", $realtime, sent);
    pulse_resets(1'b0, 1'b1, 1'b0, 200.0, 8);
    control_hold = 1'b0;
    wait_started(count + 1);
    if (start_taken_edge - release_edge > 2)
      fail($sformatf("START after the detector reset taken %0d host cycles after the release", start_taken_edge - release_edge));
    while (abandoned_det_block == NONE) @(posedge host_clk);
    if (abandoned_det_block != chip_kept / 4096)
      fail($sformatf("ABANDONED names block %0d, the open block is %0d", abandoned_det_block, chip_kept / 4096));
    if (mask_words != (sent + 15) / 16)
      fail($sformatf("segment 0 reported %0d mask words for %0d slots", mask_words, sent));
    $display("%0.1f ns: segment 0 reported %0d mask words for %0d slots, %0d kept", $realtime, mask_words, sent, chip_kept);
    begin_segment(1);
    wait_settled(1, 1'b1);
    wait_settled(0, 1'b0);
    for (int b = 0; b < abandoned_det_block && b < 8; b++)
      if (!block_parity1[b] || block_abandoned[b]) fail($sformatf("block %0d, sifted before the detector reset, did not complete", b));

    // host reset in a quiet gap, when the last key has long left the key port
    host_cycles(100);
    judge_host_reset(NONE);
  endtask

  // host reset, judged against the blocks of the running segment as they stood before it
  task automatic judge_host_reset(int start_block);
    int first;
    int count;
    int last_complete;
    int open_block;
    realtime reset_time;
    bit tag_sent [0:15];
    bit ended [0:15];
    bit earlier [0:15];
    int bytes [0:15];
    first = segment_first;
    for (int b = 0; b < 16; b++) earlier[b] = block_abandoned[b];
    last_complete = NONE;
    for (int b = first; b < first + segment_blocks; b++) begin
      if (key_length(b) > 0 && block_bytes[b] == key_length(b)) last_complete = b;
      tag_sent[b] = block_tag_sent[b];
      ended[b] = block_failed[b] || block_discarded[b];
      bytes[b] = block_bytes[b];
      if (!block_abandoned[b]) block_end_epoch[b] = key_epoch + 1;
    end
    open_block = first + chip_kept / 4096;
    reset_time = $realtime;
    $display("%0.1f ns: host reset after %0d slots, open block %0d", $realtime, det_slots, open_block);
    count = started_count;
    abandon_cause = 2;
    if (start_block == NONE) start_block = spare_number();
    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, start_block);
    if (scenario == S_REPLAY) begin
      open_packet(4'd15, 4'd0, 8'h90);
      close_urgent();
      expect_drop(MALFORMED, 15, 8'h90, 1'b0);
    end
    key_hold = 1'b0;
    out_hold = 1'b0;
    wait_started(count + 1);
    if (start_taken_edge - release_edge > 9)
      fail($sformatf("START after the host reset taken %0d host cycles after the release", start_taken_edge - release_edge));
    host_cycles(150);

    // A key that left whole may be reported only when it left within a few core cycles of the reset.
    for (int b = first; b < first + segment_blocks; b++) begin
      if (!block_parity1[b] && b >= open_block) continue;
      if (ended[b]) begin
        if (block_abandoned[b]) fail($sformatf("block %0d abandoned after its own end", b));
      end else if (bytes[b] > 0 && bytes[b] < key_length(b)) begin
        if (!block_abandoned[b]) fail($sformatf("block %0d had %0d key bytes out and was not abandoned", b, bytes[b]));
      end else if (key_length(b) > 0 && bytes[b] == key_length(b)) begin
        if (block_abandoned[b] && (b != last_complete || reset_time - block_key_end[b] > 300.0))
          fail($sformatf("complete key of block %0d abandoned, its last byte left %0.0f ns before the reset",
                         b, reset_time - block_key_end[b]));
      end else if (!tag_sent[b]) begin
        if (!block_abandoned[b]) fail($sformatf("block %0d kept although its tag was never sent", b));
      end
      // Events are kept through the reset, so every open block still gets its own outcome.
      if (!block_abandoned[b] && tag_sent[b] && !block_final(b)) begin
        send_length(b, int'(record(b, R_M)));
        expect_drop(UNEXPECTED, T_LENGTH, b, 1'b1);
      end
    end
    if (open_block < first + segment_blocks && chip_kept % 4096 != 0 && !block_abandoned[open_block])
      fail($sformatf("open block %0d not abandoned", open_block));
    for (int b = open_block + 1; b < first + 8; b++)
      if (block_abandoned[b]) fail($sformatf("block %0d abandoned, but it was never sifted", b));
    for (int b = 0; b < 16; b++)
      if (block_abandoned[b] && !earlier[b] && (b < first || b > open_block))
        fail($sformatf("block %0d, outside the running segment, abandoned by the host reset", b));
  endtask

  function automatic int spare_number();
    spare_start = spare_start + 2;
    return spare_start - 2;
  endfunction

  function automatic bit held_length_settled();
    if (!(det_done && mask_words >= det_slots / 16)) return 1'b0;
    for (int b = segment_first; b < segment_first + segment_blocks; b++)
      if (!block_final(b) && !(b == length_hold_block && block_recon_done[b] && block_tag_sent[b])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_host_reset();
    int pause_slot;
    int complete;
    int partial;
    int first_key;
    int last;
    setup_chip();

    // blocks of segment 0 at the first reset
    complete = NONE;
    partial = NONE;
    for (int b = 0; b < int'(param[1]); b++)
      if (key_length(b) > 0) begin
        if (complete == NONE) complete = b;
        else if (partial == NONE) partial = b;
      end
    if (partial == NONE || partial + 2 >= int'(param[1])) begin
      fail("host_reset case needs two keys ahead of two more blocks in segment 0");
      return;
    end
    parity_hold_block = partial + 1;
    start_segment(0);

    // One key has left, the next is held half sent, the block after it waits for the peer's
    // PARITY in pass 1, another block is sifted behind it, and the open block is paused.
    pause_slot = slot_of_kept(0, 4096 * segment_blocks + int'(param[15]) / 2);
    while (!(key_hold && parity_held && det_slots >= pause_slot && chip_kept >= 4096 * (partial + 3))) begin
      det_pause = (det_slots >= pause_slot);
      if (block_bytes[partial] >= key_length(partial) / 2) key_hold = 1'b1;
      @(posedge host_clk);
    end
    #800.0;
    $display("%0.1f ns: key of block %0d whole, block %0d at %0d key bytes, block %0d held in pass 1, block %0d sifted",
             $realtime, complete, partial, block_bytes[partial], parity_hold_block, parity_hold_block + 1);
    judge_host_reset(8);
    det_pause = 1'b0;
    for (int b = 0; b < 8; b++)
      if (in_segment(b) && !block_abandoned[b] && !block_final(b)) fail($sformatf("block %0d of segment 0 still open", b));
    online_keys = 1'b1;
    online_block = 8;

    // keys of segment 1
    first_key = NONE;
    last = NONE;
    for (int b = 8; b < 8 + int'(param[2]); b++)
      if (key_length(b) > 0) begin
        if (first_key == NONE) first_key = b;
        last = b;
      end
    if (first_key == last) begin
      fail("host_reset case needs two keys in segment 1");
      return;
    end
    // The last key's LENGTH is held back until the reset, so that no hash runs behind the waiting
    // byte and that verified block must survive the reset.
    length_hold_block = last;
    begin_segment(1);

    // second reset, with the first key of segment 1 whole and its last byte waiting on the key port
    while (block_bytes[first_key] < key_length(first_key) - 1) @(posedge host_clk);
    key_hold = 1'b1;
    while (!held_length_settled()) @(posedge host_clk);
    #400.0;
    if (key_length(first_key) - block_bytes[first_key] != 1 || !key_valid)
      fail($sformatf("block %0d has %0d key bytes unsent, key_valid %0b, one byte waiting expected",
                     first_key, key_length(first_key) - block_bytes[first_key], key_valid));
    $display("%0.1f ns: key of block %0d whole with its last byte held, LENGTH of block %0d held", $realtime,
             first_key, last);
    judge_host_reset(NONE);
    if (block_abandoned[last]) fail($sformatf("block %0d, verified and waiting for its LENGTH, abandoned", last));
    length_hold_block = NONE;
    online_keys = 1'b1;
    online_block = last;

    // third reset, with the last key of segment 1 whole in the key FIFO and over 8 of its bytes unsent
    while (block_bytes[last] < key_length(last) - 20) @(posedge host_clk);
    key_hold = 1'b1;
    wait_settled(1, 1'b1);
    #400.0;
    if (key_length(last) - block_bytes[last] <= 8)
      fail($sformatf("only %0d bytes of block %0d left in the key FIFO", key_length(last) - block_bytes[last], last));
    $display("%0.1f ns: key of block %0d whole with %0d bytes held", $realtime, last, key_length(last) - block_bytes[last]);
    judge_host_reset(NONE);
    wait_settled(1, 1'b1);
    wait_settled(0, 1'b0);
  endtask

  task automatic all_resets_at_offsets();
    int count;
    for (int offset = 0; offset < 6; offset++) begin
      wait_started(starts_expected);
      begin_segment(0);
      wait_slots(320 + 64 * offset);
      count = basis_headers;
      while (basis_headers == count) @(posedge host_clk);
      #(basis_header_time + offset * core_period + 0.3 - $realtime);
      lenient_from = det_slots - 128;
      $display("%0.1f ns: all resets %0d core cycles after a BASIS header, %0d slots, %0d mask words",
               $realtime, offset, det_slots, mask_words);
      pulse_resets(1'b1, 1'b1, 1'b1, 200.0, (offset < 5) ? 0 : NONE);
    end
  endtask

  function automatic bit first_blocks_done(int count);
    for (int b = 0; b < count; b++) begin
      if (!block_final(b)) return 1'b0;
      if (block_hash_done[b] && block_bytes[b] < key_length(b)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_resets_with_core(bit all);
    int pause_slot;
    int wanted;
    int count;
    setup_chip();
    start_segment(0);

    // let the earlier blocks finish, then reset at a random point of the open block
    pause_slot = slot_of_kept(0, 4096 * segment_blocks + 100 + (next_random() % (int'(param[15]) / 2)));
    wanted = all ? segment_blocks : segment_blocks - 1;
    while (!first_blocks_done(wanted)) begin
      det_pause = (det_slots >= pause_slot);
      @(posedge host_clk);
    end
    det_pause = 1'b0;
    host_cycles(5 + next_random() % 20);
    lenient_from = det_slots - 128;
    $display("%0.1f ns: %s after %0d slots", $realtime, all ? "all resets" : "core reset", det_slots);
    pulse_resets(1'b1, all, all, 200.0, all ? 0 : NONE);
    if (all) all_resets_at_offsets();

    setup_chip();
    count = started_count;
    starts_expected = starts_expected + 1;
    expected_start = 8;
    send_simple(T_START, 4'd0, 8);
    wait_started(count + 1);
    begin_segment(1);
    wait_settled(1, 1'b1);
  endtask

  task automatic scan_shift();
    scan_phase = 1'b1;
    test_mode = 1'b1;
    core_half = 25.0;
    #300.0;
    rst_core_n = 1'b1;
    rst_det_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (48) begin
      @(posedge core_clk);
      #10.0;
      host_in_valid = 1'b1;
      host_in_data = 16'(next_random());
      #25.0;
      if (host_in_ready || host_out_valid || key_valid || key_data != 8'd0)
        fail("host_in_ready, host_out_valid, key_valid or key_data high in test mode");
      if ($isunknown(host_out_data)) fail("host_out_data unknown in scan shift");
    end
    host_in_valid = 1'b0;
    rst_core_n = 1'b0;
    rst_det_n = 1'b0;
    rst_host_n = 1'b0;
    #50.0;
    test_mode = 1'b0;
    core_half = core_period / 2.0;
    scan_phase = 1'b0;
  endtask

  // PERMUTATION TIMING
  // B is written but not committed at the start, so block 1 waits for its commit at pass 2.
  task automatic run_perm_timing();
    commit_b_later = 1'b1;
    setup_chip();
    start_segment(0);

    // A commit with permutation 3 is malformed and must not make B ready. The wait covers the
    // gather, so that a pass 2 started by it would show.
    while (!block_syndrome1[1]) @(posedge host_clk);
    wait_sent();
    det_pause = 1'b1;
    #3000.0;
    send_simple(T_TABLE_COMMIT, 4'd3, 0);
    expect_drop(MALFORMED, T_TABLE_COMMIT, 0, 1'b0);
    wait_sent();
    #15000.0;
    $display("%0.1f ns: block 1 waits for B, TABLE_COMMIT sent", $realtime);
    b_committed = 1'b1;
    send_simple(T_TABLE_COMMIT, 4'd1, 0);
    wait_sent();
    det_pause = 1'b0;

    // A' replaces A once pass 2 of block 2 has started, and alternate returns from block 4
    while (!block_parity2[2]) @(posedge host_clk);
    wait_sent();
    #2000.0;
    $display("%0.1f ns: %0d of 60 writes to A dropped as IN_USE around the pass-2 start of block 2",
             $realtime, table_in_use_drops);
    if (table_in_use_drops == 0 || table_in_use_drops == 60)
      fail($sformatf("%0d of 60 writes to A dropped, so none ran across the pass-2 start of block 2",
                     table_in_use_drops));
    for (int w = 0; w < 1024; w = w + 64) send_tables(0, 8192, w, 64);
    send_simple(T_TABLE_COMMIT, 4'd0, 0);
    send_simple(T_PERM_SELECT, 4'd0, 4);
    wait_settled(0, 1'b1);
  endtask

  // PEER TAG AHEAD OF THE CHIP'S OWN
  task automatic run_exchange();
    int waited;
    bit taken;
    setup_chip();
    start_segment(0);
    while (!early_tag_due) @(posedge host_clk);
    wait_sent();
    #6000.0;
    if (block_tag[0]) fail("TAG of block 0 left while the host output was held");
    $display("%0.1f ns: peer TAG of block 0 sent with the chip's TAG held", $realtime);
    send_peer_tag(0);
    early_tag_drop = drop_reason.size();
    expect_drop(UNEXPECTED, T_TAG, 0, 1'b0);
    wait_sent();
    #1000.0;
    out_hold = 1'b0;

    // The host sends the tag again only once the chip has reported the early one as dropped.
    while (!block_tag[0]) @(posedge host_clk);
    waited = 0;
    while (drop_seen[early_tag_drop] == 0 && waited < 250) begin
      @(posedge host_clk);
      waited++;
    end
    taken = drop_seen[early_tag_drop] == 0;
    if (taken) drop_seen[early_tag_drop] = -1;
    else send_peer_tag(0);
    send_length(0, int'(record(0, R_M)));
    block_tag_sent[0] = 1'b1;
    wait_settled(0, 1'b1);
    if (taken) begin
      fail("peer TAG of block 0, sent before the chip's TAG left, was taken without a DROPPED event");
      drop_optional[early_tag_drop] = 1'b1;
    end
  endtask

  // HOST RESET WITH AN OUTCOME EVENT HELD IN THE CHIP
  task automatic run_tag_after_send();
    int waited;
    int count;
    setup_chip();
    start_segment(0);
    while (!block_tag_sent[0]) @(posedge host_clk);
    wait_sent();
    while (block_bytes[0] < key_length(0)) @(posedge host_clk);
    #2000.0;
    if (block_final(0)) fail("block 0 ended while the host output was held");
    $display("%0.1f ns: key of block 0 out whole, its HASH_DONE held in the chip", $realtime);
    abandon_cause = 2;
    count = started_count;
    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, spare_number());
    out_hold = 1'b0;
    host_cycles(20);
    send_length(0, int'(record(0, R_M)));
    expect_drop(UNEXPECTED, T_LENGTH, 0, 1'b1);
    wait_started(count + 1);
    waited = 0;
    while (!block_final(0) && waited < 2000) begin
      @(posedge host_clk);
      waited++;
    end
    if (!block_final(0)) begin
      fail("block 0 has no outcome after the host reset: neither HASH_DONE nor ABANDONED");
      block_lost[0] = 1'b1;
    end
  endtask

  // HOST RESET AT THE END OF A BLOCK
  function automatic void clear_block(int b);
    block_parity1[b] = 1'b0;
    block_syndrome1[b] = 1'b0;
    block_parity2[b] = 1'b0;
    block_syndrome2[b] = 1'b0;
    block_tag[b] = 1'b0;
    block_tag_sent[b] = 1'b0;
    block_recon_done[b] = 1'b0;
    block_hash_done[b] = 1'b0;
    block_failed[b] = 1'b0;
    block_discarded[b] = 1'b0;
    block_abandoned[b] = 1'b0;
    block_end_epoch[b] = 0;
  endfunction

  // RESTART AFTER A HOST RESET
  // The host closes every block of the running segment that has not ended, under its chip
  // number, and the next START goes RESTART_STEP past the segment's first number. The blocks
  // that the chip can have opened are bounded by the bases sent, and each must lie behind the
  // new number in the modulo-256 order.
  function automatic int close_segment();
    int first;
    int next;
    int kept;
    int last;
    int ahead;
    first = chip_block(segment_first);
    next = (first + RESTART_STEP) & 255;
    kept = 0;
    for (int w = 0; w < bases_reserved / 16 && w < 8192; w++)
      kept = kept + $countones((segment_file == 0) ? mask0[w] : mask1[w]);
    last = segment_first + kept / 4096;
    ahead = (next - chip_block(last)) & 255;
    if (ahead == 0 || ahead >= 128)
      fail($sformatf("START %0d is not past block %0d, which the bases sent can have opened", next, chip_block(last)));
    for (int b = segment_first; b < segment_first + 8; b++) begin
      if (!block_final(b)) begin
        closed_number[chip_block(b)] = 1'b1;
        closed_outcome[chip_block(b)] = NONE;
        closed_recon_done[chip_block(b)] = block_recon_done[b];
      end
      clear_block(b);
    end
    $display("%0.1f ns: blocks %0d to %0d closed at the host reset, next START %0d", $realtime, first,
             chip_block(last), next);
    return next;
  endfunction

  // Host reset with START past the closed blocks. The new STARTED is awaited, and so is an
  // ABANDONED for each of the segment's first blocks, as many as were sifted.
  task automatic restart_after_reset(int sifted, string round_name);
    int count;
    int next;
    int first;
    int waited;
    bit missing;
    first = chip_block(segment_first);
    count = started_count;
    abandon_cause = 2;
    next = close_segment();
    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, next);
    chip_shift = (next - segment_first) & 255;
    out_hold = 1'b0;
    wait_started(count + 1);
    waited = 0;
    do begin
      missing = 1'b0;
      for (int b = 0; b < sifted; b++) missing = missing || closed_outcome[(first + b) & 255] == NONE;
      if (missing) @(posedge host_clk);
      waited++;
    end while (missing && waited < 2000);
    for (int b = 0; b < sifted; b++)
      if (closed_outcome[(first + b) & 255] != EV_ABANDONED)
        fail($sformatf("block %0d not abandoned by the host reset in %s", (first + b) & 255, round_name));
  endtask

  // Block 0 waits for the peer's PARITY pass 1 while block 1 is sifted, and the host reset
  // reaches the core at a different core cycle around the end of block 1 in each round.
  // RESET_LEAD puts rst_host_n low so that the core sees the stream reset in the cycle in which
  // the sifter writes the last line of block 1. It was measured on the RTL: that line is written
  // 65 ns after the detector cycle that completes the block, and the stream reset reaches the
  // core 22 ns after the pin falls.
  task automatic run_stale_events();
    localparam realtime RESET_LEAD = 43.5;
    realtime reset_time;
    setup_chip();
    parity_hold_block = 0;
    for (int round = 0; round < 8; round++) begin
      parity_held = 1'b0;
      watch_slot = slot_of_kept(0, 8192);
      watch_time = -1.0;
      if (round == 0) start_segment(0);
      else begin_segment(0);

      // The host output is held, and six one-word drops and an early peer SYNDROME of block 0 are
      // sent, so that events wait in the chip when the reset comes.
      while (det_slots < watch_slot - 256 || !parity_held) @(posedge host_clk);
      out_hold = 1'b1;
      for (int i = 0; i < 6; i++) begin
        open_packet(4'd15, 4'd0, 8'h70 + i);
        close_packet();
        expect_drop(MALFORMED, 15, 8'h70 + i, 1'b1);
      end
      send_peer_syndrome(0, 1, 0);
      expect_drop(UNEXPECTED, T_SYNDROME, chip_block(0), 1'b1);
      while (watch_time < 0.0) @(posedge det_clk);
      reset_time = watch_time + RESET_LEAD + (round - 3) * core_period;
      if (reset_time < $realtime) begin
        fail($sformatf("host reset of round %0d due at %0.1f ns, already passed", round, reset_time));
        reset_time = $realtime;
      end
      #(reset_time - $realtime);
      $display("%0.1f ns: host reset %0d core cycles from the end of block 1, last line at %0.1f ns",
               $realtime, round - 3, watch_time);
      if (block_parity1[1]) fail($sformatf("PARITY pass 1 of block 1 before the host reset in round %0d", round));
      restart_after_reset(2, $sformatf("round %0d", round));
    end

    // the segment after the last reset runs to its end
    parity_hold_block = NONE;
    begin_segment(0);
    wait_settled(0, 1'b1);
  endtask

  // EVENTS HELD IN THE CHIP ACROSS A HOST RESET
  // The output is held and the stream paused in the open block of segment 0, so mask words wait
  // in the chip, and five one-word packets of an unknown type raise events behind them. The host
  // then reads until it has two of those events, so that it holds part of what the chip sends
  // again, and the reset strikes with every port driven.
  task automatic run_replay();
    int first_junk;
    int mark;
    int taken;
    int seen;
    int waited;
    int answer;
    int last;
    int late;
    setup_chip();
    start_segment(0);
    while (!(block_hash_done[0] && block_bytes[0] == key_length(0) && det_slots >= slot_of_kept(0, 4096 + 1200)))
      @(posedge host_clk);
    out_hold = 1'b1;
    det_pause = 1'b1;
    basis_enable = 1'b0;
    wait_packet_done();
    host_cycles(40);
    first_junk = drop_reason.size();
    mark = words_taken;
    for (int i = 0; i < 5; i++) begin
      open_packet(4'd15, 4'd0, 8'h70 + i);
      close_packet();
      expect_drop(MALFORMED, 15, 8'h70 + i, 1'b1);
    end
    host_cycles(60);
    out_hold = 1'b0;
    waited = 0;
    while (drop_seen[first_junk + 1] == 0 && waited < 40) begin
      @(posedge host_clk);
      waited++;
    end
    out_hold = 1'b1;
    host_cycles(60);
    taken = words_taken - mark;
    seen = 0;
    for (int i = 0; i < 5; i++) seen = seen + int'(drop_seen[first_junk + i] > 0);
    if (seen != 2) fail($sformatf("%0d of the five DROPPED events read before the reset, two expected", seen));

    // The three events not read fit in the event queue, so the decoder has taken every word.
    if (taken != 5) fail($sformatf("%0d of 5 one-word packets taken before the host reset", taken));
    for (int i = 0; i < taken; i++) drop_optional[first_junk + i] = 1'b0;
    $display("%0.1f ns: %0d of 5 one-word packets taken, %0d of their events read, output held",
             $realtime, taken, seen);
    reset_probe = 1'b1;
    judge_host_reset(8);
    reset_probe = 1'b0;
    answer = started_event;
    online_keys = 1'b1;
    online_block = 8;
    det_pause = 1'b0;
    begin_segment(1);
    wait_settled(1, 1'b1);
    wait_settled(0, 1'b0);

    // The reports of the earlier packets form a prefix, in order, ahead of every later event.
    last = NONE;
    late = NONE;
    foreach (drop_block[i]) if (drop_block[i] == 8'h90) late = drop_first[i];
    for (int i = 0; i < 5; i++) begin
      if (drop_first[first_junk + i] == NONE) begin
        last = 1 << 30;
        continue;
      end
      if (drop_first[first_junk + i] < last)
        fail($sformatf("DROPPED for packet %02h out of order or after a gap", 8'h70 + i));
      last = drop_first[first_junk + i];
      if (last > answer || (late != NONE && last > late))
        fail($sformatf("DROPPED for packet %02h from before the reset reported after an event of a later packet",
                       8'h70 + i));
    end
    if (replayed == 0) fail("no event sent again after the host reset, although the host had read some of the last four");
    $display("%0.1f ns: %0d events sent again and ignored, STARTED was event %0d", $realtime, replayed, answer);
  endtask

  // BLOCK END IN THE ABANDON WINDOW
  // Block 0 waits for the peer's PARITY pass 1 and block 1 is queued behind it while block 2 is
  // sifted. The output is held from 320 slots before the end of block 2, as far ahead as the basis
  // lead allows, and one-word packets of an unknown type and two early peer packets raise events
  // behind it. The host reset reaches the core at a different core cycle around the end of block 2
  // in each round. RESET_LEAD is the lead of the pipeline_three_stale_events run, measured there on
  // the RTL, and it also puts the end of block 2 in the reset's first core cycle here.
  task automatic run_block_end();
    localparam realtime RESET_LEAD = 43.5;
    realtime reset_time;
    int offset;
    int settled_events;
    int owed;
    int first_junk;
    int mark;
    int taken;
    setup_chip();
    parity_hold_block = 0;
    for (int round = 0; round < 8; round++) begin
      parity_held = 1'b0;
      watch_slot = slot_of_kept(0, 3 * 4096);
      watch_time = -1.0;
      if (round == 0) start_segment(0);
      else begin_segment(0);

      // four events of this round that the host reads before the hold
      for (int i = 0; i < 4; i++) begin
        open_packet(4'd15, 4'd0, 8'h40 + 4 * round + i);
        close_packet();
        expect_drop(MALFORMED, 15, 8'h40 + 4 * round + i, 1'b0);
      end
      while (det_slots < watch_slot - 320 || !parity_held) @(posedge host_clk);
      out_hold = 1'b1;
      first_junk = drop_reason.size();
      mark = words_taken;
      for (int i = 0; i < 10; i++) begin
        open_packet(4'd15, 4'd0, 8'h70 + i);
        close_packet();
        expect_drop(MALFORMED, 15, 8'h70 + i, 1'b1);
      end
      send_peer_syndrome(0, 1, 0);
      expect_drop(UNEXPECTED, T_SYNDROME, chip_block(0), 1'b1);
      send_peer_parity(1, 1, 1);
      expect_drop(UNEXPECTED, T_PARITY, chip_block(1), 1'b1);
      while (watch_time < 0.0) @(posedge det_clk);
      offset = round - 2;
      reset_time = watch_time + RESET_LEAD + offset * core_period;
      if (reset_time < $realtime) begin
        fail($sformatf("host reset of round %0d due at %0.1f ns, already passed", round, reset_time));
        reset_time = $realtime;
      end
      #(reset_time - $realtime);
      settled_events = fresh_events - abandoned_events;

      // The input FIFO holds at most eight words, so the packets ahead of them were decoded.
      taken = words_taken - mark;
      for (int i = 0; i < 10 && i < taken - 8; i++) drop_optional[first_junk + i] = 1'b0;
      for (int b = 1; b < 3; b++)
        if (block_parity1[b]) fail($sformatf("PARITY pass 1 of block %0d before the host reset in round %0d", b, round));
      restart_after_reset(3, $sformatf("round %0d", round));

      // events from before the reset that reached the host only after it, less the new STARTED
      owed = fresh_events - abandoned_events - settled_events - 1;
      $display("%0.1f ns: host reset %0d core cycles from the end of block 2, %0d earlier events still in the chip",
               $realtime, offset, owed);
      // Eight events fill the output FIFO and the event queue, so recon's own events wait from the ninth on.
      if (offset >= 0 && offset <= 1 && owed > 8)
        $display("abandon window reached: block 2 ends in the reset's first core cycles with %0d earlier events queued",
                 owed);
    end

    // the segment after the last reset runs to its end
    parity_hold_block = NONE;
    begin_segment(0);
    wait_settled(0, 1'b1);
  endtask

  // EVENT QUEUES FULL AT A HOST RESET
  // Words the host reads until the output FIFO ends with the packet that waits behind the mask
  // packets. Every mask word is queued, and the eight words that were in the FIFO when the host
  // stopped reading have been read, so each MASK packet from here takes up to 16 queued words.
  // The first is due at any size because the packet in progress started long ago. Later ones
  // need four words at full read rate, and fewer words left over go after the waiting packet.
  function automatic int reads_to_waiting_packet(int size);
    int unread;
    int words;
    int part;
    bit aged;
    words = 0;
    if (rx_busy) begin
      if (rx_header[15:12] != T_MASK)
        fail($sformatf("host output packet %04h in progress where a MASK packet was expected", rx_header));
      words = rx_need - rx_body.size();
    end
    unread = det_slots / 16 - mask_words - (rx_busy ? rx_need : 0);
    aged = 1'b1;
    while (unread >= 4 || (aged && unread > 0)) begin
      part = (unread > 16) ? 16 : unread;
      words = words + 1 + part;
      unread = unread - part;
      aged = 1'b0;
    end
    if (words + size <= 8)
      fail($sformatf("the packet behind the mask packets entered the output FIFO %0d words early", 8 - words - size));
    return words + size - 8;
  endfunction

  // The host reads slowly from the pass-2 SYNDROME of block 0 on, so the TAG of block 0 waits
  // behind mask packets while blocks 1 to 3 are sifted. Short of the end of block 3 the detector
  // pauses and the host stops reading, and four one-word drops fill the event queue. The host
  // then reads exactly up to the TAG, so that RECON_DONE of block 0 stays in recon's own queue.
  // The reset comes at the end of block 3, when recon's queue takes its three ABANDONED events.
  task automatic run_queue_full();
    localparam realtime RESET_LEAD = 43.5;
    localparam int PAUSE_LEAD = 64;  // slots short of the end of block 3
    realtime reset_time;
    real offset;
    int reads;
    int first_junk;
    int unread;
    int seen;
    int settled_events;
    int first;
    int waited;
    setup_chip();
    for (int round = 0; round < 3; round++) begin
      watch_slot = slot_of_kept(0, 4 * 4096);
      watch_time = -1.0;
      if (round == 0) start_segment(0);
      else begin_segment(0);

      // one word in three host cycles is slower than the mask words come
      while (!block_syndrome2[0]) @(posedge host_clk);
      out_pace = 3;
      while (det_slots < watch_slot - PAUSE_LEAD && !block_tag[0]) @(posedge det_clk);
      if (block_tag[0]) fail($sformatf("TAG of block 0 read before the end of block 3 in round %0d", round));

      // Pause with bases past the end of block 3. Bases may run no more than 511 slots ahead of
      // the mask words read, so single words are read while they fall short.
      det_pause = 1'b1;
      out_hold = 1'b1;
      host_cycles(20);
      for (int i = 0; i < 24 && bases_delivered < watch_slot + 16; i++) begin
        out_budget = 1;
        out_hold = 1'b0;
        while (out_budget != 0) @(posedge host_clk);
        out_hold = 1'b1;
        host_cycles(20);
      end
      if (bases_delivered < watch_slot + 16)
        fail($sformatf("bases sent up to slot %0d, short of the end of block 3 at %0d", bases_delivered, watch_slot));
      basis_enable = 1'b0;
      wait_packet_done();

      // The index tables report a drop one cycle after the other units, so each table packet lets
      // the next word in before the decoder holds, and the event queue ends with four entries.
      first_junk = drop_reason.size();
      for (int i = 0; i < 2; i++) begin
        send_simple(T_TABLE_COMMIT, 4'd3, 0);
        expect_drop(MALFORMED, T_TABLE_COMMIT, 0, 1'b0);
        open_packet(4'd15, 4'd0, 8'h70 + i);
        close_packet();
        expect_drop(MALFORMED, 15, 8'h70 + i, 1'b0);
      end
      wait_sent();
      host_cycles(200);

      // read up to the TAG
      for (int i = 0; i < 8; i++) begin
        out_budget = 1;
        out_hold = 1'b0;
        while (out_budget != 0) @(posedge host_clk);
        out_hold = 1'b1;
        host_cycles(2);
      end
      reads = reads_to_waiting_packet(4);
      out_budget = reads;
      out_hold = 1'b0;
      while (out_budget != 0) @(posedge host_clk);
      out_hold = 1'b1;
      out_budget = -1;
      host_cycles(50);

      // rest of block 3 and the reset
      det_pause = 1'b0;
      while (watch_time < 0.0) @(posedge det_clk);
      offset = 0.5 * round;
      reset_time = watch_time + RESET_LEAD + offset * core_period;
      if (reset_time < $realtime) begin
        fail($sformatf("host reset of round %0d due at %0.1f ns, already passed", round, reset_time));
        reset_time = $realtime;
      end
      #(reset_time - $realtime);
      unread = 0;
      for (int i = 0; i < 4; i++) unread = unread + int'(drop_seen[first_junk + i] == 0);
      $display("%0.1f ns: host reset %0.2f core cycles from the end of block 3, %0d events not read: %0d DROPPED and the RECON_DONE of block 0 behind its TAG",
               $realtime, offset, unread + 1, unread);
      if (block_tag[0] || block_parity1[1])
        fail($sformatf("TAG of block 0 or PARITY of block 1 read before the host reset in round %0d", round));
      settled_events = fresh_events - abandoned_events;
      first = chip_block(0);
      out_pace = 0;
      restart_after_reset(4, $sformatf("round %0d", round));
      waited = 0;
      while (!closed_recon_done[first] && waited < 200) begin
        @(posedge host_clk);
        waited++;
      end
      if (!closed_recon_done[first])
        fail($sformatf("no RECON_DONE of block %0d after the host reset in round %0d", first, round));

      // Equal TABLE_COMMIT reports share one entry, so they are counted together.
      seen = drop_seen[first_junk] + drop_seen[first_junk + 2];
      if (seen != 2 || drop_seen[first_junk + 1] != 1 || drop_seen[first_junk + 3] != 1)
        fail($sformatf("DROPPED reports of the one-word packets in round %0d: %0d for the two TABLE_COMMIT, %0d and %0d for the others, one each expected",
                       round, seen, drop_seen[first_junk + 1], drop_seen[first_junk + 3]));
      $display("%0.1f ns: %0d events from before the reset read after it, %0d sent again and ignored", $realtime,
               fresh_events - abandoned_events - settled_events - 1, replayed);
    end

    // the segment after the last reset runs to its end
    begin_segment(0);
    wait_settled(0, 1'b1);
  endtask

  // TAG WAITING BEHIND THE MASK PACKETS
  // The host reads one output word in three host cycles from the pass-2 SYNDROME of block 1 on,
  // slower than the mask words come, so a MASK packet is due at every packet boundary and the
  // TAG of block 1 waits. Blocks 2 and 3 wait for reconciliation meanwhile, and block 4 fills
  // the bank slot that block 1 left. The detector stops at the end of block 4, which ends a
  // detector cycle in this case, and resumes once block 2 has left reconciliation and freed a
  // bank slot. Every block must still be reconciled once, in block order.
  task automatic run_tag_wait();
    int waited;
    setup_chip();
    start_segment(0);
    while (!block_syndrome2[1]) @(posedge host_clk);
    out_pace = 3;
    det_stop_at = (slot_of_kept(0, 5 * 4096) / 4 + 1) * 4;
    while (det_slots < det_stop_at && !block_tag[1]) @(posedge det_clk);
    if (block_tag[1]) fail("TAG of block 1 read before block 4 was complete");
    $display("%0.1f ns: block 4 complete with the TAG of block 1 still unread", $realtime);
    out_pace = 0;
    waited = 0;
    while (!block_recon_done[2] && waited < 5000) begin
      @(posedge host_clk);
      waited++;
    end
    if (!block_recon_done[2]) fail("no RECON_DONE of block 2 within 100 us of the end of block 4");
    det_stop_at = 1 << 30;
    waited = 0;
    while (!segment_settled(0, 1'b1) && waited < 15000) begin
      @(posedge host_clk);
      waited++;
    end
    if (!segment_settled(0, 1'b1)) fail("segment not settled within 300 us of the end of block 4");
  endtask

  // DETECTOR RESET WITH STARTED QUEUED
  // The host output is held from the phase's core reset on. REPLAY and three DROPPED reports fill
  // the output FIFO, so the STARTED of the next START waits in the event queue when the detector
  // reset comes. The check rests on the interface note's sentence "The host ignores an ABANDONED
  // for a block that it does not hold open" (Starting and resets): an ABANDONED of block b that
  // arrives ahead of the STARTED of b is ignored, and the host then holds b open although the
  // events table makes it void on both sides. It must therefore follow the STARTED.
  task automatic run_det_reset_started_order();
    int first;
    int count;
    int started_at;
    int abandoned_at;
    int waited;
    first = spare_number();
    out_hold = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_config(5, 16'h0000);
      expect_drop(MALFORMED, T_CONFIG, 0, 1'b0);
    end
    wait_sent();
    host_cycles(40);

    count = started_count;
    starts_expected = starts_expected + 1;
    expected_start = first;
    send_simple(T_START, 4'd0, first);
    wait_sent();
    host_cycles(20);
    $display("%0.1f ns: START %0d taken with the host output held, detector reset follows", $realtime, first);
    abandon_cause = 1;
    pulse_resets(1'b0, 1'b1, 1'b0, 200.0, NONE);
    host_cycles(40);
    out_hold = 1'b0;

    // A STARTED and an ABANDONED are two words each, so one poll per host cycle sees them apart.
    started_at = NONE;
    abandoned_at = NONE;
    waited = 0;
    while ((started_at == NONE || abandoned_at == NONE) && waited < 500) begin
      @(posedge host_clk);
      if (started_at == NONE && started_count > count) started_at = started_event;
      if (abandoned_at == NONE && abandoned_det_block != NONE) abandoned_at = event_count;
      waited++;
    end
    $display("%0.1f ns: STARTED of block %0d read as event %0d, ABANDONED of block %0d as event %0d", $realtime,
             first, started_at, abandoned_det_block, abandoned_at);
    if (started_at == NONE) fail($sformatf("no STARTED for block %0d after the detector reset", first));
    if (abandoned_at == NONE) fail($sformatf("no ABANDONED for block %0d after the detector reset", first));
    else if (abandoned_det_block != first)
      fail($sformatf("ABANDONED names block %0d, the open block is %0d", abandoned_det_block, first));
    if (started_at != NONE && abandoned_at != NONE && abandoned_at < started_at)
      fail($sformatf("ABANDONED (cause 1) of block %0d read as event %0d, ahead of its STARTED (event %0d), so the host holds the abandoned block open",
                     first, abandoned_at, started_at));

    // The chip takes a new segment and completes it. A failed order check stops the phase 3 us
    // later, so this part runs only when the order is right.
    abandon_cause = 0;
    setup_chip();
    start_segment(0);
    wait_settled(0, 1'b1);
  endtask

  // RESETS ACROSS TRANSFERS
  // Each pair of rounds starts from a core reset and runs segment 0, then segment 1, with a host or
  // detector reset in mid-traffic in each. Every other host round puts the reset two to six core
  // cycles after the host's one-word packet is taken, which spans the decoder's take of the word,
  // the two writes of its DROPPED event and the event's pop. The rounds between take turns at the first byte of a burst at the
  // key port, while the burst is still written into the key FIFO, the header of a PARITY packet,
  // the end of a hold of the host output, after which queued mask words are written as fast as
  // the host reads, and the HASH_DONE of a key whose last bytes wait in the key FIFO. There the
  // offset grows by one core cycle every eighth round. The detector reset falls in the first block
  // of the segment, while entries flow from the detector FIFO into the sifter.
  localparam int CROSS_ROUNDS_HOST = 8;
  localparam int CROSS_ROUNDS_DET  = 4;
  localparam int CROSS_SPAN        = 6;

  function automatic void clear_round();
    for (int b = 0; b < 16; b++) begin
      clear_block(b);
      block_void[b] = 1'b0;
      block_lost[b] = 1'b0;
      block_bytes[b] = 0;
      key_matched[b] = 0;
      block_recon_cycles[b] = 0;
      block_hash_cycles[b] = 0;
      block_key_end[b] = 0.0;
    end
    key_log.delete();
    key_log_epoch.delete();
    key_epoch = 0;
    online_keys = 1'b1;
    online_block = 0;
    segments_run = 0;
    abandon_cause = 0;
    abandoned_det_block = NONE;
    last_hashed_block = NONE;
    lenient_from = 1 << 30;
  endfunction

  task automatic host_reset_across(int round);
    int first_key;
    int kind;
    int offset;
    int count;
    int idle;
    logic [15:0] junk;
    realtime mark;
    string what;
    first_key = NONE;
    for (int b = segment_first; b < segment_first + segment_blocks && first_key == NONE; b++)
      if (key_length(b) > 0) first_key = b;
    if (first_key == NONE) begin
      fail($sformatf("host_reset_crossings case has no key in the segment from block %0d", segment_first));
      return;
    end
    kind = (round % 2 == 0) ? 0 : 1 + (round / 2) % 4;
    offset = (kind == 0) ? 2 + (round / 2) % 5 : (round / 8) % CROSS_SPAN;

    // Away from the mask marks the stream stops once the key has started, so that the host has
    // every mask word and knows the open block when the reset falls.
    if (kind != 2 && kind != 3) begin
      while (block_bytes[first_key] < 8) @(posedge host_clk);
      det_pause = 1'b1;
      while (mask_words < det_slots / 16) @(posedge host_clk);
    end
    case (kind)
      0: begin
        while (block_bytes[first_key] < 16) @(posedge host_clk);
        junk = {4'd15, 4'd0, 8'h70 + 8'(round)};
        open_packet(4'd15, 4'd0, 8'h70 + round);
        close_urgent();
        expect_drop(MALFORMED, 15, 8'h70 + round, 1'b1);
        do @(posedge host_clk); while (!(in_transfer && host_in_data == junk));
        mark = $realtime;
        #(mark + offset * core_period - $realtime);
        what = $sformatf("a one-word packet taken at %0.1f ns", mark);
      end
      1: begin
        while (block_bytes[first_key] < 16) @(posedge host_clk);
        count = key_log.size();
        idle = 0;
        while (key_log.size() == count || idle < 3) begin
          if (key_log.size() != count) idle = 0;
          else idle = idle + 1;
          count = key_log.size();
          @(posedge host_clk);
        end
        what = "the first byte of a key burst";
      end
      2: begin
        while (!(rx_busy && rx_header[15:12] == T_PARITY && rx_body.size() < 4)) @(posedge host_clk);
        what = "a PARITY header";
      end
      3: begin
        wait_slots(1024);
        out_hold = 1'b1;
        #600.0;
        out_hold = 1'b0;
        mark = last_output_time;
        while (last_output_time == mark) @(posedge host_clk);
        what = "the first word after a 600 ns hold of the host output";
      end
      default: begin
        while (block_bytes[first_key] < key_length(first_key) - 20) @(posedge host_clk);
        key_hold = 1'b1;
        while (!block_hash_done[first_key]) @(posedge host_clk);
        what = $sformatf("HASH_DONE of block %0d with %0d bytes held", first_key,
                         key_length(first_key) - block_bytes[first_key]);
      end
    endcase
    @(posedge core_clk);
    if (kind != 0) #(offset * core_period);
    #0.3;
    $display("%0.1f ns: host reset %0d core cycles after %s", $realtime, offset, what);
    judge_host_reset((segment_first == 0) ? 8 : NONE);
    wait_settled(segment_file, 1'b0);
    host_cycles(100);
  endtask

  task automatic det_reset_across(int round);
    int sent;
    int count;
    wait_slots(1024 + 96 * round);
    @(posedge core_clk);
    #(round * core_period + 0.3);
    sent = det_slots;
    lenient_from = det_slots - 128;
    basis_enable = 1'b0;
    // a BASIS packet still on its way in meets the reset and is dropped
    expect_drop(NOT_STARTED, T_BASIS, 0, 1'b1);
    abandon_cause = 1;
    abandoned_det_block = NONE;
    count = started_count;
    $display("%0.1f ns: detector reset %0d core cycles after a core edge, %0d slots sent", $realtime, round, sent);
    pulse_resets(1'b0, 1'b1, 1'b0, 200.0, (segment_first == 0) ? 8 : spare_number());
    wait_started(count + 1);
    while (abandoned_det_block == NONE) @(posedge host_clk);
    if (abandoned_det_block != segment_first)
      fail($sformatf("ABANDONED names block %0d, the open block is %0d", abandoned_det_block, segment_first));
    if (16 * mask_words < sent - 128 || 16 * mask_words > sent + 15)
      fail($sformatf("segment %0d reported %0d mask words for %0d slots", segment_file, mask_words, sent));
    host_cycles(100);
  endtask

  task automatic run_reset_crossings(bit host);
    int rounds;
    rounds = host ? CROSS_ROUNDS_HOST : CROSS_ROUNDS_DET;
    if ($value$plusargs("cross_rounds=%d", rounds)) $display("%0d rounds", rounds);
    watchdog_ns = 1.0e6 + 2.0e5 * rounds;
    for (int round = 0; round < rounds; round++) begin
      if (round % 2 == 0) begin
        if (round > 0) begin
          check_keys();
          check_blocks();
          pulse_resets(1'b1, 1'b0, 1'b0, 200.0, NONE);
          clear_round();
        end
        setup_chip();
        start_segment(0);
      end else begin
        online_keys = 1'b1;
        online_block = 8;
        begin_segment(1);
      end
      if (host) host_reset_across(round);
      else det_reset_across(round);
    end
  endtask

  // RESULTS
  function automatic void check_keys();
    int position;
    int length;
    int index;
    position = 0;
    for (int s = 0; s < segments_run; s++) begin
      for (int b = segment_run_first[s]; b < segment_run_first[s] + int'(param[1 + segment_run_file[s]]); b++) begin
        length = key_length(b);
        if (length == 0) continue;
        if (block_abandoned[b] || block_void[b] || !block_parity1[b]) begin
          index = 0;
          while (position < key_log.size() && index < length && key_log_epoch[position] < block_end_epoch[b]
                 && key_log[position] == key_byte(b, index)) begin
            position = position + 1;
            index = index + 1;
          end
          key_matched[b] = index;
          continue;
        end
        for (index = 0; index < length; index++) begin
          if (position >= key_log.size()) begin
            fail($sformatf("key of block %0d ends after %0d of %0d bytes", b, index, length));
            return;
          end
          if (key_log[position] != key_byte(b, index)) begin
            fail($sformatf("key of block %0d byte %0d: expected %02h seen %02h", b, index, key_byte(b, index), key_log[position]));
            return;
          end
          position = position + 1;
          key_matched[b] = index + 1;
        end
      end
    end
    if (position != key_log.size()) fail($sformatf("%0d key bytes beyond the expected keys", key_log.size() - position));
  endfunction

  function automatic void check_blocks();
    string state;
    for (int s = 0; s < segments_run; s++) begin
      for (int b = segment_run_first[s]; b < segment_run_first[s] + int'(param[1 + segment_run_file[s]]); b++) begin
        state = block_void[b] ? "cleared" : block_abandoned[b] ? "abandoned" : block_failed[b] ? "verify failed"
                : block_discarded[b] ? "discarded" : block_hash_done[b] ? "hashed" : block_lost[b] ? "reset" : "open";
        $display("block %2d: outcome %0d, L2 %4d, m %4d, %-13s recon %5d, hash %5d cycles, %0d key bytes",
                 b, outcome_of(b), record(b, R_L2), record(b, R_M), state, block_recon_cycles[b], block_hash_cycles[b],
                 key_matched[b]);
        if (block_parity1[b] && !block_final(b)) fail($sformatf("block %0d did not finish", b));
      end
    end
  endfunction

  function automatic void phase_results(int phase_errors);
    realtime full_load_end;
    if (!scan_phase) begin
      check_keys();
      check_blocks();
      foreach (drop_reason[i])
        if (!drop_optional[i] && drop_seen[i] <= 0)
          fail($sformatf("no DROPPED event with reason %0d for type %0d, block %0d", drop_reason[i], drop_type[i], drop_block[i]));
      if (rx_busy) fail($sformatf("host output packet of type %0d unfinished", rx_header[15:12]));
      if (scenario == S_SEED_CHANGE && seed_stopped_block != int'(param[10])) fail("no SEED_STOPPED for the seed change");
      if (scenario == S_BACKPRESSURE && mask_drops == 0) fail("the detector FIFO never overflowed");
    end
    // A passing test prints no error count, so that the first line naming errors is a failure.
    $display("%0d key bytes, %0d slots dropped, %0d detector cycles held for bases%s",
             key_log.size(), mask_drops, det_stalls,
             (errors > phase_errors) ? $sformatf(", %0d errors", errors - phase_errors) : "");
    // a run in which every block fails verification has no hash figures
    if (scenario == S_WORKLOAD || scenario == S_HIGH_ERROR) begin
      if (max_hash_cycles > 0) $display("FIGURE hash_cycles %0d", max_hash_cycles);
      $display("FIGURE hash_columns %0d", hash_columns);
      if (max_hash_cycles > 0) $display("FIGURE hash_output_bits %0d", min_hashed_m);
      $display("FIGURE recon_cycles %0d", max_recon_cycles);
    end
    if (scenario == S_WORKLOAD) begin
      full_load_end = (det_end_time < last_recon_time) ? det_end_time : last_recon_time;
      if (full_load_end < first_key_time + 10000.0) fail("sifting, reconciliation and hashing overlap for less than 10 us");
      $display("FIGURE full_load_start_ns %0.0f", first_key_time);
      $display("FIGURE full_load_end_ns %0.0f", full_load_end);
    end
  endfunction

  // PHASES
  // Tests can be chained in one simulation (+test=NAME,NAME), each from a reset of all three
  // domains, because sign-off takes at most twelve bench runs.
  function automatic void clear_run_state();
    stop_time = 0.0;
    watchdog_ns = 2.0e6;
    scan_phase = 1'b0;
    reset_samples = 0;
    key_epoch = 0;
    abandon_cause = 0;
    segments_run = 0;
    for (int s = 0; s < 2; s++) begin
      segment_run_first[s] = 0;
      segment_run_file[s] = 0;
    end
    det_mode = DET_OFF;
    det_line = 0;
    det_lines = 0;
    det_slots = 0;
    det_stalls = 0;
    extra_lines = 0;
    det_guard = 1'b1;
    det_pause = 1'b0;
    det_done = 1'b0;
    basis_enable = 1'b0;
    mask_open = 1'b0;
    mask_words = 0;
    chip_kept = 0;
    mask_drops = 0;
    lenient_from = 1 << 30;
    tail_dropped = 1'b0;
    det_stop_at = 1 << 30;
    starve_from = 1 << 30;
    starve_to = 1 << 30;
    abandoned_det_block = NONE;
    watch_slot = 1 << 30;
    watch_time = -1.0;
    control_words.delete();
    control_lengths.delete();
    urgent_words.delete();
    urgent_lengths.delete();
    packet.delete();
    packet_position = 0;
    packet_kind = KIND_CONTROL;
    control_hold = 1'b0;
    in_transfer = 1'b0;
    basis_headers = 0;
    rx_body.delete();
    rx_busy = 1'b0;
    out_pending = 1'b0;
    key_pending = 1'b0;
    out_random = 1'b0;
    out_hold = 1'b0;
    out_pace = 0;
    out_budget = -1;
    key_random = 1'b0;
    key_hold = 1'b0;
    started_count = 0;
    starts_expected = 0;
    started_block = NONE;
    expected_start = 0;
    hash_columns = 0;
    seed_stopped_count = 0;
    seed_stopped_block = NONE;
    seed_change_block = NONE;
    max_hash_cycles = 0;
    max_recon_cycles = 0;
    min_hashed_m = 1 << 30;
    last_hashed_block = NONE;
    first_key_time = -1.0;
    last_recon_time = 0.0;
    last_hash_time = 0.0;
    drop_reason.delete();
    drop_type.delete();
    drop_block.delete();
    drop_optional.delete();
    drop_seen.delete();
    drop_epoch.delete();
    drop_first.delete();
    table_in_use_drops = 0;
    event_count = 0;
    started_event = NONE;
    recent_code.delete();
    recent_block.delete();
    recent_detail.delete();
    next_event = 0;
    replay_due = 1'b0;
    replay_allowed = 1'b1;
    replay_skip = 0;
    replay_index = 0;
    replayed = 0;
    fresh_events = 0;
    abandoned_events = 0;
    host_resets = 0;
    stale_start = NONE;
    spare_start = 32;
    reset_probe = 1'b0;
    words_taken = 0;
    key_log.delete();
    key_log_epoch.delete();
    online_keys = 1'b1;
    online_block = 0;
    for (int i = 0; i < 16; i++) begin
      clear_block(i);
      block_void[i] = 1'b0;
      block_lost[i] = 1'b0;
      block_bytes[i] = 0;
      key_matched[i] = 0;
      block_recon_cycles[i] = 0;
      block_hash_cycles[i] = 0;
      block_key_end[i] = 0.0;
    end
    for (int i = 0; i < 1024; i++) extra_det[i] = 13'd0;
    for (int i = 0; i < 64; i++) param[i] = 32'd0;
    special_block = NONE;
    a_only_block = NONE;
    rewrite_block = NONE;
    parity_hold_block = NONE;
    length_hold_block = NONE;
    parity_held = 1'b0;
    commit_b_later = 1'b0;
    b_committed = 1'b0;
    early_tag_due = 1'b0;
    early_tag_drop = NONE;
    chip_shift = 0;
    closed_events = 0;
    for (int c = 0; c < 256; c++) begin
      closed_number[c] = 1'b0;
      closed_outcome[c] = NONE;
      closed_recon_done[c] = 1'b0;
    end
  endfunction

  function automatic bit choose_scenario(string name);
    case (name)
      "workload":                    scenario = S_WORKLOAD;
      "high_error":                  scenario = S_HIGH_ERROR;
      "seed_change":                 scenario = S_SEED_CHANGE;
      "det_reset":                   scenario = S_DET_RESET;
      "host_reset":                  scenario = S_HOST_RESET;
      "all_resets":                  scenario = S_ALL_RESETS;
      "peer_order":                  scenario = S_PEER_ORDER;
      "perm_rewrite":                scenario = S_PERM_REWRITE;
      "backpressure":                scenario = S_BACKPRESSURE;
      "verify_fail":                 scenario = S_VERIFY_FAIL;
      "core_reset":                  scenario = S_CORE_RESET;
      "discard_ring":                scenario = S_DISCARD_RING;
      "perm_timing":                 scenario = S_PERM_TIMING;
      "exchange":                    scenario = S_EXCHANGE;
      "exchange_tag_after_send":     scenario = S_TAG_AFTER_SEND;
      "pipeline_three_stale_events": scenario = S_STALE_EVENTS;
      "host_reset_replay":           scenario = S_REPLAY;
      "host_reset_block_end":        scenario = S_BLOCK_END;
      "host_reset_crossings":        scenario = S_HOST_CROSSINGS;
      "det_reset_crossings":         scenario = S_DET_CROSSINGS;
      "host_reset_queue_full":       scenario = S_QUEUE_FULL;
      "tag_wait":                    scenario = S_TAG_WAIT;
      "det_reset_started_order":     scenario = S_STARTED_ORDER;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic run_phase(string name, string case_given, bit first);
    string folder;
    int phase_errors;
    phase_errors = errors;
    clear_run_state();
    test_name = name;
    if (!choose_scenario(name)) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    case_name = (case_given != "") ? case_given : (scenario == S_CORE_RESET) ? "all_resets"
                : (scenario == S_HOST_CROSSINGS) ? "host_reset" : (scenario == S_DET_CROSSINGS) ? "det_reset"
                : (scenario == S_QUEUE_FULL || scenario == S_TAG_WAIT) ? "workload"
                : (scenario == S_STARTED_ORDER) ? "exchange" : name;
    random_state = 32'h2545_f491 + 7919 * scenario;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "param.hex"}, param);
    $readmemh({folder, "det0.hex"}, det0);
    $readmemh({folder, "det1.hex"}, det1);
    $readmemh({folder, "basis0.hex"}, basis0);
    $readmemh({folder, "basis1.hex"}, basis1);
    $readmemh({folder, "mask0.hex"}, mask0);
    $readmemh({folder, "mask1.hex"}, mask1);
    $readmemh({folder, "blocks.hex"}, blocks);
    $readmemh({folder, "tables.hex"}, tables);
    $readmemh({folder, "seed.hex"}, seeds);
    if (param[0] == 32'd0 || param[1] == 32'd0) begin
      fail($sformatf("no case in %s", folder));
      return;
    end
    $display("test %s, case %s: %0d segments, blocks %0d and %0d, core period %0.3f ns",
             test_name, case_name, param[0], param[1], param[2], core_period);

    // blocks that the scenario treats specially
    for (int b = 1; b < int'(param[1]); b++)
      if (special_block == NONE && outcome_of(b) == 0) special_block = b;
    a_only_block = int'(param[14]);
    rewrite_block = int'(param[13]);

    // resets fall after time 0 so that every asynchronous reset sees an edge
    phase_start = $realtime;
    if (first) #0.5;
    rst_core_n = 1'b0;
    rst_det_n = 1'b0;
    rst_host_n = 1'b0;
    if (scenario == S_CORE_RESET) scan_shift();
    #300.0;
    rst_core_n = 1'b1;
    rst_det_n = 1'b1;
    rst_host_n = 1'b1;
    release_edge = host_edges;
    last_output_time = $realtime;

    fork
      begin
        case (scenario)
          S_DET_RESET:      run_det_reset();
          S_HOST_RESET:     run_host_reset();
          S_ALL_RESETS:     run_resets_with_core(1'b1);
          S_CORE_RESET:     run_resets_with_core(1'b0);
          S_PERM_TIMING:    run_perm_timing();
          S_EXCHANGE:       run_exchange();
          S_TAG_AFTER_SEND: run_tag_after_send();
          S_STALE_EVENTS:   run_stale_events();
          S_REPLAY:         run_replay();
          S_BLOCK_END:      run_block_end();
          S_HOST_CROSSINGS: run_reset_crossings(1'b1);
          S_DET_CROSSINGS:  run_reset_crossings(1'b0);
          S_QUEUE_FULL:     run_queue_full();
          S_TAG_WAIT:       run_tag_wait();
          S_STARTED_ORDER:  run_det_reset_started_order();
          default:          run_plain();
        endcase
        #3000.0;
      end
      @(phase_stop);
    join_any
    disable fork;
    phase_results(phase_errors);
  endtask

  // MAIN
  initial begin
    string given;
    string case_given;
    string names [$];
    real period;
    int start;
    int earlier_errors;

    if (!$value$plusargs("test=%s", given)) given = "workload";
    if (!$value$plusargs("case=%s", case_given)) case_given = "";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_half = core_period / 2.0;
    start = 0;
    for (int i = 0; i <= given.len(); i++)
      if (i == given.len() || given[i] == ",") begin
        names.push_back(given.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      earlier_errors = errors;
      run_phase(names[i], (names.size() == 1) ? case_given : "", i == 0);
      if (names.size() > 1 && errors == earlier_errors) $display("PHASE %s: pass", names[i]);
      if (names.size() > 1 && errors > earlier_errors) $display("PHASE %s: %0d errors", names[i], errors - earlier_errors);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
