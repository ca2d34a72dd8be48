// Command register and table control of one index table pair.
module index_table_control
  import qkd_pkg::*;
#(
  parameter logic PAIR = 1'b0  // permutation held by this pair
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
  input  logic [3:0]  cmd_aux,
  input  logic [7:0]  cmd_block,
  input  logic [9:0]  cmd_index,
  input  logic [15:0] cmd_data,
  input  logic        cmd_drop,

  // SELECTION
  input  logic [7:0]  perm_block,
  input  logic        perm_start,
  output logic        perm_ready,
  output logic        active_perm,

  // TABLE WRITE
  output logic        table_we,   // word for this pair's permutation
  output logic [9:0]  wr_addr,
  output logic [47:0] wr_word,

  // DROPS
  output logic        drop_push,
  output logic [3:0]  drop_reason,
  output logic [3:0]  drop_type,
  output logic [7:0]  drop_block
);

  localparam logic [1:0] SEL_ALTERNATE = 2'd0;
  localparam logic [1:0] SEL_A_ONLY    = 2'd1;
  localparam logic [1:0] SEL_B_ONLY    = 2'd2;

  function automatic logic sel_uses(input logic [1:0] sel, input logic perm);
    return (sel == SEL_ALTERNATE) || (sel == SEL_A_ONLY && !perm) || (sel == SEL_B_ONLY && perm);
  endfunction

  function automatic logic sel_perm(input logic [1:0] sel, input logic odd_block);
    return (sel == SEL_ALTERNATE) ? odd_block : (sel == SEL_B_ONLY);
  endfunction

  // COMMAND REGISTER
  // The command bus comes from the host decoder on the far side of the
  // die, so every command and the host stream reset act here one cycle
  // after the other units see them. The order among table packets is
  // unchanged.
  logic        cmd_valid_q;
  logic        cmd_head_q;
  logic        cmd_last_q;
  logic [3:0]  cmd_type_q;
  logic [3:0]  cmd_aux_q;
  logic [7:0]  cmd_block_q;
  logic [9:0]  cmd_index_q;
  logic [15:0] cmd_data_q;
  logic        cmd_drop_q;
  logic        host_stream_rst_q;
  logic        cmd_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q       <= 1'b0;
      host_stream_rst_q <= 1'b0;
    end else begin
      cmd_valid_q       <= cmd_valid;
      host_stream_rst_q <= host_stream_rst;
    end
  end

  qkd_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .scan_enable (scan_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_head_q  <= cmd_head;
    cmd_last_q  <= cmd_last;
    cmd_type_q  <= cmd_type;
    cmd_aux_q   <= cmd_aux;
    cmd_block_q <= cmd_block;
    cmd_index_q <= cmd_index;
    cmd_data_q  <= cmd_data;
    cmd_drop_q  <= cmd_drop;
  end

  // SELECTION STATE
  logic [1:0] ready;
  logic [1:0] force_sel;
  logic       pend_valid;
  logic [1:0] pend_sel;
  logic [7:0] pend_block;
  logic [7:0] block_lead;
  logic       pend_due;
  logic [1:0] due_sel;
  logic       due_perm;
  logic [1:0] in_use;

  assign block_lead = perm_block - pend_block;
  assign pend_due   = pend_valid && block_lead < 8'd128;
  assign due_sel    = pend_due ? pend_sel : force_sel;
  assign due_perm   = sel_perm(due_sel, perm_block[0]);

  for (genvar u = 0; u < 2; u++) begin : g_use
    assign in_use[u] = ready[u] && (sel_uses(force_sel, u[0]) || (pend_valid && sel_uses(pend_sel, u[0])));
  end

  // COMMAND DECODE
  logic        is_write;
  logic        is_commit;
  logic        is_select;
  logic        wr_active;
  logic        wr_perm;
  logic [6:0]  wr_count;
  logic [10:0] wr_end;
  logic        start_word;
  logic        entry_word;
  logic [1:0]  entry_slot;

  assign is_write   = cmd_valid_q && !cmd_drop_q && cmd_type_q == PKT_TABLE_WRITE;
  assign is_commit  = cmd_valid_q && !cmd_drop_q && cmd_head_q && cmd_type_q == PKT_TABLE_COMMIT;
  assign is_select  = cmd_valid_q && !cmd_drop_q && cmd_head_q && cmd_type_q == PKT_PERM_SELECT;
  assign start_word = is_write && !cmd_head_q && cmd_index_q == 10'd1;
  assign entry_word = is_write && !cmd_head_q && wr_active && cmd_index_q >= 10'd2;
  assign entry_slot = cmd_index_q[1:0] ^ 2'd2;
  assign wr_end     = {1'b0, cmd_data_q[9:0]} + {4'd0, wr_count};
  assign table_we   = entry_word && entry_slot == 2'd3 && wr_perm == PAIR;

  // Checks wait for the start word, so that a count the decoder drops is never reported twice.
  always_comb begin
    drop_push   = 1'b0;
    drop_reason = DROP_MALFORMED;
    if (start_word) begin
      if (cmd_aux_q > 4'd1 || cmd_data_q > 16'd1023 || wr_end > 11'd1024) begin
        drop_push = 1'b1;
      end else if (in_use[cmd_aux_q[0]]) begin
        drop_push   = 1'b1;
        drop_reason = DROP_IN_USE;
      end
    end
    if ((is_commit && cmd_aux_q > 4'd1) || (is_select && cmd_aux_q > 4'd2)) begin
      drop_push = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 2'b00;
      force_sel   <= SEL_ALTERNATE;
      pend_valid  <= 1'b0;
      pend_sel    <= SEL_ALTERNATE;
      pend_block  <= 8'd0;
      active_perm <= 1'b0;
      wr_active   <= 1'b0;
      wr_perm     <= 1'b0;
      wr_count    <= 7'd0;
      wr_addr     <= 10'd0;
    end else begin
      // selection
      if (perm_start) begin
        active_perm <= due_perm;
        if (pend_due) begin
          force_sel  <= pend_sel;
          pend_valid <= 1'b0;
        end
      end
      if (is_select && cmd_aux_q <= 4'd2) begin
        pend_valid <= 1'b1;
        pend_sel   <= cmd_aux_q[1:0];
        pend_block <= cmd_block_q;
      end
      if (is_commit && cmd_aux_q <= 4'd1) begin
        ready[cmd_aux_q[0]] <= 1'b1;
      end

      // table write packet
      if (is_write && cmd_head_q) begin
        wr_active <= 1'b0;
        wr_perm   <= cmd_aux_q[0];
      end
      if (is_write && !cmd_head_q && cmd_index_q == 10'd0) begin
        wr_count <= cmd_data_q[6:0];
      end
      if (start_word && !drop_push) begin
        wr_active           <= 1'b1;
        wr_addr             <= cmd_data_q[9:0];
        ready[cmd_aux_q[0]] <= 1'b0;
      end
      if (entry_word && entry_slot == 2'd3) begin
        wr_addr <= wr_addr + 10'd1;
      end
      if (is_write && cmd_last_q) begin
        wr_active <= 1'b0;
      end
      if (host_stream_rst_q || (cmd_valid_q && cmd_drop_q)) begin
        wr_active <= 1'b0;
      end
    end
  end

  // WRITE ASSEMBLY
  logic asm_clk;

  qkd_clock_gate u_asm_gate (
    .clk         (clk),
    .enable      (entry_word),
    .scan_enable (scan_enable),
    .gated_clk   (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (entry_slot == e[1:0]) begin
        wr_word[12*e +: 12] <= cmd_data_q[11:0];
      end
    end
  end

  assign perm_ready = ready[due_perm];
  assign drop_type  = cmd_type_q;
  assign drop_block = cmd_block_q;

endmodule
