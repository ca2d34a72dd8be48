// Toeplitz hash: hash-buffer slot ring, seed control, key bytes and events.
module toeplitz
  import qkd_pkg::*;
#(
  parameter int HASH_COLUMNS = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        host_stream_rst,

  // COMMAND BUS
  input  logic        cmd_valid,
  input  logic        cmd_head,
  input  logic        cmd_last,
  input  logic [3:0]  cmd_type,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  cmd_aux,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  cmd_block,
  input  logic [9:0]  cmd_index,
  input  logic [15:0] cmd_data,
  input  logic        cmd_drop,

  // EVENTS
  output logic        ev_valid,
  output logic [3:0]  ev_code,
  output logic [7:0]  ev_block,
  output logic [15:0] ev_detail,
  input  logic        ev_ready,

  // RECONCILIATION
  output logic        buf_free,
  output logic [1:0]  buf_tail,
  input  logic        buf_push,
  input  logic [7:0]  push_block,
  input  logic [11:0] push_len,
  input  logic [31:0] push_tag,
  input  logic        tag_sent,

  // HASH BUFFER PORT B
  output logic        buf_b_re,
  output logic [8:0]  buf_b_addr,
  input  logic [31:0] buf_b_rdata,

  // SEED RAM
  output logic        seed_en,
  output logic        seed_we,
  output logic [7:0]  seed_addr,
  output logic [31:0] seed_wdata,
  input  logic [31:0] seed_rdata,

  // KEY FIFO
  output logic        key_byte_valid,
  output logic [7:0]  key_byte,
  input  logic        key_byte_ready,
  input  logic [5:0]  key_rd_ptr,
  input  logic [5:0]  key_wr_ptr
);

  localparam logic [1:0] END_FAILED    = 2'd1;
  localparam logic [1:0] END_DISCARDED = 2'd2;
  localparam logic [1:0] END_ABANDONED = 2'd3;

  // SLOT RING
  logic [3:0]  slot_used;
  logic [3:0]  slot_dead;
  logic [3:0]  slot_tag_rx;
  logic [3:0]  slot_tag_open;
  logic [1:0]  last_push;
  logic [3:0]  slot_tag_ok;
  logic [3:0]  slot_m_rx;
  logic [3:0]  slot_event;   // terminal event not yet handed to the event port
  logic [1:0]  slot_end [4];
  logic [7:0]  slot_block [4];
  logic [11:0] slot_len [4];
  logic [31:0] slot_tag [4];
  logic [11:0] slot_m [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  hash_ptr;     // next slot to hash, head or the one after it
  logic        head_copied;  // a pass of the head block reached the output register

  // COMMANDS
  logic        is_tag;
  logic        is_length;
  logic        is_seed_change;
  logic        is_seed_write;
  logic        is_seed_release;
  logic        own_type;
  logic        packet_open;
  logic        own_word;
  logic        payload_word;
  logic        packet_end;
  logic [15:0] half_word;
  logic        half_load;
  logic        half_clk;
  logic [3:0]  block_match;
  logic        match_found;
  logic [1:0]  match_slot;
  logic        tag_unexpected;
  logic        tag_equal;
  logic        length_bad;
  logic        length_unexpected;
  logic        length_void;
  logic        tag_accept;
  logic        length_accept;
  logic        change_accept;
  logic        release_accept;
  logic [3:0]  drop_reason;

  // SEED
  logic        seed_stopped;
  logic        seed_pending;
  logic [7:0]  seed_block;
  logic        seed_write_ok;
  logic [7:0]  seed_write_addr;
  logic        seed_write;
  logic        hash_live;
  logic [7:0]  block_distance;
  logic        hash_reached;
  logic        seed_stop;
  logic        stop_event;

  // HASH CONTROL
  logic        block_ready;
  logic        block_issued;
  logic        front_busy;
  logic        seed_read;
  logic [7:0]  seed_read_addr;
  logic        window_shift;
  logic        window_zero;
  logic        word_load;
  logic        acc_enable;
  logic        acc_load;
  logic        copy;
  logic [7:0]  copy_block;
  logic [4:0]  copy_bytes;
  logic        copy_first;
  logic        copy_last;
  logic [15:0] copy_cycles;

  // KEY BYTES
  logic [4:0]  out_count;
  logic        out_last;
  logic        out_open;     // the output block has bytes still to come
  logic        out_started;  // a byte of the output block entered the key FIFO
  logic [7:0]  out_block;
  logic [15:0] out_cycles;
  logic        out_empty;
  logic        byte_take;
  logic        key_complete;
  logic        done_event;
  logic [15:0] done_cycles;
  logic        last_key_open;
  logic [7:0]  last_key_block;
  logic [5:0]  last_key_end;
  logic        cycles_clk;
  logic        done_clk;

  // HOST RESET
  logic        host_reset_seen;
  logic        host_reset_edge;
  logic        abandon_head;
  logic        abandon_last_event;
  logic        abandon_out_event;
  logic [7:0]  abandon_out_block;
  logic        abandon_out_clk;

  // POPS
  logic        dead_pop;
  logic        pop;

  // EVENT PORT
  logic        ev_load;
  logic        ev_next;
  logic        ev_clk;
  logic [3:0]  next_code;
  logic [7:0]  next_block;
  logic [15:0] next_detail;
  logic        take_drop;
  logic        take_done;
  logic        take_slot;
  logic        take_abandon_last;
  logic        take_abandon_out;
  logic        take_stop;
  logic        slot_event_found;
  logic [1:0]  slot_event_id;
  logic [15:0] drop_entry [4];
  logic [2:0]  drop_wr;
  logic [2:0]  drop_rd;
  logic        drop_empty;
  logic        drop_full;
  logic        drop_push;

  // COMMAND DECODE
  assign is_tag          = cmd_type == PKT_TAG;
  assign is_length       = cmd_type == PKT_LENGTH;
  assign is_seed_change  = cmd_type == PKT_SEED_CHANGE;
  assign is_seed_write   = cmd_type == PKT_SEED_WRITE;
  assign is_seed_release = cmd_type == PKT_SEED_RELEASE;
  assign own_type        = is_tag || is_length || is_seed_change || is_seed_write || is_seed_release;

  assign own_word     = cmd_valid && !cmd_drop && !host_stream_rst && (cmd_head ? own_type : packet_open);
  assign payload_word = own_word && !cmd_head;
  assign packet_end   = own_word && cmd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (host_stream_rst) begin
      packet_open <= 1'b0;
    end else if (cmd_valid) begin
      if (cmd_drop || cmd_last) begin
        packet_open <= 1'b0;
      end else if (cmd_head) begin
        packet_open <= own_type;
      end
    end
  end

  // Low half of a TAG value or of a seed word
  assign half_load = payload_word && ((is_tag && cmd_index == 10'd0) ||
                                      (is_seed_write && cmd_index >= 10'd2 && !cmd_index[0]));

  qkd_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_load),
    .scan_enable (scan_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_word <= cmd_data;
  end

  // Slot of the packet's block
  for (genvar s = 0; s < 4; s++) begin : g_match
    assign block_match[s] = slot_used[s] && slot_block[s] == cmd_block;
  end

  assign match_found = block_match != 4'd0;

  always_comb begin
    match_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (block_match[s]) begin
        match_slot = 2'(s);
      end
    end
  end

  // Acceptance
  // The peer's TAG and the host's LENGTH of a block count only once the
  // chip's own TAG of that block has been handed to the host output.
  assign tag_unexpected    = !match_found || !slot_tag_open[match_slot] || slot_tag_rx[match_slot];
  assign tag_equal         = {cmd_data, half_word} == slot_tag[match_slot];
  assign length_bad        = cmd_data != 16'd0 &&
                             (cmd_data[2:0] != 3'd0 || cmd_data < 16'd256 || cmd_data > 16'd2048);
  assign length_unexpected = !match_found || !slot_tag_open[match_slot] || slot_m_rx[match_slot];
  assign length_void       = cmd_data == 16'd0 || cmd_data > {4'd0, slot_len[match_slot]};

  assign tag_accept     = packet_end && is_tag && !tag_unexpected;
  assign length_accept  = packet_end && is_length && !length_bad && !length_unexpected;
  assign change_accept  = packet_end && is_seed_change && !seed_pending && !seed_stopped;
  assign release_accept = packet_end && is_seed_release && seed_stopped;

  always_comb begin
    drop_reason = 4'd0;
    if (is_tag && tag_unexpected) begin
      drop_reason = DROP_UNEXPECTED;
    end
    if (is_length && length_bad) begin
      drop_reason = DROP_MALFORMED;
    end else if (is_length && length_unexpected) begin
      drop_reason = DROP_UNEXPECTED;
    end
    if (is_seed_change && (seed_pending || seed_stopped)) begin
      drop_reason = DROP_IN_USE;
    end
    if (is_seed_write && !seed_write_ok) begin
      drop_reason = DROP_IN_USE;
    end
    if (is_seed_release && !seed_stopped) begin
      drop_reason = DROP_UNEXPECTED;
    end
  end

  assign drop_push = packet_end && drop_reason != 4'd0;

  // SEED WRITES
  assign seed_write = payload_word && is_seed_write && seed_write_ok &&
                      cmd_index >= 10'd3 && cmd_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_write_ok   <= 1'b0;
      seed_write_addr <= '0;
    end else begin
      if (own_word && cmd_head && is_seed_write) begin
        seed_write_ok <= seed_stopped;
      end
      if (payload_word && is_seed_write && cmd_index == 10'd1) begin
        seed_write_addr <= cmd_data[7:0];
      end else if (seed_write) begin
        seed_write_addr <= seed_write_addr + 1'b1;
      end
    end
  end

  assign seed_en    = seed_write || seed_read;
  assign seed_we    = seed_write;
  assign seed_addr  = seed_write ? seed_write_addr : seed_read_addr;
  assign seed_wdata = {cmd_data, half_word};

  // SEED CHANGE
  // The hash starts stopped for a seed load after a core reset, with no
  // SEED_STOPPED event for that first stop.
  assign hash_live      = slot_used[hash_ptr] && !slot_dead[hash_ptr];
  assign block_distance = slot_block[hash_ptr] - seed_block;
  assign hash_reached   = block_distance < 8'd128;
  assign seed_stop      = seed_pending && !front_busy && hash_live && hash_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_stopped <= 1'b1;
      seed_pending <= 1'b0;
      seed_block   <= '0;
      stop_event   <= 1'b0;
    end else begin
      if (change_accept) begin
        seed_pending <= 1'b1;
        seed_block   <= cmd_block;
      end
      if (seed_stop) begin
        seed_pending <= 1'b0;
        seed_stopped <= 1'b1;
        stop_event   <= 1'b1;
      end else if (release_accept) begin
        seed_stopped <= 1'b0;
      end
      if (take_stop) begin
        stop_event <= 1'b0;
      end
    end
  end

  // SLOT STATE
  assign buf_free = !slot_used[tail];
  assign buf_tail = tail;

  assign host_reset_edge = host_stream_rst && !host_reset_seen;
  assign abandon_head    = host_reset_edge && head_copied && out_started;
  assign dead_pop        = slot_used[head] && slot_dead[head] && !slot_event[head] && !host_reset_edge;
  assign pop             = dead_pop || (copy && copy_last);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic push_here;
    logic pop_here;
    logic match_here;
    logic        push_clk;
    logic        m_clk;
    logic [7:0]  block_store;
    logic [11:0] len_store;
    logic [31:0] tag_store;
    logic [11:0] m_store;

    assign push_here  = buf_push && tail == 2'(s);
    assign pop_here   = pop && head == 2'(s);
    assign match_here = match_slot == 2'(s);

    qkd_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (push_here),
      .scan_enable (scan_enable),
      .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
      block_store <= push_block;
      len_store   <= push_len;
      tag_store   <= push_tag;
    end

    assign slot_block[s] = block_store;
    assign slot_len[s]   = len_store;
    assign slot_tag[s]   = tag_store;

    qkd_clock_gate u_m_gate (
      .clk         (clk),
      .enable      (length_accept && match_here),
      .scan_enable (scan_enable),
      .gated_clk   (m_clk)
    );

    always_ff @(posedge m_clk) begin
      m_store <= cmd_data[11:0];
    end

    assign slot_m[s] = m_store;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_used[s]   <= 1'b0;
        slot_dead[s]   <= 1'b0;
        slot_tag_rx[s] <= 1'b0;
        slot_tag_ok[s] <= 1'b0;
        slot_m_rx[s]   <= 1'b0;
        slot_event[s]  <= 1'b0;
        slot_end[s]    <= '0;
      end else if (push_here) begin
        slot_used[s]   <= 1'b1;
        slot_dead[s]   <= 1'b0;
        slot_tag_rx[s] <= 1'b0;
        slot_tag_ok[s] <= 1'b0;
        slot_m_rx[s]   <= 1'b0;
        slot_event[s]  <= 1'b0;
      end else if (pop_here) begin
        slot_used[s] <= 1'b0;
      end else begin
        if (tag_accept && match_here) begin
          slot_tag_rx[s] <= 1'b1;
          if (!slot_dead[s] && tag_equal) begin
            slot_tag_ok[s] <= 1'b1;
          end else if (!slot_dead[s]) begin
            slot_dead[s]  <= 1'b1;
            slot_event[s] <= 1'b1;
            slot_end[s]   <= END_FAILED;
          end
        end
        if (length_accept && match_here) begin
          slot_m_rx[s] <= 1'b1;
          if (!slot_dead[s] && length_void) begin
            slot_dead[s]  <= 1'b1;
            slot_event[s] <= 1'b1;
            slot_end[s]   <= END_DISCARDED;
          end
        end
        // A host reset drops every block whose tag has not matched, also
        // one that recon pushes while the reset is still high.
        if (host_stream_rst && slot_used[s] && !slot_dead[s] && !slot_tag_ok[s]) begin
          slot_dead[s]  <= 1'b1;
          slot_event[s] <= 1'b1;
          slot_end[s]   <= END_ABANDONED;
        end
        if (abandon_head && head == 2'(s)) begin
          slot_dead[s]  <= 1'b1;
          slot_event[s] <= 1'b1;
          slot_end[s]   <= END_ABANDONED;
        end
        if (take_slot && slot_event_id == 2'(s)) begin
          slot_event[s] <= 1'b0;
        end
      end
    end
  end

  // OWN TAG SENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag_open <= '0;
      last_push     <= '0;
    end else begin
      if (buf_push) begin
        last_push           <= tail;
        slot_tag_open[tail] <= 1'b0;
      end
      if (tag_sent) begin
        slot_tag_open[last_push] <= 1'b1;
      end
    end
  end

  // RING POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head            <= '0;
      tail            <= '0;
      hash_ptr        <= '0;
      head_copied     <= 1'b0;
      host_reset_seen <= 1'b1;
    end else begin
      host_reset_seen <= host_stream_rst;
      if (buf_push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (host_reset_edge) begin
        hash_ptr <= head;
      end else if (block_issued || (dead_pop && hash_ptr == head)) begin
        hash_ptr <= hash_ptr + 1'b1;
      end
      if (host_reset_edge || (copy && copy_last)) begin
        head_copied <= 1'b0;
      end else if (copy) begin
        head_copied <= 1'b1;
      end
    end
  end

  // HASH ARRAY
  assign block_ready = hash_live && slot_tag_ok[hash_ptr] && slot_m_rx[hash_ptr] &&
                       !seed_stopped && !(seed_pending && hash_reached) && !host_stream_rst;

  toeplitz_control #(
    .COLUMNS (HASH_COLUMNS)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .abort          (host_stream_rst),
    .block_ready    (block_ready),
    .block_slot     (hash_ptr),
    .block_num      (slot_block[hash_ptr]),
    .block_rows     (slot_m[hash_ptr]),
    .block_issued   (block_issued),
    .front_busy     (front_busy),
    .out_empty      (out_empty),
    .seed_read      (seed_read),
    .seed_read_addr (seed_read_addr),
    .buf_read       (buf_b_re),
    .buf_read_addr  (buf_b_addr),
    .window_shift   (window_shift),
    .window_zero    (window_zero),
    .word_load      (word_load),
    .acc_enable     (acc_enable),
    .acc_load       (acc_load),
    .copy           (copy),
    .copy_block     (copy_block),
    .copy_bytes     (copy_bytes),
    .copy_first     (copy_first),
    .copy_last      (copy_last),
    .copy_cycles    (copy_cycles)
  );

  toeplitz_array #(
    .COLUMNS (HASH_COLUMNS)
  ) u_array (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .window_shift (window_shift),
    .window_zero  (window_zero),
    .seed_word    (seed_rdata),
    .word_load    (word_load),
    .buffer_word  (buf_b_rdata),
    .acc_enable   (acc_enable),
    .acc_load     (acc_load),
    .out_load     (copy),
    .out_shift    (byte_take),
    .out_byte     (key_byte)
  );

  // KEY BYTES
  // The last byte of a key waits while the previous HASH_DONE or ABANDONED
  // event still needs the key block and cycle registers.
  assign out_empty      = out_count == 5'd0;
  assign key_complete   = out_last && out_count == 5'd1;
  assign key_byte_valid = !out_empty && !host_stream_rst &&
                          !(key_complete && (done_event || abandon_last_event));
  assign byte_take      = key_byte_valid && key_byte_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count   <= '0;
      out_last    <= 1'b0;
      out_open    <= 1'b0;
      out_started <= 1'b0;
      out_block   <= '0;
    end else if (host_stream_rst) begin
      out_count   <= '0;
      out_open    <= 1'b0;
      out_started <= 1'b0;
    end else if (copy) begin
      out_count <= copy_bytes;
      out_last  <= copy_last;
      out_block <= copy_block;
      if (copy_first) begin
        out_open    <= 1'b1;
        out_started <= 1'b0;
      end
    end else if (byte_take) begin
      out_count   <= out_count - 1'b1;
      out_started <= 1'b1;
      if (key_complete) begin
        out_open <= 1'b0;
      end
    end
  end

  qkd_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (copy && copy_last),
    .scan_enable (scan_enable),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    out_cycles <= copy_cycles;
  end

  qkd_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (byte_take && key_complete),
    .scan_enable (scan_enable),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_cycles    <= out_cycles;
    last_key_block <= out_block;
    last_key_end   <= key_wr_ptr + 1'b1;
  end

  // LAST COMPLETE KEY
  // The key may still be in the key FIFO until the read pointer seen in the
  // core reaches the write pointer after its last byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event    <= 1'b0;
      last_key_open <= 1'b0;
    end else begin
      if (byte_take && key_complete) begin
        done_event <= 1'b1;
      end else if (take_done) begin
        done_event <= 1'b0;
      end
      if (host_reset_edge) begin
        last_key_open <= 1'b0;
      end else if (byte_take && key_complete) begin
        last_key_open <= 1'b1;
      end else if (!host_stream_rst && key_rd_ptr == last_key_end) begin
        last_key_open <= 1'b0;
      end
    end
  end

  // HOST RESET ABANDON
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_last_event <= 1'b0;
      abandon_out_event  <= 1'b0;
    end else begin
      if (host_reset_edge && last_key_open) begin
        abandon_last_event <= 1'b1;
      end else if (take_abandon_last) begin
        abandon_last_event <= 1'b0;
      end
      if (host_reset_edge && !head_copied && out_open) begin
        abandon_out_event <= 1'b1;
      end else if (take_abandon_out) begin
        abandon_out_event <= 1'b0;
      end
    end
  end

  qkd_clock_gate u_abandon_out_gate (
    .clk         (clk),
    .enable      (host_reset_edge),
    .scan_enable (scan_enable),
    .gated_clk   (abandon_out_clk)
  );

  always_ff @(posedge abandon_out_clk) begin
    abandon_out_block <= out_block;
  end

  // DROP QUEUE
  assign drop_empty = drop_wr == drop_rd;
  assign drop_full  = drop_wr == {!drop_rd[2], drop_rd[1:0]};

  for (genvar e = 0; e < 4; e++) begin : g_drop
    logic        entry_clk;
    logic [15:0] entry_store;

    qkd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (drop_push && !drop_full && drop_wr[1:0] == 2'(e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_store <= {drop_reason, cmd_type, cmd_block};
    end

    assign drop_entry[e] = entry_store;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_wr <= '0;
      drop_rd <= '0;
    end else begin
      if (drop_push && !drop_full) begin
        drop_wr <= drop_wr + 1'b1;
      end
      if (take_drop) begin
        drop_rd <= drop_rd + 1'b1;
      end
    end
  end

  // EVENT PORT
  // Terminal events of the slots are taken in ring order from the head.
  always_comb begin
    slot_event_found = 1'b0;
    slot_event_id    = head;
    for (int k = 3; k >= 0; k--) begin
      if (slot_event[2'(head + 2'(k))]) begin
        slot_event_found = 1'b1;
        slot_event_id    = 2'(head + 2'(k));
      end
    end
  end

  assign ev_load           = !ev_valid || ev_ready;
  assign take_drop         = ev_load && !drop_empty;
  assign take_done         = ev_load && drop_empty && done_event;
  assign take_slot         = ev_load && drop_empty && !done_event && slot_event_found;
  assign take_abandon_last = ev_load && drop_empty && !done_event && !slot_event_found &&
                             abandon_last_event;
  assign take_abandon_out  = ev_load && drop_empty && !done_event && !slot_event_found &&
                             !abandon_last_event && abandon_out_event;
  assign take_stop         = ev_load && drop_empty && !done_event && !slot_event_found &&
                             !abandon_last_event && !abandon_out_event && stop_event;

  always_comb begin
    next_code   = EV_SEED_STOPPED;
    next_block  = seed_block;
    next_detail = 16'd0;
    if (!drop_empty) begin
      next_code   = EV_DROPPED;
      next_block  = drop_entry[drop_rd[1:0]][7:0];
      next_detail = {drop_entry[drop_rd[1:0]][15:8], 8'd0};
    end else if (done_event) begin
      next_code   = EV_HASH_DONE;
      next_block  = last_key_block;
      next_detail = done_cycles;
    end else if (slot_event_found) begin
      next_block = slot_block[slot_event_id];
      case (slot_end[slot_event_id])
        END_FAILED: begin
          next_code = EV_VERIFY_FAILED;
        end
        END_DISCARDED: begin
          next_code   = EV_DISCARDED;
          next_detail = {4'd0, slot_len[slot_event_id]};
        end
        default: begin
          next_code   = EV_ABANDONED;
          next_detail = CAUSE_HOST_RESET;
        end
      endcase
    end else if (abandon_last_event) begin
      next_code   = EV_ABANDONED;
      next_block  = last_key_block;
      next_detail = CAUSE_HOST_RESET;
    end else if (abandon_out_event) begin
      next_code   = EV_ABANDONED;
      next_block  = abandon_out_block;
      next_detail = CAUSE_HOST_RESET;
    end
  end

  assign ev_next = take_drop || take_done || take_slot || take_abandon_last ||
                   take_abandon_out || take_stop;

  qkd_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (ev_next),
    .scan_enable (scan_enable),
    .gated_clk   (ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    ev_code   <= next_code;
    ev_block  <= next_block;
    ev_detail <= next_detail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (ev_load) begin
      ev_valid <= ev_next;
    end
  end

endmodule
