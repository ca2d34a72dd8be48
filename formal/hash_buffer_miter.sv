// Hash buffer against its mutant with port A write enable stuck at 1, on the words that the hash reads.
module hash_buffer_miter;

  // CLOCK
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  // Every input comes from a flop of recon, toeplitz or the reset
  // synchronizer, so it changes only after a rising edge. The reset's
  // assertion inside a cycle acts as at its start, since no flop of the unit
  // samples inside a cycle.
  (* anyseq *) logic        next_rst_n;
  (* anyseq *) logic        next_a_we;
  (* anyseq *) logic [8:0]  next_a_addr;
  (* anyseq *) logic [31:0] next_a_wdata;
  (* anyseq *) logic        next_b_re;
  (* anyseq *) logic [8:0]  next_b_addr;

  logic        rst_n;
  logic        a_we;
  logic [8:0]  a_addr;
  logic [31:0] a_wdata;
  logic        b_re;
  logic [8:0]  b_addr;
  logic        first = 1'b1;
  logic [8:0]  watch;  // any word of the buffer, fixed from the start

  always_ff @(posedge clk) begin
    rst_n   <= next_rst_n;
    a_we    <= next_a_we;
    a_addr  <= next_a_addr;
    a_wdata <= next_a_wdata;
    b_re    <= next_b_re;
    b_addr  <= next_b_addr;
    first   <= 1'b0;
    watch   <= watch;
  end

  // UNITS
  logic [31:0] rdata_orig;
  logic [31:0] rdata_mutant;

  hash_buffer u_orig (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .buf_a_we    (a_we),
    .buf_a_addr  (a_addr),
    .buf_a_wdata (a_wdata),
    .buf_b_re    (b_re),
    .buf_b_addr  (b_addr),
    .buf_b_rdata (rdata_orig)
  );

  hash_buffer_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .buf_a_we    (a_we),
    .buf_a_addr  (a_addr),
    .buf_a_wdata (a_wdata),
    .buf_b_re    (b_re),
    .buf_b_addr  (b_addr),
    .buf_b_rdata (rdata_mutant)
  );

  // WATCHED WORD
  logic requested;     // a write of the word was requested since the last reset
  logic write_due;     // that request reaches the macro at the next edge
  logic landed;        // the macro holds the written word
  logic loaded;        // port A's address and data flops have loaded once
  logic [3:1] use_pipe;

  always_ff @(posedge clk) begin
    requested <= rst_n && (requested || (a_we && a_addr == watch));
    write_due <= rst_n && a_we && a_addr == watch;
    landed    <= rst_n && (landed || write_due);
    loaded    <= loaded || a_we;
    use_pipe  <= rst_n ? {use_pipe[2:1], b_re && b_addr == watch} : 3'd0;
  end

  // ASSUMPTIONS
  // The chip's reset is low at power-up.
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!requested && !write_due && !landed && !loaded && use_pipe == 3'd0);
    end
  end

  // A word is read only after a write of it was requested in an earlier
  // cycle since the last core reset. Interface note, "Where requests meet"
  // (a slot is read only once written) and "Starting and resets" (a core
  // reset abandons every block in flight); the specification, "Memories".
  // Recon writes zeros to all 128 words of a slot and then the block's
  // words before it pushes the slot to the hash.
`ifndef NO_READ_RULE
  always_comb begin
    if (rst_n && b_re && b_addr == watch) begin
      assume (requested);
    end
  end
`endif

  // Both copies start with the same watched word.
  always_comb begin
    if (first) begin
      assume (u_orig.u_sram.mem[watch] == u_mutant.u_sram.mem[watch]);
    end
  end

  // ASSERTIONS
  // The hash loads buf_b_rdata into its word register in the third cycle
  // after its read (toeplitz_control, word_token[3], read from its RTL), and
  // in no other cycle.
  always_comb begin
    if (!first && rst_n && use_pipe[3]) begin
      output_equal: assert (rdata_orig == rdata_mutant);
    end
  end

  // Invariants for the induction
`ifndef NO_INVARIANTS
  always_comb begin
    if (!first) begin
      assert (requested == (write_due || landed));
      if (requested) begin
        assert (loaded);
      end
      if (rst_n && use_pipe[1]) begin
        assert (u_orig.read_addr == watch && u_mutant.read_addr == watch);
        assert (u_orig.read_enable && u_mutant.read_enable);
      end
      if (rst_n && use_pipe[2]) begin
        assert (u_orig.read_data == u_mutant.read_data);
      end
      if (landed) begin
        assert (u_orig.u_sram.mem[watch] == u_mutant.u_sram.mem[watch]);
      end
      if (loaded) begin
        assert (u_orig.write_addr == u_mutant.write_addr);
        assert (u_orig.write_data == u_mutant.write_data);
      end
    end
  end
`endif

endmodule
