// Reconciliation of one block at a time, from the pass-1 parities to the hash-buffer push.
module recon
  import qkd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        host_stream_rst,

  // COMMAND BUS
  input  logic        cmd_valid,
  input  logic        cmd_head,
  input  logic        cmd_last,
  input  logic [3:0]  cmd_type,
  input  logic [3:0]  cmd_aux,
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

  // PACKETS
  output logic        pkt_valid,
  output logic [15:0] pkt_data,
  output logic        pkt_last,
  input  logic        pkt_ready,

  input  logic [31:0] verify_key,

  // SLOTS
  output logic        free_slot_valid,
  output logic [1:0]  free_slot,
  input  logic        slot_take,
  input  logic        block_done,
  input  logic [1:0]  block_slot,
  input  logic [7:0]  block_num,
  input  logic        slot_return,
  input  logic [1:0]  slot_return_id,

  // KEY BANKS
  output logic [3:0]  bank_en,
  output logic        bank_we,
  output logic [31:0] bank_addr,
  output logic [63:0] bank_wdata,
  input  logic        bank_grant,
  input  logic [63:0] bank_rdata,

  // INDEX TABLES
  output logic [7:0]  perm_block,
  output logic        perm_start,
  input  logic        perm_ready,
  output logic        tbl_re,
  output logic [9:0]  tbl_addr,
  input  logic [47:0] tbl_rdata,

  // HASH BUFFER AND TOEPLITZ
  input  logic        buf_free,
  input  logic [1:0]  buf_tail,
  output logic        buf_a_we,
  output logic [8:0]  buf_a_addr,
  output logic [31:0] buf_a_wdata,
  output logic        buf_push,
  output logic        tag_sent,     // own TAG packet handed to the host output
  output logic [7:0]  push_block,
  output logic [11:0] push_len,
  output logic [31:0] push_tag
);

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_READ,
    ST_PAR_SEND,
    ST_PAR_WAIT,
    ST_REREAD,
    ST_REREAD_END,
    ST_SYN_SEND,
    ST_SYN_WAIT,
    ST_SWEEP,
    ST_SWEEP_END,
    ST_PERM_WAIT,
    ST_GATHER,
    ST_ALIGN,
    ST_FILL_WAIT,
    ST_FINAL,
    ST_FINAL_END,
    ST_PUSH,
    ST_TAG_SEND,
    ST_DONE_EVENT,
    ST_ABANDON
  } state_t;

  state_t      state;
  logic        pass2;
  logic [3:0]  pass_aux;
  logic [1:0]  current_slot;
  logic [7:0]  current_block;
  logic        abandon;
  logic        unpushed;

  assign pass_aux = pass2 ? 4'd2 : 4'd1;
  assign unpushed = state inside {ST_READ, ST_PAR_SEND, ST_PAR_WAIT, ST_REREAD, ST_REREAD_END,
                                  ST_SYN_SEND, ST_SYN_WAIT, ST_SWEEP, ST_SWEEP_END, ST_PERM_WAIT,
                                  ST_GATHER, ST_ALIGN, ST_FILL_WAIT, ST_FINAL, ST_FINAL_END, ST_PUSH};

  // SLOT OWNERSHIP
  // After reset slot 3 is the scratch slot and slots 0 to 2 are offered to the sifter.
  logic [1:0]  scratch;
  logic [3:0]  slot_free;
  logic [3:0]  free_set;
  logic [3:0]  free_clear;
  logic [1:0]  queue_slot [2];
  logic [7:0]  queue_num  [2];
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  abandon_count;
  logic [1:0]  abandon_index;
  logic [7:0]  abandon_num [4];
  logic [7:0]  abandon_list [4];
  logic        abandon_sent;
  logic        abandon_done;    // block completed while the abandons are queued
  logic [2:0]  abandon_left;

  assign free_slot_valid = slot_free != 4'd0;
  assign free_slot       = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : slot_free[2] ? 2'd2 : 2'd3;

  always_comb begin
    free_set   = 4'd0;
    free_clear = 4'd0;
    if (slot_take && free_slot_valid) begin
      free_clear[free_slot] = 1'b1;
    end
    if (slot_return) begin
      free_set[slot_return_id] = 1'b1;
    end
    if (state == ST_PUSH && !host_stream_rst) begin
      free_set[scratch] = 1'b1;
    end
    if (abandon) begin
      if (unpushed) begin
        free_set[current_slot] = 1'b1;
      end
      for (int q = 0; q < 2; q++) begin
        if (queue_count > q[1:0]) begin
          free_set[queue_slot[q]] = 1'b1;
        end
      end
    end
    if ((abandon || state == ST_ABANDON) && block_done) begin
      free_set[block_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch       <= 2'd3;
      slot_free     <= 4'b0111;
      queue_count   <= 2'd0;
      queue_slot[0] <= 2'd0;
      queue_slot[1] <= 2'd0;
      queue_num[0]  <= 8'd0;
      queue_num[1]  <= 8'd0;
    end else begin
      slot_free <= (slot_free & ~free_clear) | free_set;
      if (state == ST_PUSH && !host_stream_rst) begin
        scratch <= current_slot;
      end
      if (abandon) begin
        queue_count <= 2'd0;
      end else if (queue_pop) begin
        queue_slot[0] <= block_done && queue_count == 2'd1 ? block_slot : queue_slot[1];
        queue_num[0]  <= block_done && queue_count == 2'd1 ? block_num : queue_num[1];
        queue_count   <= queue_count - 2'd1 + {1'b0, block_done};
      end else if (block_done && state != ST_ABANDON) begin
        queue_slot[queue_count[0]] <= block_slot;
        queue_num[queue_count[0]]  <= block_num;
        queue_count                <= queue_count + 2'd1;
      end
    end
  end

  // EVENT QUEUE
  // Dropped packets are reported at once; the state machine waits for room for its own events.
  logic [27:0] ev_fifo [4];
  logic [2:0]  ev_count;
  logic [1:0]  ev_rd;
  logic [1:0]  ev_wr;
  logic        ev_pop;
  logic        rx_event;
  logic [27:0] rx_event_data;
  logic        fsm_event;
  logic [27:0] fsm_event_data;
  logic        fsm_event_ok;
  logic        ev_push;
  logic [27:0] ev_push_data;

  assign ev_pop       = ev_valid && ev_ready;
  assign fsm_event_ok = !rx_event && (ev_count < 3'd4 || ev_pop);
  assign ev_push      = (rx_event || fsm_event) && (ev_count < 3'd4 || ev_pop);
  assign ev_push_data = rx_event ? rx_event_data : fsm_event_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_count <= 3'd0;
      ev_rd    <= 2'd0;
      ev_wr    <= 2'd0;
    end else begin
      ev_count <= ev_count + {2'd0, ev_push} - {2'd0, ev_pop};
      if (ev_pop) begin
        ev_rd <= ev_rd + 2'd1;
      end
      if (ev_push) begin
        ev_wr <= ev_wr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_push) begin
      ev_fifo[ev_wr] <= ev_push_data;
    end
  end

  assign ev_valid  = ev_count != 3'd0;
  assign ev_code   = ev_fifo[ev_rd][27:24];
  assign ev_block  = ev_fifo[ev_rd][23:16];
  assign ev_detail = ev_fifo[ev_rd][15:0];

  // BLOCK SIZES
  logic [9:0]  nd;            // differing groups of the current pass
  logic [7:0]  nd_words;
  logic [11:0] l1;
  logic [12:0] v_len;
  logic [9:0]  nb2;
  logic [6:0]  nl2;
  logic [11:0] l2;

  assign nd_words = 8'((nd + 10'd3) >> 2);
  assign nb2      = v_len[12:3];
  assign nl2      = 7'((nb2 + 10'd7) >> 3);
  assign l2       = ({2'd0, nb2} << 3) - {2'd0, nb2} - ({2'd0, nd} << 1) - {2'd0, nd};

  // PARITY REGISTER
  // Group b of the current pass is bit b. Lines and packet words pass through the low end,
  // so every access is a shift or rotation instead of a wide multiplexer.
  logic [511:0] parities;
  logic         shift_in8;
  logic [7:0]   shift_byte;
  logic         rotate8;
  logic         rotate16;
  logic [15:0]  rotate_xor;
  logic         parity_clk;
  logic [6:0]   parity_fill;

  qkd_clock_gate u_par_gate (
    .clk         (clk),
    .enable      (shift_in8 || rotate8 || rotate16),
    .scan_enable (scan_enable),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (rotate16) begin
      parities <= {parities[15:0] ^ rotate_xor, parities[511:16]};
    end else if (rotate8) begin
      parities <= {parities[7:0], parities[511:8]};
    end else begin
      parities <= {shift_byte, parities[511:8]};
    end
  end

  // COMMAND RECEIVE
  logic        await_par;
  logic        await_syn;
  logic        rx_par;
  logic        rx_syn;
  logic        head_ok;
  logic        body_ok;
  logic        block_match;
  logic        peer_parity_word;
  logic        syn_count_word;
  logic        syn_body_word;
  logic        syn_count_bad;
  logic [15:0] peer_mask;

  assign head_ok          = cmd_valid && cmd_head && !cmd_drop;
  assign body_ok          = cmd_valid && !cmd_head && !cmd_drop;
  assign block_match      = cmd_aux == pass_aux && cmd_block == current_block;
  assign peer_parity_word = body_ok && rx_par;
  assign syn_count_word   = body_ok && rx_syn && cmd_index == 10'd0;
  assign syn_body_word    = body_ok && rx_syn && cmd_index != 10'd0;
  assign syn_count_bad    = syn_count_word && cmd_data != {6'd0, nd};

  // Peer parities of groups nb2 to 511 are ignored in pass 2.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      peer_mask[t] = !pass2 || {1'b0, cmd_index[4:0], t[3:0]} < nb2;
    end
  end

  always_comb begin
    rx_event      = 1'b0;
    rx_event_data = {EV_DROPPED, cmd_block, DROP_UNEXPECTED, cmd_type, 8'h00};
    if (head_ok && cmd_type == PKT_PARITY && !(await_par && block_match)) begin
      rx_event = 1'b1;
    end
    if (head_ok && cmd_type == PKT_SYNDROME && !(await_syn && block_match)) begin
      rx_event = 1'b1;
    end
    if (syn_count_bad) begin
      rx_event      = 1'b1;
      rx_event_data = {EV_DROPPED, cmd_block, DROP_MALFORMED, cmd_type, 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_par <= 1'b0;
      await_syn <= 1'b0;
      rx_par    <= 1'b0;
      rx_syn    <= 1'b0;
    end else if (abandon || host_stream_rst) begin
      await_par <= 1'b0;
      await_syn <= 1'b0;
      rx_par    <= 1'b0;
      rx_syn    <= 1'b0;
    end else begin
      if (head_ok) begin
        rx_par <= cmd_type == PKT_PARITY && await_par && block_match;
        rx_syn <= cmd_type == PKT_SYNDROME && await_syn && block_match;
      end
      if (cmd_valid && cmd_drop) begin
        rx_par <= 1'b0;
        rx_syn <= 1'b0;
      end
      if (peer_parity_word && cmd_last) begin
        rx_par    <= 1'b0;
        await_par <= 1'b0;
      end
      if (syn_count_bad) begin
        rx_syn <= 1'b0;
      end else if ((syn_count_word || syn_body_word) && cmd_last) begin
        rx_syn    <= 1'b0;
        await_syn <= 1'b0;
      end
      if (state == ST_PAR_SEND && pkt_valid && pkt_ready && pkt_last) begin
        await_par <= 1'b1;
      end
      if (state == ST_SYN_SEND && pkt_valid && pkt_ready && pkt_last) begin
        await_syn <= 1'b1;
      end
    end
  end

  // LINE READS
  // A line read taken in cycle t is in the bank capture flops in cycle t+3.
  logic [6:0]  scan;
  logic        scan_end;
  logic        line_req;
  logic        line_taken;
  logic        scan_step;
  logic [3:0]  line_entries;
  logic        reread_gap;
  logic        read_spacing;
  logic [2:0]  read_valid;
  logic [5:0]  read_line [3];
  logic [7:0]  read_differ [3];
  logic [63:0] line_data;
  logic        read_idle;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      for (int b = 0; b < 4; b++) begin
        line_data[4*t+b] = bank_rdata[16*b+t];
      end
    end
    line_entries = 4'd0;
    for (int g = 0; g < 8; g++) begin
      line_entries = line_entries + {3'd0, parities[g]};
    end
  end

  assign read_idle = read_valid == 3'd0;
  assign scan_end  = state == ST_FINAL ? scan >= nl2 : scan[6];

  // ENTRY BUFFER
  // Syndrome RAM words 0 to nd_words-1 are streamed through four words of buffer, for the
  // SYNDROME packet and for the sweeps. Lines are only issued once their entries are in.
  logic [15:0] entry_buf [4];
  logic [63:0] entry_flat;
  logic [7:0]  words_asked;
  logic [7:0]  words_in;
  logic [9:0]  entries_used;
  logic [9:0]  entries_held;
  logic        entry_clear;
  logic        fetch_allow;
  logic        fetch_req;
  logic [2:0]  fetch_pipe;
  logic        entries_ok;
  logic [15:0] half_entries;
  logic [2:0]  half_used;
  logic        entry_clk;

  assign entry_flat  = {entry_buf[3], entry_buf[2], entry_buf[1], entry_buf[0]};
  assign fetch_allow = state inside {ST_SYN_SEND, ST_SWEEP, ST_FINAL};
  assign fetch_req   = fetch_allow && words_asked < nd_words && (words_asked - entries_used[9:2]) < 8'd4;
  assign entries_ok  = (entries_held + {6'd0, line_entries}) <= {words_in, 2'b00};

  always_comb begin
    logic [3:0] nibble;
    for (int i = 0; i < 4; i++) begin
      nibble                  = entries_used[3:0] + i[3:0];
      half_entries[4*i +: 4] = entry_flat[{nibble, 2'b00} +: 4];
    end
  end

  qkd_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_pipe[2]),
    .scan_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  // line read request and scan step, by state
  always_comb begin
    line_req  = 1'b0;
    scan_step = 1'b0;
    case (state)
      ST_READ: begin
        line_req  = !scan[6];
        scan_step = line_taken;
      end
      ST_REREAD: begin
        line_req  = !scan[6] && !reread_gap && parities[7:0] != 8'd0;
        scan_step = !scan[6] && !reread_gap && (parities[7:0] == 8'd0 || line_taken);
      end
      ST_SWEEP,
      ST_FINAL: begin
        line_req  = !scan_end && !read_spacing && entries_ok;
        scan_step = line_taken;
      end
      default: begin
        line_req  = 1'b0;
        scan_step = 1'b0;
      end
    endcase
  end

  // PENDING LINE WRITE
  logic        line_pending;
  logic [63:0] pending_line;
  logic [6:0]  wr_line;
  logic [1:0]  dst_slot;
  logic        line_written;
  logic        pending_load;
  logic [63:0] pending_next;

  assign line_written = line_pending && bank_grant;

  // BANK REQUESTS
  // A pending line write goes first; reads hold while the sifter owns the banks.
  logic [3:0]  gather_en;
  logic [31:0] gather_addr;
  logic        gather_issue_ok;

  assign gather_issue_ok = !line_pending && bank_grant && state == ST_GATHER;
  assign line_taken      = !line_pending && line_req && bank_grant;

  always_comb begin
    bank_wdata = pending_line;
    if (line_pending) begin
      bank_en   = 4'hf;
      bank_we   = 1'b1;
      bank_addr = {4{dst_slot, wr_line[5:0]}};
    end else if (state == ST_GATHER) begin
      bank_en   = gather_en;
      bank_we   = 1'b0;
      bank_addr = gather_addr;
    end else begin
      bank_en   = line_req ? 4'hf : 4'h0;
      bank_we   = 1'b0;
      bank_addr = {4{current_slot, scan[5:0]}};
    end
  end

  // SYNDROMES OF DIFFERING GROUPS
  logic        syn_clear;
  logic        syn_line;
  logic        syn_flush;
  logic        syn_wr;
  logic [15:0] syn_wr_data;
  logic [6:0]  syn_wr_addr;
  logic [9:0]  syn_entries;
  logic        syn_busy;

  assign syn_line  = read_valid[2] && state inside {ST_REREAD, ST_REREAD_END};
  assign syn_flush = state == ST_REREAD_END && read_idle;

  recon_syndrome u_syndrome (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .clear       (syn_clear),
    .line_valid  (syn_line),
    .line        (line_data),
    .differ      (read_differ[2]),
    .flush       (syn_flush),
    .wr_valid    (syn_wr),
    .wr_data     (syn_wr_data),
    .wr_addr     (syn_wr_addr),
    .entries     (syn_entries),
    .busy        (syn_busy)
  );

  // PEER SYNDROME FOLD
  // Fold reads go out on even cycles and their writes three cycles later on odd ones, so a
  // peer word every second cycle never meets its own traffic.
  logic        phase;
  logic        fold_pend;
  logic [6:0]  fold_addr;
  logic [15:0] fold_word;
  logic        fold_read;
  logic [2:0]  fold_pipe;
  logic [6:0]  fold_addr_pipe [3];
  logic [15:0] fold_word_pipe [3];
  logic        fold_idle;

  assign fold_read = fold_pend && !phase;
  assign fold_idle = !fold_pend && fold_pipe == 3'd0;

  // SYNDROME RAM
  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [15:0] sram_wdata;
  logic [15:0] sram_rdata;

  always_comb begin
    sram_en    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = {1'b0, words_asked[6:0]};
    sram_wdata = syn_wr_data;
    if (syn_wr) begin
      sram_en   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = {1'b0, syn_wr_addr};
    end else if (fold_pipe[2]) begin
      sram_en    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = {1'b0, fold_addr_pipe[2]};
      sram_wdata = sram_rdata ^ fold_word_pipe[2];
    end else if (fold_read) begin
      sram_en   = 1'b1;
      sram_addr = {1'b0, fold_addr};
    end else if (fetch_req) begin
      sram_en = 1'b1;
    end
  end

  syndrome_ram u_syndrome_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .en          (sram_en),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata)
  );

  always_ff @(posedge entry_clk) begin
    entry_buf[words_in[1:0]] <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 1'b0;
      fold_pend <= 1'b0;
      fold_addr <= 7'd0;
      fold_word <= 16'd0;
      fold_pipe <= 3'd0;
      fetch_pipe <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        fold_addr_pipe[s] <= 7'd0;
        fold_word_pipe[s] <= 16'd0;
      end
    end else begin
      phase             <= !phase;
      fold_pipe         <= {fold_pipe[1:0], fold_read && !abandon};
      fold_addr_pipe[0] <= fold_addr;
      fold_word_pipe[0] <= fold_word;
      for (int s = 1; s < 3; s++) begin
        fold_addr_pipe[s] <= fold_addr_pipe[s-1];
        fold_word_pipe[s] <= fold_word_pipe[s-1];
      end
      fetch_pipe <= {fetch_pipe[1:0], fetch_req && !syn_wr && !fold_pipe[2] && !fold_read && !entry_clear};
      if (abandon) begin
        fold_pend <= 1'b0;
        fold_pipe <= 3'd0;
        fetch_pipe <= 3'd0;
      end else if (syn_body_word) begin
        fold_pend <= 1'b1;
        fold_addr <= 7'(cmd_index - 10'd1);
        fold_word <= cmd_data;
      end else if (fold_read) begin
        fold_pend <= 1'b0;
      end
    end
  end

  // SWEEPS
  logic        sweep_clear;
  logic        sweep_half;
  logic [31:0] sweep_data;
  logic [3:0]  sweep_differ;
  logic [3:0]  sweep_keep;
  logic        sweep_flush;
  logic        sweep_word_valid;
  logic [31:0] sweep_word;
  logic        sweep_busy;
  logic        upper_valid;
  logic [3:0]  upper_differ;
  logic [3:0]  upper_keep;
  logic [7:0]  line_keep;

  // Groups at or beyond nb2 do not exist in pass 2.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      line_keep[g] = !pass2 || {1'b0, read_line[2], g[2:0]} < nb2;
    end
  end

  always_comb begin
    sweep_half   = 1'b0;
    sweep_data   = line_data[31:0];
    sweep_differ = read_differ[2][3:0];
    sweep_keep   = line_keep[3:0];
    if (state inside {ST_SWEEP, ST_FINAL}) begin
      if (upper_valid) begin
        sweep_half   = 1'b1;
        sweep_data   = line_data[63:32];
        sweep_differ = upper_differ;
        sweep_keep   = upper_keep;
      end else if (read_valid[2]) begin
        sweep_half = 1'b1;
      end
    end
    half_used = 3'd0;
    for (int g = 0; g < 4; g++) begin
      half_used = half_used + {2'd0, sweep_differ[g]};
    end
  end

  assign sweep_flush = state inside {ST_SWEEP_END, ST_FINAL_END};

  recon_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .clear       (sweep_clear),
    .half_valid  (sweep_half),
    .half        (sweep_data),
    .differ      (sweep_differ),
    .keep        (sweep_keep),
    .entries     (half_entries),
    .flush       (sweep_flush),
    .word_valid  (sweep_word_valid),
    .word        (sweep_word),
    .busy        (sweep_busy)
  );

  // GATHER
  logic        gather_start;
  logic        gather_bits_valid;
  logic [3:0]  gather_bits;
  logic [2:0]  gather_bits_count;
  logic        gather_done;

  recon_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (gather_start),
    .limit       (l1),
    .src_slot    (scratch),
    .tbl_re      (tbl_re),
    .tbl_addr    (tbl_addr),
    .tbl_rdata   (tbl_rdata),
    .issue_ok    (gather_issue_ok),
    .rd_en       (gather_en),
    .rd_addr     (gather_addr),
    .bank_rdata  (bank_rdata),
    .bits_valid  (gather_bits_valid),
    .bits        (gather_bits),
    .bits_count  (gather_bits_count),
    .done        (gather_done)
  );

  assign perm_block = current_block;

  // LINE ASSEMBLY
  // Pass-1 sweep words pair up into lines for the scratch slot; gathered bits fill lines
  // of the block's own slot. Each finished gather line also gives eight pass-2 parities.
  logic [63:0] line_acc;
  logic [6:0]  line_count;
  logic [67:0] line_ext;
  logic [6:0]  line_total;
  logic [7:0]  pending_parity;
  logic [7:0]  part_mask;
  logic        gather_flush;
  logic        line_acc_clk;
  logic        line_acc_write;
  logic [63:0] line_acc_next;

  assign line_ext     = {4'd0, line_acc} | ({64'd0, gather_bits} << line_count[5:0]);
  assign line_total   = line_count + {4'd0, gather_bits_count};
  assign gather_flush = state == ST_GATHER && gather_done && !line_pending && line_count != 7'd0;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      part_mask[g]   = !gather_flush || g[6:0] < {3'd0, line_count[6:3]};
      pending_parity[g] = ^pending_next[8*g +: 8] && part_mask[g];
    end
  end

  always_comb begin
    pending_load = 1'b0;
    pending_next = line_ext[63:0];
    line_acc_write = 1'b0;
    line_acc_next  = line_ext[63:0];
    if (state == ST_SWEEP || state == ST_SWEEP_END) begin
      if (sweep_word_valid && line_count != 7'd0) begin
        pending_load = 1'b1;
        pending_next = {sweep_word, line_acc[31:0]};
      end else if (sweep_word_valid) begin
        line_acc_write = 1'b1;
        line_acc_next  = {32'd0, sweep_word};
      end else if (state == ST_SWEEP_END && !sweep_busy && line_count != 7'd0 && !line_pending) begin
        pending_load = 1'b1;
        pending_next = line_acc;
      end
    end else if (state == ST_GATHER) begin
      if (gather_bits_valid) begin
        line_acc_write = 1'b1;
        if (line_total[6]) begin
          pending_load = 1'b1;
          line_acc_next  = {60'd0, line_ext[67:64]};
        end
      end else if (gather_flush) begin
        pending_load = 1'b1;
        pending_next = line_acc;
      end
    end
    // The gather ORs into the line, so a line that leaves also leaves the register clear.
    if (pending_load && !(state == ST_GATHER && gather_bits_valid)) begin
      line_acc_write = 1'b1;
      line_acc_next  = 64'd0;
    end
  end

  qkd_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (line_acc_write),
    .scan_enable (scan_enable),
    .gated_clk   (line_acc_clk)
  );

  always_ff @(posedge line_acc_clk) begin
    line_acc <= line_acc_next;
  end

  logic pending_clk;

  qkd_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (pending_load),
    .scan_enable (scan_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_line <= pending_next;
  end

  // PACKET OUTPUT
  logic [7:0]  pkt_count;
  logic        pkt_load;
  logic        pkt_take;
  logic        pkt_sent;
  logic        syn_word_ready;
  logic        pkt_src_valid;
  logic [15:0] pkt_src_data;
  logic        pkt_src_last;
  logic [31:0] tag;

  assign pkt_load       = !pkt_valid || pkt_ready;
  assign pkt_take       = pkt_load && pkt_src_valid && !(pkt_valid && pkt_last);
  assign pkt_sent       = pkt_valid && pkt_ready && pkt_last;
  assign syn_word_ready = words_in > entries_used[9:2];

  // PARITY REGISTER CONTROL
  logic [7:0] read_parity;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      read_parity[g] = ^line_data[8*g +: 8];
    end
    shift_in8   = 1'b0;
    shift_byte  = 8'd0;
    rotate8  = 1'b0;
    rotate16 = 1'b0;
    rotate_xor = 16'd0;
    if (state == ST_READ && read_valid[2]) begin
      shift_in8  = 1'b1;
      shift_byte = read_parity;
    end
    if (state == ST_GATHER && pending_load) begin
      shift_in8  = 1'b1;
      shift_byte = pending_parity;
    end
    if (state == ST_ALIGN && !parity_fill[6]) begin
      shift_in8 = 1'b1;
    end
    if (state inside {ST_REREAD, ST_SWEEP, ST_FINAL} && scan_step) begin
      rotate8 = 1'b1;
    end
    if (peer_parity_word) begin
      rotate16 = 1'b1;
      rotate_xor = cmd_data & peer_mask;
    end
    if (state == ST_PAR_SEND && pkt_take && pkt_count != 8'd0) begin
      rotate16 = 1'b1;
    end
  end

  always_comb begin
    pkt_src_valid = 1'b0;
    pkt_src_data  = 16'd0;
    pkt_src_last  = 1'b0;
    case (state)
      ST_PAR_SEND: begin
        pkt_src_valid = pkt_count <= 8'd32;
        pkt_src_data  = pkt_count == 8'd0 ? {PKT_PARITY, pass_aux, current_block} : parities[15:0];
        pkt_src_last  = pkt_count == 8'd32;
      end
      ST_SYN_SEND: begin
        if (pkt_count == 8'd0) begin
          pkt_src_valid = 1'b1;
          pkt_src_data  = {PKT_SYNDROME, pass_aux, current_block};
        end else if (pkt_count == 8'd1) begin
          pkt_src_valid = 1'b1;
          pkt_src_data  = {6'd0, nd};
          pkt_src_last  = nd_words == 8'd0;
        end else begin
          pkt_src_valid = syn_word_ready && entries_used[9:2] < nd_words;
          pkt_src_data  = entry_buf[entries_used[3:2]];
          pkt_src_last  = entries_used[9:2] == nd_words - 8'd1;
        end
      end
      ST_TAG_SEND: begin
        pkt_src_valid = pkt_count <= 8'd3;
        pkt_src_last  = pkt_count == 8'd3;
        case (pkt_count[1:0])
          2'd0:    pkt_src_data = {PKT_TAG, 4'd0, current_block};
          2'd1:    pkt_src_data = {4'd0, l2};
          2'd2:    pkt_src_data = tag[15:0];
          default: pkt_src_data = tag[31:16];
        endcase
      end
      default: begin
        pkt_src_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_data  <= 16'd0;
      pkt_last  <= 1'b0;
      pkt_count <= 8'd0;
    end else if (abandon || host_stream_rst) begin
      pkt_valid <= 1'b0;
      pkt_last  <= 1'b0;
      pkt_count <= 8'd0;
    end else begin
      if (pkt_load) begin
        pkt_valid <= pkt_take;
        pkt_data  <= pkt_src_data;
        pkt_last  <= pkt_src_last;
      end
      if (pkt_take) begin
        pkt_count <= pkt_count + 8'd1;
      end
      if (pkt_sent) begin
        pkt_count <= 8'd0;
      end
    end
  end

  // HASH BUFFER PORT A AND TAG
  logic [7:0] fill_ptr;
  logic       fill_allow;
  logic       fill_write;
  logic       final_word;
  logic [6:0] word_ptr;
  logic       tag_start;

  assign final_word = state inside {ST_FINAL, ST_FINAL_END} && sweep_word_valid;
  assign fill_write = fill_allow && buf_free && !fill_ptr[7] && !(state inside {ST_FINAL, ST_FINAL_END});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_a_we    <= 1'b0;
      buf_a_addr  <= 9'd0;
      buf_a_wdata <= 32'd0;
      word_ptr    <= 7'd0;
      fill_ptr    <= 8'd0;
    end else begin
      buf_a_we <= (final_word || fill_write) && !abandon;
      if (final_word) begin
        buf_a_addr  <= {buf_tail, word_ptr};
        buf_a_wdata <= sweep_word;
        word_ptr    <= word_ptr + 7'd1;
      end else if (fill_write) begin
        buf_a_addr  <= {buf_tail, fill_ptr[6:0]};
        buf_a_wdata <= 32'd0;
        fill_ptr    <= fill_ptr + 8'd1;
      end
      if (state == ST_IDLE) begin
        fill_ptr <= 8'd0;
        word_ptr <= 7'd0;
      end
    end
  end

  logic tag_feed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_feed <= 1'b0;
    end else begin
      tag_feed <= final_word && !abandon;
    end
  end

  recon_tag u_tag (
    .clk         (clk),
    .scan_enable (scan_enable),
    .start       (tag_start),
    .key         (verify_key),
    .word_valid  (tag_feed),
    .word        (buf_a_wdata),
    .tag         (tag)
  );

  assign buf_push   = state == ST_PUSH && !host_stream_rst;
  assign tag_sent   = state == ST_TAG_SEND && pkt_sent;
  assign push_block = current_block;
  assign push_len   = l2;
  assign push_tag   = tag;

  // CYCLE COUNT
  // Waits for the peer, for a permutation and for a buffer slot are left out.
  logic [15:0] cycles;
  logic        counting;

  assign counting = unpushed && state != ST_PUSH &&
                    !(state inside {ST_PAR_WAIT, ST_SYN_WAIT}) &&
                    !(state == ST_PERM_WAIT && !perm_ready) &&
                    !(state == ST_FILL_WAIT && !buf_free);

  // MAIN SEQUENCE
  assign abandon = host_stream_rst && state != ST_ABANDON &&
                   (unpushed || queue_count != 2'd0 || state inside {ST_TAG_SEND, ST_DONE_EVENT});
  assign queue_pop = state == ST_IDLE && queue_count != 2'd0 && !host_stream_rst;

  // ABANDON LIST
  // A block that completes from the reset's first cycle until the last ABANDONED is queued
  // joins the list, so that it is never reconciled after the reset. The slots hold at most
  // three blocks at the reset, and four entries leave one spare.
  assign abandon_done = block_done && state == ST_ABANDON;
  assign abandon_left = abandon_count - 3'(abandon_sent) + 3'(abandon_done);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      abandon_list[a] = block_num;
    end
    if (unpushed) begin
      abandon_list[0] = current_block;
    end
    for (int q = 0; q < 2; q++) begin
      if (queue_count > q[1:0]) begin
        abandon_list[q + (unpushed ? 1 : 0)] = queue_num[q];
      end
    end
  end

  always_comb begin
    syn_clear      = 1'b0;
    sweep_clear    = 1'b0;
    entry_clear     = 1'b0;
    gather_start      = 1'b0;
    perm_start     = 1'b0;
    tag_start      = 1'b0;
    fsm_event      = 1'b0;
    fsm_event_data = {EV_RECON_DONE, current_block, cycles};
    abandon_sent        = 1'b0;
    case (state)
      ST_PAR_WAIT: begin
        syn_clear = !await_par;
      end
      ST_REREAD_END: begin
        entry_clear = read_idle && !syn_busy;
      end
      ST_SYN_WAIT: begin
        sweep_clear = !await_syn && fold_idle && !pass2;
        entry_clear  = sweep_clear;
      end
      ST_PERM_WAIT: begin
        perm_start = perm_ready;
        gather_start  = perm_ready;
      end
      ST_FILL_WAIT: begin
        sweep_clear = buf_free && fill_ptr[7];
        entry_clear  = sweep_clear;
        tag_start   = sweep_clear;
      end
      ST_DONE_EVENT: begin
        fsm_event = 1'b1;
      end
      ST_ABANDON: begin
        fsm_event      = abandon_count != 3'd0;
        fsm_event_data = {EV_ABANDONED, abandon_num[abandon_index], CAUSE_HOST_RESET};
        abandon_sent        = fsm_event && fsm_event_ok;
      end
      default: begin
        fsm_event = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      pass2        <= 1'b0;
      current_slot     <= 2'd0;
      current_block    <= 8'd0;
      scan         <= 7'd0;
      reread_gap   <= 1'b0;
      read_spacing <= 1'b0;
      read_valid     <= 3'd0;
      upper_valid     <= 1'b0;
      upper_differ    <= 4'd0;
      upper_keep      <= 4'd0;
      nd           <= 10'd0;
      l1           <= 12'd0;
      v_len        <= 13'd0;
      words_asked       <= 8'd0;
      words_in       <= 8'd0;
      entries_used         <= 10'd0;
      entries_held        <= 10'd0;
      line_pending    <= 1'b0;
      wr_line      <= 7'd0;
      dst_slot     <= 2'd0;
      line_count    <= 7'd0;
      parity_fill     <= 7'd0;
      fill_allow   <= 1'b0;
      cycles       <= 16'd0;
      abandon_count     <= 3'd0;
      abandon_index     <= 2'd0;
      abandon_num[0]    <= 8'd0;
      abandon_num[1]    <= 8'd0;
      abandon_num[2]    <= 8'd0;
      abandon_num[3]    <= 8'd0;
      for (int s = 0; s < 3; s++) begin
        read_line[s]   <= 6'd0;
        read_differ[s] <= 8'd0;
      end
    end else if (abandon) begin
      // Host reset: drop the block in hand and the waiting ones, one ABANDONED each.
      state      <= ST_ABANDON;
      read_valid   <= 3'd0;
      upper_valid   <= 1'b0;
      line_pending  <= 1'b0;
      fill_allow <= 1'b0;
      abandon_index   <= 2'd0;
      abandon_count   <= {2'd0, unpushed} + {1'b0, queue_count} + {2'd0, block_done};
      for (int a = 0; a < 4; a++) begin
        abandon_num[a] <= abandon_list[a];
      end
    end else begin
      // line read pipeline
      read_valid     <= {read_valid[1:0], line_taken};
      read_line[0]   <= scan[5:0];
      read_differ[0] <= parities[7:0];
      for (int s = 1; s < 3; s++) begin
        read_line[s]   <= read_line[s-1];
        read_differ[s] <= read_differ[s-1];
      end
      read_spacing <= line_taken;
      reread_gap   <= line_taken && line_entries > 4'd4;
      if (scan_step) begin
        scan <= scan + 7'd1;
      end

      // second half of a swept line
      upper_valid  <= sweep_half && !upper_valid;
      upper_differ <= read_differ[2][7:4];
      upper_keep   <= line_keep[7:4];

      // entries
      if (entry_clear) begin
        words_asked <= 8'd0;
        words_in <= 8'd0;
        entries_used   <= 10'd0;
        entries_held  <= 10'd0;
      end else begin
        if (fetch_pipe[2]) begin
          words_in <= words_in + 8'd1;
        end
        if (fetch_req && !syn_wr && !fold_pipe[2] && !fold_read) begin
          words_asked <= words_asked + 8'd1;
        end
        if (state inside {ST_SWEEP, ST_FINAL} && line_taken) begin
          entries_held <= entries_held + {6'd0, line_entries};
        end
        if (sweep_half) begin
          entries_used <= entries_used + {7'd0, half_used};
        end
        if (state == ST_SYN_SEND && pkt_take && pkt_count >= 8'd2) begin
          entries_used <= entries_used + 10'd4;
        end
      end

      // line writes
      if (pending_load) begin
        line_pending <= 1'b1;
      end else if (line_written) begin
        line_pending <= 1'b0;
      end
      if (line_written) begin
        wr_line <= wr_line + 7'd1;
      end
      if (line_acc_write || pending_load) begin
        if (state == ST_GATHER && gather_bits_valid) begin
          line_count <= line_total[6] ? line_total - 7'd64 : line_total;
        end else if (pending_load) begin
          line_count <= 7'd0;
        end else begin
          line_count <= 7'd32;
        end
      end
      if (state == ST_GATHER && gather_bits_valid) begin
        v_len <= v_len + {10'd0, gather_bits_count};
      end
      if (shift_in8) begin
        parity_fill <= parity_fill + 7'd1;
      end

      // block cycles
      if (counting && cycles != 16'hffff) begin
        cycles <= cycles + 16'd1;
      end

      case (state)
        ST_IDLE: begin
          if (queue_pop) begin
            state      <= ST_READ;
            current_slot   <= queue_slot[0];
            current_block  <= queue_num[0];
            pass2      <= 1'b0;
            scan       <= 7'd0;
            cycles     <= 16'd0;
            fill_allow <= 1'b0;
          end
        end
        ST_READ: begin
          if (scan[6] && read_idle) begin
            state <= ST_PAR_SEND;
          end
        end
        ST_PAR_SEND: begin
          if (pkt_sent) begin
            state <= ST_PAR_WAIT;
          end
        end
        ST_PAR_WAIT: begin
          if (!await_par) begin
            state      <= ST_REREAD;
            scan       <= 7'd0;
          end
        end
        ST_REREAD: begin
          if (scan[6]) begin
            state <= ST_REREAD_END;
          end
        end
        ST_REREAD_END: begin
          if (read_idle && !syn_busy) begin
            state <= ST_SYN_SEND;
            nd    <= syn_entries;
          end
        end
        ST_SYN_SEND: begin
          if (pkt_sent) begin
            state <= ST_SYN_WAIT;
          end
        end
        ST_SYN_WAIT: begin
          if (!await_syn && fold_idle) begin
            state <= pass2 ? ST_FILL_WAIT : ST_SWEEP;
            scan  <= 7'd0;
            if (!pass2) begin
              dst_slot  <= scratch;
              wr_line   <= 7'd0;
              line_count <= 7'd0;
            end
          end
        end
        ST_SWEEP: begin
          if (scan[6] && read_idle && !upper_valid) begin
            state <= ST_SWEEP_END;
          end
        end
        ST_SWEEP_END: begin
          if (!sweep_busy && line_count == 7'd0 && !line_pending && !sweep_word_valid) begin
            state      <= ST_PERM_WAIT;
            l1         <= 12'd3584 - ({2'd0, nd} << 1) - {2'd0, nd};
            fill_allow <= 1'b1;
          end
        end
        ST_PERM_WAIT: begin
          if (perm_ready) begin
            state      <= ST_GATHER;
            dst_slot   <= current_slot;
            wr_line    <= 7'd0;
            line_count  <= 7'd0;
            v_len      <= 13'd0;
            parity_fill   <= 7'd0;
          end
        end
        ST_GATHER: begin
          if (gather_done && !line_pending && line_count == 7'd0) begin
            state <= ST_ALIGN;
          end
        end
        ST_ALIGN: begin
          if (parity_fill[6] && !line_pending) begin
            state <= ST_PAR_SEND;
            pass2 <= 1'b1;
          end
        end
        ST_FILL_WAIT: begin
          if (buf_free && fill_ptr[7]) begin
            state <= ST_FINAL;
          end
        end
        ST_FINAL: begin
          if (scan_end && read_idle && !upper_valid) begin
            state <= ST_FINAL_END;
          end
        end
        ST_FINAL_END: begin
          if (!sweep_busy && !buf_a_we && !tag_feed && !sweep_word_valid) begin
            state <= ST_PUSH;
          end
        end
        ST_PUSH: begin
          state <= ST_TAG_SEND;
        end
        ST_TAG_SEND: begin
          if (pkt_sent) begin
            state <= ST_DONE_EVENT;
          end
        end
        ST_DONE_EVENT: begin
          if (fsm_event_ok) begin
            state <= ST_IDLE;
          end
        end
        ST_ABANDON: begin
          abandon_count <= abandon_left;
          if (abandon_sent) begin
            abandon_index <= abandon_index + 2'd1;
          end
          if (abandon_done) begin
            abandon_num[abandon_index + abandon_count[1:0]] <= block_num;
          end
          if (abandon_left == 3'd0) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
