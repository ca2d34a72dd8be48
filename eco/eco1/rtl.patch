diff -ruN a/rtl/host_if.sv b/rtl/host_if.sv
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -111,23 +111,30 @@
 
   // DECODER
   // Words wait while any event is still on its way into the queue, so that
-  // an event a word causes always finds its port free.
+  // an event a word causes always finds its port free. A unit's event of the
+  // previous word is not yet visible when the next word is taken, so a basis
+  // or CONFIG drop on the bus holds the take, else it would meet a decoder
+  // drop of the next word in the own event register.
   logic       own_valid;
+  logic       own_pending;
   logic       own_ready;
   logic       events_nearly_full;
   logic       hold;
   logic       decoder_drop;
   logic [3:0] decoder_drop_type;
   logic [7:0] decoder_drop_block;
+  logic       basis_drop;
+  logic       config_drop;
 
-  assign hold = own_valid || sift_ev_valid || recon_ev_valid || table_ev_valid ||
-                hash_ev_valid || events_nearly_full;
+  assign hold = own_valid || own_pending || basis_drop || config_drop || sift_ev_valid ||
+                recon_ev_valid || table_ev_valid || hash_ev_valid || events_nearly_full;
 
   host_if_decoder u_decoder (
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_enable     (scan_enable),
     .host_stream_rst (host_stream_rst),
+    .host_core_rst_n (host_core_rst_n),
     .hold            (hold),
     .in_valid        (in_valid),
     .in_data         (in_data),
@@ -147,7 +154,6 @@
   );
 
   // BASIS QUEUE
-  logic       basis_drop;
   logic [3:0] basis_drop_reason;
 
   host_if_basis u_basis (
@@ -172,7 +178,6 @@
 
   // CONFIG REGISTERS
   logic config_word;
-  logic config_drop;
 
   assign config_word = cmd_valid && !cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst;
   assign config_drop = cmd_valid && cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst &&
@@ -218,7 +223,7 @@
 
   // OWN DROP EVENTS
   // The decoder and the receivers here see a word in different cycles, and
-  // words are at least two cycles apart, so two drops never meet.
+  // the hold above keeps two drops apart.
   logic       own_drop;
   logic [3:0] own_reason;
   logic [3:0] own_type;
@@ -247,11 +252,16 @@
     end
   end
 
+  // A decoder drop can come from a word taken half cleared at a host reset.
+  // It waits one cycle in own_pending, and own_valid, the only flop that
+  // takes host_core_rst_n here, queues it only if the reset is still high.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      own_valid <= 1'b0;
+      own_pending <= 1'b0;
+      own_valid   <= 1'b0;
     end else begin
-      own_valid <= own_drop || (own_valid && !own_ready);
+      own_pending <= own_drop;
+      own_valid   <= (own_pending && host_core_rst_n) || (own_valid && !own_ready);
     end
   end
 
@@ -260,6 +270,8 @@
   logic [27:0] ev_entry;
   logic        ev_pop;
   logic [4:0]  port_ready;
+  logic [3:0]  events_queued;
+  logic        event_popped;
 
   host_if_events #(.PORTS(5)) u_events (
     .clk             (clk),
@@ -276,7 +288,9 @@
     .head_valid      (ev_valid),
     .head_event      (ev_entry),
     .pop             (ev_pop),
-    .nearly_full     (events_nearly_full)
+    .nearly_full     (events_nearly_full),
+    .queued_next     (events_queued),
+    .entry_popped    (event_popped)
   );
 
   assign own_ready      = port_ready[0];
@@ -291,6 +305,7 @@
   logic [15:0] mask_word;
   logic        marker_valid;
   logic [7:0]  marker_block;
+  logic        marker_free;
   logic        mask_start;
   logic        pop_word;
   logic        pop_marker;
@@ -309,6 +324,9 @@
     .head_data       (mask_word),
     .marker_valid    (marker_valid),
     .marker_block    (marker_block),
