// Index table RAM against its mutant whose read register also loads on a write, on the reads that the gather takes.
module table_ram_miter;

  // CLOCK
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  // Enable, write, address and write word are logic of flops in
  // index_tables and the gather, so each changes only after a rising edge.
  (* anyseq *) logic        next_rst_n;
  (* anyseq *) logic        next_en;
  (* anyseq *) logic        next_we;
  (* anyseq *) logic [8:0]  next_addr;
  (* anyseq *) logic [47:0] next_wdata;

  logic        rst_n;
  logic        en;
  logic        we;
  logic [8:0]  addr;
  logic [47:0] wdata;
  logic        first = 1'b1;
  logic [8:0]  watch;  // any word of the table, fixed from the start

  always_ff @(posedge clk) begin
    rst_n <= next_rst_n;
    en    <= next_en;
    we    <= next_we;
    addr  <= next_addr;
    wdata <= next_wdata;
    first <= 1'b0;
    watch <= watch;
  end

  // UNITS
  logic [47:0] rdata_orig;
  logic [47:0] rdata_mutant;

  index_table_ram u_orig (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata_q     (wdata),
    .rdata       (rdata_orig)
  );

  index_table_ram_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata_q     (wdata),
    .rdata       (rdata_mutant)
  );

  // GATHER READS OF THE WATCHED WORD
  // A gather read that meets a table write reaches the RAM as a write. The
  // index_tables proof shows that this never happens, so only a request
  // with we low is a gather read here.
  logic       gather_read;
  logic [3:1] use_pipe;

`ifdef GATHER_MAY_COLLIDE
  assign gather_read = en && addr == watch;
`else
  assign gather_read = en && !we && addr == watch;
`endif

  always_ff @(posedge clk) begin
    use_pipe <= rst_n ? {use_pipe[2:1], gather_read} : 3'd0;
  end

  // ASSUMPTIONS
  // The chip's reset is low at power-up, and both copies start from the
  // same memory contents.
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (use_pipe == 3'd0);
      assume (u_orig.u_macro.mem[watch] == u_mutant.u_macro.mem[watch]);
    end
  end

  // ASSERTIONS
  // The gather loads tbl_rdata into its ring in the third cycle after its
  // read (recon_gather, fetch_pipe[2]; index_tables selects the table with
  // rd_table_q[2]; both read from their RTL), and in no other cycle.
  always_comb begin
    if (!first && rst_n && use_pipe[3]) begin
      output_equal: assert (rdata_orig == rdata_mutant);
    end
  end

  // Invariants for the induction
`ifndef NO_INVARIANTS
  always_comb begin
    if (!first) begin
      assert (u_orig.u_macro.mem[watch] == u_mutant.u_macro.mem[watch]);
      assert (u_orig.men_q == u_mutant.men_q);
      assert (u_orig.wen_q == u_mutant.wen_q);
      assert (u_orig.addr_q == u_mutant.addr_q);
      if (rst_n && use_pipe[1]) begin
        assert (u_orig.ren_q && u_mutant.ren_q && !u_orig.wen_q && u_orig.addr_q == watch);
      end
      if (rst_n && use_pipe[2]) begin
        assert (u_orig.dout == u_mutant.dout);
        assert (u_orig.dout_new && u_mutant.dout_new);
      end
    end
  end
`endif

endmodule
