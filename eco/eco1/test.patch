diff -ruN a/tb/saury_qkd_reset_tb.sv b/tb/saury_qkd_reset_tb.sv
--- a/tb/saury_qkd_reset_tb.sv
+++ b/tb/saury_qkd_reset_tb.sv
@@ -20,6 +20,10 @@
   int pointer_hits = 0;
   int open_hits = 0;
   int queue_full_hits = 0;
+  int queue_three_hits = 0;
+  int bus_hits = 0;
+  int pending_hits = 0;
+  int close_hits = 0;
   int pop_combo [4];
   int mask_combo [4];
   int packet_combo [4];
@@ -63,6 +67,11 @@
   logic        entry_valid_q;
   logic [12:0] entry_data_q;
   logic        entry_ready_q;
+  logic        word_valid_q;
+  logic        own_pending_q;
+  logic        last_open_q;
+  logic [5:0]  last_end_q;
+  logic [5:0]  key_rd_q;
   realtime     edge_time = 0.0;
   realtime     sample_time = -1.0;
 
@@ -85,12 +94,22 @@
     entry_valid_q = `CORE.entry_valid;
     entry_data_q  = `CORE.entry_data;
     entry_ready_q = `CORE.entry_ready;
+`ifdef FROZEN_RTL
+    word_valid_q  = 1'b0;
+    own_pending_q = 1'b0;
+`else
+    word_valid_q  = `CORE.u_host_if.u_decoder.word_valid;
+    own_pending_q = `CORE.u_host_if.own_pending;
+`endif
+    last_open_q   = `CORE.u_toeplitz.last_key_open;
+    last_end_q    = `CORE.u_toeplitz.last_key_end;
+    key_rd_q      = `CORE.u_key_if.key_rd_ptr;
     sample_time   = $realtime;
   end
 
-  // One crossing is forced per run (+probe=output, key, pointer, input or detector), because the
-  // bench ends a run soon after its first error and a fault at one crossing would hide the rest.
-  // Any other name forces nothing and only counts what was in flight.
+  // One crossing is forced per run (+probe=output, key, pointer, input, detector, decoder, bus,
+  // close or pointer_bits), because the bench ends a run soon after its first error and a fault at one crossing
+  // would hide the rest. Any other name forces nothing and only counts what was in flight.
   string probe = "all";
   int order [4] = '{0, 3, 2, 1};
 
@@ -118,6 +137,247 @@
     return sample_time >= edge_time && sample_time < $realtime;
   endfunction
 
+  // SHADOW DECODER
+  // A second decoder follows the design's one, input for input, and takes the other side of the
+  // input FIFO read in the first core cycle of a host reset. Its state is copied from the design
+  // at the assertion, so after the capturing edge each of its flops holds what the design's flop
+  // would have taken from that side. One flop of the design then takes the shadow's value.
+`define DECODER `CORE.u_host_if.u_decoder
+  logic        shadow_in_valid;
+  logic [15:0] shadow_in_data;
+  bit          shadow_forced = 1'b0;
+  logic        shadow_in_ready;
+  logic        shadow_cmd_valid;
+  logic        shadow_cmd_head;
+  logic        shadow_cmd_last;
+  logic        shadow_cmd_drop;
+  logic [3:0]  shadow_cmd_type;
+  logic [3:0]  shadow_cmd_aux;
+  logic [7:0]  shadow_cmd_block;
+  logic [9:0]  shadow_cmd_index;
+  logic [15:0] shadow_cmd_data;
+  logic        shadow_drop_valid;
+  logic [3:0]  shadow_drop_type;
+  logic [7:0]  shadow_drop_block;
+
+  always_comb begin
+    if (!shadow_forced) begin
+      shadow_in_valid = `DECODER.in_valid;
+      shadow_in_data  = `DECODER.in_data;
+    end
+  end
+
+  host_if_decoder shadow (
+    .clk             (`DECODER.clk),
+    .rst_n           (`DECODER.rst_n),
+    .scan_enable     (`DECODER.scan_enable),
+    .host_stream_rst (`DECODER.host_stream_rst),
+`ifndef FROZEN_RTL
+    .host_core_rst_n (`DECODER.host_core_rst_n),
+`endif
+    .hold            (`DECODER.hold),
+    .in_valid        (shadow_in_valid),
+    .in_data         (shadow_in_data),
+    .in_ready        (shadow_in_ready),
+    .cmd_valid       (shadow_cmd_valid),
+    .cmd_head        (shadow_cmd_head),
+    .cmd_last        (shadow_cmd_last),
+    .cmd_drop        (shadow_cmd_drop),
+    .cmd_type        (shadow_cmd_type),
+    .cmd_aux         (shadow_cmd_aux),
+    .cmd_block       (shadow_cmd_block),
+    .cmd_index       (shadow_cmd_index),
+    .cmd_data        (shadow_cmd_data),
+    .drop_valid      (shadow_drop_valid),
+    .drop_type       (shadow_drop_type),
+    .drop_block      (shadow_drop_block)
+  );
+
+  // word_valid takes the word decision at the port. cmd_valid now takes word_valid and
+  // host_core_rst_n, so its shadow holds the design's own value, and the bus run forces its other side.
+  localparam int DECODER_FLOPS = 16;
+  localparam string FLOP_NAME [DECODER_FLOPS] = '{"in_packet", "count_next", "discard", "gap", "cmd_valid",
+                                                  "left", "cmd_type", "cmd_aux", "cmd_block", "cmd_head",
+                                                  "cmd_last", "cmd_drop", "cmd_index", "cmd_data",
+                                                  "word_valid", "own event register"};
+  int flop_hits [DECODER_FLOPS];
+  int pair_hits [6];
+  // sides of a word at the port: taken whole, left, taken with cleared data
+  localparam string SIDE_NAME [3] = '{"whole", "left", "cleared"};
+  localparam int PAIR_REST [6] = '{0, 0, 1, 1, 2, 2};
+  localparam int PAIR_ONE  [6] = '{1, 2, 0, 2, 0, 1};
+
+  initial begin
+    for (int i = 0; i < DECODER_FLOPS; i++) flop_hits[i] = 0;
+    for (int i = 0; i < 6; i++) pair_hits[i] = 0;
+  end
+
+  function automatic logic side_valid(int side);
+    return (side == 1) ? 1'b0 : in_valid_q;
+  endfunction
+
+  function automatic logic [15:0] side_data(int side);
+    return (side == 0) ? in_data_q : 16'd0;
+  endfunction
+
+  // Copy the design's decoder into the shadow, then run the design on one side and the shadow on
+  // the other up to the capturing edge.
+  task automatic decoder_split(output int flop, output int pair);
+    flop = 0;
+    for (int i = 1; i < DECODER_FLOPS; i++) if (flop_hits[i] < flop_hits[flop]) flop = i;
+    flop_hits[flop]++;
+    pair = 0;
+    for (int i = 1; i < 6; i++) if (pair_hits[i] < pair_hits[pair]) pair = i;
+    pair_hits[pair]++;
+
+    force shadow.in_packet  = `DECODER.in_packet;
+    force shadow.count_next = `DECODER.count_next;
+    force shadow.discard    = `DECODER.discard;
+    force shadow.gap        = `DECODER.gap;
+    force shadow.cmd_valid  = `DECODER.cmd_valid;
+    force shadow.left       = `DECODER.left;
+    force shadow.cmd_type   = `DECODER.cmd_type;
+    force shadow.cmd_aux    = `DECODER.cmd_aux;
+    force shadow.cmd_block  = `DECODER.cmd_block;
+    force shadow.cmd_head   = `DECODER.cmd_head;
+    force shadow.cmd_last   = `DECODER.cmd_last;
+    force shadow.cmd_drop   = `DECODER.cmd_drop;
+    force shadow.cmd_index  = `DECODER.cmd_index;
+    force shadow.cmd_data   = `DECODER.cmd_data;
+`ifndef FROZEN_RTL
+    force shadow.word_valid = `DECODER.word_valid;
+`endif
+    #0.001;
+    release shadow.in_packet;
+    release shadow.count_next;
+    release shadow.discard;
+    release shadow.gap;
+    release shadow.cmd_valid;
+    release shadow.left;
+    release shadow.cmd_type;
+    release shadow.cmd_aux;
+    release shadow.cmd_block;
+    release shadow.cmd_head;
+    release shadow.cmd_last;
+    release shadow.cmd_drop;
+    release shadow.cmd_index;
+    release shadow.cmd_data;
+`ifndef FROZEN_RTL
+    release shadow.word_valid;
+`endif
+
+    shadow_forced = 1'b1;
+    shadow_in_valid = side_valid(PAIR_ONE[pair]);
+    shadow_in_data = side_data(PAIR_ONE[pair]);
+    force `DECODER.in_valid = side_valid(PAIR_REST[pair]);
+    force `DECODER.in_data = side_data(PAIR_REST[pair]);
+    if (flop == DECODER_FLOPS - 1) begin
+      force `CORE.u_host_if.decoder_drop = shadow_drop_valid;
+      force `CORE.u_host_if.decoder_drop_type = shadow_drop_type;
+      force `CORE.u_host_if.decoder_drop_block = shadow_drop_block;
+    end
+  endtask
+
+  // after the capturing edge
+  task automatic decoder_join(int flop);
+    release `DECODER.in_valid;
+    release `DECODER.in_data;
+    release `CORE.u_host_if.decoder_drop;
+    release `CORE.u_host_if.decoder_drop_type;
+    release `CORE.u_host_if.decoder_drop_block;
+    case (flop)
+      0:  force `DECODER.in_packet  = shadow.in_packet;
+      1:  force `DECODER.count_next = shadow.count_next;
+      2:  force `DECODER.discard    = shadow.discard;
+      3:  force `DECODER.gap        = shadow.gap;
+      4:  force `DECODER.cmd_valid  = shadow.cmd_valid;
+      5:  force `DECODER.left       = shadow.left;
+      6:  force `DECODER.cmd_type   = shadow.cmd_type;
+      7:  force `DECODER.cmd_aux    = shadow.cmd_aux;
+      8:  force `DECODER.cmd_block  = shadow.cmd_block;
+      9:  force `DECODER.cmd_head   = shadow.cmd_head;
+      10: force `DECODER.cmd_last   = shadow.cmd_last;
+      11: force `DECODER.cmd_drop   = shadow.cmd_drop;
+      12: force `DECODER.cmd_index  = shadow.cmd_index;
+      13: force `DECODER.cmd_data   = shadow.cmd_data;
+`ifndef FROZEN_RTL
+      14: force `DECODER.word_valid = shadow.word_valid;
+`endif
+      default: ;
+    endcase
+    #0.001;
+    release `DECODER.in_packet;
+    release `DECODER.count_next;
+    release `DECODER.discard;
+    release `DECODER.gap;
+    release `DECODER.cmd_valid;
+    release `DECODER.left;
+    release `DECODER.cmd_type;
+    release `DECODER.cmd_aux;
+    release `DECODER.cmd_block;
+    release `DECODER.cmd_head;
+    release `DECODER.cmd_last;
+    release `DECODER.cmd_drop;
+    release `DECODER.cmd_index;
+    release `DECODER.cmd_data;
+`ifndef FROZEN_RTL
+    release `DECODER.word_valid;
+`endif
+    shadow_forced = 1'b0;
+  endtask
+
+  // The frozen RTL has neither word_valid nor own_pending, so built on it (FROZEN_RTL) the probe
+  // leaves them out and the decoder and bus runs force nothing of the ECO.
+
+  // COMMAND BUS AT A HOST RESET
+  // Two flops sample host_core_rst_n as data: the decoder's cmd_valid, which takes word_valid or
+  // not, and own_valid, which takes a DROPPED waiting in own_pending or not. Each takes its side on
+  // its own. These were host_if's own bus valid flop and own_checked until the fix removed both,
+  // so the forces moved to the two flops that took over their role.
+  int bus_sides [2] = '{0, 0};
+  int pending_sides [2] = '{0, 0};
+
+  // SINGLE BITS OF THE READ POINTER COPY
+  // Each synchronizer bit of the Gray-coded pointer clears on its own, so the copy can take any
+  // value at the assertion. Bits are taken from the held copy, the last pointer or 0, and with
+  // the last key open every other time the copy is forced to that key's end.
+  int bits_hits = 0;
+  int bits_end_hits = 0;
+  int bits_mixed_hits = 0;
+
+  function automatic logic [5:0] mixed_pointer(logic [5:0] held, logic [5:0] last, int round);
+    logic [5:0] value;
+    for (int i = 0; i < 6; i++)
+      case ((round + i) % 3)
+        0: value[i] = held[i];
+        1: value[i] = last[i];
+        default: value[i] = 1'b0;
+      endcase
+    return value;
+  endfunction
+
+  // RECON QUEUE POP WITH A BLOCK COMPLETED
+  int pop_done_hits [3];
+
+  initial for (int i = 0; i < 3; i++) pop_done_hits[i] = 0;
+
+  // Pops and completed blocks, printed on request to place the host's read in queue_pop_done.
+  bit show_queue = 1'b0;
+
+  initial show_queue = $test$plusargs("show_queue");
+
+  always @(posedge bench.core_clk) begin
+    if (`CORE.u_recon.queue_pop && `CORE.u_recon.block_done && `CORE.u_recon.queue_count != 2'd0) begin
+      pop_done_hits[`CORE.u_recon.queue_count - 1]++;
+      $display("%0.1f ns: RESET PROBE recon queue pop with a block completed at depth %0d", $realtime,
+               `CORE.u_recon.queue_count);
+    end
+    if (show_queue && `CORE.u_recon.queue_pop)
+      $display("%0.1f ns: RESET PROBE recon queue pop at depth %0d", $realtime, `CORE.u_recon.queue_count);
+    if (show_queue && `CORE.u_recon.block_done)
+      $display("%0.1f ns: RESET PROBE block completed at depth %0d", $realtime, `CORE.u_recon.queue_count);
+  end
+
   // HOST RESET
   // A write into the host output FIFO is taken as written by the arbiter or not, and as written
   // or not by the one unit that it serves. A key FIFO write is counted as taken or not, with the
@@ -129,6 +389,16 @@
     bit take;
     int combo;
     int choice;
+    int flop;
+    int pair;
+    bit split;
+    bit bus;
+    bit bus_take;
+    bit pending;
+    bit pending_take;
+    bit close;
+    bit bits;
+    logic [5:0] pointer;
     string note;
     string unit;
     host_asserts++;
@@ -190,6 +460,39 @@
     end
 
     if (take) take_hits++;
+    split = take && probe == "decoder";
+    if (split) begin
+      decoder_split(flop, pair);
+      note = $sformatf("%s forced input take, decoder %s, %s %s;", note, SIDE_NAME[PAIR_REST[pair]],
+                       FLOP_NAME[flop], SIDE_NAME[PAIR_ONE[pair]]);
+    end
+
+    // a word of the decoder and a DROPPED in own_pending, in the cycle of the assertion
+    bus = word_valid_q;
+    pending = own_pending_q;
+    if (bus) bus_hits++;
+    if (pending) pending_hits++;
+    bus_take = 1'b0;
+    pending_take = 1'b0;
+    if (probe == "bus" && bus) begin
+      bus_take = bus_hits % 2 == 1;
+      bus_sides[int'(bus_take)]++;
+      note = $sformatf("%s forced bus valid %s;", note, bus_take ? "taking the word" : "leaving the word");
+    end
+    if (probe == "bus" && pending) begin
+      pending_take = pending_hits % 2 == 1;
+      pending_sides[int'(pending_take)]++;
+      note = $sformatf("%s forced own_valid %s;", note, pending_take ? "taking the DROPPED" : "leaving the DROPPED");
+    end
+
+    // the last key's close, allowed or blocked
+    close = last_open_q && !`CORE.host_stream_rst && key_rd_q == last_end_q;
+    if (close) close_hits++;
+    if (close && probe == "close") begin
+      combo = close_hits % 2;
+      note = $sformatf("%s forced last key close %s;", note, combo ? "allowed" : "blocked");
+    end
+
     if (take && probed("input")) begin
       combo = pick(take_combo);
       take_combo[combo]++;
@@ -198,6 +501,20 @@
       note = $sformatf("%s forced input take, valid %s, data %s;", note, side(combo[0]), side(combo[1]));
     end
 
+    bits = probe == "pointer_bits" && (read_ptr_q != 6'd0 || last_open_q);
+    if (bits) begin
+      bits_hits++;
+      if (last_open_q && bits_hits % 2 == 0) begin
+        pointer = last_end_q;
+        bits_end_hits++;
+      end else begin
+        pointer = mixed_pointer(key_rd_q, read_ptr_q, bits_hits);
+        bits_mixed_hits++;
+      end
+      note = $sformatf("%s forced read pointer copy bits to %0d%s;", note, pointer,
+                       last_open_q ? $sformatf(", last key open to %0d", last_end_q) : "");
+    end
+
     choice = 0;
     if (!probed("pointer")) begin
       if (read_ptr_q != 6'd0) pointer_hits++;
@@ -218,7 +535,21 @@
     if (ev_pop_q && !out_write) note = {note, " event pop without a write"};
     $display("%0.1f ns: RESET PROBE host reset,%s", $realtime, note);
 
+    // Joins wait for the capturing edge's updates, so that no flop sees a released input.
     @(posedge bench.core_clk);
+    #0.001;
+    if (split) decoder_join(flop);
+    if (bus_take) force `CORE.u_host_if.u_decoder.cmd_valid = 1'b1;
+    if (pending_take) force `CORE.u_host_if.own_valid = 1'b1;
+    #0.001;
+    if (bus_take) release `CORE.u_host_if.u_decoder.cmd_valid;
+    if (pending_take) release `CORE.u_host_if.own_valid;
+    if (close && probe == "close") begin
+      if (combo == 1) force `CORE.u_toeplitz.last_key_open = 1'b0;
+      else force `CORE.u_toeplitz.last_key_open = 1'b1;
+      #0.001;
+      release `CORE.u_toeplitz.last_key_open;
+    end
     #0.01;
     release `CORE.u_host_if.u_arbiter.out_ready;
     release `CORE.u_host_if.u_events.pop;
@@ -236,6 +567,11 @@
       #0.01;
       release `CORE.u_key_if.key_rd_ptr;
     end
+    if (bits) begin
+      force `CORE.u_key_if.key_rd_ptr = pointer;
+      #0.01;
+      release `CORE.u_key_if.key_rd_ptr;
+    end
   endtask
 
   // DETECTOR RESET
@@ -291,6 +627,19 @@
   end
   always @(negedge bench.rst_det_n) if (bench.rst_core_n && !bench.scan_phase) det_assert();
 
+  // RECON QUEUE OF SIFTED BLOCKS
+  // Three queued blocks are its deepest state, which the bank slots allow while a TAG waits.
+  bit queue_three = 1'b0;
+
+  always @(posedge bench.core_clk) begin
+    #0.01;
+    if (`CORE.u_recon.queue_count == 2'd3 && !queue_three) begin
+      queue_three_hits++;
+      $display("%0.1f ns: RESET PROBE recon queue of sifted blocks at three", $realtime);
+    end
+    queue_three = `CORE.u_recon.queue_count == 2'd3;
+  end
+
   // COVER REPORT
   function automatic void report_cover(string name, int count);
     if (count == 0) $display("RESET COVER %s: %0d MISSED", name, count);
@@ -307,6 +656,10 @@
 
   final begin
     $display("RESET PROBE %0d host and %0d detector resets, %0d not forced", host_asserts, det_asserts, unsampled);
+    report_cover("recon queue of sifted blocks at three", queue_three_hits);
+    report_cover("recon queue pop with a block completed at depth 1", pop_done_hits[0]);
+    report_cover("recon queue pop with a block completed at depth 2", pop_done_hits[1]);
+    $display("RESET PROBE recon queue pop with a block completed at depth 3: %0d", pop_done_hits[2]);
     if (host_asserts > 0) begin
       report_cover("host output FIFO write", out_write_hits);
       report_cover("key FIFO write", key_write_hits);
@@ -338,6 +691,26 @@
       if (probed("input"))
         for (int c = 0; c < 4; c++)
           report_cover($sformatf("input take, valid %s, data %s", side(c[0]), side(c[1])), take_combo[c]);
+      if (probe == "decoder") begin
+        for (int i = 0; i < DECODER_FLOPS; i++)
+          report_cover($sformatf("input take, %s on its own side", FLOP_NAME[i]), flop_hits[i]);
+        for (int i = 0; i < 6; i++)
+          report_cover($sformatf("input take, decoder %s, one flop %s", SIDE_NAME[PAIR_REST[i]], SIDE_NAME[PAIR_ONE[i]]),
+                       pair_hits[i]);
+      end
+      if (probe == "bus") begin
+        report_cover("decoder word at the assertion", bus_hits);
+        report_cover("DROPPED in own_pending at the assertion", pending_hits);
+        report_cover("bus valid leaves the word", bus_sides[0]);
+        report_cover("bus valid takes the word", bus_sides[1]);
+        report_cover("own_valid leaves the DROPPED", pending_sides[0]);
+        report_cover("own_valid takes the DROPPED", pending_sides[1]);
+      end
+      if (probe == "pointer_bits") begin
+        report_cover("read pointer copy bits mixed", bits_mixed_hits);
+        report_cover("read pointer copy at the last key's end, last key open", bits_end_hits);
+      end
+      if (probe == "close") report_cover("last key closing at the assertion", close_hits);
     end
     if (det_asserts > 0) report_cover("detector entry taken", entry_hits);
     if (det_asserts > 0 && probed("detector")) begin
diff -ruN a/tb/saury_qkd_tb.sv b/tb/saury_qkd_tb.sv
--- a/tb/saury_qkd_tb.sv
+++ b/tb/saury_qkd_tb.sv
@@ -70,6 +70,14 @@
   localparam int S_QUEUE_FULL     = 20;
   localparam int S_TAG_WAIT       = 21;
   localparam int S_STARTED_ORDER  = 22;
+  localparam int S_TAG_HOLD       = 23;
+  localparam int S_TAG_HOLD_RESET = 24;
+  localparam int S_NUMBER_WRAP    = 25;
+  localparam int S_KEY_END        = 26;
+  localparam int S_DET_THEN_HOST  = 27;
+  localparam int S_POP_DONE       = 28;
+  localparam int S_DOUBLE_REPLAY  = 29;
+  localparam int S_CLOCK_STOP     = 30;
 
   localparam int DET_OFF     = 0;
   localparam int DET_RUN     = 1;
@@ -144,6 +152,7 @@
   int      scenario = S_WORKLOAD;
   real     core_period = 8.695;
   real     core_half = 4.3475;
+  bit      core_stopped = 1'b0;   // core_clk stays low from its next falling edge
   int unsigned random_state = 32'h1234_5678;
   int      errors = 0;
   realtime stop_time = 0.0;
@@ -264,6 +273,9 @@
   int      replay_skip = 0;
   int      replay_index = 0;
   int      replayed = 0;
+  int      replays_taken = 0;
+  int      replay_number = NONE;      // number and detail of the last REPLAY
+  int      replay_detail = NONE;
   int      fresh_events = 0;
   int      abandoned_events = 0;
   int      host_resets = 0;
@@ -329,6 +341,7 @@
       #(core_half);
       core_clk = 1'b0;
       #(core_half);
+      wait (!core_stopped);
     end
   end
 
@@ -892,6 +905,9 @@
     skip = (next_event - number) & 255;
     $display("%0.1f ns: REPLAY from event %0d, %0d sent again, %0d already taken", $realtime, number, count, skip);
     if (!replay_due && !replay_allowed) fail($sformatf("REPLAY from event %0d without a host reset", number));
+    replays_taken = replays_taken + 1;
+    replay_number = number;
+    replay_detail = count;
     replay_due = 1'b0;
     replay_allowed = 1'b0;
     if (count > 4 || skip > count || skip > recent_code.size()) begin
@@ -1618,7 +1634,10 @@
         fail($sformatf("block %0d, outside the running segment, abandoned by the host reset", b));
   endtask
 
+  // Long probe runs use more spare numbers than fit below 256, and a core reset every second
+  // round frees them again.
   function automatic int spare_number();
+    if (spare_start > 254) spare_start = 32;
     spare_start = spare_start + 2;
     return spare_start - 2;
   endfunction
@@ -2431,6 +2450,493 @@
     wait_settled(0, 1'b1);
   endtask
 
+  // TAG HELD WITH THREE BLOCKS QUEUED
+  // As in tag_wait, the host reads slowly from the pass-2 SYNDROME of block 1 on, so the TAG of
+  // block 1 waits while blocks 2 to 4 are sifted, and the detector stops at the end of block 4.
+  // Recon then holds three sifted blocks and the sifter has no free bank slot. The host leaves the
+  // output unread for HOLD_NS, longer than a block takes at full rate (20.48 us) and longer than
+  // the hash of a block (2,886 cycles at 96 columns).
+  localparam realtime HOLD_NS = 40000.0;
+
+  task automatic hold_tag_with_queue_full();
+    while (!block_syndrome2[1]) @(posedge host_clk);
+    out_pace = 3;
+    det_stop_at = (slot_of_kept(0, 5 * 4096) / 4 + 1) * 4;
+    while (det_slots < det_stop_at && !block_tag[1]) @(posedge det_clk);
+    out_hold = 1'b1;
+    out_pace = 0;
+    if (block_tag[1]) fail("TAG of block 1 read before block 4 was complete");
+    $display("%0.1f ns: last slot of block 4 sent with the TAG of block 1 unread, host output held", $realtime);
+  endtask
+
+  task automatic run_tag_hold();
+    int waited;
+    setup_chip();
+    start_segment(0);
+    hold_tag_with_queue_full();
+    #(HOLD_NS);
+    if (block_tag[1] || block_parity1[2])
+      fail("TAG of block 1 or PARITY of block 2 read while the host output was held");
+    out_hold = 1'b0;
+    waited = 0;
+    while (!block_recon_done[2] && waited < 5000) begin
+      @(posedge host_clk);
+      waited++;
+    end
+    if (!block_recon_done[2]) fail("no RECON_DONE of block 2 within 100 us of the end of the hold");
+    det_stop_at = 1 << 30;
+    waited = 0;
+    while (!segment_settled(0, 1'b1) && waited < 15000) begin
+      @(posedge host_clk);
+      waited++;
+    end
+    if (!segment_settled(0, 1'b1)) fail("segment not settled within 300 us of the end of the hold");
+    for (int b = 1; b < 5; b++)
+      if (!block_recon_done[b]) fail($sformatf("block %0d, queued behind the held TAG, has no RECON_DONE", b));
+  endtask
+
+  // kept slots among the first slots of the stream, as the case gives them
+  function automatic int kept_before(int file, int slots);
+    int count;
+    logic [15:0] word;
+    count = 0;
+    for (int w = 0; w < slots / 16 && w < 8192; w++) count = count + $countones((file == 0) ? mask0[w] : mask1[w]);
+    if (slots % 16 != 0 && slots / 16 < 8192) begin
+      word = (file == 0) ? mask0[slots / 16] : mask1[slots / 16];
+      for (int t = 0; t < slots % 16; t++) count = count + int'(word[t]);
+    end
+    return count;
+  endfunction
+
+  // The host closes the segment at a host reset and starts it again under new numbers. Every
+  // block that the detector has sent slots of, in whole or in part, and that has not passed its
+  // tag comparison must be abandoned. A block whose key has left whole keeps its number until its
+  // HASH_DONE, which may still wait in the chip. Keys that left before the reset were checked as
+  // they came, so the key log starts afresh.
+  task automatic restart_segment(string round_name);
+    int count;
+    int next;
+    int waited;
+    bit missing;
+    bit owed [0:15];
+    bit done_due [0:15];
+    int first;
+    int kept;
+    first = chip_block(segment_first);
+    kept = kept_before(segment_file, det_slots);
+    for (int b = segment_first; b < segment_first + segment_blocks; b++) begin
+      owed[b] = !block_final(b) && !block_tag_sent[b] && 4096 * (b - segment_first) < kept;
+      done_due[b] = !block_final(b) && key_length(b) > 0 && block_bytes[b] == key_length(b);
+      if (block_hash_done[b] && block_bytes[b] != key_length(b))
+        fail($sformatf("block %0d hashed with %0d of %0d key bytes out before the host reset", b, block_bytes[b],
+                       key_length(b)));
+      if (!block_final(b) && block_tag_sent[b] && !done_due[b])
+        fail($sformatf("block %0d verified and not hashed at the host reset, which %s does not expect", b, round_name));
+    end
+    count = started_count;
+    abandon_cause = 2;
+    next = close_segment();
+    for (int b = segment_first; b < segment_first + segment_blocks; b++)
+      if (done_due[b]) closed_number[chip_block(b)] = 1'b0;
+    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, next);
+    out_hold = 1'b0;
+    wait_started(count + 1);
+    chip_shift = (next - segment_first) & 255;
+    waited = 0;
+    do begin
+      missing = 1'b0;
+      for (int b = segment_first; b < segment_first + segment_blocks; b++)
+        missing = missing || (owed[b] && closed_outcome[(first + b) & 255] == NONE);
+      if (missing) @(posedge host_clk);
+      waited++;
+    end while (missing && waited < 2000);
+    for (int b = segment_first; b < segment_first + segment_blocks; b++) begin
+      if (owed[b] && closed_outcome[(first + b) & 255] != EV_ABANDONED)
+        fail($sformatf("block %0d not abandoned by the host reset in %s", (first + b) & 255, round_name));
+      if (done_due[b] && (!block_hash_done[b] || block_abandoned[b]))
+        fail($sformatf("block %0d, its key out whole long before the host reset, %s", (first + b) & 255,
+                       block_abandoned[b] ? "abandoned" : "has no HASH_DONE ahead of the new STARTED"));
+      if (done_due[b]) clear_block(b);
+    end
+    host_cycles(100);
+
+    key_log.delete();
+    key_log_epoch.delete();
+    for (int b = 0; b < 16; b++) block_bytes[b] = 0;
+    online_keys = 1'b1;
+    online_block = 0;
+    last_hashed_block = NONE;
+  endtask
+
+  // HOST RESET WITH THREE BLOCKS QUEUED BEHIND A HELD TAG
+  // The state of tag_hold, held for a quarter of the time, meets a host reset. Block 0 has its key
+  // out whole. Blocks 1 to 4 have not passed their tag comparison and must each be abandoned
+  // (cause 2). The segment then starts again under new numbers and runs to its end.
+  task automatic run_tag_hold_reset();
+    setup_chip();
+    start_segment(0);
+    hold_tag_with_queue_full();
+    #(HOLD_NS / 4);
+    if (block_tag[1] || block_parity1[2])
+      fail("TAG of block 1 or PARITY of block 2 read while the host output was held");
+    if (block_bytes[0] != key_length(0))
+      fail($sformatf("block 0 has %0d of %0d key bytes out before the host reset", block_bytes[0], key_length(0)));
+    $display("%0.1f ns: host reset with blocks 2 to 4 queued behind the TAG of block 1", $realtime);
+    restart_segment("tag_hold_reset");
+    det_stop_at = 1 << 30;
+    begin_segment(0);
+    wait_settled(0, 1'b1);
+  endtask
+
+  // BLOCK AND EVENT NUMBERS AT THE WRAP
+  // START names block 252, so blocks 252 to 255 and 0 and 1 form the segment. The peer holds the
+  // PARITY pass 1 of block 255, so blocks 252 to 254 finish, block 255 waits in reconciliation
+  // with block 0 queued behind it, and block 1 is sifted. One-word packets of an unknown type then
+  // bring the event numbers to WRAP_EVENT. Five more are sent with the output held, and the host
+  // reads two of their reports, so that the events sent again after the host reset run across
+  // number 0. Blocks 255, 0 and 1 must be abandoned, and the segment starts again under new
+  // numbers past block 1.
+  localparam int WRAP_START = 252;
+  localparam int WRAP_EVENT = 253;
+
+  task automatic run_number_wrap();
+    int pause_slot;
+    int count;
+    int gap;
+    int first_junk;
+    int waited;
+    int batch;
+    setup_chip();
+    parity_hold_block = 3;
+    count = started_count;
+    chip_shift = WRAP_START;
+    expected_start = WRAP_START;
+    starts_expected = starts_expected + 1;
+    send_simple(T_START, 4'd0, WRAP_START);
+    wait_started(count + 1);
+    begin_segment(0);
+
+    pause_slot = slot_of_kept(0, 5 * 4096 + 1200);
+    while (!(parity_held && first_blocks_done(3) && det_pause)) begin
+      det_pause = det_slots >= pause_slot;
+      @(posedge host_clk);
+    end
+    basis_enable = 1'b0;
+    wait_packet_done();
+    host_cycles(40);
+
+    // event numbers up to WRAP_EVENT, in batches that the decoder takes at the output's pace
+    batch = 0;
+    gap = (WRAP_EVENT - next_event) & 255;
+    while (gap > 0 && batch < 40) begin
+      for (int i = 0; i < gap && i < 16; i++) begin
+        open_packet(4'd15, 4'd0, 8'h20 + batch % 64);
+        close_packet();
+        expect_drop(MALFORMED, 15, 8'h20 + batch % 64, 1'b0);
+      end
+      waited = 0;
+      while (drop_seen[drop_reason.size() - 1] == 0 && waited < 2000) begin
+        @(posedge host_clk);
+        waited++;
+      end
+      batch++;
+      gap = (WRAP_EVENT - next_event) & 255;
+    end
+    if (next_event != WRAP_EVENT)
+      fail($sformatf("next event %0d after the one-word packets, %0d expected", next_event, WRAP_EVENT));
+
+    // five reports wait in the chip and the host reads two of them
+    out_hold = 1'b1;
+    first_junk = drop_reason.size();
+    for (int i = 0; i < 5; i++) begin
+      open_packet(4'd15, 4'd0, 8'h70 + i);
+      close_packet();
+      expect_drop(MALFORMED, 15, 8'h70 + i, 1'b0);
+    end
+    wait_sent();
+    host_cycles(60);
+    out_hold = 1'b0;
+    waited = 0;
+    while (drop_seen[first_junk + 1] == 0 && waited < 40) begin
+      @(posedge host_clk);
+      waited++;
+    end
+    out_hold = 1'b1;
+    host_cycles(60);
+    $display("%0.1f ns: host reset at event %0d with blocks %0d, %0d and %0d open", $realtime, next_event,
+             chip_block(3), chip_block(4), chip_block(5));
+    count = replayed;
+    restart_segment("number_wrap");
+    if (replayed == count) fail("no event sent again after the host reset at the wrap");
+    parity_hold_block = NONE;
+    det_pause = 1'b0;
+    begin_segment(0);
+    wait_settled(0, 1'b1);
+  endtask
+
+  // DETECTOR RESET LOST IN A HOST RESET
+  // Blocks 0 to 3 finish and block 4 is left open with half its bits, as in det_reset. The host
+  // has read every mask word and then holds the output, so the ABANDONED (cause 1) of the
+  // detector reset waits in the mask queue. The host reset that follows clears it, and block 4
+  // must still be abandoned once, now with cause 2. Segment 1 then runs to its end.
+  task automatic run_det_then_host();
+    int reset_slot;
+    setup_chip();
+    start_segment(0);
+    reset_slot = slot_of_kept(0, 4096 * segment_blocks + int'(param[15]) / 2);
+    det_stop_at = reset_slot - reset_slot % 16 + 24;
+    while (!(det_slots >= det_stop_at && mask_words >= det_slots / 16 && first_blocks_done(segment_blocks)))
+      @(posedge host_clk);
+    basis_enable = 1'b0;
+    control_hold = 1'b1;
+    wait_packet_done();
+    host_cycles(40);
+    out_hold = 1'b1;
+    host_cycles(10);
+    abandon_cause = 1;
+    $display("%0.1f ns: detector reset after %0d slots with the host output held", $realtime, det_slots);
+    pulse_resets(1'b0, 1'b1, 1'b0, 200.0, NONE);
+    host_cycles(100);
+    if (abandoned_det_block != NONE) fail("ABANDONED of the detector reset read while the host output was held");
+    control_hold = 1'b0;
+    judge_host_reset(8);
+    if (!block_abandoned[4]) fail("block 4, open at the detector reset, has no ABANDONED after the host reset");
+    online_keys = 1'b1;
+    online_block = 8;
+    begin_segment(1);
+    wait_settled(1, 1'b1);
+    wait_settled(0, 1'b0);
+  endtask
+
+  // QUEUE POP WITH A BLOCK COMPLETED
+  // As in host_reset_queue_full, a TAG waits behind mask packets while recon queues the blocks
+  // after it. In even rounds the TAG of block 1 waits with blocks 2 and 3 queued, and the
+  // detector pauses short of the end of block 4. In odd rounds the TAG of block 0 waits with
+  // block 1 queued, and the detector pauses short of the end of block 2. The host reads all but
+  // the TAG's last word, resumes the detector and reads that word at a time stepped from round to
+  // round around the one found to let recon pop its queue in the cycle in which the sifter
+  // completes the block. Block 4 ends a detector cycle, and the stream stops there until block 2
+  // has left reconciliation, since no bank slot is free before. Each round starts from a core
+  // reset, and every block must be reconciled once, in block order, with its key.
+  // The host reads on its 20 ns grid, so an odd step also starts the detector one cycle later.
+  // A 10 ns step still moves the read by more than a core cycle, so each step is taken at four
+  // phases of the core clock, from resumes one host cycle (2.6 ns of core phase) apart.
+  localparam realtime POP_LEAD [2] = '{145.0, 135.0};  // depth 1, depth 2
+  localparam int      POP_STEP [4] = '{1, 0, 2, -1};
+
+  task automatic run_pop_done();
+    localparam int PAUSE_LEAD = 64;
+    int rounds;
+    int depth;
+    int tag_block;
+    int done_block;
+    int reads;
+    int waited;
+    int step;
+    int late;
+    realtime base_time;
+    realtime resume_time;
+    realtime read_time;
+    rounds = 32;
+    if ($value$plusargs("cross_rounds=%d", rounds)) $display("%0d rounds", rounds);
+    watchdog_ns = 1.0e6 + 4.0e5 * rounds;
+    for (int round = 0; round < rounds; round++) begin
+      if (round > 0) begin
+        check_keys();
+        check_blocks();
+        pulse_resets(1'b1, 1'b0, 1'b0, 200.0, NONE);
+        clear_round();
+      end
+      depth = (round % 2 == 0) ? 2 : 1;
+      tag_block = depth - 1;
+      done_block = tag_block + depth + 1;
+      setup_chip();
+      watch_slot = slot_of_kept(0, (done_block + 1) * 4096);
+      watch_time = -1.0;
+      start_segment(0);
+
+      while (!block_syndrome2[tag_block]) @(posedge host_clk);
+      out_pace = 3;
+      while (det_slots < watch_slot - PAUSE_LEAD && !block_tag[tag_block]) @(posedge det_clk);
+      if (block_tag[tag_block])
+        fail($sformatf("TAG of block %0d read before the end of block %0d in round %0d", tag_block, done_block, round));
+
+      // Bases go past the block's end first, as in host_reset_queue_full.
+      det_pause = 1'b1;
+      out_hold = 1'b1;
+      host_cycles(20);
+      for (int i = 0; i < 24 && bases_delivered < watch_slot + 16; i++) begin
+        out_budget = 1;
+        out_hold = 1'b0;
+        while (out_budget != 0) @(posedge host_clk);
+        out_hold = 1'b1;
+        host_cycles(20);
+      end
+      if (bases_delivered < watch_slot + 16)
+        fail($sformatf("bases sent up to slot %0d, short of the end of block %0d at %0d", bases_delivered, done_block,
+                       watch_slot));
+      basis_enable = 1'b0;
+      wait_packet_done();
+      host_cycles(200);
+
+      // all but the TAG's last word
+      reads = reads_to_waiting_packet(4);
+      out_pace = 0;
+      out_budget = reads - 1;
+      out_hold = 1'b0;
+      while (out_budget != 0) @(posedge host_clk);
+      out_hold = 1'b1;
+      out_budget = -1;
+      host_cycles(50 + (round / 2) % 4);
+      if (block_tag[tag_block] || block_parity1[tag_block + 1])
+        fail($sformatf("TAG of block %0d or PARITY of block %0d read before the last TAG word in round %0d", tag_block,
+                       tag_block + 1, round));
+
+      if (depth == 2) det_stop_at = (watch_slot / 4 + 1) * 4;
+      step = POP_STEP[(round / 8) % 4];
+      late = (step % 2 != 0) ? 1 : 0;
+      @(posedge det_clk);
+      base_time = $realtime;
+      if (late == 1) @(posedge det_clk);
+      resume_time = $realtime;
+      det_pause = 1'b0;
+      read_time = base_time + POP_LEAD[depth - 1] + 10.0 * (step + late);
+      #(read_time - $realtime);
+      out_budget = 1;
+      out_hold = 1'b0;
+      while (out_budget != 0) @(posedge host_clk);
+      $display("%0.1f ns: last TAG word of block %0d read %0.1f ns after the detector resumed, %0.1f ns after the last slot of block %0d, %0d blocks queued",
+               $realtime, tag_block, $realtime - resume_time, $realtime - watch_time, done_block, depth);
+      out_budget = -1;
+      basis_enable = 1'b1;
+      if (depth == 2) begin
+        waited = 0;
+        while (!block_recon_done[2] && waited < 5000) begin
+          @(posedge host_clk);
+          waited++;
+        end
+        if (!block_recon_done[2]) fail($sformatf("no RECON_DONE of block 2 within 100 us of the TAG in round %0d", round));
+        det_stop_at = 1 << 30;
+      end
+      wait_settled(0, 1'b1);
+    end
+  endtask
+
+  // SECOND HOST RESET BEHIND A REPLAY
+  // The host reads events 0 to 4, all one-word packets of an unknown type, and a host reset makes
+  // the chip send events 1 to 4 again behind REPLAY. The output is held until the REPLAY and events
+  // 1 to 3 fill the host output FIFO, so that event 4 waits in the event queue. The host reads the
+  // REPLAY alone and resets again 1 ns after the edge that takes its last word. Events 1 to 4 are
+  // then still the ones sent again, so both REPLAYs must name event 1 with four sent again.
+  localparam int REPLAY_EVENTS = 5;
+
+  function automatic void check_replay(int round);
+    if (replays_taken != round || replay_number != 1 || replay_detail != 4)
+      fail($sformatf("REPLAY %0d after host reset %0d: event %0d with %0d sent again, event 1 with 4 expected",
+                     replays_taken, round, replay_number, replay_detail));
+  endfunction
+
+  task automatic run_double_replay();
+    int waited;
+    send_config(0, param[7][15:0]);
+    send_config(1, param[7][31:16]);
+    wait_sent();
+    host_cycles(40);
+
+    // events 0 to 4, read whole
+    replays_taken = 0;
+    for (int i = next_event; i < REPLAY_EVENTS; i++) begin
+      open_packet(4'd15, 4'd0, 8'h70 + i);
+      close_packet();
+      expect_drop(MALFORMED, 15, 8'h70 + i, 1'b0);
+    end
+    waited = 0;
+    while (next_event < REPLAY_EVENTS && waited < 500) begin
+      @(posedge host_clk);
+      waited++;
+    end
+    host_cycles(40);
+    if (next_event != REPLAY_EVENTS || rx_busy)
+      fail($sformatf("host holds events up to %0d before the first host reset, %0d expected", next_event - 1,
+                     REPLAY_EVENTS - 1));
+
+    out_hold = 1'b1;
+    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, NONE);
+    while (!host_in_ready) @(posedge host_clk);
+    host_cycles(8);
+
+    // the REPLAY alone, then the second reset
+    out_budget = 2;
+    out_hold = 1'b0;
+    while (out_budget != 0) @(posedge host_clk);
+    out_hold = 1'b1;
+    out_budget = -1;
+    check_replay(1);
+    #1.0;
+    $display("%0.1f ns: second host reset one edge after the REPLAY was read, events 1 to 3 unread", $realtime);
+    pulse_resets(1'b0, 1'b0, 1'b1, 200.0, NONE);
+    out_hold = 1'b0;
+    waited = 0;
+    while ((replays_taken < 2 || replay_skip > 0) && waited < 500) begin
+      @(posedge host_clk);
+      waited++;
+    end
+    check_replay(2);
+    host_cycles(100);
+    if (next_event != REPLAY_EVENTS)
+      fail($sformatf("host expects event %0d after the second REPLAY, %0d expected", next_event, REPLAY_EVENTS));
+  endtask
+
+  // KEY READ WHILE THE CORE CLOCK IS STOPPED
+  // The key port is held with the last KEY_TAIL bytes of block 0 unread, so the hash fills the key
+  // FIFO with the first bytes of block 1 behind them. With the detector, the bases and the host
+  // output quiet, core_clk stops for CLOCK_STOP_NS and the key user reads every byte in the FIFO.
+  // The host reset comes RESTART_NS after core_clk runs again, while the key of block 1 is partial.
+  // The key of block 0 left whole microseconds before the reset, so it must not be abandoned.
+  localparam int      KEY_TAIL      = 6;
+  localparam realtime CLOCK_STOP_NS = 5000.0;
+  localparam realtime RESTART_NS    = 2000.0;
+
+  task automatic run_key_clock_stop();
+    setup_chip();
+    start_segment(0);
+    while (block_bytes[0] < key_length(0) - KEY_TAIL) @(posedge host_clk);
+    key_hold = 1'b1;
+    while (!block_hash_done[0]) @(posedge host_clk);
+    // block 1 fills the key FIFO behind the held bytes
+    #5000.0;
+
+    // quiet ports, then the stop
+    det_pause = 1'b1;
+    basis_enable = 1'b0;
+    control_hold = 1'b1;
+    wait_packet_done();
+    while (rx_busy) @(posedge host_clk);
+    out_hold = 1'b1;
+    host_cycles(4);
+    core_stopped = 1'b1;
+    #(2.0 * core_period);
+    key_hold = 1'b0;
+    #(CLOCK_STOP_NS);
+    if (block_bytes[0] != key_length(0) || block_bytes[1] == 0 || key_valid)
+      fail($sformatf("key FIFO not read empty with core_clk stopped: block 0 at %0d bytes, block 1 at %0d, key_valid %0b",
+                     block_bytes[0], block_bytes[1], key_valid));
+    $display("%0.1f ns: core_clk stopped %0.0f ns, the key user read the last %0d bytes of block 0 and %0d of block 1",
+             $realtime, CLOCK_STOP_NS, KEY_TAIL, block_bytes[1]);
+    core_stopped = 1'b0;
+    out_hold = 1'b0;
+    control_hold = 1'b0;
+    #(RESTART_NS);
+
+    // host reset with block 1 partly out
+    if (block_bytes[1] == key_length(1)) fail("key of block 1 complete before the host reset");
+    judge_host_reset(8);
+    if (block_abandoned[0]) fail("key of block 0, read whole while core_clk was stopped, reported ABANDONED");
+    if (!block_abandoned[1]) fail($sformatf("key of block 1, %0d bytes out at the host reset, not abandoned",
+                                            block_bytes[1]));
+    wait_settled(0, 1'b0);
+  endtask
+
   // RESETS ACROSS TRANSFERS
   // Each pair of rounds starts from a core reset and runs segment 0, then segment 1, with a host or
   // detector reset in mid-traffic in each. Every other host round puts the reset two to six core
@@ -2441,6 +2947,8 @@
   // the host reads, and the HASH_DONE of a key whose last bytes wait in the key FIFO. There the
   // offset grows by one core cycle every eighth round. The detector reset falls in the first block
   // of the segment, while entries flow from the detector FIFO into the sifter.
+  // key_end_crossings puts every host reset zero to seven core cycles after the last byte of a
+  // complete key leaves the key port, around the cycle in which the core sees that byte read.
   localparam int CROSS_ROUNDS_HOST = 8;
   localparam int CROSS_ROUNDS_DET  = 4;
   localparam int CROSS_SPAN        = 6;
@@ -2484,8 +2992,8 @@
       fail($sformatf("host_reset_crossings case has no key in the segment from block %0d", segment_first));
       return;
     end
-    kind = (round % 2 == 0) ? 0 : 1 + (round / 2) % 4;
-    offset = (kind == 0) ? 2 + (round / 2) % 5 : (round / 8) % CROSS_SPAN;
+    kind = (scenario == S_KEY_END) ? 5 : (round % 2 == 0) ? 0 : 1 + (round / 2) % 4;
+    offset = (kind == 0) ? 2 + (round / 2) % 5 : (kind == 5) ? round % 8 : (round / 8) % CROSS_SPAN;
 
     // Away from the mask marks the stream stops once the key has started, so that the host has
     // every mask word and knows the open block when the reset falls.
@@ -2497,10 +3005,11 @@
     case (kind)
       0: begin
         while (block_bytes[first_key] < 16) @(posedge host_clk);
+        // The block field wraps after 143 rounds.
         junk = {4'd15, 4'd0, 8'h70 + 8'(round)};
-        open_packet(4'd15, 4'd0, 8'h70 + round);
+        open_packet(4'd15, 4'd0, (8'h70 + round) & 255);
         close_urgent();
-        expect_drop(MALFORMED, 15, 8'h70 + round, 1'b1);
+        expect_drop(MALFORMED, 15, (8'h70 + round) & 255, 1'b1);
         do @(posedge host_clk); while (!(in_transfer && host_in_data == junk));
         mark = $realtime;
         #(mark + offset * core_period - $realtime);
@@ -2531,13 +3040,22 @@
         while (last_output_time == mark) @(posedge host_clk);
         what = "the first word after a 600 ns hold of the host output";
       end
-      default: begin
+      4: begin
         while (block_bytes[first_key] < key_length(first_key) - 20) @(posedge host_clk);
         key_hold = 1'b1;
         while (!block_hash_done[first_key]) @(posedge host_clk);
         what = $sformatf("HASH_DONE of block %0d with %0d bytes held", first_key,
                          key_length(first_key) - block_bytes[first_key]);
       end
+      default: begin
+        while (block_bytes[first_key] < key_length(first_key) - 1) @(posedge host_clk);
+        key_hold = 1'b1;
+        while (!block_hash_done[first_key]) @(posedge host_clk);
+        host_cycles(10);
+        key_hold = 1'b0;
+        while (block_bytes[first_key] < key_length(first_key)) @(posedge host_clk);
+        what = $sformatf("the last byte of block %0d at the key port", first_key);
+      end
     endcase
     @(posedge core_clk);
     if (kind != 0) #(offset * core_period);
@@ -2687,6 +3205,7 @@
     stop_time = 0.0;
     watchdog_ns = 2.0e6;
     scan_phase = 1'b0;
+    core_stopped = 1'b0;
     reset_samples = 0;
     key_epoch = 0;
     abandon_cause = 0;
@@ -2771,6 +3290,9 @@
     replay_skip = 0;
     replay_index = 0;
     replayed = 0;
+    replays_taken = 0;
+    replay_number = NONE;
+    replay_detail = NONE;
     fresh_events = 0;
     abandoned_events = 0;
     host_resets = 0;
@@ -2838,6 +3360,14 @@
       "host_reset_queue_full":       scenario = S_QUEUE_FULL;
       "tag_wait":                    scenario = S_TAG_WAIT;
       "det_reset_started_order":     scenario = S_STARTED_ORDER;
+      "tag_hold":                    scenario = S_TAG_HOLD;
+      "tag_hold_reset":              scenario = S_TAG_HOLD_RESET;
+      "number_wrap":                 scenario = S_NUMBER_WRAP;
+      "key_end_crossings":           scenario = S_KEY_END;
+      "det_reset_host_reset":        scenario = S_DET_THEN_HOST;
+      "queue_pop_done":              scenario = S_POP_DONE;
+      "host_reset_double_replay":    scenario = S_DOUBLE_REPLAY;
+      "key_read_clock_stop":         scenario = S_CLOCK_STOP;
       default: return 1'b0;
     endcase
     return 1'b1;
@@ -2854,9 +3384,10 @@
       return;
     end
     case_name = (case_given != "") ? case_given : (scenario == S_CORE_RESET) ? "all_resets"
-                : (scenario == S_HOST_CROSSINGS) ? "host_reset" : (scenario == S_DET_CROSSINGS) ? "det_reset"
-                : (scenario == S_QUEUE_FULL || scenario == S_TAG_WAIT) ? "workload"
-                : (scenario == S_STARTED_ORDER) ? "exchange" : name;
+                : (scenario inside {S_HOST_CROSSINGS, S_KEY_END, S_CLOCK_STOP}) ? "host_reset"
+                : (scenario == S_DET_CROSSINGS) ? "det_reset" : (scenario == S_DOUBLE_REPLAY) ? "host_reset_replay"
+                : (scenario inside {S_QUEUE_FULL, S_TAG_WAIT, S_TAG_HOLD, S_TAG_HOLD_RESET, S_NUMBER_WRAP, S_POP_DONE}) ? "workload"
+                : (scenario == S_STARTED_ORDER) ? "exchange" : (scenario == S_DET_THEN_HOST) ? "det_reset" : name;
     random_state = 32'h2545_f491 + 7919 * scenario;
 
     folder = {"tests/cases/", case_name, "/"};
@@ -2915,6 +3446,14 @@
           S_QUEUE_FULL:     run_queue_full();
           S_TAG_WAIT:       run_tag_wait();
           S_STARTED_ORDER:  run_det_reset_started_order();
+          S_TAG_HOLD:       run_tag_hold();
+          S_TAG_HOLD_RESET: run_tag_hold_reset();
+          S_NUMBER_WRAP:    run_number_wrap();
+          S_KEY_END:        run_reset_crossings(1'b1);
+          S_DET_THEN_HOST:  run_det_then_host();
+          S_POP_DONE:       run_pop_done();
+          S_DOUBLE_REPLAY:  run_double_replay();
+          S_CLOCK_STOP:     run_key_clock_stop();
           default:          run_plain();
         endcase
         #3000.0;
