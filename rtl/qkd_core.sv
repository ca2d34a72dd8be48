// Core of Saury-QKD with every unit between the pad ring and the memories.
module qkd_core #(
  parameter int HASH_COLUMNS = 96
) (
  input  logic        det_clk,
  input  logic        det_valid,
  input  logic [3:0]  det_click,
  input  logic [3:0]  det_basis,
  input  logic [3:0]  det_bit,
  input  logic        rst_det_n,
  input  logic        host_in_valid,
  input  logic [15:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [15:0] host_out_data,
  input  logic        host_out_ready,
  output logic        key_valid,
  output logic [7:0]  key_data,
  input  logic        key_ready,
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        test_mode
);

  // CLOCKS, RESETS AND SCAN
  logic        det_domain_clk;
  logic        host_domain_clk;
  logic        rst_n;
  logic        det_rst_n;
  logic        det_core_rst_n;
  logic        host_rst_n;
  logic        host_core_rst_n;
  logic        det_stream_rst;
  logic        host_stream_rst;
  logic        scan_enable;

  // The scan chains are stitched after placement. The stitcher connects
  // scan_in to the chain heads and rewires scan_out from the chain tails.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [15:0] scan_in;
  // verilator lint_on UNUSEDSIGNAL
  (* keep *) logic [15:0] scan_out;

  assign scan_in  = host_in_data;
  assign scan_out = '0;

  logic        func_host_in_ready;
  logic        func_host_out_valid;
  logic [15:0] func_host_out_data;
  logic        func_key_valid;
  logic [7:0]  func_key_data;

  clock_reset u_clock_reset (
    .core_clk            (core_clk),
    .det_clk             (det_clk),
    .host_clk            (host_clk),
    .rst_core_n          (rst_core_n),
    .rst_det_n           (rst_det_n),
    .rst_host_n          (rst_host_n),
    .test_mode           (test_mode),
    .host_in_valid       (host_in_valid),
    .det_domain_clk      (det_domain_clk),
    .host_domain_clk     (host_domain_clk),
    .core_rst_n          (rst_n),
    .det_rst_n           (det_rst_n),
    .det_core_rst_n      (det_core_rst_n),
    .host_rst_n          (host_rst_n),
    .host_core_rst_n     (host_core_rst_n),
    .det_stream_rst      (det_stream_rst),
    .host_stream_rst     (host_stream_rst),
    .scan_enable         (scan_enable),
    .scan_out            (scan_out),
    .func_host_in_ready  (func_host_in_ready),
    .func_host_out_valid (func_host_out_valid),
    .func_host_out_data  (func_host_out_data),
    .func_key_valid      (func_key_valid),
    .func_key_data       (func_key_data),
    .host_in_ready       (host_in_ready),
    .host_out_valid      (host_out_valid),
    .host_out_data       (host_out_data),
    .key_valid           (key_valid),
    .key_data            (key_data)
  );

  // DETECTOR PORT
  logic        entry_valid;
  logic [12:0] entry_data;
  logic        entry_ready;
  logic        sift_started;

  det_if u_det_if (
    .det_clk      (det_domain_clk),
    .det_rst_n    (det_rst_n),
    .clk          (core_clk),
    .rst_n        (det_core_rst_n),
    .scan_enable  (scan_enable),
    .det_valid    (det_valid),
    .det_click    (det_click),
    .det_basis    (det_basis),
    .det_bit      (det_bit),
    .sift_started (sift_started),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_ready  (entry_ready)
  );

  // HOST PORT
  logic        cmd_valid;
  logic        cmd_head;
  logic        cmd_last;
  logic        cmd_drop;
  logic [3:0]  cmd_type;
  logic [3:0]  cmd_aux;
  logic [7:0]  cmd_block;
  logic [9:0]  cmd_index;
  logic [15:0] cmd_data;

  logic        basis_valid;
  logic [15:0] basis_data;
  logic        basis_ready;
  logic        mask_valid;
  logic [15:0] mask_data;
  logic        mask_end;
  logic        mask_ready;

  logic        sift_ev_valid;
  logic [3:0]  sift_ev_code;
  logic [7:0]  sift_ev_block;
  logic [15:0] sift_ev_detail;
  logic        sift_ev_ready;
  logic        recon_ev_valid;
  logic [3:0]  recon_ev_code;
  logic [7:0]  recon_ev_block;
  logic [15:0] recon_ev_detail;
  logic        recon_ev_ready;
  logic        table_ev_valid;
  logic [3:0]  table_ev_code;
  logic [7:0]  table_ev_block;
  logic [15:0] table_ev_detail;
  logic        table_ev_ready;
  logic        hash_ev_valid;
  logic [3:0]  hash_ev_code;
  logic [7:0]  hash_ev_block;
  logic [15:0] hash_ev_detail;
  logic        hash_ev_ready;

  logic        pkt_valid;
  logic [15:0] pkt_data;
  logic        pkt_last;
  logic        pkt_ready;
  logic [31:0] verify_key;

  host_if u_host_if (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .det_stream_rst  (det_stream_rst),
    .host_stream_rst (host_stream_rst),
    .host_core_rst_n (host_core_rst_n),
    .host_clk        (host_domain_clk),
    .host_rst_n      (host_rst_n),
    .host_in_valid   (host_in_valid),
    .host_in_data    (host_in_data),
    .host_in_ready   (func_host_in_ready),
    .host_out_valid  (func_host_out_valid),
    .host_out_data   (func_host_out_data),
    .host_out_ready  (host_out_ready),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_drop        (cmd_drop),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .sift_started    (sift_started),
    .basis_valid     (basis_valid),
    .basis_data      (basis_data),
    .basis_ready     (basis_ready),
    .mask_valid      (mask_valid),
    .mask_data       (mask_data),
    .mask_end        (mask_end),
    .mask_ready      (mask_ready),
    .sift_ev_valid   (sift_ev_valid),
    .sift_ev_code    (sift_ev_code),
    .sift_ev_block   (sift_ev_block),
    .sift_ev_detail  (sift_ev_detail),
    .sift_ev_ready   (sift_ev_ready),
    .recon_ev_valid  (recon_ev_valid),
    .recon_ev_code   (recon_ev_code),
    .recon_ev_block  (recon_ev_block),
    .recon_ev_detail (recon_ev_detail),
    .recon_ev_ready  (recon_ev_ready),
    .table_ev_valid  (table_ev_valid),
    .table_ev_code   (table_ev_code),
    .table_ev_block  (table_ev_block),
    .table_ev_detail (table_ev_detail),
    .table_ev_ready  (table_ev_ready),
    .hash_ev_valid   (hash_ev_valid),
    .hash_ev_code    (hash_ev_code),
    .hash_ev_block   (hash_ev_block),
    .hash_ev_detail  (hash_ev_detail),
    .hash_ev_ready   (hash_ev_ready),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_ready       (pkt_ready),
    .verify_key      (verify_key)
  );

  // SIFTER
  logic        free_slot_valid;
  logic [1:0]  free_slot;
  logic        slot_take;
  logic        block_done;
  logic [1:0]  block_slot;
  logic [7:0]  block_num;
  logic        slot_return;
  logic [1:0]  slot_return_id;
  logic        sift_we;
  logic [7:0]  sift_addr;
  logic [63:0] sift_data;

  sifter #(.HASH_COLUMNS(HASH_COLUMNS)) u_sifter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .det_stream_rst  (det_stream_rst),
    .host_stream_rst (host_stream_rst),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_ready     (entry_ready),
    .basis_valid     (basis_valid),
    .basis_data      (basis_data),
    .basis_ready     (basis_ready),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_type        (cmd_type),
    .cmd_block       (cmd_block),
    .sift_started    (sift_started),
    .mask_valid      (mask_valid),
    .mask_data       (mask_data),
    .mask_end        (mask_end),
    .mask_ready      (mask_ready),
    .free_slot_valid (free_slot_valid),
    .free_slot       (free_slot),
    .slot_take       (slot_take),
    .block_done      (block_done),
    .block_slot      (block_slot),
    .block_num       (block_num),
    .slot_return     (slot_return),
    .slot_return_id  (slot_return_id),
    .sift_we         (sift_we),
    .sift_addr       (sift_addr),
    .sift_data       (sift_data),
    .ev_valid        (sift_ev_valid),
    .ev_code         (sift_ev_code),
    .ev_block        (sift_ev_block),
    .ev_detail       (sift_ev_detail),
    .ev_ready        (sift_ev_ready)
  );

  // KEY BANKS
  logic [3:0]  bank_en;
  logic        bank_we;
  logic [31:0] bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_grant;
  logic [63:0] bank_rdata;

  key_banks u_key_banks (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .sift_we     (sift_we),
    .sift_addr   (sift_addr),
    .sift_data   (sift_data),
    .bank_en     (bank_en),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_grant  (bank_grant),
    .bank_rdata  (bank_rdata)
  );

  // RECONCILIATION
  logic [7:0]  perm_block;
  logic        perm_start;
  logic        perm_ready;
  logic        tbl_re;
  logic [9:0]  tbl_addr;
  logic [47:0] tbl_rdata;
  logic        buf_free;
  logic [1:0]  buf_tail;
  logic        buf_a_we;
  logic [8:0]  buf_a_addr;
  logic [31:0] buf_a_wdata;
  logic        buf_push;
  logic [7:0]  push_block;
  logic [11:0] push_len;
  logic [31:0] push_tag;
  logic        tag_sent;

  recon u_recon (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .cmd_drop        (cmd_drop),
    .ev_valid        (recon_ev_valid),
    .ev_code         (recon_ev_code),
    .ev_block        (recon_ev_block),
    .ev_detail       (recon_ev_detail),
    .ev_ready        (recon_ev_ready),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_ready       (pkt_ready),
    .verify_key      (verify_key),
    .free_slot_valid (free_slot_valid),
    .free_slot       (free_slot),
    .slot_take       (slot_take),
    .block_done      (block_done),
    .block_slot      (block_slot),
    .block_num       (block_num),
    .slot_return     (slot_return),
    .slot_return_id  (slot_return_id),
    .bank_en         (bank_en),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_grant      (bank_grant),
    .bank_rdata      (bank_rdata),
    .perm_block      (perm_block),
    .perm_start      (perm_start),
    .perm_ready      (perm_ready),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_rdata       (tbl_rdata),
    .buf_free        (buf_free),
    .buf_tail        (buf_tail),
    .buf_a_we        (buf_a_we),
    .buf_a_addr      (buf_a_addr),
    .buf_a_wdata     (buf_a_wdata),
    .buf_push        (buf_push),
    .push_block      (push_block),
    .push_len        (push_len),
    .push_tag        (push_tag),
    .tag_sent        (tag_sent)
  );

  index_tables u_index_tables (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .cmd_drop        (cmd_drop),
    .ev_valid        (table_ev_valid),
    .ev_code         (table_ev_code),
    .ev_block        (table_ev_block),
    .ev_detail       (table_ev_detail),
    .ev_ready        (table_ev_ready),
    .perm_block      (perm_block),
    .perm_start      (perm_start),
    .perm_ready      (perm_ready),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_rdata       (tbl_rdata)
  );

  // HASH
  logic        buf_b_re;
  logic [8:0]  buf_b_addr;
  logic [31:0] buf_b_rdata;
  logic        seed_en;
  logic        seed_we;
  logic [7:0]  seed_addr;
  logic [31:0] seed_wdata;
  logic [31:0] seed_rdata;
  logic        key_byte_valid;
  logic [7:0]  key_byte;
  logic        key_byte_ready;
  logic [5:0]  key_rd_ptr;
  logic [5:0]  key_wr_ptr;

  hash_buffer u_hash_buffer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .buf_a_we    (buf_a_we),
    .buf_a_addr  (buf_a_addr),
    .buf_a_wdata (buf_a_wdata),
    .buf_b_re    (buf_b_re),
    .buf_b_addr  (buf_b_addr),
    .buf_b_rdata (buf_b_rdata)
  );

  seed_ram u_seed_ram (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .seed_en     (seed_en),
    .seed_we     (seed_we),
    .seed_addr   (seed_addr),
    .seed_wdata  (seed_wdata),
    .seed_rdata  (seed_rdata)
  );

  toeplitz #(.HASH_COLUMNS(HASH_COLUMNS)) u_toeplitz (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .host_stream_rst (host_stream_rst),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .cmd_drop        (cmd_drop),
    .ev_valid        (hash_ev_valid),
    .ev_code         (hash_ev_code),
    .ev_block        (hash_ev_block),
    .ev_detail       (hash_ev_detail),
    .ev_ready        (hash_ev_ready),
    .buf_free        (buf_free),
    .buf_tail        (buf_tail),
    .buf_push        (buf_push),
    .push_block      (push_block),
    .push_len        (push_len),
    .push_tag        (push_tag),
    .tag_sent        (tag_sent),
    .buf_b_re        (buf_b_re),
    .buf_b_addr      (buf_b_addr),
    .buf_b_rdata     (buf_b_rdata),
    .seed_en         (seed_en),
    .seed_we         (seed_we),
    .seed_addr       (seed_addr),
    .seed_wdata      (seed_wdata),
    .seed_rdata      (seed_rdata),
    .key_byte_valid  (key_byte_valid),
    .key_byte        (key_byte),
    .key_byte_ready  (key_byte_ready),
    .key_rd_ptr      (key_rd_ptr),
    .key_wr_ptr      (key_wr_ptr)
  );

  // KEY PORT
  key_if u_key_if (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .fifo_core_rst_n (host_core_rst_n),
    .scan_enable     (scan_enable),
    .key_byte_valid  (key_byte_valid),
    .key_byte        (key_byte),
    .key_byte_ready  (key_byte_ready),
    .key_rd_ptr      (key_rd_ptr),
    .key_wr_ptr      (key_wr_ptr),
    .host_clk        (host_domain_clk),
    .host_rst_n      (host_rst_n),
    .key_valid       (func_key_valid),
    .key_data        (func_key_data),
    .key_ready       (key_ready)
  );

endmodule
