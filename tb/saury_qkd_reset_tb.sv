// Reset-crossing probe around the signoff testbench, which forces crossing registers to either side of a falling reset.
module saury_qkd_reset_tb;

  saury_qkd_tb bench ();

  // The probe reaches into the bench and the design by name, so it never runs under sign-off.
`define CORE bench.dut.u_core

  // COVER COUNTS
  int host_asserts = 0;
  int det_asserts = 0;
  int unsampled = 0;
  int out_write_hits = 0;
  int key_write_hits = 0;
  int pop_hits = 0;
  int mask_pop_hits = 0;
  int packet_hits = 0;
  int take_hits = 0;
  int entry_hits = 0;
  int pointer_hits = 0;
  int open_hits = 0;
  int queue_full_hits = 0;
  int pop_combo [4];
  int mask_combo [4];
  int packet_combo [4];
  int key_combo [4];
  int pointer_choice [3];
  int open_choice [3];
  int take_combo [4];
  int entry_combo [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      pop_combo[i] = 0;
      mask_combo[i] = 0;
      packet_combo[i] = 0;
      key_combo[i] = 0;
      take_combo[i] = 0;
      entry_combo[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      pointer_choice[i] = 0;
      open_choice[i] = 0;
    end
  end

  // VALUES BEFORE THE ASSERTION
  // Every crossing value settles within a core cycle and changes only at a core edge or at a reset,
  // so a sample just after each edge is the value that a falling reset interrupts.
  logic        out_valid_q;
  logic        out_ready_q;
  logic        ev_pop_q;
  logic        pop_word_q;
  logic        mask_start_q;
  logic        pkt_ready_q;
  logic        key_valid_q;
  logic        key_ready_q;
  logic [5:0]  key_wr_q;
  logic [5:0]  read_ptr_q;
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        take_q;
  logic        entry_valid_q;
  logic [12:0] entry_data_q;
  logic        entry_ready_q;
  realtime     edge_time = 0.0;
  realtime     sample_time = -1.0;

  always @(posedge bench.core_clk) begin
    edge_time = $realtime;
    #0.05;
    out_valid_q   = `CORE.u_host_if.out_valid;
    out_ready_q   = `CORE.u_host_if.out_ready;
    ev_pop_q      = `CORE.u_host_if.ev_pop;
    pop_word_q    = `CORE.u_host_if.pop_word;
    mask_start_q  = `CORE.u_host_if.mask_start;
    pkt_ready_q   = `CORE.pkt_ready;
    key_valid_q   = `CORE.key_byte_valid;
    key_ready_q   = `CORE.key_byte_ready;
    key_wr_q      = `CORE.key_wr_ptr;
    read_ptr_q    = `CORE.u_key_if.read_ptr_at_core;
    in_valid_q    = `CORE.u_host_if.in_valid;
    in_data_q     = `CORE.u_host_if.in_data;
    take_q        = `CORE.u_host_if.in_valid && `CORE.u_host_if.in_ready;
    entry_valid_q = `CORE.entry_valid;
    entry_data_q  = `CORE.entry_data;
    entry_ready_q = `CORE.entry_ready;
    sample_time   = $realtime;
  end

  // One crossing is forced per run (+probe=output, key, pointer, input or detector), because the
  // bench ends a run soon after its first error and a fault at one crossing would hide the rest.
  // Any other name forces nothing and only counts what was in flight.
  string probe = "all";
  int order [4] = '{0, 3, 2, 1};

  initial if (!$value$plusargs("probe=%s", probe)) probe = "all";

  // the least reached combination, in the order of the list
  function automatic int pick(int counts [4]);
    int best;
    best = order[0];
    for (int i = 1; i < 4; i++) if (counts[order[i]] < counts[best]) best = order[i];
    return best;
  endfunction

  function automatic bit probed(string name);
    return probe == "all" || probe == name;
  endfunction

  function automatic string side(bit early);
    string name;
    name = early ? "before" : "after";
    return name;
  endfunction

  function automatic bit sampled();
    return sample_time >= edge_time && sample_time < $realtime;
  endfunction

  // HOST RESET
  // A write into the host output FIFO is taken as written by the arbiter or not, and as written
  // or not by the one unit that it serves. A key FIFO write is counted as taken or not, with the
  // old or the cleared write pointer, and the core copy of the read pointer holds, takes the last
  // pointer, or takes the cleared one. Each in-flight transfer takes the next combination in turn.
  task automatic host_assert();
    bit out_write;
    bit key_write;
    bit take;
    int combo;
    int choice;
    string note;
    string unit;
    host_asserts++;
    if (!sampled()) begin
      unsampled++;
      $display("%0.1f ns: RESET PROBE host reset within 0.05 ns of a core edge, not forced", $realtime);
      return;
    end
    out_write = out_valid_q && out_ready_q;
    key_write = key_valid_q && key_ready_q;
    take = take_q;
    note = "";
    if (out_write) begin
      unit = ev_pop_q ? "event pop" : (pop_word_q || mask_start_q) ? "mask queue" : pkt_ready_q ? "recon packet"
             : "no unit";
      note = {note, " output write (", unit, ")"};
    end
    if (key_write) note = {note, " key write"};
    if (take) note = {note, " input take"};
    if (note == "") note = " nothing";
    note = {" in flight:", note, ";"};

    if (out_write) out_write_hits++;
    if (out_write && ev_pop_q) pop_hits++;
    if (out_write && (pop_word_q || mask_start_q)) mask_pop_hits++;
    if (out_write && pkt_ready_q) packet_hits++;
    if (out_write && probed("output")) begin
      if (ev_pop_q) begin
        combo = pick(pop_combo);
        pop_combo[combo]++;
        unit = "event pop";
      end else if (pop_word_q || mask_start_q) begin
        combo = pick(mask_combo);
        mask_combo[combo]++;
        unit = "mask queue";
      end else if (pkt_ready_q) begin
        combo = pick(packet_combo);
        packet_combo[combo]++;
        unit = "recon packet";
      end else begin
        combo = order[(out_write_hits - 1) % 4];
        unit = "no unit";
      end
      force `CORE.u_host_if.u_arbiter.out_ready = combo[0];
      force `CORE.u_host_if.u_events.pop = combo[1] && ev_pop_q;
      force `CORE.u_host_if.u_mask.pop_word = combo[1] && pop_word_q;
      force `CORE.u_host_if.u_mask.packet_start = combo[1] && mask_start_q;
      force `CORE.u_recon.pkt_ready = combo[1] && pkt_ready_q;
      note = $sformatf("%s forced output write, arbiter %s, %s %s;", note, side(combo[0]), unit, side(combo[1]));
    end

    if (key_write) key_write_hits++;
    if (key_write && probed("key")) begin
      combo = pick(key_combo);
      key_combo[combo]++;
      force `CORE.u_toeplitz.key_byte_ready = combo[0];
      force `CORE.u_toeplitz.key_wr_ptr = combo[1] ? key_wr_q : 6'd0;
      note = $sformatf("%s forced key write, ready %s, write pointer %s;", note, side(combo[0]), side(combo[1]));
    end

    if (take) take_hits++;
    if (take && probed("input")) begin
      combo = pick(take_combo);
      take_combo[combo]++;
      force `CORE.u_host_if.u_decoder.in_valid = combo[0];
      force `CORE.u_host_if.u_decoder.in_data = combo[1] ? in_data_q : 16'd0;
      note = $sformatf("%s forced input take, valid %s, data %s;", note, side(combo[0]), side(combo[1]));
    end

    choice = 0;
    if (!probed("pointer")) begin
      if (read_ptr_q != 6'd0) pointer_hits++;
    end else if (read_ptr_q != 6'd0 && `CORE.u_toeplitz.last_key_open) begin
      choice = open_hits % 3;
      open_hits++;
      open_choice[choice]++;
    end else if (read_ptr_q != 6'd0) begin
      choice = pointer_hits % 3;
      pointer_hits++;
      pointer_choice[choice]++;
    end
    if (read_ptr_q != 6'd0 && probed("pointer")) begin
      unit = (choice == 0) ? "held" : (choice == 1) ? "from the last pointer" : "cleared";
      note = $sformatf("%s forced read pointer copy %s", note, unit);
      if (`CORE.u_toeplitz.last_key_open) note = {note, " with the last key open"};
    end
    if (ev_pop_q && !out_write) note = {note, " event pop without a write"};
    $display("%0.1f ns: RESET PROBE host reset,%s", $realtime, note);

    @(posedge bench.core_clk);
    #0.01;
    release `CORE.u_host_if.u_arbiter.out_ready;
    release `CORE.u_host_if.u_events.pop;
    release `CORE.u_host_if.u_mask.pop_word;
    release `CORE.u_host_if.u_mask.packet_start;
    release `CORE.u_recon.pkt_ready;
    release `CORE.u_toeplitz.key_byte_ready;
    release `CORE.u_toeplitz.key_wr_ptr;
    release `CORE.u_host_if.u_decoder.in_valid;
    release `CORE.u_host_if.u_decoder.in_data;

    // The copy holds while its FIFO side is in reset, so a forced value stays until the release.
    if (choice != 0) begin
      force `CORE.u_key_if.key_rd_ptr = (choice == 1) ? read_ptr_q : 6'd0;
      #0.01;
      release `CORE.u_key_if.key_rd_ptr;
    end
  endtask

  // DETECTOR RESET
  task automatic det_assert();
    int combo;
    det_asserts++;
    if (!sampled()) begin
      unsampled++;
      $display("%0.1f ns: RESET PROBE detector reset within 0.05 ns of a core edge, not forced", $realtime);
      return;
    end
    if (!(entry_valid_q && entry_ready_q)) begin
      $display("%0.1f ns: RESET PROBE detector reset, in flight: nothing;", $realtime);
      return;
    end
    entry_hits++;
    if (!probed("detector")) begin
      $display("%0.1f ns: RESET PROBE detector reset, in flight: entry take;", $realtime);
      return;
    end
    combo = pick(entry_combo);
    entry_combo[combo]++;
    $display("%0.1f ns: RESET PROBE detector reset, in flight: entry take; forced valid %s, data %s;", $realtime,
             side(combo[0]), side(combo[1]));
    force `CORE.u_sifter.entry_valid = combo[0];
    force `CORE.u_sifter.entry_data = combo[1] ? entry_data_q : 13'd0;
    @(posedge bench.core_clk);
    #0.01;
    release `CORE.u_sifter.entry_valid;
    release `CORE.u_sifter.entry_data;
  endtask

  // A core reset pulled with the others clears every side at once, so it is not a crossing.
  always @(negedge bench.rst_host_n) if (bench.rst_core_n && !bench.scan_phase) host_assert();

  // RECON EVENT QUEUE AT A HOST RESET
  // Recon loads its ABANDONED events one a cycle after the stream reset reaches it, so the
  // queue is watched for 32 core cycles from the assertion, and an assertion counts once.
  always @(negedge bench.rst_host_n) begin
    bit full;
    full = 1'b0;
    if (bench.rst_core_n && !bench.scan_phase) begin
      repeat (32) begin
        @(posedge bench.core_clk);
        #0.01;
        if (`CORE.u_recon.ev_count == 3'd4) full = 1'b1;
      end
      if (full) begin
        queue_full_hits++;
        $display("%0.1f ns: RESET PROBE recon event queue full after the host reset", $realtime);
      end
    end
  end
  always @(negedge bench.rst_det_n) if (bench.rst_core_n && !bench.scan_phase) det_assert();

  // COVER REPORT
  function automatic void report_cover(string name, int count);
    if (count == 0) $display("RESET COVER %s: %0d MISSED", name, count);
    else $display("RESET COVER %s: %0d", name, count);
  endfunction

  // Event pops, printed on request to place the pop after the mark that the bench sees.
  bit show_pops = 1'b0;

  initial show_pops = $test$plusargs("show_pops");

  always @(posedge bench.core_clk)
    if (show_pops && `CORE.u_host_if.ev_pop && bench.rst_host_n) $display("%0.1f ns: RESET PROBE event pop", $realtime);

  final begin
    $display("RESET PROBE %0d host and %0d detector resets, %0d not forced", host_asserts, det_asserts, unsampled);
    if (host_asserts > 0) begin
      report_cover("host output FIFO write", out_write_hits);
      report_cover("key FIFO write", key_write_hits);
      report_cover("event queue pop", pop_hits);
      report_cover("mask queue pop", mask_pop_hits);
      report_cover("recon packet word", packet_hits);
      report_cover("input word taken", take_hits);
      report_cover("read pointer copy moving", pointer_hits);
      report_cover("recon event queue full", queue_full_hits);
      if (probed("output")) begin
        for (int c = 0; c < 4; c++)
          report_cover($sformatf("event pop, arbiter %s, unit %s", side(c[0]), side(c[1])), pop_combo[c]);
        for (int c = 0; c < 4; c++)
          report_cover($sformatf("mask pop, arbiter %s, unit %s", side(c[0]), side(c[1])), mask_combo[c]);
        for (int c = 0; c < 4; c++)
          report_cover($sformatf("recon packet, arbiter %s, unit %s", side(c[0]), side(c[1])), packet_combo[c]);
      end
      if (probed("key"))
        for (int c = 0; c < 4; c++)
          report_cover($sformatf("key write, ready %s, pointer %s", side(c[0]), side(c[1])), key_combo[c]);
      if (probed("pointer")) begin
      report_cover("read pointer copy held", pointer_choice[0]);
      report_cover("read pointer copy from the last pointer", pointer_choice[1]);
      report_cover("read pointer copy cleared", pointer_choice[2]);
      report_cover("read pointer copy held, last key open", open_choice[0]);
      report_cover("read pointer copy from the last pointer, last key open", open_choice[1]);
      report_cover("read pointer copy cleared, last key open", open_choice[2]);
      end
      if (probed("input"))
        for (int c = 0; c < 4; c++)
          report_cover($sformatf("input take, valid %s, data %s", side(c[0]), side(c[1])), take_combo[c]);
    end
    if (det_asserts > 0) report_cover("detector entry taken", entry_hits);
    if (det_asserts > 0 && probed("detector")) begin
      for (int c = 0; c < 4; c++)
        report_cover($sformatf("detector entry, valid %s, data %s", side(c[0]), side(c[1])),
              entry_combo[c]);
    end
  end

endmodule
