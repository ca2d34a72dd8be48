// Probe bound into the signoff testbench, which shifts every scan chain out once the first key has been read.
module scan_key_probe #(
  parameter int CYCLES = 1000
);

  logic [15:0] pattern [0:CYCLES-1];
  logic [15:0] scan_in = 16'h0000;
  string       pattern_file;
  logic [7:0]  key_bytes [$];
  bit          shifting = 1'b0;
  int          key_block = -1;
  realtime     watchdog_ns = 1.5e6;

  // KEY PORT
  // Bytes are taken at the bench's own sample point, 19.5 ns after the host_clk edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN_KEY no pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    void'($value$plusargs("key_watchdog_ns=%f", watchdog_ns));
  end

  always @(posedge saury_qkd_tb.host_clk) begin
    #19.5;
    if (!shifting && saury_qkd_tb.key_valid && saury_qkd_tb.key_ready && saury_qkd_tb.rst_host_n
        && saury_qkd_tb.rst_core_n) begin
      key_bytes.push_back(saury_qkd_tb.key_data);
    end
    // The bench marks a key complete at this same sample point, so the mark may show an edge later.
    for (int b = 0; b < 16; b++)
      if (!shifting && key_block < 0 && saury_qkd_tb.block_key_end[b] > 0.0) key_block = b;
  end

  // The bench's watchdog would end the run with its own verdict, so this one comes first.
  initial begin
    #(watchdog_ns);
    if (!shifting) begin
      $display("SCAN_KEY no complete key after %0.0f ns, %0d key bytes", watchdog_ns, key_bytes.size());
      $finish;
    end
  end

  // SHIFT
  initial begin
    wait (key_block >= 0);
    shifting = 1'b1;
    $display("SCAN_KEY key of block %0d complete at %0.1f ns, %0d bytes, bench %0d bytes, %0d errors",
             key_block, $realtime, key_bytes.size(), saury_qkd_tb.key_log.size(), saury_qkd_tb.errors);
    foreach (key_bytes[i]) $display("KEY %0d %02h", i, key_bytes[i]);

    // 20 MHz scan clock from the next high phase
    @(posedge saury_qkd_tb.core_clk);
    saury_qkd_tb.scan_phase = 1'b1;
    saury_qkd_tb.core_half = 25.0;
    @(negedge saury_qkd_tb.core_clk);

    // Test mode, resets released and scan enable rise together while core_clk is low, and the
    // detector and host clocks are held low from the same instant, so no clock mux makes an edge.
    force saury_qkd_tb.det_clk = 1'b0;
    force saury_qkd_tb.host_clk = 1'b0;
    force saury_qkd_tb.rst_core_n = 1'b1;
    force saury_qkd_tb.rst_det_n = 1'b1;
    force saury_qkd_tb.rst_host_n = 1'b1;
    force saury_qkd_tb.det_valid = 1'b0;
    force saury_qkd_tb.host_out_ready = 1'b0;
    force saury_qkd_tb.key_ready = 1'b0;
    force saury_qkd_tb.host_in_valid = 1'b1;
    force saury_qkd_tb.host_in_data = scan_in;
    force saury_qkd_tb.test_mode = 1'b1;
    $display("SCAN_KEY test mode at %0.1f ns", $realtime);

    // Word n is applied after the falling edge, and the outputs are read 5 ns before the rising
    // edge that takes it, so word 0 is the chains' last flops before any shift. A force follows
    // its expression, so the pins are forced once to scan_in and the words go to scan_in.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge saury_qkd_tb.core_clk);
      scan_in = pattern[cycle];
      #20.0;
      $display("OUT %0d %b", cycle, saury_qkd_tb.host_out_data);
    end
    $display("SCAN_KEY done");
    $finish;
  end

endmodule

bind saury_qkd_tb scan_key_probe #(.CYCLES(`SCAN_KEY_CYCLES)) scan_key ();
