// Permutation tables A and B, their ready flags and the selection, with the gather's read port.
module index_tables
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

  // SELECTION
  input  logic [7:0]  perm_block,  // block due for pass 2
  input  logic        perm_start,  // pass 2 of perm_block starts now
  output logic        perm_ready,

  // GATHER READ PORT, data three cycles after tbl_re
  input  logic        tbl_re,
  input  logic [9:0]  tbl_addr,
  output logic [47:0] tbl_rdata
);

  // TABLE PAIRS
  // Each table pair has its own copy of the command register and of the
  // table control behind it, so that no path from the register leaves the
  // pair. Both copies take the same commands and resets and hold the same
  // state. Pair A's copy alone drives the drop events, readiness and the
  // read-data select.
  logic [1:0]  pair_table_we;
  logic [9:0]  pair_wr_addr [2];
  logic [47:0] pair_wr_word [2];
  logic [1:0]  pair_active_perm;
  logic        drop_push;
  logic [3:0]  drop_reason;
  logic [3:0]  drop_type;
  logic [7:0]  drop_block;
  logic [47:0] table_rdata [4];

  index_table_control #(.PAIR(1'b0)) u_control_a (
    .clk             (clk),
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
    .perm_block      (perm_block),
    .perm_start      (perm_start),
    .perm_ready      (perm_ready),
    .active_perm     (pair_active_perm[0]),
    .table_we        (pair_table_we[0]),
    .wr_addr         (pair_wr_addr[0]),
    .wr_word         (pair_wr_word[0]),
    .drop_push       (drop_push),
    .drop_reason     (drop_reason),
    .drop_type       (drop_type),
    .drop_block      (drop_block)
  );

  index_table_control #(.PAIR(1'b1)) u_control_b (
    .clk             (clk),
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
    .perm_block      (perm_block),
    .perm_start      (perm_start),
    .perm_ready      (),
    .active_perm     (pair_active_perm[1]),
    .table_we        (pair_table_we[1]),
    .wr_addr         (pair_wr_addr[1]),
    .wr_word         (pair_wr_word[1]),
    .drop_push       (),
    .drop_reason     (),
    .drop_type       (),
    .drop_block      ()
  );

  // TABLES
  for (genvar t = 0; t < 4; t++) begin : g_table
    localparam int P = t / 2;

    logic       wr_here;
    logic       rd_here;
    logic [8:0] addr;

    assign wr_here = pair_table_we[P] && pair_wr_addr[P][9] == t[0];
    assign rd_here = tbl_re && pair_active_perm[P] == P[0] && tbl_addr[9] == t[0];
    assign addr    = wr_here ? pair_wr_addr[P][8:0] : tbl_addr[8:0];

    index_table_ram u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .en          (wr_here || rd_here),
      .we          (wr_here),
      .addr        (addr),
      .wdata_q     (pair_wr_word[P]),
      .rdata       (table_rdata[t])
    );
  end

  // READ DATA
  logic [1:0] rd_table;
  logic [1:0] rd_table_q [3];

  assign rd_table = {pair_active_perm[0], tbl_addr[9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_table_q[0] <= 2'd0;
      rd_table_q[1] <= 2'd0;
      rd_table_q[2] <= 2'd0;
    end else begin
      rd_table_q[0] <= rd_table;
      rd_table_q[1] <= rd_table_q[0];
      rd_table_q[2] <= rd_table_q[1];
    end
  end

  assign tbl_rdata = table_rdata[rd_table_q[2]];

  // DROPPED EVENTS
  logic [12:0] ev_fifo [4];        // in use, packet type, block
  logic [2:0]  ev_count;
  logic [1:0]  ev_rd;
  logic [1:0]  ev_wr;
  logic        ev_pop;
  logic        ev_push;

  assign ev_pop  = ev_valid && ev_ready;
  assign ev_push = drop_push && (ev_count < 3'd4 || ev_pop);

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
      ev_fifo[ev_wr] <= {drop_reason == DROP_IN_USE, drop_type, drop_block};
    end
  end

  assign ev_valid  = ev_count != 3'd0;
  assign ev_code   = EV_DROPPED;
  assign ev_block  = ev_fifo[ev_rd][7:0];
  assign ev_detail = {ev_fifo[ev_rd][12] ? DROP_IN_USE : DROP_MALFORMED, ev_fifo[ev_rd][11:8], 8'h00};

endmodule
