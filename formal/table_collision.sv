// No table write of index_tables meets a gather read of the same table, from the chip's reset on.
module table_collision;

  // CLOCK
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  // Every input is logic of flops in the decoder, recon or the gather, so it
  // changes only after a rising edge.
  (* anyseq *) logic        next_rst_n;
  (* anyseq *) logic        next_stream_rst;
  (* anyseq *) logic        next_cmd_valid;
  (* anyseq *) logic        next_cmd_head;
  (* anyseq *) logic        next_cmd_last;
  (* anyseq *) logic [3:0]  next_cmd_type;
  (* anyseq *) logic [3:0]  next_cmd_aux;
  (* anyseq *) logic [7:0]  next_cmd_block;
  (* anyseq *) logic [9:0]  next_cmd_index;
  (* anyseq *) logic [15:0] next_cmd_data;
  (* anyseq *) logic        next_cmd_drop;
  (* anyseq *) logic        next_ev_ready;
  (* anyseq *) logic [7:0]  next_perm_block;
  (* anyseq *) logic        next_perm_start;
  (* anyseq *) logic        next_tbl_re;
  (* anyseq *) logic [9:0]  next_tbl_addr;

  logic        rst_n;
  logic        stream_rst;
  logic        cmd_valid;
  logic        cmd_head;
  logic        cmd_last;
  logic [3:0]  cmd_type;
  logic [3:0]  cmd_aux;
  logic [7:0]  cmd_block;
  logic [9:0]  cmd_index;
  logic [15:0] cmd_data;
  logic        cmd_drop;
  logic        ev_ready;
  logic [7:0]  perm_block;
  logic        perm_start;
  logic        tbl_re;
  logic [9:0]  tbl_addr;
  logic        first = 1'b1;

  always_ff @(posedge clk) begin
    rst_n      <= next_rst_n;
    stream_rst <= next_stream_rst;
    cmd_valid  <= next_cmd_valid;
    cmd_head   <= next_cmd_head;
    cmd_last   <= next_cmd_last;
    cmd_type   <= next_cmd_type;
    cmd_aux    <= next_cmd_aux;
    cmd_block  <= next_cmd_block;
    cmd_index  <= next_cmd_index;
    cmd_data   <= next_cmd_data;
    cmd_drop   <= next_cmd_drop;
    ev_ready   <= next_ev_ready;
    perm_block <= next_perm_block;
    perm_start <= next_perm_start;
    tbl_re     <= next_tbl_re;
    tbl_addr   <= next_tbl_addr;
    first      <= 1'b0;
  end

  // UNIT
  logic        perm_ready;
  logic        ev_valid;
  logic [3:0]  ev_code;
  logic [7:0]  ev_block;
  logic [15:0] ev_detail;
  logic [47:0] tbl_rdata;

  index_tables u_tables (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .host_stream_rst (stream_rst),
    .cmd_valid       (cmd_valid),
    .cmd_head        (cmd_head),
    .cmd_last        (cmd_last),
    .cmd_type        (cmd_type),
    .cmd_aux         (cmd_aux),
    .cmd_block       (cmd_block),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .cmd_drop        (cmd_drop),
    .ev_valid        (ev_valid),
    .ev_code         (ev_code),
    .ev_block        (ev_block),
    .ev_detail       (ev_detail),
    .ev_ready        (ev_ready),
    .perm_block      (perm_block),
    .perm_start      (perm_start),
    .perm_ready      (perm_ready),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_rdata       (tbl_rdata)
  );

  // ENVIRONMENT STATE
  logic       started;    // pass 2 has started since the last core reset
  logic       head_seen;  // a header was sent since the last core reset
  logic [3:0] head_type;
  logic [3:0] head_aux;
  logic       discarding; // the packet's count word was dropped

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started    <= 1'b0;
      head_seen  <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (perm_start) begin
        started <= 1'b1;
      end
      if (cmd_valid && cmd_head) begin
        head_seen <= 1'b1;
        head_type <= cmd_type;
        head_aux  <= cmd_aux;
      end
      if (cmd_valid) begin
        discarding <= cmd_head ? 1'b0 : (discarding || cmd_drop);
      end
    end
  end

  // ASSUMPTIONS
  // The chip's reset is low at power-up.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Pass 2 starts only when its permutation is ready. Interface note,
  // "Permutations" (reconciliation waits for TABLE_COMMIT); recon starts
  // pass 2 and the gather together in ST_PERM_WAIT with perm_ready.
  always_comb begin
    if (perm_start) begin
      assume (perm_ready);
    end
  end

  // The gather reads only after a pass 2 has started. Specification,
  // "Memories" (the gather is the tables' only reader); recon_gather clears
  // its active flag at reset and sets it only at a start.
`ifndef FREE_GATHER
  always_comb begin
    if (tbl_re) begin
      assume (started);
    end
  end
`endif

  // Each payload word carries its header's type and aux, a header is never
  // dropped on the bus, and no payload word follows a dropped count word.
  // Interface note, "Host input packets" (aux and block are header fields,
  // the count word leads the payload); the decoder loads type and aux only
  // from a known header, sets cmd_drop only on a count word and skips the
  // rest of that packet.
  always_comb begin
    if (cmd_valid && !cmd_head) begin
      assume (head_seen && !discarding && cmd_type == head_type && cmd_aux == head_aux);
    end
    if (cmd_valid && cmd_head) begin
      assume (!cmd_drop);
    end
  end

  // ASSERTIONS
  always_comb begin
    if (!first && rst_n) begin
      table_0_apart: assert (!(u_tables.g_table[0].wr_here && u_tables.g_table[0].rd_here));
      table_1_apart: assert (!(u_tables.g_table[1].wr_here && u_tables.g_table[1].rd_here));
      table_2_apart: assert (!(u_tables.g_table[2].wr_here && u_tables.g_table[2].rd_here));
      table_3_apart: assert (!(u_tables.g_table[3].wr_here && u_tables.g_table[3].rd_here));
    end
  end

endmodule