+    .marker_free     (marker_free),
+    .events_queued   (events_queued),
+    .event_popped    (event_popped),
     .packet_start    (mask_start),
     .pop_word        (pop_word),
     .pop_marker      (pop_marker)
@@ -327,7 +345,7 @@
     .mask_due        (mask_due),
     .mask_words      (mask_words),
     .mask_word       (mask_word),
-    .marker_valid    (marker_valid),
+    .marker_valid    (marker_valid && marker_free),
     .marker_block    (marker_block),
     .mask_start      (mask_start),
     .pop_word        (pop_word),
diff -ruN a/rtl/host_if_decoder.sv b/rtl/host_if_decoder.sv
--- a/rtl/host_if_decoder.sv
+++ b/rtl/host_if_decoder.sv
@@ -4,6 +4,7 @@
   input  logic        rst_n,
   input  logic        scan_enable,
   input  logic        host_stream_rst,
+  input  logic        host_core_rst_n,  // host FIFOs, core side
   input  logic        hold,
 
   input  logic        in_valid,
@@ -33,6 +34,7 @@
   logic [17:0] left;               // payload words still to come
   logic        gap;
   logic        take;
+  logic        word_valid;         // word taken, bus valid follows
 
   // At most one word in two cycles
   assign take     = in_valid && !gap && !hold && !host_stream_rst;
@@ -128,22 +130,29 @@
 
   assign next_last = (next_left == '0);
 
+  // The bus valid follows the taken word by one cycle and is the only flop
+  // of the bus that takes host_core_rst_n. A word captured half cleared as
+  // the host reset asserts is then taken by every unit or by none. The bus
+  // registers hold through that cycle, because words are two cycles apart.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_packet  <= 1'b0;
       count_next <= 1'b0;
       discard    <= 1'b0;
       gap        <= 1'b0;
+      word_valid <= 1'b0;
       cmd_valid  <= 1'b0;
     end else if (host_stream_rst) begin
       in_packet  <= 1'b0;
       count_next <= 1'b0;
       discard    <= 1'b0;
       gap        <= 1'b0;
+      word_valid <= 1'b0;
       cmd_valid  <= 1'b0;
     end else begin
-      gap       <= take;
-      cmd_valid <= broadcast;
+      gap        <= take;
+      word_valid <= broadcast;
+      cmd_valid  <= word_valid && host_core_rst_n;
       if (at_header) begin
         in_packet  <= known && !next_last;
         count_next <= has_count;
diff -ruN a/rtl/host_if_events.sv b/rtl/host_if_events.sv
--- a/rtl/host_if_events.sv
+++ b/rtl/host_if_events.sv
@@ -14,7 +14,9 @@
   output logic                   head_valid,
   output logic [27:0]            head_event,
   input  logic                   pop,
-  output logic                   nearly_full
+  output logic                   nearly_full,
+  output logic [3:0]             queued_next,   // events queued after this cycle
+  output logic                   entry_popped
 );
 
   import qkd_pkg::*;
@@ -72,6 +74,10 @@
 
   assign head_valid = !pop_q && (replay_due || pending != '0);
 
+  // The REPLAY word is no entry, so it is not counted.
+  assign queued_next  = 4'(wr_ptr + 8'(push) - rd_after);
+  assign entry_popped = entry_pop;
+
   // REPLAY AFTER A HOST RESET
   // The host output FIFO is cleared with the host, so the read pointer steps
   // back over the last sent events and a REPLAY event goes ahead of them.
diff -ruN a/rtl/host_if_mask.sv b/rtl/host_if_mask.sv
--- a/rtl/host_if_mask.sv
+++ b/rtl/host_if_mask.sv
@@ -15,6 +15,9 @@
   output logic [15:0] head_data,
   output logic        marker_valid,
   output logic [7:0]  marker_block,
+  output logic        marker_free,     // no event queued ahead of the marker
+  input  logic [3:0]  events_queued,
+  input  logic        event_popped,
   input  logic        packet_start,
   input  logic        pop_word,
   input  logic        pop_marker
