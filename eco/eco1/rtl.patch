diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -1,4 +1,4 @@
-// Test clock muxes, reset synchronizers and the test-mode gating of the host and key outputs.
+// Test clock muxes, test entry, reset synchronizers and the test-mode gating of the host and key outputs.
 module clock_reset (
   input  logic        core_clk,
   input  logic        det_clk,
@@ -20,6 +20,8 @@
   output logic        det_stream_rst,
   output logic        host_stream_rst,
   output logic        scan_enable,
+  output logic        test_clear,        // test entry, clears flops that can hold key bits
+  output logic        test_active,       // test mode, or up to two edges after it falls
 
   input  logic [15:0] scan_out,
   input  logic        func_host_in_ready,
@@ -49,6 +51,21 @@
     .clk_out   (host_domain_clk)
   );
 
+  // TEST ENTRY
+  // No reset, so that the rising test_mode alone starts the entry. In
+  // functional mode test_mode is low and both flops read 0 after two edges.
+  // The scan stitch keeps these two flops out of the chains.
+  logic test_seen;
+  logic test_ready;
+
+  always_ff @(posedge core_clk) begin
+    test_seen  <= test_mode;
+    test_ready <= test_seen;
+  end
+
+  assign test_clear  = test_mode & !test_ready;
+  assign test_active = test_mode | test_ready;
+
   // RESET SYNCHRONIZERS
   logic det_side_n;
   logic host_side_n;
@@ -57,38 +74,43 @@
   assign host_side_n = rst_host_n & rst_core_n;
 
   qkd_reset_sync u_core_rst (
-    .clk       (core_clk),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_rst_n)
+    .clk        (core_clk),
+    .rst_in_n   (rst_core_n),
+    .test_mode  (test_mode),
+    .test_ready (test_ready),
+    .rst_out_n  (core_rst_n)
   );
 
   qkd_reset_sync u_det_rst (
-    .clk       (det_domain_clk),
-    .rst_in_n  (det_side_n),
-    .test_mode (test_mode),
-    .rst_out_n (det_rst_n)
+    .clk        (det_domain_clk),
+    .rst_in_n   (det_side_n),
+    .test_mode  (test_mode),
+    .test_ready (test_ready),
+    .rst_out_n  (det_rst_n)
   );
 
   qkd_reset_sync u_det_core_rst (
-    .clk       (core_clk),
-    .rst_in_n  (det_side_n),
-    .test_mode (test_mode),
-    .rst_out_n (det_core_rst_n)
+    .clk        (core_clk),
+    .rst_in_n   (det_side_n),
+    .test_mode  (test_mode),
+    .test_ready (test_ready),
+    .rst_out_n  (det_core_rst_n)
   );
 
   qkd_reset_sync u_host_rst (
-    .clk       (host_domain_clk),
-    .rst_in_n  (host_side_n),
-    .test_mode (test_mode),
-    .rst_out_n (host_rst_n)
+    .clk        (host_domain_clk),
+    .rst_in_n   (host_side_n),
+    .test_mode  (test_mode),
+    .test_ready (test_ready),
+    .rst_out_n  (host_rst_n)
   );
 
   qkd_reset_sync u_host_core_rst (
-    .clk       (core_clk),
-    .rst_in_n  (host_side_n),
-    .test_mode (test_mode),
-    .rst_out_n (host_core_rst_n)
+    .clk        (core_clk),
+    .rst_in_n   (host_side_n),
+    .test_mode  (test_mode),
+    .test_ready (test_ready),
+    .rst_out_n  (host_core_rst_n)
   );
 
   // STREAM RESET LEVELS
@@ -107,10 +129,12 @@
   assign host_stream_rst = test_mode ? !host_side_n : !pins_at_core[1];
 
   // SCAN AND TEST GATING OF THE OUTPUTS
-  assign scan_enable    = test_mode & host_in_valid;
+  // Shift and the scan outputs wait for test entry, so that no shift edge
+  // comes before the clear.
+  assign scan_enable    = test_mode & host_in_valid & test_ready;
   assign host_in_ready  = func_host_in_ready & !test_mode;
   assign host_out_valid = func_host_out_valid & !test_mode;
-  assign host_out_data  = test_mode ? scan_out : func_host_out_data;
+  assign host_out_data  = test_mode ? scan_out & {16{test_ready}} : func_host_out_data;
   assign key_valid      = func_key_valid & !test_mode;
   assign key_data       = func_key_data & {8{!test_mode}};
 
