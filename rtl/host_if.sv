// Host port with its FIFOs, packet decoder, basis and mask queues, events and registers.
module host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        det_stream_rst,
  input  logic        host_stream_rst,
  input  logic        host_core_rst_n,  // host FIFOs, core side
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic        host_in_valid,
  input  logic [15:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [15:0] host_out_data,
  input  logic        host_out_ready,

  output logic        cmd_valid,
  output logic        cmd_head,
  output logic        cmd_last,
  output logic        cmd_drop,
  output logic [3:0]  cmd_type,
  output logic [3:0]  cmd_aux,
  output logic [7:0]  cmd_block,
  output logic [9:0]  cmd_index,
  output logic [15:0] cmd_data,

  input  logic        sift_started,
  output logic        basis_valid,
  output logic [15:0] basis_data,
  input  logic        basis_ready,
  input  logic        mask_valid,
  input  logic [15:0] mask_data,
  input  logic        mask_end,
  output logic        mask_ready,

  input  logic        sift_ev_valid,
  input  logic [3:0]  sift_ev_code,
  input  logic [7:0]  sift_ev_block,
  input  logic [15:0] sift_ev_detail,
  output logic        sift_ev_ready,
  input  logic        recon_ev_valid,
  input  logic [3:0]  recon_ev_code,
  input  logic [7:0]  recon_ev_block,
  input  logic [15:0] recon_ev_detail,
  output logic        recon_ev_ready,
  input  logic        table_ev_valid,
  input  logic [3:0]  table_ev_code,
  input  logic [7:0]  table_ev_block,
  input  logic [15:0] table_ev_detail,
  output logic        table_ev_ready,
  input  logic        hash_ev_valid,
  input  logic [3:0]  hash_ev_code,
  input  logic [7:0]  hash_ev_block,
  input  logic [15:0] hash_ev_detail,
  output logic        hash_ev_ready,

  input  logic        pkt_valid,
  input  logic [15:0] pkt_data,
  input  logic        pkt_last,
  output logic        pkt_ready,

  output logic [31:0] verify_key
);

  import qkd_pkg::*;

  // INPUT FIFO
  // The ready pin comes straight from a flop. It is computed a cycle ahead
  // from a copy of the write pointer, so it never promises a full FIFO.
  logic       in_ready_q;
  logic [3:0] in_written;
  logic [3:0] in_read_at_host;
  logic [3:0] in_used_next;
  logic       in_write;

  assign in_write      = host_in_valid && in_ready_q;
  assign in_used_next  = in_written + 4'(in_write) - in_read_at_host;
  assign host_in_ready = in_ready_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_ready_q <= 1'b0;
      in_written <= '0;
    end else begin
      in_ready_q <= (in_used_next != 4'd8);
      in_written <= in_written + 4'(in_write);
    end
  end

  logic        in_valid;
  logic [15:0] in_data;
  logic        in_ready;
  logic        unused_in_ready;

  qkd_async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) u_in_fifo (
    .wr_clk         (host_clk),
    .wr_rst_n       (host_rst_n),
    .wr_valid       (in_write),
    .wr_data        (host_in_data),
    .wr_ready       (unused_in_ready),
    .wr_side_rd_ptr (in_read_at_host),
    .rd_clk         (clk),
    .rd_rst_n       (host_core_rst_n),
    .rd_valid       (in_valid),
    .rd_data        (in_data),
    .rd_ready       (in_ready),
    .scan_enable    (scan_enable)
  );

  // DECODER
  // Words wait while any event is still on its way into the queue, so that
  // an event a word causes always finds its port free.
  logic       own_valid;
  logic       own_ready;
  logic       events_nearly_full;
  logic       hold;
  logic       decoder_drop;
  logic [3:0] decoder_drop_type;
  logic [7:0] decoder_drop_block;

  assign hold = own_valid || sift_ev_valid || recon_ev_valid || table_ev_valid ||
                hash_ev_valid || events_nearly_full;

  host_if_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .hold            (hold),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_drop        (cmd_drop),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .drop_valid      (decoder_drop),
    .drop_type       (decoder_drop_type),
    .drop_block      (decoder_drop_block)
  );

  // BASIS QUEUE
  logic       basis_drop;
  logic [3:0] basis_drop_reason;

  host_if_basis u_basis (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .det_stream_rst  (det_stream_rst),
    .host_stream_rst (host_stream_rst),
    .sift_started    (sift_started),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_data        (cmd_data),
    .basis_valid     (basis_valid),
    .basis_data      (basis_data),
    .basis_ready     (basis_ready),
    .drop_valid      (basis_drop),
    .drop_reason     (basis_drop_reason)
  );

  // CONFIG REGISTERS
  logic config_word;
  logic config_drop;

  assign config_word = cmd_valid && !cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst;
  assign config_drop = cmd_valid && cmd_head && (cmd_type == PKT_CONFIG) && !host_stream_rst &&
                       (cmd_aux != REG_VERIFY_KEY_LO) && (cmd_aux != REG_VERIFY_KEY_HI);

  logic key_lo_clk;
  logic key_hi_clk;

  qkd_clock_gate u_key_lo_gate (
    .clk         (clk),
    .enable      (config_word && (cmd_aux == REG_VERIFY_KEY_LO)),
    .scan_enable (scan_enable),
    .gated_clk   (key_lo_clk)
  );

  qkd_clock_gate u_key_hi_gate (
    .clk         (clk),
    .enable      (config_word && (cmd_aux == REG_VERIFY_KEY_HI)),
    .scan_enable (scan_enable),
    .gated_clk   (key_hi_clk)
  );

  logic [15:0] key_lo;
  logic [15:0] key_hi;

  always_ff @(posedge key_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_lo <= '0;
    end else begin
      key_lo <= cmd_data;
    end
  end

  always_ff @(posedge key_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_hi <= '0;
    end else begin
      key_hi <= cmd_data;
    end
  end

  assign verify_key = {key_hi, key_lo};

  // OWN DROP EVENTS
  // The decoder and the receivers here see a word in different cycles, and
  // words are at least two cycles apart, so two drops never meet.
  logic       own_drop;
  logic [3:0] own_reason;
  logic [3:0] own_type;
  logic [7:0] own_block;

  assign own_drop = decoder_drop || basis_drop || config_drop;

  logic own_clk;

  qkd_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_drop),
    .scan_enable (scan_enable),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (decoder_drop) begin
      own_reason <= DROP_MALFORMED;
      own_type   <= decoder_drop_type;
      own_block  <= decoder_drop_block;
    end else begin
      own_reason <= basis_drop ? basis_drop_reason : DROP_MALFORMED;
      own_type   <= cmd_type;
      own_block  <= cmd_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= own_drop || (own_valid && !own_ready);
    end
  end

  // EVENT QUEUE
  logic        ev_valid;
  logic [27:0] ev_entry;
  logic        ev_pop;
  logic [4:0]  port_ready;

  host_if_events #(.PORTS(5)) u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .port_valid      ({hash_ev_valid, table_ev_valid, recon_ev_valid, sift_ev_valid, own_valid}),
    .port_event      ({{hash_ev_code, hash_ev_block, hash_ev_detail},
                       {table_ev_code, table_ev_block, table_ev_detail},
                       {recon_ev_code, recon_ev_block, recon_ev_detail},
                       {sift_ev_code, sift_ev_block, sift_ev_detail},
                       {EV_DROPPED, own_block, own_reason, own_type, 8'h00}}),
    .port_ready      (port_ready),
    .head_valid      (ev_valid),
    .head_event      (ev_entry),
    .pop             (ev_pop),
    .nearly_full     (events_nearly_full)
  );

  assign own_ready      = port_ready[0];
  assign sift_ev_ready  = port_ready[1];
  assign recon_ev_ready = port_ready[2];
  assign table_ev_ready = port_ready[3];
  assign hash_ev_ready  = port_ready[4];

  // MASK QUEUE
  logic        mask_due;
  logic [5:0]  mask_words;
  logic [15:0] mask_word;
  logic        marker_valid;
  logic [7:0]  marker_block;
  logic        mask_start;
  logic        pop_word;
  logic        pop_marker;

  host_if_mask u_mask (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .mask_valid      (mask_valid),
    .mask_data       (mask_data),
    .mask_end        (mask_end),
    .mask_ready      (mask_ready),
    .packet_due      (mask_due),
    .head_words      (mask_words),
    .head_data       (mask_word),
    .marker_valid    (marker_valid),
    .marker_block    (marker_block),
    .packet_start    (mask_start),
    .pop_word        (pop_word),
    .pop_marker      (pop_marker)
  );

  // OUTPUT ARBITER AND FIFO
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_ready;
  logic [3:0]  unused_out_rd_ptr;

  host_if_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_stream_rst (host_stream_rst),
    .mask_due        (mask_due),
    .mask_words      (mask_words),
    .mask_word       (mask_word),
    .marker_valid    (marker_valid),
    .marker_block    (marker_block),
    .mask_start      (mask_start),
    .pop_word        (pop_word),
    .pop_marker      (pop_marker),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_ready       (pkt_ready),
    .ev_valid        (ev_valid),
    .ev_entry        (ev_entry),
    .ev_pop          (ev_pop),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

  qkd_async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) u_out_fifo (
    .wr_clk         (clk),
    .wr_rst_n       (host_core_rst_n),
    .wr_valid       (out_valid),
    .wr_data        (out_data),
    .wr_ready       (out_ready),
    .wr_side_rd_ptr (unused_out_rd_ptr),
    .rd_clk         (host_clk),
    .rd_rst_n       (host_rst_n),
    .rd_valid       (host_out_valid),
    .rd_data        (host_out_data),
    .rd_ready       (host_out_ready),
    .scan_enable    (scan_enable)
  );

endmodule