@@ -74,6 +77,24 @@
     marker_block <= mask_data[7:0];
   end
 
+  // EVENTS AHEAD OF THE MARKER
+  // The marker leaves only after the events that were queued when it came.
+  logic [3:0] marker_events_ahead;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      marker_events_ahead <= '0;
+    end else if (host_stream_rst) begin
+      marker_events_ahead <= '0;
+    end else if (push_marker) begin
+      marker_events_ahead <= events_queued;
+    end else if (event_popped && marker_events_ahead != '0) begin
+      marker_events_ahead <= marker_events_ahead - 4'd1;
+    end
+  end
+
+  assign marker_free = (marker_events_ahead == '0);
+
   // WAIT TIMER
   // Restarted by every MASK packet, so the words left behind are counted
   // from that point, which only sends them earlier.
diff -ruN a/rtl/qkd_core.sv b/rtl/qkd_core.sv
--- a/rtl/qkd_core.sv
+++ b/rtl/qkd_core.sv
@@ -430,6 +430,7 @@
     .rst_n           (rst_n),
     .scan_enable     (scan_enable),
     .host_stream_rst (host_stream_rst),
+    .host_core_rst_n (host_core_rst_n),
     .cmd_valid       (cmd_valid),
     .cmd_head        (cmd_head),
     .cmd_last        (cmd_last),
diff -ruN a/rtl/recon.sv b/rtl/recon.sv
--- a/rtl/recon.sv
+++ b/rtl/recon.sv
@@ -114,8 +114,8 @@
   logic [3:0]  slot_free;
   logic [3:0]  free_set;
   logic [3:0]  free_clear;
-  logic [1:0]  queue_slot [2];
-  logic [7:0]  queue_num  [2];
+  logic [1:0]  queue_slot [3];
+  logic [7:0]  queue_num  [3];
   logic [1:0]  queue_count;
   logic        queue_pop;
   logic [2:0]  abandon_count;
@@ -145,7 +145,7 @@
       if (unpushed) begin
         free_set[current_slot] = 1'b1;
       end
-      for (int q = 0; q < 2; q++) begin
+      for (int q = 0; q < 3; q++) begin
         if (queue_count > q[1:0]) begin
           free_set[queue_slot[q]] = 1'b1;
         end
@@ -163,8 +163,10 @@
       queue_count   <= 2'd0;
       queue_slot[0] <= 2'd0;
       queue_slot[1] <= 2'd0;
+      queue_slot[2] <= 2'd0;
       queue_num[0]  <= 8'd0;
       queue_num[1]  <= 8'd0;
+      queue_num[2]  <= 8'd0;
     end else begin
       slot_free <= (slot_free & ~free_clear) | free_set;
       if (state == ST_PUSH && !host_stream_rst) begin
@@ -173,13 +175,19 @@
       if (abandon) begin
         queue_count <= 2'd0;
       end else if (queue_pop) begin
-        queue_slot[0] <= block_done && queue_count == 2'd1 ? block_slot : queue_slot[1];
-        queue_num[0]  <= block_done && queue_count == 2'd1 ? block_num : queue_num[1];
-        queue_count   <= queue_count - 2'd1 + {1'b0, block_done};
+        queue_slot[0] <= queue_slot[1];
+        queue_num[0]  <= queue_num[1];
+        queue_slot[1] <= queue_slot[2];
+        queue_num[1]  <= queue_num[2];
+        if (block_done) begin
+          queue_slot[queue_count - 2'd1] <= block_slot;
+          queue_num[queue_count - 2'd1]  <= block_num;
+        end
+        queue_count <= queue_count - 2'd1 + {1'b0, block_done};
       end else if (block_done && state != ST_ABANDON) begin
-        queue_slot[queue_count[0]] <= block_slot;
-        queue_num[queue_count[0]]  <= block_num;
-        queue_count                <= queue_count + 2'd1;
+        queue_slot[queue_count] <= block_slot;
+        queue_num[queue_count]  <= block_num;
+        queue_count             <= queue_count + 2'd1;
       end
     end
   end
@@ -994,7 +1002,7 @@
     if (unpushed) begin
       abandon_list[0] = current_block;
     end
-    for (int q = 0; q < 2; q++) begin
+    for (int q = 0; q < 3; q++) begin
       if (queue_count > q[1:0]) begin
         abandon_list[q + (unpushed ? 1 : 0)] = queue_num[q];
       end
diff -ruN a/rtl/sifter.sv b/rtl/sifter.sv
--- a/rtl/sifter.sv
+++ b/rtl/sifter.sv
@@ -62,12 +62,13 @@
   logic   start_ok;
   logic   det_hit;
   logic   host_hit;
+  logic   det_abandoned;           // marker loaded, no START since
 
   assign running   = (state == RUN) && !det_stream_rst && !host_stream_rst;
   assign start_cmd = cmd_valid && cmd_head && (cmd_type == PKT_START) && !host_stream_rst;
   assign start_ok  = start_cmd && (state == IDLE) && !det_stream_rst;
   assign det_hit   = (state == RUN) && det_stream_rst && !host_stream_rst;
-  assign host_hit  = (state != IDLE) && host_stream_rst;
+  assign host_hit  = ((state != IDLE) || det_abandoned) && host_stream_rst;
 
 
   // BASIS COMPARE
@@ -302,12 +303,14 @@
   end
 
   // MASK WORDS
+  // The marker waits for an event still in the sifter's own register, so
+  // that a STARTED reaches the event queue before the marker exists.
   logic partial_flush;
   logic marker_load;
 
   assign partial_flush = (state == FLUSH) && !host_stream_rst && !mask_valid && (mask_pos != '0);
   assign marker_load   = (state == FLUSH) && !host_stream_rst && (!mask_valid || mask_ready) &&
-                         (mask_pos == '0);
+                         (mask_pos == '0) && !ev_valid;
 
   logic mask_clk;
 
@@ -376,6 +379,20 @@
     end
   end
 
+  // DETECTOR RESET ABANDON
+  // A host reset clears the mask queue and with it a marker not yet sent, so
+  // the block is abandoned again at the host reset, even in IDLE. open_block
+  // keeps the marker's block until the next accepted START.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      det_abandoned <= 1'b0;
+    end else if (host_stream_rst || start_ok) begin
+      det_abandoned <= 1'b0;
+    end else if (marker_load) begin
+      det_abandoned <= 1'b1;
+    end
+  end
+
   // The started flag follows state RUN from a flop of its own, because the
   // detector domain synchronizes it and a decode of the state could glitch.
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/toeplitz.sv b/rtl/toeplitz.sv
--- a/rtl/toeplitz.sv
+++ b/rtl/toeplitz.sv
@@ -8,6 +8,7 @@
   input  logic        rst_n,
   input  logic        scan_enable,
   input  logic        host_stream_rst,
+  input  logic        host_core_rst_n,  // key FIFO, core side
 
   // COMMAND BUS
   input  logic        cmd_valid,
@@ -615,7 +616,9 @@
 
   // LAST COMPLETE KEY
   // The key may still be in the key FIFO until the read pointer seen in the
-  // core reaches the write pointer after its last byte.
+  // core reaches the write pointer after its last byte. The compare is used
+  // only while host_core_rst_n is high, because key_rd_ptr can capture any
+  // value in the cycle in which the host reset asserts.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done_event    <= 1'b0;
@@ -630,7 +633,7 @@
         last_key_open <= 1'b0;
       end else if (byte_take && key_complete) begin
         last_key_open <= 1'b1;
-      end else if (!host_stream_rst && key_rd_ptr == last_key_end) begin
+      end else if (host_core_rst_n && !host_stream_rst && key_rd_ptr == last_key_end) begin
         last_key_open <= 1'b0;
       end
     end