diff -ruN a/rtl/det_if.sv b/rtl/det_if.sv
--- a/rtl/det_if.sv
+++ b/rtl/det_if.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,          // core side, low for a detector or core reset
   input  logic        scan_enable,
+  input  logic        test_clear,
 
   input  logic        det_valid,
   input  logic [3:0]  det_click,
@@ -27,7 +28,7 @@
     valid_q <= det_valid;
     click_q <= det_click;
     basis_q <= det_basis;
-    bit_q   <= det_bit;
+    bit_q   <= test_clear ? '0 : det_bit;
   end
 
   logic started;
@@ -95,7 +96,8 @@
     .rd_valid       (entry_valid),
     .rd_data        (entry_data),
     .rd_ready       (entry_ready),
-    .scan_enable    (scan_enable)
+    .scan_enable    (scan_enable),
+    .clear          (test_clear)
   );
 
 endmodule
diff -ruN a/rtl/hash_buffer.sv b/rtl/hash_buffer.sv
--- a/rtl/hash_buffer.sv
+++ b/rtl/hash_buffer.sv
@@ -3,6 +3,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_active,
+  input  logic        test_clear,
 
   input  logic        buf_a_we,
   input  logic [8:0]  buf_a_addr,
@@ -27,26 +29,31 @@
   // PORT A INPUT FLOPS
   qkd_clock_gate u_write_gate (
     .clk         (clk),
-    .enable      (buf_a_we),
+    .enable      (buf_a_we || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (write_clk)
   );
 
   always_ff @(posedge write_clk) begin
-    write_addr <= buf_a_addr;
-    write_data <= buf_a_wdata;
+    if (test_clear) begin
+      write_addr <= '0;
+      write_data <= '0;
+    end else begin
+      write_addr <= buf_a_addr;
+      write_data <= buf_a_wdata;
+    end
   end
 
   // PORT B INPUT FLOPS
   qkd_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (buf_b_re),
+    .enable      (buf_b_re || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (read_clk)
   );
 
   always_ff @(posedge read_clk) begin
-    read_addr <= buf_b_addr;
+    read_addr <= test_clear ? '0 : buf_b_addr;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -102,15 +109,19 @@
   // verilator lint_on PINCONNECTEMPTY
 
   // PORT B CAPTURE
+  // The register takes 0 in test mode, so that no capture cycle can bring
+  // key bits from the macro into the chains. It also does so for the two
+  // edges after test_mode falls, because a short low pulse on test_mode
+  // would otherwise capture the macro output with test_ready still high.
   qkd_clock_gate u_capture_gate (
     .clk         (clk),
-    .enable      (read_done),
+    .enable      (read_done || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (capture_clk)
   );
 
   always_ff @(posedge capture_clk) begin
-    buf_b_rdata <= read_data;
+    buf_b_rdata <= test_active ? '0 : read_data;
   end
 
 endmodule
diff -ruN a/rtl/host_if.sv b/rtl/host_if.sv
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -106,28 +106,36 @@
     .rd_valid       (in_valid),
     .rd_data        (in_data),
     .rd_ready       (in_ready),
-    .scan_enable    (scan_enable)
+    .scan_enable    (scan_enable),
+    .clear          (1'b0)
   );
 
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
@@ -147,7 +155,6 @@
   );
 
   // BASIS QUEUE
-  logic       basis_drop;
   logic [3:0] basis_drop_reason;
 
   host_if_basis u_basis (
@@ -172,7 +179,6 @@
 
   // CONFIG REGISTERS
   logic config_word;
-  logic config_drop;
 
   assign config_word = cmd_valid && !cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst;
   assign config_drop = cmd_valid && cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst &&
@@ -218,7 +224,7 @@
 
   // OWN DROP EVENTS
   // The decoder and the receivers here see a word in different cycles, and
-  // words are at least two cycles apart, so two drops never meet.
+  // the hold above keeps two drops apart.
   logic       own_drop;
   logic [3:0] own_reason;
   logic [3:0] own_type;
@@ -247,11 +253,16 @@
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
 
@@ -260,6 +271,8 @@
   logic [27:0] ev_entry;
   logic        ev_pop;
   logic [4:0]  port_ready;
+  logic [3:0]  events_queued;
+  logic        event_popped;
 
   host_if_events #(.PORTS(5)) u_events (
     .clk             (clk),
@@ -276,7 +289,9 @@
     .head_valid      (ev_valid),
     .head_event      (ev_entry),
     .pop             (ev_pop),
-    .nearly_full     (events_nearly_full)
+    .nearly_full     (events_nearly_full),
+    .queued_next     (events_queued),
+    .entry_popped    (event_popped)
   );
 
   assign own_ready      = port_ready[0];
@@ -291,6 +306,7 @@
   logic [15:0] mask_word;
   logic        marker_valid;
   logic [7:0]  marker_block;
+  logic        marker_free;
   logic        mask_start;
   logic        pop_word;
   logic        pop_marker;
@@ -309,6 +325,9 @@
     .head_data       (mask_word),
     .marker_valid    (marker_valid),
     .marker_block    (marker_block),
+    .marker_free     (marker_free),
+    .events_queued   (events_queued),
+    .event_popped    (event_popped),
     .packet_start    (mask_start),
     .pop_word        (pop_word),
     .pop_marker      (pop_marker)
@@ -327,7 +346,7 @@
     .mask_due        (mask_due),
     .mask_words      (mask_words),
     .mask_word       (mask_word),
-    .marker_valid    (marker_valid),
+    .marker_valid    (marker_valid && marker_free),
     .marker_block    (marker_block),
     .mask_start      (mask_start),
     .pop_word        (pop_word),
@@ -356,7 +375,8 @@
     .rd_valid       (host_out_valid),
     .rd_data        (host_out_data),
     .rd_ready       (host_out_ready),
-    .scan_enable    (scan_enable)
+    .scan_enable    (scan_enable),
+    .clear          (1'b0)
   );
 
 endmodule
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
@@ -26,6 +28,7 @@
   logic [7:0]  rd_ptr;
   logic [7:0]  pending;
   logic [2:0]  sent;           // sent events kept for a replay
+  logic [2:0]  carried;        // events after rd_ptr that the host output carried before
   logic        push;
   logic [27:0] push_event;
 
@@ -56,12 +59,15 @@
   logic [2:0] replay_count;
   logic [7:0] rd_after;
   logic [2:0] sent_after;
+  logic [2:0] carried_after;
   logic entry_pop;
 
   assign entry_pop  = pop_q && !replay_due;
   assign rd_after   = rd_ptr + 8'(entry_pop);
   assign sent_after = (entry_pop && sent != 3'd4) ? sent + 3'd1 : sent;
 
+  assign carried_after = (entry_pop && carried != '0) ? carried - 3'd1 : carried;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pop_q <= 1'b0;
@@ -72,27 +78,35 @@
 
   assign head_valid = !pop_q && (replay_due || pending != '0);
 
+  // The REPLAY word is no entry, so it is not counted.
+  assign queued_next  = 4'(wr_ptr + 8'(push) - rd_after);
+  assign entry_popped = entry_pop;
+
   // REPLAY AFTER A HOST RESET
   // The host output FIFO is cleared with the host, so the read pointer steps
   // back over the last sent events and a REPLAY event goes ahead of them.
+  // Events stepped back over at an earlier reset and not yet sent again stay
+  // counted, so a second reset before they leave still replays all of them.
+  // The sum never exceeds four, because only the last four sent are kept.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wr_ptr       <= '0;
       rd_ptr       <= '0;
       sent         <= '0;
+      carried      <= '0;
       replay_due   <= 1'b0;
       replay_count <= '0;
     end else if (host_stream_rst) begin
       rd_ptr       <= rd_after - 8'(sent_after);
       sent         <= '0;
+      carried      <= carried_after + sent_after;
       replay_due   <= 1'b1;
-      if (!replay_due || sent_after != '0) begin
-        replay_count <= sent_after;
-      end
+      replay_count <= carried_after + sent_after;
     end else begin
-      wr_ptr <= wr_ptr + 8'(push);
-      rd_ptr <= rd_after;
-      sent   <= sent_after;
+      wr_ptr  <= wr_ptr + 8'(push);
+      rd_ptr  <= rd_after;
+      sent    <= sent_after;
+      carried <= carried_after;
       if (pop_q && replay_due) begin
         replay_due <= 1'b0;
       end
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
diff -ruN a/rtl/key_bank_ram.sv b/rtl/key_bank_ram.sv
--- a/rtl/key_bank_ram.sv
+++ b/rtl/key_bank_ram.sv
@@ -3,6 +3,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_active,
+  input  logic        test_clear,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -37,14 +39,19 @@
 
   qkd_clock_gate u_req_gate (
     .clk         (clk),
-    .enable      (en),
+    .enable      (en || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (req_clk)
   );
 
   always_ff @(posedge req_clk) begin
-    addr_q  <= addr;
-    wdata_q <= wdata;
+    if (test_clear) begin
+      addr_q  <= '0;
+      wdata_q <= '0;
+    end else begin
+      addr_q  <= addr;
+      wdata_q <= wdata;
+    end
   end
 
   // MACRO
@@ -69,15 +76,19 @@
   );
 
   // CAPTURE
+  // The register takes 0 in test mode, so that no capture cycle can bring
+  // key bits from the macro into the chains. It also does so for the two
+  // edges after test_mode falls, because a short low pulse on test_mode
+  // would otherwise capture the macro output with test_ready still high.
   qkd_clock_gate u_cap_gate (
     .clk         (clk),
-    .enable      (dout_new),
+    .enable      (dout_new || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (cap_clk)
   );
 
   always_ff @(posedge cap_clk) begin
-    rdata <= dout;
+    rdata <= test_active ? '0 : dout;
   end
 
 endmodule
diff -ruN a/rtl/key_banks.sv b/rtl/key_banks.sv
--- a/rtl/key_banks.sv
+++ b/rtl/key_banks.sv
@@ -3,6 +3,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_active,
+  input  logic        test_clear,
 
   // SIFTER
   input  logic        sift_we,
@@ -41,6 +43,8 @@
       .clk         (clk),
       .rst_n       (rst_n),
       .scan_enable (scan_enable),
+      .test_active (test_active),
+      .test_clear  (test_clear),
       .en          (en),
       .we          (we),
       .addr        (addr),
diff -ruN a/rtl/key_if.sv b/rtl/key_if.sv
--- a/rtl/key_if.sv
+++ b/rtl/key_if.sv
@@ -4,6 +4,7 @@
   input  logic       rst_n,
   input  logic       fifo_core_rst_n,
   input  logic       scan_enable,
+  input  logic       test_clear,
 
   input  logic       key_byte_valid,
   input  logic [7:0] key_byte,
@@ -36,7 +37,8 @@
     .rd_valid       (key_valid),
     .rd_data        (key_data),
     .rd_ready       (key_ready),
-    .scan_enable    (scan_enable)
+    .scan_enable    (scan_enable),
+    .clear          (test_clear)
   );
 
   // WRITE POINTER
diff -ruN a/rtl/qkd_async_fifo.sv b/rtl/qkd_async_fifo.sv
--- a/rtl/qkd_async_fifo.sv
+++ b/rtl/qkd_async_fifo.sv
@@ -16,7 +16,8 @@
   output logic [WIDTH-1:0]      rd_data,
   input  logic                  rd_ready,
 
-  input  logic                  scan_enable
+  input  logic                  scan_enable,
+  input  logic                  clear           // write-clock level, zeroes the storage
 );
 
   localparam int DEPTH = 1 << DEPTH_LOG2;
@@ -76,7 +77,7 @@
 
     qkd_clock_gate u_gate (
       .clk         (wr_clk),
-      .enable      (wr_fire && (wr_ptr[DEPTH_LOG2-1:0] == e)),
+      .enable      (clear || (wr_fire && (wr_ptr[DEPTH_LOG2-1:0] == e))),
       .scan_enable (scan_enable),
       .gated_clk   (entry_clk)
     );
@@ -84,7 +85,7 @@
     logic [WIDTH-1:0] value;
 
     always_ff @(posedge entry_clk) begin
-      value <= wr_data;
+      value <= clear ? '0 : wr_data;
     end
 
     assign entry[e] = value;
diff -ruN a/rtl/qkd_core.sv b/rtl/qkd_core.sv
--- a/rtl/qkd_core.sv
+++ b/rtl/qkd_core.sv
@@ -35,6 +35,8 @@
   logic        det_stream_rst;
   logic        host_stream_rst;
   logic        scan_enable;
+  logic        test_clear;
+  logic        test_active;
 
   // The scan chains are stitched after placement. The stitcher connects
   // scan_in to the chain heads and rewires scan_out from the chain tails.
@@ -71,6 +73,8 @@
     .det_stream_rst      (det_stream_rst),
     .host_stream_rst     (host_stream_rst),
     .scan_enable         (scan_enable),
+    .test_clear          (test_clear),
+    .test_active         (test_active),
     .scan_out            (scan_out),
     .func_host_in_ready  (func_host_in_ready),
     .func_host_out_valid (func_host_out_valid),
@@ -96,6 +100,7 @@
     .clk          (core_clk),
     .rst_n        (det_core_rst_n),
     .scan_enable  (scan_enable),
+    .test_clear   (test_clear),
     .det_valid    (det_valid),
     .det_click    (det_click),
     .det_basis    (det_basis),
@@ -228,6 +233,7 @@
     .clk             (core_clk),
     .rst_n           (rst_n),
     .scan_enable     (scan_enable),
+    .test_clear      (test_clear),
     .det_stream_rst  (det_stream_rst),
     .host_stream_rst (host_stream_rst),
     .entry_valid     (entry_valid),
@@ -275,6 +281,8 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .scan_enable (scan_enable),
+    .test_active (test_active),
+    .test_clear  (test_clear),
     .sift_we     (sift_we),
     .sift_addr   (sift_addr),
     .sift_data   (sift_data),
@@ -308,6 +316,7 @@
     .clk             (core_clk),
     .rst_n           (rst_n),
     .scan_enable     (scan_enable),
+    .test_clear      (test_clear),
     .host_stream_rst (host_stream_rst),
     .cmd_valid       (cmd_valid),
     .cmd_head        (cmd_head),
@@ -406,6 +415,8 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .scan_enable (scan_enable),
+    .test_active (test_active),
+    .test_clear  (test_clear),
     .buf_a_we    (buf_a_we),
     .buf_a_addr  (buf_a_addr),
     .buf_a_wdata (buf_a_wdata),
@@ -429,7 +440,9 @@
     .clk             (core_clk),
     .rst_n           (rst_n),
     .scan_enable     (scan_enable),
+    .test_clear      (test_clear),
     .host_stream_rst (host_stream_rst),
+    .host_core_rst_n (host_core_rst_n),
     .cmd_valid       (cmd_valid),
     .cmd_head        (cmd_head),
     .cmd_last        (cmd_last),
@@ -472,6 +485,7 @@
     .rst_n           (rst_n),
     .fifo_core_rst_n (host_core_rst_n),
     .scan_enable     (scan_enable),
+    .test_clear      (test_clear),
     .key_byte_valid  (key_byte_valid),
     .key_byte        (key_byte),
     .key_byte_ready  (key_byte_ready),
diff -ruN a/rtl/qkd_reset_sync.sv b/rtl/qkd_reset_sync.sv
--- a/rtl/qkd_reset_sync.sv
+++ b/rtl/qkd_reset_sync.sv
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
+  input  logic test_ready,
   output logic rst_out_n
 );
 
@@ -20,7 +21,9 @@
   end
 
   // Scan bypass: in test mode the pin drives the reset tree directly, so
-  // that the tester controls every flop's reset.
-  assign rst_out_n = test_mode ? rst_in_n : stage2;
+  // that the tester controls every flop's reset. The reset is also held
+  // until test entry has completed, which clears every reset flop when
+  // test_mode rises.
+  assign rst_out_n = test_mode ? rst_in_n & test_ready : stage2;
 
 endmodule
diff -ruN a/rtl/recon.sv b/rtl/recon.sv
--- a/rtl/recon.sv
+++ b/rtl/recon.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_clear,
   input  logic        host_stream_rst,
 
   // COMMAND BUS
@@ -114,8 +115,8 @@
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
@@ -145,7 +146,7 @@
       if (unpushed) begin
         free_set[current_slot] = 1'b1;
       end
-      for (int q = 0; q < 2; q++) begin
+      for (int q = 0; q < 3; q++) begin
         if (queue_count > q[1:0]) begin
           free_set[queue_slot[q]] = 1'b1;
         end
@@ -163,8 +164,10 @@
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
@@ -173,13 +176,19 @@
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
@@ -662,6 +671,7 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_enable (scan_enable),
+    .test_clear  (test_clear),
     .clear       (sweep_clear),
     .half_valid  (sweep_half),
     .half        (sweep_data),
@@ -765,26 +775,26 @@
 
   qkd_clock_gate u_acc_gate (
     .clk         (clk),
-    .enable      (line_acc_write),
+    .enable      (line_acc_write || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (line_acc_clk)
   );
 
   always_ff @(posedge line_acc_clk) begin
-    line_acc <= line_acc_next;
+    line_acc <= test_clear ? '0 : line_acc_next;
   end
 
   logic pending_clk;
 
   qkd_clock_gate u_pend_gate (
     .clk         (clk),
-    .enable      (pending_load),
+    .enable      (pending_load || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (pending_clk)
   );
 
   always_ff @(posedge pending_clk) begin
-    pending_line <= pending_next;
+    pending_line <= test_clear ? '0 : pending_next;
   end
 
   // PACKET OUTPUT
@@ -952,6 +962,7 @@
   recon_tag u_tag (
     .clk         (clk),
     .scan_enable (scan_enable),
+    .test_clear  (test_clear),
     .start       (tag_start),
     .key         (verify_key),
     .word_valid  (tag_feed),
@@ -994,7 +1005,7 @@
     if (unpushed) begin
       abandon_list[0] = current_block;
     end
-    for (int q = 0; q < 2; q++) begin
+    for (int q = 0; q < 3; q++) begin
       if (queue_count > q[1:0]) begin
         abandon_list[q + (unpushed ? 1 : 0)] = queue_num[q];
       end
diff -ruN a/rtl/recon_sweep.sv b/rtl/recon_sweep.sv
--- a/rtl/recon_sweep.sv
+++ b/rtl/recon_sweep.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_clear,
   input  logic        clear,
   input  logic        half_valid,
   input  logic [31:0] half,     // four groups
@@ -53,13 +54,13 @@
 
   qkd_clock_gate u_stage_gate (
     .clk         (clk),
-    .enable      (half_valid),
+    .enable      (half_valid || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (stage_clk)
   );
 
   always_ff @(posedge stage_clk) begin
-    stage_bits <= kept;
+    stage_bits <= test_clear ? '0 : kept;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/recon_tag.sv b/rtl/recon_tag.sv
--- a/rtl/recon_tag.sv
+++ b/rtl/recon_tag.sv
@@ -2,6 +2,7 @@
 module recon_tag (
   input  logic        clk,
   input  logic        scan_enable,
+  input  logic        test_clear,
   input  logic        start,
   input  logic [31:0] key,
   input  logic        word_valid,
@@ -50,13 +51,13 @@
   // TAG REGISTER
   qkd_clock_gate u_tag_gate (
     .clk         (clk),
-    .enable      (start || word_valid),
+    .enable      (start || word_valid || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (tag_clk)
   );
 
   always_ff @(posedge tag_clk) begin
-    tag <= start ? 32'd0 : tag_next;
+    tag <= (start || test_clear) ? 32'd0 : tag_next;
   end
 
 endmodule
diff -ruN a/rtl/sifter.sv b/rtl/sifter.sv
--- a/rtl/sifter.sv
+++ b/rtl/sifter.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_clear,
   input  logic        det_stream_rst,
   input  logic        host_stream_rst,
 
@@ -62,12 +63,13 @@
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
@@ -95,14 +97,14 @@
 
   qkd_clock_gate u_match_gate (
     .clk         (clk),
-    .enable      (match_load),
+    .enable      (match_load || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (match_clk)
   );
 
   always_ff @(posedge match_clk) begin
-    match_slots <= is_drop ? 4'b0000 : entry_data[3:0] & ~(entry_data[7:4] ^ peer_basis);
-    match_bits <= entry_data[11:8];
+    match_slots <= (is_drop || test_clear) ? 4'b0000 : entry_data[3:0] & ~(entry_data[7:4] ^ peer_basis);
+    match_bits  <= test_clear ? 4'b0000 : entry_data[11:8];
   end
 
   logic drop_clk;
@@ -217,7 +219,7 @@
 
   qkd_clock_gate u_line_gate (
     .clk         (clk),
-    .enable      ((pack_step && (kept_count != '0)) || spill_insert),
+    .enable      ((pack_step && (kept_count != '0)) || spill_insert || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (line_clk)
   );
@@ -225,7 +227,7 @@
   // The bank captures the line in the cycle after it fills. Bits that spill
   // over enter in that same cycle, and the bank still sees the old line.
   always_ff @(posedge line_clk) begin
-    line <= 64'(shift_src >> shift_by);
+    line <= test_clear ? '0 : 64'(shift_src >> shift_by);
   end
 
   assign sift_data = line;
@@ -302,12 +304,14 @@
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
 
@@ -376,6 +380,20 @@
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
@@ -7,7 +7,9 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_enable,
+  input  logic        test_clear,
   input  logic        host_stream_rst,
+  input  logic        host_core_rst_n,  // key FIFO, core side
 
   // COMMAND BUS
   input  logic        cmd_valid,
@@ -540,6 +542,7 @@
   ) u_array (
     .clk          (clk),
     .scan_enable  (scan_enable),
+    .test_clear   (test_clear),
     .window_shift (window_shift),
     .window_zero  (window_zero),
     .seed_word    (seed_rdata),
@@ -615,7 +618,16 @@
 
   // LAST COMPLETE KEY
   // The key may still be in the key FIFO until the read pointer seen in the
-  // core reaches the write pointer after its last byte.
+  // core reaches the write pointer after its last byte. The compare is used
+  // only while host_core_rst_n is high, because key_rd_ptr can capture any
+  // value in the cycle in which the host reset asserts. It tests for reached
+  // or passed, because after a core clock stop the synchronized pointer can
+  // step over the end in one cycle. The read pointer is never more than the
+  // FIFO depth (32) behind the end, nor that far past it.
+  logic [5:0] past_key_end;
+
+  assign past_key_end = key_rd_ptr - last_key_end;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done_event    <= 1'b0;
@@ -630,7 +642,7 @@
         last_key_open <= 1'b0;
       end else if (byte_take && key_complete) begin
         last_key_open <= 1'b1;
-      end else if (!host_stream_rst && key_rd_ptr == last_key_end) begin
+      end else if (host_core_rst_n && !host_stream_rst && past_key_end < 6'd32) begin
         last_key_open <= 1'b0;
       end
     end
diff -ruN a/rtl/toeplitz_array.sv b/rtl/toeplitz_array.sv
--- a/rtl/toeplitz_array.sv
+++ b/rtl/toeplitz_array.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        scan_enable,
+  input  logic        test_clear,
 
   input  logic        window_shift,
   input  logic        window_zero,
@@ -49,43 +50,46 @@
   // INPUT WORD
   qkd_clock_gate u_word_gate (
     .clk         (clk),
-    .enable      (word_load),
+    .enable      (word_load || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (word_clk)
   );
 
   always_ff @(posedge word_clk) begin
-    word <= buffer_word;
+    word <= test_clear ? '0 : buffer_word;
   end
 
   // ACCUMULATORS
   qkd_clock_gate u_acc_gate (
     .clk         (clk),
-    .enable      (acc_enable),
+    .enable      (acc_enable || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (acc_clk)
   );
 
   for (genvar i = 0; i < COLUMNS; i++) begin : g_column
     toeplitz_column u_column (
-      .acc_clk  (acc_clk),
-      .acc_load (acc_load),
-      .diagonal (window[COLUMNS-1-i +: 32]),
-      .word     (word),
-      .acc      (acc[i])
+      .acc_clk   (acc_clk),
+      .acc_load  (acc_load),
+      .acc_clear (test_clear),
+      .diagonal  (window[COLUMNS-1-i +: 32]),
+      .word      (word),
+      .acc       (acc[i])
     );
   end
 
   // OUTPUT REGISTER
   qkd_clock_gate u_out_gate (
     .clk         (clk),
-    .enable      (out_load || out_shift),
+    .enable      (out_load || out_shift || test_clear),
     .scan_enable (scan_enable),
     .gated_clk   (out_clk)
   );
 
   always_ff @(posedge out_clk) begin
-    if (out_load) begin
+    if (test_clear) begin
+      out_reg <= '0;
+    end else if (out_load) begin
       out_reg <= acc;
     end else begin
       out_reg <= {8'd0, out_reg[COLUMNS-1:8]};
diff -ruN a/rtl/toeplitz_column.sv b/rtl/toeplitz_column.sv
--- a/rtl/toeplitz_column.sv
+++ b/rtl/toeplitz_column.sv
@@ -2,13 +2,14 @@
 module toeplitz_column (
   input  logic        acc_clk,
   input  logic        acc_load,
+  input  logic        acc_clear,
   input  logic [31:0] diagonal,
   input  logic [31:0] word,
   output logic        acc
 );
 
   always_ff @(posedge acc_clk) begin
-    acc <= (acc & !acc_load) ^ (^(diagonal & word));
+    acc <= acc_clear ? 1'b0 : (acc & !acc_load) ^ (^(diagonal & word));
   end
 
 endmodule
